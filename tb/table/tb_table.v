// Track table testbench: scripted pyramid, engine and memory around trk_table
`timescale 1ns/1ps
module tb_table;

    parameter FRAME_W    = 1280;
    parameter FRAME_H    = 720;
    parameter MAX_TRACKS = 1126;
    parameter STEPS      = 34;
    parameter FRAMES     = 32;
    parameter RESULTS    = 18489;
    parameter FRAME_LEN  = 12000;
    parameter TIMEOUT    = 20000000;

    localparam CELLS = (FRAME_W / 32) * (FRAME_H / 24);

    // Event kinds and ring operations, as in gen.py
    localparam K_FRAME = 0, K_LOST_MID = 1, K_LOST_AFTER = 2, K_MEMERR_MID = 3,
               K_MEMERR_IDLE = 4, K_DISABLED = 5, K_RESET = 6;
    localparam K_HDR_AFTER = 7, K_HDR_ERR = 8, K_ERR_AT_START = 9, K_ERR_BEFORE_START = 10,
               K_ERR_AT_START_DISABLED = 11, K_ERR_TRIPLE = 12, K_ERR_PRE_ISSUE = 13,
               K_ERR_ISSUE = 14, K_LOSS_ERR_IDLE = 15, K_LOSS_ERR_OPEN = 16, K_QUEUE_FULL = 17;
    localparam OP_NONE = 0, OP_LOCK = 1, OP_UNLOCK = 2, OP_LOCK_AT_START = 3,
               OP_ACK_AT_START = 4;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    always #5 clk = !clk;

    integer errors = 0;
    integer cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // DUT ports
    reg         frm_start = 1'b0;
    reg  [7:0]  frm_seq = 8'd0;
    reg  [27:0] frm_base = 28'd0;
    reg  [19:0] frm_abs0 = 20'd0;
    reg         frm_end = 1'b0;
    reg         frm_mem_done = 1'b0;
    reg         frm_abort = 1'b0;
    wire        frm_par;
    wire [30:0] frm_harris_min;
    reg         cfg_enable = 1'b1;
    reg  [15:0] cfg_texture_min = 16'd400;
    reg  [4:0]  cfg_unique = 5'd13;
    reg  [30:0] cfg_harris_min = 31'd20000;
    reg  [11:0] cfg_path_cost_max = 12'd560;
    wire        cand_rd_en;
    wire [10:0] cand_rd_cell;
    reg  [18:0] cand_rd_data = 19'd0;
    wire        cand_release;
    wire        job_valid;
    reg         job_ready = 1'b0;
    wire [10:0] job_slot;
    wire [13:0] job_sx;
    wire [12:0] job_sy;
    wire [15:0] job_vx;
    wire [15:0] job_vy;
    wire        job_new;
    wire [6:0]  job_key;
    wire [7:0]  job_seq;
    wire        job_par;
    wire [27:0] job_base;
    wire [19:0] job_abs0;
    wire [15:0] job_texture_min;
    wire [4:0]  job_unique;
    wire [11:0] job_path_cost_max;
    reg         res_valid = 1'b0;
    wire        res_ready;
    reg  [10:0] res_slot = 11'd0;
    reg  [3:0]  res_status = 4'd0;
    reg  [13:0] res_cx = 14'd0;
    reg  [12:0] res_cy = 13'd0;
    reg  [15:0] res_dx = 16'd0;
    reg  [15:0] res_dy = 16'd0;
    reg  [10:0] res_ix = 11'd0;
    reg  [9:0]  res_iy = 10'd0;
    reg  [9:0]  res_cost = 10'd0;
    wire        eng_abort;
    reg         eng_idle = 1'b1;
    wire        mc_req_valid;
    reg         mc_req_ready = 1'b0;
    wire        mc_req_write;
    wire [23:0] mc_req_addr;
    wire [4:0]  mc_req_len;
    wire        mc_wvalid;
    reg         mc_wready = 1'b0;
    wire [63:0] mc_wdata;
    wire        mc_wlast;
    reg         mc_wdone = 1'b0;
    reg         mc_werr = 1'b0;
    reg         mem_err_task = 1'b0;
    reg         mem_err_watch = 1'b0;
    reg         mem_err_header = 1'b0;
    wire        mem_err = mem_err_task || mem_err_watch || mem_err_header;
    reg         header_error_armed = 1'b0;
    reg         header_hold = 1'b0;
    reg         pre_issue_armed = 1'b0;
    reg         issue_armed = 1'b0;
    integer     watch_hits = 0;
    integer     header_errors = 0;
    integer     header_issue_due = 0;
    integer     header_errors_due = 0;
    reg         list_lock = 1'b0;
    reg         list_ack = 1'b0;
    reg  [2:0]  list_command = 3'd0;
    wire [15:0] list_state;
    wire [17:0] last_list;
    wire [31:0] frame_count;
    wire [11:0] active_tracks;
    wire [31:0] overloads;
    wire [31:0] overwrites;
    wire [31:0] losses;
    wire        list_event;
    wire [15:0] list_event_frame;
    wire [1:0]  list_event_slot;
    wire [11:0] list_event_count;
    wire [3:0]  list_event_flags;
    wire        idle;

    trk_table #(
        .FRAME_W    (FRAME_W),
        .FRAME_H    (FRAME_H),
        .MAX_TRACKS (MAX_TRACKS),
        .CAMERA     (0),
        .CAMERA_BASE(24'h000000)
    ) dut (
        .clk(clk), .rst_n(rst_n),
        .frm_start(frm_start), .frm_seq(frm_seq), .frm_base(frm_base), .frm_abs0(frm_abs0),
        .frm_end(frm_end), .frm_mem_done(frm_mem_done), .frm_overrun(1'b0), .frm_abort(frm_abort),
        .frm_par(frm_par), .frm_harris_min(frm_harris_min),
        .cfg_enable(cfg_enable), .cfg_texture_min(cfg_texture_min), .cfg_unique(cfg_unique),
        .cfg_harris_min(cfg_harris_min), .cfg_path_cost_max(cfg_path_cost_max),
        .cand_rd_en(cand_rd_en), .cand_rd_cell(cand_rd_cell), .cand_rd_data(cand_rd_data),
        .cand_release(cand_release),
        .job_valid(job_valid), .job_ready(job_ready), .job_slot(job_slot), .job_sx(job_sx),
        .job_sy(job_sy), .job_vx(job_vx), .job_vy(job_vy), .job_new(job_new),
        .job_key(job_key), .job_seq(job_seq), .job_par(job_par), .job_base(job_base),
        .job_abs0(job_abs0), .job_texture_min(job_texture_min), .job_unique(job_unique),
        .job_path_cost_max(job_path_cost_max),
        .res_valid(res_valid), .res_ready(res_ready), .res_slot(res_slot),
        .res_status(res_status), .res_cx(res_cx), .res_cy(res_cy), .res_dx(res_dx),
        .res_dy(res_dy), .res_ix(res_ix), .res_iy(res_iy), .res_cost(res_cost),
        .eng_abort(eng_abort), .eng_idle(eng_idle),
        .mc_req_valid(mc_req_valid), .mc_req_ready(mc_req_ready), .mc_req_write(mc_req_write),
        .mc_req_addr(mc_req_addr), .mc_req_len(mc_req_len), .mc_wvalid(mc_wvalid),
        .mc_wready(mc_wready), .mc_wdata(mc_wdata), .mc_wlast(mc_wlast),
        .mc_wdone(mc_wdone), .mc_werr(mc_werr), .mem_err(mem_err),
        .list_lock(list_lock), .list_ack(list_ack), .list_command(list_command),
        .list_state(list_state), .last_list(last_list), .frame_count(frame_count),
        .active_tracks(active_tracks), .overloads(overloads), .overwrites(overwrites),
        .losses(losses), .list_event(list_event), .list_event_frame(list_event_frame),
        .list_event_slot(list_event_slot), .list_event_count(list_event_count),
        .list_event_flags(list_event_flags), .idle(idle)
    );

    // Scripted data
    reg [18:0] cands   [0:FRAMES*CELLS-1];
    reg [95:0] results [0:RESULTS-1];
    reg [39:0] offsets [0:FRAMES-1];
    reg [1023:0] dir;
    integer log_file, job_file, seed_file, seed_abort_file;

    initial begin
        if (!$value$plusargs("dir=%s", dir)) begin
            $display("ERROR: no +dir");
            $finish;
        end
        $readmemh({dir, "/cands.hex"}, cands);
        $readmemh({dir, "/results.hex"}, results);
        $readmemh({dir, "/offsets.hex"}, offsets);
        log_file = $fopen({dir, "/lists_rtl.txt"}, "w");
        job_file = $fopen({dir, "/jobs_rtl.txt"}, "w");
        seed_file = $fopen({dir, "/seeds_rtl.txt"}, "w");
        seed_abort_file = $fopen({dir, "/seed_aborts_rtl.txt"}, "w");
    end

    // ------------------------------------------------------------------
    // Pyramid: candidate buffers in frame order

    // Buffers held, oldest first, by pyramid frame number
    integer held_head = 0;
    integer held_tail = 0;
    integer held_frame [0:1023];

    always @(posedge clk) begin
        if (cand_rd_en) begin
            if (held_head >= held_tail) begin
                $display("ERROR: candidate read with no buffer held");
                errors = errors + 1;
            end
            cand_rd_data <= cands[(held_frame[held_head] % FRAMES) * CELLS + cand_rd_cell];
        end
        if (cand_release) begin
            held_head = held_head + 1;
            if (held_head > held_tail) begin
                $display("ERROR: candidate buffer released twice");
                errors = errors + 1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Engine: scripted results in job order

    integer queue_slot [0:7];
    integer queue_index [0:7];
    reg [13:0] queue_sx [0:7];
    reg [12:0] queue_sy [0:7];
    integer queue_seq [0:7];
    integer queue_count = 0;
    integer jobs_in_seq [0:255];
    integer busy_left = 0;
    integer k, pick, first, count;
    reg [95:0] word;
    reg [15:0] random_dx, random_dy;
    reg [13:0] random_cx;
    reg [12:0] random_cy;

    initial for (k = 0; k < 256; k = k + 1) jobs_in_seq[k] = 0;

    always @(posedge clk) begin
        job_ready <= ($random & 3) != 0 && queue_count < 4;
        if (job_valid && job_ready && !eng_abort) begin
            queue_slot[queue_count] = job_slot;
            queue_index[queue_count] = jobs_in_seq[job_seq];
            queue_sx[queue_count] = job_sx;
            queue_sy[queue_count] = job_sy;
            queue_seq[queue_count] = job_seq;
            queue_count = queue_count + 1;
            $fwrite(job_file, "%0d %0d %0d %0d %0d %0d %0d %0d %0d\n", job_seq, job_slot,
                    job_sx, job_sy, $signed(job_vx), $signed(job_vy), job_new, job_key, job_par);
            jobs_in_seq[job_seq] = jobs_in_seq[job_seq] + 1;
        end

        if (res_valid && res_ready) begin
            res_valid <= 1'b0;
            for (k = 0; k < 7; k = k + 1) begin
                queue_slot[k] = queue_slot[k+1];
                queue_index[k] = queue_index[k+1];
                queue_sx[k] = queue_sx[k+1];
                queue_sy[k] = queue_sy[k+1];
                queue_seq[k] = queue_seq[k+1];
            end
            queue_count = queue_count - 1;
            busy_left = 3 + ($random & 31);
        end else if (!res_valid && queue_count > 0) begin
            if (busy_left > 0)
                busy_left = busy_left - 1;
            else begin
                first = offsets[queue_seq[0] % FRAMES][39:20];
                count = offsets[queue_seq[0] % FRAMES][19:0];
                res_slot <= queue_slot[0];
                if (queue_index[0] < count) begin
                    word = results[first + queue_index[0]];
                    {res_status, res_cx, res_cy, res_dx, res_dy, res_ix, res_iy, res_cost}
                        <= word[93:0];
                end else begin
                    // Frames that end in an abort get random kept results
                    random_dx = ($random % 64);
                    random_dy = ($random % 64);
                    random_cx = queue_sx[0] + random_dx[13:0];
                    random_cy = queue_sy[0] + random_dy[12:0];
                    res_status <= ($random & 1) ? 4'd0 : 4'd5;
                    res_cx <= random_cx;
                    res_cy <= random_cy;
                    res_dx <= random_dx;
                    res_dy <= random_dy;
                    res_ix <= (random_cx + 14'd4) >> 3;
                    res_iy <= (random_cy + 13'd4) >> 3;
                    res_cost <= $random & 511;
                end
                res_valid <= 1'b1;
            end
        end

        if (eng_abort) begin
            queue_count = 0;
            res_valid <= 1'b0;
            eng_idle <= 1'b0;
            busy_left = 5;
        end else if (!eng_idle && busy_left > 0)
            busy_left = busy_left - 1;
        else
            eng_idle <= queue_count == 0 && !res_valid;
    end

    // ------------------------------------------------------------------
    // Memory: list writes

    reg [63:0] list_memory [0:16383];
    integer burst_base [0:15];
    integer burst_beats [0:15];
    integer bursts = 0;
    integer beat = 0;
    integer done_delay [0:15];
    reg     done_header [0:15];
    reg     is_header;
    integer done_count = 0;
    integer outstanding = 0;
    reg locked = 1'b0;
    integer locked_slot = 0;
    integer offset;

    always @(posedge clk) begin
        mc_req_ready <= ($random & 1);
        mc_wready <= ($random % 4) != 0;
        mc_wdone <= 1'b0;
        mc_werr <= 1'b0;
        mem_err_header <= 1'b0;

        if (mc_req_valid && mc_req_ready) begin
            offset = mc_req_addr - 24'h300000;
            if (!mc_req_write || mc_req_addr[2:0] != 0 || offset < 0 || offset >= 24'h20000 ||
                mc_req_addr[9:0] + (mc_req_len + 1) * 8 > 1024) begin
                $display("ERROR: bad list request %h len %0d", mc_req_addr, mc_req_len);
                errors = errors + 1;
            end
            if (locked && offset / 32768 == locked_slot) begin
                $display("ERROR: write to locked slot %0d", locked_slot);
                errors = errors + 1;
            end
            if (offset % 32768 == 0 && outstanding != 0) begin
                $display("ERROR: header written before its records are complete");
                errors = errors + 1;
            end
            burst_base[bursts] = offset / 8;
            burst_beats[bursts] = mc_req_len + 1;
            bursts = bursts + 1;
            outstanding = outstanding + 1;
        end

        if (mc_wvalid && bursts == 0) begin
            $display("ERROR: write data before its request");
            errors = errors + 1;
        end
        if (mc_wvalid && mc_wready && bursts > 0) begin
            list_memory[burst_base[0] + beat] = mc_wdata;
            beat = beat + 1;
            if (mc_wlast != (beat == burst_beats[0])) begin
                $display("ERROR: wlast wrong at beat %0d of %0d", beat, burst_beats[0]);
                errors = errors + 1;
            end
            if (beat == burst_beats[0]) begin
                is_header = burst_base[0] % 4096 == 0 && burst_beats[0] == 1;
                for (k = 0; k < 15; k = k + 1) begin
                    burst_base[k] = burst_base[k+1];
                    burst_beats[k] = burst_beats[k+1];
                end
                bursts = bursts - 1;
                beat = 0;
                done_delay[done_count] = 2 + ($random & 15);
                done_header[done_count] = is_header;
                done_count = done_count + 1;
            end
        end

        if (done_count > 0) begin
            if (done_delay[0] > 0)
                done_delay[0] = done_delay[0] - 1;
            else if (!(done_header[0] && header_hold)) begin
                mc_wdone <= 1'b1;
                if (done_header[0] && header_error_armed) begin
                    mc_werr <= 1'b1;
                    mem_err_header <= 1'b1;
                    header_error_armed <= 1'b0;
                    header_errors = header_errors + 1;
                end
                for (k = 0; k < 15; k = k + 1) begin
                    done_delay[k] = done_delay[k+1];
                    done_header[k] = done_header[k+1];
                end
                done_count = done_count - 1;
                outstanding = outstanding - 1;
            end
        end
    end

    // Every complete list is copied out of memory
    integer lists_seen = 0;
    integer r;
    reg [63:0] header;

    always @(posedge clk)
        if (list_event) begin
            header = list_memory[list_event_slot * 4096];
            $fwrite(log_file, "list %0d %0d %0d\n", list_event_frame, list_event_slot,
                    list_event_count);
            for (r = 0; r <= list_event_count; r = r + 1)
                $fwrite(log_file, "%016h\n", list_memory[list_event_slot * 4096 + r]);
            if (header[28:17] != list_event_count || header[15:0] != list_event_frame ||
                header[32:29] != list_event_flags) begin
                $display("ERROR: event does not match the header");
                errors = errors + 1;
            end
            lists_seen = lists_seen + 1;
        end

    // Ring commands, lock at the list start
    reg lock_armed = 1'b0;
    integer lock_arm_slot = 0;
    integer collisions = 0;
    integer collisions_due = 0;

    always @(posedge clk) begin
        if (lock_armed && dut.state == 1 && dut.q_proc != dut.q_tail && !dut.ring_pick) begin
            list_lock <= 1'b1;
            list_command <= {1'b1, lock_arm_slot[1:0]};
            locked = 1'b1;
            locked_slot = lock_arm_slot;
            lock_armed = 1'b0;
        end else if (list_lock && !lock_armed && dut.ring_pick)
            list_lock <= 1'b0;
        if (list_lock && dut.ring_pick)
            collisions = collisions + 1;
    end

    // Errors placed against the header issue of the list in S_FLUSH
    always @(negedge clk) begin
        mem_err_watch = 1'b0;
        if (pre_issue_armed && dut.state == 12 && mc_wdone && !mc_werr &&
            dut.u_writer.outstanding == 5'd1 && dut.u_writer.state == 3'd0 &&
            dut.u_writer.count == 7'd0 && !dut.u_writer.high_pending &&
            !(mc_req_valid && mc_req_ready) && !dut.rec_valid) begin
            mem_err_watch = 1'b1;
            pre_issue_armed = 1'b0;
            watch_hits = watch_hits + 1;
        end
        if (issue_armed && dut.state == 12 && dut.writer_idle && !dut.rec_valid) begin
            mem_err_watch = 1'b1;
            issue_armed = 1'b0;
            watch_hits = watch_hits + 1;
        end
    end

    // Acknowledgement in the list-start cycle
    reg ack_armed = 1'b0;
    integer ack_arm_slot = 0;
    integer ack_collisions = 0;
    integer ack_collisions_due = 0;

    always @(posedge clk) begin
        if (ack_armed && dut.state == 1 && dut.q_proc != dut.q_tail && !dut.ring_pick) begin
            list_ack <= 1'b1;
            list_command <= {1'b0, ack_arm_slot[1:0]};
            ack_armed = 1'b0;
        end else if (list_ack && !ack_armed && dut.ring_pick)
            list_ack <= 1'b0;
        if (list_ack && dut.ring_pick)
            ack_collisions = ack_collisions + 1;
    end

    task command;
        input is_lock;
        input [2:0] value;
        begin
            @(negedge clk);
            list_lock = is_lock;
            list_ack = !is_lock;
            list_command = value;
            @(negedge clk);
            list_lock = 1'b0;
            list_ack = 1'b0;
        end
    endtask

    task pulse_mem_err;
        begin
            @(negedge clk);
            mem_err_task = 1'b1;
            @(negedge clk);
            mem_err_task = 1'b0;
        end
    endtask

    // Cycle counts of the sort, seed selection and list close
    integer sort_cycles = 0, seed_cycles = 0, close_cycles = 0;
    integer sort_max = 0, seed_max = 0, close_max = 0;

    always @(posedge clk) begin
        if (dut.state >= 2 && dut.state <= 5)
            sort_cycles = sort_cycles + 1;
        else if (sort_cycles != 0) begin
            if (sort_cycles > sort_max) sort_max = sort_cycles;
            sort_cycles = 0;
        end
        if (dut.state >= 8 && dut.state <= 11)
            seed_cycles = seed_cycles + 1;
        else if (seed_cycles != 0) begin
            if (seed_cycles > seed_max) seed_max = seed_cycles;
            seed_cycles = 0;
        end
        if (dut.state == 12 || dut.state == 13)
            close_cycles = close_cycles + 1;
        else if (close_cycles != 0) begin
            if (close_cycles > close_max) close_max = close_cycles;
            close_cycles = 0;
        end
    end

    // Every seed selection: frame, cycles from start to done, free slots,
    // takes of each round, slots seeded, passes over the cells, selected cells
    // refused in each round, the highest slot seeded, then the cycles of the
    // count, threshold and take steps of each round
    integer seed_begin = 0, seed_free = 0, seed_passes = 0, seed_top = -1;
    integer seed_taken [0:1];
    integer seed_refused [0:1];
    integer seed_steps [0:7];
    integer seed_round, seed_step, seed_slot;
    reg seed_issuing = 1'b0;

    always @(posedge clk) begin
        seed_issuing <= dut.u_seed.issuing;
        if (dut.u_seed.start) begin
            seed_begin = cycle;
            seed_free = dut.u_seed.free_slots;
            seed_passes = 0;
            seed_top = -1;
            for (seed_round = 0; seed_round < 2; seed_round = seed_round + 1) begin
                seed_taken[seed_round] = 0;
                seed_refused[seed_round] = 0;
            end
            for (seed_step = 0; seed_step < 8; seed_step = seed_step + 1)
                seed_steps[seed_step] = 0;
        end
        seed_step = {dut.u_seed.second, dut.u_seed.pass};
        seed_steps[seed_step] = seed_steps[seed_step] + 1;
        if (dut.u_seed.issuing && !seed_issuing)
            seed_passes = seed_passes + 1;
        if (dut.u_seed.pass == 3 && dut.u_seed.selected && !dut.u_seed.stall) begin
            if (dut.u_seed.s3_room)
                seed_taken[dut.u_seed.second] = seed_taken[dut.u_seed.second] + 1;
            else
                seed_refused[dut.u_seed.second] = seed_refused[dut.u_seed.second] + 1;
        end
        seed_slot = dut.u_seed.slot_wr_addr;
        if (dut.seed_port && dut.u_seed.slot_wr_en && seed_slot > seed_top)
            seed_top = seed_slot;
        if (dut.u_seed.done)
            $fwrite(seed_file, "%0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n",
                    dut.job_seq, cycle - seed_begin + 1, seed_free, seed_taken[0],
                    seed_taken[1], dut.u_seed.seeded, seed_passes, seed_refused[0],
                    seed_refused[1], seed_top, seed_steps[1], seed_steps[2], seed_steps[3],
                    seed_steps[5], seed_steps[6], seed_steps[7]);
    end

    // ------------------------------------------------------------------
    // Event sequence

    integer events_file, step, kind, when, ack_mask, lock_op, lock_slot, overlap, got;
    integer pyramid_frame = 0;
    integer resets = 0;
    integer lists_due = 0;
    integer wait_cycles;
    integer s;

    task wait_idle;
        begin
            while (!(idle && lists_seen == lists_due)) @(negedge clk);
            repeat (3) @(negedge clk);
        end
    endtask

    task start_frame;
        input enable;
        begin
            while (held_tail - held_head >= 2) @(negedge clk);
            cfg_enable = enable;
            frm_start = 1'b1;
            frm_seq = pyramid_frame[7:0];
            frm_base = {pyramid_frame[6:0], 21'd0};
            frm_abs0 = pyramid_frame * 720;
            held_frame[held_tail] = pyramid_frame;
            held_tail = held_tail + 1;
            @(negedge clk);
            frm_start = 1'b0;
        end
    endtask

    task finish_frame;
        begin
            repeat (FRAME_LEN) @(negedge clk);
            frm_end = 1'b1;
            @(negedge clk);
            frm_end = 1'b0;
            repeat (50) @(negedge clk);
            frm_mem_done = 1'b1;
            @(negedge clk);
            frm_mem_done = 1'b0;
        end
    endtask

    initial begin
        #1;
        events_file = $fopen({dir, "/events.txt"}, "r");
        if (events_file == 0) begin
            $display("ERROR: no events file");
            $finish;
        end
        repeat (4) @(negedge clk);

        for (step = 0; step < STEPS; step = step + 1) begin
            got = $fscanf(events_file, "%d %d %d %d %d %d\n", kind, when, ack_mask, lock_op,
                          lock_slot, overlap);
            if (got != 6) begin
                $display("ERROR: events line %0d unreadable", step);
                errors = errors + 1;
            end

            if (step > 0 && !overlap && kind != K_LOST_AFTER)
                wait_idle;
            if ($test$plusargs("verbose"))
                $display("step %0d kind %0d at cycle %0d", step, kind, cycle);
            for (s = 0; s < 4; s = s + 1)
                if (ack_mask[s]) begin
                    command(1'b0, s[2:0]);
                    if (locked && locked_slot == s)
                        locked = 1'b0;
                end
            if (lock_op == OP_LOCK) begin
                command(1'b1, {1'b1, lock_slot[1:0]});
                locked = 1'b1;
                locked_slot = lock_slot;
            end else if (lock_op == OP_UNLOCK) begin
                command(1'b1, 3'd0);
                locked = 1'b0;
            end else if (lock_op == OP_ACK_AT_START) begin
                ack_arm_slot = lock_slot;
                ack_armed = 1'b1;
                ack_collisions_due = ack_collisions_due + 1;
            end else if (lock_op == OP_LOCK_AT_START) begin
                lock_arm_slot = lock_slot;
                lock_armed = 1'b1;
                collisions_due = collisions_due + 1;
            end

            if (kind != K_DISABLED)
                lists_due = lists_due + 1;

            case (kind)
                K_FRAME, K_DISABLED: begin
                    if (step == 0) begin
                        // Frame start in the first cycle after reset
                        @(negedge clk);
                        rst_n = 1'b1;
                        cfg_enable = 1'b1;
                        frm_start = 1'b1;
                        frm_seq = 8'd0;
                        held_frame[held_tail] = 0;
                        held_tail = held_tail + 1;
                        @(negedge clk);
                        frm_start = 1'b0;
                    end else
                        start_frame(kind != K_DISABLED);
                    finish_frame;
                    pyramid_frame = pyramid_frame + 1;
                end
                K_LOST_MID: begin
                    start_frame(1'b1);
                    wait_cycles = 0;
                    while (jobs_in_seq[pyramid_frame % 256] < when &&
                           !(dut.state == 7 && dut.job_seq == pyramid_frame % 256) &&
                           wait_cycles < 200000) begin
                        @(negedge clk);
                        wait_cycles = wait_cycles + 1;
                    end
                    frm_abort = 1'b1;
                    @(negedge clk);
                    frm_abort = 1'b0;
                    // The pyramid frees an aborted frame's buffer by itself
                    held_tail = held_tail - 1;
                    pyramid_frame = pyramid_frame + 1;
                end
                K_LOST_AFTER: begin
                    frm_abort = 1'b1;
                    @(negedge clk);
                    frm_abort = 1'b0;
                end
                K_MEMERR_MID: begin
                    start_frame(1'b1);
                    wait_cycles = 0;
                    if (when >= 0)
                        while (jobs_in_seq[pyramid_frame % 256] < when &&
                               wait_cycles < FRAME_LEN - 10) begin
                            @(negedge clk);
                            wait_cycles = wait_cycles + 1;
                        end
                    else
                        wait_cycles = FRAME_LEN;
                    if (when >= 0)
                        pulse_mem_err;
                    repeat (FRAME_LEN - wait_cycles) @(negedge clk);
                    frm_end = 1'b1;
                    @(negedge clk);
                    frm_end = 1'b0;
                    repeat (50) @(negedge clk);
                    frm_mem_done = 1'b1;
                    @(negedge clk);
                    frm_mem_done = 1'b0;
                    if (when < 0) begin
                        // During seed selection
                        while (!(dut.state == 8 && dut.job_seq == pyramid_frame % 256))
                            @(negedge clk);
                        repeat (-200 * when) @(negedge clk);
                        $fwrite(seed_abort_file, "%0d %0d\n", dut.u_seed.pass,
                                dut.u_seed.second);
                        pulse_mem_err;
                    end
                    pyramid_frame = pyramid_frame + 1;
                end
                K_MEMERR_IDLE: begin
                    pulse_mem_err;
                end
                K_HDR_AFTER: begin
                    lists_due = lists_due + 1;
                    start_frame(1'b1);
                    finish_frame;
                    wait_cycles = 0;
                    while (dut.state != 13 && wait_cycles < 400000) begin
                        @(negedge clk);
                        wait_cycles = wait_cycles + 1;
                    end
                    mem_err_task = 1'b1;
                    @(negedge clk);
                    mem_err_task = 1'b0;
                    pyramid_frame = pyramid_frame + 1;
                end
                K_HDR_ERR: begin
                    header_error_armed = 1'b1;
                    header_errors_due = header_errors_due + 1;
                    start_frame(1'b1);
                    finish_frame;
                    pyramid_frame = pyramid_frame + 1;
                end
                K_ERR_AT_START, K_ERR_AT_START_DISABLED: begin
                    while (held_tail - held_head >= 2) @(negedge clk);
                    cfg_enable = kind == K_ERR_AT_START;
                    frm_start = 1'b1;
                    mem_err_task = 1'b1;
                    frm_seq = pyramid_frame[7:0];
                    frm_base = {pyramid_frame[6:0], 21'd0};
                    frm_abs0 = pyramid_frame * 720;
                    held_frame[held_tail] = pyramid_frame;
                    held_tail = held_tail + 1;
                    @(negedge clk);
                    frm_start = 1'b0;
                    mem_err_task = 1'b0;
                    finish_frame;
                    pyramid_frame = pyramid_frame + 1;
                end
                K_ERR_BEFORE_START: begin
                    lists_due = lists_due + 1;
                    while (held_tail - held_head >= 2) @(negedge clk);
                    mem_err_task = 1'b1;
                    @(negedge clk);
                    mem_err_task = 1'b0;
                    start_frame(1'b1);
                    finish_frame;
                    pyramid_frame = pyramid_frame + 1;
                end
                K_ERR_TRIPLE: begin
                    @(negedge clk);
                    mem_err_task = 1'b1;
                    repeat (3) @(negedge clk);
                    mem_err_task = 1'b0;
                end
                K_ERR_PRE_ISSUE, K_ERR_ISSUE: begin
                    header_issue_due = header_issue_due + 1;
                    if (kind == K_ERR_PRE_ISSUE)
                        pre_issue_armed = 1'b1;
                    else
                        issue_armed = 1'b1;
                    start_frame(1'b1);
                    finish_frame;
                    pyramid_frame = pyramid_frame + 1;
                end
                K_LOSS_ERR_IDLE: begin
                    @(negedge clk);
                    frm_abort = 1'b1;
                    mem_err_task = 1'b1;
                    @(negedge clk);
                    frm_abort = 1'b0;
                    mem_err_task = 1'b0;
                end
                K_LOSS_ERR_OPEN: begin
                    lists_due = lists_due + 1;
                    start_frame(1'b1);
                    repeat (FRAME_LEN) @(negedge clk);
                    frm_end = 1'b1;
                    @(negedge clk);
                    frm_end = 1'b0;
                    if (!(dut.pre_header && dut.state >= 2 && dut.state <= 12)) begin
                        $display("ERROR: no list open for the loss and error, state %0d", dut.state);
                        errors = errors + 1;
                    end
                    frm_abort = 1'b1;
                    mem_err_task = 1'b1;
                    @(negedge clk);
                    frm_abort = 1'b0;
                    mem_err_task = 1'b0;
                    repeat (50) @(negedge clk);
                    frm_mem_done = 1'b1;
                    @(negedge clk);
                    frm_mem_done = 1'b0;
                    pyramid_frame = pyramid_frame + 1;
                end
                K_QUEUE_FULL: begin
                    lists_due = lists_due + 4;
                    header_hold = 1'b1;
                    start_frame(1'b1);
                    finish_frame;
                    pyramid_frame = pyramid_frame + 1;
                    wait_cycles = 0;
                    while (!(dut.state == 13 && dut.u_writer.hdr_wait) && wait_cycles < 400000) begin
                        @(negedge clk);
                        wait_cycles = wait_cycles + 1;
                    end
                    repeat (3) begin
                        start_frame(1'b1);
                        repeat (20) @(negedge clk);
                        frm_abort = 1'b1;
                        @(negedge clk);
                        frm_abort = 1'b0;
                        held_tail = held_tail - 1;
                        pyramid_frame = pyramid_frame + 1;
                    end
                    if (!dut.q_full) begin
                        $display("ERROR: queue not full");
                        errors = errors + 1;
                    end
                    frm_abort = 1'b1;
                    @(negedge clk);
                    frm_abort = 1'b0;
                    repeat (5) @(negedge clk);
                    pulse_mem_err;
                    repeat (20) @(negedge clk);
                    if (!dut.loss_held || !dut.err_held) begin
                        $display("ERROR: loss or error not held while the queue is full");
                        errors = errors + 1;
                    end
                    header_hold = 1'b0;
                end
                K_RESET: begin
                    // Reset in the middle of a frame, which leaves no list
                    lists_due = lists_due - 1;
                    start_frame(1'b1);
                    wait_cycles = 0;
                    while (jobs_in_seq[pyramid_frame % 256] < when &&
                           !(dut.state == 7 && dut.job_seq == pyramid_frame % 256) &&
                           wait_cycles < 200000) begin
                        @(negedge clk);
                        wait_cycles = wait_cycles + 1;
                    end
                    rst_n = 1'b0;
                    repeat (3) @(negedge clk);
                    held_head = 0;
                    held_tail = 0;
                    queue_count = 0;
                    res_valid = 1'b0;
                    eng_idle = 1'b1;
                    bursts = 0;
                    beat = 0;
                    done_count = 0;
                    outstanding = 0;
                    locked = 1'b0;
                    pyramid_frame = pyramid_frame + 1;
                    resets = resets + 1;

                    // The next frame starts in the first cycle after the release
                    lists_due = lists_due + 1;
                    rst_n = 1'b1;
                    cfg_enable = 1'b1;
                    frm_start = 1'b1;
                    frm_seq = pyramid_frame[7:0];
                    held_frame[held_tail] = pyramid_frame;
                    held_tail = held_tail + 1;
                    @(negedge clk);
                    frm_start = 1'b0;
                    finish_frame;
                    pyramid_frame = pyramid_frame + 1;
                end
                default: ;
            endcase
        end

        wait_idle;
        $fwrite(log_file, "registers %0d %0d %0d %0d %04h\n", frame_count, active_tracks,
                overloads, losses, list_state);
        if (held_head != held_tail) begin
            $display("ERROR: %0d candidate buffers never released", held_tail - held_head);
            errors = errors + 1;
        end
        if (ack_collisions != ack_collisions_due) begin
            $display("ERROR: an acknowledgement never met a list start (%0d of %0d)",
                     ack_collisions, ack_collisions_due);
            errors = errors + 1;
        end
        if (watch_hits != header_issue_due || header_errors != header_errors_due) begin
            $display("ERROR: %0d of %0d errors placed at a header issue, %0d of %0d header write errors",
                     watch_hits, header_issue_due, header_errors, header_errors_due);
            errors = errors + 1;
        end
        if (collisions != collisions_due) begin
            $display("ERROR: the lock never met a list start");
            errors = errors + 1;
        end
        $fclose(log_file);
        $fclose(job_file);
        $fclose(seed_file);
        $fclose(seed_abort_file);
        $display("cycles: sort %0d, seed selection %0d, list close %0d (largest in the run)",
                 sort_max, seed_max, close_max);
        $display("tb_table: %0d lists, %0d cycles, %0d lock collisions, %0d resets, %0d errors",
                 lists_seen, cycle, collisions, resets, errors);
        $finish;
    end

    initial begin
        #(TIMEOUT * 10);
        $display("ERROR: timeout at step %0d, state %0d, lists %0d of %0d, idle %b, held %0d to %0d, queue %0d %0d %0d",
                 step, dut.state, lists_seen, lists_due, idle, held_head, held_tail, dut.q_head, dut.q_proc, dut.q_tail);
        $finish;
    end

endmodule
