// Latch-based integrated clock gate
module gen_clkgate (
    input  clk,
    input  en,
    input  test_en,
    output gclk
);

    reg enable_latched;

    always @(*)
        if (!clk)
            enable_latched = en | test_en;

    assign gclk = clk & enable_latched;

endmodule
