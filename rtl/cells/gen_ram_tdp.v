// True dual-port RAM, one clock, synchronous read on both ports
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

    reg [DATA_W-1:0] mem [0:(1<<ADDR_W)-1];
    reg [DATA_W-1:0] a_rdata_q;
    reg [DATA_W-1:0] b_rdata_q;

    wire same = a_en && b_en && a_addr == b_addr;

    // Writes; two writes to one word leave it undefined
    always @(posedge clk) begin
        if (a_en && a_we)
            mem[a_addr] <= a_wdata;
        if (b_en && b_we)
            mem[b_addr] <= b_wdata;
        if (same && a_we && b_we)
            mem[a_addr] <= {DATA_W{1'bx}};
    end

    // Reads; undefined on the port's own write and on a write from the other port
    always @(posedge clk) begin
        if (a_en)
            a_rdata_q <= (a_we || (same && b_we)) ? {DATA_W{1'bx}} : mem[a_addr];
        if (b_en)
            b_rdata_q <= (b_we || (same && a_we)) ? {DATA_W{1'bx}} : mem[b_addr];
    end

    assign a_rdata = a_rdata_q;
    assign b_rdata = b_rdata_q;

endmodule
