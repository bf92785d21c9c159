// Self-checking bench of trk_subsys against the model's track lists
`timescale 1ns / 1ps
`include "probes.vh"

module subsys_tb;

    parameter FRAME_W    = 1280;
    parameter FRAME_H    = 96;
    parameter MAX_TRACKS = 1126;

    localparam EXPECT_WORDS = 1 << 18;
    localparam MAX_LISTS = 256;
    localparam ENGINE_LIMIT = 320;
    // 3 ms from the last active line, less 1.8 ms for both lists over USB
    localparam LATENCY_LIMIT = 60000;
    localparam LIST_BASE = 32'h300000;
    localparam RECEIVER_FIFO = 1024;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    integer cycle = 0;

    always #10 clk = ~clk;

    always @(posedge clk)
        cycle <= cycle + 1;

    // Device under test
    wire        pclk_en, irq;
    wire        cam0_valid, cam0_ready, cam0_sof, cam0_eol, cam0_lost;
    wire        cam1_valid, cam1_ready, cam1_sof, cam1_eol, cam1_lost;
    wire [15:0] cam0_data, cam1_data;
    wire        mem_awvalid, mem_awready, mem_wvalid, mem_wready, mem_wlast;
    wire        mem_bvalid, mem_bready, mem_arvalid, mem_arready;
    wire        mem_rvalid, mem_rready, mem_rlast;
    wire [31:0] mem_awaddr, mem_araddr;
    wire [7:0]  mem_awlen, mem_arlen;
    wire [63:0] mem_wdata, mem_rdata;
    wire [1:0]  mem_bresp, mem_rresp;
    wire        apb_psel, apb_penable, apb_pwrite, apb_pready, apb_pslverr;
    wire [11:0] apb_paddr;
    wire [31:0] apb_pwdata, apb_prdata;
    wire        evt_valid, evt_camera;
    reg         evt_ready = 1'b0;
    wire [15:0] evt_frame;
    wire [1:0]  evt_slot;
    wire [11:0] evt_count;
    wire [3:0]  evt_flags;
    wire [71:0] dbg_data;
    wire        dbg_valid;

    // A synthesized netlist has its parameters built in
