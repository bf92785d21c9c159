// Census window cost, 25 Hamming distances summed over three pipeline stages
module trk_engine_lane (
    input            clk,
    input  [599:0]   window,
    input  [599:0]   reference,
    output [9:0]     cost
);

    function [4:0] popcount24;
        input [23:0] bits;
        reg [15:0] pairs;
        reg [11:0] quads;
        reg [7:0]  octs;
        integer i;
        begin
            for (i = 0; i < 8; i = i + 1)
                pairs[2*i +: 2] = {1'b0, bits[3*i]} + {1'b0, bits[3*i+1]} + {1'b0, bits[3*i+2]};
            for (i = 0; i < 4; i = i + 1)
                quads[3*i +: 3] = {1'b0, pairs[4*i +: 2]} + {1'b0, pairs[4*i+2 +: 2]};
            for (i = 0; i < 2; i = i + 1)
                octs[4*i +: 4] = {1'b0, quads[6*i +: 3]} + {1'b0, quads[6*i+3 +: 3]};
            popcount24 = {1'b0, octs[3:0]} + {1'b0, octs[7:4]};
        end
    endfunction

    // Distances
    reg [124:0] distance;
    integer v;

    always @(posedge clk)
        for (v = 0; v < 25; v = v + 1)
            distance[5*v +: 5] <= popcount24(window[24*v +: 24] ^ reference[24*v +: 24]);

    // Row sums
    reg [39:0] row_sum;
    integer r;

    always @(posedge clk)
        for (r = 0; r < 5; r = r + 1)
            row_sum[8*r +: 8] <= {3'd0, distance[25*r +: 5]} + {3'd0, distance[25*r+5 +: 5]}
                               + {3'd0, distance[25*r+10 +: 5]} + {3'd0, distance[25*r+15 +: 5]}
                               + {3'd0, distance[25*r+20 +: 5]};

    // Total
    reg [9:0] total;

    always @(posedge clk)
        total <= {2'd0, row_sum[7:0]} + {2'd0, row_sum[15:8]} + {2'd0, row_sum[23:16]}
               + {2'd0, row_sum[31:24]} + {2'd0, row_sum[39:32]};

    assign cost = total;

endmodule
