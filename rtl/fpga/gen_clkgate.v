// Clock gate, FPGA version
module gen_clkgate (
    input  clk,
    input  en,
    input  test_en,
    output gclk
);

    // The clock passes ungated, because a gated clock on the fabric would need
    // its own global buffer and skews against clk. Logic behind a gate must
    // therefore hold its state by itself while en is low.
    assign gclk = clk;

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = en | test_en;
    /* verilator lint_on UNUSEDSIGNAL */

endmodule
