// Memory contents and error addresses shared by the arbiter testbench parts

function [63:0] fill_word;
    input [23:0] addr;
    fill_word = {addr[19:3], 15'h5a5a, ~addr[19:3], 15'h2c3d};
endfunction

function bad_read;
    input [23:0] addr;
    bad_read = addr[8:3] == 6'd21;
endfunction

function bad_write;
    input [23:0] addr;
    bad_write = addr[8:3] == 6'd42;
endfunction
