// Simple dual-port RAM, one clock, synchronous read
module gen_ram_sdp #(
    parameter DATA_W = 8,
    parameter ADDR_W = 10
) (
    input               clk,
    input               wr_en,
    input  [ADDR_W-1:0] wr_addr,
    input  [DATA_W-1:0] wr_data,
    input               rd_en,
    input  [ADDR_W-1:0] rd_addr,
    output [DATA_W-1:0] rd_data
);

    reg [DATA_W-1:0] mem [0:(1<<ADDR_W)-1];
    reg [DATA_W-1:0] rd_data_q;

    always @(posedge clk)
        if (wr_en)
            mem[wr_addr] <= wr_data;

    always @(posedge clk)
        if (rd_en) begin
            if (wr_en && wr_addr == rd_addr)
                rd_data_q <= {DATA_W{1'bx}};
            else
                rd_data_q <= mem[rd_addr];
        end

    assign rd_data = rd_data_q;

endmodule
