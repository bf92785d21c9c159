// Camera deserializer, behavioural: 720p timing, drifting PCLK, LOCK and PCLK faults
`timescale 1ns / 1fs

module deser_model #(
    parameter FRAME_W  = 1280,
    parameter FRAME_H  = 720,
    parameter H_SYNC   = 40,
    parameter H_BACK   = 220,
    parameter H_TOTAL  = 1650,
    parameter V_SYNC   = 5,
    parameter V_BACK   = 20,
    parameter V_TOTAL  = 750,
    parameter SEED     = 1
) (
    output reg        pclk,
    output reg [11:0] data,
    output reg        hs,
    output reg        vs,
    output reg        lock
);

    // Pixel clock, nominal 74.25 MHz. The period follows a fixed offset plus a
    // triangular wander, both in ppm.
    real nominal_mhz  = 74.25;
    real offset_ppm   = 0.0;
    real wander_ppm   = 0.0;
    real wander_us    = 500.0;
    reg  clock_run    = 1'b1;
    reg  locked       = 1'b1;

    integer frame;
    integer h;
    integer v;
    integer seed;

    // Vertical blanking, +vblank_lines=<n> at run time. The front porch is cut
    // first, then the back porch and the sync, so below V_SYNC + V_BACK lines
    // the first active line follows the VS edge by exactly n lines and the
    // receiver's V_START must be set to n. At 0 VS rises with the first active
    // line. Active lines keep their numbers, and the lines before the frame's
    // first line are skipped.
    integer vblank;
    integer lead;
    integer first_line;
    integer last_line;
    integer sync_lines;

    function real drift_ppm;
        input real now_ns;
        real phase;
        begin
            phase = now_ns / (wander_us * 1000.0);
            phase = phase - $floor(phase);
            if (phase < 0.5)
                drift_ppm = offset_ppm + wander_ppm * (4.0 * phase - 1.0);
            else
                drift_ppm = offset_ppm + wander_ppm * (3.0 - 4.0 * phase);
        end
    endfunction

    real half_ns;

    initial begin
        pclk = 1'b0;
        forever begin
            half_ns = 500.0 / (nominal_mhz * (1.0 + drift_ppm($realtime) * 1.0e-6));
            #(half_ns);
            if (clock_run)
                pclk = ~pclk;
        end
    end

    // Pixel value, bits 11:4 follow the position so that the checker can
    // rebuild every beat, bits 3:0 are noise that the receiver must drop
    function [7:0] pixel_value;
        input integer f;
        input integer line;
        input integer x;
        begin
            pixel_value = (x + 3 * line + 17 * f) & 255;
        end
    endfunction

    // Outputs change on the falling edge, in the middle of the receiver's
    // sampling window
    always @(negedge pclk) begin
        if (h == H_TOTAL - 1) begin
            h = 0;
            if (v == last_line) begin
                v = first_line;
                frame = frame + 1;
            end else
                v = v + 1;
        end else
            h = h + 1;

        lock <= locked;
        if (!locked) begin
            hs   <= $random(seed);
            vs   <= $random(seed);
            data <= $random(seed);
        end else begin
            hs <= h < H_SYNC;
            vs <= v >= first_line && v < first_line + sync_lines;
            if (h >= H_SYNC + H_BACK && h < H_SYNC + H_BACK + FRAME_W &&
                v >= V_SYNC + V_BACK && v < V_SYNC + V_BACK + FRAME_H)
                data <= {pixel_value(frame, v - V_SYNC - V_BACK, h - H_SYNC - H_BACK),
                         4'h0} | ($random(seed) & 12'h00F);
            else
                data <= $random(seed);
        end
    end

    initial begin
        if (!$value$plusargs("vblank_lines=%d", vblank))
            vblank = V_TOTAL - FRAME_H;
        if (vblank < 0) begin
            $display("ERROR: deser_model: vblank_lines=%0d", vblank);
            $finish;
        end
        lead       = vblank < V_SYNC + V_BACK ? vblank : V_SYNC + V_BACK;
        first_line = V_SYNC + V_BACK - lead;
        last_line  = V_SYNC + V_BACK + FRAME_H - 1 + vblank - lead;
        sync_lines = lead == 0 ? 1 : lead < V_SYNC ? lead : V_SYNC;

        seed = SEED;
        h    = H_TOTAL - 1;
        v    = last_line;
        frame = -1;
        hs   = 1'b0;
        vs   = 1'b0;
        lock = 1'b1;
        data = 12'd0;
    end

    // Fault controls
    task drop_lock;
        input real duration_ns;
        begin
            locked = 1'b0;
            #(duration_ns);
            locked = 1'b1;
        end
    endtask

    task stop_clock;
        input real duration_ns;
        begin
            clock_run = 1'b0;
            #(duration_ns);
            clock_run = 1'b1;
        end
    endtask

    // The next falling edge starts a new frame with VS and HS high, as a
    // deserializer does that has just locked again. Whatever is left of the
    // current frame is skipped.
    task restart_frame;
        begin
            h = H_TOTAL - 1;
            v = last_line;
        end
    endtask

    function real line_ns;
        input integer dummy;
        begin
            line_ns = H_TOTAL * 1000.0 / nominal_mhz;
        end
    endfunction

endmodule
