// Four-state check of trk_subsys: no unknown control output once reset is over
`timescale 1ns / 1ps

module xcheck_tb;

    parameter FRAME_W = 1280;
    parameter FRAME_H = 96;
    parameter CYCLES  = 20000;

    localparam BEATS = FRAME_W / 2 * FRAME_H;

    reg clk = 1'b0;
    reg rst_n = 1'b0;
    integer cycle = 0;

    always #10 clk = ~clk;

    // Camera 0 sends the start of a frame, camera 1 stays idle
    reg  [15:0] image [0:BEATS-1];
    reg         cam0_valid = 1'b0;
    reg  [15:0] cam0_data = 16'd0;
    reg         cam0_sof = 1'b0;
    reg         cam0_eol = 1'b0;
    integer     sent = 0;
    wire        cam0_ready, cam1_ready;

    wire        pclk_en, irq;
    wire        mem_awvalid, mem_awready, mem_wvalid, mem_wready, mem_wlast;
    wire        mem_bvalid, mem_bready, mem_arvalid, mem_arready;
    wire        mem_rvalid, mem_rready, mem_rlast;
    wire [31:0] mem_awaddr, mem_araddr;
    wire [7:0]  mem_awlen, mem_arlen;
    wire [63:0] mem_wdata, mem_rdata;
    wire [1:0]  mem_bresp, mem_rresp;
    wire [31:0] apb_prdata;
    wire        apb_pready, apb_pslverr;
    wire        evt_valid, evt_camera;
    wire [15:0] evt_frame;
    wire [1:0]  evt_slot;
    wire [11:0] evt_count;
    wire [3:0]  evt_flags;
    wire [71:0] dbg_data;
    wire        dbg_valid;

    trk_subsys #(.FRAME_W(FRAME_W), .FRAME_H(FRAME_H)) dut (
        .clk (clk), .rst_n (rst_n), .pclk_en (pclk_en), .irq (irq),
        .cam0_valid (cam0_valid), .cam0_ready (cam0_ready), .cam0_data (cam0_data),
        .cam0_sof (cam0_sof), .cam0_eol (cam0_eol), .cam0_lost (1'b0),
        .cam1_valid (1'b0), .cam1_ready (cam1_ready), .cam1_data (16'd0),
        .cam1_sof (1'b0), .cam1_eol (1'b0), .cam1_lost (1'b0),
        .mem_awvalid (mem_awvalid), .mem_awready (mem_awready), .mem_awaddr (mem_awaddr),
        .mem_awlen (mem_awlen), .mem_wvalid (mem_wvalid), .mem_wready (mem_wready),
        .mem_wdata (mem_wdata), .mem_wlast (mem_wlast), .mem_bvalid (mem_bvalid),
        .mem_bready (mem_bready), .mem_bresp (mem_bresp), .mem_arvalid (mem_arvalid),
        .mem_arready (mem_arready), .mem_araddr (mem_araddr), .mem_arlen (mem_arlen),
        .mem_rvalid (mem_rvalid), .mem_rready (mem_rready), .mem_rdata (mem_rdata),
        .mem_rresp (mem_rresp), .mem_rlast (mem_rlast),
        .apb_psel (1'b0), .apb_penable (1'b0), .apb_pwrite (1'b0), .apb_paddr (12'd0),
        .apb_pwdata (32'd0), .apb_prdata (apb_prdata), .apb_pready (apb_pready),
        .apb_pslverr (apb_pslverr),
        .evt_valid (evt_valid), .evt_ready (1'b1), .evt_camera (evt_camera),
        .evt_frame (evt_frame), .evt_slot (evt_slot), .evt_count (evt_count),
        .evt_flags (evt_flags), .dbg_data (dbg_data), .dbg_valid (dbg_valid)
    );

    wire [31:0] mem_errors, error_responses, peak_reads, peak_writes;
    wire [63:0] beats_read, beats_written;

    axi_mem_model #(.WORDS(1 << 21)) ram (
        .clk (clk), .rst_n (rst_n),
        .aw_stall (7'd20), .w_stall (7'd20), .ar_stall (7'd20), .r_gap (7'd10), .b_gap (7'd10),
        .read_latency_min (8'd2), .read_latency_max (8'd20),
        .write_latency_min (8'd1), .write_latency_max (8'd20), .seed (32'd5),
        .inject_write_error (1'b0), .inject_read_error (1'b0), .epoch (8'd1),
        .started0 (32'd1), .started1 (32'd0), .locked0 (3'd0), .locked1 (3'd0),
        .sof_age0 (32'd0), .sof_age1 (32'd0), .grace_pyramid (32'd0), .grace_engine (32'd0),
        .awvalid (mem_awvalid), .awready (mem_awready), .awaddr (mem_awaddr), .awlen (mem_awlen),
        .wvalid (mem_wvalid), .wready (mem_wready), .wdata (mem_wdata), .wlast (mem_wlast),
        .bvalid (mem_bvalid), .bready (mem_bready), .bresp (mem_bresp),
        .arvalid (mem_arvalid), .arready (mem_arready), .araddr (mem_araddr), .arlen (mem_arlen),
        .rvalid (mem_rvalid), .rready (mem_rready), .rdata (mem_rdata), .rresp (mem_rresp),
        .rlast (mem_rlast),
        .errors (mem_errors), .error_responses (error_responses),
        .peak_reads (peak_reads), .peak_writes (peak_writes),
        .beats_read (beats_read), .beats_written (beats_written)
    );

    reg [8*256-1:0] frame_file;

    initial begin
        if (!$value$plusargs("frame=%s", frame_file)) begin
            $display("ERROR: no +frame");
            $finish;
        end
        $readmemh(frame_file, image);
        repeat (5) @(posedge clk);
        rst_n <= 1'b1;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (cam0_valid && cam0_ready)
            sent = sent + 1;
        if (rst_n && sent < BEATS && (!cam0_valid || cam0_ready)) begin
            cam0_valid <= 1'b1;
            cam0_data <= image[sent];
            cam0_sof <= sent == 0;
            cam0_eol <= (sent % (FRAME_W / 2)) == FRAME_W / 2 - 1;
        end else if (cam0_ready || sent >= BEATS) begin
            cam0_valid <= 1'b0;
        end
    end

    // Control outputs, checked from the third cycle after the release, and
    // the payload of every valid that is high
    wire [12:0] control = {pclk_en, irq, cam0_ready, cam1_ready, mem_awvalid, mem_wvalid,
                           mem_bready, mem_arvalid, mem_rready, apb_pready, apb_pslverr,
                           evt_valid, dbg_valid};
    wire        payload_unknown = (mem_awvalid && ^{mem_awaddr, mem_awlen} === 1'bx) ||
                                  (mem_arvalid && ^{mem_araddr, mem_arlen} === 1'bx) ||
                                  (mem_wvalid && mem_wlast === 1'bx) ||
                                  (evt_valid && ^{evt_camera, evt_frame, evt_slot, evt_count, evt_flags} === 1'bx);
    integer released = 0;
    integer unknown = 0;
    integer checked = 0;

    always @(posedge clk) begin
        if (rst_n)
            released = released + 1;
        if (released > 2) begin
            checked = checked + 1;
            if (^control === 1'bx || payload_unknown) begin
                unknown = unknown + 1;
                if (unknown <= 10)
                    $display("ERROR cycle %0d: unknown output, control %b, payload %b", cycle, control, payload_unknown);
            end
        end
        if (cycle == CYCLES) begin
            $display("STAT cycles %0d checked %0d unknown %0d beats_sent %0d writes %0d reads %0d mem_errors %0d",
                     cycle, checked, unknown, sent, beats_written, beats_read, mem_errors);
            if (unknown == 0 && checked > 0)
                $display("PASS");
            else
                $display("FAIL");
            $finish;
        end
    end

endmodule
