// USB bridge pins, held inactive until the bridge is built
module trk_io_usb (
    input         pad_ifclk,
    inout  [15:0] pad_fd,
    output        pad_slrd_n,
    output        pad_slwr_n,
    output        pad_sloe_n,
    output        pad_fifoadr1,
    output        pad_pktend_n,
    input         pad_flagb,
    input         pad_flagc,

    output        ifclk,
    output [15:0] fd_in,
    output        flagb,
    output        flagc
);

    assign ifclk = pad_ifclk;

    // Inputs registered on IFCLK
    wire [17:0] pad_in;
    wire [17:0] captured;

    assign pad_in[17:16] = {pad_flagc, pad_flagb};

    genvar i;
    generate
        for (i = 0; i < 16; i = i + 1) begin : data
            BB pad (.I(1'b0), .T(1'b1), .O(pad_in[i]), .B(pad_fd[i]));
        end
        for (i = 0; i < 18; i = i + 1) begin : capture
            (* keep *)
            IFS1P3DX input_reg (.SCLK(ifclk), .SP(1'b1), .CD(1'b0), .D(pad_in[i]), .Q(captured[i]));
        end
    endgenerate

    assign {flagc, flagb, fd_in} = captured;

    // Strobes high, FIFO address 0
    assign pad_slrd_n   = 1'b1;
    assign pad_slwr_n   = 1'b1;
    assign pad_sloe_n   = 1'b1;
    assign pad_pktend_n = 1'b1;
    assign pad_fifoadr1 = 1'b0;

endmodule
