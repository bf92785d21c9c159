// True dual-port RAM, FPGA version
module gen_ram_tdp #(
    parameter DATA_W = 8,
    parameter ADDR_W = 10
) (
    input               clk,
    input               a_en,
    input               a_we,
    input  [ADDR_W-1:0] a_addr,
    input  [DATA_W-1:0] a_wdata,
    output [DATA_W-1:0] a_rdata,
    input               b_en,
    input               b_we,
    input  [ADDR_W-1:0] b_addr,
    input  [DATA_W-1:0] b_wdata,
    output [DATA_W-1:0] b_rdata
);

    // A read that collides with a write is undefined in the generic cell, so
    // yosys is told to build no bypass logic for it. Without this, a true
    // dual-port 1K x 16 takes two EBR and about 60 LUTs and flip-flops.
    (* no_rw_check *)
    reg [DATA_W-1:0] mem [0:(1<<ADDR_W)-1];
    reg [DATA_W-1:0] a_rdata_q;
    reg [DATA_W-1:0] b_rdata_q;

    // Port A
    always @(posedge clk)
        if (a_en) begin
            if (a_we)
                mem[a_addr] <= a_wdata;
            a_rdata_q <= mem[a_addr];
        end

    // Port B
    always @(posedge clk)
        if (b_en) begin
            if (b_we)
                mem[b_addr] <= b_wdata;
            b_rdata_q <= mem[b_addr];
        end

    assign a_rdata = a_rdata_q;
    assign b_rdata = b_rdata_q;

endmodule
