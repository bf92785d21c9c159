// Top-level bench: trk_top with the deserializer and SDRAM models
// Every list is read from the SDRAM model when its event is raised and
// logged with the image that each frame start carried. top_check.py then runs
// the model over the same events and compares the lists bit for bit.
`timescale 1ns / 1ps

module top_tb;

    parameter FRAME_W    = 1280;
    parameter FRAME_H    = 96;
    parameter MAX_TRACKS = 1024;
    parameter V_TOTAL    = FRAME_H + 30;
    parameter IMAGES     = 8;

    localparam PIXELS = FRAME_W * FRAME_H;
    localparam H_FIRST = 260;
    localparam V_FIRST = 25;

    // Board clocks and reset
    reg osc = 1'b0;
    reg ifclk = 1'b0;
    reg rst_btn_n = 1'b0;

    always #20 osc = ~osc;
    always #10.417 ifclk = ~ifclk;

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
    tri1 [15:0] usb_fd;
    wire        usb_slrd_n, usb_slwr_n, usb_sloe_n, usb_fifoadr1, usb_pktend_n;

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

    // Device under test. The USB host sends no command (EP2 empty) and always
    // has room (EP6 never full), so the list reader streams and acknowledges
    // every list it is given.
    trk_top #(.FRAME_W(FRAME_W), .FRAME_H(FRAME_H), .MAX_TRACKS(MAX_TRACKS)) dut (
        .osc_25m (osc), .rst_btn_n (rst_btn_n), .led (led), .trig_in (1'b0), .trig_out (trig_out),
        .cam0_pclk (pclk0), .cam0_d (cam0_d), .cam0_hs (hs0), .cam0_vs (vs0), .cam0_lock (lock0),
        .cam0_pdb (cam0_pdb), .cam0_scl (cam0_scl), .cam0_sda (cam0_sda),
        .cam1_pclk (pclk1), .cam1_d (cam1_d), .cam1_hs (hs1), .cam1_vs (vs1), .cam1_lock (lock1),
        .cam1_pdb (cam1_pdb), .cam1_scl (cam1_scl), .cam1_sda (cam1_sda),
        .sdram_clk (sdram_clk), .sdram_a (sdram_a), .sdram_ba (sdram_ba),
        .sdram_ras_n (sdram_ras_n), .sdram_cas_n (sdram_cas_n), .sdram_we_n (sdram_we_n),
        .sdram_dq (sdram_dq),
        .usb_ifclk (ifclk), .usb_fd (usb_fd), .usb_slrd_n (usb_slrd_n), .usb_slwr_n (usb_slwr_n),
        .usb_sloe_n (usb_sloe_n), .usb_fifoadr1 (usb_fifoadr1), .usb_pktend_n (usb_pktend_n),
        .usb_flagb (1'b0), .usb_flagc (1'b1)
    );

    // SDRAM on the board bus, with the pin and board delays that the memory
    // controller's read latency counts on. The figures are the middle of the
    // assumed ranges in the memory controller document: 3.9 ns from an
    // output register to the SDRAM (clock, commands and write data alike) and
    // 6.15 ns from the SDRAM's clock edge to read data at our pins (tAC of
    // 5.5 ns at CL 3 plus the trace). Without them the words come back one
    // period early.
    localparam real OUT_NS = 3.9;
    localparam real IN_NS = 6.15;

    wire        sdram_clk_board, ras_board, cas_board, we_board, fpga_driving_board;
    wire [11:0] a_board;
    wire [1:0]  ba_board;
    wire [31:0] dq_board;
    wire [31:0] sdram_out;
    wire        sdram_driving;
    wire        fpga_driving = !dut.sdram_io.data[0].off_q;
    wire [31:0] sdram_out_pin;
    wire        sdram_driving_pin;

    assign #(OUT_NS) sdram_clk_board = sdram_clk;
    assign #(OUT_NS) a_board = sdram_a;
    assign #(OUT_NS) ba_board = sdram_ba;
    assign #(OUT_NS) ras_board = sdram_ras_n;
    assign #(OUT_NS) cas_board = sdram_cas_n;
    assign #(OUT_NS) we_board = sdram_we_n;
    assign #(OUT_NS) dq_board = sdram_dq;
    assign #(OUT_NS) fpga_driving_board = fpga_driving;
    assign #(IN_NS) sdram_out_pin = sdram_out;
    assign #(IN_NS) sdram_driving_pin = sdram_driving;
    assign sdram_dq = sdram_driving_pin ? sdram_out_pin : 32'hzzzzzzzz;

    sdram_model sdram (
        .clk (sdram_clk_board), .a (a_board), .ba (ba_board),
        .ras_n (ras_board), .cas_n (cas_board), .we_n (we_board),
        .dq_in (dq_board), .dq_in_driven (fpga_driving_board),
        .controller_reset (!dut.rst_sdram_n),
        .dq_out (sdram_out), .dq_driving (sdram_driving)
    );

    // Scenario
    string  dir;
    string  fault;
    integer frames, fault_frame, fault_ns;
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

    // Faults, in the middle of the chosen frame's active lines
    integer epoch = 0;
    reg in_reset_core = 1'b0;
    reg in_reset_sdram = 1'b0;
    reg in_reset_pix0 = 1'b0;
    realtime release_time = 0;

    initial begin
        wait (deser0.frame == fault_frame && deser0.v == V_FIRST + FRAME_H / 2);
        if (fault == "lock") begin
            $display("FAULT lock camera 1 for 5 us at %0t", $time);
            deser1.drop_lock(5000.0);
        end else if (fault == "pix0") begin
            $display("FAULT pixel-domain reset of camera 0 for %0d ns at %0t", fault_ns, $time);
            in_reset_pix0 = 1'b1;
            force dut.rst_pix0_n = 1'b0;
            #(fault_ns);
            @(posedge pclk0);
            #0.5;
            release dut.rst_pix0_n;
            in_reset_pix0 = 1'b0;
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
            $display("FAULT core-domain reset for %0d ns at %0t", fault_ns, $time);
            epoch = epoch + 1;
            in_reset_core = 1'b1;
            force dut.rst_core_n = 1'b0;
            #(fault_ns);
            @(posedge dut.clk_core);
            #0.5;
            release dut.rst_core_n;
            in_reset_core = 1'b0;
            release_time = $realtime;
        end
    end

    // Ports that face a domain in reset take nothing
    wire cam0_take = dut.subsys.cam0_valid && dut.subsys.cam0_ready;
    wire cam1_take = dut.subsys.cam1_valid && dut.subsys.cam1_ready;
    wire aw_take = dut.subsys.mem_awvalid && dut.subsys.mem_awready;
    wire ar_take = dut.subsys.mem_arvalid && dut.subsys.mem_arready;
    integer first_cam0 = -1, first_aw = -1, first_ar = -1, first_cam1 = -1;
    integer core_cycle = 0;
    integer release_cycle = -1;
    reg     released = 1'b0;

    always @(posedge dut.clk_core) begin
        core_cycle = core_cycle + 1;
        if (in_reset_core && (cam0_take || cam1_take || aw_take || ar_take))
            fail("a transfer was taken while the core domain is in reset");
        if (in_reset_sdram && (aw_take || ar_take))
            fail("the memory port took a request while the SDRAM domain is in reset");
        if (in_reset_pix0 && cam0_take)
            fail("camera 0 delivered a beat while its pixel domain is in reset");
        if (release_time > 0 && !released) begin
            released = 1'b1;
            release_cycle = core_cycle;
            $display("NOTE %0t: reset released, memory request pending %b, camera 0 beat pending %b",
                     $time, dut.subsys.mem_awvalid || dut.subsys.mem_arvalid, dut.subsys.cam0_valid);
        end
        if (released) begin
            if (first_aw < 0 && aw_take) first_aw = core_cycle - release_cycle;
            if (first_ar < 0 && ar_take) first_ar = core_cycle - release_cycle;
            if (first_cam0 < 0 && cam0_take) first_cam0 = core_cycle - release_cycle;
            if (first_cam1 < 0 && cam1_take) first_cam1 = core_cycle - release_cycle;
        end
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
            aw_head = 0; aw_tail = 0; w_beat = 0;
            ar_head = 0; ar_tail = 0; r_beat = 0;
        end else begin
            if (dut.subsys.mem_awvalid && dut.subsys.mem_awready) begin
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
            if (dut.subsys.mem_arvalid)
                ar_offered = ar_offered + 1;
            if (dut.subsys.mem_arvalid && dut.subsys.mem_arready) begin
                ar_taken = ar_taken + 1;
                ar_time[ar_tail % 64] = core_cycle;
                ar_queue[ar_tail % 64] = dut.subsys.mem_araddr[23:3];
                ar_length[ar_tail % 64] = dut.subsys.mem_arlen;
                ar_tail = ar_tail + 1;
            end
            if (dut.subsys.mem_rvalid && dut.subsys.mem_rready && ar_head != ar_tail) begin
                word = ar_queue[ar_head % 64] + r_beat;
                read_beats = read_beats + 1;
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

    always @(posedge dut.clk_core) begin
        if (cam0_take && dut.subsys.cam0_sof) begin
            image_index = deser0.frame % IMAGES;
            $display("SOF %0d 0 %0d %0d", epoch, image_index, sof_count[0]);
            sof_count[0] = sof_count[0] + 1;
            if (dut.subsys.cam0_data != {image0[image_index * PIXELS + 1], image0[image_index * PIXELS]})
                fail($sformatf("camera 0 first beat 0x%04x is not image %0d", dut.subsys.cam0_data, image_index));
        end
        if (cam1_take && dut.subsys.cam1_sof) begin
            image_index = deser1.frame % IMAGES;
            $display("SOF %0d 1 %0d %0d", epoch, image_index, sof_count[1]);
            sof_count[1] = sof_count[1] + 1;
            if (dut.subsys.cam1_data != {image1[image_index * PIXELS + 1], image1[image_index * PIXELS]})
                fail($sformatf("camera 1 first beat 0x%04x is not image %0d", dut.subsys.cam1_data, image_index));
        end
    end

    // Lists, read from the SDRAM a while after their event so that the last
    // write has certainly left the bridge
    function [63:0] sdram_word;
        input [23:0] address;
        reg [20:0] word;
        begin
            word = address[23:3];
            sdram_word = {sdram.memory[{word[8:7], word[20:9], word[6:0], 1'b1}],
                          sdram.memory[{word[8:7], word[20:9], word[6:0], 1'b0}]};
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

    // Reader actions on the list ring, whoever makes them, in log order with
    // the events so that the check can replay them into the model
    always @(posedge dut.clk_core)
        if (dut.subsys.apb_psel && dut.subsys.apb_penable && dut.subsys.apb_pready &&
            dut.subsys.pclk_en && dut.subsys.apb_pwrite &&
            (dut.subsys.apb_paddr[6:0] == 7'h18 || dut.subsys.apb_paddr[6:0] == 7'h1C) &&
            dut.subsys.apb_paddr[11:8] == 4'h1)
            $display("APB %0d %0d %s %0d", epoch, dut.subsys.apb_paddr[7],
                     dut.subsys.apb_paddr[2] ? "ack" : dut.subsys.apb_pwdata[4] ? "lock" : "unlock",
                     dut.subsys.apb_pwdata[1:0]);

    always @(posedge dut.clk_core)
        if (dut.subsys.evt_valid && dut.subsys.evt_ready) begin
            $display("EVT %0d %0d %0d %0d", epoch, dut.subsys.evt_camera, dut.subsys.evt_frame, dut.subsys.evt_slot);
            lists = lists + 1;
            fork
                dump_list(dut.subsys.evt_camera, dut.subsys.evt_frame, dut.subsys.evt_slot,
                          dut.subsys.evt_count, dut.subsys.evt_flags, epoch);
            join_none
        end

    // Refreshes that wait behind a command in progress
    integer refresh_collisions = 0;
    reg     refresh_waiting = 1'b0;

    always @(posedge dut.clk_sdram) begin
        if (dut.sdram.ctrl.refresh_due && dut.sdram.ctrl.cur_valid && !refresh_waiting)
            refresh_collisions = refresh_collisions + 1;
        refresh_waiting = dut.sdram.ctrl.refresh_due && dut.sdram.ctrl.cur_valid;
    end

    // End after the chosen number of frames and the last tail
    initial begin
        wait (deser0.frame == frames);
        #2000000;
        $display("STAT lists %0d sof %0d %0d refresh_collisions %0d", lists, sof_count[0], sof_count[1],
                 refresh_collisions);
        $display("STAT first transfer after release (core cycles): aw %0d ar %0d cam0 %0d cam1 %0d",
                 first_aw, first_ar, first_cam0, first_cam1);
        $display("STAT sdram words written %0d", sdram.words_written);
        $display("STAT memory path read beats %0d checked %0d wrong %0d wrong_frame %0d", read_beats, read_checked,
                 read_errors, slot_errors);
        $display("STAT camera beats wrong %0d", pixel_errors);
        $display("STAT read latency (core cycles, address taken to first beat) min %0d mean %0d max %0d, arready %0d %% of offered cycles",
                 latency_min, latency_count ? latency_sum / latency_count : 0, latency_max,
                 ar_offered ? 100 * ar_taken / ar_offered : 0);
        if (errors == 0)
            $display("END");
        else
            $display("FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
