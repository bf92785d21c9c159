// Clock gate check of one camera, run once with each gate cell
`timescale 1ns / 1ps
module tb_camera_gate;

    localparam FRAME_W = 256;
    localparam FRAME_H = 96;
    localparam BEATS   = FRAME_W / 2;
    localparam BLANK   = 60;
    localparam FRAME_CYCLES = FRAME_H * (BEATS + BLANK);

    reg clk = 1'b0;
    reg rst_n = 1'b1;

    always #10 clk = ~clk;

    // Camera inputs
    reg         cam_valid = 1'b0, cam_sof = 1'b0, cam_eol = 1'b0, cam_lost = 1'b0;
    reg  [15:0] cam_data = 16'd0;
    reg         cfg_enable = 1'b0;
    reg  [15:0] cfg_texture_min = 16'd400;
    reg  [4:0]  cfg_unique = 5'd9;
    reg  [30:0] cfg_harris_min = 31'd20000;
    reg  [11:0] cfg_path_cost_max = 12'd560;
    reg         list_lock = 1'b0, list_ack = 1'b0;
    reg  [2:0]  list_command = 3'd0;
    reg         mem_err = 1'b0;
    reg  [2:0]  slow_grant = 3'd0;
    reg         slow_response = 1'b0;

    // Camera outputs
    wire         cam_ready;
    wire [2:0]   mc_req_valid, mc_req_ready, mc_req_write, mc_wvalid, mc_wready, mc_wlast;
    wire [2:0]   mc_wdone, mc_werr, mc_rvalid;
    wire [71:0]  mc_req_addr;
    wire [14:0]  mc_req_len;
    wire [191:0] mc_wdata;
    wire [63:0]  mc_rdata;
    wire         mc_rlast, mc_rerr;
    wire [15:0]  list_state;
    wire [17:0]  last_list;
    wire [31:0]  frame_count, overloads, overwrites, losses, overruns;
    wire [11:0]  active_tracks;
    wire         list_event;
    wire [15:0]  list_event_frame;
    wire [1:0]   list_event_slot;
    wire [11:0]  list_event_count;
    wire [3:0]   list_event_flags;
    wire [3:0]   probe_valid;
    wire [287:0] probe_data;

    trk_camera #(
        .FRAME_W     (FRAME_W),
        .FRAME_H     (FRAME_H),
        .MAX_TRACKS  (1126),
        .ADMIT_LIMIT (19),
        .CAMERA      (0),
        .CAMERA_BASE (24'h000000)
    ) dut (
        .clk(clk), .rst_n(rst_n),
        .cam_valid(cam_valid), .cam_ready(cam_ready), .cam_data(cam_data),
        .cam_sof(cam_sof), .cam_eol(cam_eol), .cam_lost(cam_lost),
        .cfg_enable(cfg_enable), .cfg_texture_min(cfg_texture_min), .cfg_unique(cfg_unique),
        .cfg_harris_min(cfg_harris_min), .cfg_path_cost_max(cfg_path_cost_max),
        .mc_req_valid(mc_req_valid), .mc_req_ready(mc_req_ready), .mc_req_write(mc_req_write),
        .mc_req_addr(mc_req_addr), .mc_req_len(mc_req_len), .mc_wvalid(mc_wvalid),
        .mc_wready(mc_wready), .mc_wdata(mc_wdata), .mc_wlast(mc_wlast), .mc_wdone(mc_wdone),
        .mc_werr(mc_werr), .mc_rvalid(mc_rvalid), .mc_rdata(mc_rdata), .mc_rlast(mc_rlast),
        .mc_rerr(mc_rerr), .mem_err(mem_err),
        .list_lock(list_lock), .list_ack(list_ack), .list_command(list_command),
        .list_state(list_state), .last_list(last_list), .frame_count(frame_count),
        .active_tracks(active_tracks), .overloads(overloads), .overwrites(overwrites),
        .losses(losses), .overruns(overruns), .list_event(list_event),
        .list_event_frame(list_event_frame), .list_event_slot(list_event_slot),
        .list_event_count(list_event_count), .list_event_flags(list_event_flags),
        .probe_valid(probe_valid), .probe_data(probe_data)
    );

    reg [31:0] seed = 32'd1;
    initial
        if (!$value$plusargs("seed=%d", seed))
            seed = 32'd1;

    wire [31:0] memory_errors;

    camera_memory memory (
        .clk(clk), .rst_n(rst_n), .seed(seed ^ 32'h5EED0001), .noise(!dut.gate_enable),
        .slow_grant(slow_grant), .slow_response(slow_response),
        .mc_req_valid(mc_req_valid), .mc_req_ready(mc_req_ready), .mc_req_write(mc_req_write),
        .mc_req_addr(mc_req_addr), .mc_req_len(mc_req_len), .mc_wvalid(mc_wvalid),
        .mc_wready(mc_wready), .mc_wdata(mc_wdata), .mc_wlast(mc_wlast), .mc_wdone(mc_wdone),
        .mc_werr(mc_werr), .mc_rvalid(mc_rvalid), .mc_rdata(mc_rdata), .mc_rlast(mc_rlast),
        .mc_rerr(mc_rerr), .errors(memory_errors)
    );

    integer errors = 0;

    task fail;
        input [8*80-1:0] what;
        begin
            $display("ERROR at %0t: %0s", $time, what);
            errors = errors + 1;
        end
    endtask

    // Pyramid work behind the closed gate
    // Neither the frame status nor the table's idle flag shows the level
    // pipeline, Harris, the cell merge or the writer, so they are looked at
    // directly. One error is printed per closing.
    wire [5:0] level_busy  = {dut.pyramid.stage, dut.pyramid.step};
    wire       harris_busy = dut.pyramid.harris_go || dut.pyramid.harris.valid_pipe != 5'd0 ||
                             dut.pyramid.harris_valid || dut.pyramid.cells.flush_q ||
                             dut.pyramid.cells.final_q || dut.pyramid.cells.store_q;
    wire       writer_busy = dut.pyramid.tile_push || dut.pyramid.tile_count != 4'd0 ||
                             dut.pyramid.patch_count != 2'd0 || dut.pyramid.writer.state != 3'd0;
    wire       writer_quiet = dut.pyramid.writer.state == 3'd0 && dut.pyramid.tile_count == 4'd0 &&
                              dut.pyramid.patch_count == 2'd0 && !dut.memory_open;
    reg        pending_shown = 1'b0;

    always @(posedge clk)
        if (dut.gate_enable)
            pending_shown <= 1'b0;
        else if (rst_n && !pending_shown &&
                 (level_busy != 6'd0 || harris_busy || writer_busy || dut.pyramid.overrun)) begin
            $display("ERROR at %0t: gate closed with pyramid work pending (level %b, Harris %b, tile rows %0d, patch jobs %0d, writer state %0d)",
                     $time, level_busy, harris_busy, dut.pyramid.tile_count,
                     dut.pyramid.patch_count, dut.pyramid.writer.state);
            errors = errors + 1;
            pending_shown <= 1'b1;
        end

    // Frame starts seen by the table
    integer starts = 0;

    always @(posedge clk)
        if (dut.frm_start)
            starts = starts + 1;

    // Output trace, one line a cycle
    reg [8*256-1:0] trace_name;
    integer         trace;
    integer         cycle = 0;

    initial begin
        if (!$value$plusargs("trace=%s", trace_name))
            trace_name = "camera_gate.trace";
        trace = $fopen(trace_name, "w");
        $fwrite(trace, "cycle cam_ready mc_req_valid mc_req_write mc_req_addr mc_req_len ");
        $fwrite(trace, "mc_wvalid mc_wdata mc_wlast list_state last_list frame_count ");
        $fwrite(trace, "active_tracks overloads overwrites losses overruns list_event ");
        $fwrite(trace, "list_event_frame list_event_slot list_event_count list_event_flags ");
        $fwrite(trace, "probe_valid probe_data\n");
    end

    always @(posedge clk) begin
        $fwrite(trace, "%0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                cycle, cam_ready, mc_req_valid, mc_req_write, mc_req_addr, mc_req_len,
                mc_wvalid, mc_wdata, mc_wlast, list_state, last_list, frame_count,
                active_tracks, overloads, overwrites, losses, overruns, list_event,
                list_event_frame, list_event_slot, list_event_count, list_event_flags,
                probe_valid, probe_data);
        cycle = cycle + 1;
    end

    // List events
    integer    events = 0;
    reg [11:0] event_count [0:63];
    reg [3:0]  event_flags [0:63];
    reg [1:0]  event_slot [0:63];
    integer    event_cycle [0:63];

    always @(posedge clk)
        if (list_event) begin
            $display("list %0d: frame %0d slot %0d count %0d flags %b at cycle %0d",
                     events, list_event_frame, list_event_slot, list_event_count,
                     list_event_flags, cycle);
            if (events < 64) begin
                event_count[events] = list_event_count;
                event_flags[events] = list_event_flags;
                event_slot[events] = list_event_slot;
                event_cycle[events] = cycle;
            end
            events = events + 1;
        end

    task wait_events;
        input integer count;
        input integer limit;
        integer waited;
        begin
            waited = 0;
            while (events < count && waited < limit) begin
                @(posedge clk);
                waited = waited + 1;
            end
            if (events < count)
                fail("list event missing");
        end
    endtask

    task wait_gate_closed;
        input integer limit;
        integer waited;
        begin
            waited = 0;
            while (dut.gate_enable && waited < limit) begin
                @(posedge clk);
                waited = waited + 1;
            end
            if (dut.gate_enable)
                fail("clock gate of the stopped camera did not close");
            else
                $display("gate closed %0d cycles after the stop", waited);
        end
    endtask

    // Pseudo-random draws, separate for the stream and the closed-gate schedule
    function [31:0] xorshift;
        input [31:0] value;
        reg   [31:0] x;
        begin
            x = value ^ (value << 13);
            x = x ^ (x >> 17);
            xorshift = x ^ (x << 5);
        end
    endfunction

    reg [31:0] stream_random, schedule_random;

    task draw_stream;
        begin
            stream_random = xorshift(stream_random);
        end
    endtask

    task draw_schedule;
        begin
            schedule_random = xorshift(schedule_random);
        end
    endtask

    // Texture: interpolated random values, shifted by one pixel a frame
    reg [7:0] image [0:FRAME_W*FRAME_H-1];
    integer   grid [0:(FRAME_W/4+2)*(FRAME_H/4+2)-1];
    integer   x, y, i;

    function [7:0] pixel;
        input integer column, row;
        integer shifted;
        begin
            shifted = column;
            if (shifted < 0) shifted = 0;
            if (shifted > FRAME_W - 1) shifted = FRAME_W - 1;
            pixel = image[row * FRAME_W + shifted];
        end
    endfunction

    // Frame shape: CTRL drops at the first beat of stop_row, the pyramid's
    // memory client is slowed from slow_row, and a cut (1 loss, 2 beat with
    // sof, 3 beat with eol) ends the frame at beat 10 of cut_row or later.
    // With cut_when 1 the cut waits for a cycle in which the pyramid writer
    // has nothing queued and no transfer open while a step of an odd row
    // enters the level pipeline, which writes level 1 three cycles later.
    // With cut_when 2 it waits for a patch job held back by the pacing, with
    // no tile row queued and no transfer open.
    integer stop_row = -1, slow_row = -1, cut_row = -1, cut = 0, cut_when = 0;

    wire cut_ready = cut_when == 0 ||
                     (cut_when == 1 && writer_quiet && dut.pyramid.step) ||
                     (cut_when == 2 && dut.pyramid.writer.state == 3'd0 &&
                      dut.pyramid.tile_count == 4'd0 && dut.pyramid.patch_count != 2'd0 &&
                      !dut.memory_open);

    task send_frame;
        input integer shift;
        integer row, beat;
        reg     cutting;
        begin
            cutting = 1'b0;
            row = 0;
            beat = 0;
            while (row < FRAME_H && !cutting) begin
                beat = 0;
                while (beat < BEATS && !cutting) begin
                    @(negedge clk);
                    if (row == stop_row && beat == 0)
                        cfg_enable = 1'b0;
                    if (row == slow_row && beat == 0)
                        slow_grant = 3'b001;
                    if (cut != 0 && (row > cut_row || (row == cut_row && beat >= 10)) &&
                        beat < BEATS - 1 && cut_ready && (cut_when != 1 || row % 2 == 1))
                        cutting = 1'b1;
                    else begin
                        draw_stream;
                        cam_valid = stream_random[3:0] != 4'd0;
                        cam_sof = row == 0 && beat == 0;
                        cam_eol = beat == BEATS - 1;
                        cam_data = {pixel(2 * beat + 1 - shift, row), pixel(2 * beat - shift, row)};
                        @(posedge clk);
                        if (cam_valid && cam_ready)
                            beat = beat + 1;
                    end
                end
                if (!cutting) begin
                    @(negedge clk);
                    cam_valid = 1'b0;
                    repeat (BLANK) @(negedge clk);
                    row = row + 1;
                end
            end

            // The cut is driven in the cycle it was chosen, so the beat
            // before it is not repeated
            if (cutting) begin
                $display("frame cut %0d at row %0d beat %0d, cycle %0d", cut, row, beat, cycle);
                cam_sof = 1'b0;
                cam_eol = 1'b0;
                if (cut == 1) begin
                    cam_valid = 1'b0;
                    cam_lost = 1'b1;
                    @(negedge clk);
                    cam_lost = 1'b0;
                end else begin
                    cam_valid = 1'b1;
                    cam_sof = cut == 2;
                    cam_eol = cut == 3;
                    @(posedge clk);
                    while (!cam_ready)
                        @(posedge clk);
                    @(negedge clk);
                    cam_valid = 1'b0;
                end
            end
            if (cut != 0 && !cutting)
                fail("frame not cut");
            cam_sof = 1'b0;
            cam_eol = 1'b0;
        end
    endtask

    // Closed gate: everything that must not reach the pipeline toggles each
    // cycle, and now and then an input that opens the gate is pulsed.
    integer opened_by [0:3];
    integer closed_cycles, open_cycles, loss_cycle;
    integer countdown, hold, kind;

    task settings_default;
        begin
            cam_valid = 1'b0;
            cam_sof = 1'b0;
            cam_eol = 1'b0;
            cam_lost = 1'b0;
            cfg_texture_min = 16'd400;
            cfg_unique = 5'd9;
            cfg_harris_min = 31'd20000;
            cfg_path_cost_max = 12'd560;
            list_lock = 1'b0;
            list_ack = 1'b0;
            list_command = 3'd0;
            mem_err = 1'b0;
        end
    endtask

    task closed_gate;
        input integer cycles;
        input integer kinds;
        input integer first_kind;
        input integer start_at;
        integer n;
        reg     was_closed, quiet;
        begin
            countdown = 2000;
            hold = 0;
            closed_cycles = 0;
            open_cycles = 0;
            was_closed = 1'b1;
            quiet = 1'b0;
            for (n = 0; n < 4; n = n + 1)
                opened_by[n] = 0;
            kind = first_kind;
            for (n = 0; n < cycles; n = n + 1) begin
                @(negedge clk);
                draw_schedule;
                cam_valid = schedule_random[0] && !quiet;
                cam_sof = schedule_random[3:1] == 3'd0;
                cam_eol = schedule_random[6:4] == 3'd0;
                cam_data = schedule_random[31:16];
                draw_schedule;
                cfg_texture_min = schedule_random[15:0];
                cfg_unique = schedule_random[20:16];
                cfg_path_cost_max = schedule_random[31:20];
                draw_schedule;
                cfg_harris_min = schedule_random[30:0];
                list_command = schedule_random[31:29];
                draw_schedule;
                list_lock = 1'b0;
                list_ack = 1'b0;
                mem_err = 1'b0;

                // Frame start in a cycle opened by LIST_ACK, cut by its own
                // eol. The stream then stays quiet until the gate closes.
                if (start_at >= 0 && n >= start_at && hold == 0 && was_closed && !quiet) begin
                    $display("frame start with LIST_ACK at cycle %0d", cycle);
                    start_at = -1;
                    quiet = 1'b1;
                    cam_valid = 1'b1;
                    cam_sof = 1'b1;
                    cam_eol = 1'b1;
                    list_ack = 1'b1;
                    #1;
                    if (!cam_ready || !dut.gate_enable)
                        fail("frame start in the LIST_ACK cycle not taken");
                    open_cycles = open_cycles + 1;
                    was_closed = 1'b0;
                end else begin

                    // Gate openers: losses of 1 to 500 cycles, the first and
                    // half of the others at most 2 cycles, one-cycle pulses
                    // otherwise
                    if (hold > 0) begin
                        hold = hold - 1;
                        if (hold == 0)
                            cam_lost = 1'b0;
                    end else if (countdown > 0 || quiet)
                        countdown = countdown > 0 ? countdown - 1 : 0;
                    else begin
                        opened_by[kind] = opened_by[kind] + 1;
                        case (kind)
                            0: begin
                                cam_lost = 1'b1;
                                case (schedule_random[10:9])
                                    2'd0:    hold = 1;
                                    2'd1:    hold = 2;
                                    default: hold = 1 + schedule_random[8:0] % 500;
                                endcase
                                if (loss_cycle < 0) begin
                                    hold = 1;
                                    loss_cycle = cycle;
                                end
                            end
                            1: list_lock = 1'b1;
                            2: list_ack = 1'b1;
                            default: mem_err = 1'b1;
                        endcase
                        countdown = 500 + schedule_random[19:11] % 4000;

                        // Losses and errors keep the gate open for a list, so
                        // they are drawn less often than list commands
                        case (schedule_random[31:29])
                            3'd0:             kind = kinds == 4 ? 0 : 1;
                            3'd1:             kind = kinds == 4 ? 3 : 2;
                            3'd2, 3'd3, 3'd4: kind = 1;
                            default:          kind = 2;
                        endcase
                    end

                    // A frame start is taken whenever the gate is open, also
                    // in a cycle opened only by a pulse, so sof is held low
                    // then to keep the camera stopped.
                    #1;
                    was_closed = !dut.gate_enable;
                    if (dut.gate_enable) begin
                        open_cycles = open_cycles + 1;
                        cam_sof = 1'b0;
                    end else begin
                        closed_cycles = closed_cycles + 1;
                        quiet = 1'b0;
                    end
                end
            end
            @(negedge clk);
            settings_default;
            $display("closed gate: %0d cycles closed, %0d open; openers: loss %0d, lock %0d, ack %0d, error %0d",
                     closed_cycles, open_cycles, opened_by[0], opened_by[1], opened_by[2],
                     opened_by[3]);
        end
    endtask

    integer tracks_held, first_list, tracked, record_index;
    reg [63:0] record;

    // Stops with pyramid work left over. CTRL drops during a frame that is
    // then cut (cases 1 to 3) or finished (6) while the pyramid's memory
    // client is slow. In cases 4, 5 and 7 the camera is stopped near the end
    // of a frame, the next frame starts while the table is still busy and is
    // cut after the table has gone idle: with steps in the level pipeline
    // and the writer quiet, with the tile queue backed up, and with a patch
    // job waiting for its pacing. Cases 3 and 6 also slow every response.
    integer shift, list_before, starts_before;

    task drain_case;
        input integer number;
        begin
            $display("drain case %0d at cycle %0d", number, cycle);
            list_before = events;
            tracks_held = active_tracks;
            stop_row = -1;
            slow_row = -1;
            cut_row = -1;
            cut = 0;
            cut_when = 0;
            slow_response = number == 3 || number == 6;

            if (number == 4 || number == 5 || number == 7) begin
                stop_row = 80;
                send_frame(shift);
                shift = shift + 1;
                stop_row = -1;
                starts_before = starts;
                slow_row = number == 5 ? 50 : -1;
                cut_row = 61;
                cut = number == 4 ? 1 : number == 5 ? 3 : 2;
                cut_when = number == 4 ? 1 : number == 5 ? 0 : 2;
                send_frame(shift);
                if (starts == starts_before)
                    fail("frame after the stop did not start");
            end else begin
                stop_row = 16;
                slow_row = 8;
                if (number != 6) begin
                    cut_row = 48;
                    cut = number;
                end
                send_frame(shift);
            end
            shift = shift + 1;

            // Cut frames of a running camera give a LINK_LOST list of the
            // tracks held, the others a list of their own
            wait_events(list_before + 1, 4 * FRAME_CYCLES);
            if (events > list_before) begin
                if (number <= 3) begin
                    if (event_flags[list_before] !== 4'b0001 || event_count[list_before] != tracks_held)
                        fail("cut frame gave no LINK_LOST list of the tracks held");
                end else if (event_flags[list_before][1:0] !== 2'b00)
                    fail("finished frame gave an aborted list");
            end

            // Closed gate, then a restart with a fast memory
            wait_gate_closed(4 * FRAME_CYCLES);
            repeat (3000) @(negedge clk);
            if (events != list_before + 1)
                fail("list count after the stop");
            stop_row = -1;
            slow_row = -1;
            cut = 0;
            cut_when = 0;
            slow_grant = 3'd0;
            slow_response = 1'b0;
            cfg_enable = 1'b1;
            repeat (100) @(negedge clk);
            send_frame(shift);
            shift = shift + 1;
            wait_events(list_before + 2, 4 * FRAME_CYCLES);
            if (events > list_before + 1 &&
                (event_flags[list_before + 1][1:0] !== 2'b00 || event_count[list_before + 1] == 12'd0))
                fail("no list of tracks after the restart");
        end
    endtask

    // Random openers behind the closed gate
    task random_stops;
        begin
            // Stop, and losses, list commands and errors behind the closed gate
            @(negedge clk);
            cfg_enable = 1'b0;
            wait_gate_closed(4 * FRAME_CYCLES);
            first_list = events;
            closed_gate(60000, 4, 0, 30000);
            if (opened_by[0] == 0 || opened_by[1] == 0 || opened_by[2] == 0 || opened_by[3] == 0)
                fail("an opener was never pulsed");
            if (closed_cycles < 20000)
                fail("clock gate mostly open in the closed phase");

            // The stopped camera lists its tracks as lost within a frame time
            if (events <= first_list)
                fail("no list after the loss at the stopped camera");
            else begin
                $display("loss at cycle %0d, list at cycle %0d", loss_cycle, event_cycle[first_list]);
                if (event_flags[first_list] !== 4'b0001 || event_count[first_list] != tracks_held)
                    fail("first list after the loss is not a LINK_LOST list of the held tracks");
                else if (event_cycle[first_list] - loss_cycle > FRAME_CYCLES)
                    fail("LINK_LOST list later than a frame time after the loss");
            end

            // Restart and two frames
            wait_gate_closed(4 * FRAME_CYCLES);
            @(negedge clk);
            cfg_enable = 1'b1;
            repeat (100) @(negedge clk);
            first_list = events;
            send_frame(2);
            wait_events(first_list + 1, 4 * FRAME_CYCLES);
            send_frame(3);
            wait_events(first_list + 2, 4 * FRAME_CYCLES);
            if (events >= first_list + 2) begin
                if (event_flags[first_list] !== 4'd0 || event_count[first_list] == 12'd0)
                    fail("first list after the restart is not a list of new tracks");
                if (event_flags[first_list + 1] !== 4'd0)
                    fail("second list after the restart is flagged");
            end

            // Stop again with list commands only, so the tracks are kept, and
            // match a frame against the one before the stop
            @(negedge clk);
            cfg_enable = 1'b0;
            wait_gate_closed(4 * FRAME_CYCLES);
            tracks_held = active_tracks;
            closed_gate(20000, 2, 1, -1);
            if (closed_cycles < 15000)
                fail("clock gate mostly open with list commands only");
            wait_gate_closed(4 * FRAME_CYCLES);
            @(negedge clk);
            cfg_enable = 1'b1;
            repeat (100) @(negedge clk);
            first_list = events;
            send_frame(4);
            wait_events(first_list + 1, 4 * FRAME_CYCLES);
            if (events > first_list) begin
                tracked = 0;
                for (record_index = 0; record_index < event_count[first_list];
                     record_index = record_index + 1) begin
                    record = memory.memory[(24'h300000 + event_slot[first_list] * 24'h8000) / 8 +
                                           1 + record_index];
                    if (record[30:27] == 4'd0)
                        tracked = tracked + 1;
                end
                $display("list after the second restart: %0d records, %0d TRACKED, %0d tracks held",
                         event_count[first_list], tracked, tracks_held);
                if (tracked == 0)
                    fail("no track kept across the second stop");
            end
        end
    endtask

    integer drain_choice, case_number;

    initial begin
        $display("seed %0d", seed);
        stream_random = seed ^ 32'h0000_5A5A;
        schedule_random = seed ^ 32'hC0DE_0000;
        loss_cycle = -1;

        for (i = 0; i < (FRAME_W / 4 + 2) * (FRAME_H / 4 + 2); i = i + 1) begin
            draw_stream;
            grid[i] = stream_random[7:0];
        end
        for (y = 0; y < FRAME_H; y = y + 1)
            for (x = 0; x < FRAME_W; x = x + 1)
                image[y * FRAME_W + x] =
                    ((grid[(y / 4) * (FRAME_W / 4 + 2) + x / 4] * (4 - x % 4) * (4 - y % 4) +
                      grid[(y / 4) * (FRAME_W / 4 + 2) + x / 4 + 1] * (x % 4) * (4 - y % 4) +
                      grid[(y / 4 + 1) * (FRAME_W / 4 + 2) + x / 4] * (4 - x % 4) * (y % 4) +
                      grid[(y / 4 + 1) * (FRAME_W / 4 + 2) + x / 4 + 1] * (x % 4) * (y % 4))
                     / 16) & 255;

        // Reset, then two frames so that the table holds matched tracks
        #1 rst_n = 1'b0;
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        cfg_enable = 1'b1;
        repeat (100) @(negedge clk);
        send_frame(0);
        wait_events(1, 4 * FRAME_CYCLES);
        send_frame(1);
        wait_events(2, 4 * FRAME_CYCLES);
        tracks_held = active_tracks;
        $display("tracks before the stop: %0d", tracks_held);
        if (tracks_held == 0)
            fail("no tracks before the stop");

        if ($value$plusargs("drain=%d", drain_choice)) begin
            shift = 2;
            for (case_number = 1; case_number <= 7; case_number = case_number + 1)
                if (drain_choice == 0 || drain_choice == case_number)
                    drain_case(case_number);
        end else
            random_stops;

        repeat (100) @(negedge clk);
        if (memory_errors != 0)
            fail("memory responder errors");
        $fclose(trace);
        if (errors == 0)
            $display("TB_CAMERA_GATE PASS");
        else
            $display("TB_CAMERA_GATE FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #40_000_000;
        $display("ERROR: timeout");
        $display("TB_CAMERA_GATE FAIL (timeout)");
        $finish;
    end

endmodule
