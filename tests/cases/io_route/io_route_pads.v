// Four SDRAM-style data pads and a FIFOADR1-style output with fabric registers, for the io route check
module io_route_pads (
    input         osc,
    input  [7:0]  data,
    input         enable,
    input         force_off,
    input         usb_select,
    inout  [3:0]  sdram_dq,
    output [3:0]  read_back,
    output        usb_fifoadr1
);

    wire clk_sdram;
    wire clk_usb;
    wire locked;

    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "100" *)
    EHXPLLL #(
        .CLKI_DIV(1),
        .CLKFB_DIV(4),
        .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"),
        .CLKOP_DIV(6),
        .CLKOP_CPHASE(2),
        .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"),
        .CLKOS_DIV(12),
        .CLKOS_CPHASE(2),
        .CLKOS_FPHASE(0)
    ) pll (
        .RST(1'b0), .STDBY(1'b0), .CLKI(osc), .CLKFB(clk_sdram), .CLKOP(clk_sdram), .CLKOS(clk_usb),
        .LOCK(locked), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
        .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0),
        .ENCLKOS3(1'b0)
    );

    // Write word
    reg [7:0] word;

    always @(posedge clk_sdram)
        word <= data ^ {word[6:0], word[7]};

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : pad
            reg  out_q;
            reg  off_q;
            wire pad_in;
            wire pad_off;

            always @(posedge clk_sdram) begin
                out_q <= word[2 * i];
                off_q <= !enable;
            end

            // UNREGISTERED gates one enable with an input pin on its way to the pad
`ifdef UNREGISTERED
            if (i == 3)
                assign pad_off = off_q | force_off;
            else
`endif
                assign pad_off = off_q;

            BB pad (.I(out_q), .T(pad_off), .O(pad_in), .B(sdram_dq[i]));
            IFS1P3DX in_reg (.SCLK(clk_sdram), .SP(1'b1), .CD(1'b0), .D(pad_in), .Q(read_back[i]));
        end
    endgenerate

    // Endpoint select from a fabric register, fed from a pin beside its pad.
    // Two registers are too few for nextpnr to promote their clock, so it
    // takes the global network through its own buffer.
    wire clk_usb_global;
    reg  select_q;
    reg  fifoadr_q;

    DCCA usb_buffer (.CLKI(clk_usb), .CE(1'b1), .CLKO(clk_usb_global));

    always @(posedge clk_usb_global) begin
        select_q <= usb_select;
        fifoadr_q <= select_q;
    end

    assign usb_fifoadr1 = fifoadr_q;

endmodule
