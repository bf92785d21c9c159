// Latch-based integrated clock gate
module gen_clkgate (
    input  clk,
    input  en,
    input  test_en,
    output gclk
);

    reg enable_latched;

    // The latch is the gate's own, transparent while clk is low
    /* verilator lint_off LATCH */
    always @(*)
        if (!clk)
            enable_latched = en | test_en;
    /* verilator lint_on LATCH */

    assign gclk = clk & enable_latched;

endmodule
