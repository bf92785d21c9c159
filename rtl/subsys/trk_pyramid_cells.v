// Strongest Harris candidate of every grid cell
//
// Pairs of responses arrive in raster order. We keep the best of the current
// cell in registers and, at the cell's last pair, merge it with the best of
// the rows above from a small cell-row memory. On the cell row's last Harris
// row the result goes to the candidate table and to the patch list, whose two
// halves take alternate cell rows.
module trk_pyramid_cells #(
    parameter FRAME_W = 1280
) (
    input             clk,
    input             rst_n,
    input      [30:0] harris_min,

    // responses and their row
    input             in_valid,
    input  signed [31:0] in_r0,
    input  signed [31:0] in_r1,
    input  signed [11:0] in_x,
    input             in_row_ok,
    input             in_first,
    input             in_final,
    input      [4:0]  in_ym,
    input      [10:0] in_cell_base,
    input             live,
    input             write_buffer,

    // candidate table
    input             cand_rd_en,
    input             cand_rd_buffer,
    input      [10:0] cand_rd_cell,
    output     [18:0] cand_rd_data,

    // patch list
    input             list_rd_en,
    input      [6:0]  list_rd_addr,
    output     [12:0] list_rd_data,
    output reg [2:0]  list_turn
);

    localparam integer CELLS_X = FRAME_W / 32;
    localparam signed [11:0] X_FIRST = 12'sd8;
    localparam signed [11:0] X_LAST  = FRAME_W - 9;
    localparam signed [11:0] X_END   = FRAME_W - 4;

    function [7:0] strength_key;
        input [30:0] value;
        integer i;
        reg [5:0]  lead;
        reg [33:0] padded;
        begin
            lead = 6'd0;
            for (i = 0; i < 31; i = i + 1)
                if (value[i])
                    lead = i[5:0];
            padded = {value, 3'b000};
            strength_key = {lead[4:0], padded[lead + 2], padded[lead + 1], padded[lead]};
        end
    endfunction

    // pair and running best
    wire signed [31:0] threshold = {1'b0, harris_min};
    wire signed [11:0] x_next = in_x + 12'sd1;
    wire cand0 = in_row_ok && in_x >= X_FIRST && in_x <= X_LAST && in_r0 > threshold;
    wire cand1 = in_row_ok && x_next >= X_FIRST && x_next <= X_LAST && in_r1 > threshold;
    wire take1 = cand1 && (!cand0 || in_r1 > in_r0);

    wire        pair_valid = cand0 || cand1;
    wire [30:0] pair_r     = take1 ? in_r1[30:0] : in_r0[30:0];
    wire [4:0]  pair_xm    = {in_x[4:1], take1};

    reg         run_valid;
    reg  [30:0] run_r;
    reg  [4:0]  run_xm;

    wire        in_row     = in_valid && !in_x[11];
    wire        cell_start = in_x[4:0] == 5'd0;
    wire        base_valid = run_valid && !cell_start;
    wire        take_pair  = pair_valid && (!base_valid || pair_r > run_r);
    wire        merge_valid = take_pair || base_valid;
    wire [30:0] merge_r    = take_pair ? pair_r : run_r;
    wire [4:0]  merge_xm   = take_pair ? pair_xm : run_xm;

    wire flush = in_row && in_row_ok && live && (in_x[4:0] == 5'd30 || in_x == X_END);

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            run_valid <= 1'b0;
            run_r     <= 31'd0;
            run_xm    <= 5'd0;
        end else if (in_row) begin
            run_valid <= merge_valid;
            run_r     <= merge_r;
            run_xm    <= merge_xm;
        end

    // merge with the rows above
    reg         flush_q;
    reg         flush_valid;
    reg  [30:0] flush_r;
    reg  [4:0]  flush_xm;
    reg  [4:0]  flush_ym;
    reg  [5:0]  flush_cx;
    reg         flush_first;
    reg         flush_final;
    reg  [10:0] flush_cell_base;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            flush_q <= 1'b0;
        else
            flush_q <= flush;

    always @(posedge clk)
        if (flush) begin
            flush_valid     <= merge_valid;
            flush_r         <= merge_r;
            flush_xm        <= merge_xm;
            flush_ym        <= in_ym;
            flush_cx        <= in_x[10:5];
            flush_first     <= in_first;
            flush_final     <= in_final;
            flush_cell_base <= in_cell_base;
        end

    wire [41:0] above;
    wire        above_valid = above[41];
    wire [30:0] above_r     = above[40:10];
    wire        keep_above  = !flush_first && above_valid && !(flush_valid && flush_r > above_r);
    wire [41:0] merged      = keep_above ? above : {flush_valid, flush_r, flush_xm, flush_ym};

    gen_ram_sdp #(.DATA_W(42), .ADDR_W(6)) best_ram (
        .clk     (clk),
        .wr_en   (flush_q),
        .wr_addr (flush_cx),
        .wr_data (merged),
        .rd_en   (flush),
        .rd_addr (in_x[10:5]),
        .rd_data (above)
    );

    // key of the cell's candidate
    reg         final_q;
    reg  [41:0] final_best;
    reg  [5:0]  final_cx;
    reg  [10:0] final_cell;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            final_q <= 1'b0;
        else
            final_q <= flush_q && flush_final;

    always @(posedge clk)
        if (flush_q && flush_final) begin
            final_best <= merged;
            final_cx   <= flush_cx;
            final_cell <= flush_cell_base + {5'd0, flush_cx};
        end

    reg         store_q;
    reg  [17:0] store_entry;
    reg  [12:0] store_list;
    reg  [5:0]  store_cx;
    reg  [10:0] store_cell;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            store_q <= 1'b0;
        else
            store_q <= final_q;

    always @(posedge clk)
        if (final_q) begin
            store_entry <= {final_best[41] ? strength_key(final_best[40:10]) + 8'd1 : 8'd0,
                            final_best[9:0]};
            store_list  <= {list_turn[2:1], final_best[41], final_best[9:0]};
            store_cx    <= final_cx;
            store_cell  <= final_cell;
        end

    // Cell rows stored so far, modulo 8. Bit 0 picks the half, and bits 2:1
    // go into every entry, so a reader can tell that a later cell row has
    // rewritten the entry it expected.
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            list_turn <= 3'd0;
        else if (store_q && {26'd0, store_cx} == CELLS_X - 1)
            list_turn <= list_turn + 3'd1;

    // candidate table, key + 1 with zero for an empty cell
    //
    // Cells 0 to 1,023 of both buffers go to one memory and cells 1,024 to
    // 1,535 to another, so 2 x 1,200 entries take 3,072 words, not 4,096.
    wire [17:0] entry_low;
    wire [17:0] entry_high;
    reg         entry_sel;

    gen_ram_sdp #(.DATA_W(18), .ADDR_W(11)) cand_ram_low (
        .clk     (clk),
        .wr_en   (store_q && !store_cell[10]),
        .wr_addr ({write_buffer, store_cell[9:0]}),
        .wr_data (store_entry),
        .rd_en   (cand_rd_en),
        .rd_addr ({cand_rd_buffer, cand_rd_cell[9:0]}),
        .rd_data (entry_low)
    );

    gen_ram_sdp #(.DATA_W(18), .ADDR_W(10)) cand_ram_high (
        .clk     (clk),
        .wr_en   (store_q && store_cell[10]),
        .wr_addr ({write_buffer, store_cell[8:0]}),
        .wr_data (store_entry),
        .rd_en   (cand_rd_en),
        .rd_addr ({cand_rd_buffer, cand_rd_cell[8:0]}),
        .rd_data (entry_high)
    );

    always @(posedge clk)
        if (cand_rd_en)
            entry_sel <= cand_rd_cell[10];

    wire [17:0] entry = entry_sel ? entry_high : entry_low;

    assign cand_rd_data = {entry[17:10] != 8'd0, entry[17:10] - 8'd1, entry[9:0]};

    // two 64-entry halves, so each maps to distributed RAM
    wire [12:0] list_data0;
    wire [12:0] list_data1;
    reg         list_half;

    gen_ram_sdp #(.DATA_W(13), .ADDR_W(6)) list_ram0 (
        .clk     (clk),
        .wr_en   (store_q && !list_turn[0]),
        .wr_addr (store_cx),
        .wr_data (store_list),
        .rd_en   (list_rd_en),
        .rd_addr (list_rd_addr[5:0]),
        .rd_data (list_data0)
    );

    gen_ram_sdp #(.DATA_W(13), .ADDR_W(6)) list_ram1 (
        .clk     (clk),
        .wr_en   (store_q && list_turn[0]),
        .wr_addr (store_cx),
        .wr_data (store_list),
        .rd_en   (list_rd_en),
        .rd_addr (list_rd_addr[5:0]),
        .rd_data (list_data1)
    );

    always @(posedge clk)
        if (list_rd_en)
            list_half <= list_rd_addr[6];

    assign list_rd_data = list_half ? list_data1 : list_data0;

endmodule
