// Dual-clock RAM for clock-crossing FIFOs, one write port and one read port
module gen_ram_dc #(
    parameter DATA_W = 8,
    parameter ADDR_W = 10
) (
    input               wr_clk,
    input               wr_en,
    input  [ADDR_W-1:0] wr_addr,
    input  [DATA_W-1:0] wr_data,
    input               rd_clk,
    input               rd_en,
    input  [ADDR_W-1:0] rd_addr,
    output [DATA_W-1:0] rd_data
);

    reg [DATA_W-1:0] mem [0:(1<<ADDR_W)-1];
    reg [DATA_W-1:0] rd_data_q;

    always @(posedge wr_clk)
        if (wr_en)
            mem[wr_addr] <= wr_data;

    // A read of the word that the write port is writing is undefined, whatever
    // the phase of the two clocks.
    always @(posedge rd_clk)
        if (rd_en) begin
            if (wr_en && wr_addr == rd_addr)
                rd_data_q <= {DATA_W{1'bx}};
            else
                rd_data_q <= mem[rd_addr];
        end

    assign rd_data = rd_data_q;

endmodule
