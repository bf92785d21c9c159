// Dual-clock RAM, FPGA version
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

    // A read that collides with a write is undefined in the generic cell, so
    // yosys is told to build no bypass logic for it. Without this, a true
    // dual-port 1K x 16 takes two EBR and about 60 LUTs and flip-flops.
    (* no_rw_check *)
    reg [DATA_W-1:0] mem [0:(1<<ADDR_W)-1];
    reg [DATA_W-1:0] rd_data_q;

    always @(posedge wr_clk)
        if (wr_en)
            mem[wr_addr] <= wr_data;

    always @(posedge rd_clk)
        if (rd_en)
            rd_data_q <= mem[rd_addr];

    assign rd_data = rd_data_q;

endmodule
