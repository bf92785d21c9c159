// Unit testbench for trk_pyramid with trk_bands
`timescale 1ns / 1ps

module tb_pyramid;

    parameter FRAME_W  = 1280;
    parameter FRAME_H  = 96;
    parameter FRAMES   = 3;
    parameter MAXBEATS = FRAME_W / 2 * FRAME_H * FRAMES;

    localparam BEATS_LINE = FRAME_W / 2;
    localparam CELLS      = FRAME_W / 32 * (FRAME_H / 24);

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #5 clk = !clk;

    // stimulus settings
    integer seed;
    integer gap_percent;
    integer line_gap;
    integer frame_gap;
    integer mem_stall;
    integer mem_ready_pm;
    integer harris_value;
    integer lost_frame;
    integer lost_line;
    integer short_frame;
    integer expect_events;
    integer release_delay;
    integer reset_frame;
    integer reset_line;
    reg     reset_request = 1'b0;
    reg     reset_done = 1'b0;
    integer error_burst;
    integer bursts_done = 0;
    integer mem_errors = 0;
    integer overruns = 0;
    integer max_cycles;
    integer drain_cycles;
    integer log_file;
    integer cycle = 0;
    integer errors = 0;
    reg [1023:0] frames_path;
    reg [1023:0] log_path;

    reg [15:0] pixels [0:MAXBEATS-1];

    // DUT
    reg         cam_valid = 1'b0;
    wire        cam_ready;
    reg  [15:0] cam_data = 16'd0;
    reg         cam_sof = 1'b0;
    reg         cam_eol = 1'b0;
    reg         cam_lost = 1'b0;
    wire        frm_par;

    wire        frm_start, frm_end, frm_mem_done, frm_overrun, frm_abort, cam_waiting;
    wire [7:0]  frm_seq;
    wire [39:0] frm_rows;
    wire [27:0] frm_base;
    wire [19:0] frm_abs0;
    reg         cand_rd_en = 1'b0;
    reg  [10:0] cand_rd_cell = 11'd0;
    wire [18:0] cand_rd_data;
    reg         cand_release = 1'b0;

    wire        mc_req_valid, mc_req_write, mc_wvalid, mc_wlast, mem_err, overrun;
    reg         mc_req_ready = 1'b0;
    wire [23:0] mc_req_addr;
    wire [4:0]  mc_req_len;
    reg         mc_wready = 1'b0;
    wire [63:0] mc_wdata;
    reg         mc_wdone = 1'b0;
    reg         mc_werr = 1'b0;

    wire [4:0]   ba_en_l0, ba_we_l0;
    wire [64:0]  ba_addr_l0;
    wire [159:0] ba_wdata_l0, ba_rdata_l0;
    wire [2:0]   ba_en_l1, ba_we_l1;
    wire [38:0]  ba_addr_l1;
    wire [47:0]  ba_wdata_l1, ba_rdata_l1;
    wire [1:0]   ba_en_l2, ba_we_l2, ba_en_l3, ba_we_l3;
    wire [23:0]  ba_addr_l2;
    wire [19:0]  ba_addr_l3;
    wire [31:0]  ba_wdata_l2, ba_rdata_l2, ba_wdata_l3, ba_rdata_l3;

    reg  [4:0]   bb_en_l0 = 5'd0;
    reg  [64:0]  bb_addr_l0 = 65'd0;
    wire [159:0] bb_data_l0;
    reg  [2:0]   bb_en_l1 = 3'd0;
    reg  [38:0]  bb_addr_l1 = 39'd0;
    wire [47:0]  bb_data_l1;
    reg  [1:0]   bb_en_l2 = 2'd0;
    reg  [23:0]  bb_addr_l2 = 24'd0;
    wire [31:0]  bb_data_l2;
    reg  [1:0]   bb_en_l3 = 2'd0;
    reg  [19:0]  bb_addr_l3 = 20'd0;
    wire [31:0]  bb_data_l3;

    trk_pyramid #(.FRAME_W(FRAME_W), .FRAME_H(FRAME_H), .CAM_BASE(24'h400000)) dut (
        .clk (clk), .rst_n (rst_n),
        .cam_valid (cam_valid), .cam_ready (cam_ready), .cam_data (cam_data),
        .cam_sof (cam_sof), .cam_eol (cam_eol), .cam_lost (cam_lost),
        .frm_par (frm_par), .harris_min (harris_value[30:0]),
        .frm_start (frm_start), .frm_seq (frm_seq), .frm_rows (frm_rows),
        .frm_base (frm_base), .frm_abs0 (frm_abs0), .frm_end (frm_end),
        .frm_mem_done (frm_mem_done), .frm_overrun (frm_overrun), .frm_abort (frm_abort),
        .cam_waiting (cam_waiting),
        .cand_rd_en (cand_rd_en), .cand_rd_cell (cand_rd_cell), .cand_rd_data (cand_rd_data),
        .cand_release (cand_release),
        .mc_req_valid (mc_req_valid), .mc_req_ready (mc_req_ready), .mc_req_write (mc_req_write),
        .mc_req_addr (mc_req_addr), .mc_req_len (mc_req_len),
        .mc_wvalid (mc_wvalid), .mc_wready (mc_wready), .mc_wdata (mc_wdata), .mc_wlast (mc_wlast),
        .mc_wdone (mc_wdone), .mc_werr (mc_werr), .mem_err (mem_err), .overrun (overrun),
        .ba_en_l0 (ba_en_l0), .ba_we_l0 (ba_we_l0), .ba_addr_l0 (ba_addr_l0),
        .ba_wdata_l0 (ba_wdata_l0), .ba_rdata_l0 (ba_rdata_l0),
        .ba_en_l1 (ba_en_l1), .ba_we_l1 (ba_we_l1), .ba_addr_l1 (ba_addr_l1),
        .ba_wdata_l1 (ba_wdata_l1), .ba_rdata_l1 (ba_rdata_l1),
        .ba_en_l2 (ba_en_l2), .ba_we_l2 (ba_we_l2), .ba_addr_l2 (ba_addr_l2),
        .ba_wdata_l2 (ba_wdata_l2), .ba_rdata_l2 (ba_rdata_l2),
        .ba_en_l3 (ba_en_l3), .ba_we_l3 (ba_we_l3), .ba_addr_l3 (ba_addr_l3),
        .ba_wdata_l3 (ba_wdata_l3), .ba_rdata_l3 (ba_rdata_l3)
    );

    trk_bands bands (
        .clk (clk),
        .ba_en_l0 (ba_en_l0), .ba_we_l0 (ba_we_l0), .ba_addr_l0 (ba_addr_l0),
        .ba_wdata_l0 (ba_wdata_l0), .ba_rdata_l0 (ba_rdata_l0),
        .ba_en_l1 (ba_en_l1), .ba_we_l1 (ba_we_l1), .ba_addr_l1 (ba_addr_l1),
        .ba_wdata_l1 (ba_wdata_l1), .ba_rdata_l1 (ba_rdata_l1),
        .ba_en_l2 (ba_en_l2), .ba_we_l2 (ba_we_l2), .ba_addr_l2 (ba_addr_l2),
        .ba_wdata_l2 (ba_wdata_l2), .ba_rdata_l2 (ba_rdata_l2),
        .ba_en_l3 (ba_en_l3), .ba_we_l3 (ba_we_l3), .ba_addr_l3 (ba_addr_l3),
        .ba_wdata_l3 (ba_wdata_l3), .ba_rdata_l3 (ba_rdata_l3),
        .bb_en_l0 (bb_en_l0), .bb_addr_l0 (bb_addr_l0), .bb_data_l0 (bb_data_l0),
        .bb_en_l1 (bb_en_l1), .bb_addr_l1 (bb_addr_l1), .bb_data_l1 (bb_data_l1),
        .bb_en_l2 (bb_en_l2), .bb_addr_l2 (bb_addr_l2), .bb_data_l2 (bb_data_l2),
        .bb_en_l3 (bb_en_l3), .bb_addr_l3 (bb_addr_l3), .bb_data_l3 (bb_data_l3)
    );

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cycle == max_cycles) begin
            $fdisplay(log_file, "ERROR no progress after %0d cycles", cycle);
            $fclose(log_file);
            $finish;
        end
    end

    // ------------------------------------------------------------------
    // Camera stream, driven from the clock edge so that it sees ready as the
    // DUT does

    integer frame = 0, line = 0, beat = 0, wait_cycles = 0, stall_cycles = 0;
    integer lost_timer = 0, index;
    integer phase = 0;
    reg     lost_done = 1'b0;
    reg     taken;

    always @(posedge clk) if (rst_n && !reset_request) begin
        if (lost_timer > 0) begin
            lost_timer = lost_timer - 1;
            if (lost_timer == 0)
                cam_lost <= 1'b0;
        end

        taken = cam_valid && cam_ready;
        if (cam_valid && !cam_ready) begin
            stall_cycles = stall_cycles + 1;
            if (!cam_sof) begin
                $fdisplay(log_file, "ERROR ready low on a beat without sof at cycle %0d", cycle);
                errors = errors + 1;
            end
        end

        if (taken) begin
            cam_valid <= 1'b0;
            cam_sof   <= 1'b0;
            cam_eol   <= 1'b0;
            if (phase == 0) begin
                phase = 1;
                wait_cycles = 3;
            end else begin
                // row timing for the patch checks
                if (beat == BEATS_LINE - 1)
                    $fdisplay(log_file, "Z %0d %0d %0d", frame, line, cycle);
                beat = beat + 1;
                if (beat == BEATS_LINE) begin
                    beat = 0;
                    line = line + 1;
                    wait_cycles = line_gap;
                    if (line == FRAME_H || (frame == short_frame && line == FRAME_H - 1)) begin
                        line = 0;
                        frame = frame + 1;
                        wait_cycles = line_gap + frame_gap;
                        if (frame == FRAMES)
                            phase = 2;
                    end
                end
            end
        end

        if (phase == 1 && (!cam_valid || taken)) begin
            if (wait_cycles > 0)
                wait_cycles = wait_cycles - 1;
            else if (frame == lost_frame && line == lost_line && beat == 100 && !lost_done) begin
                cam_lost  <= 1'b1;
                lost_timer = 20;
                lost_done  = 1'b1;
                line  = 0;
                beat  = 0;
                frame = frame + 1;
                wait_cycles = 20 + frame_gap;
                if (frame == FRAMES)
                    phase = 2;
            end else if (frame == reset_frame && line == reset_line && beat == 50 && !reset_done) begin
                reset_request <= 1'b1;
                reset_done = 1'b1;
                line  = 0;
                beat  = 0;
                frame = frame + 1;
                if (frame == FRAMES)
                    phase = 2;
            end else if (($random(seed) % 100 + 100) % 100 >= gap_percent) begin
                index = (frame * FRAME_H + line) * BEATS_LINE + beat;
                if (line == 0 && beat == 0)
                    $fdisplay(log_file, "O %0d %0d", frame, cycle);
                cam_valid <= 1'b1;
                cam_data  <= pixels[index];
                cam_sof   <= line == 0 && beat == 0;
                cam_eol   <= beat == BEATS_LINE - 1;
            end
        end
    end

    task idle;
        input integer count;
        integer n;
        begin
            for (n = 0; n < count; n = n + 1)
                @(posedge clk);
        end
    endtask

    // frame start parity as the table would drive it
    reg [7:0] started_frames = 8'd0;

    always @(posedge clk)
        if (frm_start)
            started_frames <= started_frames + 8'd1;

    assign frm_par = started_frames[0];

    // no unknown control output after reset (only a four-state simulator can see one)
    always @(posedge clk)
        if (rst_n && ^{cam_ready, cam_waiting, frm_start, frm_end, frm_mem_done, frm_overrun, frm_abort,
                       frm_seq, frm_rows, frm_base, frm_abs0, mc_req_valid, mc_wvalid,
                       mem_err, overrun, ba_en_l0, ba_we_l0, ba_en_l1, ba_we_l1, ba_en_l2,
                       ba_we_l2, ba_en_l3, ba_we_l3} === 1'bx) begin
            $fdisplay(log_file, "ERROR unknown control output at cycle %0d", cycle);
            errors = errors + 1;
        end

    // ------------------------------------------------------------------
    // Memory model: random ready, write response some cycles after the last beat

    integer burst_q_addr [0:63];
    integer burst_q_len  [0:63];
    integer burst_head = 0, burst_tail = 0;
    integer beat_in_burst = 0;
    integer done_time [0:63];
    integer done_head = 0, done_tail = 0;
    integer outstanding = 0;
    integer request_start = -1;

    always @(posedge clk) if (!rst_n) begin
        burst_head = burst_tail;
        done_head = done_tail;
        beat_in_burst = 0;
        request_start = -1;
        mc_wdone <= 1'b0;
        mc_req_ready <= 1'b1;
        mc_wready <= 1'b1;
        if (cam_ready || mc_req_valid || mc_wvalid) begin
            $fdisplay(log_file, "ERROR a ready or valid output is high in reset at cycle %0d", cycle);
            errors = errors + 1;
        end
    end else begin
        // +mem_ready_pm gives the ready rate per mille, for rates below 1 %
        if (mem_ready_pm >= 0) begin
            mc_req_ready <= ($random(seed) % 1000 + 1000) % 1000 < mem_ready_pm;
            mc_wready    <= ($random(seed) % 1000 + 1000) % 1000 < mem_ready_pm;
        end else begin
            mc_req_ready <= ($random(seed) % 100 + 100) % 100 >= mem_stall;
            mc_wready    <= ($random(seed) % 100 + 100) % 100 >= mem_stall;
        end
        mc_wdone     <= 1'b0;

        // a burst starts when its request is first offered
        if (mc_req_valid && request_start < 0)
            request_start = cycle;

        if (mc_req_valid && mc_req_ready) begin
            if (!mc_req_write || mc_req_addr[2:0] != 3'd0
                    || (mc_req_addr[9:0] + 8 * (mc_req_len + 1)) > 1024) begin
                $fdisplay(log_file, "ERROR bad request %h len %0d", mc_req_addr, mc_req_len);
                errors = errors + 1;
            end
            $fdisplay(log_file, "R %h %0d %0d %0d %0d", mc_req_addr, mc_req_len, frm_seq, request_start, cycle);
            request_start = -1;
            burst_q_addr[burst_tail % 64] = mc_req_addr;
            burst_q_len[burst_tail % 64]  = mc_req_len;
            burst_tail = burst_tail + 1;
        end

        if (mc_wvalid && mc_wready) begin
            if (burst_head == burst_tail) begin
                $fdisplay(log_file, "ERROR write beat before its request at cycle %0d", cycle);
                errors = errors + 1;
            end else begin
                $fdisplay(log_file, "W %h %h %0d", burst_q_addr[burst_head % 64] + 8 * beat_in_burst, mc_wdata, cycle);
                if (mc_wlast != (beat_in_burst == burst_q_len[burst_head % 64])) begin
                    $fdisplay(log_file, "ERROR wlast at beat %0d", beat_in_burst);
                    errors = errors + 1;
                end
                if (beat_in_burst == burst_q_len[burst_head % 64]) begin
                    beat_in_burst = 0;
                    burst_head = burst_head + 1;
                    done_time[done_tail % 64] = cycle + 2 + ($random(seed) % 8 + 8) % 8;
                    done_tail = done_tail + 1;
                end else
                    beat_in_burst = beat_in_burst + 1;
            end
        end

        mc_werr <= 1'b0;
        if (done_head != done_tail && done_time[done_head % 64] <= cycle) begin
            mc_wdone  <= 1'b1;
            mc_werr   <= bursts_done == error_burst;
            done_head = done_head + 1;
            bursts_done = bursts_done + 1;
        end
        if (mem_err) begin
            mem_errors = mem_errors + 1;
            $fdisplay(log_file, "M %0d", cycle);
        end
        if (overrun) begin
            overruns = overruns + 1;
            $fdisplay(log_file, "V %0d", cycle);
        end
    end

    // ------------------------------------------------------------------
    // Band rows read back through port B as each row completes

    reg [27:0] base_now;
    reg [7:0]  seq_now;
    reg [9:0]  rows_seen [0:3];
    integer    row_q [0:3][0:127];
    integer    row_head [0:3];
    integer    row_tail [0:3];
    integer    word_at [0:3];
    integer    row_at [0:3];
    reg        pending [0:3];
    integer    pending_bank [0:3];
    integer    pending_word [0:3];
    reg        issued [0:3];
    integer    issued_bank [0:3];
    integer    issued_word [0:3];
    integer    lvl, k, q, bank, banks, depth, words, mult, last_word;

    initial begin
        for (lvl = 0; lvl < 4; lvl = lvl + 1) begin
            row_head[lvl] = 0;
            row_tail[lvl] = 0;
            word_at[lvl]  = -1;
            rows_seen[lvl] = 0;
            pending[lvl] = 1'b0;
            issued[lvl] = 1'b0;
        end
    end

    always @(posedge clk) begin
        // log the data of last cycle's reads
        for (lvl = 0; lvl < 4; lvl = lvl + 1)
            if (pending[lvl]) begin
                case (lvl)
                    0: $fdisplay(log_file, "B 0 %0d %h", pending_word[0], bb_data_l0[32 * pending_bank[0] +: 32]);
                    1: $fdisplay(log_file, "B 1 %0d %h", pending_word[1], bb_data_l1[16 * pending_bank[1] +: 16]);
                    2: $fdisplay(log_file, "B 2 %0d %h", pending_word[2], bb_data_l2[16 * pending_bank[2] +: 16]);
                    default: $fdisplay(log_file, "B 3 %0d %h", pending_word[3], bb_data_l3[16 * pending_bank[3] +: 16]);
                endcase
                pending[lvl] = 1'b0;
            end

        // data of a read shows two edges after the tb drives its enable
        for (lvl = 0; lvl < 4; lvl = lvl + 1) begin
            pending[lvl]      = issued[lvl];
            pending_bank[lvl] = issued_bank[lvl];
            pending_word[lvl] = issued_word[lvl];
            issued[lvl]       = 1'b0;
        end

        if (!rst_n)
            for (lvl = 0; lvl < 4; lvl = lvl + 1) begin
                rows_seen[lvl] = 0;
                row_head[lvl]  = row_tail[lvl];
                word_at[lvl]   = -1;
            end
        else if (frm_start) begin
            base_now = frm_base;
            seq_now  = frm_seq;
            for (lvl = 0; lvl < 4; lvl = lvl + 1)
                rows_seen[lvl] = 0;
            $fdisplay(log_file, "S %0d %0d %0d %0d %0d %0d", frm_seq, frm_base[6:0], frm_base[13:7],
                      frm_base[20:14], frm_base[27:21], frm_abs0);
        end else
            for (lvl = 0; lvl < 4; lvl = lvl + 1)
                if (frm_rows[10 * lvl +: 10] != rows_seen[lvl]) begin
                    if (frm_rows[10 * lvl +: 10] != rows_seen[lvl] + 1) begin
                        $fdisplay(log_file, "ERROR level %0d rows jump %0d to %0d", lvl, rows_seen[lvl], frm_rows[10 * lvl +: 10]);
                        errors = errors + 1;
                    end
                    // entry: (frame seq, row, ring position)
                    depth = lvl == 0 ? 85 : lvl == 1 ? 48 : lvl == 2 ? 24 : 16;
                    q = (base_now[7 * lvl +: 7] + rows_seen[lvl]) % depth;
                    row_q[lvl][row_tail[lvl] % 128] = {seq_now, rows_seen[lvl][9:0], 7'd0, q[6:0]};
                    row_tail[lvl] = row_tail[lvl] + 1;
                    rows_seen[lvl] = rows_seen[lvl] + 1;
                end

        bb_en_l0 <= 5'd0;
        bb_en_l1 <= 3'd0;
        bb_en_l2 <= 2'd0;
        bb_en_l3 <= 2'd0;
        for (lvl = 0; lvl < 4; lvl = lvl + 1) begin
            banks = lvl == 0 ? 5 : lvl == 1 ? 3 : 2;
            words = lvl == 0 ? FRAME_W / 4 : FRAME_W / (2 << lvl);
            mult  = lvl < 2 ? 320 : lvl == 2 ? 160 : 80;
            if (word_at[lvl] < 0 && row_head[lvl] != row_tail[lvl]) begin
                row_at[lvl]  = row_q[lvl][row_head[lvl] % 128];
                row_head[lvl] = row_head[lvl] + 1;
                word_at[lvl] = 0;
                $fdisplay(log_file, "L %0d %0d %0d %0d", lvl, (row_at[lvl] >> 24) & 255, (row_at[lvl] >> 14) & 1023, row_at[lvl] & 127);
            end
            if (word_at[lvl] >= 0) begin
                q    = row_at[lvl] & 127;
                bank = q % banks;
                issued[lvl] = 1'b1;
                issued_bank[lvl] = bank;
                issued_word[lvl] = word_at[lvl];
                case (lvl)
                    0: begin bb_en_l0[bank] <= 1'b1; bb_addr_l0[13 * bank +: 13] <= (q / banks) * mult + word_at[lvl]; end
                    1: begin bb_en_l1[bank] <= 1'b1; bb_addr_l1[13 * bank +: 13] <= (q / banks) * mult + word_at[lvl]; end
                    2: begin bb_en_l2[bank] <= 1'b1; bb_addr_l2[12 * bank +: 12] <= (q / banks) * mult + word_at[lvl]; end
                    default: begin bb_en_l3[bank] <= 1'b1; bb_addr_l3[10 * bank +: 10] <= (q / banks) * mult + word_at[lvl]; end
                endcase
                word_at[lvl] = word_at[lvl] + 1 == words ? -1 : word_at[lvl] + 1;
            end
        end
    end

    // ------------------------------------------------------------------
    // Frame events and the candidate table, read out at each memory done

    integer mem_done_count = 0;
    integer end_count = 0;
    integer abort_count = 0;
    integer cand_cell = -1;
    reg     cand_pending = 1'b0;
    reg     cand_issued = 1'b0;
    integer cand_issued_cell;
    integer cand_pending_cell;

    always @(posedge clk) begin
        cand_release <= 1'b0;
        cand_rd_en   <= 1'b0;
        if (frm_end) begin
            end_count = end_count + 1;
            $fdisplay(log_file, "E %0d %0d", frm_seq, cycle);
        end
        if (frm_abort) begin
            abort_count = abort_count + 1;
            $fdisplay(log_file, "A %0d %0d", frm_seq, cycle);
        end
        if (cand_pending) begin
            $fdisplay(log_file, "C %0d %h", cand_pending_cell, cand_rd_data);
            cand_pending = 1'b0;
        end
        if (cand_issued) begin
            cand_pending = 1'b1;
            cand_pending_cell = cand_issued_cell;
            cand_issued = 1'b0;
        end
        if (frm_mem_done) begin
            mem_done_count = mem_done_count + 1;
            $fdisplay(log_file, "D %0d %0d %0d", frm_seq, cycle, frm_overrun);
            cand_cell = release_delay > 0 ? -1 - release_delay : 0;
        end else if (cand_cell < -1) begin
            cand_cell = cand_cell + 1;
            if (cand_cell == -1)
                cand_cell = 0;
        end else if (cand_cell >= 0) begin
            cand_rd_en   <= 1'b1;
            cand_rd_cell <= cand_cell;
            cand_issued = 1'b1;
            cand_issued_cell = cand_cell;
            cand_cell = cand_cell + 1 == CELLS ? -1 : cand_cell + 1;
            if (cand_cell < 0)
                cand_release <= 1'b1;
        end
    end

    // ------------------------------------------------------------------
    // Sequence

    integer limit;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("gap=%d", gap_percent)) gap_percent = 20;
        if (!$value$plusargs("line_gap=%d", line_gap)) line_gap = 8;
        if (!$value$plusargs("frame_gap=%d", frame_gap)) frame_gap = 1;
        if (!$value$plusargs("mem_stall=%d", mem_stall)) mem_stall = 30;
        if (!$value$plusargs("mem_ready_pm=%d", mem_ready_pm)) mem_ready_pm = -1;
        if (!$value$plusargs("harris_min=%d", harris_value)) harris_value = 20000;
        if (!$value$plusargs("lost_frame=%d", lost_frame)) lost_frame = -1;
        if (!$value$plusargs("lost_line=%d", lost_line)) lost_line = 40;
        if (!$value$plusargs("short_frame=%d", short_frame)) short_frame = -1;
        if (!$value$plusargs("expect=%d", expect_events)) expect_events = FRAMES;
        if (!$value$plusargs("release_delay=%d", release_delay)) release_delay = 0;
        if (!$value$plusargs("reset_frame=%d", reset_frame)) reset_frame = -1;
        if (!$value$plusargs("reset_line=%d", reset_line)) reset_line = 48;
        if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = FRAMES * FRAME_H * 2500 + 400000;
        if (!$value$plusargs("error_burst=%d", error_burst)) error_burst = -1;
        if (!$value$plusargs("drain=%d", drain_cycles)) drain_cycles = 200000;
        if (!$value$plusargs("frames=%s", frames_path)) frames_path = "frames.hex";
        if (!$value$plusargs("log=%s", log_path)) log_path = "tb.log";
        log_file = $fopen(log_path, "w");
        $readmemh(frames_path, pixels);

        idle(5);
        @(negedge clk);
        rst_n = 1'b1;

        // a beat in the first cycle after reset is taken (and dropped, no sof)
        cam_valid = 1'b1;
        while (phase != 2) begin
            @(posedge clk);
            if (reset_request) begin
                // reset in mid-frame, then a frame start in the first cycle after it
                @(negedge clk);
                rst_n = 1'b0;
                cam_valid = 1'b0;
                $fdisplay(log_file, "X %0d", cycle);
                idle(10);
                @(negedge clk);
                rst_n = 1'b1;
                reset_request = 1'b0;
                if (phase != 2) begin
                    index = (frame * FRAME_H + line) * BEATS_LINE + beat;
                    $fdisplay(log_file, "O %0d %0d", frame, cycle);
                    cam_valid = 1'b1;
                    cam_data  = pixels[index];
                    cam_sof   = 1'b1;
                    cam_eol   = 1'b0;
                end
            end
        end

        // wait for every frame's memory writes
        limit = cycle + drain_cycles;
        while (cycle < limit && (mem_done_count + abort_count < expect_events || cand_cell != -1 || done_head != done_tail))
            @(posedge clk);
        idle(100);
        if (cycle >= limit) begin
            $fdisplay(log_file, "ERROR timeout waiting for memory done");
            errors = errors + 1;
        end
        $fdisplay(log_file, "F frames %0d ends %0d mem_done %0d aborts %0d stalls %0d mem_errors %0d overruns %0d errors %0d cycles %0d",
                  FRAMES, end_count, mem_done_count, abort_count, stall_cycles, mem_errors, overruns, errors, cycle);
        $fclose(log_file);
        $finish;
    end

endmodule
