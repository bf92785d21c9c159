// Top-level bench: trk_top with the deserializer, SDRAM and FX2 models
// Every list is read from the SDRAM model when the table finishes it and
// logged with the image that each frame start carried. top_check.py then runs
// the model over the same events, compares the lists bit for bit and checks
// the host's register reads.
`timescale 1ns / 1ps

module top_tb;

    parameter FRAME_W    = 1280;
    parameter FRAME_H    = 96;
    parameter MAX_TRACKS = 1126;
    parameter V_TOTAL    = FRAME_H + 30;
    parameter IMAGES     = 8;

    localparam PIXELS = FRAME_W * FRAME_H;
    localparam H_FIRST = 260;
    localparam V_FIRST = 25;
    localparam real FRAME_NS = V_TOTAL * 1650 * 1000.0 / 74.25;

    // Board clock and reset
    reg osc = 1'b0;
    reg rst_btn_n = 1'b0;

    always #20 osc = ~osc;

    // Pins
    wire [3:0]  led;
    wire        trig_out;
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

    // The video carries the scenario's images instead of the deserializer's
    // own pattern. It changes just after the deserializer's falling edge, from
    // the same position counters, and the low four bits stay noise.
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

    always @(negedge pclk0) begin
        #0.1;
        video0 = video(0, deser0.h, deser0.v, deser0.frame, deser0.locked, pattern0);
    end

    always @(negedge pclk1) begin
        #0.1;
        video1 = video(1, deser1.h, deser1.v, deser1.frame, deser1.locked, pattern1);
    end

    assign cam0_d = video0;
    assign cam1_d = video1;

    // USB bridge and host. The host takes one packet every 12.8 us (about
    // 20 MB/s) and sends register reads throughout the run.
    reg        ifclk_run = 1'b1;
    reg        host_stall = 1'b0;
    reg [31:0] host_gap_ns = 32'd12800;

    // The bridge behind its traces. The bench's own checks of what the bridge
    // takes run on the bridge's side of the traces.
    fx2_board usb_board (
        .ifclk_pin (usb_ifclk), .fd_pin (usb_fd), .slrd_n_pin (usb_slrd_n), .slwr_n_pin (usb_slwr_n),
        .sloe_n_pin (usb_sloe_n), .fifoadr1_pin (usb_fifoadr1), .pktend_n_pin (usb_pktend_n),
        .flagb_pin (usb_flagb), .flagc_pin (usb_flagc), .fpga_driving (!dut.usb_io.data[0].off_q),
        .register_clock (dut.clk_usb),
        .ifclk_run (ifclk_run), .host_stall (host_stall), .host_gap_ns (host_gap_ns));

    wire bridge_ifclk = usb_board.ifclk;
    wire bridge_slrd_n = usb_board.bridge_slrd_n;
    wire bridge_slwr_n = usb_board.bridge_slwr_n;
    wire bridge_sloe_n = usb_board.bridge_sloe_n;
    wire bridge_pktend_n = usb_board.bridge_pktend_n;
    wire bridge_fifoadr1 = usb_board.fifoadr1;

    // USB clock at the I/O registers, from the middle of the assumed ranges:
    // 0.75 ns from the pin to the PLL, 2.75 ns of global network and a
    // 0.645 ns feedback route (USB bridge document, section "Pin timing")
    real usb_global_ns = 3.5;
    real usb_feedback_ns = 0.645;

    initial begin
        if (!$value$plusargs("usb_global_ns=%f", usb_global_ns)) usb_global_ns = 3.5;
        if (!$value$plusargs("usb_feedback_ns=%f", usb_feedback_ns)) usb_feedback_ns = 0.645;
        dut.usb_pll.pll.global_delay = usb_global_ns;
        dut.usb_pll.pll.feedback_delay = usb_feedback_ns;
    end

    // Device under test
    trk_top #(.FRAME_W(FRAME_W), .FRAME_H(FRAME_H), .MAX_TRACKS(MAX_TRACKS)) dut (
        .osc_25m (osc), .rst_btn_n (rst_btn_n), .led (led), .trig_in (1'b0), .trig_out (trig_out),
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
    wire fpga_driving = !dut.sdram_io.data[0].off_q;

    sdram_board sdram_board (
        .clk_pin (sdram_clk), .a_pin (sdram_a), .ba_pin (sdram_ba), .ras_n_pin (sdram_ras_n),
        .cas_n_pin (sdram_cas_n), .we_n_pin (sdram_we_n), .dq_pin (sdram_dq), .fpga_driving (fpga_driving),
        .controller_reset (!dut.sdram.sdram_link_rst_n)
    );

    // Scenario
    string  dir;
    string  fault;
    integer frames, fault_frame, fault_ns, pclk_stop_ns, host_period_ns;
    integer word_index;
    integer errors = 0;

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
        if (!$value$plusargs("fault=%s", fault)) fault = "none";
        if (!$value$plusargs("frames=%d", frames)) frames = 6;
        if (!$value$plusargs("fault_frame=%d", fault_frame)) fault_frame = 3;
        if (!$value$plusargs("fault_ns=%d", fault_ns)) fault_ns = 2000;
        if (!$value$plusargs("pclk_stop_ns=%d", pclk_stop_ns)) pclk_stop_ns = 200000;
        if (!$value$plusargs("host_period_ns=%d", host_period_ns)) host_period_ns = 40000;
        $readmemh({dir, "/images0.hex"}, image0);
        $readmemh({dir, "/images1.hex"}, image1);

        // Drifting pixel clocks, one fast and one slow
        deser0.offset_ppm = 150.0;
        deser0.wander_ppm = 200.0;
        deser0.wander_us = 700.0;
        deser1.offset_ppm = -180.0;
        deser1.wander_ppm = 250.0;
        deser1.wander_us = 450.0;

        $display("SCENARIO %0s frames %0d fault_frame %0d", fault, frames, fault_frame);
        #200;
        rst_btn_n = 1'b1;
    end

    // Words the FPGA has written into EP6, which is also their index in the
    // host's stream because the host takes every packet in order
    integer written = 0;

    always @(posedge bridge_ifclk)
        if (!bridge_slwr_n && bridge_fifoadr1)
            written = written + 1;

    // Host register reads. Each is logged with its tag, the time it was sent
    // and the stream position, so that the check can tell which ones a link
    // event may have cut.
    integer tag = 1;

    task host_read;
        input        shell;
        input [11:0] address;
        input string note;
        begin
            $display("CMD %0d %0d %0d %0d %0d %0s", tag, shell, address, $time / 1000, written, note);
            usb_board.fx2.host_send({1'b1, 4'd1, tag[10:0]});
            usb_board.fx2.host_send({1'b0, shell, 2'b00, address});
            tag = tag + 1;
        end
    endtask

    // ID and USB_ID in turn, throughout the run
    reg host_active = 1'b1;

    initial begin : host_traffic
        integer count;
        count = 0;
        wait (rst_btn_n);
        #100000;
        while (host_active) begin
            host_read(count[0], 12'h000, "");
            count = count + 1;
            #(host_period_ns);
        end
    end

    // Faults, in the middle of the chosen frame's active area, so that the
    // pixel side is writing when a reset hits. The access offered in the
    // first cycle after each release is a frame start from the deserializer
    // (pixel and core resets), a memory request held by the subsystem (SDRAM
    // reset) or a register read waiting in EP2 (core and USB resets).
    integer    epoch = 0;
    reg        in_reset_core = 1'b0;
    reg        in_reset_sdram = 1'b0;
    reg        in_reset_pix0 = 1'b0;
    reg        in_reset_pix1 = 1'b0;
    reg        in_reset_usb = 1'b0;
    realtime   fault_time = 0;
    realtime   release_time = 0;
    integer    release_word = -1;
    integer    rejoin_frame [0:1];
    integer    lost_camera = -1;

    initial begin
        rejoin_frame[0] = -1;
        rejoin_frame[1] = -1;
    end

    // Four reads just ahead of a reset, so that commands and responses are
    // on their way through the crossing when it hits
    task host_burst;
        integer i;
        begin
            for (i = 0; i < 4; i = i + 1) begin
                host_read(i[0], 12'h000, "");
                #300;
            end
        end
    endtask

    // A register read that waits in EP2 through the end of a reset
    task read_at_release;
        begin
            release_word = usb_board.fx2.out_tail;
            host_read(1'b0, 12'h000, "release");
        end
    endtask

    initial begin
        if (fault == "pix1" || fault == "lock" || fault == "pclk")
            wait (deser1.frame == fault_frame && deser1.v == V_FIRST + FRAME_H / 2 && deser1.h == H_FIRST + FRAME_W / 2);
        else
            wait (deser0.frame == fault_frame && deser0.v == V_FIRST + FRAME_H / 2 && deser0.h == H_FIRST + FRAME_W / 2);
        fault_time = $realtime;
        if (fault == "lock") begin
            $display("FAULT lock camera 1 for 5 us at %0t", $time);
            lost_camera = 1;
            deser1.drop_lock(5000.0);
            rejoin_frame[1] = deser1.frame + 1;
        end else if (fault == "pclk") begin
            $display("FAULT PCLK of camera 1 stopped for %0d ns at %0t", pclk_stop_ns, $time);
            lost_camera = 1;
            deser1.stop_clock(pclk_stop_ns);
            rejoin_frame[1] = deser1.frame + 1;
            $display("NOTE %0t: PCLK of camera 1 runs again in frame %0d line %0d", $time, deser1.frame, deser1.v);
        end else if (fault == "pix0" || fault == "pix1") begin
            $display("FAULT pixel-domain reset of camera %0s for %0d ns at %0t", fault == "pix0" ? "0" : "1",
                     fault_ns, $time);
            if (fault == "pix0") begin
                lost_camera = 0;
                in_reset_pix0 = 1'b1;
                force dut.rst_pix0_n = 1'b0;
                #(fault_ns);
                @(posedge pclk0);
                #0.5;
                deser0.restart_frame;
                release dut.rst_pix0_n;
                in_reset_pix0 = 1'b0;
                rejoin_frame[0] = deser0.frame + 2;
            end else begin
                lost_camera = 1;
                in_reset_pix1 = 1'b1;
                force dut.rst_pix1_n = 1'b0;
                #(fault_ns);
                @(posedge pclk1);
                #0.5;
                deser1.restart_frame;
                release dut.rst_pix1_n;
                in_reset_pix1 = 1'b0;
                rejoin_frame[1] = deser1.frame + 2;
            end
            release_time = $realtime;
        end else if (fault == "sdram") begin
            $display("FAULT SDRAM-domain reset for %0d ns at %0t", fault_ns, $time);
            in_reset_sdram = 1'b1;
            memory_epoch = memory_epoch + 8'd1;
            force dut.rst_sdram_n = 1'b0;
            #(fault_ns);
            // Release while the subsystem has a request waiting, so that it is
            // offered in the first cycle after the reset
            wait (dut.subsys.mem_awvalid || dut.subsys.mem_arvalid);
            @(posedge dut.clk_sdram);
            #0.5;
            release dut.rst_sdram_n;
            in_reset_sdram = 1'b0;
            release_time = $realtime;
        end else if (fault == "core") begin
            host_burst;
            $display("FAULT core-domain reset for %0d ns at %0t", fault_ns, $time);
            epoch = epoch + 1;
            memory_epoch = memory_epoch + 8'd1;
            in_reset_core = 1'b1;
            force dut.rst_core_n = 1'b0;
            #(fault_ns - 500);
            read_at_release;
            #500;
            // Camera 0 starts a frame right at the release, camera 1 goes on
            // with the rest of the frame that the reset cut
            @(posedge dut.clk_core);
            #0.5;
            deser0.restart_frame;
            release dut.rst_core_n;
            in_reset_core = 1'b0;
            rejoin_frame[0] = deser0.frame + 2;
            rejoin_frame[1] = deser1.frame + 1;
            release_time = $realtime;
        end else if (fault == "usb") begin
            host_burst;
            $display("FAULT USB-domain reset for %0d ns at %0t", fault_ns, $time);
            in_reset_usb = 1'b1;
            usb_board.quiet = 1'b1;
            force dut.rst_usb_n = 1'b0;
            #(fault_ns - 500);
            read_at_release;
            #500;
            @(posedge usb_ifclk);
            #0.5;
            release dut.rst_usb_n;
            in_reset_usb = 1'b0;
            release_time = $realtime;
            usb_board.quiet <= #100 1'b0;
        end else if (fault != "none") begin
            fail({"unknown fault ", fault});
        end
        if (release_time > 0)
            $display("NOTE %0t: reset released", $time);
    end

    // Ports that face a domain in reset take nothing
    wire cam0_take = dut.subsys.cam0_valid && dut.subsys.cam0_ready;
    wire cam1_take = dut.subsys.cam1_valid && dut.subsys.cam1_ready;
    wire aw_take = dut.subsys.mem_awvalid && dut.subsys.mem_awready;
    wire ar_take = dut.subsys.mem_arvalid && dut.subsys.mem_arready;
    wire bridge_take = (dut.sd_awvalid && dut.sd_awready) || (dut.sd_arvalid && dut.sd_arready);
    wire command_take = dut.usb.down_valid && dut.usb.down_pop;
    integer first_cam0 = -1, first_aw = -1, first_ar = -1, first_cam1 = -1;
    integer core_cycle = 0;
    integer release_cycle = -1;
    reg     released = 1'b0;

    always @(posedge dut.clk_core) begin
        core_cycle = core_cycle + 1;
        if (in_reset_core && (cam0_take || cam1_take || aw_take || ar_take || bridge_take || command_take))
            fail("a transfer was taken while the core domain is in reset");
        if (in_reset_core && (dut.cam0_rx.wr_en || dut.cam1_rx.wr_en))
            fail("a camera FIFO took a pixel word while the core domain is in reset");
        if (in_reset_sdram && (aw_take || ar_take || bridge_take))
            fail("the memory port took a request while the SDRAM domain is in reset");
        if (in_reset_pix0 && cam0_take)
            fail("camera 0 delivered a beat while its pixel domain is in reset");
        if (in_reset_pix1 && cam1_take)
            fail("camera 1 delivered a beat while its pixel domain is in reset");
        if (in_reset_usb && command_take)
            fail("the command decoder took a host word while the USB domain is in reset");
        if (release_time > 0 && !released) begin
            released = 1'b1;
            release_cycle = core_cycle;
            $display("NOTE %0t: first core cycle after the release, memory request pending %b, camera beats pending %b %b",
                     $time, dut.subsys.mem_awvalid || dut.subsys.mem_arvalid, dut.subsys.cam0_valid,
                     dut.subsys.cam1_valid);
        end
        if (released) begin
            if (first_aw < 0 && aw_take) first_aw = core_cycle - release_cycle;
            if (first_ar < 0 && ar_take) first_ar = core_cycle - release_cycle;
            if (first_cam0 < 0 && cam0_take) first_cam0 = core_cycle - release_cycle;
            if (first_cam1 < 0 && cam1_take) first_cam1 = core_cycle - release_cycle;
        end
    end

    // The pixel side writes nothing while its own domain is in reset
    always @(posedge pclk0)
        if (in_reset_pix0 && dut.cam0_rx.wr_en)
            fail("camera 0's FIFO took a pixel word while its pixel domain is in reset");

    always @(posedge pclk1)
        if (in_reset_pix1 && dut.cam1_rx.wr_en)
            fail("camera 1's FIFO took a pixel word while its pixel domain is in reset");

    // USB pins: no strobe at the bridge while the USB side is in reset. A USB
    // reset reaches the bridge after the trace, and a core reset through the
    // output registers, so each gets one bridge edge.
    integer core_reset_edges = 0;

    integer usb_reset_edges = 0;

    always @(posedge bridge_ifclk) begin
        core_reset_edges = in_reset_core ? core_reset_edges + 1 : 0;
        usb_reset_edges = in_reset_usb ? usb_reset_edges + 1 : 0;
        if ((usb_reset_edges > 1 || core_reset_edges > 1) &&
            (!bridge_slrd_n || !bridge_slwr_n || !bridge_pktend_n || !bridge_sloe_n))
            fail($sformatf("a USB strobe is active while the %0s domain is in reset (SLRD %b SLWR %b PKTEND %b SLOE %b)",
                           in_reset_usb ? "USB" : "core", bridge_slrd_n, bridge_slwr_n, bridge_pktend_n,
                           bridge_sloe_n));
    end

    // SDRAM pins: no access and DQ undriven while the controller is in reset,
    // two clocks after the reset for the output registers
    integer sdram_reset_edges = 0;

    always @(posedge sdram_clk) begin
        sdram_reset_edges = (in_reset_sdram || in_reset_core) ? sdram_reset_edges + 1 : 0;
        if (sdram_reset_edges > 2 &&
            ({sdram_ras_n, sdram_cas_n, sdram_we_n} != 3'b111 || fpga_driving))
            fail($sformatf("the SDRAM pins carry command %b%b%b, DQ driven %b, while the controller is in reset",
                           sdram_ras_n, sdram_cas_n, sdram_we_n, fpga_driving));
    end

    // Upstream words that the core side of the USB crossing takes and drops
    // while the USB domain is in reset
    integer dropped_up = 0;

    always @(posedge dut.clk_core)
        if (in_reset_usb && dut.usb.up_valid && dut.usb.up_ready)
            dropped_up = dropped_up + 1;

    // A host word that waits in EP2 at the release must be read soon after
    // it. The bound is the crossing's handshake of about 10 edges, the commit
    // of the open packet and a turnaround (8), and, after a core reset, the
    // link packet, which is only committed after 64 idle edges and holds off
    // reads until then.
    localparam RELEASE_READ_EDGES = 128;
    integer release_read_edges = -1;
    integer usb_edges_after = 0;
    integer out_head_last = 0;
    reg     release_word_read = 1'b0;

    always @(posedge usb_ifclk) begin
        if (release_time > 0)
            usb_edges_after = usb_edges_after + 1;
        if (release_time > 0 && release_word >= 0 && release_read_edges < 0 && usb_board.fx2.out_head != out_head_last) begin
            release_read_edges = usb_edges_after;
            $display("NOTE %0t: the first host word after the release left EP2 %0d IFCLK edges after it", $time,
                     usb_edges_after);
        end
        if (release_word >= 0 && !release_word_read && usb_board.fx2.out_head > release_word) begin
            release_word_read = 1'b1;
            if (release_time == 0)
                fail("the register read that waits for the release was read during the reset");
        end
        out_head_last = usb_board.fx2.out_head;
    end

    // Memory path: every read beat must return what the subsystem last wrote
    // there since the SDRAM contents were last lost
    localparam WORDS = 1 << 21;
    reg [63:0] shadow [0:WORDS-1];
    reg [7:0]  shadow_epoch [0:WORDS-1];
    reg [15:0] shadow_frame [0:WORDS-1];
    integer    started [0:1];
    integer    slot_errors = 0;
    integer    writer, wanted;

    // Frame that owns a frame-slot word, as in the subsystem bench's memory
    // model: a write belongs to the newest started frame of the slot's parity,
    // and a read must find the frame before its reader.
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
    integer    ar_time [0:63];
    integer    latency_sum = 0, latency_count = 0, latency_max = 0, latency_min = 1000000;
    integer    ar_offered = 0, ar_taken = 0;
    reg [7:0]  ar_length [0:63];
    integer    aw_head = 0, aw_tail = 0, w_beat = 0, b_count = 0;
    integer    ar_head = 0, ar_tail = 0, r_beat = 0;
    integer    read_beats = 0, read_checked = 0, read_errors = 0;
    reg [20:0] word;

    // The subsystem's first read and first write after the release: queue
    // position, and the core cycle of the answer
    integer    first_read = -1, first_write = -1;
    integer    first_read_done = -1, first_write_done = -1;

    initial
        for (word_index = 0; word_index < WORDS; word_index = word_index + 1)
            shadow_epoch[word_index] = 8'd0;

    initial begin
        started[0] = 0;
        started[1] = 0;
    end

    always @(posedge dut.clk_core) begin
        if (!dut.rst_core_n) begin
            started[0] = 0;
            started[1] = 0;
        end else begin
            if (dut.subsys.cam0_valid && dut.subsys.cam0_ready && dut.subsys.cam0_sof)
                started[0] = started[0] + 1;
            if (dut.subsys.cam1_valid && dut.subsys.cam1_ready && dut.subsys.cam1_sof)
                started[1] = started[1] + 1;
        end
    end

    always @(posedge dut.clk_core) begin
        if (!dut.rst_core_n) begin
            aw_head = 0; aw_tail = 0; w_beat = 0; b_count = 0;
            ar_head = 0; ar_tail = 0; r_beat = 0;
        end else begin
            if (dut.subsys.mem_awvalid && dut.subsys.mem_awready) begin
                if (released && first_write < 0)
                    first_write = aw_tail;
                aw_queue[aw_tail % 64] = dut.subsys.mem_awaddr[23:3];
                aw_length[aw_tail % 64] = dut.subsys.mem_awlen;
                aw_tail = aw_tail + 1;
            end
            if (dut.subsys.mem_wvalid && dut.subsys.mem_wready && aw_head != aw_tail) begin
                word = aw_queue[aw_head % 64] + w_beat;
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
            if (dut.subsys.mem_bvalid && dut.subsys.mem_bready) begin
                if (b_count == first_write) begin
                    first_write_done = core_cycle - release_cycle;
                    if (dut.subsys.mem_bresp != 2'b00)
                        fail("the first write after the release was answered with an error");
                end
                b_count = b_count + 1;
            end
            if (dut.subsys.mem_arvalid)
                ar_offered = ar_offered + 1;
            if (dut.subsys.mem_arvalid && dut.subsys.mem_arready) begin
                if (released && first_read < 0)
                    first_read = ar_tail;
                ar_taken = ar_taken + 1;
                ar_time[ar_tail % 64] = core_cycle;
                ar_queue[ar_tail % 64] = dut.subsys.mem_araddr[23:3];
                ar_length[ar_tail % 64] = dut.subsys.mem_arlen;
                ar_tail = ar_tail + 1;
            end
            if (dut.subsys.mem_rvalid && dut.subsys.mem_rready && ar_head == ar_tail)
                fail("a read beat reached the subsystem with no read outstanding");
            if (dut.subsys.mem_rvalid && dut.subsys.mem_rready && ar_head != ar_tail) begin
                word = ar_queue[ar_head % 64] + r_beat;
                read_beats = read_beats + 1;
                if (dut.subsys.mem_rlast != (r_beat == ar_length[ar_head % 64]))
                    fail($sformatf("read of 0x%06x beat %0d of %0d: rlast %b", {word, 3'b000}, r_beat,
                                   ar_length[ar_head % 64] + 1, dut.subsys.mem_rlast));
                if (ar_head == first_read) begin
                    if (dut.subsys.mem_rresp != 2'b00 && r_beat == 0)
                        fail($sformatf("the first read after the release (0x%06x) was answered with an error",
                                       {word, 3'b000}));
                    if (r_beat == ar_length[ar_head % 64])
                        first_read_done = core_cycle - release_cycle;
                end
                if (r_beat == 0) begin
                    latency_sum = latency_sum + (core_cycle - ar_time[ar_head % 64]);
                    latency_count = latency_count + 1;
                    if (core_cycle - ar_time[ar_head % 64] > latency_max)
                        latency_max = core_cycle - ar_time[ar_head % 64];
                    if (core_cycle - ar_time[ar_head % 64] < latency_min)
                        latency_min = core_cycle - ar_time[ar_head % 64];
                end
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
    end

    // Frame starts, with the image that each one carried
    integer sof_count [0:1];
    integer image_index;

    initial begin
        sof_count[0] = 0;
        sof_count[1] = 0;
    end

    // Every beat that reaches the subsystem must be the image's
    integer beat_index [0:1];
    integer frame_image [0:1];
    integer pixel_errors = 0;
    integer pixel_index;

    task check_beat;
        input integer camera;
        input [15:0] data;
        input sof;
        begin
            if (sof)
                beat_index[camera] = 0;
            if (beat_index[camera] >= 0 && beat_index[camera] < PIXELS / 2) begin
                pixel_index = frame_image[camera] * PIXELS + 2 * beat_index[camera];
                if (data != (camera ? {image1[pixel_index + 1], image1[pixel_index]}
                                    : {image0[pixel_index + 1], image0[pixel_index]})) begin
                    pixel_errors = pixel_errors + 1;
                    if (pixel_errors <= 10)
                        fail($sformatf("camera %0d beat %0d of image %0d is 0x%04x, expected 0x%04x", camera,
                                       beat_index[camera], frame_image[camera], data,
                                       camera ? {image1[pixel_index + 1], image1[pixel_index]}
                                              : {image0[pixel_index + 1], image0[pixel_index]}));
                end
                beat_index[camera] = beat_index[camera] + 1;
            end
        end
    endtask

    initial begin
        beat_index[0] = -1;
        beat_index[1] = -1;
    end

    // Beats the subsystem takes after a core reset before its first frame
    // start. The receiver holds its FIFO in reset until a new frame, so none
    // are expected here.
    integer orphan_beats [0:1];
    reg     sof_seen [0:1];

    initial begin
        orphan_beats[0] = 0;
        orphan_beats[1] = 0;
        sof_seen[0] = 1'b0;
        sof_seen[1] = 1'b0;
    end

    always @(posedge dut.clk_core) begin
        if (!dut.rst_core_n) begin
            sof_seen[0] = 1'b0;
            sof_seen[1] = 1'b0;
        end
        if (cam0_take && !dut.subsys.cam0_sof && !sof_seen[0])
            orphan_beats[0] = orphan_beats[0] + 1;
        if (cam1_take && !dut.subsys.cam1_sof && !sof_seen[1])
            orphan_beats[1] = orphan_beats[1] + 1;
        if (cam0_take && dut.subsys.cam0_sof)
            sof_seen[0] = 1'b1;
        if (cam1_take && dut.subsys.cam1_sof)
            sof_seen[1] = 1'b1;
    end

    always @(posedge dut.clk_core) begin
        if (cam0_take && dut.subsys.cam0_sof)
            frame_image[0] = deser0.frame % IMAGES;
        if (cam1_take && dut.subsys.cam1_sof)
            frame_image[1] = deser1.frame % IMAGES;
        if (cam0_take)
            check_beat(0, dut.subsys.cam0_data, dut.subsys.cam0_sof);
        if (cam1_take)
            check_beat(1, dut.subsys.cam1_data, dut.subsys.cam1_sof);
    end

    // A camera that lost its frame rejoins at the first frame that started
    // after its link came back, and at no other
    task frame_start;
        input integer camera;
        input integer frame;
        input [15:0]  data;
        begin
            image_index = frame % IMAGES;
            $display("SOF %0d %0d %0d %0d", epoch, camera, image_index, sof_count[camera]);
            sof_count[camera] = sof_count[camera] + 1;
            if (data != (camera ? {image1[image_index * PIXELS + 1], image1[image_index * PIXELS]}
                                : {image0[image_index * PIXELS + 1], image0[image_index * PIXELS]}))
                fail($sformatf("camera %0d first beat 0x%04x is not image %0d", camera, data, image_index));
            if (rejoin_frame[camera] >= 0) begin
                $display("NOTE %0t: camera %0d rejoins with deserializer frame %0d", $time, camera, frame);
                if (frame != rejoin_frame[camera])
                    fail($sformatf("camera %0d rejoins with deserializer frame %0d, expected frame %0d",
                                   camera, frame, rejoin_frame[camera]));
                rejoin_frame[camera] = -1;
            end
        end
    endtask

    always @(posedge dut.clk_core) begin
        if (cam0_take && dut.subsys.cam0_sof)
            frame_start(0, deser0.frame, dut.subsys.cam0_data);
        if (cam1_take && dut.subsys.cam1_sof)
            frame_start(1, deser1.frame, dut.subsys.cam1_data);
    end

    // Lists, read from the SDRAM a while after the table finishes them so
    // that the last write has certainly left the bridge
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

    integer lists = 0;
    real    lost_latency_us = -1.0;

    task list_done;
        input        camera;
        input [15:0] frame;
        input [1:0]  slot;
        input [11:0] count;
        input [3:0]  flags;
        begin
            $display("EVT %0d %0d %0d %0d %0d", epoch, camera, frame, slot, $time / 1000);
            lists = lists + 1;
            // The flush of a lost camera must finish within one frame time
            if (flags[0] && camera == lost_camera && lost_latency_us < 0) begin
                lost_latency_us = ($realtime - fault_time) / 1000.0;
                if ($realtime - fault_time > FRAME_NS)
                    fail($sformatf("camera %0d's link-loss list came %.1f us after the fault, one frame is %.1f us",
                                   camera, lost_latency_us, FRAME_NS / 1000.0));
            end
            fork
                dump_list(camera, frame, slot, count, flags, epoch);
            join_none
        end
    endtask

    always @(posedge dut.clk_core) begin
        if (dut.subsys.list_event[0])
            list_done(1'b0, dut.subsys.list_event_frame[15:0], dut.subsys.list_event_slot[1:0],
                      dut.subsys.list_event_count[11:0], dut.subsys.list_event_flags[3:0]);
        if (dut.subsys.list_event[1])
            list_done(1'b1, dut.subsys.list_event_frame[31:16], dut.subsys.list_event_slot[3:2],
                      dut.subsys.list_event_count[23:12], dut.subsys.list_event_flags[7:4]);
    end

    // Reader actions on the list ring, in log order with the events so that
    // the check can replay them into the model
    always @(posedge dut.clk_core)
        if (dut.subsys.apb_psel && dut.subsys.apb_penable && dut.subsys.apb_pready &&
            dut.subsys.pclk_en && dut.subsys.apb_pwrite &&
            (dut.subsys.apb_paddr[6:0] == 7'h18 || dut.subsys.apb_paddr[6:0] == 7'h1C) &&
            dut.subsys.apb_paddr[11:8] == 4'h1)
            $display("APB %0d %0d %s %0d", epoch, dut.subsys.apb_paddr[7],
                     dut.subsys.apb_paddr[2] ? "ack" : dut.subsys.apb_pwdata[4] ? "lock" : "unlock",
                     dut.subsys.apb_pwdata[1:0]);

    // Link state changes on the core side, with the stream position, where
    // the host resynchronises
    reg link_seen = 1'b0;

    always @(posedge dut.clk_core)
        if (dut.usb_link_up != link_seen) begin
            link_seen = dut.usb_link_up;
            $display("LINK %0d %0d %0d", link_seen, written, $time / 1000);
        end

    // Refreshes that wait behind a command in progress
    integer refresh_collisions = 0;
    reg     refresh_waiting = 1'b0;

    always @(posedge dut.clk_sdram) begin
        if (dut.sdram.ctrl.refresh_due && dut.sdram.ctrl.cur_valid && !refresh_waiting)
            refresh_collisions = refresh_collisions + 1;
        refresh_waiting = dut.sdram.ctrl.refresh_due && dut.sdram.ctrl.cur_valid;
    end

    // End after the chosen number of frames and the last tail, then the
    // host's stream
    integer k;
    integer line;
    reg [15:0] chunk [0:15];

    initial begin
        wait (deser0.frame == frames);
        #2000000;
        host_active = 1'b0;

        // Let the host take whatever is still on its way up
        begin : drain
            integer quiet_written, wait_us;
            for (wait_us = 0; wait_us < 3000; wait_us = wait_us + 50) begin
                quiet_written = written;
                #50000;
                if (written == quiet_written && usb_board.fx2.committed == 0)
                    disable drain;
            end
            fail("the USB stream did not go quiet within 3 ms of the last register read");
        end
        if (rejoin_frame[0] >= 0 || rejoin_frame[1] >= 0)
            fail($sformatf("a camera never rejoined (expected frames %0d and %0d)", rejoin_frame[0],
                           rejoin_frame[1]));
        if (lost_camera >= 0 && lost_latency_us < 0)
            fail($sformatf("camera %0d gave no link-loss list", lost_camera));
        if (release_word >= 0 && (release_read_edges < 0 || !release_word_read))
            fail("the register read that waited for the release never left EP2");
        if (release_read_edges > RELEASE_READ_EDGES)
            fail($sformatf("the first host word after the release left EP2 after %0d IFCLK edges, more than %0d",
                           release_read_edges, RELEASE_READ_EDGES));
        if (fault == "sdram" && (first_read_done < 0 || first_write_done < 0))
            fail("the first read or write after the release was never answered");
        if (fault == "core" && first_write_done < 0)
            fail("the first write after the release was never answered");
        $display("STAT lists %0d sof %0d %0d refresh_collisions %0d", lists, sof_count[0], sof_count[1],
                 refresh_collisions);
        $display("STAT first transfer after release (core cycles): aw %0d ar %0d cam0 %0d cam1 %0d",
                 first_aw, first_ar, first_cam0, first_cam1);
        $display("STAT first read and write after release answered (core cycles): read %0d write %0d",
                 first_read_done, first_write_done);
        $display("STAT first host word after the release left EP2 after %0d IFCLK edges", release_read_edges);
        $display("STAT upstream words dropped while the USB domain was in reset %0d", dropped_up);
        $display("STAT link-loss list %.1f us after the fault (one frame %.1f us)", lost_latency_us,
                 FRAME_NS / 1000.0);
        $display("STAT beats taken before the first frame start after reset: cam0 %0d cam1 %0d",
                 orphan_beats[0], orphan_beats[1]);
        $display("STAT sdram words written %0d", sdram_board.sdram.words_written);
        $display("STAT memory path read beats %0d checked %0d wrong %0d wrong_frame %0d", read_beats, read_checked,
                 read_errors, slot_errors);
        $display("STAT camera beats wrong %0d", pixel_errors);
        $display("STAT read latency (core cycles, address taken to first beat) min %0d mean %0d max %0d, arready %0d %% of offered cycles",
                 latency_min, latency_count ? latency_sum / latency_count : 0, latency_max,
                 ar_offered ? 100 * ar_taken / ar_offered : 0);
        $display("STAT host commands %0d words %0d bridge packets %0d bridge errors %0d", tag - 1, usb_board.fx2.rx_count,
                 usb_board.fx2.packets, usb_board.fx2.errors);
        if (usb_board.fx2.rx_count >= 262144)
            fail("the host's receive buffer is full");
        $display("RX %0d", usb_board.fx2.rx_count);
        for (line = 0; line < usb_board.fx2.rx_count; line = line + 16) begin
            for (k = 0; k < 16; k = k + 1)
                chunk[k] = line + k < usb_board.fx2.rx_count ? usb_board.fx2.rx[line + k] : 16'h0000;
            $display("R %04x %04x %04x %04x %04x %04x %04x %04x %04x %04x %04x %04x %04x %04x %04x %04x",
                     chunk[0], chunk[1], chunk[2], chunk[3], chunk[4], chunk[5], chunk[6], chunk[7],
                     chunk[8], chunk[9], chunk[10], chunk[11], chunk[12], chunk[13], chunk[14], chunk[15]);
        end
        usb_board.timing_report;
        if (errors == 0 && usb_board.fx2.errors == 0 && usb_board.fights == 0 && usb_board.timing_errors == 0)
            $display("END");
        else
            $display("FAIL (%0d bench errors, %0d bridge errors, %0d FD fights, %0d pin timing errors)", errors,
                     usb_board.fx2.errors, usb_board.fights, usb_board.timing_errors);
        $finish;
    end

endmodule
