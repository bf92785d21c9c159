// One camera's tracking pipeline behind its clock gate.
// The pyramid, bands, engine and table run on a gated clock that closes only
// when CTRL disables the camera and the whole pipeline is idle with no memory
// transfer open. While the gate is closed the stream is taken and dropped.
// Because an FPGA build passes the gated clock straight through, every input
// that could change state behind the gate either opens the gate (a link loss,
// an error response, LIST_LOCK and LIST_ACK) or is held off by the enable.
module trk_camera #(
    parameter        FRAME_W     = 1280,
    parameter        FRAME_H     = 720,
    parameter        MAX_TRACKS  = 1126,
    parameter        ADMIT_LIMIT = 19,
    parameter        CAMERA      = 0,
    parameter [23:0] CAMERA_BASE = 24'h000000
) (
    input              clk,
    input              rst_n,

    // camera stream
    input              cam_valid,
    output             cam_ready,
    input      [15:0]  cam_data,
    input              cam_sof,
    input              cam_eol,
    input              cam_lost,

    // settings
    input              cfg_enable,
    input      [15:0]  cfg_texture_min,
    input      [4:0]   cfg_unique,
    input      [30:0]  cfg_harris_min,
    input      [11:0]  cfg_path_cost_max,

    // memory clients: pyramid, engine, list writer
    output     [2:0]   mc_req_valid,
    input      [2:0]   mc_req_ready,
    output     [2:0]   mc_req_write,
    output     [71:0]  mc_req_addr,
    output     [14:0]  mc_req_len,
    output     [2:0]   mc_wvalid,
    input      [2:0]   mc_wready,
    output     [191:0] mc_wdata,
    output     [2:0]   mc_wlast,
    input      [2:0]   mc_wdone,
    input      [2:0]   mc_werr,
    input      [2:0]   mc_rvalid,
    input      [63:0]  mc_rdata,
    input              mc_rlast,
    input              mc_rerr,
    input              mem_err,

    // registers and events
    input              list_lock,
    input              list_ack,
    input      [2:0]   list_command,
    output     [15:0]  list_state,
    output     [17:0]  last_list,
    output     [31:0]  frame_count,
    output     [11:0]  active_tracks,
    output     [31:0]  overloads,
    output     [31:0]  overwrites,
    output     [31:0]  losses,
    output reg [31:0]  overruns,
    output             list_event,
    output     [15:0]  list_event_frame,
    output     [1:0]   list_event_slot,
    output     [11:0]  list_event_count,
    output     [3:0]   list_event_flags,

    // debug probes: results, jobs, frame status, band writes
    output     [3:0]   probe_valid,
    output     [287:0] probe_data
);

    // Clock gate
    wire gclk;
    wire cam_waiting;
    wire eng_idle;
    wire table_idle;
    wire memory_open;

    wire gate_enable = cfg_enable || !(cam_waiting && eng_idle && table_idle) ||
                       memory_open || list_lock || list_ack || mem_err || cam_lost;

    gen_clkgate gate (
        .clk     (clk),
        .en      (gate_enable),
        .test_en (1'b0),
        .gclk    (gclk)
    );

    // Open memory transfers
    // Counted on the ungated clock from grant to the last read beat or the
    // write response, so the gate never closes on a transfer in flight.
    wire [14:0] open_count;
    wire [2:0]  granted = mc_req_valid & mc_req_ready;
    wire [2:0]  read_done = mc_rvalid & {3{mc_rlast}};

    genvar client;
    generate
        for (client = 0; client < 3; client = client + 1) begin : transfers
            reg [4:0] count;

            always @(posedge clk or negedge rst_n)
                if (!rst_n)
                    count <= 5'd0;
                else
                    count <= count + {4'd0, granted[client]} - {4'd0, read_done[client]} -
                             {4'd0, mc_wdone[client]};

            assign open_count[client*5 +: 5] = count;
        end
    endgenerate

    assign memory_open = open_count != 15'd0;

    // Stream, dropped while the gate is closed
    // Once the gate has closed, beats are dropped up to the first frame start
    // with the camera enabled. A frame start in a cycle that only a pulse, a
    // loss or a list holds the gate open for is dropped too, or the stopped
    // camera would take the whole frame. A beat from the middle of a frame
    // would abort the next frame as a stray beat.
    wire pyramid_ready;
    reg  resync;

    wire frame_start = cam_sof && !cam_lost;
    wire rejoin      = frame_start && cfg_enable;
    wire stream_on   = gate_enable && (!resync || rejoin);

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            resync <= 1'b0;
        else if (!gate_enable)
            resync <= 1'b1;
        else if (cam_valid && rejoin && pyramid_ready)
            resync <= 1'b0;

    assign cam_ready = stream_on ? pyramid_ready : 1'b1;

    // Frame status
    wire        frm_start, frm_end, frm_mem_done, frm_overrun, frm_abort, frm_par;
    wire [7:0]  frm_seq;
    wire [39:0] frm_rows;
    wire [27:0] frm_base;
    wire [19:0] frm_abs0;
    wire [30:0] frm_harris_min;

    // Candidate table
    wire        cand_rd_en, cand_release;
    wire [10:0] cand_rd_cell;
    wire [18:0] cand_rd_data;

    // Band port A
    wire [4:0]   ba_en_l0, ba_we_l0;
    wire [64:0]  ba_addr_l0;
    wire [159:0] ba_wdata_l0, ba_rdata_l0;
    wire [2:0]   ba_en_l1, ba_we_l1;
    wire [38:0]  ba_addr_l1;
    wire [47:0]  ba_wdata_l1, ba_rdata_l1;
    wire [1:0]   ba_en_l2, ba_we_l2;
    wire [23:0]  ba_addr_l2;
    wire [31:0]  ba_wdata_l2, ba_rdata_l2;
    wire [1:0]   ba_en_l3, ba_we_l3;
    wire [19:0]  ba_addr_l3;
    wire [31:0]  ba_wdata_l3, ba_rdata_l3;

    // Band port B
    wire [4:0]   bb_en_l0;
    wire [64:0]  bb_addr_l0;
    wire [159:0] bb_data_l0;
    wire [2:0]   bb_en_l1;
    wire [38:0]  bb_addr_l1;
    wire [47:0]  bb_data_l1;
    wire [1:0]   bb_en_l2;
    wire [23:0]  bb_addr_l2;
    wire [31:0]  bb_data_l2;
    wire [1:0]   bb_en_l3;
    wire [19:0]  bb_addr_l3;
    wire [31:0]  bb_data_l3;

    // Jobs and results
    wire        job_valid, job_ready, job_new, job_par;
    wire [10:0] job_slot;
    wire [13:0] job_sx;
    wire [12:0] job_sy;
    wire [15:0] job_vx, job_vy;
    wire [6:0]  job_key;
    wire [7:0]  job_seq;
    wire [27:0] job_base;
    wire [19:0] job_abs0;
    wire [15:0] job_texture_min;
    wire [4:0]  job_unique;
    wire [11:0] job_path_cost_max;

    wire        res_valid, res_ready;
    wire [10:0] res_slot, res_ix;
    wire [3:0]  res_status;
    wire [13:0] res_cx;
    wire [12:0] res_cy;
    wire [15:0] res_dx, res_dy;
    wire [9:0]  res_iy, res_cost, res_cycles;
    wire        eng_abort, eng_err, pyramid_err, pyramid_overrun;

    trk_pyramid #(
        .FRAME_W  (FRAME_W),
        .FRAME_H  (FRAME_H),
        .CAM_BASE (CAMERA_BASE)
    ) pyramid (
        .clk          (gclk),
        .rst_n        (rst_n),
        .cam_valid    (cam_valid && stream_on),
        .cam_ready    (pyramid_ready),
        .cam_data     (cam_data),
        .cam_sof      (cam_sof),
        .cam_eol      (cam_eol),
        .cam_lost     (cam_lost),
        .frm_par      (frm_par),
        .harris_min   (frm_harris_min),
        .frm_start    (frm_start),
        .frm_seq      (frm_seq),
        .frm_rows     (frm_rows),
        .frm_base     (frm_base),
        .frm_abs0     (frm_abs0),
        .frm_end      (frm_end),
        .frm_mem_done (frm_mem_done),
        .frm_overrun  (frm_overrun),
        .frm_abort    (frm_abort),
        .cam_waiting  (cam_waiting),
        .cand_rd_en   (cand_rd_en),
        .cand_rd_cell (cand_rd_cell),
        .cand_rd_data (cand_rd_data),
        .cand_release (cand_release),
        .mc_req_valid (mc_req_valid[0]),
        .mc_req_ready (mc_req_ready[0]),
        .mc_req_write (mc_req_write[0]),
        .mc_req_addr  (mc_req_addr[0 +: 24]),
        .mc_req_len   (mc_req_len[0 +: 5]),
        .mc_wvalid    (mc_wvalid[0]),
        .mc_wready    (mc_wready[0]),
        .mc_wdata     (mc_wdata[0 +: 64]),
        .mc_wlast     (mc_wlast[0]),
        .mc_wdone     (mc_wdone[0]),
        .mc_werr      (mc_werr[0]),
        .mem_err      (pyramid_err),
        .overrun      (pyramid_overrun),
        .ba_en_l0     (ba_en_l0),
        .ba_we_l0     (ba_we_l0),
        .ba_addr_l0   (ba_addr_l0),
        .ba_wdata_l0  (ba_wdata_l0),
        .ba_rdata_l0  (ba_rdata_l0),
        .ba_en_l1     (ba_en_l1),
        .ba_we_l1     (ba_we_l1),
        .ba_addr_l1   (ba_addr_l1),
        .ba_wdata_l1  (ba_wdata_l1),
        .ba_rdata_l1  (ba_rdata_l1),
        .ba_en_l2     (ba_en_l2),
        .ba_we_l2     (ba_we_l2),
        .ba_addr_l2   (ba_addr_l2),
        .ba_wdata_l2  (ba_wdata_l2),
        .ba_rdata_l2  (ba_rdata_l2),
        .ba_en_l3     (ba_en_l3),
        .ba_we_l3     (ba_we_l3),
        .ba_addr_l3   (ba_addr_l3),
        .ba_wdata_l3  (ba_wdata_l3),
        .ba_rdata_l3  (ba_rdata_l3)
    );

    trk_bands bands (
        .clk         (gclk),
        .ba_en_l0    (ba_en_l0),
        .ba_we_l0    (ba_we_l0),
        .ba_addr_l0  (ba_addr_l0),
        .ba_wdata_l0 (ba_wdata_l0),
        .ba_rdata_l0 (ba_rdata_l0),
        .ba_en_l1    (ba_en_l1),
        .ba_we_l1    (ba_we_l1),
        .ba_addr_l1  (ba_addr_l1),
        .ba_wdata_l1 (ba_wdata_l1),
        .ba_rdata_l1 (ba_rdata_l1),
        .ba_en_l2    (ba_en_l2),
        .ba_we_l2    (ba_we_l2),
        .ba_addr_l2  (ba_addr_l2),
        .ba_wdata_l2 (ba_wdata_l2),
        .ba_rdata_l2 (ba_rdata_l2),
        .ba_en_l3    (ba_en_l3),
        .ba_we_l3    (ba_we_l3),
        .ba_addr_l3  (ba_addr_l3),
        .ba_wdata_l3 (ba_wdata_l3),
        .ba_rdata_l3 (ba_rdata_l3),
        .bb_en_l0    (bb_en_l0),
        .bb_addr_l0  (bb_addr_l0),
        .bb_data_l0  (bb_data_l0),
        .bb_en_l1    (bb_en_l1),
        .bb_addr_l1  (bb_addr_l1),
        .bb_data_l1  (bb_data_l1),
        .bb_en_l2    (bb_en_l2),
        .bb_addr_l2  (bb_addr_l2),
        .bb_data_l2  (bb_data_l2),
        .bb_en_l3    (bb_en_l3),
        .bb_addr_l3  (bb_addr_l3),
        .bb_data_l3  (bb_data_l3)
    );

    trk_engine #(
        .FRAME_W  (FRAME_W),
        .FRAME_H  (FRAME_H),
        .CAM_BASE (CAMERA_BASE)
    ) engine (
        .clk             (gclk),
        .rst_n           (rst_n),
        .frm_seq         (frm_seq),
        .frm_rows        (frm_rows),
        .frm_abs0        (frm_abs0),
        .job_valid       (job_valid),
        .job_ready       (job_ready),
        .job_slot        (job_slot),
        .job_sx          (job_sx),
        .job_sy          (job_sy),
        .job_vx          (job_vx),
        .job_vy          (job_vy),
        .job_new         (job_new),
        .job_key         (job_key),
        .job_seq         (job_seq),
        .job_par         (job_par),
        .job_base        (job_base),
        .job_abs0        (job_abs0),
        .job_texture_min (job_texture_min),
        .job_unique      (job_unique),
        .job_path_cost_max (job_path_cost_max),
        .res_valid       (res_valid),
        .res_ready       (res_ready),
        .res_slot        (res_slot),
        .res_status      (res_status),
        .res_cx          (res_cx),
        .res_cy          (res_cy),
        .res_dx          (res_dx),
        .res_dy          (res_dy),
        .res_ix          (res_ix),
        .res_iy          (res_iy),
        .res_cost        (res_cost),
        .res_cycles      (res_cycles),
        .abort           (eng_abort),
        .eng_idle        (eng_idle),
        .eng_err         (eng_err),
        .bb_en_l0        (bb_en_l0),
        .bb_addr_l0      (bb_addr_l0),
        .bb_data_l0      (bb_data_l0),
        .bb_en_l1        (bb_en_l1),
        .bb_addr_l1      (bb_addr_l1),
        .bb_data_l1      (bb_data_l1),
        .bb_en_l2        (bb_en_l2),
        .bb_addr_l2      (bb_addr_l2),
        .bb_data_l2      (bb_data_l2),
        .bb_en_l3        (bb_en_l3),
        .bb_addr_l3      (bb_addr_l3),
        .bb_data_l3      (bb_data_l3),
        .mc_req_valid    (mc_req_valid[1]),
        .mc_req_ready    (mc_req_ready[1]),
        .mc_req_write    (mc_req_write[1]),
        .mc_req_addr     (mc_req_addr[24 +: 24]),
        .mc_req_len      (mc_req_len[5 +: 5]),
        .mc_wvalid       (mc_wvalid[1]),
        .mc_wready       (mc_wready[1]),
        .mc_wdata        (mc_wdata[64 +: 64]),
        .mc_wlast        (mc_wlast[1]),
        .mc_wdone        (mc_wdone[1]),
        .mc_werr         (mc_werr[1]),
        .mc_rvalid       (mc_rvalid[1]),
        .mc_rdata        (mc_rdata),
        .mc_rlast        (mc_rlast),
        .mc_rerr         (mc_rerr)
    );

    trk_table #(
        .FRAME_W     (FRAME_W),
        .FRAME_H     (FRAME_H),
        .MAX_TRACKS  (MAX_TRACKS),
        .ADMIT_LIMIT (ADMIT_LIMIT),
        .CAMERA      (CAMERA),
        .CAMERA_BASE (CAMERA_BASE)
    ) table_unit (
        .clk              (gclk),
        .rst_n            (rst_n),
        .frm_start        (frm_start),
        .frm_seq          (frm_seq),
        .frm_base         (frm_base),
        .frm_abs0         (frm_abs0),
        .frm_end          (frm_end),
        .frm_mem_done     (frm_mem_done),
        .frm_overrun      (frm_overrun),
        .frm_abort        (frm_abort),
        .frm_par          (frm_par),
        .frm_harris_min   (frm_harris_min),
        .cfg_enable       (cfg_enable),
        .cfg_texture_min  (cfg_texture_min),
        .cfg_unique       (cfg_unique),
        .cfg_harris_min   (cfg_harris_min),
        .cfg_path_cost_max (cfg_path_cost_max),
        .cand_rd_en       (cand_rd_en),
        .cand_rd_cell     (cand_rd_cell),
        .cand_rd_data     (cand_rd_data),
        .cand_release     (cand_release),
        .job_valid        (job_valid),
        .job_ready        (job_ready),
        .job_slot         (job_slot),
        .job_sx           (job_sx),
        .job_sy           (job_sy),
        .job_vx           (job_vx),
        .job_vy           (job_vy),
        .job_new          (job_new),
        .job_key          (job_key),
        .job_seq          (job_seq),
        .job_par          (job_par),
        .job_base         (job_base),
        .job_abs0         (job_abs0),
        .job_texture_min  (job_texture_min),
        .job_unique       (job_unique),
        .job_path_cost_max (job_path_cost_max),
        .res_valid        (res_valid),
        .res_ready        (res_ready),
        .res_slot         (res_slot),
        .res_status       (res_status),
        .res_cx           (res_cx),
        .res_cy           (res_cy),
        .res_dx           (res_dx),
        .res_dy           (res_dy),
        .res_ix           (res_ix),
        .res_iy           (res_iy),
        .res_cost         (res_cost),
        .eng_abort        (eng_abort),
        .eng_idle         (eng_idle),
        .mc_req_valid     (mc_req_valid[2]),
        .mc_req_ready     (mc_req_ready[2]),
        .mc_req_write     (mc_req_write[2]),
        .mc_req_addr      (mc_req_addr[48 +: 24]),
        .mc_req_len       (mc_req_len[10 +: 5]),
        .mc_wvalid        (mc_wvalid[2]),
        .mc_wready        (mc_wready[2]),
        .mc_wdata         (mc_wdata[128 +: 64]),
        .mc_wlast         (mc_wlast[2]),
        .mc_wdone         (mc_wdone[2]),
        .mc_werr          (mc_werr[2]),
        .mem_err          (mem_err),
        .list_lock        (list_lock),
        .list_ack         (list_ack),
        .list_command     (list_command),
        .list_state       (list_state),
        .last_list        (last_list),
        .frame_count      (frame_count),
        .active_tracks    (active_tracks),
        .overloads        (overloads),
        .overwrites       (overwrites),
        .losses           (losses),
        .list_event       (list_event),
        .list_event_frame (list_event_frame),
        .list_event_slot  (list_event_slot),
        .list_event_count (list_event_count),
        .list_event_flags (list_event_flags),
        .idle             (table_idle)
    );

    // Pyramid overruns
    // Counted behind the gate like the table's counters, so a pulse held by a
    // closing gate is counted once.
    always @(posedge gclk or negedge rst_n)
        if (!rst_n)
            overruns <= 32'd0;
        else if (pyramid_overrun)
            overruns <= overruns + 32'd1;

    // Probes
    reg [17:0] band_write;

    always @(*)
        casez (ba_we_l0 & ba_en_l0)
            5'b????1: band_write = {ba_addr_l0[0*13 +: 13], 5'd0};
            5'b???10: band_write = {ba_addr_l0[1*13 +: 13], 5'd1};
            5'b??100: band_write = {ba_addr_l0[2*13 +: 13], 5'd2};
            5'b?1000: band_write = {ba_addr_l0[3*13 +: 13], 5'd3};
            default:  band_write = {ba_addr_l0[4*13 +: 13], 5'd4};
        endcase

    reg [31:0] band_data;

    always @(*)
        case (band_write[4:0])
            5'd0:    band_data = ba_wdata_l0[0*32 +: 32];
            5'd1:    band_data = ba_wdata_l0[1*32 +: 32];
            5'd2:    band_data = ba_wdata_l0[2*32 +: 32];
            5'd3:    band_data = ba_wdata_l0[3*32 +: 32];
            default: band_data = ba_wdata_l0[4*32 +: 32];
        endcase

    wire [11:0] band_enables = {ba_we_l3 & ba_en_l3, ba_we_l2 & ba_en_l2,
                                ba_we_l1 & ba_en_l1, ba_we_l0 & ba_en_l0};

    assign probe_valid = {band_enables != 12'd0,
                          frm_start || frm_end || frm_mem_done || frm_abort,
                          job_valid && job_ready,
                          res_valid && res_ready};

    assign probe_data = {
        band_enables, band_write[17:5], band_data, 14'd0, frm_overrun,
        frm_start, frm_end, frm_mem_done, frm_abort, cam_waiting, eng_idle, table_idle,
        gate_enable, frm_seq, frm_rows, frm_abs0[15:0],
        job_slot, job_sx, job_sy, job_vx, job_vy, job_new, job_par,
        res_status, res_slot, res_cx, res_cy, res_cost, res_cycles, eng_err, pyramid_err,
        eng_abort, memory_open, pyramid_overrun, 5'd0
    };

`ifndef SYNTHESIS
    // Closed gate check
    // Every unit output is compared across each edge at which the gate was
    // closed. With the real gate this holds trivially, so the check matters
    // when the gate cell passes the clock through, as in the FPGA build.
    wire [848:0] held = {
        pyramid_ready, frm_start, frm_seq, frm_rows, frm_base, frm_abs0, frm_end,
        frm_mem_done, frm_overrun, frm_abort, cam_waiting, cand_rd_data, pyramid_err,
        pyramid_overrun, overruns,
        mc_req_valid, mc_req_write, mc_req_addr, mc_req_len, mc_wvalid, mc_wlast,
        ba_en_l0, ba_we_l0, ba_addr_l0, ba_en_l1, ba_we_l1, ba_addr_l1,
        ba_en_l2, ba_we_l2, ba_addr_l2, ba_en_l3, ba_we_l3, ba_addr_l3,
        bb_en_l0, bb_addr_l0, bb_en_l1, bb_addr_l1, bb_en_l2, bb_addr_l2,
        bb_en_l3, bb_addr_l3,
        job_ready, res_valid, res_slot, res_status, res_cx, res_cy, res_cost,
        eng_idle, eng_err,
        frm_par, frm_harris_min, cand_rd_en, cand_rd_cell, cand_release,
        job_valid, job_slot, job_sx, job_sy, job_vx, job_vy, job_new, job_key,
        res_ready, eng_abort, list_state, last_list, frame_count, active_tracks,
        list_event, table_idle
    };

    reg [848:0] held_before;
    reg         gate_was_closed;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            gate_was_closed <= 1'b0;
        else
            gate_was_closed <= !gate_enable;

    // Writes and handshakes that would change state without changing an
    // output are checked directly.
    wire active_behind = band_enables != 12'd0 || cand_rd_en || cand_release ||
                         (job_valid && job_ready) || (res_valid && res_ready) ||
                         mc_req_valid != 3'd0 || mc_wvalid != 3'd0;

    always @(posedge clk) begin
        if (gate_was_closed && held !== held_before)
            $display("ERROR: trk_camera %0d: state behind the closed clock gate changed at %0t",
                     CAMERA, $time);
        if (!gate_enable && active_behind)
            $display("ERROR: trk_camera %0d: transfer behind the closed clock gate at %0t",
                     CAMERA, $time);
        held_before <= held;
    end
`endif

endmodule
