// Top-level frame test: textured frames on camera 0, camera 1 stopped
`timescale 1ns / 1ps
module tb_subsys_frame;

    localparam FRAME_W = 1280;
    localparam FRAME_H = 96;

    reg clk = 1'b0;
    reg rst_n = 1'b1;

    always #10 clk = ~clk;

    reg         cam0_valid = 1'b0, cam0_sof = 1'b0, cam0_eol = 1'b0;
    reg  [15:0] cam0_data = 16'd0;
    wire        cam0_ready, cam1_ready;

    wire        mem_awvalid, mem_awready, mem_wvalid, mem_wready, mem_wlast;
    wire        mem_bvalid, mem_bready, mem_arvalid, mem_arready;
    wire        mem_rvalid, mem_rready, mem_rlast;
    wire [31:0] mem_awaddr, mem_araddr;
    wire [7:0]  mem_awlen, mem_arlen;
    wire [63:0] mem_wdata, mem_rdata;
    wire [1:0]  mem_bresp, mem_rresp;

    reg         psel = 1'b0, penable = 1'b0, pwrite = 1'b0;
    reg  [11:0] paddr = 12'd0;
    reg  [31:0] pwdata = 32'd0;
    wire [31:0] prdata;
    wire        pready, pslverr, pclk_en, irq;

    reg         evt_ready = 1'b1;
    wire        evt_valid, evt_camera;
    wire [15:0] evt_frame;
    wire [1:0]  evt_slot;
    wire [11:0] evt_count;
    wire [3:0]  evt_flags;
    wire [71:0] dbg_data;
    wire        dbg_valid;

    trk_subsys #(.FRAME_W(FRAME_W), .FRAME_H(FRAME_H), .MAX_TRACKS(1126)) dut (
        .clk(clk), .rst_n(rst_n), .pclk_en(pclk_en), .irq(irq),
        .cam0_valid(cam0_valid), .cam0_ready(cam0_ready), .cam0_data(cam0_data),
        .cam0_sof(cam0_sof), .cam0_eol(cam0_eol), .cam0_lost(1'b0),
        .cam1_valid(cam0_valid), .cam1_ready(cam1_ready), .cam1_data(cam0_data),
        .cam1_sof(cam0_sof), .cam1_eol(cam0_eol), .cam1_lost(1'b0),
        .mem_awvalid(mem_awvalid), .mem_awready(mem_awready), .mem_awaddr(mem_awaddr),
        .mem_awlen(mem_awlen), .mem_wvalid(mem_wvalid), .mem_wready(mem_wready),
        .mem_wdata(mem_wdata), .mem_wlast(mem_wlast), .mem_bvalid(mem_bvalid),
        .mem_bready(mem_bready), .mem_bresp(mem_bresp), .mem_arvalid(mem_arvalid),
        .mem_arready(mem_arready), .mem_araddr(mem_araddr), .mem_arlen(mem_arlen),
        .mem_rvalid(mem_rvalid), .mem_rready(mem_rready), .mem_rdata(mem_rdata),
        .mem_rresp(mem_rresp), .mem_rlast(mem_rlast),
        .apb_psel(psel), .apb_penable(penable), .apb_pwrite(pwrite), .apb_paddr(paddr),
        .apb_pwdata(pwdata), .apb_prdata(prdata), .apb_pready(pready),
        .apb_pslverr(pslverr),
        .evt_valid(evt_valid), .evt_ready(evt_ready), .evt_camera(evt_camera),
        .evt_frame(evt_frame), .evt_slot(evt_slot), .evt_count(evt_count),
        .evt_flags(evt_flags), .dbg_data(dbg_data), .dbg_valid(dbg_valid)
    );

    // Memory of 8 MB, filled with the arbiter bench's pattern
    `include "arb_common.vh"

    wire [31:0] memory_errors, memory_error_responses;
    wire [31:0] reads_outstanding, writes_outstanding, peak_reads, peak_writes;
    integer     word;

    axi_mem_model #(.WORDS(1 << 20), .FRAME_CHECKS(0), .KEEP_FAILED_WRITES(1)) memory (
        .clk(clk), .rst_n(rst_n),
        .aw_stall(7'd33), .w_stall(7'd25), .ar_stall(7'd33), .r_gap(7'd25), .b_gap(7'd50),
        .read_latency_min(8'd1), .read_latency_max(8'd32),
        .write_latency_min(8'd0), .write_latency_max(8'd15), .seed(32'd5),
        .inject_write_error(1'b0), .inject_read_error(1'b0),
        .epoch(8'd0), .started0(32'd0), .started1(32'd0), .locked0(3'd0), .locked1(3'd0),
        .sof_age0(32'd0), .sof_age1(32'd0), .grace_pyramid(32'd0), .grace_engine(32'd0),
        .awvalid(mem_awvalid), .awready(mem_awready), .awaddr(mem_awaddr),
        .awlen(mem_awlen), .wvalid(mem_wvalid), .wready(mem_wready), .wdata(mem_wdata),
        .wlast(mem_wlast), .bvalid(mem_bvalid), .bready(mem_bready), .bresp(mem_bresp),
        .arvalid(mem_arvalid), .arready(mem_arready), .araddr(mem_araddr),
        .arlen(mem_arlen), .rvalid(mem_rvalid), .rready(mem_rready), .rdata(mem_rdata),
        .rresp(mem_rresp), .rlast(mem_rlast),
        .errors(memory_errors), .error_responses(memory_error_responses),
        .peak_reads(peak_reads), .peak_writes(peak_writes),
        .reads_outstanding(reads_outstanding), .writes_outstanding(writes_outstanding),
        .beats_read(), .beats_written()
    );

    initial
        for (word = 0; word < (1 << 20); word = word + 1)
            memory.preload(word, fill_word(word * 8));

    integer errors = 0;

    task fail;
        input [8*72-1:0] what;
        begin
            $display("ERROR at %0t: %0s", $time, what);
            errors = errors + 1;
        end
    endtask

    // APB write on the pclk_en phase
    task apb_write;
        input [11:0] address;
        input [31:0] data;
        begin
            @(negedge clk);
            while (!pclk_en) @(negedge clk);
            psel = 1'b1; penable = 1'b0; pwrite = 1'b1; paddr = address; pwdata = data;
            @(negedge clk);
            @(negedge clk);
            penable = 1'b1;
            @(negedge clk);
            @(negedge clk);
            psel = 1'b0; penable = 1'b0;
        end
    endtask

    // Camera 1 gets the same stream while CTRL stops it, so it must stay
    // silent until the reset enables it again.
    reg     camera1_allowed = 1'b0;
    integer camera1_closed = 0;

    always @(posedge clk)
        if (!dut.camera1.gate_enable)
            camera1_closed = camera1_closed + 1;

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

    task send_frame;
        input integer shift;
        begin
            send_rows(shift, FRAME_H);
        end
    endtask

    task send_rows;
        input integer shift;
        input integer rows;
        integer row, beat;
        begin
            for (row = 0; row < rows; row = row + 1) begin
                beat = 0;
                while (beat < FRAME_W / 2) begin
                    @(negedge clk);
                    cam0_valid = 1'b1;
                    cam0_sof = row == 0 && beat == 0;
                    cam0_eol = beat == FRAME_W / 2 - 1;
                    cam0_data = {pixel(2 * beat + 1 - shift, row), pixel(2 * beat - shift, row)};
                    @(posedge clk);
                    if (cam0_ready)
                        beat = beat + 1;
                end
                @(negedge clk);
                cam0_valid = 1'b0;
                repeat (470) @(negedge clk);
            end
            cam0_sof = 1'b0;
            cam0_eol = 1'b0;
        end
    endtask

    // Events
    integer    events = 0;
    integer    camera1_events = 0;
    reg [11:0] camera1_count;
    reg [15:0] event_frame [0:7];
    reg [11:0] event_count [0:7];
    reg [1:0]  event_slot [0:7];
    reg [3:0]  event_flags [0:7];

    always @(posedge clk)
        if (evt_valid && evt_ready) begin
            $display("event: camera %0d frame %0d slot %0d count %0d flags %b at %0t",
                     evt_camera, evt_frame, evt_slot, evt_count, evt_flags, $time);
            if (evt_camera && !camera1_allowed)
                fail("event from the stopped camera 1");
            if (evt_camera) begin
                camera1_events = camera1_events + 1;
                camera1_count = evt_count;
            end else begin
            event_frame[events % 8] = evt_frame;
            event_count[events % 8] = evt_count;
            event_slot[events % 8] = evt_slot;
            event_flags[events % 8] = evt_flags;
            events = events + 1;
            end
        end

    task check_list;
        input integer index;
        reg [63:0] header;
        begin
            header = memory.memory[(24'h300000 + event_slot[index] * 24'h8000) / 8];
            $display("list %0d header %h", index, header);
            if (header[63:56] !== 8'hA5 || header[15:0] !== event_frame[index] ||
                header[16] !== 1'b0 || header[28:17] !== event_count[index] ||
                header[32:29] !== event_flags[index])
                fail("list header does not match its event");
        end
    endtask

    // Records of the two lists. Tracks kept in the second frame should have
    // moved one pixel in x. The subpixel fit may add up to half a pixel, and
    // a few wrong matches on this synthetic texture are possible, so at least
    // 90 % of them must lie within half a pixel of the true motion.
    reg [13:0] start_x [0:1023];
    reg [12:0] start_y [0:1023];
    integer    tracked, close, record_index, step_x, step_y;

    task check_records;
        reg [63:0] record;
        reg [23:0] base;
        begin
            base = 24'h300000 + event_slot[0] * 24'h8000;
            for (record_index = 0; record_index < event_count[0]; record_index = record_index + 1) begin
                record = memory.memory[(base + 8 + record_index * 8) / 8];
                if (record[30:27] !== 4'd1)
                    fail("first list holds a record that is not NEW");
                start_x[record[42:32]] = record[13:0];
                start_y[record[42:32]] = record[26:14];
            end
            base = 24'h300000 + event_slot[1] * 24'h8000;
            tracked = 0;
            close = 0;
            for (record_index = 0; record_index < event_count[1]; record_index = record_index + 1) begin
                record = memory.memory[(base + 8 + record_index * 8) / 8];
                if (record[30:27] != 4'd1 && record[30:27] != 4'd8)
                    engine_records = engine_records + 1;
                if (record[30:27] == 4'd0) begin
                    tracked = tracked + 1;
                    step_x = record[13:0] - start_x[record[42:32]];
                    step_y = record[26:14] - start_y[record[42:32]];
                    if (step_x >= 4 && step_x <= 12 && step_y >= -4 && step_y <= 4)
                        close = close + 1;
                    else
                        $display("slot %0d moved (%0d, %0d) eighths", record[42:32], step_x,
                                 step_y);
                end
            end
            $display("second list: %0d of %0d records TRACKED, %0d within half a pixel",
                     tracked, event_count[1], close);
            if (tracked == 0 || close * 10 < tracked * 9)
                fail("too few tracks kept within half a pixel of a one-pixel shift");
        end
    endtask

    // Engine results on the debug probe (PROBE_SEL resets to camera 0 results)
    integer probe_results = 0;
    integer engine_records = 0;

    always @(posedge clk)
        if (dbg_valid)
            probe_results = probe_results + 1;

    integer wait_cycles;

    initial begin
        // Random values on a 4-pixel grid, interpolated, so that the texture
        // has no period that a one-pixel shift could alias onto
        for (i = 0; i < (FRAME_W / 4 + 2) * (FRAME_H / 4 + 2); i = i + 1)
            grid[i] = $random & 255;
        for (y = 0; y < FRAME_H; y = y + 1)
            for (x = 0; x < FRAME_W; x = x + 1)
                image[y * FRAME_W + x] =
                    ((grid[(y / 4) * (FRAME_W / 4 + 2) + x / 4] * (4 - x % 4) * (4 - y % 4) +
                      grid[(y / 4) * (FRAME_W / 4 + 2) + x / 4 + 1] * (x % 4) * (4 - y % 4) +
                      grid[(y / 4 + 1) * (FRAME_W / 4 + 2) + x / 4] * (4 - x % 4) * (y % 4) +
                      grid[(y / 4 + 1) * (FRAME_W / 4 + 2) + x / 4 + 1] * (x % 4) * (y % 4))
                     / 16) & 255;
        #1 rst_n = 1'b0;
        repeat (4) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        apb_write(12'h004, 32'd1);
        repeat (1200) @(posedge clk);

        send_frame(0);
        repeat (3000) @(posedge clk);
        send_frame(1);

        wait_cycles = 0;
        while (events < 2 && wait_cycles < 400000) begin
            @(posedge clk);
            wait_cycles = wait_cycles + 1;
        end
        repeat (100) @(posedge clk);

        if (events != 2)
            fail("expected two list events from camera 0");
        else begin
            check_list(0);
            check_list(1);
            if (event_count[0] == 0)
                fail("first frame seeded no track");
            else
                check_records;
            if (probe_results != engine_records)
                $display("ERROR: %0d results on the probe, %0d engine records in the lists",
                         probe_results, engine_records);
            else
                $display("probe: %0d engine results", probe_results);
        end

        // Reset in the middle of a frame, then a frame that starts in the
        // first cycle after the reset ends. It must give list 0 again with
        // new tracks only.
        send_rows(0, 40);
        $display("camera 1 gate closed in %0d cycles", camera1_closed);
        if (camera1_closed < 200000)
            fail("clock gate of the stopped camera 1 mostly open");
        @(negedge clk);
        camera1_allowed = 1'b1;
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        @(posedge dut.reset_n);
        send_frame(0);
        wait_cycles = 0;
        while (events < 3 && wait_cycles < 400000) begin
            @(posedge clk);
            wait_cycles = wait_cycles + 1;
        end
        repeat (100) @(posedge clk);
        if (events != 3)
            fail("expected a list event after the reset");
        else begin
            check_list(2);
            if (event_frame[2] !== 16'd0 || event_count[2] !== event_count[0] ||
                event_flags[2] !== 4'd0)
                fail("list after the reset differs from the first list");
        end
        if (camera1_events != 1 || camera1_count !== event_count[0])
            fail("camera 1 did not give the same first list after the reset");

        if (memory_errors != 0)
            fail("memory protocol errors");
        if (errors == 0)
            $display("TB_SUBSYS_FRAME PASS");
        else
            $display("TB_SUBSYS_FRAME FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
