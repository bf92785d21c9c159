// One band bank built from 1,024-word true dual-port cells
module trk_pyramid_bank #(
    parameter DATA_W = 16,
    parameter ADDR_W = 13,
    parameter PARTS  = 5
) (
    input               clk,
    input               a_en,
    input               a_we,
    input  [ADDR_W-1:0] a_addr,
    input  [DATA_W-1:0] a_wdata,
    output [DATA_W-1:0] a_rdata,
    input               b_en,
    input  [ADDR_W-1:0] b_addr,
    output [DATA_W-1:0] b_rdata
);

    genvar p;

    generate
        if (PARTS == 1) begin : single
            gen_ram_tdp #(.DATA_W(DATA_W), .ADDR_W(10)) ram (
                .clk     (clk),
                .a_en    (a_en),
                .a_we    (a_we),
                .a_addr  (a_addr[9:0]),
                .a_wdata (a_wdata),
                .a_rdata (a_rdata),
                .b_en    (b_en),
                .b_we    (1'b0),
                .b_addr  (b_addr[9:0]),
                .b_wdata ({DATA_W{1'b0}}),
                .b_rdata (b_rdata)
            );
        end else begin : split
            localparam SEL_W = ADDR_W - 10;

            wire [DATA_W*PARTS-1:0] a_part_data;
            wire [DATA_W*PARTS-1:0] b_part_data;
            reg  [SEL_W-1:0]        a_sel;
            reg  [SEL_W-1:0]        b_sel;

            for (p = 0; p < PARTS; p = p + 1) begin : part
                wire a_hit = a_addr[ADDR_W-1:10] == p;
                wire b_hit = b_addr[ADDR_W-1:10] == p;

                gen_ram_tdp #(.DATA_W(DATA_W), .ADDR_W(10)) ram (
                    .clk     (clk),
                    .a_en    (a_en && a_hit),
                    .a_we    (a_we),
                    .a_addr  (a_addr[9:0]),
                    .a_wdata (a_wdata),
                    .a_rdata (a_part_data[DATA_W*p +: DATA_W]),
                    .b_en    (b_en && b_hit),
                    .b_we    (1'b0),
                    .b_addr  (b_addr[9:0]),
                    .b_wdata ({DATA_W{1'b0}}),
                    .b_rdata (b_part_data[DATA_W*p +: DATA_W])
                );
            end

            // read select follows the one-cycle latency
            always @(posedge clk) begin
                if (a_en)
                    a_sel <= a_addr[ADDR_W-1:10];
                if (b_en)
                    b_sel <= b_addr[ADDR_W-1:10];
            end

            assign a_rdata = a_part_data[DATA_W*a_sel +: DATA_W];
            assign b_rdata = b_part_data[DATA_W*b_sel +: DATA_W];
        end
    endgenerate

endmodule
