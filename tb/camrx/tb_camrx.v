// Camera receiver testbench: deserializer model, receiver, stream checker
`timescale 1ns / 1fs

module tb_camrx;

    parameter FRAME_W = 1280;
    parameter FRAME_H = 96;
    parameter V_TOTAL = FRAME_H + 30;

    localparam BEATS = FRAME_W / 2;

    // Clocks and resets
    reg clk = 1'b0;
    always #10.0 clk = ~clk;

    reg core_arst_n = 1'b0;
    reg pix_arst_n  = 1'b0;

    wire pclk;
    wire rst_n;
    wire pix_rst_n;

    gen_rst_sync core_reset (.clk(clk),  .arst_n(core_arst_n), .rst_n(rst_n));
    gen_rst_sync pix_reset  (.clk(pclk), .arst_n(pix_arst_n),  .rst_n(pix_rst_n));

    // Source and receiver
    wire [11:0] pix_data;
    wire        pix_hs;
    wire        pix_vs;
    wire        pix_lock;

    deser_model #(.FRAME_W(FRAME_W), .FRAME_H(FRAME_H), .V_TOTAL(V_TOTAL)) model (
        .pclk(pclk), .data(pix_data), .hs(pix_hs), .vs(pix_vs), .lock(pix_lock));

    wire        cam_valid;
    reg         cam_ready;
    wire [15:0] cam_data;
    wire        cam_sof;
    wire        cam_eol;
    wire        cam_lost;

    trk_camrx #(.FRAME_W(FRAME_W), .FRAME_H(FRAME_H)) dut (
        .pclk(pclk), .pix_rst_n(pix_rst_n), .pix_data(pix_data), .pix_hs(pix_hs),
        .pix_vs(pix_vs), .pix_lock(pix_lock),
        .clk(clk), .rst_n(rst_n), .cam_valid(cam_valid), .cam_ready(cam_ready),
        .cam_data(cam_data), .cam_sof(cam_sof), .cam_eol(cam_eol), .cam_lost(cam_lost));

    // Error reporting
    integer errors = 0;

    task fail;
        input [8*80-1:0] message;
        begin
            errors = errors + 1;
            $display("ERROR at %0.1f us: %0s", $realtime / 1000.0, message);
            if (errors > 20) begin
                $display("RESULT: FAIL (%0d errors)", errors);
                $finish;
            end
        end
    endtask

    // Back-pressure: always ready, random ready, or one long stall at a frame start
    integer ready_mode = 0;
    integer stall_request = 0;
    integer stall_left = 0;
    integer stall_seed = 7;

    always @(posedge clk) begin
        if (stall_request != 0 && cam_valid && cam_sof && stall_left == 0) begin
            stall_left = stall_request;
            stall_request = 0;
        end
        if (stall_left > 0) begin
            stall_left = stall_left - 1;
            cam_ready <= 1'b0;
        end else if (ready_mode == 1)
            cam_ready <= ($random(stall_seed) & 3) != 0;
        else
            cam_ready <= 1'b1;
    end

    // Stream checker
    reg     in_frame = 1'b0;
    reg     lost_q = 1'b1;
    reg     loss_since_frame = 1'b1;
    integer frame_id = 0;
    integer last_frame = -1;
    integer line = 0;
    integer beat = 0;
    integer complete = 0;
    integer losses = 0;
    integer aborted = 0;
    integer beats_seen = 0;
    reg [7:0] expect_low;

    always @(posedge clk) begin
        lost_q <= cam_lost;
        if (cam_lost && !lost_q) begin
            losses = losses + 1;
            loss_since_frame = 1'b1;
            if (in_frame)
                aborted = aborted + 1;
            in_frame = 1'b0;
        end

        if (cam_valid && cam_lost)
            fail("beat offered while lost");
        if (cam_valid && !rst_n)
            fail("beat offered in core reset");
        if (cam_valid && cam_sof && cam_eol)
            fail("sof and eol on one beat");

        if (cam_valid && cam_ready) begin
            beats_seen = beats_seen + 1;
            if (cam_sof) begin
                if (in_frame)
                    fail("frame start inside a frame");
                in_frame = 1'b1;
                frame_id = (cam_data[7:0] * 241) & 255;
                line = 0;
                beat = 0;
            end else if (!in_frame)
                fail("beat outside a frame");

            if (in_frame) begin
                expect_low = 2 * beat + 3 * line + 17 * frame_id;
                if (cam_data[7:0] !== expect_low || cam_data[15:8] !== expect_low + 8'd1) begin
                    $display("frame %0d line %0d beat %0d data %h expected %h",
                             frame_id, line, beat, cam_data, {expect_low + 8'd1, expect_low});
                    fail("pixel data");
                end
                if (cam_eol != (beat == BEATS - 1))
                    fail("eol position");
                if (beat == BEATS - 1) begin
                    beat = 0;
                    line = line + 1;
                    if (line == FRAME_H) begin
                        in_frame = 1'b0;
                        complete = complete + 1;
                        if (!loss_since_frame && frame_id != ((last_frame + 1) & 255))
                            fail("frame dropped");
                        last_frame = frame_id;
                        loss_since_frame = 1'b0;
                    end
                end else
                    beat = beat + 1;
            end
        end
    end

    // FIFO fill, for the depth figure
    integer max_fill = 0;
    reg     stall_overflow = 1'b0;

    always @(posedge pclk)
        if (dut.wr_used > max_fill && !stall_overflow)
            max_fill = dut.wr_used;

    // Scenario helpers
    real line_ns;
    real frame_ns;
    real fault_at;

    task wait_frames;
        input integer count;
        integer target;
        real deadline;
        begin
            target = complete + count;
            deadline = $realtime + (count + 2) * frame_ns;
            while (complete < target && $realtime < deadline)
                @(posedge clk);
            if (complete < target)
                fail("frames missing");
        end
    endtask

    task mid_line;
        begin
            wait (model.v == 40 && model.h > 600);
        end
    endtask

    task expect_tracking;
        begin
            if (cam_lost)
                fail("camera lost before the fault");
        end
    endtask

    task expect_loss;
        real deadline;
        begin
            deadline = fault_at + 2.0 * line_ns;
            while (!cam_lost && $realtime < deadline)
                @(posedge clk);
            if (!cam_lost)
                fail("loss not declared within two line times");
            else
                $display("  loss declared %0.2f us after the fault",
                         ($realtime - fault_at) / 1000.0);
        end
    endtask

    task expect_no_loss;
        input integer before;
        begin
            if (losses != before)
                fail("unexpected loss");
        end
    endtask

    integer losses_before;

    initial begin
        line_ns  = model.line_ns(0);
        frame_ns = line_ns * V_TOTAL;
        cam_ready = 1'b1;

        $display("scenario: reset, start-up with +150 ppm drift and 50 ppm wander");
        model.offset_ppm = 150.0;
        model.wander_ppm = 50.0;
        #1000;
        pix_arst_n  = 1'b1;
        core_arst_n = 1'b1;
        wait_frames(2);

        $display("scenario: random back-pressure");
        ready_mode = 1;
        losses_before = losses;
        wait_frames(2);
        expect_no_loss(losses_before);

        $display("scenario: stall of 1,500 cycles at a frame start");
        ready_mode = 0;
        stall_request = 1500;
        wait_frames(2);
        expect_no_loss(losses_before);

        $display("scenario: 5 us LOCK glitch mid-line");
        mid_line;
        expect_tracking;
        fault_at = $realtime;
        fork
            model.drop_lock(5000.0);
            expect_loss;
        join
        wait_frames(2);

        $display("scenario: PCLK stopped for 200 us mid-line");
        mid_line;
        expect_tracking;
        fault_at = $realtime;
        fork
            model.stop_clock(200000.0);
            expect_loss;
        join
        wait_frames(2);

        $display("scenario: pixel-domain reset alone mid-line");
        mid_line;
        expect_tracking;
        fault_at = $realtime;
        fork
            begin
                pix_arst_n = 1'b0;
                #1000;
                pix_arst_n = 1'b1;
            end
            expect_loss;
        join
        wait_frames(2);

        $display("scenario: core reset alone mid-line, ready from the first cycle");
        mid_line;
        expect_tracking;
        fault_at = $realtime;
        fork
            begin
                core_arst_n = 1'b0;
                #1000;
                core_arst_n = 1'b1;
            end
            expect_loss;
        join
        wait_frames(2);

        $display("scenario: stall of 4,000 cycles overflows the FIFO");
        expect_tracking;
        losses_before = losses;
        stall_overflow = 1'b1;
        stall_request = 4000;
        wait_frames(2);
        stall_overflow = 1'b0;
        if (losses == losses_before)
            fail("overflow not reported as a loss");

        $display("scenario: -150 ppm drift with random back-pressure");
        model.offset_ppm = -150.0;
        ready_mode = 1;
        losses_before = losses;
        wait_frames(2);
        expect_no_loss(losses_before);

        $display("frames complete %0d, losses %0d, frames aborted %0d, beats %0d, FIFO fill %0d before the overflow",
                 complete, losses, aborted, beats_seen, max_fill);
        if (errors == 0)
            $display("RESULT: PASS");
        else
            $display("RESULT: FAIL (%0d errors)", errors);
        $finish;
    end

    // Watchdog for the whole run
    initial begin
        #200_000_000;
        fail("simulation timeout");
        $display("RESULT: FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
