// Clock gate model that passes the clock through, as the FPGA build does
module gen_clkgate (
    input  clk,
    /* verilator lint_off UNUSEDSIGNAL */
    input  en,
    input  test_en,
    /* verilator lint_on UNUSEDSIGNAL */
    output gclk
);

    assign gclk = clk;

endmodule
