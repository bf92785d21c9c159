// Testbench of trk_engine with behavioural bands, table and memory client
`timescale 1ns / 1ps

module tb_engine;

    parameter FRAME_W  = 1280;
    parameter FRAME_H  = 720;
    parameter CAM_BASE = 24'h000000;

    // Run-time settings, overridden by plusargs of the same name
    integer LINE = 1111;
    integer READY_PCT = 70;
    integer LAT_MIN = 12;
    integer LAT_SPAN = 30;
    integer READ_ERR = -1;
    integer WRITE_ERR = -1;
    integer ABORT_AT = -1;
    integer TIMEOUT = 4000000;
    integer NEXT_FRAME = -1;

    localparam ABS_BASE = FRAME_H;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    always #5 clk = ~clk;

    integer seed = 7;
    reg abort = 1'b0;
    reg abort_seen = 1'b0;
    reg resume = 1'b0;
    integer quiet_cycles = 0;
    reg aborted_once = 1'b0;
    integer cycle = 0;
    integer failures = 0;
    reg [1023:0] data_dir;
    integer result_file;

    //------------------------------------------------------------------
    // Frame progress and band model
    //------------------------------------------------------------------

    reg [7:0] level0 [0:FRAME_W*FRAME_H-1];
    reg [7:0] level1 [0:FRAME_W*FRAME_H/4-1];
    reg [7:0] level2 [0:FRAME_W*FRAME_H/16-1];
    reg [7:0] level3 [0:FRAME_W*FRAME_H/64-1];

    integer rows0 = 0;
    integer frame_start = 200;
    wire [9:0] rows_l0 = rows0;
    wire [9:0] rows_l1 = rows0 / 2;
    wire [9:0] rows_l2 = rows0 / 4;
    wire [9:0] rows_l3 = rows0 / 8;

    // With +NEXT_FRAME the pyramid starts the next frame that many cycles after
    // the last row, before any of its rows is written
    integer last_row_cycle = -1;
    wire next_frame = NEXT_FRAME >= 0 && last_row_cycle >= 0 && cycle >= last_row_cycle + NEXT_FRAME;
    wire [39:0] frm_rows = next_frame ? 40'd0 : {rows_l3, rows_l2, rows_l1, rows_l0};
    wire [19:0] frm_abs0 = ABS_BASE + rows0;
    wire [7:0]  frm_seq = next_frame ? 8'd6 : 8'd5;

    // Ring positions of this frame, after one earlier frame of the same size
    wire [6:0] base0 = (ABS_BASE) % 85;
    wire [6:0] base1 = (ABS_BASE / 2) % 48;
    wire [6:0] base2 = (ABS_BASE / 4) % 24;
    wire [6:0] base3 = (ABS_BASE / 8) % 16;

    always @(posedge clk)
        if (rst_n) begin
            cycle = cycle + 1;
            if (cycle >= frame_start && rows0 < FRAME_H && (cycle - frame_start) % LINE == LINE - 1) begin
                rows0 = rows0 + 1;
                if (rows0 == FRAME_H)
                    last_row_cycle = cycle;
            end
        end

    function [7:0] pixel;
        input integer level;
        input integer x;
        input integer y;
        integer width;
        begin
            width = FRAME_W >> level;
            if (x >= width)
                pixel = 8'h00;
            else
                case (level)
                    0: pixel = level0[y * width + x];
                    1: pixel = level1[y * width + x];
                    2: pixel = level2[y * width + x];
                    default: pixel = level3[y * width + x];
                endcase
        end
    endfunction

    // Newest frame row held at a ring position, or a marker for rows of the earlier frame
    function [31:0] band_word;
        input integer level;
        input integer bank;
        input integer address;
        integer per_row, banks, depth, position, rows, row, word, base, span;
        begin
            per_row = (level <= 1) ? 320 : (level == 2) ? 160 : 80;
            banks = (level == 0) ? 5 : (level == 1) ? 3 : 2;
            depth = (level == 0) ? 85 : (level == 1) ? 48 : (level == 2) ? 24 : 16;
            base = (level == 0) ? base0 : (level == 1) ? base1 : (level == 2) ? base2 : base3;
            rows = (level == 0) ? rows_l0 : (level == 1) ? rows_l1 : (level == 2) ? rows_l2 : rows_l3;
            position = (address / per_row) * banks + bank;
            word = address % per_row;
            span = (level == 0) ? 4 : 2;
            row = rows - 1 - ((base + rows - 1 - position + 16 * depth) % depth);
            if (rows == 0 || row < 0)
                band_word = 32'hA5A5A5A5;
            else if (span == 4)
                band_word = {pixel(0, 4*word+3, row), pixel(0, 4*word+2, row),
                             pixel(0, 4*word+1, row), pixel(0, 4*word, row)};
            else
                band_word = {16'd0, pixel(level, 2*word+1, row), pixel(level, 2*word, row)};
        end
    endfunction

    wire [4:0]   bb_en_l0;
    wire [64:0]  bb_addr_l0;
    reg  [159:0] bb_data_l0;
    wire [2:0]   bb_en_l1;
    wire [38:0]  bb_addr_l1;
    reg  [47:0]  bb_data_l1;
    wire [1:0]   bb_en_l2;
    wire [23:0]  bb_addr_l2;
    reg  [31:0]  bb_data_l2;
    wire [1:0]   bb_en_l3;
    wire [19:0]  bb_addr_l3;
    reg  [31:0]  bb_data_l3;
    reg  [31:0]  word_value;
    integer b;

    always @(posedge clk) begin
        for (b = 0; b < 5; b = b + 1)
            if (bb_en_l0[b])
                bb_data_l0[32*b +: 32] <= band_word(0, b, bb_addr_l0[13*b +: 13]);
        for (b = 0; b < 3; b = b + 1)
            if (bb_en_l1[b]) begin
                word_value = band_word(1, b, bb_addr_l1[13*b +: 13]);
                bb_data_l1[16*b +: 16] <= word_value[15:0];
            end
        for (b = 0; b < 2; b = b + 1)
            if (bb_en_l2[b]) begin
                word_value = band_word(2, b, bb_addr_l2[12*b +: 12]);
                bb_data_l2[16*b +: 16] <= word_value[15:0];
            end
        for (b = 0; b < 2; b = b + 1)
            if (bb_en_l3[b]) begin
                word_value = band_word(3, b, bb_addr_l3[10*b +: 10]);
                bb_data_l3[16*b +: 16] <= word_value[15:0];
            end
    end

    //------------------------------------------------------------------
    // Jobs
    //------------------------------------------------------------------

    integer job_count = 0;
    integer job_next = 0;
    integer result_count = 0;
    integer job_slot_list [0:4095];
    integer job_sx_list [0:4095];
    integer job_sy_list [0:4095];
    integer job_vx_list [0:4095];
    integer job_vy_list [0:4095];
    integer job_new_list [0:4095];
    integer job_key_list [0:4095];

    reg         job_valid = 1'b0;
    wire        job_ready;
    reg  [10:0] job_slot = 0;
    reg  [13:0] job_sx = 0;
    reg  [12:0] job_sy = 0;
    reg  [15:0] job_vx = 0;
    reg  [15:0] job_vy = 0;
    reg         job_new = 0;
    reg  [6:0]  job_key = 0;
    reg  [11:0] path_cost_max [0:0];

    always @(posedge clk)
        if (rst_n) begin
            if (job_valid && job_ready)
                job_next = job_next + 1;
            if (resume) begin
                job_next = result_count;
                abort_seen <= 1'b0;
            end
            if (job_next < job_count && !abort_seen && !resume) begin
                job_valid <= 1'b1;
                job_slot <= job_slot_list[job_next];
                job_sx <= job_sx_list[job_next];
                job_sy <= job_sy_list[job_next];
                job_vx <= job_vx_list[job_next];
                job_vy <= job_vy_list[job_next];
                job_new <= job_new_list[job_next];
                job_key <= job_key_list[job_next];
            end else
                job_valid <= 1'b0;
        end

    //------------------------------------------------------------------
    // Results
    //------------------------------------------------------------------

    wire        res_valid;
    reg         res_ready = 1'b0;
    wire [10:0] res_slot;
    wire [3:0]  res_status;
    wire [13:0] res_cx;
    wire [12:0] res_cy;
    wire [15:0] res_dx;
    wire [15:0] res_dy;
    wire [10:0] res_ix;
    wire [9:0]  res_iy;
    wire [9:0]  res_cost;
    wire [9:0]  res_cycles;
    wire        eng_idle;
    wire        eng_err;
    integer     error_pulses = 0;

    // After an abort the engine must drain and go idle; the jobs from the one
    // that was dropped are then offered again.
    always @(posedge clk)
        if (rst_n) begin
            resume <= 1'b0;
            if (abort_seen && !abort) begin
                quiet_cycles = (eng_idle && !res_valid) ? quiet_cycles + 1 : 0;
                if (res_valid)
                    fail("result after abort");
                if (quiet_cycles == 20) begin
                    resume <= 1'b1;
                    $fdisplay(result_file, "A %0d resume %0d", cycle, result_count);
                end
            end else
                quiet_cycles = 0;
        end

    always @(posedge clk)
        if (rst_n) begin
            res_ready <= ($random(seed) % 100 + 100) % 100 < 85;
            if (res_valid && res_ready) begin
                $fdisplay(result_file, "R %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", res_slot, res_status,
                          res_cx, res_cy, $signed(res_dx), $signed(res_dy), res_ix, res_iy, res_cost, res_cycles);
                result_count = result_count + 1;
            end
            if (eng_err)
                error_pulses = error_pulses + 1;
            if (ABORT_AT >= 0 && result_count == ABORT_AT && !aborted_once && dut.state > 5'd4) begin
                abort <= 1'b1;
                abort_seen <= 1'b1;
                aborted_once <= 1'b1;
                $fdisplay(result_file, "A %0d abort", cycle);
            end else
                abort <= 1'b0;
        end

    //------------------------------------------------------------------
    // Memory client slave
    //------------------------------------------------------------------

    reg [63:0] memory [0:(1<<21)-1];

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
    reg         mc_rvalid = 1'b0;
    reg  [63:0] mc_rdata = 64'd0;
    reg         mc_rlast = 1'b0;
    reg         mc_rerr = 1'b0;

    integer read_addr [0:63];
    integer read_len [0:63];
    integer read_time [0:63];
    integer read_head = 0, read_tail = 0, read_beat = 0;
    integer write_addr [0:63];
    integer write_len [0:63];
    integer write_head = 0, write_tail = 0, write_beat = 0;
    integer done_time [0:63];
    integer done_err [0:63];
    integer done_head = 0, done_tail = 0;
    integer read_bursts = 0;
    integer writes_done = 0;
    integer error_beat = -1;
    reg [1663:0] write_line;

    task fail;
        input [8*80-1:0] message;
        begin
            $display("tb_engine: FAIL at cycle %0d: %0s", cycle, message);
            $fdisplay(result_file, "F %0s", message);
            failures = failures + 1;
        end
    endtask

    always @(posedge clk)
        if (rst_n) begin
            // Requests
            if (mc_req_valid && mc_req_ready) begin
                if (mc_req_addr[2:0] != 3'd0)
                    fail("request address not 8-byte aligned");
                if (mc_req_addr[9:0] + 8 * (mc_req_len + 1) > 1024)
                    fail("burst crosses 1 KB");
                if (mc_req_write) begin
                    write_addr[write_tail % 64] = mc_req_addr;
                    write_len[write_tail % 64] = mc_req_len;
                    write_tail = write_tail + 1;
                end else begin
                    read_addr[read_tail % 64] = mc_req_addr;
                    read_len[read_tail % 64] = mc_req_len;
                    read_time[read_tail % 64] = cycle + LAT_MIN + ($random(seed) % LAT_SPAN + LAT_SPAN) % LAT_SPAN;
                    read_tail = read_tail + 1;
                    read_bursts = read_bursts + 1;
                    if (read_bursts == READ_ERR)
                        error_beat = read_tail - 1;
                end
            end
            mc_req_ready <= ($random(seed) % 100 + 100) % 100 < READY_PCT;

            // Read data, one beat a cycle at most, in order
            mc_rvalid <= 1'b0;
            mc_rlast <= 1'b0;
            mc_rerr <= 1'b0;
            if (read_head != read_tail && cycle >= read_time[read_head % 64] &&
                ($random(seed) % 100 + 100) % 100 < 80) begin
                mc_rvalid <= 1'b1;
                mc_rdata <= memory[(read_addr[read_head % 64] >> 3) + read_beat];
                mc_rlast <= read_beat == read_len[read_head % 64];
                mc_rerr <= read_head == error_beat;
                if (read_beat == read_len[read_head % 64]) begin
                    read_beat = 0;
                    read_head = read_head + 1;
                end else
                    read_beat = read_beat + 1;
            end

            // Write data
            if (mc_wvalid && mc_wready) begin
                if (write_head == write_tail)
                    fail("write beat before its request");
                else begin
                    memory[(write_addr[write_head % 64] >> 3) + write_beat] = mc_wdata;
                    write_line[64*write_beat +: 64] = mc_wdata;
                    if (mc_wlast != (write_beat == write_len[write_head % 64]))
                        fail("wlast misplaced");
                    if (write_beat == write_len[write_head % 64]) begin
                        $fdisplay(result_file, "W %0d %0h", write_addr[write_head % 64], write_line[1663:0]);
                        done_time[done_tail % 64] = cycle + 3 + ($random(seed) % 10 + 10) % 10;
                        writes_done = writes_done + 1;
                        done_err[done_tail % 64] = writes_done == WRITE_ERR;
                        done_tail = done_tail + 1;
                        write_beat = 0;
                        write_head = write_head + 1;
                    end else
                        write_beat = write_beat + 1;
                end
            end
            mc_wready <= ($random(seed) % 100 + 100) % 100 < READY_PCT;

            mc_wdone <= 1'b0;
            mc_werr <= 1'b0;
            if (done_head != done_tail && cycle >= done_time[done_head % 64]) begin
                mc_wdone <= 1'b1;
                mc_werr <= done_err[done_head % 64] != 0;
                done_head = done_head + 1;
            end
        end

    //------------------------------------------------------------------
    // Device under test
    //------------------------------------------------------------------

    trk_engine #(.FRAME_W(FRAME_W), .FRAME_H(FRAME_H), .CAM_BASE(CAM_BASE)) dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .frm_seq         (frm_seq),
        .frm_rows        (frm_rows),
        .frm_abs0        (frm_abs0),
        .job_valid       (job_valid),
        .job_ready       (job_ready),
        .job_slot        (job_slot),
        .job_sx          (job_sx),
        .job_sy          (job_sy),
        .job_vx          (job_vx),
        .job_vy          (job_vy),
        .job_new         (job_new),
        .job_key         (job_key),
        .job_seq         (8'd5),
        .job_par         (1'b1),
        .job_base        ({base3, base2, base1, base0}),
        .job_abs0        (ABS_BASE[19:0]),
        .job_texture_min (16'd400),
        .job_unique      (5'd13),
        .job_path_cost_max (path_cost_max[0]),
        .res_valid       (res_valid),
        .res_ready       (res_ready),
        .res_slot        (res_slot),
        .res_status      (res_status),
        .res_cx          (res_cx),
        .res_cy          (res_cy),
        .res_dx          (res_dx),
        .res_dy          (res_dy),
        .res_ix          (res_ix),
        .res_iy          (res_iy),
        .res_cost        (res_cost),
        .res_cycles      (res_cycles),
        .abort           (abort),
        .eng_idle        (eng_idle),
        .eng_err         (eng_err),
        .bb_en_l0        (bb_en_l0),
        .bb_addr_l0      (bb_addr_l0),
        .bb_data_l0      (bb_data_l0),
        .bb_en_l1        (bb_en_l1),
        .bb_addr_l1      (bb_addr_l1),
        .bb_data_l1      (bb_data_l1),
        .bb_en_l2        (bb_en_l2),
        .bb_addr_l2      (bb_addr_l2),
        .bb_data_l2      (bb_data_l2),
        .bb_en_l3        (bb_en_l3),
        .bb_addr_l3      (bb_addr_l3),
        .bb_data_l3      (bb_data_l3),
        .mc_req_valid    (mc_req_valid),
        .mc_req_ready    (mc_req_ready),
        .mc_req_write    (mc_req_write),
        .mc_req_addr     (mc_req_addr),
        .mc_req_len      (mc_req_len),
        .mc_wvalid       (mc_wvalid),
        .mc_wready       (mc_wready),
        .mc_wdata        (mc_wdata),
        .mc_wlast        (mc_wlast),
        .mc_wdone        (mc_wdone),
        .mc_werr         (mc_werr),
        .mc_rvalid       (mc_rvalid),
        .mc_rdata        (mc_rdata),
        .mc_rlast        (mc_rlast),
        .mc_rerr         (mc_rerr)
    );

    // First band read of every job: a level-3 read after level-0 reads
    reg fine_seen = 1'b1;

    always @(posedge clk)
        if (rst_n) begin
            if (|bb_en_l0)
                fine_seen <= 1'b1;
            if ((|bb_en_l3) && fine_seen) begin
                fine_seen <= 1'b0;
                $fdisplay(result_file, "D %0d", cycle);
            end
        end

    // Rows of the frame at the end of every level-0 load, for the guard check.
    // The engine samples the guard at the next edge, so a row that completes
    // at that edge makes either outcome legal.
    always @(negedge clk)
        if (rst_n && dut.band_finish && dut.band_level == 2'd0)
            $fdisplay(result_file, "G %0d %0d %0d", dut.slot, rows0,
                      rows0 < FRAME_H && cycle + 1 >= frame_start && (cycle + 1 - frame_start) % LINE == LINE - 1);

    // Search trace, with +trace
    reg trace = 1'b0;

    always @(posedge clk)
        if (trace && !dut.stream_busy && dut.state == 5'd3)
            $display("T %0d slot %0d ref level %0d %0h", cycle, dut.slot, dut.level, dut.reference);

    reg [4:0] trace_state = 5'd0;

    always @(posedge clk) begin
        if (trace && dut.state != trace_state)
            $display("T %0d slot %0d enter %0d counter %0d write %0d", cycle, dut.slot, dut.state, dut.cycles, dut.wstate);
        trace_state <= dut.state;
    end

    always @(posedge clk)
        if (trace && dut.band_finish) begin
            $display("T %0d slot %0d loaded level %0d ys %0d ws %0d a %0d q0 %0d", cycle, dut.slot, dut.band_level,
                     dut.band_ys, dut.band_ws, dut.band_a, dut.band_q0);
        end

    always @(posedge clk)
        if (trace && dut.issue)
            $display("T %0d slot %0d issue n %0d idx %0d words %0d src %0d", cycle, dut.slot, dut.issue_n,
                     dut.issue_idx, dut.words_done, dut.pass_src);

    always @(posedge clk)
        if (trace && dut.lane_valid[2])
            $display("T %0d slot %0d cost n %0d lanes %0d %0d %0d", cycle, dut.slot, dut.lane_n2,
                     dut.lane_costs[9:0], dut.lane_costs[19:10], dut.lane_costs[29:20]);

    always @(posedge clk)
        if (trace && mc_req_valid && mc_req_ready)
            $display("T %0d req write %0d addr %0h len %0d", cycle, mc_req_write, mc_req_addr, mc_req_len);

    always @(posedge clk)
        if (trace && !dut.stream_busy &&
            (dut.state == 5'd6 || dut.state == 5'd8 || dut.state == 5'd15))
            $display("T %0d slot %0d state %0d level %0d best dx %0d dy %0d cost %0d centre %0d %0d band %0d %0d",
                     cycle, dut.slot, dut.state, dut.level, dut.best_dx, dut.best_dy, dut.best_cost,
                     $signed(dut.centre_x), $signed(dut.centre_y), $signed(dut.band_centre_x), $signed(dut.band_centre_y));

    //------------------------------------------------------------------
    // Set-up and end
    //------------------------------------------------------------------

    integer jobs_file, fields, slot_value, sx_value, sy_value, vx_value, vy_value, new_value, key_value;

    initial begin
        if (!$value$plusargs("data=%s", data_dir)) begin
            $display("tb_engine: FAIL no +data directory");
            $finish;
        end
        trace = $test$plusargs("trace");
        if ($value$plusargs("LINE=%d", LINE)) ;
        if ($value$plusargs("READY_PCT=%d", READY_PCT)) ;
        if ($value$plusargs("LAT_MIN=%d", LAT_MIN)) ;
        if ($value$plusargs("LAT_SPAN=%d", LAT_SPAN)) ;
        if ($value$plusargs("READ_ERR=%d", READ_ERR)) ;
        if ($value$plusargs("WRITE_ERR=%d", WRITE_ERR)) ;
        if ($value$plusargs("ABORT_AT=%d", ABORT_AT)) ;
        if ($value$plusargs("TIMEOUT=%d", TIMEOUT)) ;
        if ($value$plusargs("NEXT_FRAME=%d", NEXT_FRAME)) ;
        $readmemh({data_dir, "/mem.hex"}, memory);
        $readmemh({data_dir, "/level0.hex"}, level0);
        $readmemh({data_dir, "/level1.hex"}, level1);
        $readmemh({data_dir, "/level2.hex"}, level2);
        $readmemh({data_dir, "/level3.hex"}, level3);
        $readmemh({data_dir, "/path_cost_max.hex"}, path_cost_max);
        jobs_file = $fopen({data_dir, "/jobs.txt"}, "r");
        if (jobs_file == 0) begin
            $display("tb_engine: FAIL no jobs file");
            $finish;
        end
        fields = 7;
        while (fields == 7) begin
            fields = $fscanf(jobs_file, "%d %d %d %d %d %d %d\n", slot_value, sx_value, sy_value,
                             vx_value, vy_value, new_value, key_value);
            if (fields == 7) begin
                job_slot_list[job_count] = slot_value;
                job_sx_list[job_count] = sx_value;
                job_sy_list[job_count] = sy_value;
                job_vx_list[job_count] = vx_value;
                job_vy_list[job_count] = vy_value;
                job_new_list[job_count] = new_value;
                job_key_list[job_count] = key_value;
                job_count = job_count + 1;
            end
        end
        $fclose(jobs_file);
        result_file = $fopen({data_dir, "/results.txt"}, "w");
        $display("tb_engine: %0d jobs", job_count);

        repeat (5) @(posedge clk);
        rst_n <= 1'b1;

        // Run until every job has its result
        while (cycle < TIMEOUT && result_count < job_count)
            @(posedge clk);
        repeat (40) @(posedge clk);
        if (cycle >= TIMEOUT)
            fail("timeout");
        if (!eng_idle)
            fail("engine not idle at the end");
        if (read_head != read_tail || write_head != write_tail || done_head != done_tail)
            fail("memory transfers left open");
        $fdisplay(result_file, "E %0d %0d %0d", cycle, error_pulses, failures);
        $fclose(result_file);
        $display("tb_engine: %0d results, %0d cycles, %0d protocol failures", result_count, cycle, failures);
        $finish;
    end

endmodule
