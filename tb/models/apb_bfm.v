// APB3 master timed by the subsystem's pclk_en phase
`timescale 1ns / 1ps
module apb_bfm (
    input             clk,
    input             pclk_en,
    output reg        psel,
    output reg        penable,
    output reg        pwrite,
    output reg [11:0] paddr,
    output reg [31:0] pwdata,
    input      [31:0] prdata,
    input             pready,
    input             pslverr
);

    reg        last_error;
    reg [31:0] last_data;
    integer    last_cycles;

    initial begin
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
        paddr = 12'd0;
        pwdata = 32'd0;
        last_error = 1'b0;
        last_data = 32'd0;
        last_cycles = 0;
    end

    // Wait for a clk edge at which the port samples, and keep what it saw.
    // Inputs are read at the falling edge before, where they are settled, and
    // outputs change 1 ns after the rising edge, so that no value races the
    // subsystem's own sampling.
    reg sampled_enable, sampled_ready, sampled_error;
    reg [31:0] sampled_data;

    task sample_edge;
        begin
            sampled_enable = 1'b0;
            while (!sampled_enable) begin
                @(negedge clk);
                sampled_enable = pclk_en;
                sampled_ready = pready;
                sampled_error = pslverr;
                sampled_data = prdata;
                @(posedge clk);
            end
            #1;
        end
    endtask

    // Setup is driven at once, so a call right after a reset release offers
    // the access in the first cycle.
    task access;
        input        write;
        input [11:0] address;
        input [31:0] data;
        begin
            #1;
            last_cycles = 0;
            psel = 1'b1;
            penable = 1'b0;
            pwrite = write;
            paddr = address;
            pwdata = data;
            sample_edge;
            penable = 1'b1;
            sample_edge;
            while (!sampled_ready) begin
                last_cycles = last_cycles + 1;
                sample_edge;
            end
            last_error = sampled_error;
            last_data = sampled_data;
            psel = 1'b0;
            penable = 1'b0;
        end
    endtask

    task write;
        input [11:0] address;
        input [31:0] data;
        begin
            access(1'b1, address, data);
        end
    endtask

    task read;
        input  [11:0] address;
        output [31:0] data;
        begin
            access(1'b0, address, 32'd0);
            data = last_data;
        end
    endtask

endmodule
