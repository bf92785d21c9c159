// Track slot memory, banks of 512 words so that 1126 slots need three
module trk_table_slots #(
    parameter MAX_TRACKS = 1126,
    parameter DATA_W     = 70
) (
    input               clk,
    input               rd_en,
    input  [10:0]       rd_addr,
    output [DATA_W-1:0] rd_data,
    input               wr_en,
    input  [10:0]       wr_addr,
    input  [DATA_W-1:0] wr_data
);

    localparam BANKS = (MAX_TRACKS + 511) / 512;

    wire [DATA_W*BANKS-1:0] bank_data;
    reg  [1:0]              rd_bank;

    always @(posedge clk)
        if (rd_en)
            rd_bank <= rd_addr[10:9];

    genvar b;
    generate
        for (b = 0; b < BANKS; b = b + 1) begin : g_bank
            gen_ram_sdp #(
                .DATA_W(DATA_W),
                .ADDR_W(9)
            ) u_ram (
                .clk    (clk),
                .wr_en  (wr_en && wr_addr[10:9] == b),
                .wr_addr(wr_addr[8:0]),
                .wr_data(wr_data),
                .rd_en  (rd_en && rd_addr[10:9] == b),
                .rd_addr(rd_addr[8:0]),
                .rd_data(bank_data[DATA_W*b +: DATA_W])
            );
        end
    endgenerate

    assign rd_data = bank_data[DATA_W*rd_bank +: DATA_W];

endmodule
