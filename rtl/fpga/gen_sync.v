// Multi-stage synchronizer, FPGA version
module gen_sync #(
    parameter WIDTH  = 1,
    parameter STAGES = 2
) (
    input              clk,
    input              rst_n,
    input  [WIDTH-1:0] d,
    output [WIDTH-1:0] q
);

    (* async_reg = "true" *) reg [WIDTH*STAGES-1:0] chain;

    // A one-stage chain has no older stages to shift
    wire [WIDTH*STAGES-1:0] next;

    generate
        if (STAGES == 1) begin : single
            assign next = d;
        end else begin : shift
            assign next = {chain[WIDTH*(STAGES-1)-1:0], d};
        end
    endgenerate

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            chain <= {WIDTH*STAGES{1'b0}};
        else
            chain <= next;

    assign q = chain[WIDTH*STAGES-1 -: WIDTH];

endmodule
