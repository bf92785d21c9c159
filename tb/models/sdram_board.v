// SDRAM behind its board traces and our SDRAM pins
//
// The controller's read latency counts on these delays, and without them the
// words come back one period early. The defaults are the middle of the
// assumed ranges in the memory controller document: 3.9 ns from an output
// register to the SDRAM (clock, commands and write data alike) and 6.15 ns
// from the SDRAM's clock edge to read data at our pins (tAC of 5.5 ns at CL 3
// plus the trace). They are transport delays, taken from +sdram_out_ns and
// +sdram_in_ns, so a figure above half a clock period still passes the clock
// and data through unfiltered.
`timescale 1ns / 1ps

module sdram_board (
    input         clk_pin,
    input  [11:0] a_pin,
    input  [1:0]  ba_pin,
    input         ras_n_pin,
    input         cas_n_pin,
    input         we_n_pin,
    inout  [31:0] dq_pin,
    input         fpga_driving,
    input         controller_reset
);

    real out_ns = 3.9;
    real in_ns = 6.15;

    initial begin
        if (!$value$plusargs("sdram_out_ns=%f", out_ns)) out_ns = 3.9;
        if (!$value$plusargs("sdram_in_ns=%f", in_ns)) in_ns = 6.15;
        $display("SDRAM board delays out %.3f ns in %.3f ns", out_ns, in_ns);
    end

    // SDRAM side
    reg         clk = 1'b0;
    reg         ras_n = 1'b1, cas_n = 1'b1, we_n = 1'b1, fpga_driving_board = 1'b0;
    reg  [11:0] a = 12'd0;
    reg  [1:0]  ba = 2'd0;
    reg  [31:0] dq = 32'd0;
    reg  [31:0] read_pin = 32'd0;
    reg         driving_pin = 1'b0;
    wire [31:0] read_data;
    wire        driving;

    always @(clk_pin) clk <= #(out_ns) clk_pin;
    always @(a_pin) a <= #(out_ns) a_pin;
    always @(ba_pin) ba <= #(out_ns) ba_pin;
    always @(ras_n_pin) ras_n <= #(out_ns) ras_n_pin;
    always @(cas_n_pin) cas_n <= #(out_ns) cas_n_pin;
    always @(we_n_pin) we_n <= #(out_ns) we_n_pin;
    always @(dq_pin) dq <= #(out_ns) dq_pin;
    always @(fpga_driving) fpga_driving_board <= #(out_ns) fpga_driving;
    always @(read_data) read_pin <= #(in_ns) read_data;
    always @(driving) driving_pin <= #(in_ns) driving;
    assign dq_pin = driving_pin ? read_pin : 32'hzzzzzzzz;

    sdram_model sdram (
        .clk (clk), .a (a), .ba (ba), .ras_n (ras_n), .cas_n (cas_n), .we_n (we_n),
        .dq_in (dq), .dq_in_driven (fpga_driving_board), .controller_reset (controller_reset),
        .dq_out (read_data), .dq_driving (driving)
    );

endmodule
