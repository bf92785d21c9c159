// Pyramid, Harris seeding and frame status of one camera
//
// Two camera beats make one level-0 word, and each word starts a step: the
// word is written to its band while the four rows above it are read back at
// the same column. From those five rows the step filters level 1 (odd rows),
// which in turn feeds level 2 and level 3 through their own bands, and
// computes Harris responses for the row two above the incoming one. Nothing
// is buffered outside the bands, so the stream is taken at a beat a cycle.
module trk_pyramid #(
    parameter        FRAME_W  = 1280,
    parameter        FRAME_H  = 720,
    parameter [23:0] CAM_BASE = 24'h000000
) (
    input              clk,
    input              rst_n,

    // camera stream
    input              cam_valid,
    output             cam_ready,
    input      [15:0]  cam_data,
    input              cam_sof,
    input              cam_eol,
    input              cam_lost,

    // from the table
    input              frm_par,
    input      [30:0]  harris_min,

    // frame status
    output reg         frm_start,
    output reg [7:0]   frm_seq,
    output     [39:0]  frm_rows,
    output reg [27:0]  frm_base,
    output reg [19:0]  frm_abs0,
    output reg         frm_end,
    output reg         frm_mem_done,
    output reg         frm_overrun,
    output reg         frm_abort,
    output             cam_waiting,

    // candidate table
    input              cand_rd_en,
    input      [10:0]  cand_rd_cell,
    output     [18:0]  cand_rd_data,
    input              cand_release,

    // memory client, write only
    output             mc_req_valid,
    input              mc_req_ready,
    output             mc_req_write,
    output     [23:0]  mc_req_addr,
    output     [4:0]   mc_req_len,
    output             mc_wvalid,
    input              mc_wready,
    output     [63:0]  mc_wdata,
    output             mc_wlast,
    input              mc_wdone,
    input              mc_werr,
    output             mem_err,
    output reg         overrun,

    // band port A
    output     [4:0]   ba_en_l0,
    output     [4:0]   ba_we_l0,
    output     [64:0]  ba_addr_l0,
    output     [159:0] ba_wdata_l0,
    input      [159:0] ba_rdata_l0,
    output     [2:0]   ba_en_l1,
    output     [2:0]   ba_we_l1,
    output     [38:0]  ba_addr_l1,
    output     [47:0]  ba_wdata_l1,
    input      [47:0]  ba_rdata_l1,
    output     [1:0]   ba_en_l2,
    output     [1:0]   ba_we_l2,
    output     [23:0]  ba_addr_l2,
    output     [31:0]  ba_wdata_l2,
    input      [31:0]  ba_rdata_l2,
    output     [1:0]   ba_en_l3,
    output     [1:0]   ba_we_l3,
    output     [19:0]  ba_addr_l3,
    output     [31:0]  ba_wdata_l3,
    input      [31:0]  ba_rdata_l3
);

    localparam integer LINE_LAST = FRAME_W / 2 - 1;
    localparam integer CELLS_X   = FRAME_W / 32;
    localparam integer CELL_ROWS = FRAME_H / 24;
    localparam integer ROWS3     = FRAME_H / 8;
    localparam integer TILES1    = (FRAME_W / 2 + 31) / 32;
    localparam integer TILES2    = (FRAME_W / 4 + 31) / 32;
    localparam integer TILES3    = (FRAME_W / 8 + 31) / 32;

    // The frame status of a new frame waits until the previous frame's last
    // step has left the level pipeline, which is at most six cycles.
    localparam integer START_DELAY = 6;

    localparam ST_WAIT  = 2'd0;
    localparam ST_IDLE  = 2'd1;
    localparam ST_FRAME = 2'd2;

    // level-0 ring of 17 bank rows in five banks, 85 positions
    localparam [4:0] ROW0_LAST = 5'd16;
    localparam [6:0] DEPTH0    = 7'd85;

    localparam BUF_FREE = 2'd0;
    localparam BUF_FILL = 2'd1;
    localparam BUF_DONE = 2'd2;

    function [12:0] row_320;
        input [4:0] row;
        begin
            row_320 = {row, 8'd0} + {2'd0, row, 6'd0};
        end
    endfunction

    function [11:0] row_160;
        input [3:0] row;
        begin
            row_160 = {1'b0, row, 7'd0} + {3'd0, row, 5'd0};
        end
    endfunction

    function [9:0] row_80;
        input [2:0] row;
        begin
            row_80 = {1'b0, row, 6'd0} + {3'd0, row, 4'd0};
        end
    endfunction

    // The rounding shift drops the low four bits of the sum.
    /* verilator lint_off UNUSEDSIGNAL */
    function [7:0] smooth;
        input [9:0] left;
        input [9:0] centre;
        input [9:0] right;
        reg   [11:0] sum;
        begin
            sum = {2'd0, left} + {1'b0, centre, 1'b0} + {2'd0, right} + 12'd8;
            smooth = sum[11:4];
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    function [2:0] minus5;
        input [2:0] bank;
        input [2:0] age;
        begin
            minus5 = bank >= age ? bank - age : bank + 3'd5 - age;
        end
    endfunction

    function [1:0] minus3;
        input [1:0] bank;
        input [1:0] age;
        begin
            minus3 = bank >= age ? bank - age : bank + 2'd3 - age;
        end
    endfunction

    integer stage_at, bank0, row_age, column, bank1, bank2, block_row, level, tag;

    // ------------------------------------------------------------------
    // Stream intake and geometry

    reg  [1:0]  state;
    reg  [9:0]  col;
    reg  [9:0]  line;
    reg  [4:0]  line_mod;
    reg  [10:0] line_cells;
    reg         cur_tag;
    reg  [1:0]  buf_state [0:1];
    reg  [1:0]  live;

    wire in_frame   = state == ST_FRAME;
    wire next_free  = buf_state[!cur_tag] == BUF_FREE;
    wire start_hold = cam_valid && cam_sof && !cam_lost && !in_frame && !next_free;

    assign cam_ready   = rst_n && !start_hold;

    wire accept      = cam_valid && cam_ready;
    wire start_beat  = accept && cam_sof && !cam_lost && !in_frame;
    wire frame_beat  = accept && (in_frame || start_beat);
    wire [9:0] col_now  = in_frame ? col : 10'd0;
    wire [9:0] line_now = in_frame ? line : 10'd0;
    wire col_last    = {22'd0, col_now} == LINE_LAST;
    wire line_last   = {22'd0, line_now} == FRAME_H - 1;
    wire shape_error = frame_beat && ((in_frame && cam_sof) || cam_eol != col_last);
    wire frame_cut   = (in_frame && cam_lost) || shape_error;
    wire idle_cut    = state == ST_IDLE && !start_beat && (cam_lost || accept);
    wire good_beat   = frame_beat && !frame_cut;
    wire frame_over  = good_beat && col_last && line_last;
    wire [4:0]  line_mod_now   = in_frame ? line_mod : 5'd0;
    wire [10:0] line_cells_now = in_frame ? line_cells : 11'd0;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state      <= ST_WAIT;
            col        <= 10'd0;
            line       <= 10'd0;
            line_mod   <= 5'd0;
            line_cells <= 11'd0;
            cur_tag    <= 1'b0;
        end else begin
            if (start_beat)
                cur_tag <= !cur_tag;

            if (frame_cut || idle_cut)
                state <= ST_WAIT;
            else if (frame_over)
                state <= ST_IDLE;
            else if (start_beat)
                state <= ST_FRAME;

            if (good_beat) begin
                if (col_last) begin
                    col  <= 10'd0;
                    line <= line_now + 10'd1;
                    if (line_mod_now == 5'd23) begin
                        line_mod   <= 5'd0;
                        line_cells <= line_cells_now + CELLS_X[10:0];
                    end else begin
                        line_mod   <= line_mod_now + 5'd1;
                        line_cells <= line_cells_now;
                    end
                end else begin
                    col        <= col_now + 10'd1;
                    line       <= line_now;
                    line_mod   <= line_mod_now;
                    line_cells <= line_cells_now;
                end
            end
        end

    // word assembly, a step starts the cycle after a word is complete
    reg  [15:0] low_half;
    reg         step;
    reg  [31:0] step_word;
    reg  [8:0]  step_w;
    reg  [9:0]  step_r;
    reg  [4:0]  step_mod;
    reg  [10:0] step_cells;
    reg         step_last;
    reg         step_tag;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            step <= 1'b0;
        else
            step <= good_beat && col_now[0];

    always @(posedge clk) begin
        if (good_beat && !col_now[0])
            low_half <= cam_data;
        if (good_beat && col_now[0]) begin
            step_word  <= {cam_data, low_half};
            step_w     <= col_now[9:1];
            step_r     <= line_now;
            step_mod   <= line_mod_now;
            step_cells <= line_cells_now;
            step_last  <= col_last;
            step_tag   <= start_beat ? !cur_tag : cur_tag;
        end
    end

    // ------------------------------------------------------------------
    // Ring positions, advanced by each step that ends a row

    reg  [2:0] ring0_bank;
    reg  [4:0] ring0_row;
    reg  [1:0] ring1_bank;
    reg  [3:0] ring1_row;
    reg        ring2_bank;
    reg  [3:0] ring2_row;
    reg        ring3_bank;
    reg  [2:0] ring3_row;

    wire row_odd   = step_r[0];
    wire row_two   = step_r[1:0] == 2'd3;
    wire row_three = step_r[2:0] == 3'd7;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            ring0_bank <= 3'd0;
            ring0_row  <= 5'd0;
            ring1_bank <= 2'd0;
            ring1_row  <= 4'd0;
            ring2_bank <= 1'b0;
            ring2_row  <= 4'd0;
            ring3_bank <= 1'b0;
            ring3_row  <= 3'd0;
        end else if (step && step_last) begin
            if (ring0_bank == 3'd4) begin
                ring0_bank <= 3'd0;
                ring0_row  <= ring0_row == ROW0_LAST ? 5'd0 : ring0_row + 5'd1;
            end else
                ring0_bank <= ring0_bank + 3'd1;
            if (row_odd) begin
                if (ring1_bank == 2'd2) begin
                    ring1_bank <= 2'd0;
                    ring1_row  <= ring1_row + 4'd1;
                end else
                    ring1_bank <= ring1_bank + 2'd1;
            end
            if (row_two) begin
                ring2_bank <= !ring2_bank;
                if (ring2_bank)
                    ring2_row <= ring2_row == 4'd11 ? 4'd0 : ring2_row + 4'd1;
            end
            if (row_three) begin
                ring3_bank <= !ring3_bank;
                if (ring3_bank)
                    ring3_row <= ring3_row + 3'd1;
            end
        end

    // ------------------------------------------------------------------
    // Level pipeline. Stage n holds the step n cycles after it started.

    localparam CTX_W = 35;

    // Each accessor reads only its own field of the context.
    /* verilator lint_off UNUSEDSIGNAL */
    function [9:0] ctx_row;
        input [CTX_W-1:0] c;
        ctx_row = c[34:25];
    endfunction

    function [8:0] ctx_word;
        input [CTX_W-1:0] c;
        ctx_word = c[24:16];
    endfunction

    function ctx_last;
        input [CTX_W-1:0] c;
        ctx_last = c[15];
    endfunction

    function ctx_tag;
        input [CTX_W-1:0] c;
        ctx_tag = c[14];
    endfunction

    function [2:0] ctx_bank0;
        input [CTX_W-1:0] c;
        ctx_bank0 = c[13:11];
    endfunction

    function [1:0] ctx_bank1;
        input [CTX_W-1:0] c;
        ctx_bank1 = c[10:9];
    endfunction

    function [3:0] ctx_row1;
        input [CTX_W-1:0] c;
        ctx_row1 = c[8:5];
    endfunction

    function ctx_bank2;
        input [CTX_W-1:0] c;
        ctx_bank2 = c[4];
    endfunction

    function [3:0] ctx_row2;
        input [CTX_W-1:0] c;
        ctx_row2 = c[3:0];
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    wire [CTX_W-1:0] step_ctx = {step_r, step_w, step_last, step_tag, ring0_bank,
                                 ring1_bank, ring1_row, ring2_bank, ring2_row};

    reg  [CTX_W-1:0] ctx1, ctx2, ctx3, ctx4, ctx5;
    reg  [1:0]       ring3_at [1:5];
    reg  [2:0]       ring3_row_at [1:5];
    reg  [5:1]       stage;
    reg  [31:0]      word1;
    reg  [4:0]       mod1, mod2, mod3;
    reg  [10:0]      cells1, cells2, cells3;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            stage <= 5'd0;
        else
            stage <= {stage[4:1], step};

    always @(posedge clk) begin
        ctx1   <= step_ctx;
        ctx2   <= ctx1;
        ctx3   <= ctx2;
        ctx4   <= ctx3;
        ctx5   <= ctx4;
        ring3_at[1]     <= {1'b0, ring3_bank};
        ring3_row_at[1] <= ring3_row;
        for (stage_at = 2; stage_at < 6; stage_at = stage_at + 1) begin
            ring3_at[stage_at]     <= ring3_at[stage_at - 1];
            ring3_row_at[stage_at] <= ring3_row_at[stage_at - 1];
        end
        word1  <= step_word;
        mod1   <= step_mod;
        mod2   <= mod1;
        mod3   <= mod2;
        cells1 <= step_cells;
        cells2 <= cells1;
        cells3 <= cells2;
    end

    // level 0: write the word, read the four rows above at the same column
    reg [4:0]   pyr_en0;
    reg [4:0]   pyr_we0;
    reg [64:0]  pyr_addr0;

    wire [4:0]  ring0_row_before = ring0_row == 5'd0 ? ROW0_LAST : ring0_row - 5'd1;

    always @(*)
        for (bank0 = 0; bank0 < 5; bank0 = bank0 + 1) begin
            pyr_en0[bank0] = step;
            pyr_we0[bank0] = step && bank0[2:0] == ring0_bank;
            pyr_addr0[13 * bank0 +: 13] = row_320(bank0 <= ring0_bank ? ring0_row : ring0_row_before)
                                    + {4'd0, step_w};
        end

    // words of rows r .. r-4, and the last pixel of the word before in rows r .. r-2
    reg [31:0] win [0:4];
    reg [7:0]  prev [0:2];

    always @(posedge clk)
        if (stage[1]) begin
            win[0]  <= word1;
            prev[0] <= win[0][31:24];
            for (row_age = 1; row_age < 5; row_age = row_age + 1) begin
                win[row_age]  <= ba_rdata_l0[32 * minus5(ctx_bank0(ctx1), row_age[2:0]) +: 32];
                if (row_age < 3)
                    prev[row_age] <= win[row_age][31:24];
            end
        end

    // level 1 from rows r-2 .. r, at stage 2
    wire [9:0]  r2     = ctx_row(ctx2);
    wire [8:0]  w2     = ctx_word(ctx2);
    wire [31:0] top1   = r2 == 10'd1 ? win[1] : win[2];
    wire [7:0]  top1_p = r2 == 10'd1 ? prev[1] : prev[2];
    wire [31:0] mid1   = win[1];
    wire [31:0] low1   = win[0];
    wire [7:0]  mid1_p = prev[1];
    wire [7:0]  low1_p = prev[0];

    reg [9:0] vert0 [0:4];

    always @(*) begin
        // column 4w-1 repeats column 0 at the left edge
        if (w2 == 9'd0)
            vert0[0] = {2'd0, top1[7:0]} + {1'b0, mid1[7:0], 1'b0} + {2'd0, low1[7:0]};
        else
            vert0[0] = {2'd0, top1_p} + {1'b0, mid1_p, 1'b0} + {2'd0, low1_p};
        for (column = 0; column < 4; column = column + 1)
            vert0[column + 1] = {2'd0, top1[8 * column +: 8]} + {1'b0, mid1[8 * column +: 8], 1'b0}
                         + {2'd0, low1[8 * column +: 8]};
    end


    reg [15:0] l1_word;

    always @(posedge clk)
        if (stage[2])
            l1_word <= {smooth(vert0[2], vert0[3], vert0[4]), smooth(vert0[0], vert0[1], vert0[2])};

    // level 1 band: rows k-1 and k-2 read at stage 2, row k written at stage 3
    wire [9:0]  r3     = ctx_row(ctx3);
    wire [8:0]  w3     = ctx_word(ctx3);
    wire [1:0]  bank1_2 = ctx_bank1(ctx2);
    wire [1:0]  bank1_3 = ctx_bank1(ctx3);
    wire        read1  = stage[2] && r2[1:0] == 2'd3;
    wire        write1 = stage[3] && r3[0];
    wire [3:0]  row1_before = ctx_row1(ctx2) - 4'd1;
    reg  [2:0]  pyr_en1;
    reg  [2:0]  pyr_we1;
    reg  [38:0] pyr_addr1;

    always @(*)
        for (bank1 = 0; bank1 < 3; bank1 = bank1 + 1) begin
            pyr_we1[bank1] = write1 && bank1[1:0] == bank1_3;
            pyr_en1[bank1] = pyr_we1[bank1] || (read1 && bank1[1:0] != bank1_2);
            if (write1)
                pyr_addr1[13 * bank1 +: 13] = row_320({1'b0, ctx_row1(ctx3)}) + {4'd0, w3};
            else
                pyr_addr1[13 * bank1 +: 13] = row_320({1'b0, bank1 <= bank1_2 ? ctx_row1(ctx2) : row1_before})
                                        + {4'd0, w2};
        end

    // level 2 from level-1 rows k-2 .. k, at stage 3
    wire [15:0] l1_age1 = ba_rdata_l1[16 * minus3(bank1_3, 2'd1) +: 16];
    wire [15:0] l1_age2 = ba_rdata_l1[16 * minus3(bank1_3, 2'd2) +: 16];
    wire [15:0] top2    = r3 == 10'd3 ? l1_age1 : l1_age2;
    wire [9:0]  vert1_0 = {2'd0, top2[7:0]} + {1'b0, l1_age1[7:0], 1'b0} + {2'd0, l1_word[7:0]};
    wire [9:0]  vert1_1 = {2'd0, top2[15:8]} + {1'b0, l1_age1[15:8], 1'b0} + {2'd0, l1_word[15:8]};
    reg  [9:0]  vert1_last;
    wire [9:0]  vert1_left = w3 == 9'd0 ? vert1_0 : vert1_last;
    wire        make2  = stage[3] && r3[1:0] == 2'd3;

    reg [7:0] l2_pixel;
    reg [7:0] l2_low;

    always @(posedge clk)
        if (make2) begin
            vert1_last <= vert1_1;
            l2_pixel   <= smooth(vert1_left, vert1_0, vert1_1);
        end

    // level 2 band: rows k-1 and k-2 read at stage 3 (odd w), row k written at stage 4
    wire [9:0]  r4      = ctx_row(ctx4);
    wire [8:0]  w4      = ctx_word(ctx4);
    wire        bank2_3 = ctx_bank2(ctx3);
    wire        bank2_4 = ctx_bank2(ctx4);
    wire [3:0]  row2_3  = ctx_row2(ctx3);
    wire [3:0]  row2_before = row2_3 == 4'd0 ? 4'd11 : row2_3 - 4'd1;
    wire        read2   = stage[3] && r3[2:0] == 3'd7 && w3[0];
    wire        write2  = stage[4] && r4[1:0] == 2'd3 && w4[0];
    reg  [1:0]  pyr_en2;
    reg  [1:0]  pyr_we2;
    reg  [23:0] pyr_addr2;

    always @(*)
        for (bank2 = 0; bank2 < 2; bank2 = bank2 + 1) begin
            pyr_we2[bank2] = write2 && bank2[0] == bank2_4;
            pyr_en2[bank2] = pyr_we2[bank2] || read2;
            if (write2)
                pyr_addr2[12 * bank2 +: 12] = row_160(ctx_row2(ctx4)) + {4'd0, w4[8:1]};
            else
                // row k-2 shares the bank of row k, one bank row back
                pyr_addr2[12 * bank2 +: 12] = row_160(bank2[0] < bank2_3 ? row2_3 : row2_before)
                                        + {4'd0, w3[8:1]};
        end

    always @(posedge clk)
        if (stage[4] && r4[1:0] == 2'd3 && !w4[0])
            l2_low <= l2_pixel;

    // level 3 from level-2 rows k-2 .. k, at stage 4 (odd w)
    wire [15:0] l2_age1 = bank2_4 ? ba_rdata_l2[15:0] : ba_rdata_l2[31:16];
    wire [15:0] l2_age2 = bank2_4 ? ba_rdata_l2[31:16] : ba_rdata_l2[15:0];
    wire [15:0] top3    = r4 == 10'd7 ? l2_age1 : l2_age2;
    wire [9:0]  vert2_0 = {2'd0, top3[7:0]} + {1'b0, l2_age1[7:0], 1'b0} + {2'd0, l2_low};
    wire [9:0]  vert2_1 = {2'd0, top3[15:8]} + {1'b0, l2_age1[15:8], 1'b0} + {2'd0, l2_pixel};
    reg  [9:0]  vert2_last;
    wire [9:0]  vert2_left = w4[8:1] == 8'd0 ? vert2_0 : vert2_last;
    wire        make3  = stage[4] && r4[2:0] == 3'd7 && w4[0];

    reg [7:0] l3_pixel;
    reg [7:0] l3_low;

    always @(posedge clk)
        if (make3) begin
            vert2_last <= vert2_1;
            l3_pixel   <= smooth(vert2_left, vert2_0, vert2_1);
        end

    // level 3 band, written at stage 5 on every fourth step
    wire [9:0]  r5      = ctx_row(ctx5);
    wire [8:0]  w5      = ctx_word(ctx5);
    wire        bank3_5 = ring3_at[5][0];
    wire        write3  = stage[5] && r5[2:0] == 3'd7 && w5[1:0] == 2'd3;
    wire [1:0]  pyr_en3 = {write3 && bank3_5, write3 && !bank3_5};
    wire [9:0]  addr3   = row_80(ring3_row_at[5]) + {3'd0, w5[8:2]};

    always @(posedge clk)
        if (stage[5] && r5[2:0] == 3'd7 && w5[1:0] == 2'd1)
            l3_low <= l3_pixel;

    // ------------------------------------------------------------------
    // Harris, pairs taken from the window at stages 2 and 3

    wire        harris_phase = stage[3];
    wire [9:0]  hr           = harris_phase ? r3 : r2;
    wire [8:0]  hw           = harris_phase ? w3 : w2;
    wire [4:0]  hmod         = harris_phase ? mod3 : mod2;
    wire [10:0] hcells       = harris_phase ? cells3 : cells2;
    wire        htag         = harris_phase ? ctx_tag(ctx3) : ctx_tag(ctx2);
    wire [4:0]  harris_ym    = hmod >= 5'd2 ? hmod - 5'd2 : hmod + 5'd22;
    wire [10:0] harris_cells = hmod >= 5'd2 ? hcells : hcells - CELLS_X[10:0];
    wire        harris_ok    = hr >= 10'd10 && {22'd0, hr} <= FRAME_H - 7;
    wire        harris_first = harris_ym == 5'd0 || hr == 10'd10;
    wire        harris_final = harris_ym == 5'd23 || {22'd0, hr} == FRAME_H - 7;
    wire [11:0] harris_x     = {1'b0, hw, 2'b00} - (harris_phase ? 12'd0 : 12'd2);

    // Columns c0-1 .. c0+2 of rows r-4 (block row 0) .. r. Each pair moves
    // the block on by two columns, so only the two new columns are selected.
    localparam SIDE_W = 12 + 1 + 1 + 1 + 1 + 5 + 11;

    reg [159:0]      harris_block;
    reg              harris_go;
    reg [SIDE_W-1:0] harris_info;

    always @(posedge clk)
        if (stage[2] || stage[3]) begin
            for (block_row = 0; block_row < 5; block_row = block_row + 1)
                harris_block[32 * block_row +: 32] <= {harris_phase ? win[4 - block_row][31:16]
                                                                    : win[4 - block_row][15:0],
                                                       harris_block[32 * block_row + 16 +: 16]};
            harris_info <= {harris_x, harris_ok, harris_first, harris_final, htag, harris_ym, harris_cells};
        end

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            harris_go <= 1'b0;
        else
            harris_go <= stage[2] || stage[3];

    wire               harris_valid;
    wire signed [31:0] harris_r0;
    wire signed [31:0] harris_r1;
    wire [SIDE_W-1:0]  harris_side;

    trk_harris #(.SIDE_W(SIDE_W)) harris (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (harris_go),
        .in_block  (harris_block),
        .in_side   (harris_info),
        .out_valid (harris_valid),
        .out_r0    (harris_r0),
        .out_r1    (harris_r1),
        .out_side  (harris_side)
    );

    // ------------------------------------------------------------------
    // Candidates

    reg         rd_buffer;
    wire [2:0]  list_turn;
    wire        list_rd_en;
    wire [6:0]  list_rd_addr;
    wire [12:0] list_rd_data;

    trk_pyramid_cells #(.FRAME_W(FRAME_W)) cells (
        .clk            (clk),
        .rst_n          (rst_n),
        .harris_min     (harris_min),
        .in_valid       (harris_valid),
        .in_r0          (harris_r0),
        .in_r1          (harris_r1),
        .in_x           (harris_side[SIDE_W-1 -: 12]),
        .in_row_ok      (harris_side[SIDE_W-13]),
        .in_first       (harris_side[SIDE_W-14]),
        .in_final       (harris_side[SIDE_W-15]),
        .in_ym          (harris_side[15:11]),
        .in_cell_base   (harris_side[10:0]),
        .live           (live[harris_side[16]]),
        .write_buffer   (harris_side[16]),
        .cand_rd_en     (cand_rd_en),
        .cand_rd_buffer (rd_buffer),
        .cand_rd_cell   (cand_rd_cell),
        .cand_rd_data   (cand_rd_data),
        .list_rd_en     (list_rd_en),
        .list_rd_addr   (list_rd_addr),
        .list_rd_data   (list_rd_data),
        .list_turn      (list_turn)
    );

    // ------------------------------------------------------------------
    // Frame status

    reg  [START_DELAY-1:0] start_pipe;
    reg        abort_wait;
    reg        end_wait;
    reg        late_abort;
    reg  [9:0] rows [0:3];

    wire done0 = step && step_last;
    wire done1 = stage[3] && ctx_last(ctx3) && r3[0];
    wire done2 = stage[4] && ctx_last(ctx4) && r4[1:0] == 2'd3;
    wire done3 = stage[5] && ctx_last(ctx5) && r5[2:0] == 3'd7;
    wire live0 = live[step_tag];
    wire live1 = live[ctx_tag(ctx3)];
    wire live2 = live[ctx_tag(ctx4)];
    wire live3 = live[ctx_tag(ctx5)];
    wire frame_starts = start_pipe[START_DELAY-1];

    wire [6:0] base0 = {ring0_row, 2'd0} + {2'd0, ring0_row} + {4'd0, ring0_bank};
    wire [6:0] base1 = {2'd0, ring1_row, 1'b0} + {3'd0, ring1_row} + {5'd0, ring1_bank};
    wire [6:0] base2 = {2'd0, ring2_row, ring2_bank};
    wire [6:0] base3 = {3'd0, ring3_row, ring3_bank};

    assign frm_rows = {rows[3], rows[2], rows[1], rows[0]};

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            start_pipe <= {START_DELAY{1'b0}};
            abort_wait <= 1'b0;
            end_wait   <= 1'b0;
            late_abort <= 1'b0;
            frm_start  <= 1'b0;
            frm_seq    <= 8'd0;
            frm_base   <= 28'd0;
            frm_abs0   <= 20'd0;
            frm_end    <= 1'b0;
            frm_abort  <= 1'b0;
            live       <= 2'b00;
            for (level = 0; level < 4; level = level + 1)
                rows[level] <= 10'd0;
        end else begin
            start_pipe <= {start_pipe[START_DELAY-2:0], start_beat};
            frm_start  <= frame_starts;
            frm_end    <= 1'b0;
            frm_abort  <= 1'b0;

            // a start beat of the wrong shape (eol set) cuts its own frame
            if (start_beat)
                live[!cur_tag] <= !frame_cut;
            if (in_frame && frame_cut)
                live[cur_tag] <= 1'b0;

            // an abort never overtakes the start of its own frame
            if (frame_cut)
                abort_wait <= 1'b1;
            if ((abort_wait || frame_cut) && !start_beat && start_pipe == {START_DELAY{1'b0}}) begin
                abort_wait <= 1'b0;
                frm_abort  <= 1'b1;
            end

            // A cut between frames is held until the finished frame's frm_end
            // has gone out, because the table would take an earlier abort for
            // that frame. The next frame's frm_start comes two cycles after
            // that frm_end at the earliest, so the abort is still ahead of it.
            if (frame_over)
                end_wait <= 1'b1;
            else if (frm_end)
                end_wait <= 1'b0;
            if (idle_cut)
                late_abort <= 1'b1;
            if ((late_abort || idle_cut) && (!end_wait || frm_end)) begin
                late_abort <= 1'b0;
                frm_abort  <= 1'b1;
            end

            if (frame_starts) begin
                frm_seq  <= frm_seq + 8'd1;
                frm_base <= {base3, base2, base1, base0};
                for (level = 0; level < 4; level = level + 1)
                    rows[level] <= 10'd0;
            end else begin
                if (done0 && live0)
                    rows[0] <= rows[0] + 10'd1;
                if (done1 && live1)
                    rows[1] <= rows[1] + 10'd1;
                if (done2 && live2)
                    rows[2] <= rows[2] + 10'd1;
                if (done3 && live3)
                    rows[3] <= rows[3] + 10'd1;
            end
            if (done0)
                frm_abs0 <= frm_abs0 + 20'd1;
            if (done3 && live3 && {25'd0, r5[9:3]} == ROWS3 - 1)
                frm_end <= 1'b1;
        end

    // ------------------------------------------------------------------
    // Tile rows to write, in the order the rows complete

    reg  [18:0] tile_base1, tile_base2, tile_base3;
    reg         tile_push;
    reg  [34:0] tile_entry;
    reg  [33:0] tile_fifo [0:7];
    reg  [2:0]  tile_head, tile_tail;
    reg  [3:0]  tile_count;
    wire        tile_pop;
    wire [33:0] tile_job = tile_fifo[tile_head];

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            tile_base1 <= 19'd0;
            tile_base2 <= 19'd0;
            tile_base3 <= 19'd0;
            tile_push  <= 1'b0;
            tile_entry <= 35'd0;
        end else begin
            tile_push <= 1'b0;
            if (frame_starts) begin
                tile_base1 <= 19'd0;
                tile_base2 <= 19'd0;
                tile_base3 <= 19'd0;
            end else if (done1 && live1) begin
                tile_push  <= 1'b1;
                tile_entry <= {2'd1, 1'b0, bank1_3, ctx_row1(ctx3), r3[5:1], tile_base1,
                               ctx_tag(ctx3), 1'b0};
                if (r3[5:1] == 5'd31)
                    tile_base1 <= tile_base1 + TILES1[8:0] * 1024;
            end else if (done2 && live2) begin
                tile_push  <= 1'b1;
                tile_entry <= {2'd2, 2'b00, bank2_4, ctx_row2(ctx4), r4[6:2], tile_base2,
                               ctx_tag(ctx4), 1'b0};
                if (r4[6:2] == 5'd31)
                    tile_base2 <= tile_base2 + TILES2[8:0] * 1024;
            end else if (done3 && live3) begin
                tile_push  <= 1'b1;
                tile_entry <= {2'd3, 2'b00, bank3_5, 1'b0, ring3_row_at[5], r5[7:3], tile_base3,
                               ctx_tag(ctx5), {25'd0, r5[9:3]} == ROWS3 - 1};
                if (r5[7:3] == 5'd31)
                    tile_base3 <= tile_base3 + TILES3[8:0] * 1024;
            end
        end

    // A full queue drops the row, so the frame still reaches its memory done.
    wire tile_drop  = tile_push && tile_count == 4'd8 && !tile_pop;
    wire tile_store = tile_push && !tile_drop;

    always @(posedge clk)
        if (tile_store)
            tile_fifo[tile_tail] <= tile_entry[34:1];

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            tile_head  <= 3'd0;
            tile_tail  <= 3'd0;
            tile_count <= 4'd0;
        end else begin
            if (tile_store)
                tile_tail <= tile_tail + 3'd1;
            if (tile_pop)
                tile_head <= tile_head + 3'd1;
            tile_count <= tile_count + {3'd0, tile_store} - {3'd0, tile_pop};
        end

    // ------------------------------------------------------------------
    // Patch pacing
    //
    // Patch i of cell row j may start once 24 (i + 1) <= (W/32) (n - 24j - 29),
    // with n the frame's complete level-0 rows. Since a cell row is allowed in
    // full when the next one opens, the frame as a whole allows the first
    // floor((W/32) (n - 29) / 24) cells in cell-index order, and each frame tag
    // keeps that count row by row. After the last row, n runs on by one every
    // P cycles (P from the frame's last two rows) until every cell is allowed.

    localparam integer CELLS = CELLS_X * CELL_ROWS;

    reg  [15:0] row_gap;
    reg  [15:0] tail_period;
    reg  [15:0] tail_count;
    reg         tail_on;
    reg         tail_tag;
    wire [21:0] allowed_by_tag;

    wire row_last0 = done0 && live0 && {22'd0, step_r} == FRAME_H - 1;
    wire tail_row  = tail_on && tail_count == tail_period;
    wire tail_full = (tail_tag ? allowed_by_tag[21:11] : allowed_by_tag[10:0]) == CELLS[10:0];

    genvar frame;

    generate
        for (frame = 0; frame < 2; frame = frame + 1) begin : pace
            reg  [4:0]  lead;
            reg  [4:0]  rest;
            reg  [10:0] allowed;

            wire       row     = (done0 && live0 && step_tag == frame) || (tail_row && tail_tag == frame);
            wire [6:0] sum     = {2'd0, rest} + CELLS_X[6:0];
            wire [1:0] opened  = sum >= 7'd72 ? 2'd3 : sum >= 7'd48 ? 2'd2 : sum >= 7'd24 ? 2'd1 : 2'd0;
            wire [4:0] left    = sum[4:0] - {opened[0], 4'd0} - {opened, 3'd0};
            wire [11:0] raised = {1'b0, allowed} + {10'd0, opened};

            always @(posedge clk or negedge rst_n)
                if (!rst_n) begin
                    lead    <= 5'd0;
                    rest    <= 5'd0;
                    allowed <= 11'd0;
                end else if (start_beat && cur_tag != frame) begin
                    lead    <= 5'd0;
                    rest    <= 5'd0;
                    allowed <= 11'd0;
                end else if (row_last0 && tail_on && tail_tag == frame) begin
                    // the next frame's tail starts, so this one is cut short
                    allowed <= CELLS[10:0];
                end else if (row) begin
                    if (lead != 5'd29)
                        lead <= lead + 5'd1;
                    else begin
                        rest    <= left;
                        allowed <= {20'd0, raised} >= CELLS ? CELLS[10:0] : raised[10:0];
                    end
                end

            assign allowed_by_tag[11 * frame +: 11] = allowed;
        end
    endgenerate

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            row_gap     <= 16'd0;
            tail_period <= 16'd0;
            tail_count  <= 16'd0;
            tail_on     <= 1'b0;
            tail_tag    <= 1'b0;
        end else begin
            if (done0)
                row_gap <= 16'd0;
            else if (row_gap != 16'hFFFF)
                row_gap <= row_gap + 16'd1;

            if (row_last0) begin
                tail_on     <= 1'b1;
                tail_tag    <= step_tag;
                tail_period <= row_gap;
                tail_count  <= 16'd0;
            end else if (start_beat && cur_tag != tail_tag) begin
                tail_on <= 1'b0;
            end else if (tail_on) begin
                tail_count <= tail_row ? 16'd0 : tail_count + 16'd1;
                if (tail_full)
                    tail_on <= 1'b0;
            end
        end

    // ------------------------------------------------------------------
    // Patch jobs, one per cell row once its first cell is allowed

    reg         sched_tag;
    reg         sched_on;
    reg  [5:0]  sched_row;
    reg  [10:0] sched_cells;
    reg  [6:0]  sched_ring;
    reg  [2:0]  sched_list;
    reg  [19:0] sched_deadline;
    reg         sched_old;
    reg         next_tag;
    reg  [6:0]  next_ring;
    reg  [19:0] next_deadline;
    reg  [42:0] patch_jobs [0:1];
    reg  [1:0]  patch_count;
    wire        patch_pop;

    // A frame whose writer falls behind keeps its jobs: the next frame's
    // schedule waits until the old frame's last cell row is queued, to avoid
    // losing that frame's memory done. The old frame's count runs on meanwhile.
    wire [10:0] sched_allowed = sched_tag ? allowed_by_tag[21:11] : allowed_by_tag[10:0];
    wire sched_more = sched_on && live[sched_tag] && {26'd0, sched_row} < CELL_ROWS;
    wire trigger    = sched_more && sched_cells < sched_allowed && patch_count != 2'd2 && !frame_starts;
    wire [6:0] ring_next = sched_ring >= DEPTH0 - 7'd24 ? sched_ring - (DEPTH0 - 7'd24) : sched_ring + 7'd24;
    wire [6:0] ring_first = base0 >= 7'd6 ? base0 - 7'd6 : base0 + (DEPTH0 - 7'd6);

    // Row 24j - 6 of cell row j may be replaced once base + 24j + 79 rows
    // have been written since reset.
    wire [19:0] deadline_first = frm_abs0 + {13'd0, DEPTH0} - 20'd6;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            sched_tag      <= 1'b0;
            sched_on       <= 1'b0;
            sched_row      <= 6'd0;
            sched_cells    <= 11'd0;
            sched_ring     <= 7'd0;
            sched_list     <= 3'd0;
            sched_deadline <= 20'd0;
            sched_old      <= 1'b0;
            next_tag       <= 1'b0;
            next_ring      <= 7'd0;
            next_deadline  <= 20'd0;
            patch_count    <= 2'd0;
        end else begin
            if (frame_starts && sched_more) begin
                sched_old     <= 1'b1;
                next_tag      <= cur_tag;
                next_ring     <= ring_first;
                next_deadline <= deadline_first;
            end else if (frame_starts || (sched_old && !sched_more)) begin
                sched_tag      <= frame_starts ? cur_tag : next_tag;
                sched_on       <= 1'b1;
                sched_old      <= 1'b0;
                sched_row      <= 6'd0;
                sched_cells    <= 11'd0;
                sched_ring     <= frame_starts ? ring_first : next_ring;
                sched_deadline <= frame_starts ? deadline_first : next_deadline;
                // a completed frame leaves the list turn in step, an aborted one may not
                if (frame_starts || !live[sched_tag])
                    sched_list <= list_turn;
            end else if (trigger) begin
                sched_row      <= sched_row + 6'd1;
                sched_cells    <= sched_cells + CELLS_X[10:0];
                sched_ring     <= ring_next;
                sched_list     <= sched_list + 3'd1;
                sched_deadline <= sched_deadline + 20'd24;
            end

            case ({trigger, patch_pop})
                2'b10: patch_count <= patch_count + 2'd1;
                2'b01: patch_count <= patch_count - 2'd1;
                default: ;
            endcase
        end

    wire [42:0] patch_entry = {sched_deadline, sched_list, sched_cells, sched_ring, sched_tag,
                               {26'd0, sched_row} == CELL_ROWS - 1};

    always @(posedge clk) begin
        if (patch_pop)
            patch_jobs[0] <= patch_jobs[1];
        if (trigger) begin
            if (patch_count == 2'd0 || (patch_count == 2'd1 && patch_pop))
                patch_jobs[0] <= patch_entry;
            else
                patch_jobs[1] <= patch_entry;
        end
    end

    wire head_tag = patch_jobs[0][1];

    // ------------------------------------------------------------------
    // Idle for the clock gate
    //
    // A closed gate would hold back a frame start or abort on its way to the
    // table, and the work of a cut frame. The table can go idle right after
    // the abort, so the last steps (13 cycles to the cell merge's store) and
    // the tile rows and patch jobs still queued count here.
    reg [3:0] settle;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            settle <= 4'd0;
        else if (step)
            settle <= 4'd13;
        else if (settle != 4'd0)
            settle <= settle - 4'd1;

    assign cam_waiting = !in_frame && start_pipe == {START_DELAY{1'b0}} && !abort_wait &&
                         !late_abort && !frm_start && !frm_abort && settle == 4'd0 &&
                         tile_count == 4'd0 && patch_count == 2'd0;

    // ------------------------------------------------------------------
    // Memory writes and their accounting

    reg  [1:0] tag_parity;
    reg  [4:0] in_flight [0:1];
    reg  [1:0] tile_last_seen;
    reg  [3:0] tile_queued [0:1];
    reg  [1:0] patch_sent;
    reg  [1:0] reported;
    reg  [1:0] overrun_seen;
    reg        overrun_held;

    wire        rd_req;
    wire [1:0]  rd_level;
    wire [2:0]  rd_bank;
    wire [12:0] rd_addr;
    reg         rd_grant;
    reg  [31:0] rd_data;
    wire        issue, issue_tag, done, done_tag;
    wire        patch_frame_done, finish_tag, patch_late;

    trk_pyramid_writer #(.FRAME_W(FRAME_W), .FRAME_H(FRAME_H), .CAM_BASE(CAM_BASE)) writer (
        .clk              (clk),
        .rst_n            (rst_n),
        .tile_valid       (tile_count != 4'd0),
        .tile_level       (tile_job[33:32]),
        .tile_bank        (tile_job[31:29]),
        .tile_bank_row    (tile_job[28:25]),
        .tile_row_mod     (tile_job[24:20]),
        .tile_row_base    (tile_job[19:1]),
        .tile_tag         (tile_job[0]),
        .tile_pop         (tile_pop),
        .patch_valid      (patch_count != 2'd0),
        .patch_list       (patch_jobs[0][22:20]),
        .patch_cell_base  (patch_jobs[0][19:9]),
        .patch_ring       (patch_jobs[0][8:2]),
        .patch_tag        (head_tag),
        .patch_last       (patch_jobs[0][0]),
        .patch_deadline   (patch_jobs[0][42:23]),
        .patch_allowed    (head_tag ? allowed_by_tag[21:11] : allowed_by_tag[10:0]),
        .patch_skip       (!live[head_tag]),
        .patch_pop        (patch_pop),
        .patch_late       (patch_late),
        .tag_parity       (tag_parity),
        .rows_written     (frm_abs0),
        .list_rd_en       (list_rd_en),
        .list_rd_addr     (list_rd_addr),
        .list_rd_data     (list_rd_data),
        .rd_req           (rd_req),
        .rd_level         (rd_level),
        .rd_bank          (rd_bank),
        .rd_addr          (rd_addr),
        .rd_grant         (rd_grant),
        .rd_data          (rd_data),
        .mc_req_valid     (mc_req_valid),
        .mc_req_ready     (mc_req_ready),
        .mc_req_addr      (mc_req_addr),
        .mc_req_len       (mc_req_len),
        .mc_wvalid        (mc_wvalid),
        .mc_wready        (mc_wready),
        .mc_wdata         (mc_wdata),
        .mc_wlast         (mc_wlast),
        .mc_wdone         (mc_wdone),
        .mc_werr          (mc_werr),
        .issue            (issue),
        .issue_tag        (issue_tag),
        .done             (done),
        .done_tag         (done_tag),
        .patch_frame_done (patch_frame_done),
        .finish_tag       (finish_tag),
        .mem_err          (mem_err)
    );

    assign mc_req_write = 1'b1;

    wire [1:0] complete;
    genvar t;

    generate
        for (t = 0; t < 2; t = t + 1) begin : account
            assign complete[t] = live[t] && tile_last_seen[t] && tile_queued[t] == 4'd0 && patch_sent[t]
                               && in_flight[t] == 5'd0 && !reported[t];
        end
    endgenerate

    wire report_tag = !complete[0];

    // The table gives the frame's parity with frm_start, which follows the
    // frame's first beat by a cycle, so the parity is taken a cycle late
    reg start_seen;
    reg start_tag;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            tag_parity   <= 2'b00;
            start_seen   <= 1'b0;
            start_tag    <= 1'b0;
            in_flight[0] <= 5'd0;
            in_flight[1] <= 5'd0;
            tile_last_seen <= 2'b00;
            tile_queued[0] <= 4'd0;
            tile_queued[1] <= 4'd0;
            patch_sent   <= 2'b00;
            reported     <= 2'b00;
            overrun_seen <= 2'b00;
            overrun_held <= 1'b0;
            frm_mem_done <= 1'b0;
            frm_overrun  <= 1'b0;
            overrun      <= 1'b0;
            rd_buffer    <= 1'b0;
            buf_state[0] <= BUF_FREE;
            buf_state[1] <= BUF_FREE;
        end else begin
            frm_mem_done <= 1'b0;
            frm_overrun  <= 1'b0;

            // one pulse per dropped tile row or late patch, the patch a cycle
            // later when both come together
            overrun      <= tile_drop || patch_late || overrun_held;
            overrun_held <= tile_drop && (patch_late || overrun_held);

            start_seen <= frame_starts;
            start_tag  <= cur_tag;
            if (start_seen)
                tag_parity[start_tag] <= frm_par;

            for (tag = 0; tag < 2; tag = tag + 1)
                in_flight[tag] <= in_flight[tag] + {4'd0, issue && issue_tag == tag[0]}
                                             - {4'd0, done && done_tag == tag[0]};

            // a frame's tile rows are out when its last row was queued (or
            // dropped) and none of its rows is left in the queue
            if (tile_push && tile_entry[0])
                tile_last_seen[tile_entry[1]] <= 1'b1;
            for (tag = 0; tag < 2; tag = tag + 1)
                tile_queued[tag] <= tile_queued[tag] + {3'd0, tile_store && tile_entry[1] == tag[0]}
                                                     - {3'd0, tile_pop && tile_job[0] == tag[0]};
            if (patch_frame_done)
                patch_sent[finish_tag] <= 1'b1;

            // candidate buffers
            if (start_beat) begin
                buf_state[!cur_tag]  <= frame_cut ? BUF_FREE : BUF_FILL;
                tile_last_seen[!cur_tag] <= 1'b0;
                patch_sent[!cur_tag] <= 1'b0;
                reported[!cur_tag]   <= 1'b0;
                overrun_seen[!cur_tag] <= 1'b0;
            end
            if (tile_drop)
                overrun_seen[tile_entry[1]] <= 1'b1;
            if (patch_late)
                overrun_seen[head_tag] <= 1'b1;
            if (in_frame && frame_cut)
                buf_state[cur_tag] <= BUF_FREE;

            if (complete != 2'b00) begin
                frm_mem_done          <= 1'b1;
                frm_overrun           <= overrun_seen[report_tag];
                reported[report_tag]  <= 1'b1;
                buf_state[report_tag] <= BUF_DONE;
                if (buf_state[rd_buffer] != BUF_DONE)
                    rd_buffer <= report_tag;
            end
            if (cand_release && buf_state[rd_buffer] == BUF_DONE) begin
                buf_state[rd_buffer] <= BUF_FREE;
                if (buf_state[!rd_buffer] == BUF_DONE)
                    rd_buffer <= !rd_buffer;
            end
        end

    // ------------------------------------------------------------------
    // Port A, the pyramid first and the writer in the gaps

    reg [1:0] rd_level_q;
    reg [2:0] rd_bank_q;

    always @(*)
        case (rd_level)
            2'd0:    rd_grant = !pyr_en0[rd_bank];
            2'd1:    rd_grant = !pyr_en1[rd_bank[1:0]];
            2'd2:    rd_grant = !pyr_en2[rd_bank[0]];
            default: rd_grant = !pyr_en3[rd_bank[0]];
        endcase

    wire writer_read = rd_req && rd_grant;

    always @(posedge clk)
        if (writer_read) begin
            rd_level_q <= rd_level;
            rd_bank_q  <= rd_bank;
        end

    always @(*)
        case (rd_level_q)
            2'd0:    rd_data = ba_rdata_l0[32 * rd_bank_q +: 32];
            2'd1:    rd_data = {16'd0, ba_rdata_l1[16 * rd_bank_q[1:0] +: 16]};
            2'd2:    rd_data = {16'd0, ba_rdata_l2[16 * rd_bank_q[0] +: 16]};
            default: rd_data = {16'd0, ba_rdata_l3[16 * rd_bank_q[0] +: 16]};
        endcase

    generate
        for (t = 0; t < 5; t = t + 1) begin : port0
            wire mine = writer_read && rd_level == 2'd0 && rd_bank == t;
            assign ba_en_l0[t]             = pyr_en0[t] || mine;
            assign ba_we_l0[t]             = pyr_we0[t];
            assign ba_addr_l0[13 * t +: 13] = pyr_en0[t] ? pyr_addr0[13 * t +: 13] : rd_addr;
            assign ba_wdata_l0[32 * t +: 32] = step_word;
        end
        for (t = 0; t < 3; t = t + 1) begin : port1
            wire mine = writer_read && rd_level == 2'd1 && rd_bank == t;
            assign ba_en_l1[t]             = pyr_en1[t] || mine;
            assign ba_we_l1[t]             = pyr_we1[t];
            assign ba_addr_l1[13 * t +: 13] = pyr_en1[t] ? pyr_addr1[13 * t +: 13] : rd_addr;
            assign ba_wdata_l1[16 * t +: 16] = l1_word;
        end
        for (t = 0; t < 2; t = t + 1) begin : port23
            wire mine2 = writer_read && rd_level == 2'd2 && rd_bank == t;
            wire mine3 = writer_read && rd_level == 2'd3 && rd_bank == t;
            assign ba_en_l2[t]             = pyr_en2[t] || mine2;
            assign ba_we_l2[t]             = pyr_we2[t];
            assign ba_addr_l2[12 * t +: 12] = pyr_en2[t] ? pyr_addr2[12 * t +: 12] : rd_addr[11:0];
            assign ba_wdata_l2[16 * t +: 16] = {l2_pixel, l2_low};
            assign ba_en_l3[t]             = pyr_en3[t] || mine3;
            assign ba_we_l3[t]             = pyr_en3[t];
            assign ba_addr_l3[10 * t +: 10] = pyr_en3[t] ? addr3 : rd_addr[9:0];
            assign ba_wdata_l3[16 * t +: 16] = {l3_pixel, l3_low};
        end
    endgenerate

endmodule
