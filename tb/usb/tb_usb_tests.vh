// Test sequence

    reg        status;
    reg [31:0] data;
    integer    mark;
    integer    baseline;
    integer    lost;
    integer    c;
    integer    k;
    integer    trigger_at;
    integer    room_mark;
    integer    waited;
    integer    long_stall_us;
    reg [71:0] trace_copy [0:2047];

    task expect_response;
        input [10:0] tag;
        input        want_status;
        input [31:0] want_data;
        input        check_data;
        begin
            wait_response(tag, 1000, status, data);
            if (status !== want_status || (check_data && data !== want_data)) begin
                $display("ERROR test: tag %0d gave status %0d data %h, expected %0d %h",
                         tag, status, data, want_status, want_data);
                errors = errors + 1;
            end
        end
    endtask

    // The subsystem restarts with an empty ring, and the host forgets the
    // old lists once it sees the link packet that follows the reset
    task bench_core_reset;
        begin
            ring_reset;
            event_count[0] = 0;
            event_count[1] = 0;
            evt_last = 1'b1;
            clear_at_link = 1;
        end
    endtask

    // Queued events drain at the readers' 20 MB/s, so wait for the reader
    // rather than for a fixed time, then give the host 20 us for the packets
    task wait_readers_idle;
        input integer timeout_us;
        begin
            waited = 0;
            while ((event_count[0] != 0 || event_count[1] != 0 || !evt_ready) && waited < timeout_us * 10) begin
                #100;
                waited = waited + 1;
            end
            if (event_count[0] != 0 || event_count[1] != 0 || !evt_ready) begin
                $display("ERROR test: readers still busy after %0d us at %0t", timeout_us, $time);
                errors = errors + 1;
            end
            #20000;
        end
    endtask

    task wait_up_fifo_full;
        input integer timeout_us;
        begin
            waited = 0;
            while (11'(dut.bridge.up_fifo.wr_ptr - dut.bridge.up_fifo.rd_ptr) < 11'd1024 && waited < timeout_us * 10) begin
                #100;
                waited = waited + 1;
            end
            if (waited >= timeout_us * 10) begin
                $display("ERROR test: the host stall did not fill the up FIFO within %0d us", timeout_us);
                errors = errors + 1;
            end
        end
    endtask

    initial begin
        if ($value$plusargs("seed=%d", seed)) begin
            host_gap_ns = 2000 + (seed % 4) * 700;
            $display("test: seed %0d, host packet every %0d ns", seed, host_gap_ns);
        end
        if ($test$plusargs("dump")) begin
            $dumpfile("tb_usb.vcd");
            $dumpvars(0, tb_usb);
        end

        // Commands wait in the bridge before either reset ends, so the first
        // cycles after the release find work
        #500;
        send_word({1'b1, 4'd0, 11'd1});
        send_read(1'b1, 12'h000, 11'd2);
        #1500;
        rst_core_raw = 1'b1;
        rst_usb_raw = 1'b1;
        m0_run = 1'b1;
        expect_response(11'd1, 1'b0, 32'h55534201, 1'b1);
        expect_response(11'd2, 1'b0, 32'h55534201, 1'b1);
        $display("test: first cycle after reset done at %0t", $time);

        // Registers
        send_write(1'b0, 12'h014, 32'hCAFE0001, 11'd3);
        expect_response(11'd3, 1'b0, 32'd0, 1'b0);
        send_read(1'b0, 12'h014, 11'd4);
        expect_response(11'd4, 1'b0, 32'hCAFE0001, 1'b1);
        send_read(1'b0, 12'h400, 11'd5);
        expect_response(11'd5, 1'b1, 32'd0, 1'b1);
        send_read(1'b0, 12'h180, 11'd6);
        expect_response(11'd6, 1'b0, 32'h1000 + (12'h180 >> 2), 1'b1);
        send_read(1'b1, 12'h040, 11'd7);
        expect_response(11'd7, 1'b1, 32'd0, 1'b1);
        send_word({1'b1, 4'd9, 11'd8});
        expect_response(11'd8, 1'b1, 32'd0, 1'b1);
        send_read(1'b0, 12'h1F0, 11'd9);
        expect_response(11'd9, 1'b1, 32'd0, 1'b1);
        $display("test: registers done at %0t", $time);

        // I2C: camera 0 at 100 kHz, camera 1 at 400 kHz with clock stretching
        send_i2c(1'b0, 1'b0, 7'h2C, 3'd3, 32'h00B2A110, 3'd0, 11'd10);
        expect_response(11'd10, 1'b0, 32'd0, 1'b0);
        send_i2c(1'b0, 1'b0, 7'h2C, 3'd1, 32'h00000010, 3'd2, 11'd11);
        expect_response(11'd11, 1'b0, 32'h0000B2A1, 1'b1);
        send_i2c(1'b1, 1'b1, 7'h3A, 3'd2, 32'h00007720, 3'd0, 11'd12);
        expect_response(11'd12, 1'b0, 32'd0, 1'b0);
        send_i2c(1'b1, 1'b1, 7'h3A, 3'd1, 32'h00000020, 3'd4, 11'd13);
        expect_response(11'd13, 1'b0, {8'h23 ^ 8'h5A, 8'h22 ^ 8'h5A, 8'h21 ^ 8'h5A, 8'h77}, 1'b1);
        send_i2c(1'b0, 1'b1, 7'h50, 3'd1, 32'h00000001, 3'd0, 11'd14);
        expect_response(11'd14, 1'b1, 32'd0, 1'b0);
        if (deser0.registers[8'h10] !== 8'hA1 || deser0.registers[8'h11] !== 8'hB2 || deser1.registers[8'h20] !== 8'h77) begin
            $display("ERROR test: I2C writes did not land in the slaves");
            errors = errors + 1;
        end
        $display("test: I2C done at %0t", $time);

        // Track lists at a steady rate, with register reads in between so that
        // the bridge turns around often while upstream words wait
        lists_on = 1'b1;
        for (k = 0; k < 60; k = k + 1) begin
            send_read(1'b0, 12'h014, 11'd700 + k[10:0]);
            #6000;
        end
        for (k = 0; k < 60; k = k + 1)
            expect_response(11'd700 + k[10:0], 1'b0, 32'hCAFE0001, 1'b1);
        #40000;

        // Eight host stalls, each held until the up FIFO is full, fill it at
        // many pointer positions. The reads after each one arrive while the
        // backlog is being written, so the bridge leaves for EP2 between
        // packets.
        for (k = 0; k < 8; k = k + 1) begin
            host_stall = 1'b1;
            mark = $time / 1000;
            wait_up_fifo_full(600);
            $display("test: host stall %0d filled the up FIFO in %0d us, write pointer %0d", k, $time / 1000 - mark,
                     dut.bridge.up_fifo.wr_ptr);
            #(k * 7000);
            host_stall = 1'b0;
            for (c = 0; c < 3; c = c + 1) begin
                #4000;
                send_read(1'b0, 12'h014, 11'd760 + 3 * k[10:0] + c[10:0]);
            end
            #30000;
        end
        for (k = 0; k < 24; k = k + 1)
            expect_response(11'd760 + k[10:0], 1'b0, 32'hCAFE0001, 1'b1);

        // Steady state, the baseline for the subsystem stand-in's work
        mark = m0_done;
        #400000;
        baseline = m0_done - mark;
        $display("test: lists written %0d/%0d received %0d/%0d, master 0 did %0d bursts in 400 us",
                 lists_written[0], lists_written[1], lists_received[0], lists_received[1], baseline);
        if (lists_received[0] < 5 || lists_received[1] < 5) begin
            $display("ERROR test: lists are not flowing");
            errors = errors + 1;
        end

        // A list read that ends with an error response is still sent
        read_error_next = 1'b1;
        #100000;
        send_read(1'b1, 12'h008, 11'd15);
        wait_response(11'd15, 200, status, data);
        if (read_error_next || data[31:24] == 0) begin
            $display("ERROR test: no list read took the injected error (USB_ERRORS %h)", data);
            errors = errors + 1;
        end

        // Host stall: 100 ms is six frame times, scaled here to 800 us, 20
        // list periods. The up path takes about 15 lists before the paced
        // reader stops, and the ring of four must overrun after that.
        long_stall_us = 800;
        mark = m0_done;
        host_stall = 1'b1;
        #(long_stall_us * 1000);
        host_stall = 1'b0;
        if ((m0_done - mark) * 400 * 10 < baseline * long_stall_us * 8) begin
            $display("ERROR test: master 0 slowed down during the host stall (%0d bursts)", m0_done - mark);
            errors = errors + 1;
        end
        #400000;
        $display("test: after the host stall, ring drops %0d/%0d, reported %0d/%0d",
                 drops_total[0], drops_total[1], drops_reported[0], drops_reported[1]);
        if (drops_total[0] == 0 || drops_reported[0] == 0 || drops_reported[1] == 0) begin
            $display("ERROR test: the stall dropped no list or no drop was reported");
            errors = errors + 1;
        end

        // Stale event: the reader is held in the middle of a long list while
        // the ring reuses the slots of the events queued behind it. The stall
        // lasts until the list has filled the up path and the reader's
        // buffer, so that the buffer-room rule holds the reader back.
        lists_on = 1'b0;
        wait_readers_idle(1000);
        send_read(1'b1, 12'h008, 11'd16);
        wait_response(11'd16, 200, status, data);
        mark = data[15:8];
        room_mark = room_wait_cycles;
        host_stall = 1'b1;
        write_list(0, 1200);
        #30000;
        for (k = 0; k < 6; k = k + 1) begin
            write_list(0, 5);
            #2000;
        end
        waited = 0;
        while (room_wait_cycles < room_mark + 1000 && waited < 8000) begin
            #100;
            waited = waited + 1;
        end
        host_stall = 1'b0;
        if (room_wait_cycles < room_mark + 1000) begin
            $display("ERROR test: the stall never held the reader on buffer room (%0d cycles)",
                     room_wait_cycles - room_mark);
            errors = errors + 1;
        end
        wait_readers_idle(1000);
        send_read(1'b1, 12'h008, 11'd17);
        wait_response(11'd17, 200, status, data);
        $display("test: stale events %0d before, %0d after", mark, data[15:8]);
        if (data[15:8] <= mark) begin
            $display("ERROR test: no stale event, so the stale path did not run");
            errors = errors + 1;
        end

        // A lock that lands on a slot being written: camera 0's long list
        // holds the reader while camera 1 fills its ring, and the next list
        // of camera 1 takes the slot of the oldest queued event and is still
        // being written when the reader gets to that event
        wait_readers_idle(1000);
        send_read(1'b1, 12'h008, 11'd18);
        wait_response(11'd18, 200, status, data);
        mark = data[15:8];
        host_stall = 1'b1;
        write_list(0, 600);
        #30000;
        for (k = 0; k < 4; k = k + 1) begin
            write_list(1, 5);
            #2000;
        end
        fork
            write_list_timed(1, 5, 400000);
            begin
                #20000;
                host_stall = 1'b0;
            end
        join
        #200000;
        send_read(1'b1, 12'h008, 11'd19);
        wait_response(11'd19, 200, status, data);
        $display("test: lock on a slot being written, stale events %0d before, %0d after", mark, data[15:8]);
        if (data[15:8] <= mark) begin
            $display("ERROR test: the lock on a slot being written was not caught");
            errors = errors + 1;
        end
        lists_on = 1'b1;

        // IFCLK stopped for 200 us
        mark = m0_done;
        ifclk_run = 1'b0;
        link_event;
        #20000;
        if (link_up) begin
            $display("ERROR test: link still up 20 us after IFCLK stopped");
            errors = errors + 1;
        end
        #180000;
        if ((m0_done - mark) * 10 < baseline * 5 * 8 / 10) begin
            $display("ERROR test: master 0 slowed down while IFCLK was stopped (%0d bursts)", m0_done - mark);
            errors = errors + 1;
        end
        mark = lists_received[0] + lists_received[1];
        ifclk_run = 1'b1;
        #20000;
        if (!link_up) begin
            $display("ERROR test: link not back 20 us after IFCLK restarted");
            errors = errors + 1;
        end
        send_word({1'b1, 4'd0, 11'd20});
        expect_response(11'd20, 1'b0, 32'h55534201, 1'b1);
        #300000;
        if (lists_received[0] + lists_received[1] - mark < 6) begin
            $display("ERROR test: lists did not resume after IFCLK restarted");
            errors = errors + 1;
        end
        $display("test: IFCLK stop done at %0t, lists received %0d/%0d", $time, lists_received[0], lists_received[1]);

        // USB-domain reset in the middle of a register write
        lists_on = 1'b0;
        #200000;
        send_write(1'b0, 12'h018, 32'h00001111, 11'd30);
        expect_response(11'd30, 1'b0, 32'd0, 1'b0);
        send_word({1'b1, 4'd2, 11'd31});
        send_word({1'b0, 1'b0, 2'b00, 12'h018});
        send_word({1'b0, 15'h2222});
        wait (fx2.out_head == fx2.out_tail);
        #1000;
        rst_usb_raw = 1'b0;
        link_event;
        send_word({1'b0, 15'd0});
        send_word({1'b0, 15'd0});
        send_word({1'b1, 4'd0, 11'd32});
        send_read(1'b0, 12'h018, 11'd33);
        send_read(1'b1, 12'h008, 11'd34);
        #2000;
        rst_usb_raw = 1'b1;
        expect_response(11'd32, 1'b0, 32'h55534201, 1'b1);
        expect_response(11'd33, 1'b0, 32'h00001111, 1'b1);
        wait_response(11'd34, 200, status, data);
        #20000;
        if (response_seen[31] != 0 || apb_writes[12'h018 >> 2] != 1) begin
            $display("ERROR test: the cut command ran (response %0d, writes %0d)", response_seen[31],
                     apb_writes[12'h018 >> 2]);
            errors = errors + 1;
        end
        if (data[7:0] < 2) begin
            $display("ERROR test: %0d framing errors counted, expected at least 2", data[7:0]);
            errors = errors + 1;
        end
        $display("test: USB reset mid-command done at %0t", $time);

        // Core reset in mid-traffic, with a command waiting at the release
        lists_on = 1'b1;
        #150000;
        rst_core_raw = 1'b0;
        link_event;
        #1000;
        bench_core_reset;
        send_word({1'b1, 4'd0, 11'd40});
        #1000;
        rst_core_raw = 1'b1;
        expect_response(11'd40, 1'b0, 32'h55534201, 1'b1);
        mark = lists_received[0] + lists_received[1];
        #300000;
        if (lists_received[0] + lists_received[1] - mark < 6) begin
            $display("ERROR test: lists did not resume after the core reset");
            errors = errors + 1;
        end
        $display("test: core reset done at %0t", $time);

        // Preview of camera 0, one frame whole and one cut short by the next
        lists_on = 1'b0;
        wait_readers_idle(1000);
        send_write(1'b1, 12'h004, 32'h7, 11'd50);
        expect_response(11'd50, 1'b0, 32'd0, 1'b0);
        write_list(0, 10);
        wait (preview_complete == 1 || $time > 40000000);
        mark = preview_lines;
        write_list(0, 3);
        wait (preview_lines >= mark + 8 || $time > 40000000);
        write_list(0, 3);
        wait (preview_complete == 2 || $time > 40000000);
        #20000;
        if (preview_complete != 2 || preview_aborted != 1 || preview_ends != 3) begin
            $display("ERROR test: previews complete %0d aborted %0d ends %0d", preview_complete,
                     preview_aborted, preview_ends);
            errors = errors + 1;
        end

        // Two events back to back: the first frame is cut before its first line
        write_list(0, 3);
        write_list(0, 3);
        wait (preview_complete == 3 || $time > 40000000);
        #20000;
        if (preview_complete != 3 || preview_aborted != 2 || preview_ends != 5 || preview_empty_cuts != 1) begin
            $display("ERROR test: previews complete %0d aborted %0d ends %0d cut before a line %0d",
                     preview_complete, preview_aborted, preview_ends, preview_empty_cuts);
            errors = errors + 1;
        end
        // Three events back to back: the end packet of the first cut frame
        // must go out before the third event cuts the second
        write_list(0, 3);
        write_list(0, 3);
        write_list(0, 3);
        wait (preview_complete == 4 || $time > 60000000);
        #20000;
        if (preview_complete != 4 || preview_aborted != 4 || preview_ends != 8 || preview_empty_cuts != 3) begin
            $display("ERROR test: three events: previews complete %0d aborted %0d ends %0d cut before a line %0d",
                     preview_complete, preview_aborted, preview_ends, preview_empty_cuts);
            errors = errors + 1;
        end
        send_write(1'b1, 12'h004, 32'h3, 11'd51);
        expect_response(11'd51, 1'b0, 32'd0, 1'b0);
        $display("test: preview done at %0t, %0d lines", $time, preview_lines);

        // Trace around a trigger 3,000 probe words ahead, 100 words of pre-trigger
        trigger_at = probe_count + 3000;
        send_write(1'b1, 12'h018, trigger_at, 11'd60);
        send_write(1'b1, 12'h024, 32'hFFFFFFFF, 11'd61);
        send_write(1'b1, 12'h028, 32'h0, 11'd62);
        send_write(1'b1, 12'h02C, 32'h0, 11'd63);
        send_write(1'b1, 12'h010, (32'd100 << 16) | 32'd1, 11'd64);
        expect_response(11'd64, 1'b0, 32'd0, 1'b0);
        data = 0;
        k = 65;
        while (!data[2] && k < 200) begin
            #20000;
            send_read(1'b1, 12'h014, k[10:0]);
            wait_response(k[10:0], 200, status, data);
            k = k + 1;
        end
        if (!data[2] || !trig_out) begin
            $display("ERROR test: trace not done (status %h) or trig_out low", data);
            errors = errors + 1;
        end
        send_word({1'b1, 4'd4, 11'd300});
        send_word({1'b0, 4'd0, 11'd0});
        send_word({1'b0, 3'd0, 12'd2048});
        wait_response(11'd300, 400, status, data);
        if (trace_entries != 2048 || trace_buffer[100] !== {8'hC3, 32'd0, trigger_at[31:0]}) begin
            $display("ERROR test: trace of %0d entries, entry 100 is %h, trigger word %h", trace_entries,
                     trace_buffer[100], trigger_at);
            errors = errors + 1;
        end
        for (k = 0; k < 2047; k = k + 1)
            if (trace_buffer[k + 1] !== trace_buffer[k] + 1) begin
                $display("ERROR test: trace entry %0d is %h after %h", k + 1, trace_buffer[k + 1], trace_buffer[k]);
                errors = errors + 1;
                k = 2047;
            end
        // The same window again, read out in part
        for (k = 0; k < 2048; k = k + 1)
            trace_copy[k] = trace_buffer[k];
        send_word({1'b1, 4'd4, 11'd301});
        send_word({1'b0, 4'd0, 11'd1000});
        send_word({1'b0, 3'd0, 12'd100});
        wait_response(11'd301, 400, status, data);
        for (k = 0; k < 100; k = k + 1)
            if (trace_buffer[k] !== trace_copy[1000 + k]) begin
                $display("ERROR test: partial trace entry %0d is %h, expected %h", k, trace_buffer[k], trace_copy[1000 + k]);
                errors = errors + 1;
                k = 100;
            end
        $display("test: trace done at %0t", $time);

        // External trigger: the compare can never match, 10 words of pre-trigger
        send_write(1'b1, 12'h018, 32'h0, 11'd302);
        send_write(1'b1, 12'h020, 32'h0, 11'd303);
        send_write(1'b1, 12'h02C, 32'hFF, 11'd304);
        send_write(1'b1, 12'h010, (32'd10 << 16) | 32'h11, 11'd305);
        expect_response(11'd305, 1'b0, 32'd0, 1'b0);
        if (trig_out) begin
            $display("ERROR test: trig_out still high after arming");
            errors = errors + 1;
        end
        #5000;
        @(posedge clk);
        trig_in = 1'b1;
        trigger_at = probe_count;
        #200;
        trig_in = 1'b0;
        data = 0;
        k = 310;
        while (!data[2] && k < 400) begin
            #20000;
            send_read(1'b1, 12'h014, k[10:0]);
            wait_response(k[10:0], 200, status, data);
            k = k + 1;
        end
        send_word({1'b1, 4'd4, 11'd500});
        send_word({1'b0, 4'd0, 11'd0});
        send_word({1'b0, 3'd0, 12'd16});
        wait_response(11'd500, 400, status, data);
        if (trace_entries != 16 || trace_buffer[10][63:0] < trigger_at || trace_buffer[10][63:0] > trigger_at + 8 ||
            trace_buffer[11] !== trace_buffer[10] + 1 || !trig_out) begin
            $display("ERROR test: external trigger at probe word %0d gave entry 10 = %0d (%0d entries)", trigger_at,
                     trace_buffer[10][63:0], trace_entries);
            errors = errors + 1;
        end
        $display("test: external trigger done at %0t, probe word %0d, trigger entry %0d", $time, trigger_at,
                 trace_buffer[10][63:0]);

        // Accounting
        #50000;
        // Shell counters: stale events from the stall, the injected read error
        send_read(1'b1, 12'h008, 11'd600);
        wait_response(11'd600, 200, status, data);
        $display("shell: framing errors %0d, stale events %0d, previews cut %0d, read errors %0d",
                 data[7:0], data[15:8], data[23:16], data[31:24]);
        if (data[23:16] != 4) begin
            $display("ERROR test: USB_ERRORS %h, expected four previews cut short", data);
            errors = errors + 1;
        end

        // Every list is received, dropped by the ring, lost with the ring at
        // the core reset, still waiting in the ring, or in flight at one of
        // the two link events that happen while lists flow
        for (c = 0; c < 2; c = c + 1) begin
            k = 0;
            for (r = 0; r < 4; r = r + 1)
                if (slot_state[4*c+r] != 0 && !received[1024*c + slot_frame[4*c+r] % 1024])
                    k = k + 1;
            lost = lists_written[c] - lists_received[c] - drops_total[c] - lost_at_reset[c] - k;
            $display("camera %0d: lists written %0d, received %0d, dropped by the ring %0d, lost at the core reset %0d, waiting %0d, lost in flight %0d",
                     c, lists_written[c], lists_received[c], drops_total[c], lost_at_reset[c], k, lost);
            if (lost < 0 || lost > 2) begin
                $display("ERROR test: %0d lists of camera %0d unaccounted", lost, c);
                errors = errors + 1;
            end
        end
        // Preview frame N has lines out when event N+1 cuts it, and event
        // N+2 is offered while the reader is still on N+1's list, so N's end
        // packet is due when N+2 could be taken. N must still get its end
        // packet with status 1, before N+1's and N+2's. N+2 is written only
        // once N+1 is taken, because its level 1 goes to N's frame slot and
        // no line of N may be read after that.
        lists_on = 1'b0;
        wait_readers_idle(1000);
        for (k = 0; k < 64; k = k + 1)
            preview_end_seen[k] = 1'b0;
        send_write(1'b1, 12'h004, 32'h7, 11'd52);
        expect_response(11'd52, 1'b0, 32'd0, 1'b0);
        mark = frame_number[0];
        write_list(0, 10);
        wait ((preview_frame_seen == mark && preview_line_next >= 4) || $time > 80000000);
        watch_frame = mark + 2;
        write_list(0, 3);
        wait (watch_taken != 0 || $time > 80000000);
        write_list(0, 3);
        wait (preview_end_seen[(mark + 2) % 64] || $time > 80000000);
        #20000;
        $display("test: preview cut with an event waiting: frame %0d, frame %0d taken at %0t, frame %0d offered at %0t, acknowledgement at %0t",
                 mark, mark + 1, watch_taken, mark + 2, watch_offered, watch_ack);
        if (!(watch_taken != 0 && watch_taken < watch_offered && watch_offered < watch_ack)) begin
            $display("ERROR test: frame %0d was not offered while the reader held frame %0d's list", mark + 2, mark + 1);
            errors = errors + 1;
        end
        if (!preview_end_seen[mark % 64] || !preview_end_status[mark % 64] || preview_end_lines[mark % 64] < 4) begin
            $display("ERROR test: frame %0d, cut after %0d lines, has no end packet with status 1 (seen %0d status %0d)",
                     mark, preview_end_lines[mark % 64], preview_end_seen[mark % 64], preview_end_status[mark % 64]);
            errors = errors + 1;
        end
        if (!preview_end_seen[(mark + 1) % 64] || !preview_end_status[(mark + 1) % 64] ||
            !preview_end_seen[(mark + 2) % 64] || preview_end_status[(mark + 2) % 64] ||
            preview_end_lines[(mark + 2) % 64] != LEVEL1_H ||
            preview_end_order[(mark + 1) % 64] != preview_end_order[mark % 64] + 1 ||
            preview_end_order[(mark + 2) % 64] != preview_end_order[mark % 64] + 2) begin
            $display("ERROR test: end packets of frames %0d and %0d missing, out of order or with the wrong status",
                     mark + 1, mark + 2);
            for (k = 0; k < 3; k = k + 1)
                $display("    frame %0d: end seen %0d status %0d after %0d lines, end packet %0d", mark + k,
                         preview_end_seen[(mark + k) % 64], preview_end_status[(mark + k) % 64],
                         preview_end_lines[(mark + k) % 64], preview_end_order[(mark + k) % 64]);
            errors = errors + 1;
        end
        send_write(1'b1, 12'h004, 32'h3, 11'd53);
        expect_response(11'd53, 1'b0, 32'd0, 1'b0);

        report_pacing;
        $display("master 0: %0d bursts, longest handshake wait %0d cycles", m0_done, m0_wait_max);
        if (m0_wait_max > 64) begin
            $display("ERROR test: master 0 waited %0d cycles for a handshake", m0_wait_max);
            errors = errors + 1;
        end
        $display("bridge: %0d packets to the host, %0d zero-length, %0d packets parsed, %0d words skipped on resync",
                 fx2.packets, fx2.zero_packets, packets_seen, skipped_words);

        if (errors == 0 && fx2.errors == 0)
            $display("RESULT: PASS");
        else
            $display("RESULT: FAIL (%0d bench errors, %0d bridge errors)", errors, fx2.errors);
        $finish;
    end

    initial begin
        #20000000;
        $display("ERROR test: timeout");
        $display("RESULT: FAIL (timeout)");
        $finish;
    end
