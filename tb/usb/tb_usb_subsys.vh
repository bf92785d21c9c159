// Subsystem stand-in: APB registers, list ring, events and level-1 images

    // Ring of four list slots per camera
    integer slot_state [0:7];
    integer slot_frame [0:7];
    integer lock_valid [0:1];
    integer lock_slot [0:1];
    integer previous_slot [0:1];
    integer frame_number [0:1];
    integer drops_since [0:1];
    integer drops_total [0:1];
    integer lists_written [0:1];
    integer expected_count [0:2047];
    integer expected_drops [0:2047];
    integer received [0:2047];
    integer acks [0:1];
    integer locks [0:1];

    integer lost_at_reset [0:1];

    // APB slave, ready from the first cycle after reset
    reg  [31:0] apb_regs [0:127];
    reg         apb_ready_q;
    integer     apb_writes [0:127];
    reg         apb_setup_seen;
    integer     r;

    always @(posedge clk or negedge rst_core_n)
        if (!rst_core_n)
            apb_ready_q <= 1'b0;
        else
            apb_ready_q <= 1'b1;

    // Address 0x1F0 never answers, for the master's timeout
    assign apb_pready = apb_ready_q && !(apb_psel && apb_paddr == 12'h1F0);
    wire apb_mapped = apb_paddr < 12'h200 && apb_paddr[1:0] == 2'b00;
    assign apb_pslverr = apb_psel && apb_penable && !apb_mapped;

    // LIST_STATE: 3 being written, 2 locked, 1 full, 0 free
    function [31:0] list_state_word;
        input integer camera;
        integer s;
        begin
            list_state_word = 32'd0;
            for (s = 0; s < 4; s = s + 1)
                list_state_word[2*s +: 2] = slot_state[4*camera+s] == 3 ? 2'd3 :
                                            (lock_valid[camera] && lock_slot[camera] == s) ? 2'd2 :
                                            slot_state[4*camera+s] == 1 ? 2'd1 : 2'd0;
        end
    endfunction

    always @(apb_psel or apb_paddr or apb_mapped or apb_penable or pclk_en)
        apb_prdata = !(apb_psel && apb_mapped) ? 32'd0 :
                     (apb_paddr[11:8] == 4'h1 && apb_paddr[6:0] == 7'h14) ? list_state_word(apb_paddr[7]) :
                     apb_regs[apb_paddr[8:2]];

    task ring_reset;
        integer c;
        integer s;
        begin
            for (c = 0; c < 2; c = c + 1) begin
                for (s = 0; s < 4; s = s + 1) begin
                    if (slot_state[4*c+s] != 0)
                        lost_at_reset[c] = lost_at_reset[c] + 1;
                    slot_state[4*c+s] = 0;
                    slot_frame[4*c+s] = -1;
                end
                lock_valid[c] = 0;
                lock_slot[c] = 0;
                previous_slot[c] = 3;
                frame_number[c] = 0;
                drops_since[c] = 0;
            end
        end
    endtask

    initial begin
        for (r = 0; r < 128; r = r + 1) begin
            apb_regs[r] = 32'h1000 + r;
            apb_writes[r] = 0;
        end
        for (r = 0; r < 2048; r = r + 1)
            received[r] = 0;
        drops_total[0] = 0;
        drops_total[1] = 0;
        lost_at_reset[0] = 0;
        lost_at_reset[1] = 0;
        for (r = 0; r < 8; r = r + 1)
            slot_state[r] = 0;
        lists_written[0] = 0;
        lists_written[1] = 0;
        acks[0] = 0;
        acks[1] = 0;
        locks[0] = 0;
        locks[1] = 0;
        apb_setup_seen = 1'b0;
        ring_reset;
    end

    // Register accesses, with the list lock and acknowledge of each camera
    always @(posedge clk)
        if (rst_core_n && pclk_en && apb_psel) begin
            if (!apb_penable)
                apb_setup_seen <= 1'b1;
            else if (!apb_pready) begin
                if (!apb_setup_seen) begin
                    $display("ERROR apb: access phase without a setup phase");
                    errors = errors + 1;
                end
            end else begin
                if (!apb_setup_seen) begin
                    $display("ERROR apb: access phase without a setup phase");
                    errors = errors + 1;
                end
                apb_setup_seen <= 1'b0;
                if (apb_pwrite && apb_mapped) begin
                    apb_regs[apb_paddr[8:2]] <= apb_pwdata;
                    apb_writes[apb_paddr[8:2]] = apb_writes[apb_paddr[8:2]] + 1;
                    if (apb_paddr[11:8] == 4'h1 && apb_paddr[6:0] == 7'h18) begin
                        if (apb_pwdata[4]) begin
                            lock_valid[apb_paddr[7]] = 1;
                            lock_slot[apb_paddr[7]] = apb_pwdata[1:0];
                            locks[apb_paddr[7]] = locks[apb_paddr[7]] + 1;
                        end else
                            lock_valid[apb_paddr[7]] = 0;
                    end
                    if (apb_paddr[11:8] == 4'h1 && apb_paddr[6:0] == 7'h1C) begin
                        if (slot_state[4*apb_paddr[7] + apb_pwdata[1:0]] != 3)
                            slot_state[4*apb_paddr[7] + apb_pwdata[1:0]] = 0;
                        if (lock_valid[apb_paddr[7]] && lock_slot[apb_paddr[7]] == apb_pwdata[1:0])
                            lock_valid[apb_paddr[7]] = 0;
                        else begin
                            $display("ERROR apb: LIST_ACK of slot %0d that is not locked", apb_pwdata[1:0]);
                            errors = errors + 1;
                        end
                        acks[apb_paddr[7]] = acks[apb_paddr[7]] + 1;
                    end
                end
            end
        end

    // Event queues, four deep per camera, oldest replaced when full
    reg  [15:0] event_frame [0:7];
    reg  [1:0]  event_slot [0:7];
    integer     event_count [0:1];
    integer     events_lost [0:1];
    integer     e;

    initial begin
        event_count[0] = 0;
        event_count[1] = 0;
        events_lost[0] = 0;
        events_lost[1] = 0;
    end

    reg         evt_pick;
    reg         evt_picked;
    reg         evt_last = 1'b1;
    reg         evt_any;
    reg  [15:0] evt_frame_q;
    reg  [1:0]  evt_slot_q;

    // Alternate when both cameras wait, as the subsystem's event arbiter does
    always @(*) begin
        evt_pick = (event_count[0] != 0 && event_count[1] != 0) ? !evt_last : event_count[0] == 0;
        evt_any = event_count[0] != 0 || event_count[1] != 0;
        evt_frame_q = event_frame[4*evt_pick];
        evt_slot_q = event_slot[4*evt_pick];
    end

    assign evt_valid = rst_core_n && evt_any;
    assign evt_camera = evt_pick;
    assign evt_frame = evt_frame_q;
    assign evt_slot = evt_slot_q;
    assign evt_flags = 4'd0;

    // The handshake is sampled at the edge and the queue moves just after
    // it, so the bridge always samples a stable event.
    always @(posedge clk)
        if (evt_valid && evt_ready) begin
            #1;
            evt_picked = evt_pick;
            evt_last = evt_picked;
            for (e = 0; e < 3; e = e + 1) begin
                event_frame[4*evt_picked+e] = event_frame[4*evt_picked+e+1];
                event_slot[4*evt_picked+e] = event_slot[4*evt_picked+e+1];
            end
            event_count[evt_picked] = event_count[evt_picked] - 1;
        end

    // Event port and LIST_ACK times of camera 0 around one frame: when the
    // frame before it was taken, when it was first offered, and the next
    // acknowledgement after that take
    integer watch_frame = -1;
    time    watch_taken = 0;
    time    watch_offered = 0;
    time    watch_ack = 0;

    always @(posedge clk)
        if (rst_core_n && watch_frame >= 0) begin
            if (evt_valid && evt_ready && evt_camera == 1'b0 && evt_frame == 16'(watch_frame - 1))
                watch_taken = $time;
            if (evt_valid && evt_camera == 1'b0 && evt_frame == 16'(watch_frame) && watch_offered == 0)
                watch_offered = $time;
            if (watch_taken != 0 && watch_ack == 0 && pclk_en && apb_psel && apb_penable && apb_pready &&
                apb_pwrite && apb_paddr == 12'h11C)
                watch_ack = $time;
        end

    task push_event;
        input integer camera;
        input integer frame;
        input integer slot;
        integer k;
        begin
            @(negedge clk);
            if (event_count[camera] == 4) begin
                for (k = 0; k < 3; k = k + 1) begin
                    event_frame[4*camera+k] = event_frame[4*camera+k+1];
                    event_slot[4*camera+k] = event_slot[4*camera+k+1];
                end
                event_count[camera] = 3;
                events_lost[camera] = events_lost[camera] + 1;
            end
            event_frame[4*camera+event_count[camera]] = frame;
            event_slot[4*camera+event_count[camera]] = slot;
            event_count[camera] = event_count[camera] + 1;
        end
    endtask

    // List and image contents, known to the host checker
    function [63:0] record_word;
        input integer camera;
        input integer frame;
        input integer index;
        begin
            record_word = {1'b0, 15'(index * 7 + frame * 13),
                           1'b0, 1'(camera), 14'(index ^ 14'h1234),
                           1'b0, 15'(frame),
                           1'b0, 15'(index)};
        end
    endfunction

    function [7:0] pixel;
        input integer camera;
        input integer frame;
        input integer x;
        input integer y;
        begin
            pixel = (x + 3 * y + 5 * frame + 11 * camera) & 8'h7F;
        end
    endfunction

    task write_level1;
        input integer camera;
        input integer frame;
        integer x;
        integer y;
        integer b;
        reg [63:0] beat;
        reg [31:0] address;
        begin
            for (y = 0; y < LEVEL1_H; y = y + 1)
                for (x = 0; x < LEVEL1_W; x = x + 8) begin
                    for (b = 0; b < 8; b = b + 1)
                        beat[8*b +: 8] = pixel(camera, frame, x + b, y);
                    address = camera * 32'h400000 + (frame % 2) * 32'h80000 +
                              ((y / 32) * TILES_X + x / 32) * 1024 + (y % 32) * 32 + (x % 32);
                    memory[word_index(address)] = beat;
                end
        end
    endtask

    // The subsystem writes a list: pick a slot by the ring rules, fill it, raise the event
    task write_list;
        input integer camera;
        input integer count;
        begin
            write_list_timed(camera, count, 0);
        end
    endtask

    // The slot shows as being written from the first record to the header
    task write_list_timed;
        input integer camera;
        input integer count;
        input integer hold_ns;
        integer k;
        integer slot;
        integer oldest;
        integer frame;
        reg [31:0] base;
        begin
            slot = -1;
            for (k = 1; k <= 4 && slot < 0; k = k + 1)
                if (slot_state[4*camera + (previous_slot[camera] + k) % 4] == 0 &&
                    !(lock_valid[camera] && lock_slot[camera] == (previous_slot[camera] + k) % 4))
                    slot = (previous_slot[camera] + k) % 4;
            if (slot < 0) begin
                oldest = -1;
                for (k = 0; k < 4; k = k + 1)
                    if (!(lock_valid[camera] && lock_slot[camera] == k) && slot_state[4*camera+k] == 1 &&
                        (oldest < 0 || slot_frame[4*camera+k] < slot_frame[4*camera+oldest]))
                        oldest = k;
                slot = oldest;
                drops_since[camera] = drops_since[camera] + 1;
                drops_total[camera] = drops_total[camera] + 1;
            end
            frame = frame_number[camera];
            frame_number[camera] = frame + 1;
            previous_slot[camera] = slot;
            slot_state[4*camera+slot] = 3;
            base = camera * 32'h400000 + 32'h300000 + slot * 32'h8000;
            for (k = 0; k < count; k = k + 1)
                memory[word_index(base + 8 + 8 * k)] = record_word(camera, frame, k);
            if (hold_ns > 0)
                #(hold_ns);
            memory[word_index(base)] = {8'hA5, 3'd0, 12'(count), 8'(drops_since[camera] > 255 ? 255 : drops_since[camera]),
                                        4'd0, 12'(count), 1'(camera), 16'(frame)};
            expected_count[1024*camera + frame % 1024] = count;
            expected_drops[1024*camera + frame % 1024] = drops_since[camera] > 255 ? 255 : drops_since[camera];
            received[1024*camera + frame % 1024] = 0;
            drops_since[camera] = 0;
            slot_state[4*camera+slot] = 1;
            slot_frame[4*camera+slot] = frame;
            lists_written[camera] = lists_written[camera] + 1;
            write_level1(camera, frame);
            push_event(camera, frame, slot);
        end
    endtask

    // List generator: each camera writes a list every list_period_ns. Lists
    // of 0 to 48 records take 10 MB/s on average and 19.6 MB/s at most with
    // their headers, within the readers' 20 MB/s, so that a backlog drains.
    reg     lists_on = 1'b0;
    integer list_period_ns = 40000;
    integer list_max = 48;

    initial begin
        #1000;
        forever begin
            #(list_period_ns / 2);
            if (lists_on && rst_core_n)
                write_list(0, {$random(seed)} % (list_max + 1));
            #(list_period_ns / 2);
            if (lists_on && rst_core_n)
                write_list(1, {$random(seed)} % (list_max + 1));
        end
    end