`ifdef NETLIST
    trk_subsys dut (
`else
    trk_subsys #(
        .FRAME_W    (FRAME_W),
        .FRAME_H    (FRAME_H),
        .MAX_TRACKS (MAX_TRACKS)
    ) dut (
`endif
        .clk         (clk),
        .rst_n       (rst_n),
        .pclk_en     (pclk_en),
        .irq         (irq),
        .cam0_valid  (cam0_valid),
        .cam0_ready  (cam0_ready),
        .cam0_data   (cam0_data),
        .cam0_sof    (cam0_sof),
        .cam0_eol    (cam0_eol),
        .cam0_lost   (cam0_lost),
        .cam1_valid  (cam1_valid),
        .cam1_ready  (cam1_ready),
        .cam1_data   (cam1_data),
        .cam1_sof    (cam1_sof),
        .cam1_eol    (cam1_eol),
        .cam1_lost   (cam1_lost),
        .mem_awvalid (mem_awvalid),
        .mem_awready (mem_awready),
        .mem_awaddr  (mem_awaddr),
        .mem_awlen   (mem_awlen),
        .mem_wvalid  (mem_wvalid),
        .mem_wready  (mem_wready),
        .mem_wdata   (mem_wdata),
        .mem_wlast   (mem_wlast),
        .mem_bvalid  (mem_bvalid),
        .mem_bready  (mem_bready),
        .mem_bresp   (mem_bresp),
        .mem_arvalid (mem_arvalid),
        .mem_arready (mem_arready),
        .mem_araddr  (mem_araddr),
        .mem_arlen   (mem_arlen),
        .mem_rvalid  (mem_rvalid),
        .mem_rready  (mem_rready),
        .mem_rdata   (mem_rdata),
        .mem_rresp   (mem_rresp),
        .mem_rlast   (mem_rlast),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .evt_valid   (evt_valid),
        .evt_ready   (evt_ready),
        .evt_camera  (evt_camera),
        .evt_frame   (evt_frame),
        .evt_slot    (evt_slot),
        .evt_count   (evt_count),
        .evt_flags   (evt_flags),
        .dbg_data    (dbg_data),
        .dbg_valid   (dbg_valid)
    );

    // Cameras
    integer    event_index [0:1];
    integer    line [0:1];
    integer    end_index [0:1];
    integer    backlog_max [0:1];
    integer    sof_wait_max [0:1];
    integer    driver_errors [0:1];
    wire [1:0] driver_done, frame_end, lost_rise, stray_rise;
    wire       cam0_line_end, cam1_line_end;
    wire [31:0] started0, started1, unstarted0, unstarted1;
    reg  [1:0]  stop_loss_start = 2'b00;
    reg  [1:0]  stop_loss_resume = 2'b00;
    reg  [1:0]  stopped_loss_start = 2'b00;
    reg  [1:0]  stopped_resume = 2'b00;

    // A loss that the bench raises on its own takes no frame number
    wire        cam0_link_lost, cam1_link_lost;
    reg  [1:0]  bench_lost = 2'b00;

    assign cam0_lost = cam0_link_lost || bench_lost[0];
    assign cam1_lost = cam1_link_lost || bench_lost[1];

    cam_driver #(.CAMERA(0), .FRAME_W(FRAME_W), .FRAME_H(FRAME_H)) camera0 (
        .clk (clk), .rst_n (rst_n),
        .valid (cam0_valid), .ready (cam0_ready), .data (cam0_data),
        .sof (cam0_sof), .eol (cam0_line_end), .lost (cam0_link_lost),
        .loss_start (stop_loss_start[0] || stopped_loss_start[0]),
        .resume (stop_loss_resume[0] || stopped_resume[0]),
        .event_index (event_index[0]), .line (line[0]), .done (driver_done[0]),
        .started (started0), .unstarted (unstarted0),
        .frame_end (frame_end[0]), .end_index (end_index[0]),
        .lost_rise (lost_rise[0]), .stray_rise (stray_rise[0]), .backlog_max (backlog_max[0]),
        .sof_wait_max (sof_wait_max[0]), .errors (driver_errors[0])
    );

    cam_driver #(.CAMERA(1), .FRAME_W(FRAME_W), .FRAME_H(FRAME_H)) camera1 (
        .clk (clk), .rst_n (rst_n),
        .valid (cam1_valid), .ready (cam1_ready), .data (cam1_data),
        .sof (cam1_sof), .eol (cam1_line_end), .lost (cam1_link_lost),
        .loss_start (stop_loss_start[1] || stopped_loss_start[1]),
        .resume (stop_loss_resume[1] || stopped_resume[1]),
        .event_index (event_index[1]), .line (line[1]), .done (driver_done[1]),
        .started (started1), .unstarted (unstarted1),
        .frame_end (frame_end[1]), .end_index (end_index[1]),
        .lost_rise (lost_rise[1]), .stray_rise (stray_rise[1]), .backlog_max (backlog_max[1]),
        .sof_wait_max (sof_wait_max[1]), .errors (driver_errors[1])
    );

    // Cycles since each camera's latest frame start
    reg [31:0] sof_age [0:1];

    // An abort after a finished frame takes the next frame number without a
    // frame start. The memory model counts it as a frame that started at the
    // abort, so the finished frame's tail has the usual grace.
    reg [31:0] aborted [0:1];
    reg [31:0] skipped [0:1];
    reg [31:0] inserted [0:1];
    wire [31:0] numbered0 = started0 + aborted[0] - skipped[0] + inserted[0];
    wire [31:0] numbered1 = started1 + aborted[1] - skipped[1] + inserted[1];

    initial begin
        sof_age[0] = 0;
        sof_age[1] = 0;
        aborted[0] = 0;
        aborted[1] = 0;
        skipped[0] = 0;
        skipped[1] = 0;
        inserted[0] = 0;
        inserted[1] = 0;
    end

    always @(posedge clk) begin
        sof_age[0] <= (cam0_valid && cam0_ready && cam0_sof || unstarted0 != aborted[0]) ? 32'd0 : sof_age[0] + 32'd1;
        sof_age[1] <= (cam1_valid && cam1_ready && cam1_sof || unstarted1 != aborted[1]) ? 32'd0 : sof_age[1] + 32'd1;
        aborted[0] <= unstarted0;
        aborted[1] <= unstarted1;
    end

    // Memory
    integer line_cycles;
    integer aw_stall, w_stall, ar_stall, r_gap, b_gap;
    integer read_latency_min, read_latency_max, write_latency_min, write_latency_max;
    integer mem_seed;
    reg     inject_write_error = 1'b0;
    reg     inject_read_error = 1'b0;
    reg [7:0] epoch = 8'd1;
    reg [2:0] locked [0:1];
    wire [31:0] mem_errors, mem_error_responses, peak_reads, peak_writes;
    wire [63:0] beats_read, beats_written;

    initial begin
        if (!$value$plusargs("aw_stall=%d", aw_stall)) aw_stall = 0;
        if (!$value$plusargs("w_stall=%d", w_stall)) w_stall = 0;
        if (!$value$plusargs("ar_stall=%d", ar_stall)) ar_stall = 0;
        if (!$value$plusargs("r_gap=%d", r_gap)) r_gap = 0;
        if (!$value$plusargs("b_gap=%d", b_gap)) b_gap = 0;
        if (!$value$plusargs("read_latency_min=%d", read_latency_min)) read_latency_min = 2;
        if (!$value$plusargs("read_latency_max=%d", read_latency_max)) read_latency_max = 2;
        if (!$value$plusargs("write_latency_min=%d", write_latency_min)) write_latency_min = 1;
        if (!$value$plusargs("write_latency_max=%d", write_latency_max)) write_latency_max = 1;
        if (!$value$plusargs("mem_seed=%d", mem_seed)) mem_seed = 1;
        locked[0] = 3'd0;
        locked[1] = 3'd0;
    end

    axi_mem_model ram (
        .clk (clk), .rst_n (rst_n),
        .aw_stall (aw_stall[6:0]), .w_stall (w_stall[6:0]), .ar_stall (ar_stall[6:0]),
        .r_gap (r_gap[6:0]), .b_gap (b_gap[6:0]),
        .read_latency_min (read_latency_min[7:0]), .read_latency_max (read_latency_max[7:0]),
        .write_latency_min (write_latency_min[7:0]), .write_latency_max (write_latency_max[7:0]),
        .seed (mem_seed),
        .inject_write_error (inject_write_error), .inject_read_error (inject_read_error),
        .epoch (epoch), .started0 (numbered0), .started1 (numbered1),
        .locked0 (locked[0]), .locked1 (locked[1]),
        .sof_age0 (sof_age[0]), .sof_age1 (sof_age[1]),
        .grace_pyramid (32 * line_cycles), .grace_engine (48 * line_cycles),
        .awvalid (mem_awvalid), .awready (mem_awready), .awaddr (mem_awaddr), .awlen (mem_awlen),
        .wvalid (mem_wvalid), .wready (mem_wready), .wdata (mem_wdata), .wlast (mem_wlast),
        .bvalid (mem_bvalid), .bready (mem_bready), .bresp (mem_bresp),
        .arvalid (mem_arvalid), .arready (mem_arready), .araddr (mem_araddr), .arlen (mem_arlen),
        .rvalid (mem_rvalid), .rready (mem_rready), .rdata (mem_rdata), .rresp (mem_rresp),
        .rlast (mem_rlast),
        .errors (mem_errors), .error_responses (mem_error_responses),
        .peak_reads (peak_reads), .peak_writes (peak_writes),
        .beats_read (beats_read), .beats_written (beats_written)
    );

    // Register port
    apb_bfm apb (
        .clk (clk), .pclk_en (pclk_en),
        .psel (apb_psel), .penable (apb_penable), .pwrite (apb_pwrite),
        .paddr (apb_paddr), .pwdata (apb_pwdata),
        .prdata (apb_prdata), .pready (apb_pready), .pslverr (apb_pslverr)
    );

    // Scenario settings
    string  dir;
    integer lists [0:1];
    integer words [0:1];
    integer events [0:1];
    integer exp_frame_count [0:1];
    integer exp_active [0:1];
    integer exp_overloads [0:1];
    integer exp_losses [0:1];
    integer vblank_lines, loss_cycles;
    integer texture_min, unique_ratio, harris_min, path_cost_max;
    integer slverr_line, slverr_read, reset_line, reset_cycles;
    integer timeout;
    integer memory_bound;
    integer frame_cycles;
    reg [3:0] kinds [0:255];
    reg [3:0] kinds1 [0:255];

    reg [63:0] expect0 [0:EXPECT_WORDS-1];
    reg [63:0] expect1 [0:EXPECT_WORDS-1];
    integer    offset [0:1][0:MAX_LISTS-1];
    integer    reset_lists [0:1];
    integer    reset_event;

    integer errors = 0;
    integer reported = 0;

    task fail;
        input string text;
        begin
            errors = errors + 1;
            if (reported < 60)
                $display("ERROR cycle %0d: %0s", cycle, text);
            reported = reported + 1;
        end
    endtask

    function [63:0] expected_word;
        input integer camera;
        input integer index;
        begin
            expected_word = camera ? expect1[index] : expect0[index];
        end
    endfunction

    task need;
        input string name;
        output integer value;
        begin
            if (!$value$plusargs({name, "=%d"}, value)) begin
                $display("ERROR: missing +%0s", name);
                $finish;
            end
        end
    endtask

    integer c, k, position;
    reg [63:0] word;

    initial begin
        if (!$value$plusargs("dir=%s", dir)) begin
            $display("ERROR: no +dir");
            $finish;
        end
        need("lists0", lists[0]);
        need("lists1", lists[1]);
        need("words0", words[0]);
        need("words1", words[1]);
        need("events0", events[0]);
        need("events1", events[1]);
        need("exp_frame_count0", exp_frame_count[0]);
        need("exp_frame_count1", exp_frame_count[1]);
        need("exp_active0", exp_active[0]);
        need("exp_active1", exp_active[1]);
        need("exp_overloads0", exp_overloads[0]);
        need("exp_overloads1", exp_overloads[1]);
        need("exp_losses0", exp_losses[0]);
        need("exp_losses1", exp_losses[1]);
        need("line_cycles", line_cycles);
        need("texture_min", texture_min);
        need("unique_ratio", unique_ratio);
        need("harris_min", harris_min);
        need("path_cost_max", path_cost_max);
        need("vblank_lines", vblank_lines);
        if (!$value$plusargs("loss_cycles=%d", loss_cycles)) loss_cycles = 0;
        if (!$value$plusargs("slverr_line=%d", slverr_line)) slverr_line = -1;
        if (!$value$plusargs("slverr_read=%d", slverr_read)) slverr_read = 0;
        if (!$value$plusargs("reset_line=%d", reset_line)) reset_line = -1;
        if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 20;
        if (!$value$plusargs("memory_bound=%d", memory_bound)) memory_bound = 0;
        frame_cycles = (FRAME_H + vblank_lines) * line_cycles;
        if (!$value$plusargs("timeout=%d", timeout))
            timeout = (events[0] + 3) * frame_cycles + 400000;
        if (words[0] > EXPECT_WORDS || words[1] > EXPECT_WORDS ||
            lists[0] > MAX_LISTS || lists[1] > MAX_LISTS) begin
            $display("ERROR: expected lists exceed the bench's arrays");
            $finish;
        end
        $readmemh({dir, "/cam0/expect.hex"}, expect0, 0, words[0] - 1);
        $readmemh({dir, "/cam1/expect.hex"}, expect1, 0, words[1] - 1);
        $readmemh({dir, "/cam0/events.hex"}, kinds, 0, events[0] - 1);
        $readmemh({dir, "/cam1/events.hex"}, kinds1, 0, events[1] - 1);

        reset_event = -1;
        for (k = events[0] - 1; k >= 0; k = k - 1)
            if (kinds[k] == 3)
                reset_event = k;

        // Index the expected lists
        for (c = 0; c < 2; c = c + 1) begin
            position = 0;
            reset_lists[c] = -1;
            for (k = 0; k < lists[c]; k = k + 1) begin
                word = expected_word(c, position);
                if (word[63:56] != 8'hD5) begin
                    $display("ERROR: camera %0d expected list %0d has no descriptor", c, k);
                    $finish;
                end
                offset[c][k] = position;
                if (reset_event >= 0 && reset_lists[c] < 0 && word[55:48] > reset_event)
                    reset_lists[c] = k;
                position = position + 1 + word[15:0] + 1 + 1;
            end
            if (position != words[c]) begin
                $display("ERROR: camera %0d expected file holds %0d words, indexed %0d", c, words[c], position);
                $finish;
            end
        end
    end

    // Directed cases
    // Events placed at a cycle of the tables, and the checks that each one
    // hit its window. The tables' cycles come from probes, so a netlist run
    // has none of these.
    localparam PROBE_HEADER = 1;
    localparam PROBE_START  = 2;
    localparam PROBE_ABORT  = 3;
    localparam PROBE_FRAME  = 4;
    localparam KIND_STOPPED = 6;
    localparam KIND_SOF_EOL = 7;

    integer reference_mode, reference_probe, reference_camera, reference_count, reference_cycle;
    integer reference_recurs, placed_from, probe_seen;
    reg [31:0] reference_sum;
    integer error_at, error_count;
    integer frame_error_camera, frame_error_event, frame_error_offset, frame_error_sof;
    integer list_error_camera, list_error_frame, list_error_event, list_error_window;
    integer list_error_delay [0:1];
    integer list_error_count [0:1];
    integer header_error_camera, failed_frame_count, failed_last_list, failed_slot, failed_due;
    integer no_header_camera, no_header_frame, no_header_writes;
    integer ack_at, ack_camera, ack_slot, ack_pulse, ack_pick;
    integer ctrl_camera, ctrl_events, ctrl_line, ctrl_value;
    integer ctrl_after_end [0:31];
    integer slverr_seen, slverr_first, window_errors, errors_planned, frame_error_start;
    integer list_error_start, failed_checked, sof_eol_events, sof_eol_beats;
    reg [31:0] stop_done, restart_done;

    initial begin
        if (!$value$plusargs("reference_mode=%d", reference_mode)) reference_mode = 0;
        if (!$value$plusargs("reference_probe=%d", reference_probe)) reference_probe = 0;
        if (!$value$plusargs("reference_camera=%d", reference_camera)) reference_camera = -1;
        if (!$value$plusargs("reference_count=%d", reference_count)) reference_count = -1;
        if (!$value$plusargs("reference_cycle=%d", reference_cycle)) reference_cycle = -1;
        if (!$value$plusargs("reference_recurs=%d", reference_recurs)) reference_recurs = 0;
        if (!$value$plusargs("reference_sum=%d", reference_sum)) reference_sum = 0;
        if (!$value$plusargs("placed_from=%d", placed_from)) placed_from = -1;
        if (!$value$plusargs("mem_error_at=%d", error_at)) error_at = -1;
        if (!$value$plusargs("mem_error_count=%d", error_count)) error_count = 1;
        if (!$value$plusargs("frame_error_camera=%d", frame_error_camera)) frame_error_camera = -1;
        if (!$value$plusargs("frame_error_event=%d", frame_error_event)) frame_error_event = -1;
        if (!$value$plusargs("frame_error_offset=%d", frame_error_offset)) frame_error_offset = 6;
        if (!$value$plusargs("list_error_camera=%d", list_error_camera)) list_error_camera = -1;
        if (!$value$plusargs("list_error_frame=%d", list_error_frame)) list_error_frame = -1;
        if (!$value$plusargs("list_error_delay0=%d", list_error_delay[0])) list_error_delay[0] = 0;
        if (!$value$plusargs("list_error_count0=%d", list_error_count[0])) list_error_count[0] = 1;
        if (!$value$plusargs("list_error_delay1=%d", list_error_delay[1])) list_error_delay[1] = -1;
        if (!$value$plusargs("list_error_count1=%d", list_error_count[1])) list_error_count[1] = 1;
        if (!$value$plusargs("mem_header_error_camera=%d", header_error_camera)) header_error_camera = -1;
        if (!$value$plusargs("failed_frame_count=%d", failed_frame_count)) failed_frame_count = -1;
        if (!$value$plusargs("failed_last_list=%d", failed_last_list)) failed_last_list = -1;
        if (!$value$plusargs("failed_slot=%d", failed_slot)) failed_slot = -1;
        if (!$value$plusargs("no_header_camera=%d", no_header_camera)) no_header_camera = -1;
        if (!$value$plusargs("no_header_frame=%d", no_header_frame)) no_header_frame = -1;
        if (!$value$plusargs("ack_at=%d", ack_at)) ack_at = -1;
        if (!$value$plusargs("ack_camera=%d", ack_camera)) ack_camera = 0;
        if (!$value$plusargs("ack_slot=%d", ack_slot)) ack_slot = 0;
        if (!$value$plusargs("ctrl_camera=%d", ctrl_camera)) ctrl_camera = -1;
        if (!$value$plusargs("ctrl_events=%d", ctrl_events)) ctrl_events = 0;
        if (!$value$plusargs("ctrl_line=%d", ctrl_line)) ctrl_line = 0;
        for (k = 0; k < 32; k = k + 1)
            if (!$value$plusargs($sformatf("ctrl_after_end%0d=%%d", k), ctrl_after_end[k]))
                ctrl_after_end[k] = -1;
        probe_seen = -1;
        frame_error_sof = -1;
        list_error_event = -1;
        list_error_window = 0;
        failed_due = -1;
        no_header_writes = 0;
        ack_pulse = -1;
        ack_pick = -1;
        ctrl_value = 3;
        slverr_seen = 0;
        slverr_first = -1;
        errors_planned = error_at >= 0 ? error_count : 0;
        frame_error_start = -1;
        list_error_start = -1;
        failed_checked = 0;
        sof_eol_beats = 0;
        window_errors = 0;
        stop_done = 0;
        restart_done = 0;
    end

    task window_fail;
        input string text;
        begin
            window_errors = window_errors + 1;
            fail({"window: ", text});
        end
    endtask

    // Start beats that end their line
    always @(posedge clk) begin
        if (cam0_valid && cam0_ready && cam0_sof && cam0_eol) begin
            sof_eol_beats = sof_eol_beats + 1;
            $display("NOTE cycle %0d: camera 0 start beat that ends its line", cycle);
        end
        if (cam1_valid && cam1_ready && cam1_sof && cam1_eol) begin
            sof_eol_beats = sof_eol_beats + 1;
            $display("NOTE cycle %0d: camera 1 start beat that ends its line", cycle);
        end
    end

    assign cam0_eol = cam0_line_end || (cam0_sof && event_index[0] < events[0] && kinds[event_index[0]] == KIND_SOF_EOL);
    assign cam1_eol = cam1_line_end || (cam1_sof && event_index[1] < events[1] && kinds1[event_index[1]] == KIND_SOF_EOL);

    // Frames of a stopped camera take no number, and an error list between
    // frames takes one at its event at the latest
    integer captured [0:1];
    reg [63:0] captured_desc;

    initial begin
        captured[0] = 0;
        captured[1] = 0;
    end

    always @(posedge clk) begin
        if (cam0_valid && cam0_ready && cam0_sof && event_index[0] < events[0] && kinds[event_index[0]] == KIND_STOPPED)
            skipped[0] <= skipped[0] + 1;
        if (cam1_valid && cam1_ready && cam1_sof && event_index[1] < events[1] && kinds1[event_index[1]] == KIND_STOPPED)
            skipped[1] <= skipped[1] + 1;
        if (rst_n && evt_valid && evt_ready) begin
            if (captured[evt_camera] < lists[evt_camera]) begin
                captured_desc = expected_word(evt_camera, offset[evt_camera][captured[evt_camera]]);
                if (captured_desc[37])
                    inserted[evt_camera] <= inserted[evt_camera] + 1;
            end
            captured[evt_camera] = captured[evt_camera] + 1;
        end
    end

    // Stray beat marked after_list, against the list events before it
    integer stray_camera, stray_lists, stray_cycle, stray_seen;

    // Port sum
    // A placed event is checked against a run without it, and the two runs
    // must agree at every port up to the cycle before the event.
    reg [31:0] port_sum = 32'd0;
    reg [31:0] sum_history [0:63];
    wire [23:0] port_bits = {mem_awvalid, mem_awready, mem_wvalid, mem_wready, mem_wlast,
                             mem_bvalid, mem_bresp, mem_arvalid, mem_arready, mem_rvalid,
                             mem_rlast, mem_rresp, cam0_valid, cam0_ready, cam1_valid, cam1_ready,
                             apb_psel, apb_penable, apb_pready, evt_valid, evt_ready};

    always @(posedge clk) begin
        port_sum = {port_sum[26:0], port_sum[31:27]} ^ {8'd0, port_bits} ^ mem_awaddr ^ mem_araddr ^
                   mem_wdata[31:0] ^ mem_wdata[63:32] ^ apb_prdata ^ {irq, 15'd0, cam0_data ^ cam1_data};
        sum_history[cycle & 63] = port_sum;
        if (placed_from >= 0 && cycle == placed_from - 1) begin
            if (port_sum != reference_sum)
                window_fail($sformatf("the run differs from the reference run by cycle %0d", cycle));
            else
                $display("NOTE cycle %0d: ports equal to the reference run up to here", cycle);
        end
    end

    // Table probes
`ifndef NETLIST
    // S_HEADER of trk_table, entered in the cycle after the header is issued
    wire [1:0] header_state = {dut.camera1.table_unit.state == 5'd13, dut.camera0.table_unit.state == 5'd13};
    wire [1:0] probe_pick   = {dut.camera1.table_unit.u_ring.pick, dut.camera0.table_unit.u_ring.pick};
    wire [1:0] probe_ack    = {dut.camera1.table_unit.u_ring.ack, dut.camera0.table_unit.u_ring.ack};
    wire [1:0] probe_start  = {dut.camera1.table_unit.frm_start, dut.camera0.table_unit.frm_start};
    wire [1:0] probe_abort  = {dut.camera1.table_unit.frm_abort, dut.camera0.table_unit.frm_abort};
`else
    wire [1:0] header_state = 2'b00;
    wire [1:0] probe_pick   = 2'b00;
    wire [1:0] probe_ack    = 2'b00;
    wire [1:0] probe_start  = 2'b00;
    wire [1:0] probe_abort  = 2'b00;
`endif
    reg [1:0] header_before = 2'b00;
    integer   probe_counts [0:1][1:4];
    integer   probe_last [0:1][1:4];
    integer   p, q;

    initial
        for (p = 0; p < 2; p = p + 1)
            for (q = 1; q <= 4; q = q + 1) begin
                probe_counts[p][q] = 0;
                probe_last[p][q] = -1;
            end

    task probe_event;
        input integer kind;
        input integer camera;
        input integer at;
        string name;
        begin
            name = kind == PROBE_HEADER ? "header issued" : kind == PROBE_START ? "list start" :
                   kind == PROBE_ABORT ? "abort at the table" : "frame start at the table";
            $display("NOTE cycle %0d: camera %0d %0s, %0d", at, camera, name, probe_counts[camera][kind]);
            if (kind == reference_probe && camera == reference_camera &&
                probe_counts[camera][kind] == reference_count) begin
                probe_seen = at;
                if (reference_mode) begin
                    $display("REFERENCE cycle %0d", at);
                    $display("REFERENCE pclk_en %0d", pclk_en);
                    for (q = at - 48; q < at; q = q + 1)
                        $display("REFERENCE sum %0d %0d", q, sum_history[q & 63]);
                    $finish;
                end
            end
            probe_counts[camera][kind] = probe_counts[camera][kind] + 1;
            probe_last[camera][kind] = at;
        end
    endtask

    always @(posedge clk)
        if (rst_n) begin
            for (p = 0; p < 2; p = p + 1) begin
                if (header_state[p] && !header_before[p])
                    probe_event(PROBE_HEADER, p, cycle - 1);
                if (probe_pick[p])
                    probe_event(PROBE_START, p, cycle);
                if (probe_abort[p])
                    probe_event(PROBE_ABORT, p, cycle);
                if (probe_start[p])
                    probe_event(PROBE_FRAME, p, cycle);
                if (probe_ack[p] && p == ack_camera && ack_at >= 0 && ack_pulse < 0 && cycle > ack_at - 5)
                    ack_pulse = cycle;
                if (probe_start[p] && p == frame_error_camera && frame_error_sof >= 0 && frame_error_start < 0)
                    frame_error_start = cycle;
                if (probe_start[p] && p == list_error_camera && list_error_event >= 0 && list_error_start < 0)
                    list_error_start = cycle;
                if (probe_pick[p] && p == ack_camera && ack_at >= 0 && ack_pick < 0 && cycle >= ack_at)
                    ack_pick = cycle;
            end
            header_before <= header_state;
        end

    // Error responses at the port
    always @(posedge clk)
        if (rst_n && (mem_bvalid && mem_bresp == 2'b10 || mem_rvalid && mem_rlast && mem_rresp == 2'b10)) begin
            $display("NOTE cycle %0d: SLVERR %0s response, at the tables in cycle %0d",
                     cycle, mem_bvalid && mem_bresp == 2'b10 ? "write" : "read", cycle + 1);
            if (slverr_first < 0)
                slverr_first = cycle;
            slverr_seen = slverr_seen + 1;
        end

    // Errors placed against a frame start or a list event
    always @(posedge clk) begin
        if (frame_error_camera >= 0 && frame_error_sof < 0 &&
            (frame_error_camera ? cam1_valid && cam1_ready && cam1_sof : cam0_valid && cam0_ready && cam0_sof) &&
            event_index[frame_error_camera] == frame_error_event) begin
            frame_error_sof = cycle;
            error_at = cycle + frame_error_offset;
            ram.error_at = error_at;
            ram.error_count = 1;
            errors_planned = 1;
            $display("NOTE cycle %0d: camera %0d first beat of event %0d taken, error placed at cycle %0d",
                     cycle, frame_error_camera, frame_error_event, error_at);
        end
        if (list_error_camera >= 0 && list_error_event < 0 && evt_valid && evt_ready &&
            evt_camera == list_error_camera && evt_frame == list_error_frame) begin
            list_error_event = cycle;
            error_at = cycle + list_error_delay[0];
            error_count = list_error_count[0];
            ram.error_at = error_at;
            ram.error_count = error_count;
            errors_planned = error_count;
            $display("NOTE cycle %0d: camera %0d list %0d event, %0d errors placed from cycle %0d",
                     cycle, list_error_camera, list_error_frame, error_count, error_at);
        end
        if (list_error_event >= 0 && list_error_window == 0 && list_error_delay[1] >= 0 &&
            cycle >= error_at + error_count) begin
            list_error_window = 1;
            error_at = list_error_event + list_error_delay[1];
            error_count = list_error_count[1];
            ram.error_at = error_at;
            ram.error_count = error_count;
            errors_planned = errors_planned + error_count;
            $display("NOTE cycle %0d: %0d errors placed from cycle %0d", cycle, error_count, error_at);
        end
    end

    // List headers written
    // Bursts are followed from address to response, so that each header
    // beat and each header response is known.
    reg [31:0] burst_address [0:63];
    reg [7:0]  burst_length [0:63];
    reg        burst_header [0:63];
    reg [63:0] burst_word [0:63];
    integer    burst_tail = 0, burst_data = 0, burst_response = 0, burst_beat = 0;
    reg [31:0] header_address;

    always @(posedge clk)
        if (!rst_n) begin
            burst_tail = 0;
            burst_data = 0;
            burst_response = 0;
            burst_beat = 0;
        end else begin
            if (mem_awvalid && mem_awready) begin
                burst_address[burst_tail & 63] = mem_awaddr;
                burst_length[burst_tail & 63] = mem_awlen;
                burst_header[burst_tail & 63] = mem_awaddr[21:17] == 5'b11000 && mem_awaddr[14:0] == 15'd0;
                burst_tail = burst_tail + 1;
            end
            if (mem_wvalid && mem_wready && burst_data != burst_tail) begin
                if (burst_header[burst_data & 63] && burst_beat == 0) begin
                    burst_word[burst_data & 63] = mem_wdata;
                    header_address = burst_address[burst_data & 63];
                    $display("NOTE cycle %0d: camera %0d header write slot %0d, %0s",
                             cycle, header_address[22], header_address[16:15], header_text(mem_wdata));
                    if (header_address[22] == no_header_camera && mem_wdata[15:0] == no_header_frame) begin
                        no_header_writes = no_header_writes + 1;
                        if (!mem_wdata[30])
                            window_fail($sformatf("camera %0d list %0d header written without the memory error flag",
                                                  no_header_camera, no_header_frame));
                    end
                end
                if (mem_wlast) begin
                    burst_data = burst_data + 1;
                    burst_beat = 0;
                end else begin
                    burst_beat = burst_beat + 1;
                end
            end
            if (mem_bvalid && burst_response != burst_data) begin
                if (burst_header[burst_response & 63] && mem_bresp == 2'b10) begin
                    header_address = burst_address[burst_response & 63];
                    $display("NOTE cycle %0d: camera %0d header write of frame %0d answered SLVERR",
                             cycle, header_address[22], burst_word[burst_response & 63][15:0]);
                    if (header_address[22] == header_error_camera && failed_due < 0)
                        failed_due = cycle + 8;
                end
                burst_response = burst_response + 1;
            end
        end

    // CTRL stops in a frame's tail
    // The tail runs from the frame's last beat to its list event at the
    // table. A stop written there must let the frame list and close the gate
    // only once the camera is idle.
    integer tail_rows [0:1];
    integer tail_event [0:1];
    integer tail_from [0:1];
    integer tail_listed [0:1];
    integer tail_beat [0:31];
    integer tail_stop [0:31];
    integer tail_list [0:31];
    integer tail_gate [0:31];
    integer tail_pending, tail_camera;
`ifndef NETLIST
    wire [1:0] probe_enable = dut.cam_enable;
    wire [1:0] probe_list   = {dut.camera1.list_event, dut.camera0.list_event};
    wire [1:0] probe_gate   = {dut.camera1.gate_enable, dut.camera0.gate_enable};
`else
    wire [1:0] probe_enable = 2'b11;
    wire [1:0] probe_list   = 2'b00;
    wire [1:0] probe_gate   = 2'b11;
`endif
    reg [1:0] enable_before = 2'b11;
    reg [1:0] gate_before = 2'b11;

    initial begin
        tail_pending = -1;
        for (c = 0; c < 2; c = c + 1) begin
            tail_rows[c] = 0;
            tail_event[c] = -1;
            tail_from[c] = 0;
            tail_listed[c] = -1;
        end
        for (k = 0; k < 32; k = k + 1) begin
            tail_beat[k] = -1;
            tail_stop[k] = -1;
            tail_list[k] = -1;
            tail_gate[k] = -1;
        end
    end

    task frame_beat;
        input integer camera;
        input sof, eol;
        begin
            if (sof)
                tail_rows[camera] = 0;
            if (eol)
                tail_rows[camera] = tail_rows[camera] + 1;
            if (eol && tail_rows[camera] == FRAME_H) begin
                tail_event[camera] = event_index[camera];
                tail_from[camera] = cycle;
                tail_listed[camera] = -1;
            end
        end
    endtask

    always @(posedge clk) begin
        if (cam0_valid && cam0_ready)
            frame_beat(0, cam0_sof, cam0_eol);
        if (cam1_valid && cam1_ready)
            frame_beat(1, cam1_sof, cam1_eol);
        for (tail_camera = 0; tail_camera < 2; tail_camera = tail_camera + 1)
            if (probe_list[tail_camera] && tail_listed[tail_camera] < 0)
                tail_listed[tail_camera] = cycle;

        // The list event can come before the stop is written
        if (ctrl_camera >= 0 && tail_pending > 0) begin
            if (tail_event[ctrl_camera] == tail_pending - 1 && tail_beat[tail_pending] < 0)
                tail_beat[tail_pending] = tail_from[ctrl_camera];
            if (tail_event[ctrl_camera] == tail_pending - 1 && tail_list[tail_pending] < 0 &&
                tail_listed[ctrl_camera] >= 0 && tail_listed[ctrl_camera] < cycle)
                tail_list[tail_pending] = tail_listed[ctrl_camera];
            if (enable_before[ctrl_camera] && !probe_enable[ctrl_camera] && tail_stop[tail_pending] < 0) begin
                tail_stop[tail_pending] = cycle;
                $display("NOTE cycle %0d: CTRL stop at camera %0d, %0d cycles after the last beat of event %0d",
                         cycle, ctrl_camera, cycle - tail_beat[tail_pending], tail_pending - 1);
            end
            if (probe_list[ctrl_camera] && tail_list[tail_pending] < 0 && tail_event[ctrl_camera] == tail_pending - 1) begin
                tail_list[tail_pending] = cycle;
                $display("NOTE cycle %0d: camera %0d table raised its list, %0d cycles after the last beat",
                         cycle, ctrl_camera, cycle - tail_beat[tail_pending]);
            end
            if (gate_before[ctrl_camera] && !probe_gate[ctrl_camera] && tail_gate[tail_pending] < 0 &&
                tail_stop[tail_pending] >= 0) begin
                tail_gate[tail_pending] = cycle;
                $display("NOTE cycle %0d: camera %0d clock gate closed, %0d cycles after the table raised its list",
                         cycle, ctrl_camera, cycle - tail_list[tail_pending]);
            end
        end
        enable_before <= probe_enable;
        gate_before <= probe_gate;
    end

    // CTRL stop with a loss behind the closed gate
    // The camera is stopped after the list before its loss event, with its
    // stream paused, and the loss comes a set number of cycles after the
    // stop. From the stop to the end of the loss the reader holds its list
    // reads, because a LIST_LOCK or LIST_ACK pulse would open the gate.
    integer stop_loss_camera, stop_loss_event, stop_loss_after, stop_loss_cycles;
    integer stop_written, gate_closed_at, loss_at, loss_gate, loss_lists, restart_written;
    integer quiet_writes, quiet_errors;

    initial begin
        if (!$value$plusargs("stop_loss_camera=%d", stop_loss_camera)) stop_loss_camera = -1;
        if (!$value$plusargs("stop_loss_event=%d", stop_loss_event)) stop_loss_event = -1;
        // The driver's pause alone serves the stopped camera's placed frame below
        if (!$value$plusargs("stop_loss_after=%d", stop_loss_after)) stop_loss_camera = -1;
        if (!$value$plusargs("stop_loss_cycles=%d", stop_loss_cycles)) stop_loss_cycles = 0;
        stop_written = -1;
        gate_closed_at = -1;
        loss_at = -1;
        loss_gate = -1;
        loss_lists = -1;
        restart_written = -1;
        quiet_writes = 0;
        quiet_errors = 0;
    end

    function automatic bit reader_quiet();
        reader_quiet = stop_written >= 0 && (loss_at < 0 || cycle <= loss_at + stop_loss_cycles + 1);
    endfunction

    function automatic bit stop_loss_due();
        stop_loss_due = stop_loss_camera >= 0 &&
                        (stop_written < 0 && listed(stop_loss_camera) == stop_loss_event - 1 ||
                         loss_at >= 0 && restart_written < 0 && cycle >= loss_at + frame_cycles);
    endfunction

    always @(posedge clk) begin
        stop_loss_start <= 2'b00;
        if (stop_loss_camera >= 0 && stop_written >= 0) begin
            if (gate_closed_at < 0 && gate_before[stop_loss_camera] && !probe_gate[stop_loss_camera]) begin
                gate_closed_at = cycle;
                $display("NOTE cycle %0d: camera %0d clock gate closed, %0d cycles after the CTRL stop",
                         cycle, stop_loss_camera, cycle - stop_written);
            end
            if (loss_at < 0 && cycle == stop_written + stop_loss_after)
                stop_loss_start[stop_loss_camera] <= 1'b1;

            // The driver raises camN_lost at this edge, so the enable seen
            // here is the one of the cycle before the loss.
            if (stop_loss_start[stop_loss_camera]) begin
                loss_at = cycle;
                loss_gate = probe_gate[stop_loss_camera];
                loss_lists = captured[stop_loss_camera];
                if (gate_closed_at < 0)
                    $display("NOTE cycle %0d: camera %0d lost for %0d cycles, its clock gate not closed since the stop, gate enable %0d",
                             cycle, stop_loss_camera, stop_loss_cycles, loss_gate);
                else
                    $display("NOTE cycle %0d: camera %0d lost for %0d cycles, %0d cycles after its clock gate closed, gate enable %0d",
                             cycle, stop_loss_camera, stop_loss_cycles, cycle - gate_closed_at, loss_gate);
                if (loss_gate)
                    fail($sformatf("camera %0d clock gate enable high when the loss started", stop_loss_camera));
            end
            if (loss_at >= 0 && cycle == loss_at + frame_cycles && captured[stop_loss_camera] == loss_lists)
                fail($sformatf("camera %0d gave no list within one frame time (%0d cycles) of the loss at cycle %0d",
                               stop_loss_camera, frame_cycles, loss_at));

            // Nothing may open the gate from the stop to the end of the loss
            if (reader_quiet() && apb_psel && !apb_penable && apb_pwrite &&
                (apb_paddr == 12'h118 || apb_paddr == 12'h11C || apb_paddr == 12'h198 || apb_paddr == 12'h19C)) begin
                quiet_writes = quiet_writes + 1;
                window_fail($sformatf("write to 0x%03x between the CTRL stop and the end of the loss", apb_paddr));
            end
            if (reader_quiet() && (mem_bvalid && mem_bresp != 2'b00 || mem_rvalid && mem_rresp != 2'b00)) begin
                quiet_errors = quiet_errors + 1;
                window_fail("error response between the CTRL stop and the end of the loss");
            end
        end
    end

    // CTRL stop, then a frame start against a pulse, an error or a loss
    // The stream pauses at the stop. Once the gate has been closed for a set
    // time, a LIST_ACK write, an error response or a loss opens it, and the
    // stream resumes so that the next frame's first beat comes in the pulse
    // cycle or while the error or loss list is written.
    integer stopped_camera, stopped_event, stopped_closed, stopped_ack, stopped_after;
    integer stopped_error_event, stopped_error_line, stopped_loss, stopped_pause;
    integer second_loss_event, second_loss_line, second_loss_cycles;
    integer restart_event, restart_line;
    integer stopped_at, closed_at, checked_at, opened_at, ack_called, access_at, pulse_at;
    integer response_at, rise_at, fall_at, resume_at, resumes, beat_at, beat_event, pause_at, pause_beat;
    integer list_start_at, list_event_at, header_at, record_first, record_last;
    integer second_at, second_left, second_lists, second_extra;
    integer restart_at, enabled_at, ready_low, behind_requests, behind_bands, behind_first;
    reg     beat_lost;
`ifndef NETLIST
    wire [1:0] probe_list_ack = {dut.camera1.list_ack, dut.camera0.list_ack};
    wire [1:0] probe_idle     = {dut.camera1.cam_waiting && dut.camera1.eng_idle && dut.camera1.table_idle,
                                 dut.camera0.cam_waiting && dut.camera0.eng_idle && dut.camera0.table_idle};
    // Pyramid and engine clients, the list writer being the third
    wire [1:0] probe_requests = {dut.camera1.mc_req_valid[1:0] != 2'b00 || dut.camera1.mc_wvalid[1:0] != 2'b00,
                                 dut.camera0.mc_req_valid[1:0] != 2'b00 || dut.camera0.mc_wvalid[1:0] != 2'b00};
    wire [1:0] probe_bands    = {dut.camera1.probe_valid[3], dut.camera0.probe_valid[3]};
    wire [1:0] probe_writer   = {dut.camera1.mc_req_valid[2] && dut.camera1.mc_req_ready[2],
                                 dut.camera0.mc_req_valid[2] && dut.camera0.mc_req_ready[2]};
`else
    wire [1:0] probe_list_ack = 2'b00;
    wire [1:0] probe_idle     = 2'b00;
    wire [1:0] probe_requests = 2'b11;
    wire [1:0] probe_bands    = 2'b11;
    wire [1:0] probe_writer   = 2'b00;
`endif

    initial begin
        if (!$value$plusargs("stopped_camera=%d", stopped_camera)) stopped_camera = -1;
        if (!$value$plusargs("stopped_event=%d", stopped_event)) stopped_event = -1;
        if (!$value$plusargs("stopped_closed=%d", stopped_closed)) stopped_closed = 0;
        if (!$value$plusargs("stopped_ack=%d", stopped_ack)) stopped_ack = -1;
        if (!$value$plusargs("stopped_after=%d", stopped_after)) stopped_after = 0;
        if (!$value$plusargs("stopped_error_event=%d", stopped_error_event)) stopped_error_event = -1;
        if (!$value$plusargs("stopped_error_line=%d", stopped_error_line)) stopped_error_line = -1;
        if (!$value$plusargs("stopped_loss=%d", stopped_loss)) stopped_loss = 0;
        if (!$value$plusargs("stopped_pause=%d", stopped_pause)) stopped_pause = 0;
        if (!$value$plusargs("second_loss_event=%d", second_loss_event)) second_loss_event = -1;
        if (!$value$plusargs("second_loss_line=%d", second_loss_line)) second_loss_line = -1;
        if (!$value$plusargs("second_loss_cycles=%d", second_loss_cycles)) second_loss_cycles = 0;
        if (!$value$plusargs("restart_event=%d", restart_event)) restart_event = -1;
        if (!$value$plusargs("restart_line=%d", restart_line)) restart_line = 0;
        stopped_at = -1;
        closed_at = -1;
        checked_at = -1;
        opened_at = -1;
        ack_called = -1;
        access_at = -1;
        pulse_at = -1;
        response_at = -1;
        rise_at = -1;
        fall_at = -1;
        resume_at = -1;
        resumes = 0;
        beat_at = -1;
        beat_event = -1;
        beat_lost = 1'b0;
        pause_at = -1;
        pause_beat = -1;
        list_start_at = -1;
        list_event_at = -1;
        header_at = -1;
        record_first = -1;
        record_last = -1;
        second_at = -1;
        second_left = 0;
        second_lists = -1;
        second_extra = -1;
        restart_at = -1;
        enabled_at = -1;
        ready_low = 0;
        behind_requests = 0;
        behind_bands = 0;
        behind_first = -1;
    end

    function automatic bit stopped_due();
        integer c;
        begin
            c = stopped_camera;
            stopped_due = c >= 0 &&
                          (stopped_at < 0 && listed(c) == stopped_event - 1 ||
                           stopped_ack >= 0 && checked_at >= 0 && ack_called < 0 ||
                           restart_at < 0 && beat_at >= 0 && event_index[c] == restart_event &&
                           line[c] >= restart_line && line[c] < FRAME_H);
        end
    endfunction

    task stopped_action;
        integer c, wait_cycles;
        begin
            c = stopped_camera;
            if (stopped_at < 0) begin
                stopped_at = cycle;
                ctrl_value = ctrl_value & ~(1 << c);
                $display("NOTE cycle %0d: CTRL 0x%0x written, camera %0d stopped after its list of event %0d",
                         cycle, ctrl_value, c, stopped_event - 1);
                apb.write(12'h004, ctrl_value);
                apb_read_check(12'h004, ctrl_value, 32'h3, "CTRL");
            end else if (stopped_ack >= 0 && ack_called < 0) begin
                // A write called on an edge with pclk_en high reaches the
                // camera five cycles on, and the driver offers its first beat
                // five cycles after the resume.
                wait_cycles = pclk_en ? 2 : 1;
                ack_called = cycle + wait_cycles;
                resume_at = ack_called;
                repeat (wait_cycles) @(posedge clk);
                if (!pclk_en)
                    window_fail($sformatf("LIST_ACK of camera %0d called with pclk_en low", c));
                $display("NOTE cycle %0d: camera %0d LIST_ACK of slot %0d written, stream resumed", cycle, c,
                         stopped_ack);
                apb.write(12'h11C + c * 12'h80, stopped_ack);
            end else begin
                restart_at = cycle;
                ctrl_value = ctrl_value | (1 << c);
                $display("NOTE cycle %0d: CTRL 0x%0x written, camera %0d started at event %0d line %0d",
                         cycle, ctrl_value, c, event_index[c], line[c]);
                apb.write(12'h004, ctrl_value);
                apb_read_check(12'h004, ctrl_value, 32'h3, "CTRL");
            end
        end
    endtask

    always @(posedge clk) begin : stopped_frame
        integer c;
        reg lost_now, valid_now, sof_now, ready_now;
        stopped_loss_start <= 2'b00;
        stopped_resume <= 2'b00;
        c = stopped_camera;
        if (c >= 0 && stopped_at >= 0) begin
            lost_now = c ? cam1_lost : cam0_lost;
            valid_now = c ? cam1_valid : cam0_valid;
            sof_now = c ? cam1_sof : cam0_sof;
            ready_now = c ? cam1_ready : cam0_ready;

            if (closed_at < 0 && gate_before[c] && !probe_gate[c]) begin
                closed_at = cycle;
                $display("NOTE cycle %0d: camera %0d clock gate closed, %0d cycles after the CTRL stop",
                         cycle, c, cycle - stopped_at);
            end

            // Idle and closed, then the loss or the error
            if (cycle == stopped_at + stopped_closed) begin
                checked_at = cycle;
                $display("NOTE cycle %0d: camera %0d gate enable %0d, idle %0d, %0d cycles after the CTRL stop",
                         cycle, c, probe_gate[c], probe_idle[c], stopped_closed);
                if (closed_at < 0 || probe_gate[c] || !probe_idle[c])
                    window_fail($sformatf("camera %0d not idle behind a closed gate %0d cycles after the CTRL stop",
                                          c, stopped_closed));
                if (stopped_loss > 0)
                    stopped_loss_start[c] <= 1'b1;
            end
            if (checked_at >= 0 && opened_at < 0 && cycle > checked_at && probe_gate[c]) begin
                opened_at = cycle;
                $display("NOTE cycle %0d: camera %0d clock gate opened", cycle, c);
            end
            if (stopped_error_event >= 0 && checked_at >= 0 && error_at < 0 &&
                event_index[1 - c] == stopped_error_event && line[1 - c] == stopped_error_line) begin
                error_at = cycle + 1;
                ram.error_at = error_at;
                ram.error_count = 1;
                errors_planned = 1;
                $display("NOTE cycle %0d: camera %0d event %0d line %0d, error placed at cycle %0d",
                         cycle, 1 - c, stopped_error_event, stopped_error_line, error_at);
            end

            // The placed frame, counted from the opener
            if (ack_called >= 0 && access_at < 0 && apb_psel && apb_penable && pclk_en && apb_pwrite &&
                apb_paddr == 12'h11C + c * 12'h80)
                access_at = cycle;
            if (ack_called >= 0 && pulse_at < 0 && probe_list_ack[c])
                pulse_at = cycle;
            if (stopped_error_event >= 0 && error_at >= 0 && response_at < 0 &&
                (mem_bvalid && mem_bresp == 2'b10 || mem_rvalid && mem_rlast && mem_rresp == 2'b10)) begin
                response_at = cycle;
                resume_at = cycle + stopped_after - 5;
            end
            if (stopped_loss > 0 && checked_at >= 0 && rise_at < 0 && lost_now)
                rise_at = cycle;
            if (rise_at >= 0 && fall_at < 0 && !lost_now) begin
                fall_at = cycle;
                resume_at = cycle + stopped_after - 5;
            end
            if (cycle == resume_at) begin
                stopped_resume[c] <= 1'b1;
                resumes = resumes + 1;
                $display("NOTE cycle %0d: camera %0d stream resumed", cycle, c);

                // The driver pauses at one event, so the pause after the
                // placed frame moves it on
                if (stopped_pause > 0 && resumes == 1) begin
                    if (c)
                        camera1.stop_event = stopped_event + 2;
                    else
                        camera0.stop_event = stopped_event + 2;
                end
            end
            if (resumes > 0 && beat_at < 0 && valid_now && sof_now) begin
                beat_at = cycle;
                beat_lost = lost_now;
                beat_event = event_index[c];
                $display("NOTE cycle %0d: camera %0d first beat of event %0d offered, lost %0d, ready %0d",
                         cycle, c, beat_event, beat_lost, ready_now);
            end
            if (opened_at >= 0 && list_start_at < 0 && probe_pick[c])
                list_start_at = cycle;
            if (opened_at >= 0 && list_event_at < 0 && probe_list[c])
                list_event_at = cycle;

            // Record bursts come before the header is issued
            if (list_start_at >= 0 && header_at < 0 && header_state[c] && !header_before[c])
                header_at = cycle - 1;
            if (list_start_at >= 0 && header_at < 0 && probe_writer[c]) begin
                if (record_first < 0)
                    record_first = cycle;
                record_last = cycle;
            end
            if (stopped_pause > 0 && beat_at >= 0 && pause_at < 0 && event_index[c] == stopped_event + 2) begin
                pause_at = cycle;
                resume_at = cycle + stopped_pause;
                $display("NOTE cycle %0d: camera %0d stream paused for %0d cycles", cycle, c, stopped_pause);
            end
            if (pause_at >= 0 && pause_beat < 0 && valid_now && sof_now)
                pause_beat = cycle;

            // A loss raised by the bench, which takes no frame number
            if (second_loss_event >= 0 && second_at < 0 && event_index[c] == second_loss_event &&
                line[c] == second_loss_line) begin
                second_at = cycle;
                second_left = second_loss_cycles;
                second_lists = captured[c];
                bench_lost[c] <= 1'b1;
                $display("NOTE cycle %0d: camera %0d lost for %0d cycles, stopped and waiting", cycle, c,
                         second_loss_cycles);
            end else if (second_left > 0) begin
                second_left = second_left - 1;
                if (second_left == 0)
                    bench_lost[c] <= 1'b0;
            end

            // Nothing but lists from the gate closing to the restart
            if (restart_at >= 0 && enabled_at < 0 && probe_enable[c]) begin
                enabled_at = cycle;
                if (second_at >= 0)
                    second_extra = captured[c] - second_lists;
            end
            if (closed_at >= 0 && enabled_at < 0) begin
                if (!ready_now)
                    ready_low = ready_low + 1;
                if (probe_requests[c])
                    behind_requests = behind_requests + 1;
                if (probe_bands[c])
                    behind_bands = behind_bands + 1;
                if (behind_first < 0 && (!ready_now || probe_requests[c] || probe_bands[c]))
                    behind_first = cycle;
            end
        end
    end

    task stopped_report;
        integer c, opener_end;
        begin
            c = stopped_camera;
            opener_end = stopped_loss > 0 ? fall_at : response_at;
            $display("STAT window camera %0d CTRL stop at %0d, gate closed at %0d (+%0d), checked at %0d, opened at %0d, first beat of event %0d at %0d (lost %0d), restart at %0d, enabled at %0d",
                     c, stopped_at, closed_at, closed_at - stopped_at, checked_at, opened_at, beat_event,
                     beat_at, beat_lost, restart_at, enabled_at);
            $display("STAT window camera %0d behind the stopped gate: ready low %0d, pyramid or engine requests %0d, band writes %0d, first at %0d",
                     c, ready_low, behind_requests, behind_bands, behind_first);
            if (stopped_at < 0 || checked_at < 0 || restart_at < 0 || enabled_at < 0)
                window_fail($sformatf("camera %0d CTRL stop, idle check or restart not made", c));
            if (beat_at < 0 || beat_lost || beat_event != stopped_event + 1)
                window_fail($sformatf("camera %0d placed frame not offered after the opener", c));
            if (ready_low != 0 || behind_requests != 0 || behind_bands != 0)
                window_fail($sformatf("camera %0d stalled its stream or wrote more than lists behind the stopped gate", c));
            if (stopped_ack >= 0) begin
                $display("STAT window camera %0d LIST_ACK access at %0d, pulse at %0d, first beat at %0d",
                         c, access_at, pulse_at, beat_at);
                if (pulse_at < 0 || pulse_at != access_at + 1 || opened_at != pulse_at || beat_at != pulse_at)
                    window_fail($sformatf("camera %0d first beat not in the LIST_ACK pulse cycle", c));
            end else begin
                $display("STAT window camera %0d %0s at %0d, first beat +%0d, list start +%0d, record bursts +%0d to +%0d, header issued +%0d, list event +%0d",
                         c, stopped_loss > 0 ? "loss end" : "error response", opener_end, beat_at - opener_end,
                         list_start_at - opener_end, record_first - opener_end, record_last - opener_end,
                         header_at - opener_end, list_event_at - opener_end);
                if (list_start_at < 0 || record_first < 0 || list_start_at > beat_at || list_event_at <= beat_at)
                    window_fail($sformatf("camera %0d placed frame started outside its list write", c));
            end
            if (stopped_error_event >= 0 &&
                (response_at < 0 || opened_at != response_at + 1 || beat_at - response_at != stopped_after))
                window_fail($sformatf("camera %0d placed frame not %0d cycles after the error that opened the gate",
                                      c, stopped_after));
            if (stopped_loss > 0) begin
                $display("STAT window camera %0d loss from %0d to %0d (%0d cycles)", c, rise_at, fall_at,
                         fall_at - rise_at);
                if (rise_at < 0 || fall_at - rise_at != stopped_loss || opened_at != rise_at ||
                    beat_at - fall_at != stopped_after)
                    window_fail($sformatf("camera %0d placed frame not %0d cycles after a loss of %0d cycles",
                                          c, stopped_after, stopped_loss));
            end
            if (stopped_pause > 0) begin
                $display("STAT window camera %0d paused at %0d for %0d cycles, next first beat at %0d (+%0d)",
                         c, pause_at, stopped_pause, pause_beat, pause_beat - pause_at);
                if (pause_at < 0 || resumes != 2 || pause_beat - pause_at != stopped_pause + 5)
                    window_fail($sformatf("camera %0d stream not paused after the placed frame", c));
            end
            if (second_loss_event >= 0) begin
                $display("STAT window camera %0d second loss at %0d, lists after it %0d", c, second_at, second_extra);
                if (second_at < 0 || second_extra != 0)
                    window_fail($sformatf("camera %0d gave a list for a loss while waiting, or the loss was not made", c));
            end
        end
    endtask

    // Timed host actions
    function automatic bit host_due();
        integer e;
        begin
            host_due = 1'b0;
            if (ack_at >= 0 && cycle == ack_at - 5)
                host_due = 1'b1;
            if (failed_due >= 0 && cycle >= failed_due)
                host_due = 1'b1;
            if (stop_loss_due())
                host_due = 1'b1;
            if (stopped_due())
                host_due = 1'b1;
            if (ctrl_camera >= 0) begin
                e = event_index[ctrl_camera];
                if (e + 1 < 32 && ctrl_events[e + 1] && !stop_done[e + 1] &&
                    (ctrl_after_end[e + 1] < 0 ? listed(ctrl_camera) == e :
                     tail_event[ctrl_camera] == e && cycle >= tail_from[ctrl_camera] + ctrl_after_end[e + 1]))
                    host_due = 1'b1;
                if (e < 32 && ctrl_events[e] && !restart_done[e] && line[ctrl_camera] >= ctrl_line &&
                    line[ctrl_camera] < FRAME_H)
                    host_due = 1'b1;
            end
        end
    endfunction

    // Event of the camera's latest checked list
    function automatic integer listed(input integer camera);
        reg [63:0] desc;
        begin
            listed = -1;
            if (next_list[camera] > 0) begin
                desc = expected_word(camera, offset[camera][next_list[camera] - 1]);
                listed = desc[55:48];
            end
        end
    endfunction

    task host_action;
        integer e, camera;
        reg [31:0] value;
        begin
            if (ack_at >= 0 && cycle == ack_at - 5) begin
                // The pulse reaches the ring in the cycle after the access
                // phase, which this call puts four cycles on.
                apb.write(12'h11C + ack_camera * 12'h80, ack_slot);
                if (locked[ack_camera][2] && locked[ack_camera][1:0] == ack_slot)
                    locked[ack_camera] = 3'd0;
                $display("NOTE cycle %0d: camera %0d LIST_ACK of slot %0d written", cycle, ack_camera, ack_slot);
            end else if (failed_due >= 0 && cycle >= failed_due) begin
                failed_due = -1;
                camera = header_error_camera;
                apb_read_check(12'h100 + camera * 12'h80, failed_frame_count, 32'h0000FFFF,
                               $sformatf("camera %0d FRAME_COUNT after the failed header", camera));
                apb_read_check(12'h120 + camera * 12'h80, failed_last_list, 32'hFFFF0003,
                               $sformatf("camera %0d LAST_LIST after the failed header", camera));
                apb.read(12'h114 + camera * 12'h80, value);
                if (value[2 * failed_slot +: 2] != 2'd0)
                    fail($sformatf("camera %0d LIST_STATE 0x%04x after the failed header, slot %0d not free",
                                   camera, value[15:0], failed_slot));
                apb.read(12'h008, value);
                if (value[camera] || !value[4])
                    fail($sformatf("IRQ_STATUS 0x%02x after camera %0d's failed header, expected bit 4 and not bit %0d",
                                   value, camera, camera));
                failed_checked = 1;
                $display("NOTE cycle %0d: registers after the failed header checked", cycle);
            end else if (stop_loss_due()) begin
                // The gate can close while the write is read back
                if (stop_written < 0) begin
                    stop_written = cycle;
                    ctrl_value = ctrl_value & ~(1 << stop_loss_camera);
                end else begin
                    restart_written = cycle;
                    ctrl_value = ctrl_value | (1 << stop_loss_camera);
                end
                $display("NOTE cycle %0d: CTRL 0x%0x written, camera %0d %0s", cycle, ctrl_value, stop_loss_camera,
                         restart_written < 0 ? "stopped after its last list" : "started one frame time after the loss");
                apb.write(12'h004, ctrl_value);
                apb_read_check(12'h004, ctrl_value, 32'h3, "CTRL");
                if (restart_written >= 0)
                    stop_loss_resume[stop_loss_camera] <= 1'b1;
            end else if (stopped_due()) begin
                stopped_action;
            end else begin
                e = event_index[ctrl_camera];
                if (e + 1 < 32 && ctrl_events[e + 1] && !stop_done[e + 1]) begin
                    stop_done[e + 1] = 1'b1;
                    ctrl_value = ctrl_value & ~(1 << ctrl_camera);
                    $display("NOTE cycle %0d: CTRL 0x%0x before camera %0d event %0d", cycle, ctrl_value, ctrl_camera, e + 1);
                    if (ctrl_after_end[e + 1] >= 0)
                        tail_pending = e + 1;
                end else begin
                    restart_done[e] = 1'b1;
                    ctrl_value = ctrl_value | (1 << ctrl_camera);
                    $display("NOTE cycle %0d: CTRL 0x%0x at camera %0d event %0d line %0d", cycle, ctrl_value,
                             ctrl_camera, e, line[ctrl_camera]);
                end
                apb.write(12'h004, ctrl_value);
                apb_read_check(12'h004, ctrl_value, 32'h3, "CTRL");
            end
        end
    endtask

    // Window figures, and whether each event hit its window
    task window_report;
        begin
            if (reference_cycle >= 0) begin
                $display("STAT window reference camera %0d probe %0d count %0d at cycle %0d, placed from %0d",
                         reference_camera, reference_probe, reference_count, reference_cycle, placed_from);
                if (reference_recurs && probe_seen != reference_cycle)
                    window_fail($sformatf("the probe came at cycle %0d, in the reference run at %0d",
                                          probe_seen, reference_cycle));
            end
            if (error_at >= 0) begin
                $display("STAT window errors placed %0d of %0d, first SLVERR at %0d, %0d in all",
                         ram.errors_placed, errors_planned, slverr_first, slverr_seen);
                if (ram.errors_placed != errors_planned)
                    window_fail("not every placed error went out");
            end
            if (frame_error_camera >= 0) begin
                $display("STAT window camera %0d first beat at %0d, frame start at the table %0d, error at the tables %0d",
                         frame_error_camera, frame_error_sof, frame_error_start, error_at + 1);
                if (frame_error_sof < 0)
                    window_fail("the frame of the placed error never started");
                else if (frame_error_start != frame_error_sof + 7)
                    window_fail("the frame start did not come seven cycles after the first beat");
            end
            if (list_error_camera >= 0) begin
                $display("STAT window camera %0d list %0d event at %0d, next frame start at the table %0d",
                         list_error_camera, list_error_frame, list_error_event, list_error_start);
                if (list_error_event < 0)
                    window_fail("the list of the placed errors never came");
                else if (list_error_start >= 0 && list_error_start <= list_error_event + list_error_delay[0] +
                         list_error_count[0])
                    window_fail("a frame started before the placed errors reached the idle table");
            end
            if (no_header_camera >= 0)
                $display("STAT window camera %0d headers written for frame %0d: %0d", no_header_camera,
                         no_header_frame, no_header_writes);
            if (header_error_camera >= 0 && !failed_checked)
                window_fail($sformatf("no header write of camera %0d was answered SLVERR", header_error_camera));
            sof_eol_events = 0;
            for (q = 0; q < events[0]; q = q + 1)
                sof_eol_events = sof_eol_events + (kinds[q] == KIND_SOF_EOL);
            for (q = 0; q < events[1]; q = q + 1)
                sof_eol_events = sof_eol_events + (kinds1[q] == KIND_SOF_EOL);
            if (sof_eol_events != 0 || sof_eol_beats != 0)
                $display("STAT window start beats that end their line %0d, events %0d", sof_eol_beats, sof_eol_events);
            if (sof_eol_beats != sof_eol_events)
                window_fail("a start beat that ends its line was not taken as placed");
            if (ack_at >= 0) begin
                $display("STAT window LIST_ACK at the ring %0d, list start %0d, reference list start %0d",
                         ack_pulse, ack_pick, ack_at);
                if (ack_pulse != ack_at || ack_pick != ack_at)
                    window_fail("the acknowledgement missed the list start");
            end
            for (q = 1; q < 32; q = q + 1)
                if (ctrl_camera >= 0 && ctrl_events[q] && ctrl_after_end[q] >= 0) begin
                    $display("STAT window camera %0d event %0d last beat at %0d, CTRL stop at %0d (+%0d, %0d before the list event), list event at the table %0d (+%0d), gate closed at %0d (+%0d)",
                             ctrl_camera, q - 1, tail_beat[q], tail_stop[q], tail_stop[q] - tail_beat[q],
                             tail_list[q] - tail_stop[q], tail_list[q], tail_list[q] - tail_beat[q], tail_gate[q],
                             tail_gate[q] - tail_beat[q]);
                    if (tail_beat[q] < 0 || tail_stop[q] <= tail_beat[q] || tail_list[q] < 0 ||
                        tail_stop[q] >= tail_list[q])
                        window_fail($sformatf("the CTRL stop before camera %0d event %0d missed the tail of event %0d",
                                              ctrl_camera, q, q - 1));
                    if (tail_gate[q] < 0 || tail_gate[q] <= tail_list[q])
                        window_fail($sformatf("camera %0d clock gate did not close after the list of event %0d",
                                              ctrl_camera, q - 1));
                end
            if (stop_loss_camera >= 0) begin
                $display("STAT window camera %0d CTRL stop at %0d, gate closed at %0d (+%0d), loss at %0d (+%0d after the gate closed, enable %0d), restart at %0d, quiet writes %0d errors %0d",
                         stop_loss_camera, stop_written, gate_closed_at, gate_closed_at - stop_written, loss_at,
                         loss_at - gate_closed_at, loss_gate, restart_written, quiet_writes, quiet_errors);
                if (stop_written < 0 || loss_at < 0 || restart_written < 0)
                    window_fail($sformatf("camera %0d CTRL stop, loss or restart not made", stop_loss_camera));
                else if (gate_closed_at < 0 || loss_at - gate_closed_at < 100 || loss_at - gate_closed_at > 2000)
                    window_fail($sformatf("camera %0d loss not 100 to 2,000 cycles after its clock gate closed",
                                          stop_loss_camera));
            end
            if (stopped_camera >= 0)
                stopped_report;
            if (ctrl_camera >= 0 && (stop_done != ctrl_events || restart_done != ctrl_events))
                window_fail($sformatf("CTRL stops 0x%0x and restarts 0x%0x, events 0x%0x", stop_done,
                                      restart_done, ctrl_events));
            if (stray_lists >= 0) begin
                $display("STAT window camera %0d stray beat at %0d after %0d list events, placed after %0d",
                         stray_camera, stray_cycle, stray_seen, stray_lists);
                if (stray_cycle < 0)
                    window_fail($sformatf("camera %0d stray beat never came", stray_camera));
                else if (stray_seen != stray_lists)
                    window_fail($sformatf("camera %0d stray beat came after %0d list events, not after list %0d's",
                                          stray_camera, stray_seen, stray_lists - 1));
            end
            $display("STAT window errors %0d", window_errors);
        end
    endtask

    // Reset ports
    // While rst_n is low every ready output refuses, and the memory
    // responses are always accepted.
    always @(posedge clk)
        if (!rst_n) begin
            if (cam0_ready || cam1_ready)
                fail("camera ready high during reset");
            if (mem_awvalid || mem_arvalid || mem_wvalid)
                fail("memory request valid during reset");
            if (!mem_bready || !mem_rready)
                fail("memory response ready low during reset");
            if (apb_pready)
                fail("apb_pready high during reset");
            if (evt_valid)
                fail("evt_valid high during reset");
        end

    // Memory error and core reset injection, keyed to camera 0's lines
    integer reset_left = 0;
    reg     slverr_done = 1'b0;
    reg     reset_done = 1'b0;
    reg     reset_released = 1'b0;
    integer reset_cycle = 0;
    integer slverr_cycle = 0;

    initial begin
        rst_n = 1'b0;
        repeat (10) @(posedge clk);
        rst_n <= 1'b1;
        reset_released <= 1'b1;
    end

    always @(posedge clk) begin
        inject_write_error <= 1'b0;
        inject_read_error <= 1'b0;
        if (!slverr_done && slverr_line >= 0 && event_index[0] < events[0] &&
            kinds[event_index[0]] == 2 && line[0] == slverr_line) begin
            slverr_done <= 1'b1;
            slverr_cycle <= cycle;
            if (slverr_read)
                inject_read_error <= 1'b1;
            else
                inject_write_error <= 1'b1;
        end
        if (!reset_done && reset_line >= 0 && event_index[0] < events[0] &&
            kinds[event_index[0]] == 3 && line[0] == reset_line) begin
            reset_done <= 1'b1;
            rst_n <= 1'b0;
            reset_left <= reset_cycles;
            reset_cycle <= cycle;
            epoch <= epoch + 8'd1;
            $display("NOTE cycle %0d: core reset asserted for %0d cycles", cycle, reset_cycles);
        end
        if (reset_left > 0) begin
            reset_left <= reset_left - 1;
            if (reset_left == 1) begin
                rst_n <= 1'b1;
                reset_released <= 1'b1;
            end
        end
    end

    // Event capture
    localparam EVENT_QUEUE = 64;
    reg [63:0] event_entry [0:EVENT_QUEUE-1];
    integer    event_cycle [0:EVENT_QUEUE-1];
    integer    event_head = 0;
    integer    event_tail = 0;
    integer    ready_rng = 5;

    always @(posedge clk) begin
        if (!rst_n) begin
            event_head = 0;
            event_tail = 0;
        end else if (evt_valid && evt_ready) begin
            event_entry[event_tail % EVENT_QUEUE] = {29'd0, evt_camera, evt_flags, evt_count, evt_slot, evt_frame};
            event_cycle[event_tail % EVENT_QUEUE] = cycle;
            event_tail = event_tail + 1;
        end
        evt_ready <= ($unsigned($random(ready_rng)) % 100) < 80;
    end

    // Frame ends and losses, for the latency figures
    integer end_cycle [0:1][0:255];
    integer lost_cycle [0:1];
    integer rise_lists [0:1];
    integer abort_after_list;
    integer last_beat_cycle [0:1];
    integer sof_cycle [0:1][0:255];
    reg [31:0] started_before [0:1];

    initial begin
        lost_cycle[0] = 0;
        lost_cycle[1] = 0;
        rise_lists[0] = -1;
        rise_lists[1] = -1;
        if (!$value$plusargs("abort_after_list=%d", abort_after_list)) abort_after_list = 0;
        if (!$value$plusargs("stray_camera=%d", stray_camera)) stray_camera = -1;
        if (!$value$plusargs("stray_lists=%d", stray_lists)) stray_lists = -1;
        stray_cycle = -1;
        stray_seen = -1;
        last_beat_cycle[0] = 0;
        last_beat_cycle[1] = 0;
        started_before[0] = 0;
        started_before[1] = 0;
    end

    always @(posedge clk) begin
        if (frame_end[0]) end_cycle[0][end_index[0] & 255] = cycle;
        if (frame_end[1]) end_cycle[1][end_index[1] & 255] = cycle;
        if (lost_rise[0]) lost_cycle[0] = cycle;
        if (lost_rise[1]) lost_cycle[1] = cycle;
        if (lost_rise[0]) rise_lists[0] = captured[0];
        if (lost_rise[1]) rise_lists[1] = captured[1];
        if (stray_rise != 2'b00) begin
            stray_cycle = cycle;
            stray_seen = captured[stray_rise[1]];
        end
        if (lost_rise[0])
            $display("NOTE cycle %0d: camera 0 loss or stray beat %0d cycles after the last eol beat",
                     cycle, cycle - last_beat_cycle[0]);
        if (lost_rise[1])
            $display("NOTE cycle %0d: camera 1 loss or stray beat %0d cycles after the last eol beat",
                     cycle, cycle - last_beat_cycle[1]);
        if (cam0_valid && cam0_ready && cam0_eol) last_beat_cycle[0] = cycle;
        if (cam1_valid && cam1_ready && cam1_eol) last_beat_cycle[1] = cycle;
        if (started0 != started_before[0] && started0 != 0) begin
            sof_cycle[0][event_index[0] & 255] = cycle;
            $display("NOTE cycle %0d: camera 0 frame start, event %0d", cycle, event_index[0]);
        end
        if (started1 != started_before[1] && started1 != 0) begin
            sof_cycle[1][event_index[1] & 255] = cycle;
            $display("NOTE cycle %0d: camera 1 frame start, event %0d", cycle, event_index[1]);
        end
        started_before[0] = started0;
        started_before[1] = started1;
    end

    // Engine cycles a track
    integer engine_results [0:1];
    integer engine_total [0:1];
    integer engine_max [0:1];
    integer engine_over [0:1];
    integer engine_histogram [0:1][0:7];

    initial
        for (c = 0; c < 2; c = c + 1) begin
            engine_results[c] = 0;
            engine_total[c] = 0;
            engine_max[c] = 0;
            engine_over[c] = 0;
            for (k = 0; k < 8; k = k + 1)
                engine_histogram[c][k] = 0;
        end

    integer engine_file = 0;

    task engine_result;
        input integer camera;
        input [10:0] slot;
        input [9:0] cycles;
        input [3:0] status;
        begin
            if (engine_file == 0) begin
                engine_file = $fopen({dir, "/engine_cycles.txt"}, "w");
                $fdisplay(engine_file, "cycle camera slot status engine_cycles");
            end
            $fdisplay(engine_file, "%0d %0d %0d %0d %0d", cycle, camera, slot, status, cycles);
            engine_results[camera] = engine_results[camera] + 1;
            engine_total[camera] = engine_total[camera] + cycles;
            if (cycles > engine_max[camera])
                engine_max[camera] = cycles;
            engine_histogram[camera][cycles >= 448 ? 7 : cycles / 64] =
                engine_histogram[camera][cycles >= 448 ? 7 : cycles / 64] + 1;
            if (cycles > ENGINE_LIMIT)
                engine_over[camera] = engine_over[camera] + 1;
            // At the memory's usable rate a track waits for its share of the
            // memory, and the stripe's deadline (the overwrite guard) is the check
            if (cycles > ENGINE_LIMIT && !memory_bound) begin
                fail($sformatf("camera %0d engine took %0d cycles for a track (status %0d), limit %0d",
                               camera, cycles, status, ENGINE_LIMIT));
            end
        end
    endtask

`ifndef NO_ENGINE_PROBE
    always @(posedge clk)
        if (rst_n) begin
            if (`ENGINE0.res_valid && `ENGINE0.res_ready)
                engine_result(0, `ENGINE0.res_slot, `ENGINE0.res_cycles, `ENGINE0.res_status);
            if (`ENGINE1.res_valid && `ENGINE1.res_ready)
                engine_result(1, `ENGINE1.res_slot, `ENGINE1.res_cycles, `ENGINE1.res_status);
        end
`endif

    // List check
    integer next_list [0:1];
    integer mismatched_lists = 0;
    integer compared_lists = 0;
    integer compared_records [0:1];
    integer latency_max [0:1];
    integer loss_latency_max [0:1];
    integer frame_time_max [0:1];
    integer list_interval_min [0:1];
    integer list_interval_max [0:1];
    integer last_event_cycle [0:1];
    integer irq_seen = 0;
    integer memerr_lists = 0;

    initial
        for (c = 0; c < 2; c = c + 1) begin
            next_list[c] = 0;
            compared_records[c] = 0;
            latency_max[c] = 0;
            loss_latency_max[c] = 0;
            frame_time_max[c] = 0;
            list_interval_min[c] = 32'h7FFFFFFF;
            list_interval_max[c] = 0;
            last_event_cycle[c] = 0;
        end

    function string record_text;
        input [63:0] value;
        begin
            record_text = $sformatf("x %0d.%03d y %0d.%03d status %0d slot %0d cost %0d age %0d",
                                    value[13:3], value[2:0] * 125, value[26:17], value[16:14] * 125,
                                    value[30:27], value[42:32], value[52:43], value[63:53]);
            if (value[31])
                record_text = {record_text, " (bit 31 set)"};
        end
    endfunction

    function string header_text;
        input [63:0] value;
        begin
            header_text = $sformatf("frame %0d camera %0d count %0d flags %b drops %0d active %0d marker %02x zero %0d",
                                    value[15:0], value[16], value[28:17], value[32:29], value[40:33],
                                    value[52:41], value[63:56], value[55:53]);
        end
    endfunction

    task apb_read_check;
        input [11:0] address;
        input [31:0] want;
        input [31:0] mask;
        input string name;
        reg [31:0] value;
        begin
            apb.read(address, value);
            if (apb.last_error)
                fail($sformatf("%0s read at 0x%03x answered with pslverr", name, address));
            else if ((value & mask) != (want & mask))
                fail($sformatf("%0s reads 0x%08x, expected 0x%08x (mask 0x%08x)", name, value, want, mask));
        end
    endtask

    task check_list;
        input [63:0] entry;
        input integer at;
        integer camera, index, base, count, i, shown, differ, latency, kind, state_slot;
        reg [63:0] got, want, desc, header, state;
        reg [31:0] value, state_mask;
        begin
            camera = entry[34];
            index = next_list[camera];
            $display("NOTE cycle %0d: camera %0d list event frame %0d slot %0d count %0d flags %b",
                     at, camera, entry[15:0], entry[17:16], entry[29:18], entry[33:30]);
            if (index >= lists[camera]) begin
                fail($sformatf("camera %0d raised list event %0d (frame %0d) beyond the %0d expected",
                               camera, index, entry[15:0], lists[camera]));
            end else begin
                next_list[camera] = index + 1;
                base = offset[camera][index];
                desc = expected_word(camera, base);
                header = expected_word(camera, base + 1);
                count = desc[15:0];
                state = expected_word(camera, base + 2 + count);
                kind = camera ? kinds1[desc[55:48]] : kinds[desc[55:48]];
                if (desc[37])
                    kind = 5;
                compared_lists = compared_lists + 1;
                differ = 0;

                // Event fields
                if (entry[15:0] != desc[31:16] || entry[17:16] != desc[39:38] ||
                    entry[29:18] != count[11:0] || entry[33:30] != header[32:29]) begin
                    fail($sformatf("camera %0d event: frame %0d slot %0d count %0d flags %b, expected frame %0d slot %0d count %0d flags %b",
                                   camera, entry[15:0], entry[17:16], entry[29:18], entry[33:30],
                                   desc[31:16], desc[39:38], count, header[32:29]));
                    differ = 1;
                end

                // Header and records from memory
                shown = 0;
                for (i = 0; i <= count; i = i + 1) begin
                    got = ram.memory[((camera ? 32'h400000 : 32'h0) + LIST_BASE + desc[39:38] * 32'h8000 + i * 8) >> 3];
                    want = expected_word(camera, base + 1 + i);
                    if (got != want) begin
                        differ = differ + 1;
                        if (shown < 4) begin
                            if (i == 0) begin
                                fail($sformatf("camera %0d list %0d header differs", camera, desc[31:16]));
                                $display("    got      %016x %0s", got, header_text(got));
                                $display("    expected %016x %0s", want, header_text(want));
                            end else begin
                                fail($sformatf("camera %0d list %0d record %0d differs", camera, desc[31:16], i - 1));
                                $display("    got      %016x %0s", got, record_text(got));
                                $display("    expected %016x %0s", want, record_text(want));
                            end
                            shown = shown + 1;
                        end
                    end
                end
                compared_records[camera] = compared_records[camera] + count;
                if (differ != 0) begin
                    mismatched_lists = mismatched_lists + 1;
                    $display("    camera %0d list %0d: %0d of %0d words differ", camera, desc[31:16], differ, count + 1);
                end

                // Timing
                if (last_event_cycle[camera] != 0) begin
                    if (at - last_event_cycle[camera] < list_interval_min[camera])
                        list_interval_min[camera] = at - last_event_cycle[camera];
                    if (at - last_event_cycle[camera] > list_interval_max[camera])
                        list_interval_max[camera] = at - last_event_cycle[camera];
                end
                last_event_cycle[camera] = at;
                if (kind == 0) begin
                    latency = at - end_cycle[camera][desc[55:48]];
                    if (latency > latency_max[camera])
                        latency_max[camera] = latency;
                    if (latency > LATENCY_LIMIT)
                        fail($sformatf("camera %0d list %0d left %0d cycles after the last active line, limit %0d",
                                       camera, desc[31:16], latency, LATENCY_LIMIT));
                    if (at - sof_cycle[camera][desc[55:48]] > frame_time_max[camera])
                        frame_time_max[camera] = at - sof_cycle[camera][desc[55:48]];
                end else if (kind == 1 || kind == 4) begin
                    latency = at - lost_cycle[camera];
                    loss_latency_max[camera] = latency;
                    if (latency > frame_cycles)
                        fail($sformatf("camera %0d lost-link list left %0d cycles after the loss, one frame is %0d",
                                       camera, latency, frame_cycles));
                    if (abort_after_list[camera] && rise_lists[camera] != index)
                        window_fail($sformatf("camera %0d loss or stray beat came after %0d list events, not after list %0d's",
                                              camera, rise_lists[camera], index - 1));
                end

                // Reader actions, as the model took them
                if (desc[45]) begin
                    apb.write(12'h118 + camera * 12'h80, {27'd0, 1'b1, 2'b00, desc[39:38]});
                    locked[camera] = {1'b1, desc[39:38]};
                end
                for (i = 0; i < 4; i = i + 1)
                    if (desc[40 + i]) begin
                        apb.write(12'h11C + camera * 12'h80, i);
                        if (locked[camera][2] && locked[camera][1:0] == i)
                            locked[camera] = 3'd0;
                    end

                // Registers that hold still until the next list
                apb_read_check(12'h100 + camera * 12'h80, desc[31:16] + 1, 32'h0000FFFF,
                               $sformatf("camera %0d FRAME_COUNT after list %0d", camera, desc[31:16]));
                apb_read_check(12'h120 + camera * 12'h80, {desc[31:16], 14'd0, desc[39:38]}, 32'hFFFF0003,
                               $sformatf("camera %0d LAST_LIST after list %0d", camera, desc[31:16]));
                apb.read(12'h114 + camera * 12'h80, value);
                state_slot = desc[47:46];
                state_mask = 32'h0000FF00 | ~(32'h3 << (2 * state_slot)) & 32'hFF;
                if ((value & state_mask) != (state[31:0] & state_mask) ||
                    (value[2*state_slot +: 2] != state[2*state_slot +: 2] && value[2*state_slot +: 2] != 2'd3))
                    fail($sformatf("camera %0d LIST_STATE after list %0d reads 0x%04x, expected 0x%04x",
                                   camera, desc[31:16], value[15:0], state[15:0]));
                // The debug bus has no specified content, so it is only swept
                apb.write(12'h020, compared_lists % 12);
                apb_read_check(12'h020, compared_lists % 12, 32'hF, "PROBE_SEL");

                // Interrupt status, cleared by the reader
                apb.read(12'h008, value);
                if (!value[camera])
                    fail($sformatf("IRQ_STATUS 0x%02x after a camera %0d list lacks bit %0d", value, camera, camera));
                // Bit 4 is one bit for both cameras' error lists, so only the
                // first list of each memory error finds it set
                if (header[30] && memerr_lists % 2 == 0 && !value[4])
                    fail($sformatf("IRQ_STATUS 0x%02x after a memory error list lacks bit 4", value));
                if (header[30])
                    memerr_lists = memerr_lists + 1;
                if (!irq && (value[camera] || value[4]))
                    fail($sformatf("irq low with IRQ_STATUS 0x%02x enabled", value));
                apb.write(12'h008, header[30] ? 32'h10 | (32'h1 << camera) : 32'h1 << camera);
            end
        end
    endtask

    // Host
    reg [31:0] read_value;
    integer    first_access;
    integer    release_cycle;

    task access_after_reset;
        begin
            release_cycle = cycle;
            apb.read(12'h000, read_value);
            first_access = cycle - release_cycle;
            if (apb.last_error || read_value != 32'h54524B01)
                fail($sformatf("first access after reset read ID 0x%08x, error %0d", read_value, apb.last_error));
            $display("NOTE cycle %0d: ID read offered in the cycle in which rst_n rose, done %0d cycles later",
                     cycle, first_access);
            apb_read_check(12'h010, texture_min, 32'hFFFF, "TEXTURE_MIN after reset");
            apb_read_check(12'h014, unique_ratio, 32'h1F, "UNIQUE_RATIO after reset");
            apb_read_check(12'h018, harris_min, 32'h7FFFFFFF, "HARRIS_MIN after reset");
            apb_read_check(12'h024, path_cost_max, 32'hFFF, "PATH_COST_MAX after reset");
            apb.write(12'h00C, 32'h1F);
            apb_read_check(12'h00C, 32'h1F, 32'h1F, "IRQ_ENABLE");
            apb_read_check(12'h01C, {11'd0, 5'd19, 4'd0, MAX_TRACKS[11:0]}, 32'hFFFFFFFF, "CAPACITY");
            apb.read(12'hFFC, read_value);
            if (!apb.last_error)
                fail("unmapped register answered without pslverr");
        end
    endtask

    reg finishing = 1'b0;

    // Waking on the rise of rst_n as well offers the first access in the
    // cycle in which the reset ends.
    initial begin
        @(posedge clk);
        forever begin
            @(posedge clk or posedge rst_n);
            if (reset_released) begin
                reset_released <= 1'b0;
                if (reset_done) begin
                    for (c = 0; c < 2; c = c + 1) begin
                        if (reset_lists[c] < 0) begin
                            fail($sformatf("camera %0d: no expected list after the core reset", c));
                        end else begin
                            if (next_list[c] != reset_lists[c])
                                fail($sformatf("camera %0d: %0d lists before the core reset, expected %0d",
                                               c, next_list[c], reset_lists[c]));
                            next_list[c] = reset_lists[c];
                        end
                        locked[c] = 3'd0;
                        last_event_cycle[c] = 0;
                    end
                end
                access_after_reset;
            end else if (host_due() && rst_n) begin
                host_action;
            end else if (event_head != event_tail && rst_n && !reader_quiet()) begin
                check_list(event_entry[event_head % EVENT_QUEUE], event_cycle[event_head % EVENT_QUEUE]);
                event_head = event_head + 1;
            end
        end
    end

    // Interrupt seen at least once when lists arrive
    always @(posedge clk)
        if (irq)
            irq_seen = 1;

    // End of run
    integer drain = 0;
    integer total;
    integer progress_cycle = 0;

    always @(posedge clk)
        if (evt_valid && evt_ready || driver_done != 2'b11)
            progress_cycle <= cycle;

    always @(posedge clk) begin
        if (cycle > timeout) begin
            fail($sformatf("timeout: camera 0 has %0d of %0d lists, camera 1 %0d of %0d, drivers done %b",
                           next_list[0], lists[0], next_list[1], lists[1], driver_done));
            summary;
        end
        if (driver_done == 2'b11 && !finishing && cycle - progress_cycle > 3 * frame_cycles) begin
            fail($sformatf("no list for three frame times after the last frame: camera 0 has %0d of %0d lists, camera 1 %0d of %0d",
                           next_list[0], lists[0], next_list[1], lists[1]));
            finishing = 1'b1;
            summary;
        end
        if (driver_done == 2'b11 && next_list[0] == lists[0] && next_list[1] == lists[1] &&
            event_head == event_tail && !finishing) begin
            drain = drain + 1;
            if (drain == 20000) begin
                finishing = 1'b1;
                final_checks;
            end
        end else begin
            drain = 0;
        end
    end

    task final_checks;
        begin
            for (c = 0; c < 2; c = c + 1) begin
                apb_read_check(12'h100 + c * 12'h80, exp_frame_count[c], 32'hFFFFFFFF, $sformatf("camera %0d FRAME_COUNT at end", c));
                apb_read_check(12'h104 + c * 12'h80, exp_active[c], 32'hFFFFFFFF, $sformatf("camera %0d ACTIVE at end", c));
                apb_read_check(12'h108 + c * 12'h80, exp_overloads[c], 32'hFFFFFFFF, $sformatf("camera %0d OVERLOADS at end", c));
                apb_read_check(12'h10C + c * 12'h80, 0, 32'hFFFFFFFF, $sformatf("camera %0d OVERWRITES at end", c));
                apb_read_check(12'h110 + c * 12'h80, exp_losses[c], 32'hFFFFFFFF, $sformatf("camera %0d LOSSES at end", c));
            end
            summary;
        end
    endtask

    task summary;
        begin
            for (c = 0; c < 2; c = c + 1)
                if (backlog_max[c] > RECEIVER_FIFO)
                    fail($sformatf("camera %0d held back %0d beats, more than the receiver FIFO's %0d",
                                   c, backlog_max[c], RECEIVER_FIFO));
            total = errors + mem_errors + driver_errors[0] + driver_errors[1];
            for (c = 0; c < 2; c = c + 1) begin
                $display("STAT camera%0d lists %0d/%0d records %0d", c, next_list[c], lists[c], compared_records[c]);
                $display("STAT camera%0d engine_results %0d engine_max %0d engine_mean %0d engine_over_320 %0d",
                         c, engine_results[c], engine_max[c],
                         engine_results[c] ? engine_total[c] / engine_results[c] : 0, engine_over[c]);
                $display("STAT camera%0d engine_histogram_64 %0d %0d %0d %0d %0d %0d %0d %0d", c,
                         engine_histogram[c][0], engine_histogram[c][1], engine_histogram[c][2],
                         engine_histogram[c][3], engine_histogram[c][4], engine_histogram[c][5],
                         engine_histogram[c][6], engine_histogram[c][7]);
                $display("STAT camera%0d latency_max_cycles %0d latency_max_ms %0.3f loss_latency_cycles %0d",
                         c, latency_max[c], latency_max[c] / 50000.0, loss_latency_max[c]);
                $display("STAT camera%0d frame_cycles %0d frame_rate_hz %0.1f sof_to_list_max_cycles %0d list_interval %0d..%0d",
                         c, frame_cycles, 50.0e6 / frame_cycles, frame_time_max[c],
                         list_interval_min[c] == 32'h7FFFFFFF ? 0 : list_interval_min[c], list_interval_max[c]);
                $display("STAT camera%0d backlog_max_beats %0d sof_wait_max_cycles %0d", c,
                         backlog_max[c], sof_wait_max[c]);
            end
            $display("STAT memory beats_read %0d beats_written %0d peak_reads %0d peak_writes %0d error_responses %0d rule_errors %0d",
                     beats_read, beats_written, peak_reads, peak_writes, mem_error_responses, mem_errors);
            $display("STAT memory mbytes_per_s %0.1f", (beats_read + beats_written) * 8.0 * 50.0 / cycle);
            $display("STAT compared_lists %0d mismatched_lists %0d cycles %0d", compared_lists, mismatched_lists, cycle);
            window_report;
            total = errors + mem_errors + driver_errors[0] + driver_errors[1];
            if (total == 0 && next_list[0] == lists[0] && next_list[1] == lists[1])
                $display("PASS");
            else
                $display("FAIL (%0d bench errors, %0d memory rule errors, %0d driver errors)",
                         errors, mem_errors, driver_errors[0] + driver_errors[1]);
            $finish;
        end
    endtask

endmodule
