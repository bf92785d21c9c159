// Match engine of one camera. Jobs are taken in order, and the references of
// the next job are fetched from memory into a buffer while the current one
// runs. Each level is loaded from the bands into a pixel array and streamed
// column by column through a census stage into three cost lanes, so three
// search rows are scored in every column cycle. The level-0 winner is refined,
// gated and checked backwards against the stored patch, and a track that
// passes the forward gates has its new patch written while that check runs.
module trk_engine #(
    parameter FRAME_W  = 1280,
    parameter FRAME_H  = 720,
    parameter CAM_BASE = 24'h000000
) (
    input              clk,
    input              rst_n,

    // Frame status
    input      [7:0]   frm_seq,
    /* verilator lint_off UNUSEDSIGNAL */
    // Only the level-3 count gates dispatch.
    input      [39:0]  frm_rows,
    /* verilator lint_on UNUSEDSIGNAL */
    input      [19:0]  frm_abs0,

    // Jobs
    input              job_valid,
    output             job_ready,
    input      [10:0]  job_slot,
    input      [13:0]  job_sx,
    input      [12:0]  job_sy,
    input      [15:0]  job_vx,
    input      [15:0]  job_vy,
    input              job_new,
    input      [6:0]   job_key,
    input      [7:0]   job_seq,
    input              job_par,
    input      [27:0]  job_base,
    input      [19:0]  job_abs0,
    input      [15:0]  job_texture_min,
    input      [4:0]   job_unique,
    input      [11:0]  job_path_cost_max,

    // Results
    output reg         res_valid,
    input              res_ready,
    output reg [10:0]  res_slot,
    output reg [3:0]   res_status,
    output reg [13:0]  res_cx,
    output reg [12:0]  res_cy,
    output reg [15:0]  res_dx,
    output reg [15:0]  res_dy,
    output reg [10:0]  res_ix,
    output reg [9:0]   res_iy,
    output reg [9:0]   res_cost,
    output reg [9:0]   res_cycles,
    /* verilator lint_off SYMRSVDWORD */
    // The name is the microarchitecture's.
    input              abort,
    /* verilator lint_on SYMRSVDWORD */
    output             eng_idle,
    output reg         eng_err,

    // Band port B
    output     [4:0]   bb_en_l0,
    output     [64:0]  bb_addr_l0,
    input      [159:0] bb_data_l0,
    output     [2:0]   bb_en_l1,
    output     [38:0]  bb_addr_l1,
    input      [47:0]  bb_data_l1,
    output     [1:0]   bb_en_l2,
    output     [23:0]  bb_addr_l2,
    input      [31:0]  bb_data_l2,
    output     [1:0]   bb_en_l3,
    output     [19:0]  bb_addr_l3,
    input      [31:0]  bb_data_l3,

    // Memory client
    output reg         mc_req_valid,
    input              mc_req_ready,
    output reg         mc_req_write,
    output reg [23:0]  mc_req_addr,
    output reg [4:0]   mc_req_len,
    output             mc_wvalid,
    input              mc_wready,
    output     [63:0]  mc_wdata,
    output             mc_wlast,
    input              mc_wdone,
    input              mc_werr,
    input              mc_rvalid,
    input      [63:0]  mc_rdata,
    /* verilator lint_off UNUSEDSIGNAL */
    // Beats are counted per job, so the burst end marker is not needed.
    input              mc_rlast,
    /* verilator lint_on UNUSEDSIGNAL */
    input              mc_rerr
);

    // Rounded and clamped intermediates below are wider than the bits taken
    // from them, so unused low and high bits are not reported.
    /* verilator lint_off UNUSEDSIGNAL */

    // Level geometry
    localparam W1 = FRAME_W / 2;
    localparam W2 = FRAME_W / 4;
    localparam W3 = FRAME_W / 8;
    localparam H1 = FRAME_H / 2;
    localparam H2 = FRAME_H / 4;
    localparam H3 = FRAME_H / 8;
    localparam [23:0] TX1 = (W1 + 31) / 32;
    localparam [23:0] TX2 = (W2 + 31) / 32;
    localparam [23:0] TX3 = (W3 + 31) / 32;
    localparam [23:0] TY1 = (H1 + 31) / 32;
    localparam [23:0] TY2 = (H2 + 31) / 32;
    localparam [23:0] OFF2 = TX1 * TY1 * 24'd1024;
    localparam [23:0] OFF3 = OFF2 + TX2 * TY2 * 24'd1024;
    localparam [11:0] CELLS_X = FRAME_W / 32;
    localparam [9:0]  H3_LAST = H3 - 1;
    localparam signed [15:0] FINE_WORDS = FRAME_W / 4;
    localparam signed [16:0] X_HIGH = FRAME_W - 9;
    localparam signed [16:0] Y_HIGH = FRAME_H - 9;

    // Status codes
    localparam ST_TRACKED        = 4'd0;
    localparam ST_SEARCH_BORDER  = 4'd2;
    localparam ST_IMAGE_EDGE     = 4'd3;
    localparam ST_LOW_TEXTURE    = 4'd4;
    localparam ST_NOT_UNIQUE     = 4'd5;
    localparam ST_BACK_BORDER    = 4'd6;
    localparam ST_BACK_MISMATCH  = 4'd7;
    localparam ST_BAND_OVERWRITE = 4'd10;
    localparam ST_MEMORY_ERROR   = 4'd11;

    function signed [15:0] clamp;
        input signed [15:0] value;
        input signed [15:0] low;
        input signed [15:0] high;
        begin
            if (value < low)
                clamp = low;
            else if (value > high)
                clamp = high;
            else
                clamp = value;
        end
    endfunction

    localparam signed [15:0] LW0 = FRAME_W;
    localparam signed [15:0] LH0 = FRAME_H;

    function signed [15:0] level_w;
        input [1:0] level;
        level_w = LW0 >>> level;
    endfunction

    function signed [15:0] level_h;
        input [1:0] level;
        level_h = LH0 >>> level;
    endfunction

    function [11:0] r0_of;
        input [13:0] eighths;
        reg [14:0] sum;
        begin
            sum = {1'b0, eighths} + 15'd4;
            r0_of = sum[14:3];
        end
    endfunction

    function [15:0] level_ref;
        input [11:0] r0;
        input [1:0] level;
        reg [12:0] sum;
        begin
            sum = {1'b0, r0} + ((level == 2'd1) ? 13'd1 : (level == 2'd2) ? 13'd2 : 13'd4);
            level_ref = (level == 2'd1) ? {4'd0, sum[12:1]} :
                        (level == 2'd2) ? {5'd0, sum[12:2]} : {6'd0, sum[12:3]};
        end
    endfunction

    // Parabola step in eighths, over two cycles: first the sign, |num| and
    // den (never negative, because the centre is the minimum), then the step
    function [22:0] parabola_terms;
        input [9:0] minus;
        input [9:0] centre;
        input [9:0] plus;
        reg        negative;
        reg [9:0]  magnitude;
        reg [11:0] den;
        begin
            negative = minus < plus;
            magnitude = negative ? plus - minus : minus - plus;
            den = {2'b00, minus} + {2'b00, plus} - {1'b0, centre, 1'b0};
            parabola_terms = {negative, magnitude, den};
        end
    endfunction

    function signed [3:0] parabola_step;
        input [22:0] terms;
        reg [15:0] scaled;
        reg [15:0] den16;
        reg [2:0]  steps;
        begin
            den16 = {4'd0, terms[11:0]};
            scaled = {3'd0, terms[21:12], 3'b000} + den16;
            steps = {2'b00, scaled >= {den16[14:0], 1'b0}} + {2'b00, scaled >= {den16[13:0], 2'b00}}
                  + {2'b00, scaled >= {den16[14:0], 1'b0} + {den16[13:0], 2'b00}}
                  + {2'b00, scaled >= {den16[12:0], 3'b000}};
            if (terms[11:0] == 12'd0)
                parabola_step = 4'd0;
            else if (terms[22])
                parabola_step = 4'd0 - {1'b0, steps};
            else
                parabola_step = {1'b0, steps};
        end
    endfunction

    //------------------------------------------------------------------
    // Job queue, two entries
    //------------------------------------------------------------------

    localparam F_SLOT = 0;
    localparam F_SX   = 11;
    localparam F_SY   = 25;
    localparam F_VX   = 38;
    localparam F_VY   = 54;
    localparam F_NEW  = 70;
    localparam F_KEY  = 71;
    localparam F_SEQ  = 78;
    localparam F_PAR  = 86;
    localparam F_BASE = 87;
    localparam F_ABS0 = 115;
    localparam F_TEX  = 135;
    localparam F_UNQ  = 151;
    localparam F_PATH = 156;
    localparam JOB_W  = 168;

    wire [JOB_W-1:0] job_word = {job_path_cost_max, job_unique, job_texture_min, job_abs0, job_base,
                                 job_par, job_seq, job_key, job_new, job_vy, job_vx, job_sy,
                                 job_sx, job_slot};

    reg [JOB_W-1:0] entry0;
    reg [JOB_W-1:0] entry1;
    reg [1:0]       entry_valid;
    reg [1:0]       entry_issued;
    reg [1:0]       entry_ready;
    reg [1:0]       entry_err;
    reg             accept_sel;
    reg             fetch_sel;
    reg             proc_sel;
    reg             rx_sel;
    reg [6:0]       rx_count;
    reg             draining;

    // The entry of a job is freed when the job starts, so a third job can be
    // taken and fetched. Its beats go to the half of the job in hand, so the
    // fetch waits until that job's last part has left the buffer.
    reg             job_half;
    reg             job_err;
    reg             half_held;

    wire job_take = job_valid && job_ready;
    assign job_ready = !entry_valid[accept_sel] && !draining && !abort;

    wire fetch_done_pulse;
    wire proc_release;
    wire drain_done;

    always @(posedge clk)
        if (job_take) begin
            if (accept_sel)
                entry1 <= job_word;
            else
                entry0 <= job_word;
        end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            entry_valid <= 2'b00;
            entry_issued <= 2'b00;
            entry_ready <= 2'b00;
            entry_err <= 2'b00;
            accept_sel <= 1'b0;
            fetch_sel <= 1'b0;
            proc_sel <= 1'b0;
            rx_sel <= 1'b0;
            rx_count <= 7'd0;
            draining <= 1'b0;
            eng_err <= 1'b0;
        end else begin
            eng_err <= (mc_rvalid && mc_rerr) || (mc_wdone && mc_werr);

            if (abort)
                draining <= 1'b1;

            if (job_take) begin
                entry_valid[accept_sel] <= 1'b1;
                entry_issued[accept_sel] <= 1'b0;
                entry_ready[accept_sel] <= 1'b0;
                entry_err[accept_sel] <= 1'b0;
                accept_sel <= ~accept_sel;
            end

            if (fetch_done_pulse) begin
                entry_issued[fetch_sel] <= 1'b1;
                fetch_sel <= ~fetch_sel;
            end

            // Read beats arrive in request order, 80 a job
            if (mc_rvalid) begin
                if (mc_rerr)
                    entry_err[rx_sel] <= 1'b1;
                if (rx_count == 7'd79) begin
                    rx_count <= 7'd0;
                    entry_ready[rx_sel] <= 1'b1;
                    rx_sel <= ~rx_sel;
                end else
                    rx_count <= rx_count + 7'd1;
            end

            if (proc_release) begin
                entry_valid[proc_sel] <= 1'b0;
                proc_sel <= ~proc_sel;
            end

            if (drain_done) begin
                draining <= 1'b0;
                entry_valid <= 2'b00;
                entry_issued <= 2'b00;
                entry_ready <= 2'b00;
                entry_err <= 2'b00;
                accept_sel <= 1'b0;
                fetch_sel <= 1'b0;
                proc_sel <= 1'b0;
                rx_sel <= 1'b0;
                rx_count <= 7'd0;
            end
        end

    //------------------------------------------------------------------
    // Reference fetch and request port
    //------------------------------------------------------------------

    wire [JOB_W-1:0] fetch_job = fetch_sel ? entry1 : entry0;

    reg         fetch_busy;
    reg  [1:0]  fetch_part;
    reg  [3:0]  fetch_row;
    reg         fetch_second;
    reg  [47:0] fetch_ref_x;
    reg  [47:0] fetch_ref_y;
    reg  [23:0] fetch_slot_base;
    reg  [23:0] fetch_slot_base_2;
    reg  [23:0] fetch_slot_base_3;
    reg  [23:0] fetch_patch_addr;
    reg  [8:0]  read_pending;

    wire [1:0] write_state;
    wire [23:0] write_addr;
    localparam W_IDLE = 2'd0;
    localparam W_REQ  = 2'd1;
    localparam W_DATA = 2'd2;

    // Fetch geometry of the job being fetched, one register stage after R0.
    // R0.y / 24 is taken as (R0.y / 8) * 171 / 512, exact below 4,096 rows.
    reg  [11:0] fetch_r0x;
    reg  [11:0] fetch_r0y;
    reg         fetch_start;
    reg         fetch_prepared;
    wire [19:0] fetch_third = {11'd0, fetch_r0y[11:3]} * 20'd171;
    wire [11:0] fetch_cell = {3'd0, fetch_third[17:9]} * CELLS_X + {5'd0, fetch_r0x[11:5]};

    // Coarse row request
    wire [1:0]  fetch_level = 2'd3 - fetch_part;
    wire signed [15:0] fetch_cx = $signed(fetch_ref_x[16*fetch_part +: 16]);
    wire signed [15:0] fetch_cy = $signed(fetch_ref_y[16*fetch_part +: 16]);
    wire signed [15:0] fetch_y_next = clamp(fetch_cy - 16'sd4 + $signed({12'd0, fetch_row}), 16'sd0,
                                            level_h(fetch_level) - 16'sd1);
    wire signed [15:0] fetch_x_next = clamp((fetch_cx - 16'sd4) & ~16'sd7, 16'sd0,
                                            level_w(fetch_level) - 16'sd16);
    reg  signed [15:0] fetch_y;
    reg  signed [15:0] fetch_x;
    wire        fetch_split = fetch_x[4:0] == 5'd24;
    reg  [23:0] fetch_tile_row;

    always @(*)
        case (fetch_level)
            2'd1:    fetch_tile_row = {14'd0, fetch_y[14:5]} * TX1;
            2'd2:    fetch_tile_row = {14'd0, fetch_y[14:5]} * TX2;
            default: fetch_tile_row = {14'd0, fetch_y[14:5]} * TX3;
        endcase

    wire [23:0] fetch_level_base = (fetch_level == 2'd1) ? fetch_slot_base :
                                   (fetch_level == 2'd2) ? fetch_slot_base_2 : fetch_slot_base_3;
    wire [23:0] fetch_tile = fetch_tile_row + {13'd0, fetch_x[15:5]} + {23'd0, fetch_second};
    wire [23:0] fetch_coarse_addr = fetch_level_base
                                  + {fetch_tile[13:0], fetch_y[4:0], fetch_second ? 5'd0 : fetch_x[4:0]};

    wire        fetch_last = fetch_part == 2'd3;
    wire [23:0] fetch_addr = (fetch_part == 2'd3) ? fetch_patch_addr : fetch_coarse_addr;
    wire [4:0]  fetch_len = (fetch_part == 2'd3) ? 5'd25 : (fetch_split ? 5'd0 : 5'd1);

    wire req_free = !mc_req_valid || mc_req_ready;
    wire write_take = req_free && write_state == W_REQ && !draining;
    wire fetch_take = req_free && !write_take && fetch_busy && fetch_prepared && !draining;
    assign fetch_done_pulse = fetch_take && fetch_last;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            fetch_busy <= 1'b0;
            fetch_start <= 1'b0;
            fetch_prepared <= 1'b0;
            fetch_r0x <= 12'd0;
            fetch_r0y <= 12'd0;
            fetch_y <= 16'sd0;
            fetch_x <= 16'sd0;
            fetch_part <= 2'd0;
            fetch_row <= 4'd0;
            fetch_second <= 1'b0;
            fetch_ref_x <= 48'd0;
            fetch_ref_y <= 48'd0;
            fetch_slot_base <= 24'd0;
            fetch_slot_base_2 <= 24'd0;
            fetch_slot_base_3 <= 24'd0;
            fetch_patch_addr <= 24'd0;
            mc_req_valid <= 1'b0;
            mc_req_write <= 1'b0;
            mc_req_addr <= 24'd0;
            mc_req_len <= 5'd0;
            read_pending <= 9'd0;
        end else begin
            // Row and column of the next request, a cycle after the counters
            fetch_y <= fetch_y_next;
            fetch_x <= fetch_x_next;
            fetch_prepared <= fetch_busy && !fetch_take;

            // Job geometry
            fetch_start <= 1'b0;
            if (!fetch_busy && !fetch_start && entry_valid[fetch_sel] && !entry_issued[fetch_sel] && !draining
                && !(half_held && job_half == fetch_sel)) begin
                fetch_start <= 1'b1;
                fetch_r0x <= r0_of(fetch_job[F_SX +: 14]);
                fetch_r0y <= r0_of({1'b0, fetch_job[F_SY +: 13]});
            end
            if (fetch_start && !draining) begin
                fetch_busy <= 1'b1;
                fetch_part <= 2'd0;
                fetch_row <= 4'd0;
                fetch_second <= 1'b0;
                fetch_ref_x <= {level_ref(fetch_r0x, 2'd1), level_ref(fetch_r0x, 2'd2), level_ref(fetch_r0x, 2'd3)};
                fetch_ref_y <= {level_ref(fetch_r0y, 2'd1), level_ref(fetch_r0y, 2'd2), level_ref(fetch_r0y, 2'd3)};
                fetch_slot_base <= CAM_BASE + (fetch_job[F_PAR] ? 24'h000000 : 24'h080000);
                fetch_slot_base_2 <= CAM_BASE + (fetch_job[F_PAR] ? 24'h000000 : 24'h080000) + OFF2;
                fetch_slot_base_3 <= CAM_BASE + (fetch_job[F_PAR] ? 24'h000000 : 24'h080000) + OFF3;
                fetch_patch_addr <= CAM_BASE + (fetch_job[F_PAR] ? 24'h000000 : 24'h080000)
                                  + (fetch_job[F_NEW] ? 24'h200000 + {4'd0, fetch_cell, 8'd0}
                                                      : 24'h100000 + {5'd0, fetch_job[F_SLOT +: 11], 8'd0});
            end

            // Request register
            if (write_take) begin
                mc_req_valid <= 1'b1;
                mc_req_write <= 1'b1;
                mc_req_addr <= write_addr;
                mc_req_len <= 5'd25;
            end else if (fetch_take) begin
                mc_req_valid <= 1'b1;
                mc_req_write <= 1'b0;
                mc_req_addr <= fetch_addr;
                mc_req_len <= fetch_len;
                if (fetch_last)
                    fetch_busy <= 1'b0;
                if (fetch_split && !fetch_second)
                    fetch_second <= 1'b1;
                else begin
                    fetch_second <= 1'b0;
                    if (fetch_row == 4'd8) begin
                        fetch_row <= 4'd0;
                        fetch_part <= fetch_part + 2'd1;
                    end else
                        fetch_row <= fetch_row + 4'd1;
                end
            end else if (req_free)
                mc_req_valid <= 1'b0;

            if (draining && !mc_req_valid)
                fetch_busy <= 1'b0;

            read_pending <= read_pending
                          + ((mc_req_valid && mc_req_ready && !mc_req_write) ? {4'd0, mc_req_len} + 9'd1 : 9'd0)
                          - {8'd0, mc_rvalid};
        end

    //------------------------------------------------------------------
    // Reference buffer, two halves of 128 beats
    //------------------------------------------------------------------

    reg         ref_load_busy;
    reg         ref_load_half;
    reg  [6:0]  ref_load_base;
    reg  [4:0]  ref_load_count;
    reg  [4:0]  ref_load_last;
    reg  [1:0]  ref_load_part;
    reg         ref_have;
    reg  [4:0]  ref_word;
    reg         ref_sub;
    wire        ref_write;
    wire        ref_read;
    wire [63:0] ref_read_data;

    gen_ram_sdp #(.DATA_W(64), .ADDR_W(8)) reference_buffer (
        .clk     (clk),
        .wr_en   (mc_rvalid),
        .wr_addr ({rx_sel, rx_count}),
        .wr_data (mc_rdata),
        .rd_en   (ref_read),
        .rd_addr ({ref_load_half, ref_load_base + {2'd0, ref_load_count}}),
        .rd_data (ref_read_data)
    );

    //------------------------------------------------------------------
    // Pixel arrays
    //------------------------------------------------------------------

    // Current levels 1 to 3, 13 rows of 9 words; current level 0, 21 rows of
    // 5 words. Rows are placed by bank, so array row j always takes bank
    // j mod B. Each row is a small RAM, read a cycle ahead of the issue. The
    // upper half of level-0 rows 2 to 14 holds two reference slots of 13 rows
    // of 16 pixels.

    //------------------------------------------------------------------
    // Band loader
    //------------------------------------------------------------------

    reg         band_start;
    reg         band_hold;
    reg  [1:0]  band_start_level;
    reg signed [15:0] band_centre_x;
    reg signed [15:0] band_centre_y;
    reg  [27:0] proc_base;

    reg         band_busy;
    reg  [2:0]  band_step;
    reg  [10:0] band_partial;
    reg  [1:0]  band_level;
    reg signed [15:0] band_ys;
    reg  [8:0]  band_ws;
    reg  [8:0]  band_we;
    reg  [6:0]  band_q0;
    reg  [2:0]  band_a;
    reg  [4:0]  band_br0;
    reg  [2:0]  band_groups;
    reg  [2:0]  band_g_start;
    reg  [4:0]  band_off_first;
    reg  [4:0]  band_off_last;
    reg  [3:0]  band_words;
    reg  [3:0]  band_w;
    reg  [2:0]  band_g;
    reg  [12:0] band_addr;
    reg         band_read;
    reg  [2:0]  read_g;
    reg  [3:0]  read_w;
    reg         load_valid;
    reg  [1:0]  load_level;
    reg  [2:0]  load_g;
    reg  [3:0]  load_w;
    reg  [3:0]  words_done;
    reg  [3:0]  words_ready;
    reg         band_finish;

    wire [6:0] band_depth = (band_level == 2'd0) ? 7'd85 : (band_level == 2'd1) ? 7'd48 :
                            (band_level == 2'd2) ? 7'd24 : 7'd16;
    wire [4:0] band_bank_rows = (band_level == 2'd0) ? 5'd17 : (band_level == 2'd1) ? 5'd16 :
                                (band_level == 2'd2) ? 5'd12 : 5'd8;
    wire [6:0] band_p = proc_base[7*band_level +: 7];

    // Window of the level around the centre
    wire signed [15:0] band_y_start = band_centre_y - ((band_start_level == 2'd0) ? 16'sd8 : 16'sd5);
    wire signed [15:0] band_x_start = band_centre_x -
                                      ((band_start_level == 2'd0 || band_start_level == 2'd3) ? 16'sd8 : 16'sd6);
    wire signed [15:0] band_row_words = (band_start_level == 2'd0) ? FINE_WORDS :
                                        level_w(band_start_level) >>> 1;
    wire [3:0] band_start_words = (band_start_level == 2'd0) ? 4'd5 :
                                  (band_start_level == 2'd3) ? 4'd9 : 4'd7;
    // Only the words that hold columns inside the level are read
    wire signed [15:0] band_x_end = band_x_start + $signed({11'd0, band_start_words, 1'b0})
                                  + ((band_start_level == 2'd0) ? 16'sd6 : -16'sd2);
    wire signed [15:0] band_ws_next = clamp((band_start_level == 2'd0) ? (band_x_start >>> 2) : (band_x_start >>> 1),
                                            16'sd0, band_row_words - 16'sd1);
    wire signed [15:0] band_we_next = clamp((band_start_level == 2'd0) ? (band_x_end >>> 2) : (band_x_end >>> 1),
                                            16'sd0, band_row_words - 16'sd1);
    wire signed [15:0] band_ys_next = clamp(band_y_start, (band_start_level == 2'd0) ? -16'sd16 : -16'sd10,
                                            level_h(band_start_level) - 16'sd1);

    // Ring position of the first window row, reduced by conditional
    // subtraction over two cycles. Array row j holds window row j - a, and
    // rows outside the frame are not read.
    wire signed [15:0] band_sum_signed = $signed({9'd0, band_p}) + band_ys;
    wire [10:0] band_sum = band_sum_signed[15] ? band_sum_signed[10:0] + {4'd0, band_depth}
                                               : band_sum_signed[10:0];
    wire signed [15:0] band_last_row = level_h(band_level) - 16'sd1 - band_ys;
    wire signed [15:0] band_ys_neg = 16'sd0 - band_ys;
    wire [4:0] band_first_off = band_ys[15] ? band_ys_neg[4:0] : 5'd0;
    wire [4:0] band_span = (band_level == 2'd0) ? 5'd16 : 5'd10;
    wire [4:0] band_last_off = (band_last_row < $signed({11'd0, band_span})) ? band_last_row[4:0] : band_span;
    reg  [10:0] band_high;
    reg  [10:0] band_mod;

    always @(*) begin
        band_high = band_sum;
        if (band_high >= {1'b0, band_depth, 3'd0})
            band_high = band_high - {1'b0, band_depth, 3'd0};
        if (band_high >= {2'b0, band_depth, 2'd0})
            band_high = band_high - {2'b0, band_depth, 2'd0};
        band_mod = band_partial;
        if (band_mod >= {3'b0, band_depth, 1'd0})
            band_mod = band_mod - {3'b0, band_depth, 1'd0};
        if (band_mod >= {4'b0, band_depth})
            band_mod = band_mod - {4'b0, band_depth};
    end

    // Quotients by 5 and 3 of values below 128 as constant tables, the thirds
    // capped at 15
    wire [639:0] fifths;
    wire [511:0] thirds;
    genvar qv;

    generate
        for (qv = 0; qv < 128; qv = qv + 1) begin : quotient
            localparam integer FIFTH = qv / 5;
            localparam integer THIRD = (qv / 3 > 15) ? 15 : qv / 3;
            assign fifths[5*qv +: 5] = FIFTH[4:0];
            assign thirds[4*qv +: 4] = THIRD[3:0];
        end
    endgenerate

    // Bank and bank row of the first row, then the groups to read
    reg [2:0] band_q0_mod;
    reg [4:0] band_q0_div;
    reg [2:0] band_g_first;
    reg [2:0] band_g_last;
    wire [4:0] band_q0_div5 = fifths[5*band_q0 +: 5];
    wire [3:0] band_q0_div3 = thirds[4*band_q0 +: 4];
    wire [4:0] band_first_row = band_off_first + {2'd0, band_a};
    wire [4:0] band_last_row_a = band_off_last + {2'd0, band_a};
    wire [4:0] band_first_div5 = fifths[5*band_first_row +: 5];
    wire [4:0] band_last_div5 = fifths[5*band_last_row_a +: 5];
    wire [3:0] band_first_div3 = thirds[4*band_first_row +: 4];
    wire [3:0] band_last_div3 = thirds[4*band_last_row_a +: 4];

    always @(*)
        case (band_level)
            2'd0: begin
                band_q0_div = band_q0_div5;
                band_q0_mod = band_q0[2:0] - {band_q0_div5[0], 2'b00} - band_q0_div5[2:0];
                band_g_first = band_first_div5[2:0];
                band_g_last = band_last_div5[2:0];
            end
            2'd1: begin
                band_q0_div = {1'b0, band_q0_div3};
                band_q0_mod = band_q0[2:0] - {band_q0_div3[1:0], 1'b0} - band_q0_div3[2:0];
                band_g_first = band_first_div3[2:0];
                band_g_last = band_last_div3[2:0];
            end
            default: begin
                band_q0_div = {1'b0, band_q0[4:1]};
                band_q0_mod = {2'b00, band_q0[0]};
                band_g_first = band_first_row[3:1];
                band_g_last = band_last_row_a[3:1];
            end
        endcase

    wire [4:0] band_row_now = band_br0 + {2'b0, band_g};
    wire [4:0] band_row_ring = (band_row_now >= band_bank_rows) ? band_row_now - band_bank_rows : band_row_now;
    wire [12:0] band_row_addr = (band_level == 2'd3) ? {2'd0, band_row_ring, 6'd0} + {4'd0, band_row_ring, 4'd0} :
                                (band_level == 2'd2) ? {1'b0, band_row_ring, 7'd0} + {3'd0, band_row_ring, 5'd0} :
                                {band_row_ring, 8'd0} + {2'd0, band_row_ring, 6'd0};

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            band_busy <= 1'b0;
            band_step <= 3'd0;
            band_partial <= 11'd0;
            band_level <= 2'd0;
            band_ys <= 16'sd0;
            band_ws <= 9'd0;
            band_we <= 9'd0;
            band_q0 <= 7'd0;
            band_a <= 3'd0;
            band_br0 <= 5'd0;
            band_groups <= 3'd0;
            band_g_start <= 3'd0;
            band_off_first <= 5'd0;
            band_off_last <= 5'd0;
            band_words <= 4'd0;
            band_w <= 4'd0;
            band_g <= 3'd0;
            band_addr <= 13'd0;
            band_read <= 1'b0;
            read_g <= 3'd0;
            read_w <= 4'd0;
            load_valid <= 1'b0;
            load_level <= 2'd0;
            load_g <= 3'd0;
            load_w <= 4'd0;
            words_done <= 4'd0;
            words_ready <= 4'd0;
            band_finish <= 1'b0;
        end else begin
            words_ready <= words_done;
            band_read <= 1'b0;
            band_finish <= 1'b0;
            load_valid <= band_read;
            load_level <= band_level;
            load_g <= read_g;
            load_w <= read_w;

            if (band_start) begin
                band_busy <= 1'b1;
                band_step <= 3'd1;
                band_level <= band_start_level;
                band_ys <= band_ys_next;
                band_ws <= band_ws_next[8:0];
                band_we <= band_we_next[8:0];
                words_done <= 4'd0;
            end else if (band_busy) begin
                case (band_step)
                    3'd1: begin
                        band_words <= band_we[3:0] - band_ws[3:0] + 4'd1;
                        band_partial <= band_high;
                        band_off_first <= band_first_off;
                        band_off_last <= band_last_off;
                        band_step <= 3'd2;
                    end
                    3'd2: begin
                        band_q0 <= band_mod[6:0];
                        band_step <= 3'd3;
                    end
                    3'd3: begin
                        band_a <= band_q0_mod;
                        band_br0 <= band_q0_div;
                        band_step <= 3'd4;
                    end
                    3'd4: begin
                        band_g_start <= band_g_first;
                        band_groups <= band_g_last;
                        band_w <= 4'd0;
                        band_g <= band_g_first;
                        band_step <= 3'd5;
                    end
                    default: if (!band_hold) begin
                        // Word-major order, so columns complete from the left
                        band_read <= 1'b1;
                        band_addr <= band_row_addr + {4'd0, band_ws} + {9'd0, band_w};
                        read_g <= band_g;
                        read_w <= band_w;
                        if (band_g == band_groups) begin
                            band_g <= band_g_start;
                            if (band_w == band_words - 4'd1) begin
                                band_busy <= 1'b0;
                                band_step <= 3'd0;
                            end else
                                band_w <= band_w + 4'd1;
                        end else
                            band_g <= band_g + 3'd1;
                    end
                endcase
            end

            if (load_valid && load_g == band_groups) begin
                words_done <= load_w + 4'd1;
                if (load_w == band_words - 4'd1)
                    band_finish <= 1'b1;
            end
        end

    assign bb_en_l0 = {5{band_read && band_level == 2'd0}};
    assign bb_en_l1 = {3{band_read && band_level == 2'd1}};
    assign bb_en_l2 = {2{band_read && band_level == 2'd2}};
    assign bb_en_l3 = {2{band_read && band_level == 2'd3}};
    assign bb_addr_l0 = {5{band_addr}};
    assign bb_addr_l1 = {3{band_addr}};
    assign bb_addr_l2 = {2{band_addr[11:0]}};
    assign bb_addr_l3 = {2{band_addr[9:0]}};

    // Level being searched, set by the job sequencer
    reg  [1:0]   level;

    // Band words into the array RAMs, row j from bank j mod B. A reference
    // half beat goes through every bank, so it needs no mux per row, and it
    // waits while a level-0 word is written.
    wire [4:0]   array_read_index;
    wire [3:0]   fine_read_addr;
    wire [3:0]   fine_write_addr = ref_write ? {1'b1, ref_load_part[0], ref_word[0], ref_sub} : {1'b0, load_w[2:0]};
    wire [159:0] fine_write_data = ref_write ? {5{ref_sub ? ref_read_data[63:32] : ref_read_data[31:0]}} : bb_data_l0;
    wire [167:0] fine_column;
    wire [103:0] coarse_column;
    reg  [4:0]   issue_idx;
    genvar fr, cr2;

    generate
        for (fr = 0; fr < 21; fr = fr + 1) begin : fine_row
            localparam integer GROUP = fr / 5;
            localparam integer REF_ROW = fr - 2;
            wire [31:0] word;
            wire take_ref = fr >= 2 && fr <= 14 && ref_write && ref_word[4:1] == REF_ROW[3:0];
            gen_ram_sdp #(.DATA_W(32), .ADDR_W(4)) row_ram (
                .clk     (clk),
                .wr_en   (take_ref || (load_valid && load_level == 2'd0 && load_g == GROUP[2:0])),
                .wr_addr (fine_write_addr),
                .wr_data (fine_write_data[32*(fr % 5) +: 32]),
                .rd_en   (1'b1),
                .rd_addr (fine_read_addr),
                .rd_data (word)
            );
            assign fine_column[8*fr +: 8] = word[8*issue_idx[1:0] +: 8];
        end

        for (cr2 = 0; cr2 < 13; cr2 = cr2 + 1) begin : coarse_row
            localparam integer GROUP3 = cr2 / 3;
            localparam integer GROUP2 = cr2 / 2;
            wire [15:0] data = (load_level == 2'd1) ? bb_data_l1[16*(cr2 % 3) +: 16] :
                               (load_level == 2'd2) ? bb_data_l2[16*(cr2 % 2) +: 16] :
                                                      bb_data_l3[16*(cr2 % 2) +: 16];
            wire take = load_valid && (load_level == 2'd1 ? load_g == GROUP3[2:0] :
                                       load_level != 2'd0 && load_g == GROUP2[2:0]);
            wire [15:0] word;
            gen_ram_sdp #(.DATA_W(16), .ADDR_W(4)) row_ram (
                .clk     (clk),
                .wr_en   (take),
                .wr_addr (load_w),
                .wr_data (data),
                .rd_en   (1'b1),
                .rd_addr (array_read_index[4:1]),
                .rd_data (word)
            );
            assign coarse_column[8*cr2 +: 8] = issue_idx[0] ? word[15:8] : word[7:0];
        end
    endgenerate

    //------------------------------------------------------------------
    // Reference loader
    //------------------------------------------------------------------

    // Parts are loaded in the order L3, L2, L1, patch, into slots 0, 1, 0, 1.
    // Each beat is written as two half beats, so a part of n beats takes 2n
    // cycles.
    reg        ref_start;
    reg        ref_start_half;
    reg [1:0]  ref_start_part;
    reg        preloaded;
    reg [3:0]  slot_tag0;
    reg [3:0]  slot_tag1;
    wire [6:0] ref_start_base = (ref_start_part == 2'd3) ? 7'd54 : {1'b0, ref_start_part, 4'd0} + {3'd0, ref_start_part, 1'b0};
    wire       ref_done = ref_write && ref_sub && ref_word == ref_load_last;

    assign ref_write = ref_have && !(load_valid && load_level == 2'd0);
    assign ref_read = ref_load_busy && (!ref_have || (ref_write && ref_sub));

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            ref_load_busy <= 1'b0;
            ref_load_half <= 1'b0;
            ref_load_base <= 7'd0;
            ref_load_count <= 5'd0;
            ref_load_last <= 5'd0;
            ref_load_part <= 2'd0;
            ref_have <= 1'b0;
            ref_word <= 5'd0;
            ref_sub <= 1'b0;
            slot_tag0 <= 4'd0;
            slot_tag1 <= 4'd0;
        end else begin
            if (ref_start) begin
                ref_load_busy <= 1'b1;
                ref_load_base <= ref_start_base;
                ref_load_half <= ref_start_half;
                ref_load_part <= ref_start_part;
                ref_load_count <= 5'd0;
                ref_load_last <= (ref_start_part == 2'd3) ? 5'd25 : 5'd17;
                ref_sub <= 1'b0;
                if (ref_start_part[0])
                    slot_tag1 <= 4'd0;
                else
                    slot_tag0 <= 4'd0;
            end else begin
                if (ref_read) begin
                    ref_word <= ref_load_count;
                    if (ref_load_count == ref_load_last)
                        ref_load_busy <= 1'b0;
                    else
                        ref_load_count <= ref_load_count + 5'd1;
                end
                if (ref_read)
                    ref_have <= 1'b1;
                else if (ref_write && ref_sub)
                    ref_have <= 1'b0;
                if (ref_write)
                    ref_sub <= ~ref_sub;
            end

            // Tag of a complete slot: valid, job half, part
            if (ref_done) begin
                if (ref_load_part[0])
                    slot_tag1 <= {1'b1, ref_load_half, ref_load_part};
                else
                    slot_tag0 <= {1'b1, ref_load_half, ref_load_part};
            end
            if (drain_done) begin
                slot_tag0 <= 4'd0;
                slot_tag1 <= 4'd0;
            end
        end

    //------------------------------------------------------------------
    // Column stream
    //------------------------------------------------------------------

    localparam SRC_COARSE = 2'd0;
    localparam SRC_FINE   = 2'd1;
    localparam SRC_REF    = 2'd2;
    localparam MODE_REF   = 2'd0;
    localparam MODE_CAND  = 2'd1;
    localparam MODE_COMB  = 2'd2;

    // Pass parameters, set together with pass_go
    reg               pass_go;
    reg  [1:0]        pass_src;
    reg  [1:0]        pass_mode;
    reg signed [15:0] pass_x0;
    reg  [4:0]        pass_cols;
    reg signed [15:0] pass_xhigh;
    reg signed [15:0] pass_xbase;
    reg  [4:0]        pass_first;
    reg signed [15:0] pass_y0;
    reg  [2:0]        pass_dy0;
    reg  [2:0]        pass_lanes;
    reg  [4:0]        pass_capture;
    reg  [1:0]        pass_tex_row;
    reg  [4:0]        pass_tex_col;

    reg         issue_active;
    reg  [4:0]  issue_n;
    wire [103:0] column;

    // A word may be issued two cycles after its last write, because the
    // array RAMs are read a cycle ahead and a read beside a write is undefined
    wire [3:0] issue_word = (pass_src == SRC_FINE) ? {1'b0, issue_idx[4:2]} : issue_idx[4:1];
    wire issue_ready = pass_src == SRC_REF || issue_word < words_ready;
    wire issue = issue_active && issue_ready;

    // Rows of a pass are the array rows from an offset on, except rows outside
    // the frame, which repeat the first or last frame row
    wire signed [15:0] pass_offset = (pass_src == SRC_REF) ? pass_y0 + 16'sd2 :
                                     pass_y0 - band_ys + $signed({13'd0, band_a});
    wire signed [15:0] pass_last = level_h(band_level) - 16'sd1;
    wire signed [15:0] edge_top = $signed({13'd0, band_a}) - band_ys;
    wire signed [15:0] edge_bottom = pass_last - band_ys + $signed({13'd0, band_a});
    reg         row_valid_next;
    reg  [12:0] top_next;
    reg  [12:0] bottom_next;
    reg  [20:0] top_row_next;
    reg  [20:0] bottom_row_next;
    integer hr;

    // Each flag set is one subtraction and a decode of its low bits
    wire signed [15:0] above_top = 16'sd0 - pass_y0;
    wire signed [15:0] below_room = pass_last - pass_y0;
    wire above_many = above_top > 16'sd12;
    wire offset_small = pass_offset[15:4] == 12'd0;
    wire edge_top_small = edge_top[15:5] == 11'd0;
    wire edge_bottom_small = edge_bottom[15:5] == 11'd0;

    always @(*) begin
        row_valid_next = offset_small && pass_offset[3:0] < ((pass_src == SRC_COARSE) ? 4'd3 : 4'd10);
        top_next = 13'd0;
        bottom_next = 13'd0;
        top_row_next = 21'd0;
        bottom_row_next = 21'd0;
        hr = 0;
        if (pass_src != SRC_REF) begin
            for (hr = 0; hr < 13; hr = hr + 1) begin
                top_next[hr] = pass_y0[15] && (above_many || above_top[3:0] > hr[3:0]);
                bottom_next[hr] = below_room[15] || (below_room < 16'sd12 && below_room[3:0] < hr[3:0]);
            end
            for (hr = 0; hr < 21; hr = hr + 1) begin
                top_row_next[hr] = edge_top_small && edge_top[4:0] == hr[4:0];
                bottom_row_next[hr] = edge_bottom_small && edge_bottom[4:0] == hr[4:0];
            end
        end
    end

    // Columns are counted relative to the array, so the clamp is the only
    // arithmetic between two issues
    reg  signed [15:0] issue_u;
    reg  signed [15:0] issue_u_low;
    reg  signed [15:0] issue_u_high;
    wire signed [15:0] go_u = pass_x0 - pass_xbase;
    wire signed [15:0] go_low = 16'sd0 - pass_xbase;
    wire signed [15:0] go_high = pass_xhigh - pass_xbase;
    wire signed [15:0] next_index = clamp(issue_u, issue_u_low, issue_u_high);
    wire [4:0]  issue_idx_first = pass_first;
    wire [4:0]  issue_idx_next = next_index[4:0];
    assign array_read_index = pass_go ? issue_idx_first : issue ? issue_idx_next : issue_idx;
    assign fine_read_addr = (pass_src == SRC_REF) ? {1'b1, ~level[0], array_read_index[3:2]}
                                                  : {1'b0, array_read_index[4:2]};
    reg  [3:0]  row_shift;
    reg         row_valid;
    reg  [12:0] row_top;
    reg  [12:0] row_bottom;
    reg  [20:0] top_row;
    reg  [20:0] bottom_row;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            issue_active <= 1'b0;
            issue_n <= 5'd0;
            issue_idx <= 5'd0;
            issue_u <= 16'sd0;
            issue_u_low <= 16'sd0;
            issue_u_high <= 16'sd0;
            row_shift <= 4'd0;
            row_valid <= 1'b0;
            row_top <= 13'd0;
            row_bottom <= 13'd0;
            top_row <= 21'd0;
            bottom_row <= 21'd0;
        end else if (pass_go) begin
            issue_active <= 1'b1;
            issue_n <= 5'd0;
            issue_idx <= issue_idx_first;
            issue_u <= go_u + 16'sd1;
            issue_u_low <= go_low;
            issue_u_high <= go_high;
            row_shift <= pass_offset[3:0];
            row_valid <= row_valid_next;
            row_top <= top_next;
            row_bottom <= bottom_next;
            top_row <= top_row_next;
            bottom_row <= bottom_row_next;
        end else if (issue) begin
            issue_n <= issue_n + 5'd1;
            issue_idx <= issue_idx_next;
            issue_u <= issue_u + 16'sd1;
            if (issue_n == pass_cols - 5'd1)
                issue_active <= 1'b0;
        end

    // Rows of the pass, taken from the array rows by a shifter on the
    // offset. Rows 13 to 20 only exist at level 0.
    wire [167:0] array_rows;
    reg  [7:0]   edge_top_value;
    reg  [7:0]   edge_bottom_value;
    genvar ar, orow;

    generate
        for (ar = 0; ar < 21; ar = ar + 1) begin : array_row
            if (ar < 13) begin : shared
                assign array_rows[8*ar +: 8] = (pass_src == SRC_COARSE) ? coarse_column[8*ar +: 8]
                                                                         : fine_column[8*ar +: 8];
            end else begin : fine_only
                assign array_rows[8*ar +: 8] = fine_column[8*ar +: 8];
            end
        end
    endgenerate

    wire [255:0] shift_in = {88'd0, array_rows};
    wire [159:0] shift_8 = row_shift[3] ? shift_in[64 +: 160] : shift_in[0 +: 160];
    wire [127:0] shift_4 = row_shift[2] ? shift_8[32 +: 128] : shift_8[0 +: 128];
    wire [111:0] shift_2 = row_shift[1] ? shift_4[16 +: 112] : shift_4[0 +: 112];
    wire [103:0] shift_1 = row_shift[0] ? shift_2[8 +: 104] : shift_2[0 +: 104];

    generate
        for (orow = 0; orow < 13; orow = orow + 1) begin : pass_row
            assign column[8*orow +: 8] = row_top[orow] ? edge_top_value :
                                         row_bottom[orow] ? edge_bottom_value :
                                         shift_1[8*orow +: 8] & {8{row_valid}};
        end
    endgenerate

    // Column values of the first and last frame rows
    integer ek;

    always @(*) begin
        edge_top_value = 8'd0;
        edge_bottom_value = 8'd0;
        for (ek = 0; ek < 21; ek = ek + 1) begin
            edge_top_value = edge_top_value | ({8{top_row[ek]}} & array_rows[8*ek +: 8]);
            edge_bottom_value = edge_bottom_value | ({8{bottom_row[ek]}} & array_rows[8*ek +: 8]);
        end
    end

    // Every column carries its pass settings, so passes can follow back to back
    // {last, capture, lanes, dy0, mode}
    wire [13:0] issue_tag = {issue_n == pass_cols - 5'd1, pass_capture, pass_lanes, pass_dy0, pass_mode};

    // Stage 1, column register
    reg         s1_valid;
    reg  [4:0]  s1_n;
    reg  [13:0] s1_tag;
    reg [103:0] s1_pixels;

    // Pixel window of five columns, newest in column 4. The census is taken
    // from the window as it will be after the shift, to save a stage.
    reg [519:0] pixel_window;
    wire [519:0] pixel_window_next = {s1_pixels, pixel_window[519:104]};

    // Stage 2, census of the centre column, rows 2 to 8
    reg [167:0] s3_census;
    reg         s3_valid;
    reg  [4:0]  s3_n;
    reg  [13:0] s3_tag;

    // Census window of five columns, read by the lanes as it will be after the shift
    reg [839:0] census_window;
    wire [839:0] census_window_next = {s3_census, census_window[839:168]};
    wire        s4_valid = s3_valid && s3_n >= 5'd8;
    wire [4:0]  s4_n = s3_n;
    wire [13:0] s4_tag = s3_tag;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s1_n <= 5'd0;
            s1_tag <= 14'd0;
            s3_valid <= 1'b0;
            s3_n <= 5'd0;
            s3_tag <= 14'd0;
        end else begin
            s1_valid <= issue;
            s1_n <= issue_n;
            s1_tag <= issue_tag;
            s3_valid <= s1_valid && s1_n >= 5'd4;
            s3_n <= s1_n;
            s3_tag <= s1_tag;
        end

    // Census of the centre column. Each pixel pair is compared once. The
    // centre against the pixels to its right and below gives both census
    // bits, and the bit of the later centre is kept for one or two shifts.
    wire [167:0] census_column;
    wire [83:0]  pair_less;
    wire [83:0]  pair_more;
    reg  [83:0]  pair_more_1;
    reg  [83:0]  pair_more_2;

    genvar cr, cb, pp;
    generate
        for (cr = 0; cr < 7; cr = cr + 1) begin : census_row
            wire [7:0] centre = pixel_window_next[2*104 + (cr+2)*8 +: 8];

            // Pairs right (dx 1 and 2, dy -2 to 2) and below (dx 0, dy 1 and 2)
            for (pp = 0; pp < 12; pp = pp + 1) begin : pair
                localparam integer PX = (pp < 10) ? 1 + pp / 5 : 0;
                localparam integer PY = (pp < 10) ? pp % 5 - 2 : pp - 9;
                wire [7:0] other = pixel_window_next[(2+PX)*104 + (cr+2+PY)*8 +: 8];
                wire [8:0] difference = {1'b0, other} - {1'b0, centre};
                assign pair_less[12*cr + pp] = difference[8];
                assign pair_more[12*cr + pp] = !difference[8] && difference[7:0] != 8'd0;
            end

            for (cb = 0; cb < 24; cb = cb + 1) begin : census_bit
                localparam integer POS = (cb < 12) ? cb : cb + 1;
                localparam integer OX = POS % 5 - 2;
                localparam integer OY = POS / 5 - 2;
                localparam integer OTHER = cr + OY;
                localparam integer FORWARD = (OX > 0) ? (OX - 1) * 5 + OY + 2 : 9 + OY;
                localparam integer BACKWARD = (OX < 0) ? (-OX - 1) * 5 - OY + 2 : 9 - OY;
                if (OX > 0 || (OX == 0 && OY > 0)) begin : forward
                    assign census_column[24*cr + cb] = pair_less[12*cr + FORWARD];
                end else if (OTHER < 0 || OTHER > 6) begin : direct
                    assign census_column[24*cr + cb] =
                        pixel_window_next[(OX+2)*104 + (cr+2+OY)*8 +: 8] < centre;
                end else if (OX == 0) begin : below
                    assign census_column[24*cr + cb] = pair_more[12*OTHER + BACKWARD];
                end else if (OX == -1) begin : left
                    assign census_column[24*cr + cb] = pair_more_1[12*OTHER + BACKWARD];
                end else begin : far_left
                    assign census_column[24*cr + cb] = pair_more_2[12*OTHER + BACKWARD];
                end
            end
        end
    endgenerate

    always @(posedge clk)
        if (s1_valid) begin
            pair_more_1 <= pair_more;
            pair_more_2 <= pair_more_1;
        end

    always @(posedge clk) begin
        if (issue)
            s1_pixels <= column;
        if (s1_valid)
            pixel_window <= {s1_pixels, pixel_window[519:104]};
        if (s1_valid)
            s3_census <= census_column;
        if (s3_valid)
            census_window <= {s3_census, census_window[839:168]};
    end

    // Lane windows, vector j*5+i from census row lane+j of column i
    wire [599:0] lane_window [0:2];
    wire [29:0]  lane_costs;
    reg  [599:0] reference;

    genvar ln, wj, wi;
    generate
        for (ln = 0; ln < 3; ln = ln + 1) begin : lane
            for (wj = 0; wj < 5; wj = wj + 1) begin : window_row
                for (wi = 0; wi < 5; wi = wi + 1) begin : window_col
                    assign lane_window[ln][24*(5*wj+wi) +: 24] = census_window_next[wi*168 + (ln+wj)*24 +: 24];
                end
            end
            trk_engine_lane cost_lane (
                .clk       (clk),
                .window    (lane_window[ln]),
                .reference (reference),
                .cost      (lane_costs[10*ln +: 10])
            );
        end
    endgenerate

    // Reference capture from lane 2
    always @(posedge clk)
        if (s4_valid && s4_tag[1:0] != MODE_CAND && s4_n == s4_tag[12:8])
            reference <= lane_window[2];

    // Lane pipeline tags
    reg [2:0] lane_valid;
    reg [4:0] lane_n0, lane_n1, lane_n2;
    reg [5:0] lane_tag0, lane_tag1, lane_tag2;
    wire [2:0] lane_dy0 = lane_tag2[2:0];
    wire [2:0] lane_on = lane_tag2[5:3];

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            lane_valid <= 3'd0;
            lane_n0 <= 5'd0;
            lane_n1 <= 5'd0;
            lane_n2 <= 5'd0;
            lane_tag0 <= 6'd0;
            lane_tag1 <= 6'd0;
            lane_tag2 <= 6'd0;
        end else begin
            lane_valid <= {lane_valid[1:0], s4_valid && s4_tag[1:0] == MODE_CAND};
            lane_n0 <= s4_n;
            lane_n1 <= lane_n0;
            lane_n2 <= lane_n1;
            lane_tag0 <= s4_tag[7:2];
            lane_tag1 <= lane_tag0;
            lane_tag2 <= lane_tag1;
        end

    // Winner over the lanes of one column, lower row first on a tie
    wire [4:0] cand_column = lane_n2 - 5'd8;
    wire [3:0] cand_dx = cand_column[3:0];
    reg        pick_valid;
    reg  [9:0] pick_cost;
    reg  [2:0] pick_dy;
    reg  [3:0] pick_dx;
    reg  [9:0] pick_cost_next;
    reg  [2:0] pick_dy_next;

    always @(*) begin
        pick_cost_next = lane_costs[9:0];
        pick_dy_next = lane_dy0;
        if (lane_costs[19:10] < pick_cost_next) begin
            pick_cost_next = lane_costs[19:10];
            pick_dy_next = lane_dy0 + 3'd1;
        end
        if (lane_on[2] && lane_costs[29:20] < pick_cost_next) begin
            pick_cost_next = lane_costs[29:20];
            pick_dy_next = lane_dy0 + 3'd2;
        end
    end

    reg         best_clear;
    reg  [9:0]  best_cost;
    reg  [2:0]  best_dy;
    reg  [3:0]  best_dx;
    reg  [249:0] costs;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            pick_valid <= 1'b0;
            pick_cost <= 10'd0;
            pick_dy <= 3'd0;
            pick_dx <= 4'd0;
            best_cost <= 10'd0;
            best_dy <= 3'd0;
            best_dx <= 4'd0;
        end else begin
            pick_valid <= lane_valid[2];
            pick_cost <= pick_cost_next;
            pick_dy <= pick_dy_next;
            pick_dx <= cand_dx;
            if (best_clear) begin
                best_cost <= 10'h3FF;
                best_dy <= 3'd7;
                best_dx <= 4'd15;
            end else if (pick_valid && (pick_cost < best_cost ||
                                        (pick_cost == best_cost && {pick_dy, pick_dx} < {best_dy, best_dx}))) begin
                best_cost <= pick_cost;
                best_dy <= pick_dy;
                best_dx <= pick_dx;
            end
        end

    // Costs of the 5 x 5 searches for the parabola and the second best
    genvar cl;

    generate
        for (cl = 0; cl < 3; cl = cl + 1) begin : store
            wire [2:0] row_index = lane_dy0 + cl;
        end

        for (cl = 0; cl < 25; cl = cl + 1) begin : entry
            localparam integer ROW = cl / 5;
            localparam integer COL = cl % 5;
            always @(posedge clk)
                if (lane_valid[2] && cand_dx == COL[3:0]) begin
                    if (lane_on[0] && store[0].row_index == ROW[2:0])
                        costs[10*cl +: 10] <= lane_costs[9:0];
                    else if (lane_on[1] && store[1].row_index == ROW[2:0])
                        costs[10*cl +: 10] <= lane_costs[19:10];
                    else if (lane_on[2] && store[2].row_index == ROW[2:0])
                        costs[10*cl +: 10] <= lane_costs[29:20];
                end
        end
    endgenerate

    // Texture energy over the 9 x 9 at W0, from the combined pass
    reg  [135:0] tex_diff;
    reg          tex_valid;
    reg          tex_last;
    reg          tex_part_valid;
    reg          tex_part_last;
    reg          tex_sum_last;
    reg          comb_done;
    reg  [12:0]  tex_sum;
    reg          tex_sum_valid;
    reg  [15:0]  tex_energy;
    reg          tex_clear;
    wire [4:0]   tex_first = pass_tex_col;
    wire         tex_in_column = s1_n >= tex_first && s1_n <= tex_first + 5'd8;
    wire         tex_in_pair = s1_n > tex_first && s1_n <= tex_first + 5'd8;
    reg  [135:0] tex_diff_next;
    integer tr;

    // One subtraction and a conditional negate
    function [7:0] absdiff;
        input [7:0] a;
        input [7:0] b;
        reg [8:0] difference;
        begin
            difference = {1'b0, a} - {1'b0, b};
            absdiff = (difference[7:0] ^ {8{difference[8]}}) + {7'd0, difference[8]};
        end
    endfunction

    // Rows W0.y-4 to W0.y+4 of this column and the one before
    wire [103:0] tex_column = s1_pixels >> {pass_tex_row, 3'b000};
    reg  [71:0]  tex_before;

    always @(posedge clk)
        if (s1_valid)
            tex_before <= tex_column[71:0];

    always @(*) begin
        tex_diff_next = 136'd0;
        for (tr = 0; tr < 8; tr = tr + 1)
            if (tex_in_column)
                tex_diff_next[8*tr +: 8] = absdiff(tex_column[8*tr+8 +: 8], tex_column[8*tr +: 8]);
        for (tr = 0; tr < 9; tr = tr + 1)
            if (tex_in_pair)
                tex_diff_next[64 + 8*tr +: 8] = absdiff(tex_column[8*tr +: 8], tex_before[8*tr +: 8]);
    end

    // Four partial sums of the 17 differences, then their total
    reg  [43:0] tex_part;
    wire [43:0] tex_part_next;
    wire [12:0] tex_sum_next = {2'd0, tex_part[10:0]} + {2'd0, tex_part[21:11]}
                             + {2'd0, tex_part[32:22]} + {2'd0, tex_part[43:33]};

    assign tex_part_next[10:0] = {3'd0, tex_diff[7:0]} + {3'd0, tex_diff[15:8]}
                               + {3'd0, tex_diff[23:16]} + {3'd0, tex_diff[31:24]};
    assign tex_part_next[21:11] = {3'd0, tex_diff[39:32]} + {3'd0, tex_diff[47:40]}
                                + {3'd0, tex_diff[55:48]} + {3'd0, tex_diff[63:56]};
    assign tex_part_next[32:22] = {3'd0, tex_diff[71:64]} + {3'd0, tex_diff[79:72]}
                                + {3'd0, tex_diff[87:80]} + {3'd0, tex_diff[95:88]};
    assign tex_part_next[43:33] = {3'd0, tex_diff[103:96]} + {3'd0, tex_diff[111:104]}
                                + {3'd0, tex_diff[119:112]} + {3'd0, tex_diff[127:120]}
                                + {3'd0, tex_diff[135:128]};

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            tex_diff <= 136'd0;
            tex_valid <= 1'b0;
            tex_last <= 1'b0;
            tex_part <= 44'd0;
            tex_part_valid <= 1'b0;
            tex_part_last <= 1'b0;
            tex_sum_last <= 1'b0;
            comb_done <= 1'b0;
            tex_sum <= 13'd0;
            tex_sum_valid <= 1'b0;
            tex_energy <= 16'd0;
        end else begin
            tex_valid <= s1_valid && s1_tag[1:0] == MODE_COMB;
            tex_last <= s1_valid && s1_tag[1:0] == MODE_COMB && s1_tag[13];
            tex_diff <= tex_diff_next;
            tex_part_valid <= tex_valid;
            tex_part_last <= tex_last;
            tex_part <= tex_part_next;
            tex_sum_valid <= tex_part_valid;
            tex_sum_last <= tex_part_last;
            tex_sum <= tex_sum_next;
            comb_done <= tex_sum_last;
            if (tex_clear)
                tex_energy <= 16'd0;
            else if (tex_sum_valid)
                tex_energy <= tex_energy + {3'd0, tex_sum};
        end

    // New patch, 13 rows of 13 pixels, shifted in column by column
    reg [13*104-1:0] patch;
    integer pr;

    always @(posedge clk)
        if (s1_valid && s1_tag[1:0] == MODE_COMB)
            for (pr = 0; pr < 13; pr = pr + 1)
                patch[pr*104 +: 104] <= {s1_pixels[8*pr +: 8], patch[pr*104 + 8 +: 96]};

    wire issue_busy = pass_go || issue_active;
    wire stream_busy = pass_go || issue_active || s1_valid || s3_valid ||
                       (|lane_valid) || pick_valid || tex_valid || tex_part_valid || tex_sum_valid;

    //------------------------------------------------------------------
    // Patch write
    //------------------------------------------------------------------

    reg         write_start;
    reg  [23:0] write_start_addr;
    reg  [1:0]  wstate;
    reg  [23:0] waddr;
    reg  [4:0]  write_beat;
    reg  [1:0]  write_open;

    assign write_state = wstate;
    assign write_addr = waddr;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            wstate <= W_IDLE;
            waddr <= 24'd0;
            write_beat <= 5'd0;
            write_open <= 2'd0;
        end else begin
            write_open <= write_open + {1'b0, write_take} - {1'b0, mc_wdone};

            case (wstate)
                W_IDLE:
                    if (write_start) begin
                        wstate <= W_REQ;
                        waddr <= write_start_addr;
                    end
                W_REQ:
                    if (draining && !write_take)
                        wstate <= W_IDLE;
                    else if (write_take) begin
                        wstate <= W_DATA;
                        write_beat <= 5'd0;
                    end
                default:
                    if (mc_wready && (!mc_req_valid || !mc_req_write)) begin
                        if (write_beat == 5'd25)
                            wstate <= W_IDLE;
                        else
                            write_beat <= write_beat + 5'd1;
                    end
            endcase
        end

    // Beats only after the request is accepted
    assign mc_wvalid = wstate == W_DATA && !(mc_req_valid && mc_req_write);
    assign mc_wlast = write_beat == 5'd25;
    reg  [103:0] write_row;
    integer wr;

    always @(*) begin
        write_row = 104'd0;
        for (wr = 0; wr < 13; wr = wr + 1)
            write_row = write_row | ({104{write_beat[4:1] == wr[3:0]}} & patch[wr*104 +: 104]);
    end
    assign mc_wdata = write_beat[0] ? {24'd0, write_row[103:64]} : write_row[63:0];

    //------------------------------------------------------------------
    // Job sequencing
    //------------------------------------------------------------------

    localparam P_IDLE     = 5'd0;
    localparam P_GEOM     = 5'd1;
    localparam P_REF      = 5'd2;
    localparam P_REF_WAIT = 5'd3;
    localparam P_DISPATCH = 5'd4;
    localparam P_CAND     = 5'd5;
    localparam P_CAND_WAIT= 5'd6;
    localparam P_FINE2_WAIT = 5'd8;
    localparam P_SUB      = 5'd9;
    localparam P_SUB2     = 5'd10;
    localparam P_GATE     = 5'd11;
    localparam P_COMB_WAIT= 5'd12;
    localparam P_BACK1_WAIT = 5'd13;
    localparam P_BACK2_WAIT = 5'd15;
    localparam P_BSUB     = 5'd16;
    localparam P_WRITE_WAIT = 5'd18;
    localparam P_DRAIN    = 5'd20;
    localparam P_PARA     = 5'd21;
    localparam P_BPARA    = 5'd22;
    localparam P_PARA2    = 5'd23;
    localparam P_BPARA2   = 5'd24;

    wire [JOB_W-1:0] proc_job = proc_sel ? entry1 : entry0;
    wire [11:0] proc_r0x = r0_of(proc_job[F_SX +: 14]);
    wire [11:0] proc_r0y = r0_of({1'b0, proc_job[F_SY +: 13]});
    wire signed [15:0] proc_vx = proc_job[F_VX +: 16];
    wire signed [15:0] proc_vy = proc_job[F_VY +: 16];
    wire signed [15:0] proc_p3x = (proc_vx + 16'sd32) >>> 6;
    wire signed [15:0] proc_p3y = (proc_vy + 16'sd32) >>> 6;

    reg  [4:0]  state;
    reg  [10:0] slot;
    reg  [13:0] start_x;
    reg  [12:0] start_y;
    reg  [6:0]  key;
    reg  [7:0]  seq;
    reg  [19:0] abs0;
    reg  [15:0] texture_min;
    reg  [4:0]  unique_ratio;
    reg  [11:0] path_cost_max;
    reg  [11:0] path_cost;
    reg         path_over;
    reg         parity;
    reg signed [15:0] r0_x, r0_y;
    reg  [63:0] ref_xs;
    reg  [63:16] ref_ys;
    reg signed [15:0] centre_x, centre_y;
    reg signed [3:0]  step_x, step_y;
    reg  [9:0]  near_c, near_xm, near_xp, near_ym, near_yp;
    reg signed [15:0] d0_x, d0_y;
    reg signed [19:0] disp_x, disp_y;
    reg signed [19:0] pos_x, pos_y;
    reg signed [16:0] int_x, int_y;
    reg         search_border;
    reg  [3:0]  status;
    reg         overwrite;
    reg  [9:0]  best0;
    reg  [9:0]  second;
    reg  [4:0]  scan;
    reg  [249:0] scan_costs;
    reg  [2:0]  win_x;
    reg  [2:0]  win_y;
    reg         forward_wait;
    reg         comb_seen;
    reg  [3:0]  forward_status;
    reg         scan_busy;
    reg         scan_pair_valid;
    reg  [9:0]  scan_pair;
    reg         back_border;
    reg signed [15:0] back_step_x_d, back_step_y_d;
    reg signed [3:0]  back_sub_x, back_sub_y;
    reg  [9:0]  cycles;
    reg         counting;

    assign proc_release = state == P_GEOM;

    // Reference part still to load for this job, and the levels whose
    // reference pass is done (bit l - 1 for level l)
    reg  [2:0]  ref_part;
    reg  [2:0]  ref_used;
    wire [3:0]  ref_slot_tag = level[0] ? slot_tag0 : slot_tag1;
    wire        ref_slot_ok = ref_slot_tag == {1'b1, job_half, 2'd3 - level};

    // Levels 1 to 3 of r_l, 16 bits each, level in the index
    wire signed [15:0] ref_x_level = $signed(ref_xs[16*level +: 16]);
    wire signed [15:0] ref_x_start = clamp((ref_x_level - 16'sd4) & ~16'sd7, 16'sd0, level_w(level) - 16'sd16);

    // Dispatch condition on level-3 rows of the job's frame
    wire [9:0] rows_needed = ({3'd0, key} + 10'd5 > H3_LAST) ? H3_LAST : {3'd0, key} + 10'd5;
    wire       rows_ok = frm_seq != seq || frm_rows[39:30] > rows_needed;

    // Overwrite guard
    wire [19:0] oldest_row = ({13'd0, key} * 20'd8 > 20'd26) ? {13'd0, key} * 20'd8 - 20'd26 : 20'd0;
    wire        overwrite_now = (frm_abs0 - abs0) >= oldest_row + 20'd85;

    // Winner neighbours, clamped to the 5 x 5 grid
    wire [2:0] nb_ym = (best_dy == 3'd0) ? 3'd0 : best_dy - 3'd1;
    wire [2:0] nb_yp = (best_dy == 3'd4) ? 3'd4 : best_dy + 3'd1;
    wire [3:0] nb_xm = (best_dx == 4'd0) ? 4'd0 : best_dx - 4'd1;
    wire [3:0] nb_xp = (best_dx == 4'd4) ? 4'd4 : best_dx + 4'd1;
    function [49:0] cost_row;
        input [249:0] table_costs;
        input [2:0] row;
        case (row)
            3'd0:    cost_row = table_costs[49:0];
            3'd1:    cost_row = table_costs[99:50];
            3'd2:    cost_row = table_costs[149:100];
            3'd3:    cost_row = table_costs[199:150];
            default: cost_row = table_costs[249:200];
        endcase
    endfunction

    function [9:0] cost_col;
        input [49:0] row_costs;
        input [3:0] col;
        case (col)
            4'd0:    cost_col = row_costs[9:0];
            4'd1:    cost_col = row_costs[19:10];
            4'd2:    cost_col = row_costs[29:20];
            4'd3:    cost_col = row_costs[39:30];
            default: cost_col = row_costs[49:40];
        endcase
    endfunction

    // The winner's own entry is the best cost. Its row gives the
    // horizontal neighbours and its column the vertical ones.
    wire [49:0] winner_row = cost_row(costs, best_dy);
    wire [49:0] winner_col;
    genvar wc;

    generate
        for (wc = 0; wc < 5; wc = wc + 1) begin : winner_column
            assign winner_col[10*wc +: 10] = cost_col(costs[50*wc +: 50], best_dx);
        end
    endgenerate

    wire [9:0] cost_c  = best_cost;
    wire [9:0] cost_xm = cost_col(winner_row, nb_xm);
    wire [9:0] cost_xp = cost_col(winner_row, nb_xp);
    wire [9:0] cost_ym = cost_col(winner_col, {1'b0, nb_ym});
    wire [9:0] cost_yp = cost_col(winner_col, {1'b0, nb_yp});

    // Second best, two level-0 costs a cycle
    // Row, column and closeness of small indices, as constant tables
    wire [95:0] index_rows;
    wire [95:0] index_cols;
    wire [63:0] close_pairs;
    genvar iv;

    generate
        for (iv = 0; iv < 32; iv = iv + 1) begin : index_table
            localparam integer ROW = iv / 5;
            localparam integer COL = iv % 5;
            assign index_rows[3*iv +: 3] = ROW[2:0];
            assign index_cols[3*iv +: 3] = COL[2:0];
        end
        for (iv = 0; iv < 64; iv = iv + 1) begin : close_table
            localparam integer A = iv / 8;
            localparam integer B = iv % 8;
            assign close_pairs[iv] = A - B <= 1 && B - A <= 1;
        end
    endgenerate

    function far_from_winner;
        input [4:0] index;
        input [2:0] winner_x;
        input [2:0] winner_y;
        input [95:0] rows;
        input [95:0] cols;
        input [63:0] close;
        begin
            far_from_winner = index < 5'd25 && !(close[{cols[3*index +: 3], winner_x}]
                                                 && close[{rows[3*index +: 3], winner_y}]);
        end
    endfunction

    wire [4:0] scan_even = {scan[3:0], 1'b0};
    wire [4:0] scan_odd = {scan[3:0], 1'b1};
    wire [9:0] scan_cost_even = scan_costs[10*scan_even +: 10];
    wire [9:0] scan_cost_odd = (scan_odd < 5'd25) ? scan_costs[10*scan_odd +: 10] : 10'h3FF;
    wire       scan_far_even = far_from_winner(scan_even, win_x, win_y, index_rows, index_cols, close_pairs);
    wire       scan_far_odd = far_from_winner(scan_odd, win_x, win_y, index_rows, index_cols, close_pairs);
    wire [9:0] scan_pick_even = scan_far_even ? scan_cost_even : 10'h3FF;
    wire [9:0] scan_pick_odd = scan_far_odd ? scan_cost_odd : 10'h3FF;
    wire [9:0] scan_cost = (scan_pick_odd < scan_pick_even) ? scan_pick_odd : scan_pick_even;

    // Refined position
    wire signed [19:0] disp_x_next = {d0_x[15], d0_x, 3'b000} + {{16{step_x[3]}}, step_x};
    wire signed [19:0] disp_y_next = {d0_y[15], d0_y, 3'b000} + {{16{step_y[3]}}, step_y};
    wire signed [19:0] round_x = pos_x + 20'sd4;
    wire signed [19:0] round_y = pos_y + 20'sd4;
    wire signed [15:0] tex_row_next = r0_y + d0_y - int_y[15:0] + 16'sd2;
    wire signed [15:0] tex_col_next = r0_x + d0_x - int_x[15:0] + 16'sd2;
    wire [14:0] best_unique_product = {5'd0, second} * {10'd0, unique_ratio};

    // Pass set-up helpers
    wire signed [15:0] level_high = level_w(level) - 16'sd1;
    wire signed [15:0] word_base = (level == 2'd0) ? $signed({5'd0, band_ws, 2'd0}) : $signed({6'd0, band_ws, 1'd0});

    wire signed [15:0] land_x = r0_x + back_step_x_d;
    wire signed [15:0] land_y = r0_y + back_step_y_d;
    reg  signed [19:0] trip_base_x, trip_base_y;
    reg  [22:0] terms_x, terms_y;
    wire signed [19:0] trip_x = trip_base_x + {{16{back_sub_x[3]}}, back_sub_x};
    wire signed [19:0] trip_y = trip_base_y + {{16{back_sub_y[3]}}, back_sub_y};

    // The first column is clamped here rather than at pass_go, because the
    // read address of every array row follows it in that cycle.
    function [4:0] first_column;
        input signed [15:0] x0;
        input signed [15:0] xhigh;
        input signed [15:0] xbase;
        reg   signed [15:0] index;
        begin
            index = clamp(x0 - xbase, 16'sd0 - xbase, xhigh - xbase);
            first_column = index[4:0];
        end
    endfunction

    task start_pass;
        input [1:0] src;
        input [1:0] mode;
        input signed [15:0] x0;
        input [4:0] cols;
        input signed [15:0] xhigh;
        input signed [15:0] xbase;
        input signed [15:0] y0;
        input [2:0] dy0;
        input [2:0] lanes;
        input [4:0] capture;
        begin
            pass_go <= 1'b1;
            pass_src <= src;
            pass_mode <= mode;
            pass_x0 <= x0;
            pass_cols <= cols;
            pass_xhigh <= xhigh;
            pass_xbase <= xbase;
            pass_first <= first_column(x0, xhigh, xbase);
            pass_y0 <= y0;
            pass_dy0 <= dy0;
            pass_lanes <= lanes;
            pass_capture <= capture;
        end
    endtask

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state <= P_IDLE;
            level <= 2'd3;
            slot <= 11'd0;
            start_x <= 14'd0;
            start_y <= 13'd0;
            key <= 7'd0;
            seq <= 8'd0;
            abs0 <= 20'd0;
            texture_min <= 16'd0;
            unique_ratio <= 5'd0;
            path_cost_max <= 12'd0;
            path_cost <= 12'd0;
            path_over <= 1'b0;
            parity <= 1'b0;
            proc_base <= 28'd0;
            r0_x <= 16'sd0;
            r0_y <= 16'sd0;
            ref_xs <= 64'd0;
            ref_ys <= 48'd0;
            centre_x <= 16'sd0;
            centre_y <= 16'sd0;
            near_c <= 10'd0;
            terms_x <= 23'd0;
            terms_y <= 23'd0;
            trip_base_x <= 20'sd0;
            trip_base_y <= 20'sd0;
            near_xm <= 10'd0;
            near_xp <= 10'd0;
            near_ym <= 10'd0;
            near_yp <= 10'd0;
            step_x <= 4'sd0;
            step_y <= 4'sd0;
            d0_x <= 16'sd0;
            d0_y <= 16'sd0;
            disp_x <= 20'sd0;
            disp_y <= 20'sd0;
            pos_x <= 20'sd0;
            pos_y <= 20'sd0;
            int_x <= 17'sd0;
            int_y <= 17'sd0;
            search_border <= 1'b0;
            status <= ST_TRACKED;
            overwrite <= 1'b0;
            best0 <= 10'd0;
            second <= 10'h3FF;
            scan <= 5'd0;
            scan_busy <= 1'b0;
            scan_pair_valid <= 1'b0;
            scan_pair <= 10'h3FF;
            scan_costs <= 250'd0;
            win_x <= 3'd0;
            win_y <= 3'd0;
            forward_wait <= 1'b0;
            comb_seen <= 1'b0;
            forward_status <= ST_TRACKED;
            band_hold <= 1'b0;
            job_half <= 1'b0;
            job_err <= 1'b0;
            half_held <= 1'b0;
            back_border <= 1'b0;
            back_step_x_d <= 16'sd0;
            back_step_y_d <= 16'sd0;
            back_sub_x <= 4'sd0;
            back_sub_y <= 4'sd0;
            cycles <= 10'd0;
            counting <= 1'b0;
            band_start <= 1'b0;
            band_start_level <= 2'd0;
            band_centre_x <= 16'sd0;
            band_centre_y <= 16'sd0;
            ref_start <= 1'b0;
            ref_start_part <= 2'd0;
            ref_start_half <= 1'b0;
            ref_part <= 3'd4;
            preloaded <= 1'b0;
            ref_used <= 3'd0;
            pass_go <= 1'b0;
            pass_src <= SRC_REF;
            pass_mode <= MODE_REF;
            pass_x0 <= 16'sd0;
            pass_cols <= 5'd0;
            pass_xhigh <= 16'sd0;
            pass_xbase <= 16'sd0;
            pass_first <= 5'd0;
            pass_y0 <= 16'sd0;
            pass_dy0 <= 3'd0;
            pass_lanes <= 3'd0;
            pass_capture <= 5'd0;
            pass_tex_row <= 2'd0;
            pass_tex_col <= 5'd0;
            best_clear <= 1'b0;
            tex_clear <= 1'b0;
            write_start <= 1'b0;
            write_start_addr <= 24'd0;
            res_valid <= 1'b0;
            res_slot <= 11'd0;
            res_status <= 4'd0;
            res_cx <= 14'd0;
            res_cy <= 13'd0;
            res_dx <= 16'd0;
            res_dy <= 16'd0;
            res_ix <= 11'd0;
            res_iy <= 10'd0;
            res_cost <= 10'd0;
            res_cycles <= 10'd0;
        end else begin
            pass_go <= 1'b0;
            band_start <= 1'b0;
            ref_start <= 1'b0;
            best_clear <= 1'b0;
            tex_clear <= 1'b0;
            write_start <= 1'b0;

            if (counting && cycles != 10'h3FF)
                cycles <= cycles + 10'd1;

            // Load this job's parts as their slots come free, then level 3
            // of the next job once level 1 has been used
            if (!ref_start && !ref_load_busy && !ref_have && !draining && !abort) begin
                if (ref_part != 3'd4 && (!ref_part[1] || (ref_part[0] ? ref_used[1] : ref_used[2]))) begin
                    ref_start <= 1'b1;
                    ref_start_half <= job_half;
                    ref_start_part <= ref_part[1:0];
                    ref_part <= ref_part + 3'd1;
                end else if (ref_part == 3'd4 && ref_used[0] && !preloaded && state != P_IDLE
                             && entry_valid[proc_sel] && entry_ready[proc_sel]) begin
                    preloaded <= 1'b1;
                    ref_start <= 1'b1;
                    ref_start_half <= proc_sel;
                    ref_start_part <= 2'd0;
                end
            end

            if (band_finish && band_level == 2'd0)
                overwrite <= overwrite_now;

            // Buffer half free once the patch part is in its slot
            if ((ref_done && ref_load_part == 2'd3 && ref_load_half == job_half) || drain_done)
                half_held <= 1'b0;

            // Forward gates once texture and second best are in; the patch
            // goes out now, while the backward check runs
            if (comb_done)
                comb_seen <= 1'b1;
            if (forward_wait && (comb_seen || comb_done) && !scan_busy && !scan_pair_valid && wstate == W_IDLE
                && write_open != 2'd3) begin
                forward_wait <= 1'b0;
                if (tex_energy < texture_min)
                    forward_status <= ST_LOW_TEXTURE;
                else if ({1'b0, best0, 4'd0} > best_unique_product || path_over)
                    forward_status <= ST_NOT_UNIQUE;
                else begin
                    forward_status <= ST_TRACKED;
                    if (!overwrite && !job_err) begin
                        write_start <= 1'b1;
                        write_start_addr <= CAM_BASE + (parity ? 24'h080000 : 24'h000000)
                                          + 24'h100000 + {5'd0, slot, 8'd0};
                    end
                end
            end

            // Second best, from the smaller of each pair
            scan_pair_valid <= scan_busy;
            scan_pair <= scan_cost;
            if (scan_pair_valid && scan_pair < second)
                second <= scan_pair;
            if (scan_busy) begin
                if (scan == 5'd12)
                    scan_busy <= 1'b0;
                else
                    scan <= scan + 5'd1;
            end

            case (state)
                P_IDLE:
                    if (entry_valid[proc_sel] && entry_ready[proc_sel] && !draining && !abort)
                        state <= P_GEOM;

                P_GEOM: begin
                    job_half <= proc_sel;
                    job_err <= entry_err[proc_sel];
                    half_held <= 1'b1;
                    slot <= proc_job[F_SLOT +: 11];
                    start_x <= proc_job[F_SX +: 14];
                    start_y <= proc_job[F_SY +: 13];
                    key <= proc_job[F_KEY +: 7];
                    seq <= proc_job[F_SEQ +: 8];
                    abs0 <= proc_job[F_ABS0 +: 20];
                    texture_min <= proc_job[F_TEX +: 16];
                    unique_ratio <= proc_job[F_UNQ +: 5];
                    path_cost_max <= proc_job[F_PATH +: 12];
                    path_cost <= 12'd0;
                    parity <= proc_job[F_PAR];
                    proc_base <= proc_job[F_BASE +: 28];
                    r0_x <= $signed({4'd0, proc_r0x});
                    r0_y <= $signed({4'd0, proc_r0y});
                    ref_xs <= {level_ref(proc_r0x, 2'd3), level_ref(proc_r0x, 2'd2), level_ref(proc_r0x, 2'd1), 16'd0};
                    ref_ys <= {level_ref(proc_r0y, 2'd3), level_ref(proc_r0y, 2'd2), level_ref(proc_r0y, 2'd1)};
                    centre_x <= proc_p3x;
                    centre_y <= proc_p3y;
                    level <= 2'd3;
                    overwrite <= 1'b0;
                    cycles <= 10'd0;
                    counting <= 1'b0;
                    // The level-3 reference may already be in from the last job's tail
                    ref_part <= preloaded ? 3'd1 : 3'd0;
                    preloaded <= 1'b0;
                    ref_used <= 3'd0;
                    band_start <= 1'b1;
                    band_hold <= 1'b1;
                    band_start_level <= 2'd3;
                    band_centre_x <= $signed(level_ref(proc_r0x, 2'd3)) + proc_p3x;
                    band_centre_y <= $signed(level_ref(proc_r0y, 2'd3)) + proc_p3y;
                    state <= P_REF;
                end

                // Reference census of the level from the buffer
                P_REF:
                    if (ref_slot_ok && !stream_busy) begin
                        if (level == 2'd0)
                            start_pass(SRC_REF, MODE_REF, 16'sd2, 5'd9, 16'sd15, 16'sd0, 16'sd0,
                                       3'd0, 3'd0, 5'd8);
                        else
                            start_pass(SRC_REF, MODE_REF, ref_x_level - 16'sd4, 5'd9, level_high,
                                       ref_x_start, -16'sd2, 3'd0, 3'd0, 5'd8);
                        state <= P_REF_WAIT;
                    end

                // The reference is captured two cycles after its last column,
                // well before the next pass reaches the lanes
                P_REF_WAIT:
                    if (!issue_busy) begin
                        // The slot of this level may now take the next part
                        if (level != 2'd0)
                            ref_used[level - 2'd1] <= 1'b1;
                        state <= (level == 2'd3) ? P_DISPATCH : P_CAND;
                    end

                P_DISPATCH:
                    if (rows_ok) begin
                        band_hold <= 1'b0;
                        counting <= 1'b1;
                        state <= P_CAND;
                    end

                // Candidate search of the level, three rows a pass
                P_CAND:
                    if (!band_start && (!band_busy || band_step == 3'd5) && !stream_busy) begin
                        best_clear <= 1'b1;
                        case (level)
                            2'd3: start_pass(SRC_COARSE, MODE_CAND, band_centre_x - 16'sd8, 5'd17, level_high,
                                             word_base, band_centre_y - 16'sd5, 3'd0, 3'b111, 5'd0);
                            2'd0: start_pass(SRC_FINE, MODE_CAND, band_centre_x - 16'sd6, 5'd13, level_high,
                                             word_base, band_centre_y - 16'sd6, 3'd0, 3'b111, 5'd0);
                            default: start_pass(SRC_COARSE, MODE_CAND, band_centre_x - 16'sd6, 5'd13, level_high,
                                                word_base, band_centre_y - 16'sd5, 3'd0, 3'b111, 5'd0);
                        endcase
                        state <= P_CAND_WAIT;
                    end

                // The second level-0 pass follows the first without a gap
                P_CAND_WAIT:
                    if (level == 2'd0 ? !issue_busy : !stream_busy) begin
                        if (level == 2'd0) begin
                            start_pass(SRC_FINE, MODE_CAND, band_centre_x - 16'sd6, 5'd13, level_high,
                                       word_base, band_centre_y - 16'sd3, 3'd3, 3'b011, 5'd0);
                            state <= P_FINE2_WAIT;
                        end else begin
                            // Next centre is twice the winner
                            path_cost <= path_cost + {2'd0, best_cost};
                            band_start <= 1'b1;
                            band_start_level <= level - 2'd1;
                            if (level == 2'd3) begin
                                centre_x <= 16'sd2 * (centre_x + $signed({12'd0, best_dx}) - 16'sd4);
                                centre_y <= 16'sd2 * (centre_y + $signed({13'd0, best_dy}) - 16'sd1);
                                band_centre_x <= $signed(ref_xs[32 +: 16]) + 16'sd2 * (centre_x + $signed({12'd0, best_dx}) - 16'sd4);
                                band_centre_y <= $signed(ref_ys[32 +: 16]) + 16'sd2 * (centre_y + $signed({13'd0, best_dy}) - 16'sd1);
                            end else begin
                                centre_x <= 16'sd2 * (centre_x + $signed({12'd0, best_dx}) - 16'sd2);
                                centre_y <= 16'sd2 * (centre_y + $signed({13'd0, best_dy}) - 16'sd1);
                                band_centre_x <= ((level == 2'd2) ? $signed(ref_xs[16 +: 16]) : r0_x)
                                               + 16'sd2 * (centre_x + $signed({12'd0, best_dx}) - 16'sd2);
                                band_centre_y <= ((level == 2'd2) ? $signed(ref_ys[16 +: 16]) : r0_y)
                                               + 16'sd2 * (centre_y + $signed({13'd0, best_dy}) - 16'sd1);
                            end
                            level <= level - 2'd1;
                            state <= P_REF;
                        end
                    end

                P_FINE2_WAIT:
                    if (!stream_busy) begin
                        d0_x <= centre_x + $signed({12'd0, best_dx}) - 16'sd2;
                        d0_y <= centre_y + $signed({13'd0, best_dy}) - 16'sd2;
                        near_c <= cost_c;
                        near_xm <= cost_xm;
                        near_xp <= cost_xp;
                        near_ym <= cost_ym;
                        near_yp <= cost_yp;
                        search_border <= best_dx == 4'd0 || best_dx == 4'd4 || best_dy == 3'd0 || best_dy == 3'd4;
                        best0 <= best_cost;
                        path_cost <= path_cost + {2'd0, best_cost};
                        second <= 10'h3FF;
                        scan <= 5'd0;
                        scan_busy <= 1'b1;
                        scan_costs <= costs;
                        win_x <= best_dx[2:0];
                        win_y <= best_dy;
                        state <= P_PARA;
                    end

                P_PARA: begin
                    terms_x <= parabola_terms(near_xm, near_c, near_xp);
                    terms_y <= parabola_terms(near_ym, near_c, near_yp);
                    // Path cost compared here, so the forward gate decodes one flag
                    path_over <= path_cost > path_cost_max;
                    state <= P_PARA2;
                end

                P_PARA2: begin
                    step_x <= parabola_step(terms_x);
                    step_y <= parabola_step(terms_y);
                    state <= P_SUB;
                end

                P_SUB: begin
                    disp_x <= disp_x_next;
                    disp_y <= disp_y_next;
                    pos_x <= $signed({6'd0, start_x}) + disp_x_next;
                    pos_y <= $signed({7'd0, start_y}) + disp_y_next;
                    state <= P_SUB2;
                end

                P_SUB2: begin
                    int_x <= round_x[19:3];
                    int_y <= round_y[19:3];
                    state <= P_GATE;
                end

                P_GATE: begin
                    if (search_border) begin
                        status <= ST_SEARCH_BORDER;
                        state <= P_WRITE_WAIT;
                    end else if (int_x < 17'sd8 || int_x > X_HIGH || int_y < 17'sd8 || int_y > Y_HIGH) begin
                        status <= ST_IMAGE_EDGE;
                        state <= P_WRITE_WAIT;
                    end else if (wstate == W_IDLE) begin
                        // Patch, backward reference and texture in one pass
                        // around C. It waits for the last job's patch beats,
                        // because the pass overwrites the patch register.
                        tex_clear <= 1'b1;
                        pass_tex_row <= tex_row_next[1:0];
                        pass_tex_col <= tex_col_next[4:0];
                        start_pass(SRC_FINE, MODE_COMB, int_x[15:0] - 16'sd6, 5'd13, level_high,
                                   word_base, int_y[15:0] - 16'sd6, 3'd0, 3'd0, 5'd10);
                        forward_wait <= 1'b1;
                        comb_seen <= 1'b0;
                        state <= P_COMB_WAIT;
                    end
                end

                // Backward passes start behind the combined pass; the backward
                // reference is captured before their first column reaches the lanes.
                P_COMB_WAIT:
                    if (!issue_busy) begin
                        best_clear <= 1'b1;
                        start_pass(SRC_REF, MODE_CAND, 16'sd0, 5'd13, 16'sd15, 16'sd0, 16'sd0,
                                   3'd0, 3'b111, 5'd0);
                        state <= P_BACK1_WAIT;
                    end

                P_BACK1_WAIT:
                    if (!issue_busy) begin
                        start_pass(SRC_REF, MODE_CAND, 16'sd0, 5'd13, 16'sd15, 16'sd0, 16'sd3,
                                   3'd3, 3'b011, 5'd0);
                        state <= P_BACK2_WAIT;
                    end

                P_BACK2_WAIT: begin
                    if (!stream_busy && !forward_wait) begin
                        back_border <= best_dx == 4'd0 || best_dx == 4'd4 || best_dy == 3'd0 || best_dy == 3'd4;
                        back_step_x_d <= $signed({12'd0, best_dx}) - 16'sd2;
                        back_step_y_d <= $signed({13'd0, best_dy}) - 16'sd2;
                        near_c <= cost_c;
                        near_xm <= cost_xm;
                        near_xp <= cost_xp;
                        near_ym <= cost_ym;
                        near_yp <= cost_yp;
                        state <= P_BPARA;
                    end
                end

                P_BPARA: begin
                    terms_x <= parabola_terms(near_xm, near_c, near_xp);
                    terms_y <= parabola_terms(near_ym, near_c, near_yp);
                    // Offset by 4, so the gate below is one unsigned range check
                    trip_base_x <= disp_x + {land_x[15], land_x, 3'b100} - {int_x, 3'b000};
                    trip_base_y <= disp_y + {land_y[15], land_y, 3'b100} - {int_y, 3'b000};
                    state <= P_BPARA2;
                end

                P_BPARA2: begin
                    back_sub_x <= parabola_step(terms_x);
                    back_sub_y <= parabola_step(terms_y);
                    state <= P_BSUB;
                end

                P_BSUB: begin
                    if (forward_status != ST_TRACKED)
                        status <= forward_status;
                    else if (back_border)
                        status <= ST_BACK_BORDER;
                    else if (trip_x[19:4] != 16'd0 || trip_x[3:0] > 4'd8 || trip_y[19:4] != 16'd0 || trip_y[3:0] > 4'd8)
                        status <= ST_BACK_MISMATCH;
                    else
                        status <= ST_TRACKED;
                    state <= P_WRITE_WAIT;
                end

                // Result out and the next job started. The patch beats may
                // still be on their way, because only the next combined pass
                // overwrites the patch, and a write error aborts the frame.
                P_WRITE_WAIT:
                    if (!res_valid && !write_start) begin
                        res_valid <= 1'b1;
                        if (job_err)
                            res_status <= ST_MEMORY_ERROR;
                        else if (overwrite)
                            res_status <= ST_BAND_OVERWRITE;
                        else
                            res_status <= status;
                        res_slot <= slot;
                        res_cx <= pos_x[13:0];
                        res_cy <= pos_y[12:0];
                        res_dx <= disp_x[15:0];
                        res_dy <= disp_y[15:0];
                        res_ix <= int_x[10:0];
                        res_iy <= int_y[9:0];
                        res_cost <= best0;
                        res_cycles <= cycles;
                        counting <= 1'b0;
                        ref_used <= 3'd0;
                        state <= P_IDLE;
                    end

                default:
                    if (!stream_busy && wstate == W_IDLE && !ref_load_busy && !ref_have && !ref_start && !band_busy)
                        state <= P_IDLE;
            endcase

            if (res_valid && res_ready)
                res_valid <= 1'b0;

            // Abort drops the jobs in hand and the held result; a write
            // finishes on its own
            if (abort)
                res_valid <= 1'b0;
            if (abort && state != P_IDLE) begin
                counting <= 1'b0;
                scan_busy <= 1'b0;
                forward_wait <= 1'b0;
                band_hold <= 1'b0;
                state <= P_DRAIN;
            end
            if (abort) begin
                preloaded <= 1'b0;
                ref_part <= 3'd4;
                ref_used <= 3'd0;
            end
        end


    //------------------------------------------------------------------
    // Idle and drain
    //------------------------------------------------------------------

    // A drain also waits for the reference loader, so no slot tag is set
    // after the tags are cleared
    wire quiet = wstate == W_IDLE && write_open == 2'd0 && !mc_req_valid && read_pending == 9'd0 && !fetch_busy
               && !fetch_start && !ref_start && !ref_load_busy && !ref_have;
    assign drain_done = draining && state == P_IDLE && quiet && !abort;
    assign eng_idle = !draining && state == P_IDLE && quiet && entry_valid == 2'b00 && !res_valid;

    /* verilator lint_on UNUSEDSIGNAL */

endmodule
