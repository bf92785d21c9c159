// Camera pins: input registers on PCLK, power-down and I2C outputs
module trk_io_cam (
    input         pad_pclk,
    input  [11:0] pad_d,
    input         pad_hs,
    input         pad_vs,
    input         pad_lock,
    output        pad_pdb,
    inout         pad_scl,
    inout         pad_sda,

    output        pclk,
    output [11:0] pix_data,
    output        pix_hs,
    output        pix_vs,
    output        pix_lock,
    input         pdb,
    input         scl_low,
    input         sda_low,
    output        scl_in,
    output        sda_in
);

    assign pclk = pad_pclk;

    // Capture on the rising edge of PCLK
    wire [14:0] pad_in = {pad_lock, pad_vs, pad_hs, pad_d};
    wire [14:0] captured;

    genvar i;
    generate
        for (i = 0; i < 15; i = i + 1) begin : capture
            IFS1P3DX input_reg (.SCLK(pclk), .SP(1'b1), .CD(1'b0), .D(pad_in[i]), .Q(captured[i]));
        end
    endgenerate

    assign {pix_lock, pix_vs, pix_hs, pix_data} = captured;

    assign pad_pdb = pdb;

    // Open-drain I2C, pulled up on the board
    BB scl_buffer (.I(1'b0), .T(~scl_low), .O(scl_in), .B(pad_scl));
    BB sda_buffer (.I(1'b0), .T(~sda_low), .O(sda_in), .B(pad_sda));

endmodule
