// Prototype top level for the LFE5U-85F board
module trk_top #(
    parameter FRAME_W    = 1280,
    parameter FRAME_H    = 720,
    parameter MAX_TRACKS = 1126
) (
    input         osc_25m,
    input         rst_btn_n,
    output [3:0]  led,
    input         trig_in,
    output        trig_out,

    input         cam0_pclk,
    input  [11:0] cam0_d,
    input         cam0_hs,
    input         cam0_vs,
    input         cam0_lock,
    output        cam0_pdb,
    inout         cam0_scl,
    inout         cam0_sda,

    input         cam1_pclk,
    input  [11:0] cam1_d,
    input         cam1_hs,
    input         cam1_vs,
    input         cam1_lock,
    output        cam1_pdb,
    inout         cam1_scl,
    inout         cam1_sda,

    inout         sdram_clk,
    output [11:0] sdram_a,
    output [1:0]  sdram_ba,
    output        sdram_ras_n,
    output        sdram_cas_n,
    output        sdram_we_n,
    inout  [31:0] sdram_dq,

    input         usb_ifclk,
    inout  [15:0] usb_fd,
    output        usb_slrd_n,
    output        usb_slwr_n,
    output        usb_sloe_n,
    output        usb_fifoadr1,
    output        usb_pktend_n,
    input         usb_flagb,
    input         usb_flagc
);

    // Clocks: VCO 600 MHz. clk_sdram_out lags clk_sdram by four VCO periods
    // (6.67 ns, 240 degrees), the middle of the window that commands and write
    // data leave at the SDRAM (memory controller document, section "SDRAM pin
    // timing budget").
    wire clk_sdram;
    wire clk_sdram_out;
    wire clk_core;
    wire pll_locked;

    trk_pll #(
        .CLKFB_DIV(4),
        .CLKOP_DIV(6),
        .CLKOP_CPHASE(2),
        .CLKOP_FPHASE(0),
        .CLKOS_DIV(6),
        .CLKOS_CPHASE(6),
        .CLKOS_FPHASE(0),
        .CLKOS2_DIV(12),
        .CLKOS2_CPHASE(2),
        .CLKOS2_FPHASE(0)
    ) pll (
        .clki(osc_25m),
        .clkop(clk_sdram),
        .clkos(clk_sdram_out),
        .clkos2(clk_core),
        .lock(pll_locked)
    );

    // Capture clock from the SDRAM clock pad's own input buffer. CLKOP closes
    // the loop over a short fabric route, so the PLL cancels that route but not
    // the global network that takes CLKOS to the data input registers. CLKOS
    // is set 4 7/8 VCO periods (8.125 ns) behind CLKOP, i.e. 1.875 ns ahead,
    // which puts the capture edge in the middle of the read window with that
    // insertion delay counted (memory controller document, section "SDRAM pin
    // timing budget").
    wire clk_feedback;
    wire clk_capture;
    wire capture_locked;

    /* verilator lint_off PINCONNECTEMPTY */
    trk_pll #(
        .CLKFB_DIV(1),
        .CLKOP_DIV(6),
        .CLKOP_CPHASE(2),
        .CLKOP_FPHASE(0),
        .CLKOS_DIV(6),
        .CLKOS_CPHASE(6),
        .CLKOS_FPHASE(7)
    ) capture_pll (
        .clki(clk_feedback),
        .clkop(),
        .clkos(clk_capture),
        .clkos2(),
        .lock(capture_locked)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Resets, one synchronizer per domain. The SDRAM side also waits for the
    // capture PLL, and a loss of its lock restarts the SDRAM side, which then
    // measures its read latency again.
    wire board_rst_n = rst_btn_n & pll_locked;
    wire sdram_arst_n = board_rst_n & capture_locked;
    wire rst_core_n;
    wire rst_sdram_n;
    wire rst_capture_n;
    wire rst_pix0_n;
    wire rst_pix1_n;
    wire pclk0;
    wire pclk1;

    gen_rst_sync core_reset  (.clk(clk_core),  .arst_n(board_rst_n), .rst_n(rst_core_n));
    gen_rst_sync sdram_reset (.clk(clk_sdram), .arst_n(sdram_arst_n), .rst_n(rst_sdram_n));
    gen_rst_sync capture_reset (.clk(clk_capture), .arst_n(sdram_arst_n), .rst_n(rst_capture_n));
    gen_rst_sync pix0_reset  (.clk(pclk0),     .arst_n(board_rst_n), .rst_n(rst_pix0_n));
    gen_rst_sync pix1_reset  (.clk(pclk1),     .arst_n(board_rst_n), .rst_n(rst_pix1_n));

    // Cameras
    wire [11:0] pix0_data;
    wire        pix0_hs;
    wire        pix0_vs;
    wire        pix0_lock;
    wire [11:0] pix1_data;
    wire        pix1_hs;
    wire        pix1_vs;
    wire        pix1_lock;

    wire [1:0] i2c_scl_low;
    wire [1:0] i2c_sda_low;
    wire [1:0] i2c_scl_in;
    wire [1:0] i2c_sda_in;

    trk_io_cam cam0_io (
        .pad_pclk(cam0_pclk), .pad_d(cam0_d), .pad_hs(cam0_hs), .pad_vs(cam0_vs),
        .pad_lock(cam0_lock), .pad_pdb(cam0_pdb), .pad_scl(cam0_scl), .pad_sda(cam0_sda),
        .pclk(pclk0), .pix_data(pix0_data), .pix_hs(pix0_hs), .pix_vs(pix0_vs),
        .pix_lock(pix0_lock), .pdb(1'b1), .scl_low(i2c_scl_low[0]), .sda_low(i2c_sda_low[0]),
        .scl_in(i2c_scl_in[0]), .sda_in(i2c_sda_in[0]));

    trk_io_cam cam1_io (
        .pad_pclk(cam1_pclk), .pad_d(cam1_d), .pad_hs(cam1_hs), .pad_vs(cam1_vs),
        .pad_lock(cam1_lock), .pad_pdb(cam1_pdb), .pad_scl(cam1_scl), .pad_sda(cam1_sda),
        .pclk(pclk1), .pix_data(pix1_data), .pix_hs(pix1_hs), .pix_vs(pix1_vs),
        .pix_lock(pix1_lock), .pdb(1'b1), .scl_low(i2c_scl_low[1]), .sda_low(i2c_sda_low[1]),
        .scl_in(i2c_scl_in[1]), .sda_in(i2c_sda_in[1]));

    wire        cam0_valid;
    wire        cam0_ready;
    wire [15:0] cam0_data;
    wire        cam0_sof;
    wire        cam0_eol;
    wire        cam0_lost;
    wire        cam1_valid;
    wire        cam1_ready;
    wire [15:0] cam1_data;
    wire        cam1_sof;
    wire        cam1_eol;
    wire        cam1_lost;

    trk_camrx #(.FRAME_W(FRAME_W), .FRAME_H(FRAME_H)) cam0_rx (
        .pclk(pclk0), .pix_rst_n(rst_pix0_n), .pix_data(pix0_data), .pix_hs(pix0_hs),
        .pix_vs(pix0_vs), .pix_lock(pix0_lock),
        .clk(clk_core), .rst_n(rst_core_n), .cam_valid(cam0_valid), .cam_ready(cam0_ready),
        .cam_data(cam0_data), .cam_sof(cam0_sof), .cam_eol(cam0_eol), .cam_lost(cam0_lost));

    trk_camrx #(.FRAME_W(FRAME_W), .FRAME_H(FRAME_H)) cam1_rx (
        .pclk(pclk1), .pix_rst_n(rst_pix1_n), .pix_data(pix1_data), .pix_hs(pix1_hs),
        .pix_vs(pix1_vs), .pix_lock(pix1_lock),
        .clk(clk_core), .rst_n(rst_core_n), .cam_valid(cam1_valid), .cam_ready(cam1_ready),
        .cam_data(cam1_data), .cam_sof(cam1_sof), .cam_eol(cam1_eol), .cam_lost(cam1_lost));

    // Subsystem
    wire        mem_awvalid;
    wire        mem_awready;
    wire [31:0] mem_awaddr;
    wire [7:0]  mem_awlen;
    wire        mem_wvalid;
    wire        mem_wready;
    wire [63:0] mem_wdata;
    wire        mem_wlast;
    wire        mem_bvalid;
    wire        mem_bready;
    wire [1:0]  mem_bresp;
    wire        mem_arvalid;
    wire        mem_arready;
    wire [31:0] mem_araddr;
    wire [7:0]  mem_arlen;
    wire        mem_rvalid;
    wire        mem_rready;
    wire [63:0] mem_rdata;
    wire [1:0]  mem_rresp;
    wire        mem_rlast;

    wire        pclk_en;
    wire        apb_psel;
    wire        apb_penable;
    wire        apb_pwrite;
    wire [11:0] apb_paddr;
    wire [31:0] apb_pwdata;
    wire [31:0] apb_prdata;
    wire        apb_pready;
    wire        apb_pslverr;
    wire        evt_valid;
    wire        evt_ready;
    wire        evt_camera;
    wire [15:0] evt_frame;
    wire [1:0]  evt_slot;
    wire [3:0]  evt_flags;
    wire [71:0] dbg_data;
    wire        dbg_valid;
    // The interrupt has no pin, and the list header carries the count
    /* verilator lint_off UNUSEDSIGNAL */
    wire        irq;
    wire [11:0] evt_count;
    /* verilator lint_on UNUSEDSIGNAL */

    trk_subsys #(.FRAME_W(FRAME_W), .FRAME_H(FRAME_H), .MAX_TRACKS(MAX_TRACKS)) subsys (
        .clk(clk_core),
        .rst_n(rst_core_n),
        .pclk_en(pclk_en),
        .irq(irq),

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

        .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
        .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata),
        .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),

        .evt_valid(evt_valid), .evt_ready(evt_ready), .evt_camera(evt_camera),
        .evt_frame(evt_frame), .evt_slot(evt_slot), .evt_count(evt_count),
        .evt_flags(evt_flags),

        .dbg_data(dbg_data), .dbg_valid(dbg_valid));

    // Memory mux: the subsystem first, the USB readers second
    wire        rd_arvalid;
    wire        rd_arready;
    wire [31:0] rd_araddr;
    wire [7:0]  rd_arlen;
    wire        rd_rvalid;
    wire [63:0] rd_rdata;
    wire [1:0]  rd_rresp;
    wire        rd_rlast;
    wire        sd_awvalid;
    wire        sd_awready;
    wire [31:0] sd_awaddr;
    wire [7:0]  sd_awlen;
    wire        sd_wvalid;
    wire        sd_wready;
    wire [63:0] sd_wdata;
    wire        sd_wlast;
    wire        sd_bvalid;
    wire        sd_bready;
    wire [1:0]  sd_bresp;
    wire        sd_arvalid;
    wire        sd_arready;
    wire [31:0] sd_araddr;
    wire [7:0]  sd_arlen;
    wire        sd_rvalid;
    wire        sd_rready;
    wire [63:0] sd_rdata;
    wire [1:0]  sd_rresp;
    wire        sd_rlast;

    // The readers never write
    /* verilator lint_off PINCONNECTEMPTY */
    trk_axi_mux memory_mux (
        .clk(clk_core), .rst_n(rst_core_n),
        .m0_awvalid(mem_awvalid), .m0_awready(mem_awready), .m0_awaddr(mem_awaddr),
        .m0_awlen(mem_awlen), .m0_wvalid(mem_wvalid), .m0_wready(mem_wready),
        .m0_wdata(mem_wdata), .m0_wlast(mem_wlast), .m0_bvalid(mem_bvalid),
        .m0_bready(mem_bready), .m0_bresp(mem_bresp), .m0_arvalid(mem_arvalid),
        .m0_arready(mem_arready), .m0_araddr(mem_araddr), .m0_arlen(mem_arlen),
        .m0_rvalid(mem_rvalid), .m0_rready(mem_rready), .m0_rdata(mem_rdata),
        .m0_rresp(mem_rresp), .m0_rlast(mem_rlast),
        .m1_awvalid(1'b0), .m1_awready(), .m1_awaddr(32'd0), .m1_awlen(8'd0),
        .m1_wvalid(1'b0), .m1_wready(), .m1_wdata(64'd0), .m1_wlast(1'b0),
        .m1_bvalid(), .m1_bready(1'b1), .m1_bresp(),
        .m1_arvalid(rd_arvalid), .m1_arready(rd_arready), .m1_araddr(rd_araddr),
        .m1_arlen(rd_arlen), .m1_rvalid(rd_rvalid), .m1_rready(1'b1), .m1_rdata(rd_rdata),
        .m1_rresp(rd_rresp), .m1_rlast(rd_rlast),
        .s_awvalid(sd_awvalid), .s_awready(sd_awready), .s_awaddr(sd_awaddr),
        .s_awlen(sd_awlen), .s_wvalid(sd_wvalid), .s_wready(sd_wready), .s_wdata(sd_wdata),
        .s_wlast(sd_wlast), .s_bvalid(sd_bvalid), .s_bready(sd_bready), .s_bresp(sd_bresp),
        .s_arvalid(sd_arvalid), .s_arready(sd_arready), .s_araddr(sd_araddr),
        .s_arlen(sd_arlen), .s_rvalid(sd_rvalid), .s_rready(sd_rready), .s_rdata(sd_rdata),
        .s_rresp(sd_rresp), .s_rlast(sd_rlast));
    /* verilator lint_on PINCONNECTEMPTY */

    // SDRAM controller and pins
    wire [11:0] ctrl_a;
    wire [1:0]  ctrl_ba;
    wire        ctrl_ras_n;
    wire        ctrl_cas_n;
    wire        ctrl_we_n;
    wire [31:0] ctrl_dq_out;
    wire        ctrl_dq_oe;
    wire [31:0] ctrl_dq_in;
    wire        init_done;
    wire [7:0]  err_count;
    wire        init_failed;

    trk_sdram_top sdram (
        .clk_core(clk_core), .rst_core_n(rst_core_n),
        .clk_sdram(clk_sdram), .rst_sdram_n(rst_sdram_n),

        .mem_awvalid(sd_awvalid), .mem_awready(sd_awready), .mem_awaddr(sd_awaddr),
        .mem_awlen(sd_awlen), .mem_wvalid(sd_wvalid), .mem_wready(sd_wready),
        .mem_wdata(sd_wdata), .mem_wlast(sd_wlast), .mem_bvalid(sd_bvalid),
        .mem_bready(sd_bready), .mem_bresp(sd_bresp), .mem_arvalid(sd_arvalid),
        .mem_arready(sd_arready), .mem_araddr(sd_araddr), .mem_arlen(sd_arlen),
        .mem_rvalid(sd_rvalid), .mem_rready(sd_rready), .mem_rdata(sd_rdata),
        .mem_rresp(sd_rresp), .mem_rlast(sd_rlast),

        .sdram_a(ctrl_a), .sdram_ba(ctrl_ba), .sdram_ras_n(ctrl_ras_n),
        .sdram_cas_n(ctrl_cas_n), .sdram_we_n(ctrl_we_n), .sdram_dq_out(ctrl_dq_out),
        .sdram_dq_oe(ctrl_dq_oe), .sdram_dq_in(ctrl_dq_in),
        .init_done(init_done), .init_failed(init_failed), .err_count(err_count));

    trk_io_sdram sdram_io (
        .clk_sdram(clk_sdram), .clk_sdram_out(clk_sdram_out), .rst_sdram_n(rst_sdram_n),
        .clk_capture(clk_capture), .rst_capture_n(rst_capture_n),
        .pad_clk(sdram_clk), .pad_a(sdram_a), .pad_ba(sdram_ba), .pad_ras_n(sdram_ras_n),
        .pad_cas_n(sdram_cas_n), .pad_we_n(sdram_we_n), .pad_dq(sdram_dq),
        .clk_feedback(clk_feedback),
        .sdram_a(ctrl_a), .sdram_ba(ctrl_ba), .sdram_ras_n(ctrl_ras_n),
        .sdram_cas_n(ctrl_cas_n), .sdram_we_n(ctrl_we_n), .sdram_dq_out(ctrl_dq_out),
        .sdram_dq_oe(ctrl_dq_oe), .sdram_dq_in(ctrl_dq_in));

    // USB bridge, register master, I2C and readers
    wire        ifclk;
    wire        rst_usb_n;
    wire [15:0] usb_fd_in;
    wire [15:0] usb_fd_out;
    wire        usb_fd_oe;
    wire        usb_flagb_in;
    wire        usb_flagc_in;
    wire        usb_slrd;
    wire        usb_slwr;
    wire        usb_sloe;
    wire        usb_fifoadr;
    wire        usb_pktend;
    wire        usb_link_up;

    // USB clock from IFCLK on the dedicated reference pin of its own PLL. The
    // loop closes over CLKOP's short fabric route, so the global network to
    // the I/O registers is not cancelled. CLKOS is set 10 2/8 VCO periods
    // (17.80 ns) behind CLKOP, i.e. 3.04 ns ahead of it, which centres the
    // I/O registers' clock between the input hold and output hold limits
    // (USB bridge document, section "Pin timing").
    wire clk_usb;
    wire usb_locked;

    /* verilator lint_off PINCONNECTEMPTY */
    trk_pll #(
        .CLKFB_DIV(1),
        .CLKOP_DIV(12),
        .CLKOP_CPHASE(11),
        .CLKOP_FPHASE(0),
        .CLKOS_DIV(12),
        .CLKOS_CPHASE(21),
        .CLKOS_FPHASE(2)
    ) usb_pll (
        .clki(usb_ifclk),
        .clkop(),
        .clkos(clk_usb),
        .clkos2(),
        .lock(usb_locked)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign ifclk = clk_usb;

    // IFCLK watch. A PLL may keep its lock for a while after its reference
    // stops, and its VCO then clocks the USB side against a bridge that
    // samples nothing. A toggle on IFCLK itself is therefore watched on
    // clk_usb, and three cycles without a change reset the USB side. The reset
    // is held until IFCLK has run again for 2048 cycles, so that the PLL has
    // pulled in before the pins are used.
    reg        ifclk_toggle;
    wire       toggle_seen;
    reg        toggle_last;
    reg  [1:0] still_cycles;
    reg [11:0] run_cycles;
    reg        ifclk_missing;
    wire       rst_watch_n;

    // The toggle's reset is released without a synchronizer, which at worst
    // shifts its phase by one IFCLK cycle
    always @(posedge usb_ifclk or negedge board_rst_n)
        if (!board_rst_n)
            ifclk_toggle <= 1'b0;
        else
            ifclk_toggle <= !ifclk_toggle;

    gen_rst_sync watch_reset (.clk(ifclk), .arst_n(board_rst_n), .rst_n(rst_watch_n));

    gen_sync #(.WIDTH(1), .STAGES(2)) ifclk_watch_sync (
        .clk   (ifclk),
        .rst_n (rst_watch_n),
        .d     (ifclk_toggle),
        .q     (toggle_seen)
    );

    always @(posedge ifclk or negedge rst_watch_n)
        if (!rst_watch_n) begin
            toggle_last <= 1'b0;
            still_cycles <= 2'd0;
            run_cycles <= 12'd0;
            ifclk_missing <= 1'b1;
        end else begin
            toggle_last <= toggle_seen;
            if (toggle_seen != toggle_last)
                still_cycles <= 2'd0;
            else if (still_cycles != 2'd3)
                still_cycles <= still_cycles + 1'b1;
            if (still_cycles == 2'd3)
                run_cycles <= 12'd0;
            else if (!run_cycles[11])
                run_cycles <= run_cycles + 1'b1;
            ifclk_missing <= still_cycles == 2'd3 || !run_cycles[11];
        end

    gen_rst_sync usb_reset (.clk(ifclk), .arst_n(board_rst_n & usb_locked & !ifclk_missing),
                            .rst_n(rst_usb_n));

    trk_io_usb usb_io (
        .ifclk(ifclk), .rst_usb_n(rst_usb_n),
        .pad_fd(usb_fd), .pad_slrd_n(usb_slrd_n),
        .pad_slwr_n(usb_slwr_n), .pad_sloe_n(usb_sloe_n), .pad_fifoadr1(usb_fifoadr1),
        .pad_pktend_n(usb_pktend_n), .pad_flagb(usb_flagb), .pad_flagc(usb_flagc),
        .fd_in(usb_fd_in), .flagb(usb_flagb_in), .flagc(usb_flagc_in),
        .fd_out(usb_fd_out), .fd_oe(usb_fd_oe), .slrd_n(usb_slrd), .slwr_n(usb_slwr),
        .sloe_n(usb_sloe), .fifoadr1(usb_fifoadr), .pktend_n(usb_pktend));

    wire        trace_write;
    wire [3:0]  trace_index;
    wire [31:0] trace_wdata;
    wire [31:0] trace_rdata;
    wire        trace_read_en;
    wire [10:0] trace_read_index;
    wire [71:0] trace_read_data;

    trk_usb #(.FRAME_W(FRAME_W), .FRAME_H(FRAME_H), .IN_STAGES(1), .OUT_STAGES(1)) usb (
        .ifclk(ifclk), .rst_usb_n(rst_usb_n),
        .fd_in(usb_fd_in), .fd_out(usb_fd_out), .fd_oe(usb_fd_oe),
        .slrd_n(usb_slrd), .slwr_n(usb_slwr), .sloe_n(usb_sloe),
        .fifoadr1(usb_fifoadr), .pktend_n(usb_pktend), .flagb(usb_flagb_in), .flagc(usb_flagc_in),
        .clk(clk_core), .rst_n(rst_core_n), .link_up(usb_link_up),
        .pclk_en(pclk_en), .apb_psel(apb_psel), .apb_penable(apb_penable),
        .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata),
        .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
        .evt_valid(evt_valid), .evt_ready(evt_ready), .evt_camera(evt_camera),
        .evt_frame(evt_frame), .evt_slot(evt_slot), .evt_flags(evt_flags),
        .mem_arvalid(rd_arvalid), .mem_arready(rd_arready), .mem_araddr(rd_araddr),
        .mem_arlen(rd_arlen), .mem_rvalid(rd_rvalid), .mem_rdata(rd_rdata),
        .mem_rresp(rd_rresp), .mem_rlast(rd_rlast),
        .scl_low(i2c_scl_low), .sda_low(i2c_sda_low), .scl_in(i2c_scl_in), .sda_in(i2c_sda_in),
        .trace_write(trace_write), .trace_index(trace_index), .trace_wdata(trace_wdata),
        .trace_rdata(trace_rdata), .trace_read_en(trace_read_en),
        .trace_read_index(trace_read_index), .trace_read_data(trace_read_data),
        .memory_status({16'd0, err_count, 6'd0, init_failed, init_done}));

    // Trace capture
    trk_trace trace (
        .clk(clk_core), .rst_n(rst_core_n), .dbg_data(dbg_data), .dbg_valid(dbg_valid),
        .trig_in(trig_in), .trig_out(trig_out),
        .reg_write(trace_write), .reg_index(trace_index), .reg_wdata(trace_wdata),
        .reg_rdata(trace_rdata), .read_en(trace_read_en), .read_index(trace_read_index),
        .read_data(trace_read_data));

    // LEDs: SDRAM ready, camera 0 lost, camera 1 lost, USB link up
    assign led = {usb_link_up, cam1_lost, cam0_lost, init_done};

endmodule
