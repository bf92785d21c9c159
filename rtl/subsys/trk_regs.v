// Register block, interrupt and event queue of the subsystem.
// The APB port is sampled on clk edges where pclk_en is high, and every access
// completes without wait states. Settings go to both cameras, which take them
// at their frame starts, and list events from the two tables queue four deep per
// camera, merged in turn onto the event stream.
module trk_regs #(
    parameter MAX_TRACKS  = 1126,
    parameter ADMIT_LIMIT = 19
) (
    input             clk,
    input             rst_n,
    output            pclk_en,

    // APB
    input             apb_psel,
    input             apb_penable,
    input             apb_pwrite,
    input      [11:0] apb_paddr,
    // Bit 31 of the write data has no register behind it
    /* verilator lint_off UNUSEDSIGNAL */
    input      [31:0] apb_pwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output     [31:0] apb_prdata,
    output            apb_pready,
    output            apb_pslverr,
    output reg        irq,

    // settings
    output     [1:0]  cam_enable,
    output     [15:0] texture_min,
    output     [4:0]  unique_ratio,
    output     [30:0] harris_min,
    output     [11:0] path_cost_max,
    output     [3:0]  probe_sel,

    // camera status, camera 1 in the upper half
    input      [63:0] frame_count,
    input      [23:0] active_tracks,
    input      [63:0] overloads,
    input      [63:0] overwrites,
    input      [63:0] losses,
    input      [63:0] overruns,
    input      [31:0] list_state,
    input      [35:0] last_list,
    output reg [1:0]  list_lock,
    output reg [1:0]  list_ack,
    output reg [2:0]  list_command,
    input             mem_err,

    // list events from the tables
    input      [1:0]  list_event,
    input      [31:0] list_event_frame,
    input      [3:0]  list_event_slot,
    input      [23:0] list_event_count,
    input      [7:0]  list_event_flags,

    // event stream
    output reg        evt_valid,
    input             evt_ready,
    output reg        evt_camera,
    output reg [15:0] evt_frame,
    output reg [1:0]  evt_slot,
    output reg [11:0] evt_count,
    output reg [3:0]  evt_flags
);

    localparam [31:0] ID_VALUE = 32'h54524B01;
    localparam [11:0] CAPACITY_TRACKS = MAX_TRACKS;
    localparam [4:0]  CAPACITY_LIMIT = ADMIT_LIMIT;

    gen_clkdiv #(.DIV(2)) divider (
        .clk   (clk),
        .rst_n (rst_n),
        .phase (pclk_en)
    );

    // Ready after reset
    // The flop rises at the first edge after the release, which is one edge
    // before the first pclk_en, so no access ever sees a wait state.
    reg ready;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            ready <= 1'b0;
        else
            ready <= 1'b1;

    assign apb_pready = ready;

    // Decode
    wire        camera = apb_paddr[7];
    wire [4:0]  word = apb_paddr[6:2];
    wire        global_page = apb_paddr[11:8] == 4'h0 && !apb_paddr[7];
    wire        camera_page = apb_paddr[11:8] == 4'h1;
    wire        aligned = apb_paddr[1:0] == 2'b00;
    wire        mapped = aligned && ((global_page && word <= 5'h09) || (camera_page && word <= 5'h09));
    wire        access = apb_psel && apb_penable && pclk_en;
    wire        write = access && apb_pwrite && mapped;
    wire        global_write = write && global_page;
    wire        camera_write = write && camera_page;

    // Global registers
    reg [1:0]  ctrl;
    reg [4:0]  irq_status;
    reg [4:0]  irq_enable;
    reg [15:0] texture_min_q;
    reg [4:0]  unique_ratio_q;
    reg [30:0] harris_min_q;
    reg [3:0]  probe_sel_q;
    reg [11:0] path_cost_max_q;

    wire [4:0] irq_set;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            ctrl <= 2'b11;
            irq_enable <= 5'd0;
            texture_min_q <= 16'd400;
            unique_ratio_q <= 5'd9;
            harris_min_q <= 31'd20000;
            probe_sel_q <= 4'd0;
            path_cost_max_q <= 12'd560;
        end else if (global_write)
            case (word)
                5'h01: ctrl <= apb_pwdata[1:0];
                5'h03: irq_enable <= apb_pwdata[4:0];
                5'h04: texture_min_q <= apb_pwdata[15:0];
                5'h05: unique_ratio_q <= apb_pwdata[4:0];
                5'h06: harris_min_q <= apb_pwdata[30:0];
                5'h08: probe_sel_q <= apb_pwdata[3:0];
                5'h09: path_cost_max_q <= apb_pwdata[11:0];
                default: ;
            endcase

    // Interrupt status
    // A new event wins over a clear in the same cycle, so no event is lost.
    wire [4:0] irq_clear = (global_write && word == 5'h02) ? apb_pwdata[4:0] : 5'd0;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            irq_status <= 5'd0;
            irq <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_set;
            irq <= |(((irq_status & ~irq_clear) | irq_set) & irq_enable);
        end

    assign cam_enable = ctrl;
    assign texture_min = texture_min_q;
    assign unique_ratio = unique_ratio_q;
    assign harris_min = harris_min_q;
    assign probe_sel = probe_sel_q;
    assign path_cost_max = path_cost_max_q;

    // List lock and acknowledge
    reg [9:0] lock_value;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            list_lock <= 2'b00;
            list_ack <= 2'b00;
            list_command <= 3'd0;
            lock_value <= 10'd0;
        end else begin
            list_lock <= 2'b00;
            list_ack <= 2'b00;
            if (camera_write && word == 5'h06) begin
                list_lock[camera] <= 1'b1;
                list_command <= {apb_pwdata[4], apb_pwdata[1:0]};
                if (camera)
                    lock_value[9:5] <= {apb_pwdata[4], 2'b00, apb_pwdata[1:0]};
                else
                    lock_value[4:0] <= {apb_pwdata[4], 2'b00, apb_pwdata[1:0]};
            end
            if (camera_write && word == 5'h07) begin
                list_ack[camera] <= 1'b1;
                list_command <= {1'b0, apb_pwdata[1:0]};
            end
        end

    // Read data
    reg [31:0] global_data;
    reg [31:0] camera_data;

    always @(*)
        case (word)
            5'h00:   global_data = ID_VALUE;
            5'h01:   global_data = {30'd0, ctrl};
            5'h02:   global_data = {27'd0, irq_status};
            5'h03:   global_data = {27'd0, irq_enable};
            5'h04:   global_data = {16'd0, texture_min_q};
            5'h05:   global_data = {27'd0, unique_ratio_q};
            5'h06:   global_data = {1'b0, harris_min_q};
            5'h07:   global_data = {11'd0, CAPACITY_LIMIT, 4'd0, CAPACITY_TRACKS};
            5'h08:   global_data = {28'd0, probe_sel_q};
            5'h09:   global_data = {20'd0, path_cost_max_q};
            default: global_data = 32'd0;
        endcase

    always @(*)
        case (word)
            5'h00:   camera_data = camera ? frame_count[63:32] : frame_count[31:0];
            5'h01:   camera_data = {20'd0, camera ? active_tracks[23:12] : active_tracks[11:0]};
            5'h02:   camera_data = camera ? overloads[63:32] : overloads[31:0];
            5'h03:   camera_data = camera ? overwrites[63:32] : overwrites[31:0];
            5'h04:   camera_data = camera ? losses[63:32] : losses[31:0];
            5'h05:   camera_data = {16'd0, camera ? list_state[31:16] : list_state[15:0]};
            5'h06:   camera_data = {27'd0, camera ? lock_value[9:5] : lock_value[4:0]};
            5'h08:   camera_data = camera ? {last_list[35:20], 14'd0, last_list[19:18]} :
                                           {last_list[17:2], 14'd0, last_list[1:0]};
            5'h09:   camera_data = camera ? overruns[63:32] : overruns[31:0];
            default: camera_data = 32'd0;
        endcase

    assign apb_prdata = (!apb_psel || !mapped) ? 32'd0 :
                        global_page ? global_data : camera_data;
    assign apb_pslverr = apb_psel && apb_penable && !mapped;

    // Event queues, four deep per camera
    // A full queue drops its oldest entry, so tracking never waits for the
    // reader. The event on offer sits in the output register and is not
    // counted in the four.
    wire [271:0] queue;
    wire [3:0]   queue_head;
    wire [5:0]   queue_count;
    reg          last_camera;

    wire [1:0]   waiting = {queue_count[5:3] != 3'd0, queue_count[2:0] != 3'd0};
    wire         load = !evt_valid || evt_ready;
    wire         pick = (waiting == 2'b11) ? !last_camera : waiting[1];
    wire         take = load && waiting != 2'b00;
    wire [1:0]   pick_head = pick ? queue_head[3:2] : queue_head[1:0];

    wire [3:0]   tail;
    wire [1:0]   pop;
    wire [1:0]   full;
    reg  [33:0]  head_entry;

    genvar c, k;
    generate
        for (c = 0; c < 2; c = c + 1) begin : event_queue
            assign tail[c*2 +: 2] = queue_head[c*2 +: 2] + queue_count[c*3 +: 2];
            assign pop[c] = take && pick == c;
            assign full[c] = queue_count[c*3 +: 3] == 3'd4;

            for (k = 0; k < 4; k = k + 1) begin : entry
                reg [33:0] value;

                always @(posedge clk)
                    if (list_event[c] && tail[c*2 +: 2] == k)
                        value <= {list_event_flags[c*4 +: 4], list_event_count[c*12 +: 12],
                                  list_event_slot[c*2 +: 2], list_event_frame[c*16 +: 16]};

                assign queue[(c*4 + k)*34 +: 34] = value;
            end

            reg [1:0] head;
            reg [2:0] count;

            always @(posedge clk or negedge rst_n)
                if (!rst_n) begin
                    head <= 2'd0;
                    count <= 3'd0;
                end else begin
                    if (pop[c] || (list_event[c] && full[c]))
                        head <= head + 2'd1;
                    if (list_event[c] && !pop[c] && !full[c])
                        count <= count + 3'd1;
                    else if (pop[c] && !list_event[c])
                        count <= count - 3'd1;
                end

            assign queue_head[c*2 +: 2] = head;
            assign queue_count[c*3 +: 3] = count;
        end
    endgenerate

    always @(*)
        case ({pick, pick_head})
            3'd0:    head_entry = queue[0*34 +: 34];
            3'd1:    head_entry = queue[1*34 +: 34];
            3'd2:    head_entry = queue[2*34 +: 34];
            3'd3:    head_entry = queue[3*34 +: 34];
            3'd4:    head_entry = queue[4*34 +: 34];
            3'd5:    head_entry = queue[5*34 +: 34];
            3'd6:    head_entry = queue[6*34 +: 34];
            default: head_entry = queue[7*34 +: 34];
        endcase

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            evt_valid <= 1'b0;
            last_camera <= 1'b1;
        end else if (load) begin
            evt_valid <= take;
            if (take)
                last_camera <= pick;
        end

    always @(posedge clk)
        if (take) begin
            evt_camera <= pick;
            {evt_flags, evt_count, evt_slot, evt_frame} <= head_entry;
        end

    // Interrupt sources
    assign irq_set = {mem_err,
                      list_event[1] && (list_event_flags[4] || list_event_flags[6]),
                      list_event[0] && (list_event_flags[0] || list_event_flags[2]),
                      list_event};

endmodule
