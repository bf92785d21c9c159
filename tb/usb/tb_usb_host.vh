// Host side: command words out, packet parser and checks on the way in

    // Commands
    task send_word;
        input [15:0] word;
        begin
            fx2.host_send(word);
        end
    endtask

    task send_read;
        input        shell;
        input [11:0] address;
        input [10:0] tag;
        begin
            send_word({1'b1, 4'd1, tag});
            send_word({1'b0, shell, 2'b00, address});
        end
    endtask

    task send_write;
        input        shell;
        input [11:0] address;
        input [31:0] value;
        input [10:0] tag;
        begin
            send_word({1'b1, 4'd2, tag});
            send_word({1'b0, shell, 2'b00, address});
            send_word({1'b0, value[14:0]});
            send_word({1'b0, value[29:15]});
            send_word({1'b0, 13'd0, value[31:30]});
        end
    endtask

    task send_i2c;
        input        camera;
        input        fast;
        input [6:0]  device;
        input [2:0]  write_count;
        input [31:0] bytes;
        input [2:0]  read_count;
        input [10:0] tag;
        integer k;
        begin
            send_word({1'b1, 4'd3, tag});
            send_word({1'b0, camera, fast, device, write_count, read_count});
            for (k = 0; k < write_count; k = k + 1)
                send_word({8'd0, bytes[8*k +: 8]});
        end
    endtask

    // Responses by tag
    reg [15:0] response_echo [0:2047];
    reg        response_status [0:2047];
    reg [31:0] response_data [0:2047];
    integer    response_seen [0:2047];

    initial
        for (r = 0; r < 2048; r = r + 1)
            response_seen[r] = 0;

    task wait_response;
        input  [10:0] tag;
        input  integer timeout_us;
        output        status;
        output [31:0] data;
        integer waited;
        begin
            waited = 0;
            while (response_seen[tag] == 0 && waited < timeout_us * 10) begin
                #100;
                waited = waited + 1;
            end
            if (response_seen[tag] == 0) begin
                $display("ERROR host: no response to tag %0d within %0d us", tag, timeout_us);
                errors = errors + 1;
                status = 1'b1;
                data = 32'd0;
            end else begin
                status = response_status[tag];
                data = response_data[tag];
                if (response_seen[tag] > 1) begin
                    $display("ERROR host: tag %0d answered %0d times", tag, response_seen[tag]);
                    errors = errors + 1;
                end
            end
        end
    endtask

    // Packet parser over the words the host has received
    reg  [15:0] payload [0:16383];
    integer     parse_at = 0;
    integer     parse_state = 0;
    integer     packet_type = 0;
    integer     packet_length = 0;
    integer     packet_fill = 0;
    integer     expected_number = -1;
    integer     resync = 0;
    integer     skipped_words = 0;
    integer     packets_seen = 0;
    integer     lists_received [0:1];
    integer     last_frame [0:1];
    integer     drops_reported [0:1];
    integer     preview_lines = 0;
    integer     preview_line_next = 0;
    integer     preview_frame_seen = -1;
    integer     preview_ends = 0;
    integer     preview_complete = 0;
    integer     preview_aborted = 0;
    integer     preview_empty_cuts = 0;
    integer     preview_last_frame = -1;
    reg         preview_end_seen [0:63];
    reg         preview_end_status [0:63];
    integer     preview_end_lines [0:63];
    integer     preview_end_order [0:63];
    integer     trace_entries = 0;
    reg  [71:0] trace_buffer [0:2047];
    reg  [15:0] word;

    initial begin
        lists_received[0] = 0;
        lists_received[1] = 0;
        last_frame[0] = -1;
        last_frame[1] = -1;
        drops_reported[0] = 0;
        drops_reported[1] = 0;
    end

    task check_list;
        integer camera;
        integer frame;
        integer count;
        integer k;
        reg [63:0] header;
        reg [63:0] value;
        begin
            header = {payload[3], payload[2], payload[1], payload[0]};
            camera = header[16];
            frame = header[15:0];
            count = header[28:17];
            if (header[63:56] != 8'hA5 || packet_length != 4 * (count + 1)) begin
                $display("ERROR host: bad list header %h, length %0d", header, packet_length);
                errors = errors + 1;
            end else if (frame >= frame_number[camera] || expected_count[1024*camera + frame % 1024] != count) begin
                $display("ERROR host: list camera %0d frame %0d count %0d was never written", camera, frame, count);
                errors = errors + 1;
            end else begin
                if (received[1024*camera + frame % 1024] != 0) begin
                    $display("ERROR host: list camera %0d frame %0d received twice", camera, frame);
                    errors = errors + 1;
                end
                if (frame <= last_frame[camera]) begin
                    $display("ERROR host: list camera %0d frame %0d after frame %0d", camera, frame, last_frame[camera]);
                    errors = errors + 1;
                end
                if (header[40:33] != expected_drops[1024*camera + frame % 1024]) begin
                    $display("ERROR host: list camera %0d frame %0d reports %0d drops, ring counted %0d",
                             camera, frame, header[40:33], expected_drops[1024*camera + frame % 1024]);
                    errors = errors + 1;
                end
                for (k = 0; k < count; k = k + 1) begin
                    value = {payload[4*k+7], payload[4*k+6], payload[4*k+5], payload[4*k+4]};
                    if (value !== record_word(camera, frame, k)) begin
                        $display("ERROR host: list camera %0d frame %0d record %0d is %h, expected %h",
                                 camera, frame, k, value, record_word(camera, frame, k));
                        errors = errors + 1;
                        k = count;
                    end
                end
                received[1024*camera + frame % 1024] = 1;
                last_frame[camera] = frame;
                lists_received[camera] = lists_received[camera] + 1;
                drops_reported[camera] = drops_reported[camera] + header[40:33];
            end
        end
    endtask

    task check_preview_line;
        integer frame;
        integer camera;
        integer line;
        integer x;
        begin
            frame = payload[0];
            camera = payload[1][15];
            line = payload[1][8:0];
            if (packet_length != 2 + LEVEL1_W / 2) begin
                $display("ERROR host: preview line of %0d words", packet_length);
                errors = errors + 1;
            end
            if (frame != preview_frame_seen) begin
                if (line != 0) begin
                    $display("ERROR host: preview frame %0d starts at line %0d", frame, line);
                    errors = errors + 1;
                end
                preview_frame_seen = frame;
                preview_last_frame = frame;
                preview_line_next = 0;
            end
            if (line != preview_line_next) begin
                $display("ERROR host: preview line %0d, expected %0d", line, preview_line_next);
                errors = errors + 1;
            end
            preview_line_next = line + 1;
            for (x = 0; x < LEVEL1_W; x = x + 1)
                if (payload[2 + x / 2][8 * (x % 2) +: 8] !== pixel(camera, frame, x, line)) begin
                    $display("ERROR host: preview frame %0d line %0d pixel %0d is %h, expected %h", frame, line, x,
                             payload[2 + x / 2][8 * (x % 2) +: 8], pixel(camera, frame, x, line));
                    errors = errors + 1;
                    x = LEVEL1_W;
                end
            preview_lines = preview_lines + 1;
        end
    endtask

    // A frame can be cut short before its first line, when the next event
    // comes first. Its end packet then has status 1 and follows the frames
    // already seen.
    task check_preview_end;
        integer frame;
        begin
            frame = payload[0];
            preview_end_seen[frame % 64] = 1'b1;
            preview_end_status[frame % 64] = payload[1] != 0;
            preview_end_lines[frame % 64] = frame == preview_frame_seen ? preview_line_next : 0;
            preview_end_order[frame % 64] = preview_ends;
            preview_ends = preview_ends + 1;
            if (preview_frame_seen < 0 && payload[1] != 0 && frame > preview_last_frame) begin
                preview_empty_cuts = preview_empty_cuts + 1;
                preview_last_frame = frame;
            end else if (payload[0] != preview_frame_seen) begin
                $display("ERROR host: preview end for frame %0d, lines were of frame %0d", payload[0], preview_frame_seen);
                errors = errors + 1;
            end
            if (payload[1] == 0) begin
                preview_complete = preview_complete + 1;
                if (preview_line_next != LEVEL1_H) begin
                    $display("ERROR host: preview frame %0d complete after %0d lines", payload[0], preview_line_next);
                    errors = errors + 1;
                end
            end else
                preview_aborted = preview_aborted + 1;
            preview_frame_seen = -1;
        end
    endtask

    task dispatch;
        integer k;
        begin
            packets_seen = packets_seen + 1;
            case (packet_type)
                1: begin
                    response_echo[payload[0][10:0]] = payload[0];
                    response_status[payload[0][10:0]] = payload[1][0];
                    response_data[payload[0][10:0]] = {payload[3], payload[2]};
                    response_seen[payload[0][10:0]] = response_seen[payload[0][10:0]] + 1;
                end
                2: check_list;
                6: if (packet_length != 2 || payload[0] != 16'h1F2E || payload[1] != 16'h3D4C) begin
                       $display("ERROR host: bad link packet");
                       errors = errors + 1;
                   end else
                       link_found;
                3: check_preview_line;
                4: check_preview_end;
                5: begin
                    response_seen[payload[0][10:0]] = response_seen[payload[0][10:0]] + 1;
                    response_status[payload[0][10:0]] = payload[1][0];
                    trace_entries = payload[2];
                    for (k = 0; k < trace_entries; k = k + 1)
                        trace_buffer[k] = {payload[3+5*k+4][7:0], payload[3+5*k+3], payload[3+5*k+2],
                                           payload[3+5*k+1], payload[3+5*k]};
                end
                default: begin
                    $display("ERROR host: packet of unknown type %0d", packet_type);
                    errors = errors + 1;
                end
            endcase
        end
    endtask

    // After a link event the host drops everything up to the next link
    // packet, which the bridge sends first whenever the link comes up.
    reg [15:0] window [0:4];
    integer    links_seen = 0;
    integer    clear_at_link = 0;

    task link_event;
        begin
            resync = 1;
            parse_state = 0;
        end
    endtask

    task link_found;
        integer n;
        begin
            links_seen = links_seen + 1;
            if (clear_at_link) begin
                clear_at_link = 0;
                last_frame[0] = -1;
                last_frame[1] = -1;
                preview_last_frame = -1;
                for (n = 0; n < 2048; n = n + 1)
                    received[n] = 0;
            end
        end
    endtask

    always #200
        while (parse_at < fx2.rx_count) begin
            word = fx2.rx[parse_at];
            parse_at = parse_at + 1;
            if (resync) begin
                window[0] = window[1];
                window[1] = window[2];
                window[2] = window[3];
                window[3] = window[4];
                window[4] = word;
                skipped_words = skipped_words + 1;
                if (window[0] == 16'hA55A && window[1][15:8] == 8'h60 && window[2] == 16'd2 &&
                    window[3] == 16'h1F2E && window[4] == 16'h3D4C) begin
                    resync = 0;
                    parse_state = 0;
                    expected_number = (window[1][7:0] + 1) % 256;
                    skipped_words = skipped_words - 5;
                    link_found;
                end
            end else
                case (parse_state)
                    0: if (word == 16'hA55A)
                           parse_state = 1;
                       else begin
                           $display("ERROR host: word %h where a packet should start (word %0d)", word, parse_at - 1);
                           errors = errors + 1;
                           resync = 1;
                       end
                    1: begin
                        packet_type = word[15:12];
                        if (expected_number >= 0 && word[7:0] != expected_number[7:0]) begin
                            $display("ERROR host: packet number %0d, expected %0d", word[7:0], expected_number[7:0]);
                            errors = errors + 1;
                        end
                        expected_number = (word[7:0] + 1) % 256;
                        parse_state = 2;
                    end
                    2: begin
                        packet_length = word;
                        packet_fill = 0;
                        parse_state = word == 0 ? 0 : 3;
                        if (word == 0)
                            dispatch;
                    end
                    default: begin
                        payload[packet_fill] = word;
                        packet_fill = packet_fill + 1;
                        if (packet_fill == packet_length) begin
                            dispatch;
                            parse_state = 0;
                        end
                    end
                endcase
        end
