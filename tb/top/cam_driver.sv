// Camera stream driver for the subsystem bench
// Beats are produced at the line rate into an unbounded queue, the way the
// receiver FIFO fills, and sent whenever the subsystem is ready.
module cam_driver #(
    parameter CAMERA  = 0,
    parameter FRAME_W = 1280,
    parameter FRAME_H = 96
) (
    input             clk,
    input             rst_n,
    output reg        valid,
    input             ready,
    output reg [15:0] data,
    output reg        sof,
    output reg        eol,
    output reg        lost,

    // loss and restart of a stopped camera, placed by the bench
    input             loss_start,
    input             resume,

    output integer    event_index,
    output integer    line,
    output reg        done,
    output reg [31:0] started,
    output reg [31:0] unstarted,
    output reg        frame_end,
    output integer    end_index,
    output reg        lost_rise,
    output reg        stray_rise,
    output integer    backlog_max,
    output integer    sof_wait_max,
    output integer    errors
);

    localparam BEATS = FRAME_W / 2;
    localparam FRAME_BEATS = BEATS * FRAME_H;

    // Event kinds of an abort, as the scenario script writes them
    localparam LOST  = 1;
    localparam STRAY = 4;

    reg [15:0] image [0:FRAME_BEATS-1];
    reg [3:0]  kinds [0:255];

    string  dir;
    integer events;
    integer line_cycles, active_cycles, vblank_lines, valid_gap, start_offset;
    integer loss_camera, loss_line, loss_cycles, loss_after_end;
    integer stray_camera, stray_after_end;
    integer stop_camera, stop_event, stop_cycles;
    integer rng;

    // Production
    integer slot_cycle, accumulator, produced, sent, lost_left, waiting_sof;
    integer loss_wait, stray_wait;
    reg     producing, wait_start, gap, stray_on, stray_taken, paused, stray_in_loss;
    integer delay;

    initial begin
        if (!$value$plusargs("dir=%s", dir)) begin
            $display("ERROR cam%0d: no +dir", CAMERA);
            $finish;
        end
        if (CAMERA == 0 ? !$value$plusargs("events0=%d", events) : !$value$plusargs("events1=%d", events)) begin
            $display("ERROR cam%0d: no event count", CAMERA);
            $finish;
        end
        if (CAMERA == 0 ? !$value$plusargs("start_offset0=%d", start_offset) : !$value$plusargs("start_offset1=%d", start_offset))
            start_offset = 0;
        if (!$value$plusargs("line_cycles=%d", line_cycles)) line_cycles = 1111;
        if (!$value$plusargs("active_cycles=%d", active_cycles)) active_cycles = 862;
        if (!$value$plusargs("vblank_lines=%d", vblank_lines)) vblank_lines = 30;
        if (!$value$plusargs("valid_gap=%d", valid_gap)) valid_gap = 0;
        if (!$value$plusargs("loss_camera=%d", loss_camera)) loss_camera = -1;
        if (!$value$plusargs("loss_line=%d", loss_line)) loss_line = 0;
        if (!$value$plusargs("loss_cycles=%d", loss_cycles)) loss_cycles = 0;
        if (!$value$plusargs("loss_after_end=%d", loss_after_end)) loss_after_end = -1;
        if (!$value$plusargs("stray_camera=%d", stray_camera)) stray_camera = -1;
        if (!$value$plusargs("stray_after_end=%d", stray_after_end)) stray_after_end = -1;
        if (!$value$plusargs("stop_loss_camera=%d", stop_camera)) stop_camera = -1;
        if (!$value$plusargs("stop_loss_event=%d", stop_event)) stop_event = -1;
        if (!$value$plusargs("stop_loss_cycles=%d", stop_cycles)) stop_cycles = 0;
        if (active_cycles < BEATS || line_cycles < active_cycles) begin
            $display("ERROR cam%0d: line timing %0d/%0d cannot carry %0d beats", CAMERA,
                     active_cycles, line_cycles, BEATS);
            $finish;
        end
        $readmemh({dir, $sformatf("/cam%0d/events.hex", CAMERA)}, kinds, 0, events - 1);
        rng = 17 + CAMERA;
        event_index = 0;
        line = 0;
        slot_cycle = 0;
        accumulator = 0;
        produced = 0;
        sent = 0;
        lost_left = 0;
        loss_wait = 0;
        stray_wait = 0;
        stray_on = 1'b0;
        stray_taken = 1'b0;
        stray_in_loss = 1'b0;
        waiting_sof = 0;
        producing = 1'b0;
        paused = 1'b0;
        wait_start = 1'b1;
        delay = start_offset;
        done = 1'b0;
        started = 0;
        unstarted = 0;
        frame_end = 1'b0;
        lost_rise = 1'b0;
        stray_rise = 1'b0;
        backlog_max = 0;
        sof_wait_max = 0;
        errors = 0;
        valid = 1'b0;
        data = 16'd0;
        sof = 1'b0;
        eol = 1'b0;
        lost = 1'b0;
        gap = 1'b0;
    end

    task load;
        begin
            $readmemh({dir, $sformatf("/cam%0d/frame_%04d.hex", CAMERA, event_index)}, image);
        end
    endtask

    // Aborts placed after the previous frame's last beat
    function loss_after;
        input integer index;
        begin
            loss_after = index < events && kinds[index] == LOST && CAMERA == loss_camera &&
                         loss_after_end > 0;
        end
    endfunction

    function stray_after;
        input integer index;
        begin
            stray_after = index < events && kinds[index] == STRAY && CAMERA == stray_camera &&
                          stray_after_end > 0;
        end
    endfunction

    // The loss of a stopped camera takes no frame slot. The stream pauses
    // before it until the bench starts the camera again.
    function loss_stopped;
        input integer index;
        begin
            loss_stopped = index < events && kinds[index] == LOST && CAMERA == stop_camera &&
                           index == stop_event;
        end
    endfunction

    // Start the next event at the current cycle
    task begin_event;
        begin
            if (stray_on) begin
                $display("ERROR cam%0d: stray beat not taken before event %0d starts", CAMERA, event_index);
                errors = errors + 1;
            end
            if (stray_after(event_index))
                event_index = event_index + 1;
            if (event_index >= events) begin
                done = 1'b1;
                producing = 1'b0;
            end else begin
                load;
                producing = 1'b1;
                produced = 0;
                sent = 0;
                line = 0;
                slot_cycle = 0;
                accumulator = 0;
            end
        end
    endtask

    reg     taken;
    reg     rst_seen;
    // A beat of the dropped frame that was on offer at the reset is withdrawn
    reg     restart;

    initial begin
        rst_seen = 1'b0;
        restart = 1'b0;
    end

    always @(posedge clk) begin
        frame_end <= 1'b0;
        lost_rise <= 1'b0;
        stray_rise <= 1'b0;
        taken = valid && ready;

        // A core reset drops the frame in flight, and the next event starts
        // at once so that its first beat waits through the reset.
        if (!rst_n) begin
            started <= 0;
            unstarted <= 0;
            if (taken) begin
                $display("ERROR cam%0d: beat taken while the subsystem is in reset", CAMERA);
                errors = errors + 1;
            end
            if (!rst_seen && producing) begin
                event_index = event_index + 1;
                begin_event;
                wait_start = 1'b0;
                restart = 1'b1;
            end
            rst_seen = 1'b1;
            taken = 1'b0;
        end else begin
            rst_seen = 1'b0;
        end

        // The stray beat is no part of any frame
        stray_taken = taken && stray_on;
        if (stray_taken) begin
            stray_on = 1'b0;
            taken = 1'b0;
        end

        if (taken) begin
            if (sent == 0)
                started <= started + 1;
            sent = sent + 1;
            if (sent == FRAME_BEATS && loss_after(event_index + 1))
                loss_wait = loss_after_end;
            if (sent == FRAME_BEATS && stray_after(event_index + 1))
                stray_wait = stray_after_end;

            // A stray beat in the slot of a loss counts from the same last beat
            if (sent == FRAME_BEATS && loss_after(event_index + 1) && stray_after(event_index + 2)) begin
                stray_wait = stray_after_end;
                stray_in_loss = 1'b1;
            end
        end

        // Frame timer
        if (paused) begin
            if (resume) begin
                paused = 1'b0;
                event_index = event_index + 1;
                wait_start = 1'b1;
                delay = 0;
            end
        end else if (wait_start) begin
            if (delay > 0)
                delay = delay - 1;
            else if (!lost) begin
                wait_start = 1'b0;
                begin_event;
            end
        end else if (producing || !done) begin
            if (producing && line < FRAME_H && slot_cycle < active_cycles) begin
                accumulator = accumulator + BEATS;
                if (accumulator >= active_cycles) begin
                    accumulator = accumulator - active_cycles;
                    produced = produced + 1;
                    if (produced == FRAME_BEATS) begin
                        frame_end <= 1'b1;
                        end_index <= event_index;
                    end
                end
            end
            slot_cycle = slot_cycle + 1;
            if (slot_cycle == line_cycles) begin
                slot_cycle = 0;
                accumulator = 0;
                line = line + 1;
                if (producing && line < FRAME_H && produced != line * BEATS) begin
                    $display("ERROR cam%0d: line %0d produced %0d beats", CAMERA, line, produced);
                    errors = errors + 1;
                end

                // Link loss on this camera's chosen event
                if (producing && kinds[event_index] == LOST && CAMERA == loss_camera && line == loss_line) begin
                    lost <= 1'b1;
                    lost_rise <= 1'b1;
                    lost_left = loss_cycles;
                    producing = 1'b0;
                end

                if (line == FRAME_H + vblank_lines) begin
                    if (producing && sent != FRAME_BEATS) begin
                        $display("ERROR cam%0d: event %0d has %0d beats unsent at the next frame start",
                                 CAMERA, event_index, FRAME_BEATS - sent);
                        errors = errors + 1;
                    end
                    event_index = event_index + 1;
                    if (stray_after(event_index))
                        event_index = event_index + 1;

                    // A loss that began after the previous frame's last beat
                    // takes this frame's whole slot, so nothing of it is sent.
                    if (loss_stopped(event_index)) begin
                        producing = 1'b0;
                        paused = 1'b1;
                    end else if (loss_after(event_index)) begin
                        producing = 1'b0;
                        line = 0;
                        slot_cycle = 0;
                    end else if (lost || lost_left > 0) begin
                        wait_start = 1'b1;
                        delay = 0;
                    end else begin
                        begin_event;
                    end
                end
            end
        end

        if (loss_start && CAMERA == stop_camera) begin
            lost <= 1'b1;
            lost_rise <= 1'b1;
            lost_left = stop_cycles;
            unstarted <= unstarted + 1;
        end else if (lost_left > 0) begin
            lost_left = lost_left - 1;
            if (lost_left == 0)
                lost <= 1'b0;
        end

        // Loss or stray beat a set number of cycles after the last beat.
        // Counting from the handshake, the subsystem first sees either one
        // at the edge loss_after_end (stray_after_end) cycles later.
        if (loss_wait > 0) begin
            loss_wait = loss_wait - 1;
            if (loss_wait == 0) begin
                lost <= 1'b1;
                lost_rise <= 1'b1;
                lost_left = loss_cycles;
                unstarted <= unstarted + 1;
            end
        end
        if (stray_wait > 0) begin
            stray_wait = stray_wait - 1;
            if (stray_wait == 0) begin
                stray_on = 1'b1;
                lost_rise <= 1'b1;
                stray_rise <= 1'b1;

                // After the loss the camera waits, so this beat aborts no frame
                // and must fall between the end of the loss and the next frame.
                if (!stray_in_loss) begin
                    unstarted <= unstarted + 1;
                end else if (lost || producing) begin
                    $display("ERROR cam%0d: stray beat of event %0d not between the end of the loss and the next frame",
                             CAMERA, event_index);
                    errors = errors + 1;
                end
                stray_in_loss = 1'b0;
            end
        end

        // Offer the next beat, holding one that was not taken
        gap = valid_gap > 0 && ($unsigned($random(rng)) % 100) < valid_gap;
        if (producing && sent < produced) begin
            if (produced - sent > backlog_max)
                backlog_max = produced - sent;
            if (sent == 0) begin
                waiting_sof = waiting_sof + 1;
                if (waiting_sof > sof_wait_max)
                    sof_wait_max = waiting_sof;
            end
        end
        if (sent != 0)
            waiting_sof = 0;
        if (!producing) begin
            valid <= 1'b0;
            sof <= 1'b0;
            eol <= 1'b0;
        end else if (valid && !taken && !restart && !stray_taken) begin
            valid <= 1'b1;
        end else if (sent < produced && !gap) begin
            valid <= 1'b1;
            data <= image[sent];
            sof <= sent == 0;
            eol <= (sent % BEATS) == BEATS - 1;
            restart = 1'b0;
        end else begin
            valid <= 1'b0;
            sof <= 1'b0;
            eol <= 1'b0;
        end
        if (stray_on) begin
            valid <= 1'b1;
            data <= 16'h5A5A;
            sof <= 1'b0;
            eol <= 1'b0;
        end
    end

endmodule
