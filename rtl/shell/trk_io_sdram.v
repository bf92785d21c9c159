// SDRAM pins: registered address, command and data, clock through an output DDR register
module trk_io_sdram (
    input         clk_sdram,
    input         clk_sdram_out,
    input         rst_sdram_n,

    output        pad_clk,
    output [11:0] pad_a,
    output [1:0]  pad_ba,
    output        pad_ras_n,
    output        pad_cas_n,
    output        pad_we_n,
    inout  [31:0] pad_dq,

    input  [11:0] sdram_a,
    input  [1:0]  sdram_ba,
    input         sdram_ras_n,
    input         sdram_cas_n,
    input         sdram_we_n,
    input  [31:0] sdram_dq_out,
    input         sdram_dq_oe,
    output [31:0] sdram_dq_in
);

    // Clock: high in the first half of each clk_sdram_out period
    ODDRX1F clock_ddr (.SCLK(clk_sdram_out), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(pad_clk));

    // Command and address; the command lines come out of reset as NOP
    wire [16:0] command = {sdram_we_n, sdram_cas_n, sdram_ras_n, sdram_ba, sdram_a};
    wire [16:0] command_q;

    genvar i;
    generate
        for (i = 0; i < 14; i = i + 1) begin : address
            OFS1P3DX address_reg (.SCLK(clk_sdram), .SP(1'b1), .CD(1'b0), .D(command[i]),
                                  .Q(command_q[i]));
        end
        for (i = 14; i < 17; i = i + 1) begin : strobe
            OFS1P3BX strobe_reg (.SCLK(clk_sdram), .SP(1'b1), .PD(~rst_sdram_n), .D(command[i]),
                                 .Q(command_q[i]));
        end
    endgenerate

    assign {pad_we_n, pad_cas_n, pad_ras_n, pad_ba, pad_a} = command_q;

    // Data; one tristate register per bit so that each packs into its own I/O
    // cell, and the three registers of a pin share its reset as the cell requires
    generate
        for (i = 0; i < 32; i = i + 1) begin : data
            wire out_q;
            wire off_q;
            wire in_pad;

            OFS1P3DX out_reg (.SCLK(clk_sdram), .SP(1'b1), .CD(~rst_sdram_n), .D(sdram_dq_out[i]),
                              .Q(out_q));
            (* keep *)
            OFS1P3BX off_reg (.SCLK(clk_sdram), .SP(1'b1), .PD(~rst_sdram_n), .D(~sdram_dq_oe),
                              .Q(off_q));
            IFS1P3DX in_reg (.SCLK(clk_sdram), .SP(1'b1), .CD(~rst_sdram_n), .D(in_pad),
                             .Q(sdram_dq_in[i]));
            BB pad (.I(out_q), .T(off_q), .O(in_pad), .B(pad_dq[i]));
        end
    endgenerate

endmodule
