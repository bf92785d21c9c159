// Top-level bench of the USB path: trk_top with the FX2 bridge and host model
`timescale 1ns / 1ps

module usb_top_tb;

    parameter FRAME_W    = 1280;
    parameter FRAME_H    = 96;
    parameter MAX_TRACKS = 1126;
    parameter V_TOTAL    = FRAME_H + 30;
    parameter IMAGES     = 8;
    parameter RX_WORDS   = 262144;

    localparam PIXELS = FRAME_W * FRAME_H;
    localparam H_FIRST = 260;
    localparam V_FIRST = 25;

    // Board clock and reset
    reg osc = 1'b0;
    reg rst_btn_n = 1'b0;

    always #20 osc = ~osc;

    // Pins
    wire [3:0]  led;
    wire        trig_out;
    reg         trig_pin = 1'b0;
    wire [11:0] cam0_d, cam1_d;
    wire        cam0_pdb, cam1_pdb;
    tri1        cam0_scl, cam0_sda, cam1_scl, cam1_sda;
    wire        sdram_clk, sdram_ras_n, sdram_cas_n, sdram_we_n;
    wire [11:0] sdram_a;
    wire [1:0]  sdram_ba;
    wire [31:0] sdram_dq;
    wire        usb_ifclk;
    tri1 [15:0] usb_fd;
    wire        usb_slrd_n, usb_slwr_n, usb_sloe_n, usb_fifoadr1, usb_pktend_n;
    wire        usb_flagb, usb_flagc;

    // Deserializers, each with its own drifting PCLK
    wire        pclk0, pclk1, hs0, hs1, vs0, vs1, lock0, lock1;
    wire [11:0] pattern0, pattern1;

    deser_model #(.FRAME_W(FRAME_W), .FRAME_H(FRAME_H), .V_TOTAL(V_TOTAL), .SEED(3)) deser0 (
        .pclk (pclk0), .data (pattern0), .hs (hs0), .vs (vs0), .lock (lock0));

    deser_model #(.FRAME_W(FRAME_W), .FRAME_H(FRAME_H), .V_TOTAL(V_TOTAL), .SEED(4)) deser1 (
        .pclk (pclk1), .data (pattern1), .hs (hs1), .vs (vs1), .lock (lock1));

    // Register slaves of the deserializers on the I2C pins
    reg [31:0] stretch0 = 32'd0;
    reg [31:0] stretch1 = 32'd3000;

    i2c_slave_model #(.ADDRESS(7'h2C)) i2c0 (.scl(cam0_scl), .sda(cam0_sda), .stretch_ns(stretch0));
    i2c_slave_model #(.ADDRESS(7'h3A)) i2c1 (.scl(cam1_scl), .sda(cam1_sda), .stretch_ns(stretch1));

    // Scenario images on the video, low four bits left as noise
    reg [7:0]  image0 [0:IMAGES*PIXELS-1];
    reg [7:0]  image1 [0:IMAGES*PIXELS-1];
    reg [11:0] video0 = 12'd0;
    reg [11:0] video1 = 12'd0;

    function [11:0] video;
        input integer camera;
        input integer h;
        input integer v;
        input integer frame;
        input reg     locked;
        input [11:0]  pattern;
        integer x, y, index;
        begin
            x = h - H_FIRST;
            y = v - V_FIRST;
            video = pattern;
            if (locked && frame >= 0 && x >= 0 && x < FRAME_W && y >= 0 && y < FRAME_H) begin
                index = (frame % IMAGES) * PIXELS + y * FRAME_W + x;
                video = {camera ? image1[index] : image0[index], pattern[3:0]};
            end
        end
    endfunction

    // The last pixel of a frame's last active line is the start of its latency
    always @(negedge pclk0) begin
        #0.1;
        video0 = video(0, deser0.h, deser0.v, deser0.frame, deser0.locked, pattern0);
        if (deser0.locked && deser0.v == V_FIRST + FRAME_H - 1 && deser0.h == H_FIRST + FRAME_W - 1)
            active_end(0, deser0.frame);
    end

    always @(negedge pclk1) begin
        #0.1;
        video1 = video(1, deser1.h, deser1.v, deser1.frame, deser1.locked, pattern1);
        if (deser1.locked && deser1.v == V_FIRST + FRAME_H - 1 && deser1.h == H_FIRST + FRAME_W - 1)
            active_end(1, deser1.frame);
    end

    assign cam0_d = video0;
    assign cam1_d = video1;

    // USB bridge and host
    reg        ifclk_run = 1'b1;
    reg        host_stall = 1'b0;
    reg [31:0] host_gap_ns = 32'd12800;

    // The bridge behind its traces. The bench's own checks of what the bridge
    // takes run on the bridge's side of the traces.
    fx2_board #(.RX_WORDS(RX_WORDS)) usb_board (
        .ifclk_pin (usb_ifclk), .fd_pin (usb_fd), .slrd_n_pin (usb_slrd_n), .slwr_n_pin (usb_slwr_n),
        .sloe_n_pin (usb_sloe_n), .fifoadr1_pin (usb_fifoadr1), .pktend_n_pin (usb_pktend_n),
        .flagb_pin (usb_flagb), .flagc_pin (usb_flagc), .fpga_driving (!dut.usb_io.data[0].off_q),
        .register_clock (dut.clk_usb),
        .ifclk_run (ifclk_run), .host_stall (host_stall), .host_gap_ns (host_gap_ns));

    wire bridge_ifclk = usb_board.ifclk;
    wire bridge_slwr_n = usb_board.bridge_slwr_n;
    wire bridge_fifoadr1 = usb_board.fifoadr1;

    // USB clock at the I/O registers, from the middle of the assumed ranges:
    // 0.75 ns from the pin to the PLL, 2.75 ns of global network and a
    // 0.645 ns feedback route (USB bridge document, section "Pin timing").
    // The PLL's phase error of +/-0.3 ns goes into usb_global_ns. In
    // ifclk_hold the PLL keeps LOCK and CLKOS through an IFCLK stop.
    real usb_global_ns = 3.5;
    real usb_feedback_ns = 0.645;

    initial begin : usb_pll_setup
        string name;
        if (!$value$plusargs("usb_global_ns=%f", usb_global_ns)) usb_global_ns = 3.5;
        if (!$value$plusargs("usb_feedback_ns=%f", usb_feedback_ns)) usb_feedback_ns = 0.645;
        dut.usb_pll.pll.global_delay = usb_global_ns;
        dut.usb_pll.pll.feedback_delay = usb_feedback_ns;
        if ($value$plusargs("scenario=%s", name) && name == "ifclk_hold")
            dut.usb_pll.pll.hold_lock = 1'b1;
    end

    // Device under test
    trk_top #(.FRAME_W(FRAME_W), .FRAME_H(FRAME_H), .MAX_TRACKS(MAX_TRACKS)) dut (
        .osc_25m (osc), .rst_btn_n (rst_btn_n), .led (led), .trig_in (trig_pin), .trig_out (trig_out),
        .cam0_pclk (pclk0), .cam0_d (cam0_d), .cam0_hs (hs0), .cam0_vs (vs0), .cam0_lock (lock0),
        .cam0_pdb (cam0_pdb), .cam0_scl (cam0_scl), .cam0_sda (cam0_sda),
        .cam1_pclk (pclk1), .cam1_d (cam1_d), .cam1_hs (hs1), .cam1_vs (vs1), .cam1_lock (lock1),
        .cam1_pdb (cam1_pdb), .cam1_scl (cam1_scl), .cam1_sda (cam1_sda),
        .sdram_clk (sdram_clk), .sdram_a (sdram_a), .sdram_ba (sdram_ba),
        .sdram_ras_n (sdram_ras_n), .sdram_cas_n (sdram_cas_n), .sdram_we_n (sdram_we_n),
        .sdram_dq (sdram_dq),
        .usb_ifclk (usb_ifclk), .usb_fd (usb_fd), .usb_slrd_n (usb_slrd_n), .usb_slwr_n (usb_slwr_n),
        .usb_sloe_n (usb_sloe_n), .usb_fifoadr1 (usb_fifoadr1), .usb_pktend_n (usb_pktend_n),
        .usb_flagb (usb_flagb), .usb_flagc (usb_flagc)
    );

    // SDRAM on the board bus
    sdram_board sdram_board (
        .clk_pin (sdram_clk), .a_pin (sdram_a), .ba_pin (sdram_ba), .ras_n_pin (sdram_ras_n),
        .cas_n_pin (sdram_cas_n), .we_n_pin (sdram_we_n), .dq_pin (sdram_dq),
        .fpga_driving (!dut.sdram_io.data[0].off_q), .controller_reset (!dut.rst_sdram_n)
    );

    // Scenario
    string  dir;
    string  scenario;
    integer frames, stall_frame, stall_frames, stop_frame, stop_us;
    integer cut_frame, stall_delay_us, resume_line, host_word_ns;
    integer started [0:1];
    integer errors = 0;
    integer epoch = 0;

    task fail;
        input string text;
        begin
            errors = errors + 1;
            $display("ERROR %0t: %0s", $time, text);
        end
    endtask

    initial begin
        if (!$value$plusargs("dir=%s", dir)) begin
            $display("ERROR: no +dir");
            $finish;
        end
        if (!$value$plusargs("scenario=%s", scenario)) scenario = "lists";
        if (!$value$plusargs("frames=%d", frames)) frames = 6;
        if (!$value$plusargs("stall_frame=%d", stall_frame)) stall_frame = 2;
        if (!$value$plusargs("stall_frames=%d", stall_frames)) stall_frames = 6;
        if (!$value$plusargs("stop_frame=%d", stop_frame)) stop_frame = 2;
        if (!$value$plusargs("stop_us=%d", stop_us)) stop_us = 3000;
        if (!$value$plusargs("cut_frame=%d", cut_frame)) cut_frame = 2;
        if (!$value$plusargs("stall_delay_us=%d", stall_delay_us)) stall_delay_us = 200;
        if (!$value$plusargs("resume_line=%d", resume_line)) resume_line = 8;
        // 100 ns a word is 20 MB/s, the assumed host rate
        if (!$value$plusargs("host_word_ns=%d", host_word_ns)) host_word_ns = 100;
        usb_board.fx2.word_ns = host_word_ns;
        $readmemh({dir, "/images0.hex"}, image0);
        $readmemh({dir, "/images1.hex"}, image1);

        // Drifting pixel clocks, one fast and one slow
        deser0.offset_ppm = 150.0;
        deser0.wander_ppm = 200.0;
        deser0.wander_us = 700.0;
        deser1.offset_ppm = -180.0;
        deser1.wander_ppm = 250.0;
        deser1.wander_us = 450.0;

        $display("SCENARIO %0s frames %0d host_word_ns %0d", scenario, frames, host_word_ns);
        #200;
        rst_btn_n = 1'b1;
    end

    // Core clock edges, counted with a non-blocking update so that every
    // block at an edge reads the same number
    integer core_cycle = 0;

    always @(posedge dut.clk_core)
        core_cycle <= core_cycle + 1;

    // Lists written so far, counted where the table finishes them
    integer list_total [0:1];

    initial begin
        list_total[0] = 0;
        list_total[1] = 0;
    end

    // Words the FPGA has written into EP6, which is also their index in the
    // host's stream because the host takes every packet in order. The bench
    // follows the packets at the pins to time lists and responses there.
    integer    written = 0;
    integer    pin_state = 4;
    integer    pin_type = 0;
    integer    pin_length = 0;
    integer    pin_fill = 0;
    reg [15:0] pin_body [0:1];
    reg [15:0] pin_window [0:4];
    integer    response_seen [0:2047];
    integer    last_preview_end = -1;
    integer    n;

    initial
        for (n = 0; n < 2048; n = n + 1)
            response_seen[n] = 0;

    task automatic host_arrival;
        input string  what;
        input integer index;
        begin
            wait (usb_board.fx2.rx_count > index);
            $display("HOSTIN %0s %0d %0.3f", what, index, $realtime);
        end
    endtask

    task automatic pin_word;
        input [15:0] word;
        input integer index;
        string label;
        begin
            case (pin_state)
                // Looking for the link packet that follows every link event
                4: begin
                    pin_window[0] = pin_window[1];
                    pin_window[1] = pin_window[2];
                    pin_window[2] = pin_window[3];
                    pin_window[3] = pin_window[4];
                    pin_window[4] = word;
                    if (pin_window[0] == 16'hA55A && pin_window[1][15:12] == 4'd6 && pin_window[2] == 16'd2 &&
                        pin_window[3] == 16'h1F2E && pin_window[4] == 16'h3D4C) begin
                        pin_state = 0;
                        $display("PIN link %0d %0.3f", index, $realtime);
                    end
                end
                0: if (word == 16'hA55A)
                       pin_state = 1;
                   else begin
                       pin_state = 4;
                       $display("PIN lost %0d %0.3f", index, $realtime);
                   end
                1: begin
                    pin_type = word[15:12];
                    pin_state = 2;
                end
                2: begin
                    pin_length = word;
                    pin_fill = 0;
                    pin_state = word == 16'd0 ? 0 : 3;
                end
                default: begin
                    if (pin_fill < 2)
                        pin_body[pin_fill] = word;
                    pin_fill = pin_fill + 1;
                    if (pin_fill == pin_length) begin
                        pin_state = 0;
                        if (pin_type == 2) begin
                            label = $sformatf("list %0d %0d", pin_body[1][0], pin_body[0]);
                            $display("OUT %0s %0d %0.3f", label, index, $realtime);
                            fork
                                host_arrival(label, index);
                            join_none
                        end
                        if (pin_type == 4) begin
                            $display("OUT preview_end %0d %0d %0d %0.3f", pin_body[0], pin_body[1], index, $realtime);
                            last_preview_end = pin_body[0];
                        end
                        if (pin_type == 1 || pin_type == 5)
                            response_seen[pin_body[0][10:0]] = response_seen[pin_body[0][10:0]] + 1;
                    end
                end
            endcase
        end
    endtask

    always @(posedge bridge_ifclk)
        if (!bridge_slwr_n && bridge_fifoadr1) begin
            pin_word(usb_board.fd, written);
            written = written + 1;
        end

    // Host commands. Every command is logged with its tag, reads of
    // FRAME_COUNT with the lists the table had finished when they were sent.
    integer tag = 1;

    task host_read;
        input        shell;
        input [11:0] address;
        begin
            $display("CMD %0d read %0d %0d %0d %0d %0d", tag, shell, address, list_total[0], list_total[1], written);
            usb_board.fx2.host_send({1'b1, 4'd1, tag[10:0]});
            usb_board.fx2.host_send({1'b0, shell, 2'b00, address});
            tag = tag + 1;
        end
    endtask

    task host_write;
        input        shell;
        input [11:0] address;
        input [31:0] value;
        begin
            $display("CMD %0d write %0d %0d %0d", tag, shell, address, value);
            usb_board.fx2.host_send({1'b1, 4'd2, tag[10:0]});
            usb_board.fx2.host_send({1'b0, shell, 2'b00, address});
            usb_board.fx2.host_send({1'b0, value[14:0]});
            usb_board.fx2.host_send({1'b0, value[29:15]});
            usb_board.fx2.host_send({1'b0, 13'd0, value[31:30]});
            tag = tag + 1;
        end
    endtask

    task host_i2c;
        input        camera;
        input        fast;
        input [6:0]  device;
        input [2:0]  write_count;
        input [31:0] bytes;
        input [2:0]  read_count;
        integer k;
        begin
            $display("CMD %0d i2c %0d %0d %0d %0d %0d %0d", tag, camera, fast, device, write_count, bytes, read_count);
            usb_board.fx2.host_send({1'b1, 4'd3, tag[10:0]});
            usb_board.fx2.host_send({1'b0, camera, fast, device, write_count, read_count});
            for (k = 0; k < write_count; k = k + 1)
                usb_board.fx2.host_send({8'd0, bytes[8*k +: 8]});
            tag = tag + 1;
        end
    endtask

    task host_trace;
        input [10:0] first;
        input [11:0] count;
        begin
            $display("CMD %0d trace %0d %0d", tag, first, count);
            usb_board.fx2.host_send({1'b1, 4'd4, tag[10:0]});
            usb_board.fx2.host_send({4'd0, first});
            usb_board.fx2.host_send({4'd0, count});
            tag = tag + 1;
        end
    endtask

    task host_opcode;
        input [3:0] opcode;
        begin
            $display("CMD %0d opcode %0d", tag, opcode);
            usb_board.fx2.host_send({1'b1, opcode, tag[10:0]});
            tag = tag + 1;
        end
    endtask

    // Waits until the response to the latest command has passed the pins.
    // Responses go after any list that is waiting, and the readers' pacing
    // makes a list take up to 0.9 ms, so the timeouts are in milliseconds.
    task wait_response;
        input integer timeout_us;
        integer last, waited;
        begin
            last = (tag - 1) % 2048;
            waited = 0;
            while (response_seen[last] == 0 && waited < timeout_us) begin
                #1000;
                waited = waited + 1;
            end
            if (response_seen[last] == 0)
                fail($sformatf("no response to tag %0d within %0d us", tag - 1, timeout_us));
        end
    endtask

    // Register reads at start-up, and the preview stream where it is wanted
    initial begin
        wait (rst_btn_n);
        if (scenario == "preview" || scenario == "preview_loss" || scenario == "full") begin
            #50000;
            host_write(1'b1, 12'h004, 32'h7);
            #50000;
        end else
            #100000;
        host_read(1'b0, 12'h000);
        host_read(1'b1, 12'h000);
        host_read(1'b1, 12'h004);
        if (scenario == "latency_not_found")
            host_read(1'b1, 12'h030);
    end

    initial begin : frame_counts
        integer frame;
        if (scenario == "lists" || scenario == "full")
            for (frame = 2; frame < frames; frame = frame + 2) begin
                wait (deser0.frame == frame && deser0.v == V_FIRST + FRAME_H / 2);
                host_read(1'b0, 12'h100);
                host_read(1'b0, 12'h180);
                host_read(1'b0, 12'h000);
            end
    end

    // IFCLK stop. In ifclk the PLL drops LOCK, in ifclk_hold it keeps LOCK
    // and CLKOS, and the IFCLK watch alone must reset the USB side. Either
    // way the reset must come within 5 clk_usb edges of the last IFCLK edge,
    // the bridge must take nothing from the stop to the release, and in
    // ifclk_hold the release must wait for 2048 IFCLK edges.
    localparam STILL_EDGES = 7;
    localparam RUN_EDGES = 2048;

    reg     ifclk_stopped = 1'b0;
    reg     hold_mode = 1'b0;
    real    ifclk_back = -1.0;
    real    lock_fell = -1.0, lock_rose = -1.0;
    real    reset_entered = -1.0, reset_left = -1.0;
    real    last_ifclk = -1.0;
    integer usb_edges_since = 0;
    integer reset_edges = -1;
    integer ifclk_edges = 0;
    integer return_edges = -1;
    integer taken_at_stop [0:2];
    integer strobe_edges = 0;
    reg     stop_window = 1'b0;
    integer bridge_strobes = 0;

    always @(posedge bridge_ifclk)
        if (stop_window && (!usb_board.bridge_slrd_n || !usb_board.bridge_slwr_n || !usb_board.bridge_pktend_n))
            bridge_strobes = bridge_strobes + 1;

    always @(posedge usb_ifclk) begin
        last_ifclk = $realtime;
        usb_edges_since = 0;
        ifclk_edges = ifclk_edges + 1;
    end

    always @(posedge dut.clk_usb) begin
        usb_edges_since = usb_edges_since + 1;
        if (ifclk_stopped && dut.rst_usb_n === 1'b1 && (!usb_slrd_n || !usb_slwr_n || !usb_pktend_n))
            strobe_edges = strobe_edges + 1;
    end

    always @(negedge dut.usb_locked)
        if (ifclk_stopped && lock_fell < 0.0)
            lock_fell = $realtime;

    always @(negedge dut.rst_usb_n)
        if (ifclk_stopped && reset_entered < 0.0) begin
            reset_entered = $realtime;
            reset_edges = usb_edges_since;
        end

    always @(posedge dut.usb_locked) begin
        lock_rose = $realtime;
        if (ifclk_stopped)
            fail("LOCK rose while IFCLK was stopped");
    end

    always @(posedge dut.rst_usb_n) begin
        reset_left = $realtime;
        if (ifclk_back >= 0.0 && return_edges < 0)
            return_edges = ifclk_edges;
        if (ifclk_back >= 0.0)
            stop_window = 1'b0;
        if (ifclk_stopped)
            fail("the USB side left reset while IFCLK was stopped");
    end

    task stop_state;
        input string when;
        begin
            if (!hold_mode && dut.usb_locked !== 1'b0)
                fail($sformatf("LOCK is not low %0s", when));
            if (hold_mode && dut.usb_locked !== 1'b1)
                fail($sformatf("LOCK is not held high %0s, so the watch is not what resets the USB side", when));
            if (dut.rst_usb_n !== 1'b0)
                fail($sformatf("the USB side is not in reset %0s", when));
        end
    endtask

    function integer bridge_taken;
        input integer kind;
        case (kind)
            0: bridge_taken = usb_board.fx2.reads_taken;
            1: bridge_taken = usb_board.fx2.writes_taken;
            default: bridge_taken = usb_board.fx2.commits;
        endcase
    endfunction

    task relock_check;
        integer waited, kind;
        begin
            waited = 0;
            while (dut.rst_usb_n !== 1'b1 && waited < 10000) begin
                #10;
                waited = waited + 1;
            end
            if (dut.rst_usb_n !== 1'b1)
                fail("the USB side did not leave reset within 100 us of IFCLK's return");
            else if (!hold_mode && (lock_rose <= ifclk_back || reset_left < lock_rose || dut.usb_locked !== 1'b1))
                fail($sformatf("the USB side left reset at %.1f, IFCLK returned at %.1f and LOCK rose at %.1f",
                               reset_left, ifclk_back, lock_rose));
            if (hold_mode && (lock_fell >= 0.0 || dut.usb_locked !== 1'b1))
                fail($sformatf("LOCK fell at %.1f in the hold mode", lock_fell));
            if (hold_mode && return_edges < RUN_EDGES)
                fail($sformatf("the USB side left reset %0d IFCLK edges after IFCLK returned, %0d required",
                               return_edges, RUN_EDGES));
            if (reset_edges < 0 || reset_edges > STILL_EDGES)
                fail($sformatf("the USB side entered reset %0d clk_usb edges after the last IFCLK edge, at most %0d",
                               reset_edges, STILL_EDGES));
            if (bridge_strobes != 0)
                fail($sformatf("%0d bridge edges took SLRD, SLWR or PKTEND between the IFCLK stop and the release",
                               bridge_strobes));
            for (kind = 0; kind < 3; kind = kind + 1)
                if (bridge_taken(kind) != taken_at_stop[kind])
                    fail($sformatf("the bridge took %0d %0s between the IFCLK stop and the release",
                                   bridge_taken(kind) - taken_at_stop[kind],
                                   kind == 0 ? "EP2 reads" : kind == 1 ? "EP6 writes" : "EP6 commits"));
            $display("STAT ifclk stop: LOCK fell at %.1f ns, USB reset at %.1f, IFCLK back at %.1f, LOCK rose at %.1f, USB reset left at %.1f",
                     lock_fell, reset_entered, ifclk_back, lock_rose, reset_left);
            $display("STAT ifclk_watch hold %0d, reset %0d clk_usb edges after the last IFCLK edge, released after %0d IFCLK edges, strobes at our pins after the stop and before the reset %0d, strobe edges at the bridge before the release %0d, bridge took %0d %0d %0d",
                     hold_mode, reset_edges, return_edges, strobe_edges, bridge_strobes, bridge_taken(0) - taken_at_stop[0],
                     bridge_taken(1) - taken_at_stop[1], bridge_taken(2) - taken_at_stop[2]);
        end
    endtask

    // IFCLK at a rate outside the PLL's lock range, from the start or from
    // rate_us on. LOCK must be low and the USB side in reset within 500 ns,
    // and stay so for window_us while the bridge takes nothing.
    integer rate_lock_rises = 0;
    integer rate_releases = 0;
    reg     rate_watch = 1'b0;

    always @(posedge dut.usb_locked)
        if (rate_watch)
            rate_lock_rises = rate_lock_rises + 1;

    always @(posedge dut.rst_usb_n)
        if (rate_watch)
            rate_releases = rate_releases + 1;

    initial begin : rate_change
        integer rate_us, window_us, edges;
        real    rate_mhz;
        integer taken [0:2];
        #1;
        if (scenario == "ifclk_rate") begin
            if (!$value$plusargs("rate_mhz=%f", rate_mhz)) rate_mhz = 30.0;
            if (!$value$plusargs("rate_us=%d", rate_us)) rate_us = 0;
            if (!$value$plusargs("window_us=%d", window_us)) window_us = 200;
            if (rate_us > 0) begin
                #(rate_us * 1000.0 - 1.0);
                if (dut.usb_locked !== 1'b1 || dut.rst_usb_n !== 1'b1)
                    fail("the USB side is not up before the change of rate");
            end
            usb_board.fx2.ifclk_mhz = rate_mhz;
            $display("MARK rate %.1f MHz at %0t", rate_mhz, $time);
            #500;
            if (dut.usb_locked !== 1'b0)
                fail("LOCK is high 500 ns after IFCLK left the lock range");
            if (dut.rst_usb_n !== 1'b0)
                fail("the USB side is not in reset 500 ns after IFCLK left the lock range");
            rate_watch = 1'b1;
            taken[0] = bridge_taken(0);
            taken[1] = bridge_taken(1);
            taken[2] = bridge_taken(2);
            edges = usb_board.bridge_edges;
            #(window_us * 1000.0);
            if (rate_lock_rises != 0 || rate_releases != 0)
                fail($sformatf("LOCK rose %0d times and the USB reset was released %0d times at %.1f MHz",
                               rate_lock_rises, rate_releases, rate_mhz));
            if (dut.usb_locked !== 1'b0 || dut.rst_usb_n !== 1'b0)
                fail("LOCK or the USB side is up at the end of the window");
            if (bridge_taken(0) != taken[0] || bridge_taken(1) != taken[1] || bridge_taken(2) != taken[2])
                fail($sformatf("the bridge took %0d EP2 reads, %0d EP6 writes and %0d commits at %.1f MHz",
                               bridge_taken(0) - taken[0], bridge_taken(1) - taken[1],
                               bridge_taken(2) - taken[2], rate_mhz));
            if (usb_board.bridge_edges - edges < window_us * 25)
                fail($sformatf("only %0d bridge edges in the window", usb_board.bridge_edges - edges));
            $display("STAT ifclk_rate %.1f MHz from %0d us: LOCK %b, USB reset %b, %0d bridge edges, LOCK rises %0d, releases %0d, bridge took %0d %0d %0d",
                     rate_mhz, rate_us, dut.usb_locked, !dut.rst_usb_n, usb_board.bridge_edges - edges,
                     rate_lock_rises, rate_releases, bridge_taken(0) - taken[0], bridge_taken(1) - taken[1],
                     bridge_taken(2) - taken[2]);
            if (errors == 0 && usb_board.fx2.errors == 0 && usb_board.fights == 0 && usb_board.timing_errors == 0)
                $display("END");
            else
                $display("FAIL (%0d bench errors, %0d bridge errors, %0d FD fights, %0d pin timing violations)",
                         errors, usb_board.fx2.errors, usb_board.fights, usb_board.timing_errors);
            $finish;
        end
    end

    // Host stall, IFCLK stop and the preview cut short
    reg stop_taken = 1'b0;
    reg cut_taken = 1'b0;

    always @(posedge dut.clk_core) begin
        if (dut.subsys.evt_valid && dut.subsys.evt_ready && !dut.subsys.evt_camera &&
            dut.subsys.evt_frame == stop_frame[15:0])
            stop_taken <= 1'b1;
        if (dut.subsys.evt_valid && dut.subsys.evt_ready && !dut.subsys.evt_camera &&
            dut.subsys.evt_frame == cut_frame[15:0])
            cut_taken <= 1'b1;
    end

    initial begin
        if (scenario == "stall") begin
            wait (deser0.frame == stall_frame && deser0.v == V_FIRST + FRAME_H);
            host_stall = 1'b1;
            $display("MARK stall %0d", written);
            wait (deser0.frame == stall_frame + stall_frames && deser0.v == V_FIRST + FRAME_H);
            host_stall = 1'b0;
            $display("MARK resume %0d", written);
        end
        if (scenario == "ifclk" || scenario == "ifclk_hold") begin
            // Stop while camera 0's list is on its way up
            hold_mode = scenario == "ifclk_hold";
            wait (stop_taken);
            #5000;
            ifclk_run = 1'b0;
            ifclk_stopped = 1'b1;
            stop_window = 1'b1;
            taken_at_stop[0] = bridge_taken(0);
            taken_at_stop[1] = bridge_taken(1);
            taken_at_stop[2] = bridge_taken(2);
            #50;
            $display("MARK stop %0d at %0t", written, $time);
            #1000;
            stop_state("1 us into the IFCLK stop");
            #(stop_us * 1000.0 - 1000.0);
            stop_state("at the end of the IFCLK stop");
            ifclk_run = 1'b1;
            @(posedge usb_ifclk);
            ifclk_stopped = 1'b0;
            ifclk_back = $realtime;
            ifclk_edges = 1;
            $display("MARK start %0d at %0t", written, $time);
            relock_check;
        end
        // The host stops a few lines into the preview of cut_frame and comes
        // back in frame cut_frame + 2, when that frame has started writing
        // the level-1 slot of the stalled preview. With preview_loss, camera
        // 0 loses its link in frame cut_frame + 1, whose event then carries
        // the link-lost flag.
        if (scenario == "preview" || scenario == "preview_loss") begin
            wait (cut_taken);
            #(stall_delay_us * 1000.0);
            host_stall = 1'b1;
            $display("MARK stall %0d at %0t", written, $time);
            if (scenario == "preview_loss") begin
                wait (started[0] == cut_frame + 2 && deser0.v == V_FIRST + FRAME_H / 2);
                $display("MARK lock_drop at %0t", $time);
                deser0.drop_lock(5000.0);
            end
            wait (started[0] == cut_frame + 3 && deser0.v == V_FIRST + resume_line);
            host_stall = 1'b0;
            $display("MARK resume %0d at %0t", written, $time);
        end
    end

    // Register access, I2C and trace through the host's commands
    localparam [71:0] NEVER = 72'h01_0000_0000_0000_0000;

    task trace_setup;
        input [71:0] value;
        input [71:0] mask;
        input [31:0] control;
        begin
            host_write(1'b1, 12'h018, value[31:0]);
            host_write(1'b1, 12'h01C, value[63:32]);
            host_write(1'b1, 12'h020, {24'd0, value[71:64]});
            host_write(1'b1, 12'h024, mask[31:0]);
            host_write(1'b1, 12'h028, mask[63:32]);
            host_write(1'b1, 12'h02C, {24'd0, mask[71:64]});
            host_write(1'b1, 12'h010, control);
            wait_response(5000);
        end
    endtask

    task trace_wait_done;
        integer waited;
        begin
            waited = 0;
            while (!dut.trace.done && waited < 20000) begin
                #1000;
                waited = waited + 1;
            end
            if (!dut.trace.done)
                fail("the trace did not finish within 20 ms");
        end
    endtask

    initial begin
        if (scenario == "commands") begin
            wait (rst_btn_n);
            #150000;

            // Subsystem registers: write and read back, reset values, unmapped addresses
            host_write(1'b0, 12'h00C, 32'h0000001F);
            host_read(1'b0, 12'h00C);
            host_write(1'b0, 12'h00C, 32'hFFFFFFEA);
            host_read(1'b0, 12'h00C);
            host_write(1'b0, 12'h020, 32'h00000008);
            host_read(1'b0, 12'h020);
            host_read(1'b0, 12'h01C);
            host_read(1'b0, 12'h010);
            host_read(1'b0, 12'h014);
            host_read(1'b0, 12'h018);
            host_read(1'b0, 12'h004);
            host_read(1'b0, 12'h040);
            host_read(1'b0, 12'h002);
            host_read(1'b0, 12'h1A8);
            host_read(1'b0, 12'h600);
            host_write(1'b0, 12'h044, 32'h12345678);
            host_write(1'b0, 12'h2A0, 32'h00000003);
            host_read(1'b0, 12'h004);
            host_read(1'b1, 12'h034);
            host_write(1'b1, 12'h040, 32'h00000001);
            host_opcode(4'd9);
            wait_response(5000);
            $display("MARK registers at %0t", $time);

            // I2C: camera 0 at 100 kHz, camera 1 at 400 kHz against a slave
            // that stretches SCL for 3 us after every acknowledge
            host_i2c(1'b0, 1'b0, 7'h2C, 3'd3, 32'h00B2A110, 3'd0);
            host_i2c(1'b0, 1'b0, 7'h2C, 3'd1, 32'h00000010, 3'd2);
            host_i2c(1'b0, 1'b0, 7'h2C, 3'd1, 32'h00000040, 3'd4);
            host_i2c(1'b1, 1'b1, 7'h3A, 3'd4, 32'hC3B27720, 3'd0);
            host_i2c(1'b1, 1'b1, 7'h3A, 3'd1, 32'h00000020, 3'd4);
            host_i2c(1'b1, 1'b1, 7'h3A, 3'd0, 32'h00000000, 3'd1);
            host_i2c(1'b0, 1'b0, 7'h50, 3'd1, 32'h00000001, 3'd0);
            host_i2c(1'b1, 1'b1, 7'h3B, 3'd0, 32'h00000000, 3'd2);
            host_i2c(1'b0, 1'b0, 7'h2C, 3'd0, 32'h00000000, 3'd5);
            wait_response(5000);
            $display("MARK i2c at %0t", $time);

            // Trace of the memory requests (PROBE_SEL 8), once the second
            // frame runs and reads the first: a compare trigger on
            // a read of camera 1 with address bits 10:6 at 00011, which comes
            // every hundred words or so, after 300 words of pre-trigger
            wait (started[0] >= 2);
            trace_setup({1'b1, 7'd0, 24'h4000C0, 40'd0}, {1'b1, 7'd0, 24'h4007C0, 40'd0},
                        {5'd0, 11'd300, 16'h0001});
            trace_wait_done;
            host_read(1'b1, 12'h014);
            host_read(1'b1, 12'h010);
            host_read(1'b1, 12'h018);
            host_read(1'b1, 12'h02C);
            host_trace(11'd0, 12'd1024);
            host_trace(11'd1024, 12'd1024);
            host_trace(11'd298, 12'd5);
            host_trace(11'd0, 12'd2049);
            wait_response(10000);
            $display("MARK trace_compare at %0t", $time);

            // The same around an edge on trig_in, 10 words of pre-trigger and a
            // compare that never matches (bits 69:64 of this bus are zero)
            trace_setup(NEVER, NEVER, {5'd0, 11'd10, 16'h0011});
            #20000;
            @(posedge dut.clk_core);
            #7;
            trig_pin = 1'b1;
            $display("TRIGIN %0d", core_cycle);
            trace_wait_done;
            host_read(1'b1, 12'h014);
            host_trace(11'd0, 12'd2048);
            wait_response(10000);
            trig_pin = 1'b0;
            $display("MARK trace_pin at %0t", $time);
        end
    end

    // I2C bus clear. A board reset cuts a read while the slave drives a 0 in
    // the first data byte, so the slave still holds SDA low when the next
    // command starts. Every register of both slaves is 0. The cases run in
    // turn, each from an idle slave, so that one that fails leaves the next a
    // clean bus: on camera 0 in fast mode, reads and writes after a cut in
    // bit 2 and in bit 0, then a slave that holds SDA low until the bench lets
    // go; a cut on camera 1 in standard mode, whose slave stretches SCL; and
    // on camera 0 a repeated START on a bus held low. i2c_camera and i2c_fast
    // select the bus and mode of the commands below.
    reg [3:0] i2c_cut_bit;
    reg [7:0] i2c_cut_pointer;
    reg       i2c_camera = 1'b0;
    reg       i2c_fast = 1'b1;
    reg       i2c_cases_done = 1'b0;
    integer   i2c_starts_at = 0;
    integer   i2c_rises = 0;
    integer   i2c_clearing = 0;

    // SCL pulses, and those with SDA low before the slave's first START
    always @(posedge cam0_scl)
        if (scenario == "i2c_reset_cut" && !i2c_camera) begin
            i2c_rises = i2c_rises + 1;
            if (cam0_sda === 1'b0 && i2c0.starts == i2c_starts_at)
                i2c_clearing = i2c_clearing + 1;
        end

    always @(posedge cam1_scl)
        if (scenario == "i2c_reset_cut" && i2c_camera) begin
            i2c_rises = i2c_rises + 1;
            if (cam1_sda === 1'b0 && i2c1.starts == i2c_starts_at)
                i2c_clearing = i2c_clearing + 1;
        end

    // Slave counters and pins of the selected camera
    function automatic integer slave_count(input integer which);
        case (which)
            0: return i2c_camera ? i2c1.starts : i2c0.starts;
            1: return i2c_camera ? i2c1.addressed : i2c0.addressed;
            default: return i2c_camera ? i2c1.writes : i2c0.writes;
        endcase
    endfunction

    function automatic reg sda_pin_low();
        return i2c_camera ? cam1_sda === 1'b0 : cam0_sda === 1'b0;
    endfunction

    task i2c_command;
        input string name;
        input [2:0]  write_count;
        input [31:0] bytes;
        input [2:0]  read_count;
        integer starts, addressed, writes;
        reg     held;
        begin
            held = sda_pin_low();
            starts = slave_count(0);
            addressed = slave_count(1);
            writes = slave_count(2);
            i2c_starts_at = starts;
            i2c_rises = 0;
            i2c_clearing = 0;
            host_i2c(i2c_camera, i2c_fast, i2c_camera ? 7'h3A : 7'h2C, write_count, bytes, read_count);
            wait_response(2000);
            $display("I2CBUS %0s %0d sda_held %0d starts %0d addressed %0d writes %0d pulses %0d clearing %0d",
                     name, tag - 1, held, slave_count(0) - starts, slave_count(1) - addressed,
                     slave_count(2) - writes, i2c_rises, i2c_clearing);
            if (write_count > 1)
                $display("I2CREG %0s %0d %0d", name, bytes[7:0],
                         i2c_camera ? i2c1.registers[bytes[7:0]] : i2c0.registers[bytes[7:0]]);
        end
    endtask

    // Polled with a limit, so that a bus that never gets there ends the case
    // with an error instead of hanging the run
    task i2c_poll;
        input integer what;
        input integer limit_us;
        output reg    reached;
        integer waited;
        begin
            waited = 0;
            reached = 1'b0;
            while (!reached && waited < limit_us * 100) begin
                case (what)
                    0: reached = i2c_camera ?
                                 i2c1.selected && i2c1.reading && !i2c1.in_ack && i2c1.bit_count == i2c_cut_bit &&
                                 i2c1.pointer == i2c_cut_pointer + 8'd1 :
                                 i2c0.selected && i2c0.reading && !i2c0.in_ack && i2c0.bit_count == i2c_cut_bit &&
                                 i2c0.pointer == i2c_cut_pointer + 8'd1;
                    1: reached = i2c_camera ? cam1_scl === 1'b0 : cam0_scl === 1'b0;
                    2: reached = pin_state == 4;
                    default: reached = pin_state != 4;
                endcase
                if (!reached) begin
                    #10;
                    waited = waited + 1;
                end
            end
            if (!reached)
                fail($sformatf("I2C: %0s not reached within %0d us", what == 0 ? "the cut bit" :
                               what == 1 ? "SCL low" : what == 2 ? "the link drop" : "the link packet", limit_us));
        end
    endtask

    task i2c_cut;
        input string  name;
        input integer bit_index;
        reg     reached, held;
        integer cut_tag;
        begin
            if (i2c_camera) begin
                i2c1.go_idle;
                i2c_cut_pointer = i2c1.pointer;
            end else begin
                i2c0.go_idle;
                i2c_cut_pointer = i2c0.pointer;
            end
            i2c_cut_bit = bit_index[3:0];
            host_i2c(i2c_camera, i2c_fast, i2c_camera ? 7'h3A : 7'h2C, 3'd0, 32'd0, 3'd4);
            cut_tag = tag - 1;

            // The slave counts a bit on the rising edge and drives the next
            // one 50 ns after the falling edge, so the cut comes 200 ns into
            // SCL low, and releasing SCL gives the slave one more edge. SCL
            // stays high for 9.6 us in standard mode.
            i2c_poll(0, 1000, reached);
            if (reached)
                i2c_poll(1, 20, reached);
            if (reached) begin
                #200;
                rst_btn_n = 1'b0;
                #2000;
                rst_btn_n = 1'b1;
                held = sda_pin_low();
                $display("I2CCUT %0s %0d byte 0 bit %0d driven %0d at %0.3f sda_held %0d", name, cut_tag,
                         bit_index, i2c_camera ? !i2c1.sda_low : !i2c0.sda_low, $realtime, held);

                // The next command goes after the link packet
                i2c_poll(2, 100, reached);
                if (reached)
                    i2c_poll(3, 1000, reached);
            end
        end
    endtask

    // Camera 0's slave holds SDA low from the falling edge that ends its
    // acknowledge of the pointer byte, which is where the master's repeated
    // START begins. With pulses set, it lets go 100 ns into SCL low after
    // that many SCL pulses and goes on as a selected slave. With pulses 0 it
    // is a dead device: it holds SDA until the bench lets go and takes no
    // part in the transfer. A holder whose acknowledge never comes gives up
    // when the next case begins.
    integer i2c_case = 0;

    task automatic i2c_hold_pointer_ack;
        input integer pulses;
        integer owner;
        begin
            owner = i2c_case;
            wait ((i2c0.selected && i2c0.in_ack && !i2c0.reading && !i2c0.first) || i2c_case != owner);
            if (i2c_case == owner) begin
                @(negedge cam0_scl);
                i2c0.stuck = 1'b1;
                if (pulses == 0)
                    i2c0.go_idle;
                else begin
                    repeat (pulses) @(posedge cam0_scl);
                    @(negedge cam0_scl);
                    #100;
                    i2c0.stuck = 1'b0;
                end
            end
        end
    endtask

    initial begin
        if (scenario == "i2c_reset_cut") begin
            i2c0.zero_registers;
            i2c1.zero_registers;
            wait (rst_btn_n);
            #120000;

            // Reads after the cut
            i2c_cut("read_bit2", 2);
            i2c_command("read_bit2", 3'd1, 32'h00000000, 3'd2);
            i2c_cut("read_bit0", 0);
            i2c_command("read_bit0", 3'd1, 32'h00000010, 3'd2);

            // Writes after the cut
            i2c_cut("write_bit2", 2);
            i2c_command("write_bit2", 3'd2, 32'h0000A540, 3'd0);
            i2c_cut("write_bit0", 0);
            i2c_command("write_bit0", 3'd2, 32'h00003C41, 3'd0);

            // SDA held low until the bench lets go, then both writes read back
            i2c0.go_idle;
            i2c0.stuck = 1'b1;
            #100;
            i2c_command("stuck", 3'd1, 32'h00000040, 3'd2);
            i2c0.stuck = 1'b0;
            #10000;
            i2c_command("released", 3'd1, 32'h00000040, 3'd2);

            // Camera 1 in standard mode
            i2c_camera = 1'b1;
            i2c_fast = 1'b0;
            i2c_cut("slow_bit2", 2);
            i2c_command("slow_bit2", 3'd1, 32'h00000000, 3'd2);
            i2c_camera = 1'b0;
            i2c_fast = 1'b1;

            // Repeated START on a bus held low: for three pulses, then for
            // good, then the read once the bench lets go
            i2c_case = 1;
            i2c0.go_idle;
            fork
                i2c_hold_pointer_ack(3);
            join_none
            i2c_command("rstart_short", 3'd1, 32'h00000040, 3'd2);
            i2c_case = 2;
            i2c0.go_idle;
            fork
                i2c_hold_pointer_ack(0);
            join_none
            i2c_command("rstart_held", 3'd1, 32'h00000040, 3'd2);
            i2c_case = 3;
            i2c0.stuck = 1'b0;
            #10000;
            i2c_command("after_held", 3'd1, 32'h00000040, 3'd2);
            $display("MARK i2c_cases at %0t", $time);
            i2c_cases_done = 1'b1;
        end
    end

    // Between I2C commands the bus is free: from the end of a command (the
    // master's done, one quarter after its STOP) until the next command
    // starts, SCL and SDA of both cameras stay high. A line that is low when
    // the window opens counts once, as does every fall in it, and SDA that a
    // slave holds with stuck is counted apart. Each command also logs the START and STOP
    // conditions on its bus, its SCL pulses, those with stuck set, and the
    // time from its last STOP to its end.
    integer i2c_running = -1;
    reg     i2c_running_camera = 1'b0;
    string  i2c_conditions = "";
    integer i2c_pulses = 0;
    integer i2c_held = 0;
    real    i2c_stop_at = -1.0;
    integer idle_tag = -1;
    real    idle_from = 0.0;
    integer idle_low [0:3];
    integer idle_line;
    integer idle_excused = 0;

    task idle_close;
        begin
            if (idle_tag >= 0)
                $display("I2CIDLE %0d %0.3f %0.3f scl0 %0d sda0 %0d scl1 %0d sda1 %0d excused %0d", idle_tag,
                         idle_from, $realtime, idle_low[0], idle_low[1], idle_low[2], idle_low[3], idle_excused);
            idle_tag = -1;
        end
    endtask

    // Lines 0 to 3: SCL and SDA of camera 0, then of camera 1
    task idle_mark;
        input integer line;
        begin
            if (line == 1 && i2c0.stuck || line == 3 && i2c1.stuck)
                idle_excused = idle_excused + 1;
            else
                idle_low[line] = idle_low[line] + 1;
        end
    endtask

    always @(posedge dut.clk_core) begin
        if (dut.usb.i2c_start != 2'b00) begin
            idle_close;
            i2c_running = dut.usb.commands.start_word[10:0];
            i2c_running_camera = dut.usb.i2c_start[1];
            i2c_conditions = "";
            i2c_pulses = 0;
            i2c_held = 0;
            i2c_stop_at = -1.0;
        end
        if (dut.usb.i2c_done != 2'b00 && i2c_running >= 0) begin
            $display("I2CSEQ %0d %0d conditions %0s pulses %0d held %0d stop_ns %0.1f", i2c_running,
                     i2c_running_camera, i2c_conditions == "" ? "-" : i2c_conditions, i2c_pulses, i2c_held,
                     i2c_stop_at < 0.0 ? -1.0 : $realtime - i2c_stop_at);
            idle_tag = i2c_running;
            idle_from = $realtime;
            for (idle_line = 0; idle_line < 4; idle_line = idle_line + 1)
                idle_low[idle_line] = 0;
            idle_excused = 0;
            if (cam0_scl !== 1'b1) idle_mark(0);
            if (cam0_sda !== 1'b1) idle_mark(1);
            if (cam1_scl !== 1'b1) idle_mark(2);
            if (cam1_sda !== 1'b1) idle_mark(3);
            i2c_running = -1;
        end
    end

    always @(negedge cam0_scl) if (idle_tag >= 0) idle_mark(0);
    always @(negedge cam0_sda) if (idle_tag >= 0) idle_mark(1);
    always @(negedge cam1_scl) if (idle_tag >= 0) idle_mark(2);
    always @(negedge cam1_sda) if (idle_tag >= 0) idle_mark(3);

    task bus_condition;
        input camera;
        input stop;
        begin
            if (i2c_running >= 0 && i2c_running_camera == camera) begin
                i2c_conditions = {i2c_conditions, stop ? "P" : "S"};
                i2c_stop_at = stop ? $realtime : -1.0;
            end
        end
    endtask

    task bus_pulse;
        input camera;
        begin
            if (i2c_running >= 0 && i2c_running_camera == camera) begin
                i2c_pulses = i2c_pulses + 1;
                if (camera ? i2c1.stuck : i2c0.stuck)
                    i2c_held = i2c_held + 1;
            end
        end
    endtask

    always @(negedge cam0_sda) if (cam0_scl === 1'b1) bus_condition(1'b0, 1'b0);
    always @(posedge cam0_sda) if (cam0_scl === 1'b1) bus_condition(1'b0, 1'b1);
    always @(negedge cam1_sda) if (cam1_scl === 1'b1) bus_condition(1'b1, 1'b0);
    always @(posedge cam1_sda) if (cam1_scl === 1'b1) bus_condition(1'b1, 1'b1);
    always @(posedge cam0_scl) bus_pulse(1'b0);
    always @(posedge cam1_scl) bus_pulse(1'b1);

    // APB at the subsystem boundary, against the phase of the register
    // clock: psel, penable and, within a transfer, paddr, pwrite and pwdata
    // change only on an edge with pclk_en, the setup phase is sampled at one
    // such edge, and a transfer ends only at an edge with pready. The same
    // rules are run against the opposite phase, where they must fail, to show
    // that they can.
    reg        apb_started = 1'b0;
    reg        apb_psel_q, apb_penable_q, apb_pwrite_q, apb_pready_q, apb_phase_q;
    reg [11:0] apb_paddr_q;
    reg [31:0] apb_pwdata_q;
    integer    apb_transfers = 0;
    integer    apb_faults [0:1];
    integer    apb_kinds [0:9];

    initial begin
        apb_faults[0] = 0;
        apb_faults[1] = 0;
        for (n = 0; n < 10; n = n + 1)
            apb_kinds[n] = 0;
    end

    task apb_rules;
        input integer which;
        input         phase;
        integer kind;
        begin
            kind = 0;
            if (dut.subsys.apb_penable && !dut.subsys.apb_psel)
                kind = 1;
            else if ((dut.subsys.apb_psel != apb_psel_q || dut.subsys.apb_penable != apb_penable_q) && !phase)
                kind = 2;
            else if ((apb_psel_q || dut.subsys.apb_psel) && !phase &&
                     (dut.subsys.apb_paddr != apb_paddr_q || dut.subsys.apb_pwrite != apb_pwrite_q ||
                      dut.subsys.apb_pwdata != apb_pwdata_q))
                kind = 3;
            else if (apb_psel_q && !apb_penable_q && phase && !dut.subsys.apb_penable)
                kind = 4;
            else if (apb_penable_q && !dut.subsys.apb_penable && !apb_pready_q)
                kind = 5;
            else if (apb_psel_q && dut.subsys.apb_psel && !(apb_penable_q && !dut.subsys.apb_penable) &&
                     (dut.subsys.apb_paddr != apb_paddr_q || dut.subsys.apb_pwrite != apb_pwrite_q ||
                      dut.subsys.apb_pwdata != apb_pwdata_q))
                kind = 6;
            if (kind != 0) begin
                apb_faults[which] = apb_faults[which] + 1;
                if (which == 0) begin
                    apb_kinds[kind] = apb_kinds[kind] + 1;
                    if (apb_faults[0] <= 10)
                        $display("APBFAULT %0d at cycle %0d (%0t): %0s; psel %b penable %b pclk_en %b, then psel %b penable %b",
                                 kind, core_cycle, $time, kind == 1 ? "penable without psel" :
                                 kind == 2 ? "psel or penable changed on an edge without pclk_en" :
                                 kind == 3 ? "address or data of a transfer changed on an edge without pclk_en" :
                                 kind == 4 ? "setup phase sampled, penable did not follow" :
                                 kind == 5 ? "transfer ended without pready" : "address or data changed within a transfer",
                                 apb_psel_q, apb_penable_q, apb_phase_q, dut.subsys.apb_psel, dut.subsys.apb_penable);
                end
            end
        end
    endtask

    // A change seen at this edge was made at the previous one, so the rules
    // take the phase of the previous edge
    always @(posedge dut.clk_core)
        if (!dut.rst_core_n)
            apb_started <= 1'b0;
        else begin
            if (apb_started) begin
                apb_rules(0, apb_phase_q);
                apb_rules(1, !apb_phase_q);
            end
            if (dut.subsys.apb_psel && dut.subsys.apb_penable && dut.subsys.apb_pready && dut.subsys.pclk_en)
                apb_transfers = apb_transfers + 1;
            apb_started <= 1'b1;
            apb_psel_q <= dut.subsys.apb_psel;
            apb_penable_q <= dut.subsys.apb_penable;
            apb_pwrite_q <= dut.subsys.apb_pwrite;
            apb_paddr_q <= dut.subsys.apb_paddr;
            apb_pwdata_q <= dut.subsys.apb_pwdata;
            apb_pready_q <= dut.subsys.apb_pready && dut.subsys.pclk_en;
            apb_phase_q <= dut.subsys.pclk_en;
        end

    // Trace input: every valid word from an arm to the end of the window
    integer trace_logging = 0;
    integer trace_seq = 0;
    integer trace_global = 0;
    reg     trig_out_seen = 1'b0;

    always @(posedge dut.clk_core) begin
        if (trace_logging != 0 && dut.trace.done) begin
            trace_logging = 0;
            $display("TDONE %0d", core_cycle);
        end
        if (trace_logging != 0 && dut.trace.dbg_valid) begin
            $display("TV %0d %0d %0d %018x", trace_seq, trace_global, core_cycle, dut.trace.dbg_data);
            trace_seq = trace_seq + 1;
            trace_global = trace_global + 1;
        end
        if (dut.trace.reg_write && dut.trace.reg_index == 4'd0 && dut.trace.reg_wdata[0]) begin
            trace_logging = 1;
            trace_seq = 0;
            $display("TARM %0d", core_cycle);
        end else if (dut.trace.reg_write && dut.trace.reg_index == 4'd0 && dut.trace.reg_wdata[1])
            trace_logging = 0;
        if (trig_out != trig_out_seen) begin
            trig_out_seen = trig_out;
            $display("TRIGOUT %0d %0d", trig_out, core_cycle);
        end
    end

    // Memory path: every read beat of the subsystem must return what it last
    // wrote there, and a frame slot must hold the frame before its reader
    localparam WORDS = 1 << 21;
    reg [63:0] shadow [0:WORDS-1];
    reg [7:0]  shadow_epoch [0:WORDS-1];
    reg [15:0] shadow_frame [0:WORDS-1];
    reg [63:0] shadow_before [0:WORDS-1];
    integer    shadow_cycle [0:WORDS-1];
    integer    slot_errors = 0;
    integer    writer, wanted;
    integer    word_index;

    function integer writer_frame;
        input [23:0] address;
        integer latest;
        begin
            latest = started[address[22]] - 1;
            if (latest < 0)
                writer_frame = -1;
            else if ((latest & 1) == address[19])
                writer_frame = latest;
            else
                writer_frame = latest - 1;
        end
    endfunction

    function integer expected_frame;
        input [23:0] address;
        integer latest;
        begin
            latest = started[address[22]] - 1;
            if ((latest & 1) != address[19])
                expected_frame = latest - 1;
            else
                expected_frame = latest - 2;
        end
    endfunction

    reg [7:0]  memory_epoch = 8'd1;
    reg [20:0] aw_queue [0:63];
    reg [7:0]  aw_length [0:63];
    reg [20:0] ar_queue [0:63];
    reg [7:0]  ar_length [0:63];
    integer    aw_head = 0, aw_tail = 0, w_beat = 0;
    integer    ar_head = 0, ar_tail = 0, r_beat = 0;
    integer    read_beats = 0, read_checked = 0, read_errors = 0;
    reg [20:0] word;

    initial
        for (word_index = 0; word_index < WORDS; word_index = word_index + 1)
            shadow_epoch[word_index] = 8'd0;

    initial begin
        started[0] = 0;
        started[1] = 0;
    end

    always @(posedge dut.clk_core) begin
        if (dut.subsys.cam0_valid && dut.subsys.cam0_ready && dut.subsys.cam0_sof)
            started[0] = started[0] + 1;
        if (dut.subsys.cam1_valid && dut.subsys.cam1_ready && dut.subsys.cam1_sof)
            started[1] = started[1] + 1;
    end

    always @(posedge dut.clk_core) begin
        if (dut.subsys.mem_awvalid && dut.subsys.mem_awready) begin
            aw_queue[aw_tail % 64] = dut.subsys.mem_awaddr[23:3];
            aw_length[aw_tail % 64] = dut.subsys.mem_awlen;
            aw_tail = aw_tail + 1;
        end
        if (dut.subsys.mem_wvalid && dut.subsys.mem_wready && aw_head != aw_tail) begin
            word = aw_queue[aw_head % 64] + w_beat;
            shadow_before[word] = shadow[word];
            shadow_cycle[word] = core_cycle;
            shadow[word] = dut.subsys.mem_wdata;
            shadow_epoch[word] = memory_epoch;
            writer = writer_frame({word, 3'b000});
            shadow_frame[word] = writer[15:0];
            if (w_beat == aw_length[aw_head % 64]) begin
                aw_head = aw_head + 1;
                w_beat = 0;
            end else begin
                w_beat = w_beat + 1;
            end
        end
        if (dut.subsys.mem_arvalid && dut.subsys.mem_arready) begin
            ar_queue[ar_tail % 64] = dut.subsys.mem_araddr[23:3];
            ar_length[ar_tail % 64] = dut.subsys.mem_arlen;
            ar_tail = ar_tail + 1;
        end
        if (dut.subsys.mem_rvalid && dut.subsys.mem_rready && ar_head != ar_tail) begin
            word = ar_queue[ar_head % 64] + r_beat;
            read_beats = read_beats + 1;
            if (dut.subsys.mem_rresp == 2'b00 && shadow_epoch[word] == memory_epoch) begin
                read_checked = read_checked + 1;
                wanted = expected_frame({word, 3'b000});
                if (word[18:16] < 3'd6 && shadow_frame[word] != wanted[15:0]) begin
                    slot_errors = slot_errors + 1;
                    if (slot_errors <= 10)
                        fail($sformatf("read of 0x%06x finds data of frame %0d, the reader expects frame %0d",
                                       {word, 3'b000}, shadow_frame[word], wanted));
                end
                if (dut.subsys.mem_rdata != shadow[word]) begin
                    read_errors = read_errors + 1;
                    if (read_errors <= 10)
                        fail($sformatf("read of 0x%06x returned %016x, last written %016x",
                                       {word, 3'b000}, dut.subsys.mem_rdata, shadow[word]));
                end
            end
            if (r_beat == ar_length[ar_head % 64]) begin
                ar_head = ar_head + 1;
                r_beat = 0;
            end else begin
                r_beat = r_beat + 1;
            end
        end
    end

    // Memory responses of the subsystem's and the USB reader's bursts, with
    // SLVERR counted, for the run whose latency measurement fails. A read
    // burst must end with rlast on its last beat, and a burst still waiting
    // at the end reports its age.
    reg [7:0]  read_burst_length [0:63];
    real       read_taken_at [0:63];
    real       write_taken_at [0:63];
    integer    reads_in = 0, reads_out = 0, read_beat_count = 0, rlast_errors = 0;
    integer    read_okay = 0, read_error = 0, read_error_bursts = 0;
    integer    writes_in = 0, writes_out = 0, write_okay = 0, write_error = 0;
    integer    reader_in = 0, reader_out = 0, reader_okay = 0, reader_error = 0, reader_error_bursts = 0;
    reg        read_burst_error = 1'b0, reader_burst_error = 1'b0;
    real       reader_taken_at = 0.0;
    real       init_failed_at = -1.0, first_error_at = -1.0;
    integer    failed_commands = 0, failed_dq_edges = 0;

    function automatic integer error_bursts();
        return write_error + read_error_bursts + reader_error_bursts;
    endfunction

    wire error_response = (dut.subsys.mem_bvalid && dut.subsys.mem_bready && dut.subsys.mem_bresp != 2'b00) ||
                          (dut.subsys.mem_rvalid && dut.subsys.mem_rready && dut.subsys.mem_rresp != 2'b00) ||
                          (dut.rd_rvalid && dut.rd_rresp != 2'b00);

    always @(posedge dut.clk_core) begin
        if (dut.init_failed && init_failed_at < 0.0)
            init_failed_at = $realtime;
        if (error_response && first_error_at < 0.0)
            first_error_at = $realtime;
        if (dut.subsys.mem_awvalid && dut.subsys.mem_awready) begin
            write_taken_at[writes_in % 64] = $realtime;
            writes_in = writes_in + 1;
        end
        if (dut.subsys.mem_bvalid && dut.subsys.mem_bready) begin
            writes_out = writes_out + 1;
            if (dut.subsys.mem_bresp == 2'b00)
                write_okay = write_okay + 1;
            else
                write_error = write_error + 1;
        end
        if (dut.subsys.mem_arvalid && dut.subsys.mem_arready) begin
            read_burst_length[reads_in % 64] = dut.subsys.mem_arlen;
            read_taken_at[reads_in % 64] = $realtime;
            reads_in = reads_in + 1;
        end
        if (dut.subsys.mem_rvalid && dut.subsys.mem_rready) begin
            if (dut.subsys.mem_rresp == 2'b00)
                read_okay = read_okay + 1;
            else begin
                read_error = read_error + 1;
                read_burst_error = 1'b1;
            end
            if (reads_in == reads_out ||
                dut.subsys.mem_rlast != (read_beat_count == read_burst_length[reads_out % 64])) begin
                rlast_errors = rlast_errors + 1;
                if (rlast_errors <= 10)
                    fail($sformatf("read beat %0d of a burst of %0d carries rlast %b", read_beat_count + 1,
                                   read_burst_length[reads_out % 64] + 1, dut.subsys.mem_rlast));
            end
            read_beat_count = read_beat_count + 1;
            if (dut.subsys.mem_rlast) begin
                if (read_burst_error)
                    read_error_bursts = read_error_bursts + 1;
                read_burst_error = 1'b0;
                read_beat_count = 0;
                reads_out = reads_out + 1;
            end
        end
        if (dut.rd_arvalid && dut.rd_arready) begin
            reader_taken_at = $realtime;
            reader_in = reader_in + 1;
        end
        if (dut.rd_rvalid) begin
            if (dut.rd_rresp == 2'b00)
                reader_okay = reader_okay + 1;
            else begin
                reader_error = reader_error + 1;
                reader_burst_error = 1'b1;
            end
            if (dut.rd_rlast) begin
                if (reader_burst_error)
                    reader_error_bursts = reader_error_bursts + 1;
                reader_burst_error = 1'b0;
                reader_out = reader_out + 1;
            end
        end
    end

    // Once the measurement has failed the controller must stay idle, with
    // NOP on the command pins and DQ undriven
    always @(posedge sdram_clk)
        if (init_failed_at >= 0.0) begin
            if ({sdram_ras_n, sdram_cas_n, sdram_we_n} != 3'b111)
                failed_commands = failed_commands + 1;
            if (!dut.sdram_io.data[0].off_q)
                failed_dq_edges = failed_dq_edges + 1;
        end

    task response_report;
        real oldest;
        begin
            oldest = 0.0;
            if (reads_in != reads_out)
                oldest = $realtime - read_taken_at[reads_out % 64];
            if (writes_in != writes_out && $realtime - write_taken_at[writes_out % 64] > oldest)
                oldest = $realtime - write_taken_at[writes_out % 64];
            if (reader_in != reader_out && $realtime - reader_taken_at > oldest)
                oldest = $realtime - reader_taken_at;
            $display("STAT responses write_bursts %0d write_answered %0d write_okay %0d write_slverr %0d read_bursts %0d read_answered %0d read_okay_beats %0d read_slverr_beats %0d read_slverr_bursts %0d rlast_errors %0d reader_bursts %0d reader_answered %0d reader_okay_beats %0d reader_slverr_beats %0d reader_slverr_bursts %0d oldest_waiting_ns %.1f init_failed_ns %.1f first_slverr_ns %.1f commands_after_failure %0d dq_driven_after_failure %0d",
                     writes_in, writes_out, write_okay, write_error, reads_in, reads_out, read_okay, read_error,
                     read_error_bursts, rlast_errors, reader_in, reader_out, reader_okay, reader_error,
                     reader_error_bursts, oldest, init_failed_at, first_error_at, failed_commands, failed_dq_edges);
        end
    endtask

    // USB reader bursts: every beat must be what the subsystem wrote there,
    // or what it held before a write that the memory may not have finished,
    // because a read that meets a write in flight may return either. A
    // preview beat written by another frame than the one being previewed is
    // logged, so that a stale preview line can be told from a corrupt one.
    localparam IN_FLIGHT_CYCLES = 500;

    reg [20:0] usb_queue [0:7];
    reg [7:0]  usb_length [0:7];
    integer    usb_head = 0, usb_tail = 0, usb_beat = 0;
    integer    usb_beats = 0, usb_errors = 0, usb_in_flight = 0;
    reg [20:0] usb_word;
    integer    preview_reads = 0, preview_stale = 0;

    always @(posedge dut.clk_core) begin
        if (dut.rd_arvalid && dut.rd_arready) begin
            usb_queue[usb_tail % 8] = dut.rd_araddr[23:3];
            usb_length[usb_tail % 8] = dut.rd_arlen;
            usb_tail = usb_tail + 1;
        end
        if (dut.rd_rvalid && usb_head != usb_tail) begin
            usb_word = usb_queue[usb_head % 8] + usb_beat;
            usb_beats = usb_beats + 1;
            if (usb_word[18:17] == 2'b00) begin
                preview_reads = preview_reads + 1;
                if (shadow_frame[usb_word] != dut.usb.reader.preview_frame) begin
                    preview_stale = preview_stale + 1;
                    if (preview_stale <= 20)
                        $display("STALE %0d %06x %0d %0.3f", dut.usb.reader.preview_frame, {usb_word, 3'b000},
                                 shadow_frame[usb_word], $realtime);
                end
            end
            if (dut.rd_rresp == 2'b00 && shadow_epoch[usb_word] == memory_epoch &&
                dut.rd_rdata != shadow[usb_word] && dut.rd_rdata == shadow_before[usb_word] &&
                core_cycle - shadow_cycle[usb_word] < IN_FLIGHT_CYCLES)
                usb_in_flight = usb_in_flight + 1;
            else if (dut.rd_rresp != 2'b00 || shadow_epoch[usb_word] != memory_epoch ||
                dut.rd_rdata != shadow[usb_word]) begin
                usb_errors = usb_errors + 1;
                if (usb_errors <= 10)
                    fail($sformatf("USB reader read of 0x%06x returned %016x resp %0d, last written %016x",
                                   {usb_word, 3'b000}, dut.rd_rdata, dut.rd_rresp, shadow[usb_word]));
            end
            if (usb_beat == usb_length[usb_head % 8]) begin
                usb_head = usb_head + 1;
                usb_beat = 0;
            end else begin
                usb_beat = usb_beat + 1;
            end
        end
    end

    // Camera beats against the images, and frame starts with their image and
    // the deserializer's frame number
    integer sof_count [0:1];
    integer beat_index [0:1];
    integer frame_image [0:1];
    integer pixel_errors = 0;
    integer pixel_index;
    integer image_index;
    wire    cam0_take = dut.subsys.cam0_valid && dut.subsys.cam0_ready;
    wire    cam1_take = dut.subsys.cam1_valid && dut.subsys.cam1_ready;

    initial begin
        sof_count[0] = 0;
        sof_count[1] = 0;
        beat_index[0] = -1;
        beat_index[1] = -1;
    end

    task check_beat;
        input integer camera;
        input [15:0] data;
        input sof;
        reg [15:0] want;
        begin
            if (sof)
                beat_index[camera] = 0;
            if (beat_index[camera] >= 0 && beat_index[camera] < PIXELS / 2) begin
                pixel_index = frame_image[camera] * PIXELS + 2 * beat_index[camera];
                want = camera ? {image1[pixel_index + 1], image1[pixel_index]}
                              : {image0[pixel_index + 1], image0[pixel_index]};
                if (data != want) begin
                    pixel_errors = pixel_errors + 1;
                    if (pixel_errors <= 10)
                        fail($sformatf("camera %0d beat %0d of image %0d is 0x%04x, expected 0x%04x", camera,
                                       beat_index[camera], frame_image[camera], data, want));
                end
                beat_index[camera] = beat_index[camera] + 1;
            end
        end
    endtask

    always @(posedge dut.clk_core) begin
        if (cam0_take && dut.subsys.cam0_sof) begin
            image_index = deser0.frame % IMAGES;
            frame_image[0] = image_index;
            $display("SOF %0d 0 %0d %0d %0d %0.3f", epoch, image_index, sof_count[0], deser0.frame, $realtime);
            sof_count[0] = sof_count[0] + 1;
        end
        if (cam1_take && dut.subsys.cam1_sof) begin
            image_index = deser1.frame % IMAGES;
            frame_image[1] = image_index;
            $display("SOF %0d 1 %0d %0d %0d %0.3f", epoch, image_index, sof_count[1], deser1.frame, $realtime);
            sof_count[1] = sof_count[1] + 1;
        end
        if (cam0_take)
            check_beat(0, dut.subsys.cam0_data, dut.subsys.cam0_sof);
        if (cam1_take)
            check_beat(1, dut.subsys.cam1_data, dut.subsys.cam1_sof);
    end

    // SDRAM commands on the board bus, for the memory traffic figure
    integer sdram_reads = 0;
    integer sdram_writes = 0;

    always @(posedge sdram_board.clk)
        if ({sdram_board.ras_n, sdram_board.cas_n, sdram_board.we_n} == 3'b101)
            sdram_reads = sdram_reads + 1;
        else if ({sdram_board.ras_n, sdram_board.cas_n, sdram_board.we_n} == 3'b100)
            sdram_writes = sdram_writes + 1;

    // Frame ends with the counters behind the rate figures
    task active_end;
        input integer camera;
        input integer frame;
        begin
            $display("ACTIVE_END %0d %0d %0.3f", camera, frame, $realtime);
            if (camera == 0)
                $display("TICK %0d %0.3f %0d %0d %0d %0d %0d %0d %0d", frame, $realtime, written, usb_board.fx2.rx_count,
                         sdram_reads, sdram_writes, sdram_board.sdram.words_read, sdram_board.sdram.words_written, sdram_board.sdram.burst_length);
        end
    endtask

    // Lists, dumped from the SDRAM model 5 us after the table finishes them.
    // The event is taken at the table rather than at evt_*, because a
    // stalled reader leaves events queued or replaced while the ring moves on.
    function [63:0] sdram_word;
        input [23:0] address;
        reg [20:0] index;
        begin
            index = address[23:3];
            sdram_word = {sdram_board.sdram.memory[{index[8:7], index[20:9], index[6:0], 1'b1}],
                          sdram_board.sdram.memory[{index[8:7], index[20:9], index[6:0], 1'b0}]};
        end
    endfunction

    task automatic dump_list;
        input        camera;
        input [15:0] frame;
        input [1:0]  slot;
        input [11:0] count;
        input [3:0]  flags;
        input integer epoch;
        integer i;
        reg [23:0] base;
        begin
            #5000;
            base = (camera ? 24'h400000 : 24'h0) + 24'h300000 + slot * 24'h8000;
            $display("LIST %0d %0d %0d %0d %0d %0d", epoch, camera, frame, slot, count, flags);
            for (i = 0; i <= count; i = i + 1)
                $display("W %016x", sdram_word(base + i * 8));
        end
    endtask

    always @(posedge dut.clk_core)
        if (dut.subsys.list_event[0]) begin
            $display("EVT %0d 0 %0d %0d %0.3f", epoch, dut.subsys.list_event_frame[15:0],
                     dut.subsys.list_event_slot[1:0], $realtime);
            list_total[0] = list_total[0] + 1;
            fork
                dump_list(1'b0, dut.subsys.list_event_frame[15:0], dut.subsys.list_event_slot[1:0],
                          dut.subsys.list_event_count[11:0], dut.subsys.list_event_flags[3:0], epoch);
            join_none
        end

    always @(posedge dut.clk_core)
        if (dut.subsys.list_event[1]) begin
            $display("EVT %0d 1 %0d %0d %0.3f", epoch, dut.subsys.list_event_frame[31:16],
                     dut.subsys.list_event_slot[3:2], $realtime);
            list_total[1] = list_total[1] + 1;
            fork
                dump_list(1'b1, dut.subsys.list_event_frame[31:16], dut.subsys.list_event_slot[3:2],
                          dut.subsys.list_event_count[23:12], dut.subsys.list_event_flags[7:4], epoch);
            join_none
        end

    // Ring commands, list starts and list ends, in the order the ring applies
    // them within a cycle: a lock before the pick, an acknowledge after the
    // pick but before the end of the list it would free. The check replays
    // them into the model around each list, because after a host stall the
    // reader locks and acknowledges while the next list is being written.
    task ring_log;
        input integer camera;
        input         lock;
        input         ack;
        input [2:0]   command;
        input         pick;
        input [1:0]   pick_slot;
        input         pick_drop;
        input         done;
        begin
            if (lock)
                $display("RING %0d %0s %0d", camera, command[2] ? "lock" : "unlock", command[1:0]);
            if (pick)
                $display("START %0d %0d %0d", camera, pick_slot, pick_drop);
            if (ack)
                $display("RING %0d ack %0d", camera, command[1:0]);
            if (done)
                $display("DONE %0d", camera);
        end
    endtask

    always @(posedge dut.clk_core) begin
        ring_log(0, dut.subsys.camera0.table_unit.u_ring.lock, dut.subsys.camera0.table_unit.u_ring.ack,
                 dut.subsys.camera0.table_unit.u_ring.command, dut.subsys.camera0.table_unit.u_ring.pick,
                 dut.subsys.camera0.table_unit.u_ring.pick_slot, dut.subsys.camera0.table_unit.u_ring.pick_drop,
                 dut.subsys.camera0.table_unit.u_ring.done);
        ring_log(1, dut.subsys.camera1.table_unit.u_ring.lock, dut.subsys.camera1.table_unit.u_ring.ack,
                 dut.subsys.camera1.table_unit.u_ring.command, dut.subsys.camera1.table_unit.u_ring.pick,
                 dut.subsys.camera1.table_unit.u_ring.pick_slot, dut.subsys.camera1.table_unit.u_ring.pick_drop,
                 dut.subsys.camera1.table_unit.u_ring.done);
    end

    // Events the reader takes
    always @(posedge dut.clk_core)
        if (dut.subsys.evt_valid && dut.subsys.evt_ready)
            $display("TAKE %0d %0d %0d %0d %0d", dut.subsys.evt_camera, dut.subsys.evt_frame, dut.subsys.evt_slot,
                     written, dut.subsys.evt_flags);

    // Reader actions on the ring, replayed into the model by the check
    always @(posedge dut.clk_core)
        if (dut.subsys.apb_psel && dut.subsys.apb_penable && dut.subsys.apb_pready &&
            dut.subsys.pclk_en && dut.subsys.apb_pwrite &&
            (dut.subsys.apb_paddr[6:0] == 7'h18 || dut.subsys.apb_paddr[6:0] == 7'h1C) &&
            dut.subsys.apb_paddr[11:8] == 4'h1)
            $display("APB %0d %0d %s %0d", epoch, dut.subsys.apb_paddr[7],
                     dut.subsys.apb_paddr[2] ? "ack" : dut.subsys.apb_pwdata[4] ? "lock" : "unlock",
                     dut.subsys.apb_pwdata[1:0]);

    // Link state changes on the core side
    reg link_seen = 1'b0;

    always @(posedge dut.clk_core)
        if (dut.usb_link_up != link_seen) begin
            link_seen = dut.usb_link_up;
            $display("LINK %0d %0d", link_seen, written);
            if (!link_seen)
                pin_state = 4;
        end

    // End: final register reads, then the host's stream
    integer k;
    integer line;
    reg [15:0] chunk [0:15];

    initial begin : finish
        integer waited;
        wait (deser0.frame == frames);
        // The full run also waits for the preview of the last frame with a list
        if (scenario == "full") begin
            #1000000;
            waited = 0;
            while (last_preview_end != list_total[0] - 1 && waited < 25000) begin
                #1000;
                waited = waited + 1;
            end
        end
        // The I2C run reads its registers once its cases are over, well
        // before the first frame that it takes could give a list
        if (scenario == "i2c_reset_cut") begin
            wait (i2c_cases_done);
            #100000;
        end else
            #1500000;
        host_read(1'b0, 12'h100);
        host_read(1'b0, 12'h180);
        host_read(1'b0, 12'h114);
        host_read(1'b0, 12'h194);
        host_read(1'b1, 12'h008);
        host_read(1'b1, 12'h00C);
        if (scenario == "latency_not_found")
            host_read(1'b0, 12'h008);
        $display("MARK error_bursts %0d", error_bursts());
        host_read(1'b1, 12'h030);
        #500000;
        $display("MARK error_bursts_end %0d", error_bursts());
        idle_close;
        $display("STAT lists %0d %0d sof %0d %0d", list_total[0], list_total[1], sof_count[0], sof_count[1]);
        $display("STAT host words %0d written %0d bridge packets %0d zero-length %0d bridge errors %0d",
                 usb_board.fx2.rx_count, written, usb_board.fx2.packets, usb_board.fx2.zero_packets, usb_board.fx2.errors);
        $display("STAT memory path read beats %0d checked %0d wrong %0d wrong_frame %0d", read_beats, read_checked,
                 read_errors, slot_errors);
        $display("STAT USB reader beats %0d wrong %0d before a write in flight %0d preview beats %0d of another frame %0d",
                 usb_beats, usb_errors, usb_in_flight, preview_reads, preview_stale);
        $display("STAT camera beats wrong %0d", pixel_errors);
        response_report;
        $display("STAT apb transfers %0d faults %0d opposite-phase faults %0d kinds %0d %0d %0d %0d %0d %0d",
                 apb_transfers, apb_faults[0], apb_faults[1], apb_kinds[1], apb_kinds[2], apb_kinds[3],
                 apb_kinds[4], apb_kinds[5], apb_kinds[6]);
        $display("STAT i2c stretches %0d %0d writes %0d %0d", i2c0.stretches, i2c1.stretches, i2c0.writes,
                 i2c1.writes);
        $display("STAT sdram burst_length %0d reads %0d writes %0d words_read %0d words_written %0d",
                 sdram_board.sdram.burst_length, sdram_reads, sdram_writes, sdram_board.sdram.words_read, sdram_board.sdram.words_written);
        if (usb_board.fx2.rx_count > RX_WORDS)
            fail($sformatf("the host's receive buffer holds %0d words, %0d arrived", RX_WORDS, usb_board.fx2.rx_count));
        $display("RX %0d", usb_board.fx2.rx_count < RX_WORDS ? usb_board.fx2.rx_count : RX_WORDS);
        for (line = 0; line < usb_board.fx2.rx_count && line < RX_WORDS; line = line + 16) begin
            for (k = 0; k < 16; k = k + 1)
                chunk[k] = line + k < usb_board.fx2.rx_count ? usb_board.fx2.rx[line + k] : 16'h0000;
            $display("R %04x %04x %04x %04x %04x %04x %04x %04x %04x %04x %04x %04x %04x %04x %04x %04x",
                     chunk[0], chunk[1], chunk[2], chunk[3], chunk[4], chunk[5], chunk[6], chunk[7],
                     chunk[8], chunk[9], chunk[10], chunk[11], chunk[12], chunk[13], chunk[14], chunk[15]);
        end
        verdict;
    end

    task verdict;
        begin
            usb_board.timing_report;
            if (errors == 0 && usb_board.fx2.errors == 0 && usb_board.fights == 0 && usb_board.timing_errors == 0)
                $display("END");
            else
                $display("FAIL (%0d bench errors, %0d bridge errors, %0d FD fights, %0d pin timing violations)",
                         errors, usb_board.fx2.errors, usb_board.fights, usb_board.timing_errors);
            $finish;
        end
    endtask

    // A run that only looks at the pins may stop early, with no stream
    initial begin : early_end
        integer end_us;
        if ($value$plusargs("end_us=%d", end_us)) begin
            #(end_us * 1000.0);
            verdict;
        end
    end

endmodule
