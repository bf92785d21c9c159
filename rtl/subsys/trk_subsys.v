// Tracker subsystem top
module trk_subsys #(
    parameter FRAME_W    = 1280,
    parameter FRAME_H    = 720,
    parameter MAX_TRACKS = 1126
) (
    input         clk,
    input         rst_n,
    output        pclk_en,
    output        irq,

    // camera 0
    input         cam0_valid,
    output        cam0_ready,
    input  [15:0] cam0_data,
    input         cam0_sof,
    input         cam0_eol,
    input         cam0_lost,

    // camera 1
    input         cam1_valid,
    output        cam1_ready,
    input  [15:0] cam1_data,
    input         cam1_sof,
    input         cam1_eol,
    input         cam1_lost,

    // memory master
    output        mem_awvalid,
    input         mem_awready,
    output [31:0] mem_awaddr,
    output [7:0]  mem_awlen,
    output        mem_wvalid,
    input         mem_wready,
    output [63:0] mem_wdata,
    output        mem_wlast,
    input         mem_bvalid,
    output        mem_bready,
    input  [1:0]  mem_bresp,
    output        mem_arvalid,
    input         mem_arready,
    output [31:0] mem_araddr,
    output [7:0]  mem_arlen,
    input         mem_rvalid,
    output        mem_rready,
    input  [63:0] mem_rdata,
    input  [1:0]  mem_rresp,
    input         mem_rlast,

    // register slave
    input         apb_psel,
    input         apb_penable,
    input         apb_pwrite,
    input  [11:0] apb_paddr,
    input  [31:0] apb_pwdata,
    output [31:0] apb_prdata,
    output        apb_pready,
    output        apb_pslverr,

    // event stream
    output        evt_valid,
    input         evt_ready,
    output        evt_camera,
    output [15:0] evt_frame,
    output [1:0]  evt_slot,
    output [11:0] evt_count,
    output [3:0]  evt_flags,

    // debug probe
    output [71:0] dbg_data,
    output        dbg_valid
);

    localparam ADMIT_LIMIT = 19;

    // Reset
    wire reset_n;

    gen_rst_sync reset_sync (
        .clk    (clk),
        .arst_n (rst_n),
        .rst_n  (reset_n)
    );

    // Settings and status
    wire [1:0]   cam_enable;
    wire [15:0]  texture_min;
    wire [4:0]   unique_ratio;
    wire [30:0]  harris_min;
    wire [11:0]  path_cost_max;
    wire [3:0]   probe_sel;
    wire [1:0]   list_lock, list_ack;
    wire [2:0]   list_command;
    wire [31:0]  list_state;
    wire [35:0]  last_list;
    wire [63:0]  frame_count, overloads, overwrites, losses, overruns;
    wire [23:0]  active_tracks;
    wire [1:0]   list_event;
    wire [31:0]  list_event_frame;
    wire [3:0]   list_event_slot;
    wire [23:0]  list_event_count;
    wire [7:0]   list_event_flags;
    wire         mem_err;

    // Memory clients, camera 0 then camera 1: pyramid, engine, list writer
    wire [5:0]   mc_req_valid, mc_req_ready, mc_req_write;
    wire [143:0] mc_req_addr;
    wire [29:0]  mc_req_len;
    wire [5:0]   mc_wvalid, mc_wready, mc_wlast, mc_wdone, mc_werr, mc_rvalid;
    wire [383:0] mc_wdata;
    wire [63:0]  mc_rdata;
    wire         mc_rlast, mc_rerr;

    wire [7:0]   probe_valid;
    wire [575:0] probe_data;

    wire [1:0]   cam_ready;

    trk_camera #(
        .FRAME_W     (FRAME_W),
        .FRAME_H     (FRAME_H),
        .MAX_TRACKS  (MAX_TRACKS),
        .ADMIT_LIMIT (ADMIT_LIMIT),
        .CAMERA      (0),
        .CAMERA_BASE (24'h000000)
    ) camera0 (
        .clk              (clk),
        .rst_n            (reset_n),
        .cam_valid        (cam0_valid),
        .cam_ready        (cam_ready[0]),
        .cam_data         (cam0_data),
        .cam_sof          (cam0_sof),
        .cam_eol          (cam0_eol),
        .cam_lost         (cam0_lost),
        .cfg_enable       (cam_enable[0]),
        .cfg_texture_min  (texture_min),
        .cfg_unique       (unique_ratio),
        .cfg_harris_min   (harris_min),
        .cfg_path_cost_max (path_cost_max),
        .mc_req_valid     (mc_req_valid[2:0]),
        .mc_req_ready     (mc_req_ready[2:0]),
        .mc_req_write     (mc_req_write[2:0]),
        .mc_req_addr      (mc_req_addr[71:0]),
        .mc_req_len       (mc_req_len[14:0]),
        .mc_wvalid        (mc_wvalid[2:0]),
        .mc_wready        (mc_wready[2:0]),
        .mc_wdata         (mc_wdata[191:0]),
        .mc_wlast         (mc_wlast[2:0]),
        .mc_wdone         (mc_wdone[2:0]),
        .mc_werr          (mc_werr[2:0]),
        .mc_rvalid        (mc_rvalid[2:0]),
        .mc_rdata         (mc_rdata),
        .mc_rlast         (mc_rlast),
        .mc_rerr          (mc_rerr),
        .mem_err          (mem_err),
        .list_lock        (list_lock[0]),
        .list_ack         (list_ack[0]),
        .list_command     (list_command),
        .list_state       (list_state[15:0]),
        .last_list        (last_list[17:0]),
        .frame_count      (frame_count[31:0]),
        .active_tracks    (active_tracks[11:0]),
        .overloads        (overloads[31:0]),
        .overwrites       (overwrites[31:0]),
        .losses           (losses[31:0]),
        .overruns         (overruns[31:0]),
        .list_event       (list_event[0]),
        .list_event_frame (list_event_frame[15:0]),
        .list_event_slot  (list_event_slot[1:0]),
        .list_event_count (list_event_count[11:0]),
        .list_event_flags (list_event_flags[3:0]),
        .probe_valid      (probe_valid[3:0]),
        .probe_data       (probe_data[287:0])
    );

    trk_camera #(
        .FRAME_W     (FRAME_W),
        .FRAME_H     (FRAME_H),
        .MAX_TRACKS  (MAX_TRACKS),
        .ADMIT_LIMIT (ADMIT_LIMIT),
        .CAMERA      (1),
        .CAMERA_BASE (24'h400000)
    ) camera1 (
        .clk              (clk),
        .rst_n            (reset_n),
        .cam_valid        (cam1_valid),
        .cam_ready        (cam_ready[1]),
        .cam_data         (cam1_data),
        .cam_sof          (cam1_sof),
        .cam_eol          (cam1_eol),
        .cam_lost         (cam1_lost),
        .cfg_enable       (cam_enable[1]),
        .cfg_texture_min  (texture_min),
        .cfg_unique       (unique_ratio),
        .cfg_harris_min   (harris_min),
        .cfg_path_cost_max (path_cost_max),
        .mc_req_valid     (mc_req_valid[5:3]),
        .mc_req_ready     (mc_req_ready[5:3]),
        .mc_req_write     (mc_req_write[5:3]),
        .mc_req_addr      (mc_req_addr[143:72]),
        .mc_req_len       (mc_req_len[29:15]),
        .mc_wvalid        (mc_wvalid[5:3]),
        .mc_wready        (mc_wready[5:3]),
        .mc_wdata         (mc_wdata[383:192]),
        .mc_wlast         (mc_wlast[5:3]),
        .mc_wdone         (mc_wdone[5:3]),
        .mc_werr          (mc_werr[5:3]),
        .mc_rvalid        (mc_rvalid[5:3]),
        .mc_rdata         (mc_rdata),
        .mc_rlast         (mc_rlast),
        .mc_rerr          (mc_rerr),
        .mem_err          (mem_err),
        .list_lock        (list_lock[1]),
        .list_ack         (list_ack[1]),
        .list_command     (list_command),
        .list_state       (list_state[31:16]),
        .last_list        (last_list[35:18]),
        .frame_count      (frame_count[63:32]),
        .active_tracks    (active_tracks[23:12]),
        .overloads        (overloads[63:32]),
        .overwrites       (overwrites[63:32]),
        .losses           (losses[63:32]),
        .overruns         (overruns[63:32]),
        .list_event       (list_event[1]),
        .list_event_frame (list_event_frame[31:16]),
        .list_event_slot  (list_event_slot[3:2]),
        .list_event_count (list_event_count[23:12]),
        .list_event_flags (list_event_flags[7:4]),
        .probe_valid      (probe_valid[7:4]),
        .probe_data       (probe_data[575:288])
    );

    // Camera streams refuse beats while the subsystem is in reset
    assign cam0_ready = cam_ready[0] && reset_n;
    assign cam1_ready = cam_ready[1] && reset_n;

    trk_mem_arb arbiter (
        .clk          (clk),
        .rst_n        (reset_n),
        .mc_req_valid (mc_req_valid),
        .mc_req_ready (mc_req_ready),
        .mc_req_write (mc_req_write),
        .mc_req_addr  (mc_req_addr),
        .mc_req_len   (mc_req_len),
        .mc_wvalid    (mc_wvalid),
        .mc_wready    (mc_wready),
        .mc_wdata     (mc_wdata),
        .mc_wlast     (mc_wlast),
        .mc_wdone     (mc_wdone),
        .mc_werr      (mc_werr),
        .mc_rvalid    (mc_rvalid),
        .mc_rdata     (mc_rdata),
        .mc_rlast     (mc_rlast),
        .mc_rerr      (mc_rerr),
        .mem_err      (mem_err),
        .mem_awvalid  (mem_awvalid),
        .mem_awready  (mem_awready),
        .mem_awaddr   (mem_awaddr),
        .mem_awlen    (mem_awlen),
        .mem_wvalid   (mem_wvalid),
        .mem_wready   (mem_wready),
        .mem_wdata    (mem_wdata),
        .mem_wlast    (mem_wlast),
        .mem_bvalid   (mem_bvalid),
        .mem_bready   (mem_bready),
        .mem_bresp    (mem_bresp),
        .mem_arvalid  (mem_arvalid),
        .mem_arready  (mem_arready),
        .mem_araddr   (mem_araddr),
        .mem_arlen    (mem_arlen),
        .mem_rvalid   (mem_rvalid),
        .mem_rready   (mem_rready),
        .mem_rdata    (mem_rdata),
        .mem_rresp    (mem_rresp),
        .mem_rlast    (mem_rlast)
    );

    trk_regs #(
        .MAX_TRACKS  (MAX_TRACKS),
        .ADMIT_LIMIT (ADMIT_LIMIT)
    ) registers (
        .clk              (clk),
        .rst_n            (reset_n),
        .pclk_en          (pclk_en),
        .apb_psel         (apb_psel),
        .apb_penable      (apb_penable),
        .apb_pwrite       (apb_pwrite),
        .apb_paddr        (apb_paddr),
        .apb_pwdata       (apb_pwdata),
        .apb_prdata       (apb_prdata),
        .apb_pready       (apb_pready),
        .apb_pslverr      (apb_pslverr),
        .irq              (irq),
        .cam_enable       (cam_enable),
        .texture_min      (texture_min),
        .unique_ratio     (unique_ratio),
        .harris_min       (harris_min),
        .path_cost_max    (path_cost_max),
        .probe_sel        (probe_sel),
        .frame_count      (frame_count),
        .active_tracks    (active_tracks),
        .overloads        (overloads),
        .overwrites       (overwrites),
        .losses           (losses),
        .overruns         (overruns),
        .list_state       (list_state),
        .last_list        (last_list),
        .list_lock        (list_lock),
        .list_ack         (list_ack),
        .list_command     (list_command),
        .mem_err          (mem_err),
        .list_event       (list_event),
        .list_event_frame (list_event_frame),
        .list_event_slot  (list_event_slot),
        .list_event_count (list_event_count),
        .list_event_flags (list_event_flags),
        .evt_valid        (evt_valid),
        .evt_ready        (evt_ready),
        .evt_camera       (evt_camera),
        .evt_frame        (evt_frame),
        .evt_slot         (evt_slot),
        .evt_count        (evt_count),
        .evt_flags        (evt_flags)
    );

    // Debug probe
    // PROBE_SEL 0 to 7 picks a camera bus (camera in bit 2, then results, jobs,
    // frame status, band writes), 8 to 10 the memory port, 11 to 15 nothing.
    reg  [71:0] probe_bus;
    reg         probe_hit;

    wire        ar_taken = mem_arvalid && mem_arready;
    wire        aw_taken = mem_awvalid && mem_awready;
    wire [71:0] memory_requests = {ar_taken, aw_taken, 6'd0,
                                   mem_araddr[23:0], mem_arlen[4:0], 3'd0,
                                   mem_awaddr[23:0], mem_awlen[4:0], 3'd0};

    always @(*)
        case (probe_sel)
            4'd0: begin
                probe_bus = probe_data[71:0];
                probe_hit = probe_valid[0];
            end
            4'd1: begin
                probe_bus = probe_data[143:72];
                probe_hit = probe_valid[1];
            end
            4'd2: begin
                probe_bus = probe_data[215:144];
                probe_hit = probe_valid[2];
            end
            4'd3: begin
                probe_bus = probe_data[287:216];
                probe_hit = probe_valid[3];
            end
            4'd4: begin
                probe_bus = probe_data[359:288];
                probe_hit = probe_valid[4];
            end
            4'd5: begin
                probe_bus = probe_data[431:360];
                probe_hit = probe_valid[5];
            end
            4'd6: begin
                probe_bus = probe_data[503:432];
                probe_hit = probe_valid[6];
            end
            4'd7: begin
                probe_bus = probe_data[575:504];
                probe_hit = probe_valid[7];
            end
            4'd8: begin
                probe_bus = memory_requests;
                probe_hit = ar_taken || aw_taken;
            end
            4'd9: begin
                probe_bus = {mem_rvalid, mem_rlast, mem_rresp, 4'd0, mem_rdata};
                probe_hit = mem_rvalid;
            end
            4'd10: begin
                probe_bus = {mem_wvalid, mem_wlast, mem_bvalid, mem_bresp, 3'd0, mem_wdata};
                probe_hit = (mem_wvalid && mem_wready) || mem_bvalid;
            end
            default: begin
                probe_bus = 72'd0;
                probe_hit = 1'b0;
            end
        endcase

    reg [71:0] dbg_data_q;
    reg        dbg_valid_q;

    always @(posedge clk or negedge reset_n)
        if (!reset_n) begin
            dbg_data_q <= 72'd0;
            dbg_valid_q <= 1'b0;
        end else begin
            dbg_data_q <= probe_bus;
            dbg_valid_q <= probe_hit;
        end

    assign dbg_data = dbg_data_q;
    assign dbg_valid = dbg_valid_q;

endmodule
