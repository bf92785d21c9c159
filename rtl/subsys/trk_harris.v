// Harris response of two neighbouring level-0 pixels a cycle
//
// Each input is a 4 x 5 block of pixels (columns c0-1 .. c0+2, rows y-2 ..
// y+2), and R for pixels (c0-1, y) and (c0, y) comes out six cycles later.
// The column sums of the previous pair are kept, so the pairs of a row must
// arrive in order of x with nothing else in between.
module trk_harris #(
    parameter SIDE_W = 8
) (
    input                      clk,
    input                      rst_n,
    input                      in_valid,
    input      [159:0]         in_block,
    input      [SIDE_W-1:0]    in_side,
    output reg                 out_valid,
    output reg signed [31:0]   out_r0,
    output reg signed [31:0]   out_r1,
    output reg [SIDE_W-1:0]    out_side
);

    integer grad_row, product, column, kept, pair, delay;

    // block[row][col], row 0 is y-2 and col 0 is c0-1
    function [7:0] pixel;
        input [159:0] block;
        input integer row;
        input integer col;
        begin
            pixel = block[8 * (4 * row + col) +: 8];
        end
    endfunction

    // The low bits of the difference and window sums fall to the shifts.
    /* verilator lint_off UNUSEDSIGNAL */
    function signed [7:0] half_diff;
        input [7:0] high;
        input [7:0] low;
        reg [8:0] diff;
        begin
            diff = {1'b0, high} - {1'b0, low};
            half_diff = diff[8:1];
        end
    endfunction

    function signed [19:0] widen;
        input signed [15:0] value;
        begin
            widen = {{4{value[15]}}, value};
        end
    endfunction

    // gradients, rows y-1 .. y+1, columns c0 and c0+1
    reg signed [7:0] ix [0:5];
    reg signed [7:0] iy [0:5];

    always @(posedge clk)
        for (grad_row = 0; grad_row < 3; grad_row = grad_row + 1) begin
            ix[2 * grad_row]     <= half_diff(pixel(in_block, grad_row + 1, 2), pixel(in_block, grad_row + 1, 0));
            ix[2 * grad_row + 1] <= half_diff(pixel(in_block, grad_row + 1, 3), pixel(in_block, grad_row + 1, 1));
            iy[2 * grad_row]     <= half_diff(pixel(in_block, grad_row + 2, 1), pixel(in_block, grad_row, 1));
            iy[2 * grad_row + 1] <= half_diff(pixel(in_block, grad_row + 2, 2), pixel(in_block, grad_row, 2));
        end

    // gradient products
    reg signed [15:0] pxx [0:5];
    reg signed [15:0] pyy [0:5];
    reg signed [15:0] pxy [0:5];

    always @(posedge clk)
        for (product = 0; product < 6; product = product + 1) begin
            pxx[product] <= ix[product] * ix[product];
            pyy[product] <= iy[product] * iy[product];
            pxy[product] <= ix[product] * iy[product];
        end

    // column sums over three rows
    reg signed [19:0] col_xx [0:1];
    reg signed [19:0] col_yy [0:1];
    reg signed [19:0] col_xy [0:1];

    always @(posedge clk)
        for (column = 0; column < 2; column = column + 1) begin
            col_xx[column] <= widen(pxx[column]) + widen(pxx[column + 2]) + widen(pxx[column + 4]);
            col_yy[column] <= widen(pyy[column]) + widen(pyy[column + 2]) + widen(pyy[column + 4]);
            col_xy[column] <= widen(pxy[column]) + widen(pxy[column + 2]) + widen(pxy[column + 4]);
        end

    // window sums, with columns c0-2 and c0-1 from the previous pair
    reg signed [19:0] last_xx [0:1];
    reg signed [19:0] last_yy [0:1];
    reg signed [19:0] last_xy [0:1];
    reg [4:0]         valid_pipe;

    always @(posedge clk)
        if (valid_pipe[2])
            for (kept = 0; kept < 2; kept = kept + 1) begin
                last_xx[kept] <= col_xx[kept];
                last_yy[kept] <= col_yy[kept];
                last_xy[kept] <= col_xy[kept];
            end

    wire signed [19:0] sum_xx0 = last_xx[0] + last_xx[1] + col_xx[0];
    wire signed [19:0] sum_xx1 = last_xx[1] + col_xx[0] + col_xx[1];
    wire signed [19:0] sum_yy0 = last_yy[0] + last_yy[1] + col_yy[0];
    wire signed [19:0] sum_yy1 = last_yy[1] + col_yy[0] + col_yy[1];
    wire signed [19:0] sum_xy0 = last_xy[0] + last_xy[1] + col_xy[0];
    wire signed [19:0] sum_xy1 = last_xy[1] + col_xy[0] + col_xy[1];
    /* verilator lint_on UNUSEDSIGNAL */

    // A, B and G are at most 9,216 in magnitude, so bits 19:4 hold them
    reg signed [15:0] a [0:1];
    reg signed [15:0] b [0:1];
    reg signed [15:0] g [0:1];

    always @(posedge clk) begin
        a[0] <= sum_xx0[19:4];
        a[1] <= sum_xx1[19:4];
        b[0] <= sum_yy0[19:4];
        b[1] <= sum_yy1[19:4];
        g[0] <= sum_xy0[19:4];
        g[1] <= sum_xy1[19:4];
    end

    // response products, all below 2^31
    reg signed [31:0] ab [0:1];
    reg signed [31:0] gg [0:1];
    reg signed [31:0] trace_sq [0:1];
    wire signed [15:0] trace [0:1];

    assign trace[0] = a[0] + b[0];
    assign trace[1] = a[1] + b[1];

    always @(posedge clk)
        for (pair = 0; pair < 2; pair = pair + 1) begin
            ab[pair]       <= a[pair] * b[pair];
            gg[pair]       <= g[pair] * g[pair];
            trace_sq[pair] <= trace[pair] * trace[pair];
        end

    always @(posedge clk) begin
        out_r0 <= ab[0] - gg[0] - (trace_sq[0] >>> 4);
        out_r1 <= ab[1] - gg[1] - (trace_sq[1] >>> 4);
    end

    // control
    reg [SIDE_W-1:0] side_pipe [0:4];

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            valid_pipe <= 5'd0;
            out_valid  <= 1'b0;
        end else begin
            valid_pipe <= {valid_pipe[3:0], in_valid};
            out_valid  <= valid_pipe[4];
        end

    always @(posedge clk) begin
        side_pipe[0] <= in_side;
        for (delay = 1; delay < 5; delay = delay + 1)
            side_pipe[delay] <= side_pipe[delay - 1];
        out_side <= side_pipe[4];
    end

endmodule
