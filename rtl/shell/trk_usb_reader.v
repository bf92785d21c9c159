// Track-list and preview reader of the USB bridge
//
// Each subsystem event of an enabled camera locks its ring slot, checks the
// header against the event, streams header and records upstream as one packet
// and acknowledges the slot. Events of the preview camera also start a preview
// of that frame's level 1, one packet a line, which a newer frame cuts short.
// Read bursts go out one at a time and only when the beat buffer can take
// them, because read data is never held back. A pacing count holds both
// readers together to 20 MB/s of SDRAM reads, 20 cycles a beat.
module trk_usb_reader #(
    parameter FRAME_W = 1280,
    parameter FRAME_H = 720
) (
    input             clk,
    input             rst_n,
    input             link_up,
    input      [3:0]  stream_enable,

    // events
    input             evt_valid,
    output            evt_ready,
    input             evt_camera,
    input      [15:0] evt_frame,
    input      [1:0]  evt_slot,
    // Only the abort flags matter here
    /* verilator lint_off UNUSEDSIGNAL */
    input      [3:0]  evt_flags,
    /* verilator lint_on UNUSEDSIGNAL */

    // APB requests for LIST_LOCK and LIST_ACK
    output reg        apb_req,
    output reg        apb_write,
    output reg [11:0] apb_addr,
    output reg [31:0] apb_wdata,
    input             apb_done,
    input      [7:0]  apb_rdata,

    // memory reads
    output reg        mem_arvalid,
    input             mem_arready,
    output reg [31:0] mem_araddr,
    output reg [7:0]  mem_arlen,
    input             mem_rvalid,
    input      [63:0] mem_rdata,
    input      [1:0]  mem_rresp,
    input             mem_rlast,

    // packets
    output            pkt_valid,
    output     [15:0] pkt_data,
    output            pkt_last,
    output reg [3:0]  pkt_type,
    output reg [15:0] pkt_length,
    input             pkt_ready,

    output     [23:0] errors,
    output     [31:0] lists_sent
);

    localparam LEVEL1_W = FRAME_W / 2;
    localparam LEVEL1_H = FRAME_H / 2;
    localparam TILES_X = LEVEL1_W / 32;
    localparam LINE_BEATS = LEVEL1_W / 8;
    localparam [15:0] LINE_WORDS = 2 + LEVEL1_W / 2;
    localparam [8:0]  LAST_LINE = LEVEL1_H[8:0] - 9'd1;
    localparam [31:0] TILE_ROW_BYTES = TILES_X * 1024;

    localparam [3:0] TYPE_LIST         = 4'd2,
                     TYPE_PREVIEW_LINE = 4'd3,
                     TYPE_PREVIEW_END  = 4'd4;

    localparam [3:0] R_IDLE   = 4'd0,
                     R_LOCK   = 4'd1,
                     R_STATE  = 4'd2,
                     R_WAIT   = 4'd3,
                     R_CHECK  = 4'd4,
                     R_DATA   = 4'd5,
                     R_ACK    = 4'd6,
                     R_UNLOCK = 4'd7,
                     R_LINE   = 4'd8,
                     R_HEADER = 4'd9,
                     R_DRAIN  = 4'd10;

    reg  [3:0]  state;
    reg         camera;
    reg  [15:0] frame;
    reg  [1:0]  slot;
    reg  [11:0] record_count;
    reg         header_good;
    reg  [12:0] beats_left;
    reg  [23:0] next_addr;
    reg         burst_open;
    reg  [9:0]  pace;
    reg  [7:0]  stale_lists;
    reg  [7:0]  skipped_previews;
    reg  [7:0]  read_errors;
    reg  [15:0] sent0;
    reg  [15:0] sent1;

    // Preview bookkeeping
    reg         preview_active;
    reg         preview_end_due;
    reg         preview_aborted;
    reg         preview_camera;
    reg  [15:0] preview_frame;
    reg  [15:0] ended_frame;
    reg  [8:0]  preview_line;
    reg  [5:0]  tile;
    reg  [23:0] line_addr;

    wire list_wanted = (evt_camera ? stream_enable[1] : stream_enable[0]) && link_up;
    wire preview_wanted = stream_enable[2] && evt_camera == stream_enable[3] &&
                          evt_flags[1:0] == 2'b00;

    // Any event of the previewed camera ends its preview, flagged or not, because
    // the camera's next frame may soon overwrite the level it is sending
    wire preview_cut = preview_active && (preview_wanted || evt_camera == preview_camera);

    // A due end packet goes out before the next event is taken, because that
    // event may cut the next preview and would need the same end packet.
    wire end_first = preview_end_due && link_up;

    assign evt_ready = state == R_IDLE && !end_first;

    // Beat buffer
    reg  [9:0]  buffer_write;
    reg  [9:0]  buffer_read;
    wire [9:0]  buffer_used = buffer_write - buffer_read;
    wire        buffer_room32 = buffer_used <= 10'd480;
    wire        buffer_fetch;
    wire [63:0] buffer_out;

    // The list header is written like any beat, and kept only if it checks out
    wire        header_ok = mem_rdata[63:56] == 8'hA5 && mem_rdata[15:0] == frame &&
                            mem_rdata[16] == camera;
    wire        buffer_keep = mem_rvalid && (state != R_WAIT || (header_ok && mem_rresp == 2'b00));

    gen_ram_sdp #(.DATA_W(64), .ADDR_W(9)) buffer (
        .clk     (clk),
        .wr_en   (mem_rvalid),
        .wr_addr (buffer_write[8:0]),
        .wr_data (mem_rdata),
        .rd_en   (buffer_fetch),
        .rd_addr (buffer_read[8:0]),
        .rd_data (buffer_out)
    );

    // Packet start from the sequencer
    reg         start_packet;
    reg  [15:0] start_length;
    reg  [1:0]  start_prefix;

    // Serializer: prefix words, then four words a beat, low half first
    // Nothing is offered in the cycle of a packet start, while the word and
    // prefix counts are still being loaded.
    reg  [1:0]  prefix_left;
    reg  [15:0] prefix0;
    reg  [15:0] prefix1;
    reg  [15:0] words_left;
    reg  [1:0]  phase;
    reg         fetching;
    reg         beat_full;
    reg  [63:0] beat;
    reg         packet_open;

    wire in_prefix = packet_open && prefix_left != 2'd0;
    assign pkt_valid = !start_packet && (in_prefix || (packet_open && beat_full));
    assign pkt_data = in_prefix ? (prefix_left == 2'd2 ? prefix0 : prefix1) :
                      phase == 2'd0 ? beat[15:0] : phase == 2'd1 ? beat[31:16] :
                      phase == 2'd2 ? beat[47:32] : beat[63:48];
    assign pkt_last = words_left == 16'd1;

    wire word_taken = pkt_valid && pkt_ready;
    wire packet_finished = word_taken && pkt_last;
    wire beat_done = word_taken && !in_prefix && phase == 2'd3;
    assign buffer_fetch = packet_open && !fetching && buffer_used != 10'd0 &&
                          (!beat_full || beat_done) && !in_prefix && !start_packet;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            buffer_read <= 10'd0;
            fetching <= 1'b0;
            beat_full <= 1'b0;
            beat <= 64'd0;
            phase <= 2'd0;
            prefix_left <= 2'd0;
            words_left <= 16'd0;
        end else begin
            fetching <= buffer_fetch;
            if (buffer_fetch)
                buffer_read <= buffer_read + 1'b1;
            if (fetching) begin
                beat <= buffer_out;
                beat_full <= 1'b1;
                phase <= 2'd0;
            end else if (beat_done)
                beat_full <= 1'b0;
            if (word_taken) begin
                words_left <= words_left - 1'b1;
                if (in_prefix)
                    prefix_left <= prefix_left - 1'b1;
                else
                    phase <= phase + 1'b1;
            end
            if (start_packet) begin
                words_left <= start_length;
                prefix_left <= start_prefix;
            end
        end


    // Read pacing
    // The count starts at the address handshake of a burst of b beats with
    // 20 b - 2, not 20 b, because the next mem_arvalid rises one cycle after
    // the count is seen at zero and is taken one cycle later at the earliest.
    // Handshakes are then at least 20 b cycles apart, and so are the rising
    // edges of mem_arvalid.
    wire        pace_done = pace == 10'd0;
    wire [9:0]  pace_load = {1'b0, mem_arlen[4:0], 4'd0} + {3'd0, mem_arlen[4:0], 2'd0} + 10'd18;

    // Sequencer
    wire [23:0] list_base = {1'b0, camera, 22'd0} + 24'h300000 + {7'd0, slot, 15'd0};
    wire [7:0]  to_boundary = 8'd128 - {1'b0, next_addr[9:3]};
    wire [12:0] list_burst = beats_left < 13'd32 ?
                             (beats_left < {5'd0, to_boundary} ? beats_left : {5'd0, to_boundary}) :
                             (to_boundary < 8'd32 ? {5'd0, to_boundary} : 13'd32);

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state <= R_IDLE;
            camera <= 1'b0;
            frame <= 16'd0;
            slot <= 2'd0;
            record_count <= 12'd0;
            header_good <= 1'b0;
            beats_left <= 13'd0;
            next_addr <= 24'd0;
            burst_open <= 1'b0;
            pace <= 10'd0;
            stale_lists <= 8'd0;
            skipped_previews <= 8'd0;
            read_errors <= 8'd0;
            sent0 <= 16'd0;
            sent1 <= 16'd0;
            preview_active <= 1'b0;
            preview_end_due <= 1'b0;
            preview_aborted <= 1'b0;
            preview_camera <= 1'b0;
            preview_frame <= 16'd0;
            ended_frame <= 16'd0;
            preview_line <= 9'd0;
            tile <= 6'd0;
            line_addr <= 24'd0;
            buffer_write <= 10'd0;
            packet_open <= 1'b0;
            prefix0 <= 16'd0;
            prefix1 <= 16'd0;
            start_packet <= 1'b0;
            start_length <= 16'd0;
            start_prefix <= 2'd0;
            pkt_type <= 4'd0;
            pkt_length <= 16'd0;
            apb_req <= 1'b0;
            apb_write <= 1'b0;
            apb_addr <= 12'd0;
            apb_wdata <= 32'd0;
            mem_arvalid <= 1'b0;
            mem_araddr <= 32'd0;
            mem_arlen <= 8'd0;
        end else begin
            start_packet <= 1'b0;

            // Read data
            if (mem_rvalid) begin
                if (mem_rresp != 2'b00 && read_errors != 8'hFF)
                    read_errors <= read_errors + 1'b1;
                if (state == R_WAIT) begin
                    header_good <= buffer_keep;
                    record_count <= mem_rdata[28:17];
                end
                if (mem_rlast)
                    burst_open <= 1'b0;
            end
            if (buffer_keep)
                buffer_write <= buffer_write + 1'b1;

            if (mem_arvalid && mem_arready) begin
                mem_arvalid <= 1'b0;
                pace <= pace_load;
            end else if (!pace_done)
                pace <= pace - 1'b1;

            if (packet_finished)
                packet_open <= 1'b0;

            case (state)
                R_IDLE:
                    if (evt_valid && !end_first) begin
                        camera <= evt_camera;
                        frame <= evt_frame;
                        slot <= evt_slot;
                        if (preview_cut) begin
                            preview_end_due <= 1'b1;
                            preview_aborted <= 1'b1;
                            ended_frame <= preview_frame;
                            if (skipped_previews != 8'hFF)
                                skipped_previews <= skipped_previews + 1'b1;
                        end
                        if (preview_wanted) begin
                            preview_active <= 1'b1;
                            preview_camera <= evt_camera;
                            preview_frame <= evt_frame;
                            preview_line <= 9'd0;
                        end else if (preview_cut)
                            preview_active <= 1'b0;
                        if (list_wanted) begin
                            apb_req <= 1'b1;
                            apb_write <= 1'b1;
                            apb_addr <= {4'h1, evt_camera, 7'h18};
                            apb_wdata <= {27'd0, 1'b1, 2'b00, evt_slot};
                            state <= R_LOCK;
                        end
                    end else if (!link_up) begin
                        if (preview_active && skipped_previews != 8'hFF)
                            skipped_previews <= skipped_previews + 1'b1;
                        preview_active <= 1'b0;
                        preview_end_due <= 1'b0;
                    end else if (preview_end_due) begin
                        preview_end_due <= 1'b0;
                        prefix0 <= ended_frame;
                        prefix1 <= {15'd0, preview_aborted};
                        pkt_type <= TYPE_PREVIEW_END;
                        pkt_length <= 16'd2;
                        start_length <= 16'd2;
                        start_prefix <= 2'd2;
                        start_packet <= 1'b1;
                        packet_open <= 1'b1;
                        state <= R_DRAIN;
                    end else if (preview_active) begin
                        prefix0 <= preview_frame;
                        prefix1 <= {preview_camera, 6'd0, preview_line};
                        pkt_type <= TYPE_PREVIEW_LINE;
                        pkt_length <= LINE_WORDS;
                        start_length <= LINE_WORDS;
                        start_prefix <= 2'd2;
                        start_packet <= 1'b1;
                        packet_open <= 1'b1;
                        tile <= 6'd0;
                        line_addr <= {1'b0, preview_camera, 22'd0} + {4'd0, preview_frame[0], 19'd0} +
                                     TILE_ROW_BYTES[23:0] * {19'd0, preview_line[8:5]} +
                                     {14'd0, preview_line[4:0], 5'd0};
                        beats_left <= LINE_BEATS[12:0];
                        state <= R_LINE;
                    end

                R_LOCK:
                    if (apb_done) begin
                        apb_write <= 1'b0;
                        apb_addr <= {4'h1, camera, 7'h14};
                        state <= R_STATE;
                    end

                // A lock does not stop a list that is already being written
                // into the slot, and its old header stays in place until the
                // end, so the slot must show as locked, not as being written.
                R_STATE:
                    if (apb_done) begin
                        if (apb_rdata[2*slot +: 2] == 2'd2) begin
                            apb_req <= 1'b0;
                            state <= R_HEADER;
                        end else begin
                            if (stale_lists != 8'hFF)
                                stale_lists <= stale_lists + 1'b1;
                            apb_write <= 1'b1;
                            apb_addr <= {4'h1, camera, 7'h18};
                            apb_wdata <= 32'd0;
                            state <= R_UNLOCK;
                        end
                    end

                R_HEADER:
                    if (pace_done) begin
                        mem_arvalid <= 1'b1;
                        mem_araddr <= {8'd0, list_base};
                        mem_arlen <= 8'd0;
                        burst_open <= 1'b1;
                        state <= R_WAIT;
                    end

                R_WAIT:
                    if (mem_rvalid && mem_rlast)
                        state <= R_CHECK;

                // A slot that no longer holds the announced list was taken
                // by the ring, and its drop shows in a later header.
                R_CHECK:
                    if (header_good) begin
                        beats_left <= {1'b0, record_count};
                        next_addr <= list_base + 24'd8;
                        pkt_type <= TYPE_LIST;
                        pkt_length <= {2'b00, record_count, 2'b00} + 16'd4;
                        start_length <= {2'b00, record_count, 2'b00} + 16'd4;
                        start_prefix <= 2'd0;
                        start_packet <= 1'b1;
                        packet_open <= 1'b1;
                        state <= R_DATA;
                    end else begin
                        if (stale_lists != 8'hFF)
                            stale_lists <= stale_lists + 1'b1;
                        apb_req <= 1'b1;
                        apb_write <= 1'b1;
                        apb_addr <= {4'h1, camera, 7'h18};
                        apb_wdata <= 32'd0;
                        state <= R_UNLOCK;
                    end

                R_DATA:
                    if (beats_left != 13'd0) begin
                        if (!burst_open && !mem_arvalid && pace_done && buffer_room32) begin
                            mem_arvalid <= 1'b1;
                            mem_araddr <= {8'd0, next_addr};
                            mem_arlen <= list_burst[7:0] - 1'b1;
                            burst_open <= 1'b1;
                            next_addr <= next_addr + {8'd0, list_burst, 3'd0};
                            beats_left <= beats_left - list_burst;
                        end
                    end else if (!packet_open) begin
                        apb_req <= 1'b1;
                        apb_write <= 1'b1;
                        apb_addr <= {4'h1, camera, 7'h1C};
                        apb_wdata <= {30'd0, slot};
                        state <= R_ACK;
                    end

                R_ACK:
                    if (apb_done) begin
                        apb_req <= 1'b0;
                        if (camera)
                            sent1 <= sent1 + 1'b1;
                        else
                            sent0 <= sent0 + 1'b1;
                        state <= R_IDLE;
                    end

                R_UNLOCK:
                    if (apb_done) begin
                        apb_req <= 1'b0;
                        state <= R_IDLE;
                    end

                R_LINE:
                    if (beats_left != 13'd0) begin
                        if (!burst_open && !mem_arvalid && pace_done && buffer_room32) begin
                            mem_arvalid <= 1'b1;
                            mem_araddr <= {8'd0, line_addr + {8'd0, tile, 10'd0}};
                            mem_arlen <= 8'd3;
                            burst_open <= 1'b1;
                            tile <= tile + 1'b1;
                            beats_left <= beats_left - 13'd4;
                        end
                    end else if (!packet_open) begin
                        if (preview_line == LAST_LINE) begin
                            preview_active <= 1'b0;
                            preview_end_due <= 1'b1;
                            preview_aborted <= 1'b0;
                            ended_frame <= preview_frame;
                        end else
                            preview_line <= preview_line + 1'b1;
                        state <= R_IDLE;
                    end

                R_DRAIN:
                    if (!packet_open)
                        state <= R_IDLE;

                default:
                    state <= R_IDLE;
            endcase
        end

    assign errors = {read_errors, skipped_previews, stale_lists};
    assign lists_sent = {sent1, sent0};

endmodule
