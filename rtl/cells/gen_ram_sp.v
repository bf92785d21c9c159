// Single-port RAM, synchronous read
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

    reg [DATA_W-1:0] mem [0:(1<<ADDR_W)-1];
    reg [DATA_W-1:0] rdata_q;

    // Read data of a write cycle is undefined.
    always @(posedge clk)
        if (en) begin
            if (we) begin
                mem[addr] <= wdata;
                rdata_q <= {DATA_W{1'bx}};
            end else
                rdata_q <= mem[addr];
        end

    assign rdata = rdata_q;

endmodule
