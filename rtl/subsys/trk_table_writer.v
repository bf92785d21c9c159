// List writer: packs records into bursts on the memory client port.
// Records queue in a 64-entry buffer and leave as bursts of up to 32 beats that
// stop at every 1 KB boundary. The header is a single beat, written only when
// every record burst has its response. The buffer is 32 bits wide to fit one
// block RAM, so a record goes in and out as two halves, two cycles a record.
module trk_table_writer (
    input             clk,
    input             rst_n,

    // list control
    input             list_begin,
    input      [23:0] list_base,
    input             discard,
    input             flush,
    input             drop,
    output            idle,

    // records
    input             rec_valid,
    output            rec_ready,
    input      [63:0] rec_data,

    // header, hdr_valid is a pulse
    input             hdr_valid,
    input      [63:0] hdr_data,
    output reg        hdr_done,
    output reg        hdr_err,

    // memory client, write only
    output            mc_req_valid,
    input             mc_req_ready,
    output            mc_req_write,
    output     [23:0] mc_req_addr,
    output     [4:0]  mc_req_len,
    output            mc_wvalid,
    input             mc_wready,
    output     [63:0] mc_wdata,
    output            mc_wlast,
    input             mc_wdone,
    input             mc_werr
);

    localparam ST_IDLE     = 3'd0;
    localparam ST_REQ      = 3'd1;
    localparam ST_DATA     = 3'd2;
    localparam ST_HDR_REQ  = 3'd3;
    localparam ST_HDR_DATA = 3'd4;

    localparam RD_IDLE = 2'd0;
    localparam RD_HIGH = 2'd1;
    localparam RD_DONE = 2'd2;

    reg [2:0]  state;
    reg [1:0]  read_state;
    reg [5:0]  wr_ptr;
    reg [5:0]  rd_ptr;
    reg [6:0]  count;
    reg        high_pending;
    reg [31:0] high_half;
    reg [31:0] low_half;
    reg [63:0] beat;
    reg        beat_valid;
    reg [14:0] offset;
    reg [5:0]  burst_len;
    reg [5:0]  fetch_left;
    reg [5:0]  send_left;
    reg [4:0]  outstanding;
    reg        dropping;
    reg        hdr_wait;
    reg        hdr_pending;
    reg [63:0] hdr_word;
    reg [23:0] base;

    wire [31:0] ram_data;

    // Burst sizing
    wire [7:0] to_boundary = 8'd128 - {1'b0, offset[9:3]};
    wire [7:0] full_burst  = (to_boundary > 8'd32) ? 8'd32 : to_boundary;
    wire [7:0] avail       = {1'b0, count};
    wire       start_burst = !dropping &&
                             (avail >= full_burst || (flush && count != 7'd0));
    wire [5:0] next_len    = (avail < full_burst) ? avail[5:0] : full_burst[5:0];

    // Buffer ports
    wire push      = rec_valid && rec_ready && !discard;
    wire send      = mc_wvalid && mc_wready;
    wire beat_free = !beat_valid || send;
    wire read_low  = state == ST_DATA && fetch_left != 6'd0 &&
                     (read_state == RD_IDLE || (read_state == RD_DONE && beat_free));
    wire read_high = read_state == RD_HIGH;

    assign rec_ready = discard || (!high_pending && count != 7'd64);

    gen_ram_sdp #(
        .DATA_W(32),
        .ADDR_W(7)
    ) u_buffer (
        .clk    (clk),
        .wr_en  (push || high_pending),
        .wr_addr({wr_ptr, high_pending}),
        .wr_data(high_pending ? high_half : rec_data[31:0]),
        .rd_en  (read_low || read_high),
        .rd_addr({rd_ptr, read_high}),
        .rd_data(ram_data)
    );

    // Record in, low half first
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            high_pending <= 1'b0;
            high_half <= 32'd0;
            wr_ptr <= 6'd0;
        end else if (high_pending) begin
            high_pending <= 1'b0;
            wr_ptr <= wr_ptr + 1'b1;
        end else if (push) begin
            high_pending <= 1'b1;
            high_half <= rec_data[63:32];
        end

    // Request and data phases
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state <= ST_IDLE;
            read_state <= RD_IDLE;
            rd_ptr <= 6'd0;
            count <= 7'd0;
            low_half <= 32'd0;
            beat <= 64'd0;
            beat_valid <= 1'b0;
            offset <= 15'd8;
            burst_len <= 6'd0;
            fetch_left <= 6'd0;
            send_left <= 6'd0;
            dropping <= 1'b0;
            base <= 24'd0;
        end else begin
            count <= count + {6'd0, high_pending} - {6'd0, read_high};

            // Beat out, two reads a beat
            case (read_state)
                RD_IDLE:
                    if (read_low)
                        read_state <= RD_HIGH;
                RD_HIGH: begin
                    low_half <= ram_data;
                    rd_ptr <= rd_ptr + 1'b1;
                    fetch_left <= fetch_left - 1'b1;
                    read_state <= RD_DONE;
                end
                default:
                    if (beat_free)
                        read_state <= read_low ? RD_HIGH : RD_IDLE;
            endcase
            if (read_state == RD_DONE && beat_free) begin
                beat <= {ram_data, low_half};
                beat_valid <= 1'b1;
            end else if (send)
                beat_valid <= 1'b0;

            if (drop)
                dropping <= 1'b1;

            if (list_begin) begin
                offset <= 15'd8;
                base <= list_base;
            end

            case (state)
                ST_IDLE:
                    if (dropping) begin
                        rd_ptr <= wr_ptr + {5'd0, high_pending};
                        count <= 7'd0;
                        dropping <= 1'b0;
                    end else if (start_burst) begin
                        burst_len <= next_len;
                        state <= ST_REQ;
                    end else if (hdr_pending && outstanding == 5'd0)
                        state <= ST_HDR_REQ;
                ST_REQ:
                    if (mc_req_ready) begin
                        fetch_left <= burst_len;
                        send_left <= burst_len;
                        offset <= offset + {6'd0, burst_len, 3'd0};
                        state <= ST_DATA;
                    end
                ST_DATA:
                    if (send) begin
                        send_left <= send_left - 1'b1;
                        if (send_left == 6'd1)
                            state <= ST_IDLE;
                    end
                ST_HDR_REQ:
                    if (mc_req_ready)
                        state <= ST_HDR_DATA;
                ST_HDR_DATA:
                    if (mc_wready)
                        state <= ST_IDLE;
                default:
                    state <= ST_IDLE;
            endcase
        end

    // Write responses
    wire accepted = mc_req_valid && mc_req_ready;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            outstanding <= 5'd0;
            hdr_wait <= 1'b0;
            hdr_pending <= 1'b0;
            hdr_word <= 64'd0;
            hdr_done <= 1'b0;
            hdr_err <= 1'b0;
        end else begin
            if (hdr_valid) begin
                hdr_pending <= 1'b1;
                hdr_word <= hdr_data;
            end
            outstanding <= outstanding + {4'd0, accepted} - {4'd0, mc_wdone};
            hdr_done <= 1'b0;
            hdr_err <= 1'b0;
            if (state == ST_HDR_REQ && mc_req_ready) begin
                hdr_pending <= 1'b0;
                hdr_wait <= 1'b1;
            end
            if (hdr_wait && mc_wdone) begin
                hdr_wait <= 1'b0;
                hdr_done <= 1'b1;
                hdr_err <= mc_werr;
            end
        end

    assign mc_req_valid = state == ST_REQ || state == ST_HDR_REQ;
    assign mc_req_write = 1'b1;
    assign mc_req_addr  = base + {9'd0, (state == ST_HDR_REQ) ? 15'd0 : offset};
    assign mc_req_len   = (state == ST_HDR_REQ) ? 5'd0 : burst_len[4:0] - 1'b1;
    assign mc_wvalid    = (state == ST_DATA && beat_valid) || state == ST_HDR_DATA;
    assign mc_wdata     = (state == ST_HDR_DATA) ? hdr_word : beat;
    assign mc_wlast     = state == ST_HDR_DATA || send_left == 6'd1;

    assign idle = state == ST_IDLE && count == 7'd0 && outstanding == 5'd0 &&
                  !high_pending && !hdr_wait && !hdr_pending && !dropping;

endmodule
