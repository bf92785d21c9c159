// Row bands of one camera, port A for the pyramid and port B for the engine
module trk_bands (
    input              clk,

    // port A, pyramid
    input      [4:0]   ba_en_l0,
    input      [4:0]   ba_we_l0,
    input      [64:0]  ba_addr_l0,
    input      [159:0] ba_wdata_l0,
    output     [159:0] ba_rdata_l0,
    input      [2:0]   ba_en_l1,
    input      [2:0]   ba_we_l1,
    input      [38:0]  ba_addr_l1,
    input      [47:0]  ba_wdata_l1,
    output     [47:0]  ba_rdata_l1,
    input      [1:0]   ba_en_l2,
    input      [1:0]   ba_we_l2,
    input      [23:0]  ba_addr_l2,
    input      [31:0]  ba_wdata_l2,
    output     [31:0]  ba_rdata_l2,
    input      [1:0]   ba_en_l3,
    input      [1:0]   ba_we_l3,
    input      [19:0]  ba_addr_l3,
    input      [31:0]  ba_wdata_l3,
    output     [31:0]  ba_rdata_l3,

    // port B, engine, read only
    input      [4:0]   bb_en_l0,
    input      [64:0]  bb_addr_l0,
    output     [159:0] bb_data_l0,
    input      [2:0]   bb_en_l1,
    input      [38:0]  bb_addr_l1,
    output     [47:0]  bb_data_l1,
    input      [1:0]   bb_en_l2,
    input      [23:0]  bb_addr_l2,
    output     [31:0]  bb_data_l2,
    input      [1:0]   bb_en_l3,
    input      [19:0]  bb_addr_l3,
    output     [31:0]  bb_data_l3
);

    genvar b;

    // Level 0, five banks of 5,440 x 32 in six 1,024-word cells each
    generate
        for (b = 0; b < 5; b = b + 1) begin : l0
            trk_pyramid_bank #(.DATA_W(32), .ADDR_W(13), .PARTS(6)) bank (
                .clk     (clk),
                .a_en    (ba_en_l0[b]),
                .a_we    (ba_we_l0[b]),
                .a_addr  (ba_addr_l0[13*b +: 13]),
                .a_wdata (ba_wdata_l0[32*b +: 32]),
                .a_rdata (ba_rdata_l0[32*b +: 32]),
                .b_en    (bb_en_l0[b]),
                .b_addr  (bb_addr_l0[13*b +: 13]),
                .b_rdata (bb_data_l0[32*b +: 32])
            );
        end

        // Level 1, three banks of 5,120 x 16
        for (b = 0; b < 3; b = b + 1) begin : l1
            trk_pyramid_bank #(.DATA_W(16), .ADDR_W(13), .PARTS(5)) bank (
                .clk     (clk),
                .a_en    (ba_en_l1[b]),
                .a_we    (ba_we_l1[b]),
                .a_addr  (ba_addr_l1[13*b +: 13]),
                .a_wdata (ba_wdata_l1[16*b +: 16]),
                .a_rdata (ba_rdata_l1[16*b +: 16]),
                .b_en    (bb_en_l1[b]),
                .b_addr  (bb_addr_l1[13*b +: 13]),
                .b_rdata (bb_data_l1[16*b +: 16])
            );
        end

        // Level 2, two banks of 1,920 x 16
        for (b = 0; b < 2; b = b + 1) begin : l2
            trk_pyramid_bank #(.DATA_W(16), .ADDR_W(12), .PARTS(2)) bank (
                .clk     (clk),
                .a_en    (ba_en_l2[b]),
                .a_we    (ba_we_l2[b]),
                .a_addr  (ba_addr_l2[12*b +: 12]),
                .a_wdata (ba_wdata_l2[16*b +: 16]),
                .a_rdata (ba_rdata_l2[16*b +: 16]),
                .b_en    (bb_en_l2[b]),
                .b_addr  (bb_addr_l2[12*b +: 12]),
                .b_rdata (bb_data_l2[16*b +: 16])
            );
        end

        // Level 3, two banks of 640 x 16
        for (b = 0; b < 2; b = b + 1) begin : l3
            trk_pyramid_bank #(.DATA_W(16), .ADDR_W(10), .PARTS(1)) bank (
                .clk     (clk),
                .a_en    (ba_en_l3[b]),
                .a_we    (ba_we_l3[b]),
                .a_addr  (ba_addr_l3[10*b +: 10]),
                .a_wdata (ba_wdata_l3[16*b +: 16]),
                .a_rdata (ba_rdata_l3[16*b +: 16]),
                .b_en    (bb_en_l3[b]),
                .b_addr  (bb_addr_l3[10*b +: 10]),
                .b_rdata (bb_data_l3[16*b +: 16])
            );
        end
    endgenerate

endmodule
