// Clock divider phase, high for one clk cycle in DIV
module gen_clkdiv #(
    parameter DIV = 2
) (
    input  clk,
    input  rst_n,
    output phase
);

    localparam COUNT_W = (DIV > 2) ? $clog2(DIV) : 1;
    localparam integer LAST = DIV - 1;

    reg [COUNT_W-1:0] count;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            count <= {COUNT_W{1'b0}};
        else if (count == LAST[COUNT_W-1:0])
            count <= {COUNT_W{1'b0}};
        else
            count <= count + 1'b1;

    assign phase = (count == LAST[COUNT_W-1:0]);

endmodule
