// Top-level smoke test: reset refusal, first access, clock gate and probe
`timescale 1ns / 1ps
module tb_subsys_smoke;

    reg clk = 1'b0;
    reg rst_n = 1'b1;

    always #10 clk = ~clk;

    reg         cam0_valid = 1'b0, cam0_sof = 1'b0, cam0_eol = 1'b0, cam0_lost = 1'b0;
    reg         cam1_valid = 1'b0, cam1_sof = 1'b0, cam1_eol = 1'b0, cam1_lost = 1'b0;
    reg  [15:0] cam0_data = 16'd0, cam1_data = 16'd0;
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

    trk_subsys #(.FRAME_W(1280), .FRAME_H(96), .MAX_TRACKS(1126)) dut (
        .clk(clk), .rst_n(rst_n), .pclk_en(pclk_en), .irq(irq),
        .cam0_valid(cam0_valid), .cam0_ready(cam0_ready), .cam0_data(cam0_data),
        .cam0_sof(cam0_sof), .cam0_eol(cam0_eol), .cam0_lost(cam0_lost),
        .cam1_valid(cam1_valid), .cam1_ready(cam1_ready), .cam1_data(cam1_data),
        .cam1_sof(cam1_sof), .cam1_eol(cam1_eol), .cam1_lost(cam1_lost),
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

    // APB master on the pclk_en phase
    reg        sampled_enable, sampled_ready, sampled_error;
    reg [31:0] sampled_data;

    task pclk_edge;
        begin
            sampled_enable = 1'b0;
            while (!sampled_enable) begin
                @(negedge clk);
                sampled_enable = pclk_en;
                sampled_ready = pready;
                sampled_error = pslverr;
                sampled_data = prdata;
                @(posedge clk);
            end
            #1;
        end
    endtask

    task apb;
        input        is_write;
        input [11:0] address;
        input [31:0] data;
        begin
            psel = 1'b1;
            penable = 1'b0;
            pwrite = is_write;
            paddr = address;
            pwdata = data;
            pclk_edge;
            penable = 1'b1;
            pclk_edge;
            while (!sampled_ready)
                pclk_edge;
            psel = 1'b0;
            penable = 1'b0;
        end
    endtask

    // Control outputs never unknown outside reset
    always @(posedge clk)
        if (dut.reset_n === 1'b1 &&
            ^{cam0_ready, cam1_ready, mem_awvalid, mem_arvalid, mem_wvalid, mem_bready,
              mem_rready, pready, evt_valid, irq, dbg_valid, pclk_en} === 1'bx)
            fail("unknown control output");

    task check_refusal;
        begin
            if (cam0_ready !== 1'b0 || cam1_ready !== 1'b0 || mem_awvalid !== 1'b0 ||
                mem_arvalid !== 1'b0 || mem_wvalid !== 1'b0 || pready !== 1'b0 ||
                evt_valid !== 1'b0 || mem_bready !== 1'b1 || mem_rready !== 1'b1)
                fail("a port accepts transfers in reset");
        end
    endtask

    integer wait_cycles, i;

    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("tb_subsys_smoke.vcd");
            $dumpvars(0, tb_subsys_smoke);
        end

        // Reset
        #1 rst_n = 1'b0;
        repeat (4) @(posedge clk);
        #1 check_refusal;
        @(negedge clk);
        rst_n = 1'b1;
        @(posedge dut.reset_n);
        #1;

        // First access after reset
        apb(1'b0, 12'h000, 32'd0);
        if (sampled_data !== 32'h54524B01 || sampled_error)
            fail("ID in the first access after reset");
        apb(1'b0, 12'h01C, 32'd0);
        if (sampled_data !== 32'h0013_0466)
            fail("CAPACITY");

        // Disable both cameras, the gates must close
        apb(1'b1, 12'h004, 32'd0);
        wait_cycles = 0;
        while ((dut.camera0.gate_enable || dut.camera1.gate_enable) && wait_cycles < 2000) begin
            @(posedge clk);
            wait_cycles = wait_cycles + 1;
        end
        if (wait_cycles >= 2000)
            fail("clock gates did not close with both cameras disabled");
        else
            $display("gates closed %0d cycles after the CTRL write", wait_cycles);

        // Beats for a stopped camera are dropped without opening the gate
        @(negedge clk);
        for (i = 0; i < 200; i = i + 1) begin
            cam0_valid = 1'b1;
            cam0_sof = (i == 0);
            cam0_eol = (i % 64 == 63);
            cam0_data = i;
            #1;
            if (!cam0_ready)
                fail("stopped camera does not drain its stream");
            if (dut.camera0.gate_enable)
                fail("stream opened the clock gate of a stopped camera");
            @(negedge clk);
        end
        cam0_valid = 1'b0;
        cam0_sof = 1'b0;
        cam0_eol = 1'b0;

        // A list acknowledge reaches the stopped table
        apb(1'b1, 12'h11C, 32'd1);
        apb(1'b0, 12'h114, 32'd0);
        if (sampled_data[7:0] !== 8'd0)
            fail("list ring not free after acknowledge");

        // Probe select and an event-free idle period
        apb(1'b1, 12'h020, 32'd8);
        repeat (200) @(posedge clk);

        // Enable again, the gates open
        apb(1'b1, 12'h004, 32'd3);
        @(posedge clk);
        #1;
        if (!dut.camera0.gate_enable || !dut.camera1.gate_enable)
            fail("gates not open after enable");

        // Reset in mid-run, then an access in the first cycle after it
        apb(1'b1, 12'h010, 32'd7);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        #1 check_refusal;
        @(negedge clk);
        rst_n = 1'b1;
        @(posedge dut.reset_n);
        #1;
        apb(1'b0, 12'h010, 32'd0);
        if (sampled_data !== 32'd400)
            fail("TEXTURE_MIN after reset");

        repeat (100) @(posedge clk);
        if (memory_errors != 0)
            fail("memory protocol errors");
        if (errors == 0)
            $display("TB_SUBSYS_SMOKE PASS");
        else
            $display("TB_SUBSYS_SMOKE FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #5_000_000;
        $display("ERROR timeout");
        $display("TB_SUBSYS_SMOKE FAIL (timeout)");
        $finish;
    end

endmodule
