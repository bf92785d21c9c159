// ECP5 PLL with its loop closed over CLKOP
module trk_pll #(
    parameter CLKFB_DIV     = 1,
    parameter CLKOP_DIV     = 8,
    parameter CLKOP_CPHASE  = 0,
    parameter CLKOP_FPHASE  = 0,
    parameter CLKOS_DIV     = 8,
    parameter CLKOS_CPHASE  = 0,
    parameter CLKOS_FPHASE  = 0,
    parameter CLKOS2_DIV    = 8,
    parameter CLKOS2_CPHASE = 0,
    parameter CLKOS2_FPHASE = 0
) (
    input  clki,
    output clkop,
    output clkos,
    output clkos2,
    output lock
);

    // CLKOS2 is enabled even where nothing uses it, because nextpnr enables
    // an output whose parameters are left out, and the bitstream keeps that
    // setting. CLKOS3 is left to the same default.
    /* verilator lint_off PINCONNECTEMPTY */
    (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA("DISABLED"),
        .INTFB_WAKE("DISABLED"),
        .STDBY_ENABLE("DISABLED"),
        .DPHASE_SOURCE("DISABLED"),
        .CLKI_DIV(1),
        .CLKFB_DIV(CLKFB_DIV),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(CLKOP_DIV),
        .CLKOP_CPHASE(CLKOP_CPHASE),
        .CLKOP_FPHASE(CLKOP_FPHASE),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(CLKOS_DIV),
        .CLKOS_CPHASE(CLKOS_CPHASE),
        .CLKOS_FPHASE(CLKOS_FPHASE),
        .CLKOS2_ENABLE("ENABLED"),
        .CLKOS2_DIV(CLKOS2_DIV),
        .CLKOS2_CPHASE(CLKOS2_CPHASE),
        .CLKOS2_FPHASE(CLKOS2_FPHASE)
    ) pll (
        .RST(1'b0),
        .STDBY(1'b0),
        .CLKI(clki),
        .CLKFB(clkop),
        .CLKOP(clkop),
        .CLKOS(clkos),
        .CLKOS2(clkos2),
        .CLKOS3(),
        .CLKINTFB(),
        .PHASESEL0(1'b0),
        .PHASESEL1(1'b0),
        .PHASEDIR(1'b1),
        .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1),
        .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0),
        .ENCLKOS(1'b0),
        .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0),
        .LOCK(lock),
        .INTLOCK(),
        .REFCLK()
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule
