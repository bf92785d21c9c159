// Track table of one camera: slot state, stripe sort and admission, dispatch,
// results, seed selection and the list writer.
// At each frame start we sort the active slots by stripe key with a counting
// sort, offer the admitted ones to the engine in (key, slot) order and write one
// record per slot as its result returns, then seed new tracks into free slots
// and close the list with its header. An aborted frame instead lists every
// track active at its start and leaves the table empty.
module trk_table #(
    parameter FRAME_W     = 1280,
    parameter FRAME_H     = 720,
    parameter MAX_TRACKS  = 1126,
    parameter ADMIT_LIMIT = 19,
    parameter CAMERA      = 0,
    parameter [23:0] CAMERA_BASE = 24'h000000
) (
    input             clk,
    input             rst_n,

    // frame status
    input             frm_start,
    input      [7:0]  frm_seq,
    input      [27:0] frm_base,
    input      [19:0] frm_abs0,
    input             frm_end,
    input             frm_mem_done,
    input             frm_overrun,
    input             frm_abort,
    output            frm_par,
    output reg [30:0] frm_harris_min,

    // register settings, sampled at frm_start
    input             cfg_enable,
    input      [15:0] cfg_texture_min,
    input      [4:0]  cfg_unique,
    input      [30:0] cfg_harris_min,
    input      [11:0] cfg_path_cost_max,

    // candidate table
    output            cand_rd_en,
    output     [10:0] cand_rd_cell,
    input      [18:0] cand_rd_data,
    output reg        cand_release,

    // engine jobs
    output reg        job_valid,
    input             job_ready,
    output reg [10:0] job_slot,
    output reg [13:0] job_sx,
    output reg [12:0] job_sy,
    output reg [15:0] job_vx,
    output reg [15:0] job_vy,
    output reg        job_new,
    output reg [6:0]  job_key,
    output     [7:0]  job_seq,
    output            job_par,
    output     [27:0] job_base,
    output     [19:0] job_abs0,
    output     [15:0] job_texture_min,
    output     [4:0]  job_unique,
    output     [11:0] job_path_cost_max,

    // engine results
    input             res_valid,
    output reg        res_ready,
    // The slot of a result follows from the order, and a kept displacement
    // always fits 15 bits across and 14 down.
    /* verilator lint_off UNUSEDSIGNAL */
    input      [10:0] res_slot,
    input      [3:0]  res_status,
    input      [13:0] res_cx,
    input      [12:0] res_cy,
    input      [15:0] res_dx,
    input      [15:0] res_dy,
    /* verilator lint_on UNUSEDSIGNAL */
    input      [10:0] res_ix,
    input      [9:0]  res_iy,
    input      [9:0]  res_cost,
    output reg        eng_abort,
    input             eng_idle,

    // list writer memory client
    output            mc_req_valid,
    input             mc_req_ready,
    output            mc_req_write,
    output     [23:0] mc_req_addr,
    output     [4:0]  mc_req_len,
    output            mc_wvalid,
    input             mc_wready,
    output     [63:0] mc_wdata,
    output            mc_wlast,
    input             mc_wdone,
    input             mc_werr,
    input             mem_err,

    // registers and events
    input             list_lock,
    input             list_ack,
    input      [2:0]  list_command,
    output     [15:0] list_state,
    output     [17:0] last_list,
    output reg [31:0] frame_count,
    output reg [11:0] active_tracks,
    output reg [31:0] overloads,
    output reg [31:0] overwrites,
    output reg [31:0] losses,
    output reg        list_event,
    output reg [15:0] list_event_frame,
    output reg [1:0]  list_event_slot,
    output reg [11:0] list_event_count,
    output reg [3:0]  list_event_flags,
    output            idle
);

    // Sizes
    localparam CELL_COLS  = FRAME_W / 32;
    localparam KEY_MAX    = FRAME_H / 8 - 1;
    localparam OCC_BASE   = 11'd1536;
    localparam COUNT_BASE = 11'd1792;
    localparam SLOT_W     = 71;
    // Sized copies; MAX_TRACKS is at most 1536 and ADMIT_LIMIT below 31
    /* verilator lint_off WIDTHTRUNC */
    localparam [11:0] TRACKS = MAX_TRACKS;
    localparam [10:0] LAST_SLOT = MAX_TRACKS - 1;
    localparam [10:0] LAST_KEY = 1792 + KEY_MAX;
    localparam signed [10:0] KEY_TOP = KEY_MAX;
    localparam [4:0]  LIMIT = ADMIT_LIMIT;
    /* verilator lint_on WIDTHTRUNC */

    // Slot word fields
    localparam SX_LSB = 0;
    localparam SY_LSB = 14;
    localparam VX_LSB = 27;
    localparam VY_LSB = 42;
    localparam AGE_LSB = 56;
    localparam ACTIVE_BIT = 67;
    localparam CHANGE_LSB = 68;

    // Change codes, what the current frame did to a slot. With them an abort
    // can rebuild the state at the frame start from the updated word. A seed
    // in a slot freed by the same frame keeps the old position in the V field
    // and the old age in the age field, because a new track has zero there.
    localparam [2:0] CH_NONE   = 3'd0;
    localparam [2:0] CH_STEP   = 3'd1;
    localparam [2:0] CH_HELD   = 3'd2;
    localparam [2:0] CH_FREED  = 3'd3;
    localparam [2:0] CH_NEW    = 3'd4;
    localparam [2:0] CH_RESEED = 3'd5;

    // Status codes
    localparam [3:0] ST_TRACKED   = 4'd0;
    localparam [3:0] ST_OVERLOAD  = 4'd8;
    localparam [3:0] ST_LINK_LOST = 4'd9;
    localparam [3:0] ST_OVERWRITE = 4'd10;
    localparam [3:0] ST_MEMORY    = 4'd11;

    // Main states
    localparam [4:0] S_INIT        = 5'd0;
    localparam [4:0] S_IDLE        = 5'd1;
    localparam [4:0] S_SORT_CLEAR  = 5'd2;
    localparam [4:0] S_SORT_COUNT  = 5'd3;
    localparam [4:0] S_SORT_PREFIX = 5'd4;
    localparam [4:0] S_SORT_PLACE  = 5'd5;
    localparam [4:0] S_RUN         = 5'd6;
    localparam [4:0] S_SEED_WAIT   = 5'd7;
    localparam [4:0] S_SEED        = 5'd8;
    localparam [4:0] S_FLUSH       = 5'd12;
    localparam [4:0] S_HEADER      = 5'd13;
    localparam [4:0] S_ABORT       = 5'd14;
    localparam [4:0] S_ABORT_WAIT  = 5'd15;
    localparam [4:0] S_ABORT_LIST  = 5'd16;
    localparam [4:0] S_CLOSE       = 5'd17;

    // Stripe key of a track. The two roundings of r3 = ((S.y + 4) >> 3 + 4) >> 3
    // fold into one, (S.y + 36) >> 6, which saves an adder on the sort's path.
    /* verilator lint_off UNUSEDSIGNAL */
    function [6:0] stripe_key;
        input [12:0] sy;
        input [13:0] vy;
        reg [13:0] r3_sum;
        reg [14:0] p3_sum;
        reg signed [10:0] k;
        begin
            r3_sum = {1'b0, sy} + 14'd36;
            p3_sum = {vy[13], vy} + 15'd32;
            k = $signed({3'b000, r3_sum[13:6]}) + $signed({{2{p3_sum[14]}}, p3_sum[14:6]});
            if (k < 0)
                stripe_key = 7'd0;
            else if (k > KEY_TOP)
                stripe_key = KEY_TOP[6:0];
            else
                stripe_key = k[6:0];
        end
    endfunction

    // Grid cell of an integer position
    function [10:0] cell_of;
        input [10:0] x;
        input [9:0]  y;
        reg [13:0] row;
        begin
            row = ({7'd0, y[9:3]} * 14'd43) >> 7;
            cell_of = row[10:0] * CELL_COLS[10:0] + {5'd0, x[10:5]};
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // ------------------------------------------------------------------
    // Frame and event queue

    // Each entry is a frame from the pyramid or a loss or memory error that
    // arrived between frames. Entries are processed in order and released in
    // order once the pyramid is done with their candidate buffer.
    reg [3:0]  q_frame;
    reg [3:0]  q_enabled;
    reg [3:0]  q_link;
    reg [3:0]  q_memory;
    reg [3:0]  q_pyr_done;
    reg [3:0]  q_mem_done;
    reg [3:0]  q_overrun;
    reg [7:0]  q_seq      [0:3];
    reg [27:0] q_base     [0:3];
    reg [19:0] q_abs0     [0:3];
    reg [15:0] q_texture  [0:3];
    reg [4:0]  q_unique   [0:3];
    reg [11:0] q_path     [0:3];
    reg [2:0]  q_head;
    reg [2:0]  q_proc;
    reg [2:0]  q_tail;
    reg [1:0]  cur;
    reg        rx_open;
    reg [1:0]  rx_entry;
    reg        rx_capture;
    reg [15:0] next_number;
    reg        rx_par;

    reg [4:0]  state;
    reg        pre_header;

    wire q_full = (q_tail - q_head) == 3'd4;

    // Oldest frame still waiting for the pyramid to finish with its buffer
    reg        done_found;
    reg [1:0]  done_entry;
    // First entry still to write its header that will produce a list and has
    // no abort cause, and whether a memory abort is among those entries
    reg        err_found;
    reg [1:0]  err_entry;
    reg        memory_found;
    reg [2:0]  scan;
    integer    n;
    integer    m;

    wire       busy_cur = state != S_INIT && state != S_IDLE;
    wire       cur_open = busy_cur && pre_header;
    wire [2:0] q_open   = q_proc + {2'd0, busy_cur && !pre_header};

    always @(*) begin
        done_found = 1'b0;
        done_entry = 2'd0;
        err_found = 1'b0;
        err_entry = 2'd0;
        memory_found = 1'b0;
        for (n = 0; n < 4; n = n + 1) begin
            scan = q_head + n[2:0];
            if (scan != q_tail && !done_found && q_frame[scan[1:0]] &&
                !q_pyr_done[scan[1:0]]) begin
                done_found = 1'b1;
                done_entry = scan[1:0];
            end
        end
        for (n = 0; n < 4; n = n + 1) begin
            scan = q_open + n[2:0];
            if ((q_tail - q_open) > n[2:0]) begin
                if (!err_found && (!q_frame[scan[1:0]] || q_enabled[scan[1:0]]) &&
                    !q_link[scan[1:0]] && !q_memory[scan[1:0]]) begin
                    err_found = 1'b1;
                    err_entry = scan[1:0];
                end
                if (q_memory[scan[1:0]])
                    memory_found = 1'b1;
            end
        end
    end

    // Error and loss routing
    // An error or a between-frames loss that cannot get an entry in this
    // cycle is held, so that neither is ever dropped. An enabled frame that
    // starts in that cycle takes the cause on itself.
    reg        err_held;
    reg        loss_held;

    wire err_in     = mem_err || err_held;
    wire loss_in    = (frm_abort && !rx_open) || loss_held;
    wire err_to_cur = err_in && cur_open && !q_link[cur] && !q_memory[cur];
    wire err_to_q   = err_in && !cur_open && err_found;
    wire err_alone  = err_in && !cur_open && !err_found && !memory_found;
    wire start_new  = frm_start && !q_full;
    wire start_take = start_new && cfg_enable;
    wire cause_new  = !start_new && !q_full && (err_alone || loss_in);
    wire err_new    = cause_new && err_alone;
    wire loss_new   = cause_new && !err_alone;
    wire release_head = q_head != q_proc &&
                        (!q_frame[q_head[1:0]] || q_pyr_done[q_head[1:0]]);
    wire proc_step;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            q_frame <= 4'd0;
            q_enabled <= 4'd0;
            q_link <= 4'd0;
            q_memory <= 4'd0;
            q_pyr_done <= 4'd0;
            q_mem_done <= 4'd0;
            q_overrun <= 4'd0;
            q_head <= 3'd0;
            q_proc <= 3'd0;
            q_tail <= 3'd0;
            err_held <= 1'b0;
            loss_held <= 1'b0;
            rx_open <= 1'b0;
            rx_entry <= 2'd0;
            rx_capture <= 1'b0;
            next_number <= 16'd0;
            rx_par <= 1'b0;
            frm_harris_min <= 31'd0;
            cand_release <= 1'b0;
            for (m = 0; m < 4; m = m + 1) begin
                q_seq[m] <= 8'd0;
                q_base[m] <= 28'd0;
                q_abs0[m] <= 20'd0;
                q_texture[m] <= 16'd0;
                q_unique[m] <= 5'd0;
                q_path[m] <= 12'd0;
            end
        end else begin
            cand_release <= 1'b0;
            rx_capture <= 1'b0;

            // Ring positions of the new frame are read one cycle after its start
            if (rx_capture) begin
                q_seq[rx_entry] <= frm_seq;
                q_base[rx_entry] <= frm_base;
                q_abs0[rx_entry] <= frm_abs0;
            end

            if (frm_end)
                rx_open <= 1'b0;

            if (frm_mem_done && done_found) begin
                q_pyr_done[done_entry] <= 1'b1;
                q_mem_done[done_entry] <= 1'b1;
                q_overrun[done_entry] <= frm_overrun;
            end

            if (frm_abort && rx_open) begin
                rx_open <= 1'b0;
                q_pyr_done[rx_entry] <= 1'b1;
                if (!q_memory[rx_entry])
                    q_link[rx_entry] <= 1'b1;
            end

            if (err_to_cur)
                q_memory[cur] <= 1'b1;
            if (err_to_q)
                q_memory[err_entry] <= 1'b1;

            // New entries, at most one a cycle
            err_held <= err_alone && !start_take && !cause_new;
            loss_held <= loss_in && !start_take && !cause_new;

            if (start_new) begin
                q_frame[q_tail[1:0]] <= 1'b1;
                q_enabled[q_tail[1:0]] <= cfg_enable;
                q_link[q_tail[1:0]] <= start_take && loss_in && !err_alone;
                q_memory[q_tail[1:0]] <= start_take && err_alone;
                q_pyr_done[q_tail[1:0]] <= 1'b0;
                q_mem_done[q_tail[1:0]] <= 1'b0;
                q_overrun[q_tail[1:0]] <= 1'b0;
                q_texture[q_tail[1:0]] <= cfg_texture_min;
                q_unique[q_tail[1:0]] <= cfg_unique;
                q_path[q_tail[1:0]] <= cfg_path_cost_max;
                q_tail <= q_tail + 1'b1;
                rx_open <= 1'b1;
                rx_entry <= q_tail[1:0];
                rx_capture <= 1'b1;
                rx_par <= next_number[0];
                frm_harris_min <= cfg_harris_min;
                if (cfg_enable)
                    next_number <= next_number + 1'b1;
            end else if (err_new || loss_new) begin
                q_frame[q_tail[1:0]] <= 1'b0;
                q_enabled[q_tail[1:0]] <= 1'b1;
                q_link[q_tail[1:0]] <= loss_new;
                q_memory[q_tail[1:0]] <= err_new;
                q_pyr_done[q_tail[1:0]] <= 1'b1;
                q_mem_done[q_tail[1:0]] <= 1'b0;
                q_overrun[q_tail[1:0]] <= 1'b0;
                q_tail <= q_tail + 1'b1;
                next_number <= next_number + 1'b1;
            end

            if (proc_step)
                q_proc <= q_proc + 1'b1;

            // The pyramid frees the buffer of a frame that it cut itself
            if (release_head) begin
                q_head <= q_head + 1'b1;
                cand_release <= q_mem_done[q_head[1:0]];
            end
        end

    assign frm_par = frm_start ? next_number[0] : rx_par;

    assign job_seq         = q_seq[cur];
    assign job_base        = q_base[cur];
    assign job_abs0        = q_abs0[cur];
    assign job_texture_min = q_texture[cur];
    assign job_unique      = q_unique[cur];
    assign job_path_cost_max = q_path[cur];

    wire cur_abort = q_link[cur] || q_memory[cur];

    // ------------------------------------------------------------------
    // Memories

    reg               slot_rd_en;
    reg  [10:0]       slot_rd_addr;
    wire [SLOT_W-1:0] slot_rd_data;
    reg               slot_wr_en;
    reg  [10:0]       slot_wr_addr;
    reg  [SLOT_W-1:0] slot_wr_data;

    trk_table_slots #(
        .MAX_TRACKS(MAX_TRACKS),
        .DATA_W    (SLOT_W)
    ) u_slots (
        .clk    (clk),
        .rd_en  (slot_rd_en),
        .rd_addr(slot_rd_addr),
        .rd_data(slot_rd_data),
        .wr_en  (slot_wr_en),
        .wr_addr(slot_wr_addr),
        .wr_data(slot_wr_data)
    );

    // The order memory holds the sorted {key, slot} list from address 0, the
    // cell occupancy map from 1536 (16 cells a word) and the key counts (sort)
    // or the strength histogram (seeding) from 1792.
    reg         order_rd_en;
    reg  [10:0] order_rd_addr;
    wire [17:0] order_rd_data;
    reg         order_wr_en;
    reg  [10:0] order_wr_addr;
    reg  [17:0] order_wr_data;

    gen_ram_sdp #(
        .DATA_W(18),
        .ADDR_W(11)
    ) u_order (
        .clk    (clk),
        .wr_en  (order_wr_en),
        .wr_addr(order_wr_addr),
        .wr_data(order_wr_data),
        .rd_en  (order_rd_en),
        .rd_addr(order_rd_addr),
        .rd_data(order_rd_data)
    );

    // Records to the list writer
    reg         rec_valid;
    reg  [63:0] rec_data;
    wire        rec_ready;

    // ------------------------------------------------------------------
    // Seed selection

    reg         seed_start;
    reg         seed_cancel;
    reg         seed_port;     // high exactly while the state is S_SEED
    reg         stripe_clear;
    reg         kept_valid;
    reg  [6:0]  kept_key;
    wire        seed_done;
    wire [11:0] seeded;
    wire        seed_order_rd_en;
    wire [10:0] seed_order_rd_addr;
    wire        seed_order_wr_en;
    wire [10:0] seed_order_wr_addr;
    wire [17:0] seed_order_wr_data;
    wire        seed_slot_rd_en;
    wire [10:0] seed_slot_rd_addr;
    wire        seed_slot_wr_en;
    wire [10:0] seed_slot_wr_addr;
    wire [SLOT_W-1:0] seed_slot_wr_data;
    wire        seed_rec_valid;
    wire [63:0] seed_rec_data;
    wire [11:0] free_now;

    trk_table_seed #(
        .FRAME_W    (FRAME_W),
        .FRAME_H    (FRAME_H),
        .MAX_TRACKS (MAX_TRACKS),
        .ADMIT_LIMIT(ADMIT_LIMIT)
    ) u_seed (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (seed_start),
        .cancel       (seed_cancel),
        .free_slots   (free_now),
        .done         (seed_done),
        .seeded       (seeded),
        .stripe_clear (stripe_clear),
        .kept_valid   (kept_valid),
        .kept_key     (kept_key),
        .order_rd_en  (seed_order_rd_en),
        .order_rd_addr(seed_order_rd_addr),
        .order_rd_data(order_rd_data),
        .order_wr_en  (seed_order_wr_en),
        .order_wr_addr(seed_order_wr_addr),
        .order_wr_data(seed_order_wr_data),
        .cand_rd_en   (cand_rd_en),
        .cand_rd_cell (cand_rd_cell),
        .cand_rd_data (cand_rd_data),
        .slot_rd_en   (seed_slot_rd_en),
        .slot_rd_addr (seed_slot_rd_addr),
        .slot_rd_data (slot_rd_data),
        .slot_wr_en   (seed_slot_wr_en),
        .slot_wr_addr (seed_slot_wr_addr),
        .slot_wr_data (seed_slot_wr_data),
        .rec_valid    (seed_rec_valid),
        .rec_data     (seed_rec_data),
        .rec_ready    (rec_ready)
    );

    // ------------------------------------------------------------------
    // List writer and ring

    reg         list_begin;
    reg  [23:0] list_base;
    reg         list_discard;
    reg         writer_flush;
    reg         writer_drop;
    wire        writer_idle;
    reg         hdr_valid;
    reg  [63:0] hdr_data;
    wire        hdr_done;
    wire        hdr_err;

    trk_table_writer u_writer (
        .clk         (clk),
        .rst_n       (rst_n),
        .list_begin  (list_begin),
        .list_base   (list_base),
        .discard     (list_discard),
        .flush       (writer_flush),
        .drop        (writer_drop),
        .idle        (writer_idle),
        .rec_valid   (seed_port ? seed_rec_valid : rec_valid),
        .rec_ready   (rec_ready),
        .rec_data    (seed_port ? seed_rec_data : rec_data),
        .hdr_valid   (hdr_valid),
        .hdr_data    (hdr_data),
        .hdr_done    (hdr_done),
        .hdr_err     (hdr_err),
        .mc_req_valid(mc_req_valid),
        .mc_req_ready(mc_req_ready),
        .mc_req_write(mc_req_write),
        .mc_req_addr (mc_req_addr),
        .mc_req_len  (mc_req_len),
        .mc_wvalid   (mc_wvalid),
        .mc_wready   (mc_wready),
        .mc_wdata    (mc_wdata),
        .mc_wlast    (mc_wlast),
        .mc_wdone    (mc_wdone),
        .mc_werr     (mc_werr)
    );

    reg         ring_pick;
    reg  [15:0] list_number;
    wire        pick_ok;
    wire [1:0]  pick_slot;
    wire        pick_drop;
    reg         ring_done;
    reg         ring_fail;

    trk_table_ring u_ring (
        .clk       (clk),
        .rst_n     (rst_n),
        .lock      (list_lock),
        .ack       (list_ack),
        .command   (list_command),
        .pick      (ring_pick),
        .pick_frame(list_number),
        .pick_ok   (pick_ok),
        .pick_slot (pick_slot),
        .pick_drop (pick_drop),
        .done      (ring_done),
        .fail      (ring_fail),
        .list_state(list_state),
        .last_list (last_list)
    );

    // ------------------------------------------------------------------
    // Main sequence

    reg [2:0]  phase;
    reg [10:0] index;
    reg [10:0] count_index;
    reg [11:0] frame_active;
    reg [11:0] sum;
    reg [6:0]  key;
    reg [10:0] base_pos;
    reg        changes_live;
    reg        abort_memory;
    reg        in_abort;
    reg [1:0]  list_slot;
    reg [11:0] record_count;
    reg [3:0]  list_flags;
    reg [7:0]  drops_since;
    reg [11:0] kept;
    reg [11:0] frame_overloads;
    reg [11:0] frame_overwrites;
    reg        clear_busy;
    reg [7:0]  clear_index;

    assign free_now = TRACKS - kept;

    // dispatcher and collector run side by side in S_RUN
    localparam [2:0] D_ORDER = 3'd0;
    localparam [2:0] D_ORDER_DATA = 3'd1;
    localparam [2:0] D_SLOT = 3'd2;
    localparam [2:0] D_SLOT_DATA = 3'd3;
    localparam [2:0] D_OFFER = 3'd4;
    localparam [2:0] D_DONE = 3'd5;

    localparam [2:0] W_ORDER = 3'd0;
    localparam [2:0] W_ORDER_DATA = 3'd1;
    localparam [2:0] W_RESULT = 3'd2;
    localparam [2:0] W_SLOT = 3'd3;
    localparam [2:0] W_SLOT_DATA = 3'd4;
    localparam [2:0] W_PUSH = 3'd5;
    localparam [2:0] W_DONE = 3'd6;
    localparam [2:0] W_MARK = 3'd7;

    reg [2:0]  dispatch;
    reg [10:0] dispatch_index;
    reg [6:0]  dispatch_key;
    reg [4:0]  dispatch_run;
    reg [2:0]  collect;
    reg [10:0] collect_index;
    reg [6:0]  collect_key;
    reg [4:0]  collect_run;
    reg [10:0] collect_slot;
    reg        collect_admitted;
    reg [3:0]  r_status;
    reg [13:0] r_cx;
    reg [12:0] r_cy;
    reg [14:0] r_dx;
    reg [13:0] r_dy;
    reg [10:0] r_cell;
    reg [9:0]  r_cost;
    reg [SLOT_W-1:0] collect_update;
    wire [10:0] result_cell = cell_of(res_ix, res_iy);

    wire collect_wants_order = state == S_RUN &&
                               ((collect == W_ORDER && collect_index != frame_active[10:0]) ||
                                (collect == W_RESULT && res_valid && res_ready &&
                                 res_status == ST_TRACKED));
    wire collect_wants_slot  = state == S_RUN && collect == W_SLOT;
    wire dispatch_order_ok   = state == S_RUN && dispatch == D_ORDER &&
                               dispatch_index != frame_active[10:0] &&
                               !collect_wants_order;
    wire dispatch_slot_ok    = state == S_RUN && dispatch == D_SLOT && !collect_wants_slot;

    // Admission, counted along the sorted order
    wire [4:0] dispatch_run_next = (dispatch_index == 11'd0 ||
                                    order_rd_data[17:11] != dispatch_key) ? 5'd1 :
                                   (dispatch_run == 5'd31) ? 5'd31 : dispatch_run + 1'b1;
    wire [4:0] collect_run_next  = (collect_index == 11'd0 ||
                                    order_rd_data[17:11] != collect_key) ? 5'd1 :
                                   (collect_run == 5'd31) ? 5'd31 : collect_run + 1'b1;

    // Slot fields of the word on the read port
    wire [13:0] rd_sx     = slot_rd_data[SX_LSB +: 14];
    wire [12:0] rd_sy     = slot_rd_data[SY_LSB +: 13];
    wire [14:0] rd_vx     = slot_rd_data[VX_LSB +: 15];
    wire [13:0] rd_vy     = slot_rd_data[VY_LSB +: 14];
    wire [10:0] rd_age    = slot_rd_data[AGE_LSB +: 11];
    wire        rd_active = slot_rd_data[ACTIVE_BIT];
    wire [2:0]  rd_change = slot_rd_data[CHANGE_LSB +: 3];
    wire        reseeded  = rd_change == CH_RESEED;
    wire [14:0] cur_vx    = reseeded ? 15'd0 : rd_vx;
    wire [13:0] cur_vy    = reseeded ? 14'd0 : rd_vy;
    wire [10:0] cur_age   = reseeded ? 11'd0 : rd_age;
    wire [6:0]  rd_key    = stripe_key(rd_sy, cur_vy);

    // State at the frame start, undoing this frame's change
    reg        start_active;
    reg [13:0] start_sx;
    reg [12:0] start_sy;
    reg [10:0] start_age;

    always @(*) begin
        start_active = rd_active;
        start_sx = rd_sx;
        start_sy = rd_sy;
        start_age = cur_age;
        if (changes_live)
            case (rd_change)
                CH_STEP: begin
                    start_sx = rd_sx - rd_vx[13:0];
                    start_sy = rd_sy - rd_vy[12:0];
                    start_age = rd_age - 1'b1;
                end
                CH_HELD: begin
                    start_sx = rd_sx - rd_vx[13:0];
                    start_sy = rd_sy - rd_vy[12:0];
                end
                CH_FREED:
                    start_active = 1'b1;
                CH_NEW:
                    start_active = 1'b0;
                CH_RESEED: begin
                    start_sx = rd_vx[13:0];
                    start_sy = rd_vy[12:0];
                    start_age = rd_age;
                end
                default: ;
            endcase
    end

    // Memory port control
    always @(*) begin
        slot_rd_en = 1'b0;
        slot_rd_addr = index;
        slot_wr_en = 1'b0;
        slot_wr_addr = index;
        slot_wr_data = {SLOT_W{1'b0}};
        order_rd_en = 1'b0;
        order_rd_addr = count_index;
        order_wr_en = 1'b0;
        order_wr_addr = count_index;
        order_wr_data = {7'd0, sum[10:0]};

        case (state)
            S_INIT:
                slot_wr_en = 1'b1;
            S_SORT_CLEAR: begin
                order_wr_en = 1'b1;
                order_wr_data = 18'd0;
            end
            S_SORT_COUNT:
                case (phase)
                    3'd0:
                        slot_rd_en = 1'b1;
                    3'd1: begin
                        slot_wr_en = 1'b1;
                        slot_wr_data = {CH_NONE, rd_active, cur_age, cur_vy, cur_vx,
                                        rd_sy, rd_sx};
                    end
                    3'd2:
                        order_rd_en = 1'b1;
                    3'd3: begin
                        order_wr_en = 1'b1;
                        order_wr_data = {7'd0, order_rd_data[10:0] + 1'b1};
                    end
                    default: ;
                endcase
            S_SORT_PREFIX:
                case (phase)
                    3'd0:
                        order_rd_en = 1'b1;
                    default:
                        order_wr_en = 1'b1;
                endcase
            S_SORT_PLACE:
                case (phase)
                    3'd0:
                        slot_rd_en = 1'b1;
                    3'd2:
                        order_rd_en = 1'b1;
                    3'd3: begin
                        order_wr_en = 1'b1;
                        order_wr_addr = order_rd_data[10:0];
                        order_wr_data = {key, index};
                    end
                    3'd4: begin
                        order_wr_en = 1'b1;
                        order_wr_data = {7'd0, base_pos + 1'b1};
                    end
                    default: ;
                endcase
            S_RUN: begin
                if (collect_wants_order) begin
                    order_rd_en = 1'b1;
                    order_rd_addr = (collect == W_ORDER) ? collect_index :
                                    OCC_BASE + {4'd0, result_cell[10:4]};
                end else if (dispatch_order_ok) begin
                    order_rd_en = 1'b1;
                    order_rd_addr = dispatch_index;
                end
                if (collect_wants_slot) begin
                    slot_rd_en = 1'b1;
                    slot_rd_addr = collect_slot;
                end else if (dispatch_slot_ok) begin
                    slot_rd_en = 1'b1;
                    slot_rd_addr = job_slot;
                end
                if (collect == W_MARK) begin
                    order_wr_en = 1'b1;
                    order_wr_addr = OCC_BASE + {4'd0, r_cell[10:4]};
                    order_wr_data = order_rd_data | (18'd1 << r_cell[3:0]);
                end else if (clear_busy) begin
                    order_wr_en = 1'b1;
                    order_wr_addr = COUNT_BASE + {3'd0, clear_index};
                    order_wr_data = 18'd0;
                end
                if (collect == W_PUSH && rec_ready) begin
                    slot_wr_en = 1'b1;
                    slot_wr_addr = collect_slot;
                    slot_wr_data = collect_update;
                end
            end
            S_SEED_WAIT:
                if (clear_busy) begin
                    order_wr_en = 1'b1;
                    order_wr_addr = COUNT_BASE + {3'd0, clear_index};
                    order_wr_data = 18'd0;
                end
            S_ABORT_LIST:
                case (phase)
                    3'd0:
                        slot_rd_en = 1'b1;
                    3'd1:
                        slot_wr_en = 1'b1;
                    default: ;
                endcase
            default: ;
        endcase

        // The take decision of the seed pipeline arrives late in the cycle, so
        // its ports are selected last and by a register rather than the state.
        if (seed_port) begin
            slot_rd_en = seed_slot_rd_en;
            slot_rd_addr = seed_slot_rd_addr;
            slot_wr_en = seed_slot_wr_en;
            slot_wr_addr = seed_slot_wr_addr;
            slot_wr_data = seed_slot_wr_data;
            order_rd_en = seed_order_rd_en;
            order_rd_addr = seed_order_rd_addr;
            order_wr_en = seed_order_wr_en;
            order_wr_addr = seed_order_wr_addr;
            order_wr_data = seed_order_wr_data;
        end
    end

    assign proc_step = state == S_CLOSE;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state <= S_INIT;
            phase <= 3'd0;
            index <= 11'd0;
            count_index <= 11'd0;
            cur <= 2'd0;
            pre_header <= 1'b0;
            frame_active <= 12'd0;
            sum <= 12'd0;
            key <= 7'd0;
            base_pos <= 11'd0;
            changes_live <= 1'b0;
            abort_memory <= 1'b0;
            in_abort <= 1'b0;
            list_slot <= 2'd0;
            record_count <= 12'd0;
            list_flags <= 4'd0;
            drops_since <= 8'd0;
            kept <= 12'd0;
            frame_overloads <= 12'd0;
            frame_overwrites <= 12'd0;
            clear_busy <= 1'b0;
            clear_index <= 8'd0;
            seed_start <= 1'b0;
            seed_cancel <= 1'b0;
            seed_port <= 1'b0;
            stripe_clear <= 1'b0;
            kept_valid <= 1'b0;
            kept_key <= 7'd0;
            dispatch <= D_ORDER;
            dispatch_index <= 11'd0;
            dispatch_key <= 7'd0;
            dispatch_run <= 5'd0;
            collect <= W_ORDER;
            collect_index <= 11'd0;
            collect_key <= 7'd0;
            collect_run <= 5'd0;
            collect_slot <= 11'd0;
            collect_admitted <= 1'b0;
            collect_update <= {SLOT_W{1'b0}};
            r_status <= 4'd0;
            r_cx <= 14'd0;
            r_cy <= 13'd0;
            r_dx <= 15'd0;
            r_dy <= 14'd0;
            r_cell <= 11'd0;
            r_cost <= 10'd0;
            job_valid <= 1'b0;
            job_slot <= 11'd0;
            job_sx <= 14'd0;
            job_sy <= 13'd0;
            job_vx <= 16'd0;
            job_vy <= 16'd0;
            job_new <= 1'b0;
            job_key <= 7'd0;
            res_ready <= 1'b0;
            eng_abort <= 1'b0;
            rec_valid <= 1'b0;
            rec_data <= 64'd0;
            list_begin <= 1'b0;
            list_base <= 24'd0;
            list_discard <= 1'b0;
            writer_flush <= 1'b0;
            writer_drop <= 1'b0;
            hdr_valid <= 1'b0;
            hdr_data <= 64'd0;
            ring_pick <= 1'b0;
            ring_done <= 1'b0;
            ring_fail <= 1'b0;
            list_number <= 16'd0;
            frame_count <= 32'd0;
            active_tracks <= 12'd0;
            overloads <= 32'd0;
            overwrites <= 32'd0;
            losses <= 32'd0;
            list_event <= 1'b0;
            list_event_frame <= 16'd0;
            list_event_slot <= 2'd0;
            list_event_count <= 12'd0;
            list_event_flags <= 4'd0;
        end else begin
            list_begin <= 1'b0;
            writer_drop <= 1'b0;
            hdr_valid <= 1'b0;
            seed_start <= 1'b0;
            seed_cancel <= 1'b0;
            stripe_clear <= 1'b0;
            kept_valid <= 1'b0;

            // Histogram cleared behind the collection
            if (clear_busy && (state == S_SEED_WAIT || (state == S_RUN && collect != W_MARK))) begin
                clear_index <= clear_index + 1'b1;
                if (clear_index == 8'd255)
                    clear_busy <= 1'b0;
            end
            ring_done <= 1'b0;
            ring_fail <= 1'b0;
            eng_abort <= 1'b0;
            list_event <= 1'b0;
            res_ready <= 1'b0;

            if (rec_valid && rec_ready)
                rec_valid <= 1'b0;

            case (state)
                // Empty table after reset
                S_INIT: begin
                    index <= index + 1'b1;
                    if (index == LAST_SLOT) begin
                        index <= 11'd0;
                        state <= S_IDLE;
                    end
                end

                // Next entry, list start and ring slot choice
                S_IDLE: begin
                    ring_pick <= 1'b0;
                    if (q_proc != q_tail && !ring_pick) begin
                        cur <= q_proc[1:0];
                        if (q_frame[q_proc[1:0]] && !q_enabled[q_proc[1:0]])
                            state <= S_CLOSE;
                        else
                            ring_pick <= 1'b1;
                    end
                    if (ring_pick) begin
                        list_slot <= pick_slot;
                        list_discard <= !pick_ok;
                        list_base <= CAMERA_BASE + 24'h300000 + {7'd0, pick_slot, 15'd0};
                        list_begin <= 1'b1;
                        if (pick_drop && drops_since != 8'hFF)
                            drops_since <= drops_since + 1'b1;
                        record_count <= 12'd0;
                        list_flags <= 4'd0;
                        kept <= 12'd0;
                        clear_busy <= 1'b0;
                        frame_overloads <= 12'd0;
                        frame_overwrites <= 12'd0;
                        pre_header <= 1'b1;
                        index <= 11'd0;
                        count_index <= OCC_BASE;
                        phase <= 3'd0;
                        if (cur_abort)
                            state <= S_ABORT;
                        else begin
                            stripe_clear <= 1'b1;
                            state <= S_SORT_CLEAR;
                            frame_active <= 12'd0;
                        end
                    end
                end

                // Counting sort by (key, slot)
                S_SORT_CLEAR: begin
                    count_index <= count_index + 1'b1;
                    if (count_index == COUNT_BASE + 11'd255) begin
                        index <= 11'd0;
                        phase <= 3'd0;
                        state <= S_SORT_COUNT;
                    end
                end

                S_SORT_COUNT:
                    case (phase)
                        3'd0:
                            phase <= 3'd1;
                        3'd1: begin
                            count_index <= COUNT_BASE + {4'd0, rd_key};
                            if (rd_active) begin
                                frame_active <= frame_active + 1'b1;
                                phase <= 3'd2;
                            end else
                                phase <= 3'd4;
                        end
                        3'd2:
                            phase <= 3'd3;
                        default: begin
                            phase <= 3'd0;
                            index <= index + 1'b1;
                            if (index == LAST_SLOT) begin
                                changes_live <= 1'b1;
                                count_index <= COUNT_BASE;
                                sum <= 12'd0;
                                state <= S_SORT_PREFIX;
                            end
                        end
                    endcase

                S_SORT_PREFIX:
                    case (phase)
                        3'd0:
                            phase <= 3'd1;
                        default: begin
                            sum <= sum + {1'b0, order_rd_data[10:0]};
                            count_index <= count_index + 1'b1;
                            phase <= 3'd0;
                            if (count_index == LAST_KEY) begin
                                index <= 11'd0;
                                state <= S_SORT_PLACE;
                            end
                        end
                    endcase

                S_SORT_PLACE:
                    case (phase)
                        3'd0:
                            phase <= 3'd1;
                        3'd1: begin
                            key <= rd_key;
                            count_index <= COUNT_BASE + {4'd0, rd_key};
                            phase <= rd_active ? 3'd2 : 3'd5;
                        end
                        3'd2:
                            phase <= 3'd3;
                        3'd3: begin
                            base_pos <= order_rd_data[10:0];
                            phase <= 3'd4;
                        end
                        default: begin
                            phase <= 3'd0;
                            index <= index + 1'b1;
                            if (index == LAST_SLOT) begin
                                dispatch <= D_ORDER;
                                dispatch_index <= 11'd0;
                                collect <= W_ORDER;
                                collect_index <= 11'd0;
                                clear_busy <= 1'b1;
                                clear_index <= 8'd0;
                                state <= cur_abort ? S_ABORT : S_RUN;
                            end
                        end
                    endcase

                // Dispatch and collection
                S_RUN: begin
                    case (dispatch)
                        D_ORDER:
                            if (dispatch_index == frame_active[10:0])
                                dispatch <= D_DONE;
                            else if (dispatch_order_ok)
                                dispatch <= D_ORDER_DATA;
                        D_ORDER_DATA: begin
                            dispatch_key <= order_rd_data[17:11];
                            dispatch_run <= dispatch_run_next;
                            job_slot <= order_rd_data[10:0];
                            job_key <= order_rd_data[17:11];
                            if (dispatch_run_next <= LIMIT)
                                dispatch <= D_SLOT;
                            else begin
                                dispatch_index <= dispatch_index + 1'b1;
                                dispatch <= D_ORDER;
                            end
                        end
                        D_SLOT:
                            if (dispatch_slot_ok)
                                dispatch <= D_SLOT_DATA;
                        D_SLOT_DATA: begin
                            job_sx <= rd_sx;
                            job_sy <= rd_sy;
                            job_vx <= {cur_vx[14], cur_vx};
                            job_vy <= {{2{cur_vy[13]}}, cur_vy};
                            job_new <= cur_age == 11'd0;
                            job_valid <= 1'b1;
                            dispatch <= D_OFFER;
                        end
                        D_OFFER:
                            if (job_ready) begin
                                job_valid <= 1'b0;
                                dispatch_index <= dispatch_index + 1'b1;
                                dispatch <= D_ORDER;
                            end
                        default: ;
                    endcase

                    case (collect)
                        W_ORDER:
                            if (collect_index == frame_active[10:0])
                                collect <= W_DONE;
                            else if (collect_wants_order)
                                collect <= W_ORDER_DATA;
                        W_ORDER_DATA: begin
                            collect_key <= order_rd_data[17:11];
                            collect_run <= collect_run_next;
                            collect_slot <= order_rd_data[10:0];
                            collect_admitted <= collect_run_next <= LIMIT;
                            if (collect_run_next <= LIMIT) begin
                                res_ready <= 1'b1;
                                collect <= W_RESULT;
                            end else
                                collect <= W_SLOT;
                        end
                        W_RESULT: begin
                            res_ready <= 1'b1;
                            if (res_valid && res_ready) begin
                                res_ready <= 1'b0;
                                r_status <= res_status;
                                r_cx <= res_cx;
                                r_cy <= res_cy;
                                r_dx <= res_dx[14:0];
                                r_dy <= res_dy[13:0];
                                r_cell <= result_cell;
                                r_cost <= res_cost;
                                collect <= (res_status == ST_TRACKED) ? W_MARK : W_SLOT;
                            end
                        end
                        W_MARK:
                            collect <= W_SLOT;
                        W_SLOT:
                            collect <= W_SLOT_DATA;
                        W_SLOT_DATA: begin
                            rec_valid <= 1'b1;
                            record_count <= record_count + 1'b1;
                            collect <= W_PUSH;
                            if (!collect_admitted) begin
                                rec_data <= {rd_age, 10'd0, collect_slot, 1'b0, ST_OVERLOAD,
                                             rd_sy, rd_sx};
                                collect_update <= {CH_FREED, 1'b0, slot_rd_data[AGE_LSB+10:0]};
                                list_flags[3] <= 1'b1;
                                frame_overloads <= frame_overloads + 1'b1;
                            end else if (r_status == ST_TRACKED) begin
                                rec_data <= {(rd_age == 11'd2047) ? rd_age : rd_age + 1'b1,
                                             r_cost, collect_slot, 1'b0, ST_TRACKED,
                                             r_cy, r_cx};
                                collect_update <= {(rd_age == 11'd2047) ? CH_HELD : CH_STEP,
                                                   1'b1,
                                                   (rd_age == 11'd2047) ? rd_age : rd_age + 1'b1,
                                                   r_dy, r_dx, r_cy, r_cx};
                                kept <= kept + 1'b1;
                                kept_valid <= 1'b1;
                                kept_key <= stripe_key(r_cy, r_dy);
                            end else begin
                                rec_data <= {rd_age, r_cost, collect_slot, 1'b0, r_status,
                                             rd_sy, rd_sx};
                                collect_update <= {CH_FREED, 1'b0, slot_rd_data[AGE_LSB+10:0]};
                                if (r_status == ST_OVERWRITE) begin
                                    list_flags[2] <= 1'b1;
                                    frame_overwrites <= frame_overwrites + 1'b1;
                                end
                            end
                        end
                        W_PUSH:
                            if (rec_ready) begin
                                collect_index <= collect_index + 1'b1;
                                collect <= W_ORDER;
                            end
                        default: ;
                    endcase

                    if (collect == W_DONE && dispatch == D_DONE)
                        state <= S_SEED_WAIT;
                end

                // Seed selection once the candidate buffer is complete
                S_SEED_WAIT:
                    if (q_pyr_done[cur] && !clear_busy) begin
                        seed_start <= 1'b1;
                        seed_port <= 1'b1;
                        // a pyramid overrun shares header bit 31 with the band overwrites
                        if (q_overrun[cur])
                            list_flags[2] <= 1'b1;
                        state <= S_SEED;
                    end

                S_SEED:
                    if (seed_done) begin
                        seed_port <= 1'b0;
                        record_count <= record_count + seeded;
                        writer_flush <= 1'b1;
                        state <= S_FLUSH;
                    end

                // Records out, then the header
                // An abort cause that reaches the list by this cycle keeps
                // its header back, and the abort below takes over.
                S_FLUSH:
                    if (writer_idle && !rec_valid && !err_to_cur &&
                        !(cur_abort && !in_abort)) begin
                        writer_flush <= 1'b0;
                        pre_header <= 1'b0;
                        active_tracks <= in_abort ? 12'd0 : kept + seeded;
                        overloads <= overloads + {20'd0, frame_overloads};
                        overwrites <= overwrites + {20'd0, frame_overwrites};
                        hdr_data <= {8'hA5, 3'd0, in_abort ? 12'd0 : kept + seeded,
                                     drops_since, list_flags,
                                     record_count, CAMERA[0], list_number};
                        if (!list_discard)
                            drops_since <= 8'd0;
                        hdr_valid <= !list_discard;
                        state <= S_HEADER;
                    end

                S_HEADER:
                    if (list_discard || hdr_done) begin
                        ring_done <= !list_discard && !hdr_err;
                        ring_fail <= !list_discard && hdr_err;
                        list_event <= !list_discard && !hdr_err;
                        list_event_frame <= list_number;
                        list_event_slot <= list_slot;
                        list_event_count <= record_count;
                        list_event_flags <= list_flags;
                        frame_count <= frame_count + 1'b1;
                        list_number <= list_number + 1'b1;
                        changes_live <= 1'b0;
                        state <= S_CLOSE;
                    end

                // Aborted frame
                S_ABORT: begin
                    in_abort <= 1'b1;
                    eng_abort <= 1'b1;
                    job_valid <= 1'b0;
                    rec_valid <= 1'b0;
                    writer_drop <= 1'b1;
                    writer_flush <= 1'b0;
                    abort_memory <= q_memory[cur];
                    phase <= 3'd0;
                    state <= S_ABORT_WAIT;
                end

                S_ABORT_WAIT: begin
                    res_ready <= 1'b1;
                    phase <= 3'd1;
                    if (phase != 3'd0 && eng_idle && writer_idle) begin
                        res_ready <= 1'b0;
                        list_begin <= 1'b1;
                        record_count <= 12'd0;
                        list_flags <= abort_memory ? 4'b0010 : 4'b0001;
                        kept <= 12'd0;
                        frame_overloads <= 12'd0;
                        frame_overwrites <= 12'd0;
                        index <= 11'd0;
                        phase <= 3'd0;
                        if (!abort_memory)
                            losses <= losses + 1'b1;
                        state <= S_ABORT_LIST;
                    end
                end

                S_ABORT_LIST:
                    case (phase)
                        3'd0:
                            phase <= 3'd1;
                        3'd1:
                            if (start_active) begin
                                rec_valid <= 1'b1;
                                rec_data <= {start_age, 10'd0, index, 1'b0,
                                             abort_memory ? ST_MEMORY : ST_LINK_LOST,
                                             start_sy, start_sx};
                                record_count <= record_count + 1'b1;
                                phase <= 3'd2;
                            end else
                                phase <= 3'd3;
                        3'd2:
                            if (!rec_valid || rec_ready)
                                phase <= 3'd3;
                        default: begin
                            phase <= 3'd0;
                            index <= index + 1'b1;
                            if (index == LAST_SLOT) begin
                                changes_live <= 1'b0;
                                writer_flush <= 1'b1;
                                state <= S_FLUSH;
                            end
                        end
                    endcase

                S_CLOSE: begin
                    pre_header <= 1'b0;
                    abort_memory <= 1'b0;
                    in_abort <= 1'b0;
                    state <= S_IDLE;
                end

                default:
                    state <= S_IDLE;
            endcase

            // Abort of the frame in progress
            // A cause raised during the sort waits for its end, because the
            // sort is what clears the previous frame's change codes.
            if (cur_abort && !in_abort && pre_header &&
                (state == S_RUN || state == S_SEED_WAIT || state == S_SEED ||
                 state == S_FLUSH)) begin
                seed_cancel <= 1'b1;
                seed_port <= 1'b0;
                job_valid <= 1'b0;
                res_ready <= 1'b0;
                rec_valid <= 1'b0;
                writer_flush <= 1'b0;
                state <= S_ABORT;
            end
        end

    assign job_par = list_number[0];

    // The release pulse must reach the pyramid before the gate may close
    assign idle = state == S_IDLE && q_head == q_tail && writer_idle && !ring_pick &&
                  !err_held && !loss_held && !cand_release;

endmodule
