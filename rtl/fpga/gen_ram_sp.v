// Single-port RAM, FPGA version
module gen_ram_sp #(
    parameter DATA_W = 8,
    parameter ADDR_W = 10
) (
    input               clk,
    input               en,
    input               we,
    input  [ADDR_W-1:0] addr,
    input  [DATA_W-1:0] wdata,
    output [DATA_W-1:0] rdata
);

    // A read that collides with a write is undefined in the generic cell, so
    // yosys is told to build no bypass logic for it. Without this, a true
    // dual-port 1K x 16 takes two EBR and about 60 LUTs and flip-flops.
    (* no_rw_check *)
    reg [DATA_W-1:0] mem [0:(1<<ADDR_W)-1];
    reg [DATA_W-1:0] rdata_q;

    always @(posedge clk)
        if (en) begin
            if (we)
                mem[addr] <= wdata;
            rdata_q <= mem[addr];
        end

    assign rdata = rdata_q;

endmodule
