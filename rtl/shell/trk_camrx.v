// Camera receiver and bridge FIFO.
// The pixel side finds the active window from HS and VS, keeps bits 11:4 of each
// pixel and writes two pixels a word into a 1,024-word dual-clock FIFO, with a
// two-bit code for frame start, line end and a link-bad marker. The core side
// presents the words as the camera stream, watches LOCK and PCLK, and holds the
// FIFO in reset while the link is down. After a loss, cam_lost stays high until a
// frame start written with the link up reaches the head of the FIFO.
module trk_camrx #(
    parameter FRAME_W  = 1280,
    parameter FRAME_H  = 720,
    parameter H_START  = 260,
    parameter V_START  = 25,
    parameter WATCHDOG = 64,
    parameter SETTLE   = 1024
) (
    input         pclk,
    input         pix_rst_n,
    // Bits 3:0 of each pixel are dropped
    /* verilator lint_off UNUSEDSIGNAL */
    input  [11:0] pix_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input         pix_hs,
    input         pix_vs,
    input         pix_lock,

    input         clk,
    input         rst_n,
    output        cam_valid,
    input         cam_ready,
    output [15:0] cam_data,
    output        cam_sof,
    output        cam_eol,
    output        cam_lost
);

    localparam [1:0] CODE_PIXEL = 2'd0;
    localparam [1:0] CODE_SOF   = 2'd1;
    localparam [1:0] CODE_EOL   = 2'd2;
    localparam [1:0] CODE_MARK  = 2'd3;

    localparam PTR_W = 11;

    // Shared FIFO reset
    reg  hold;
    wire fifo_arst_n = rst_n & pix_rst_n & ~hold;
    wire wr_rst_n;
    // rd_rst_n is also sampled on clk to flag a FIFO reset as a loss, which is
    // safe because its release is already synchronous to clk
    /* verilator lint_off SYNCASYNCNET */
    wire rd_rst_n;
    /* verilator lint_on SYNCASYNCNET */

    gen_rst_sync wr_reset (.clk(pclk), .arst_n(fifo_arst_n), .rst_n(wr_rst_n));
    gen_rst_sync rd_reset (.clk(clk),  .arst_n(fifo_arst_n), .rst_n(rd_rst_n));

    // Pointers crossing both ways
    reg  [PTR_W-1:0] wr_bin;
    reg  [PTR_W-1:0] wr_gray;
    reg  [PTR_W-1:0] rd_bin;
    reg  [PTR_W-1:0] rd_gray;
    wire [PTR_W-1:0] wr_gray_at_rd;
    wire [PTR_W-1:0] rd_gray_at_wr;
    wire             rd_alive_at_wr;
    wire             wr_alive_at_rd;
    wire             rd_en;

    gen_sync #(.WIDTH(PTR_W + 1)) to_wr (
        .clk(pclk), .rst_n(wr_rst_n),
        .d({rd_rst_n, rd_gray}), .q({rd_alive_at_wr, rd_gray_at_wr}));

    gen_sync #(.WIDTH(PTR_W + 1)) to_rd (
        .clk(clk), .rst_n(rd_rst_n),
        .d({wr_rst_n, wr_gray}), .q({wr_alive_at_rd, wr_gray_at_rd}));

    function [PTR_W-1:0] gray_to_bin;
        input [PTR_W-1:0] gray;
        integer i;
        begin
            gray_to_bin[PTR_W-1] = gray[PTR_W-1];
            for (i = PTR_W - 2; i >= 0; i = i - 1)
                gray_to_bin[i] = gray_to_bin[i+1] ^ gray[i];
        end
    endfunction

    // PCLK activity, kept out of the FIFO reset so that a clock coming back
    // is seen while the link is held down
    reg [2:0] pclk_count;

    always @(posedge pclk or negedge pix_rst_n)
        if (!pix_rst_n)
            pclk_count <= 3'd0;
        else
            pclk_count <= pclk_count + 1'b1;

    // ------------------------------------------------------------------
    // Pixel side

    localparam [10:0] H_FIRST = H_START;
    localparam [10:0] H_LAST  = H_START + FRAME_W - 1;
    localparam [10:0] V_FIRST = V_START;
    localparam [10:0] V_LAST  = V_START + FRAME_H - 1;

    reg  [1:0] lock_pipe;
    reg        hs_q;
    reg        vs_q;
    reg        line_pending;
    reg        in_frame;
    reg        mark_pending;

    wire lock_pix = lock_pipe[1];
    wire hs_rise  = pix_hs & ~hs_q;
    wire vs_rise  = pix_vs & ~vs_q;

    // Stage 1: the sample and its position
    reg  [7:0] sample;
    reg [10:0] h_pos;
    reg [10:0] line;

    wire line_start = hs_rise && (line_pending || vs_rise);

    always @(posedge pclk or negedge wr_rst_n)
        if (!wr_rst_n) begin
            lock_pipe    <= 2'b00;
            hs_q         <= 1'b0;
            vs_q         <= 1'b0;
            line_pending <= 1'b0;
            sample       <= 8'd0;
            h_pos        <= 11'h7FF;
            line         <= 11'h7FF;
        end else begin
            lock_pipe <= {lock_pipe[0], pix_lock};
            hs_q      <= pix_hs;
            vs_q      <= pix_vs;
            sample    <= pix_data[11:4];

            if (hs_rise)
                h_pos <= 11'd0;
            else if (h_pos != 11'h7FF)
                h_pos <= h_pos + 1'b1;

            if (line_start)
                line <= 11'd0;
            else if (hs_rise && line != 11'h7FF)
                line <= line + 1'b1;

            if (vs_rise)
                line_pending <= ~hs_rise;
            else if (hs_rise)
                line_pending <= 1'b0;
        end

    // Stage 2: window flags
    reg       active;
    reg       odd;
    reg       first;
    reg       last;
    reg [7:0] pixel;
    reg [7:0] low_pixel;

    always @(posedge pclk or negedge wr_rst_n)
        if (!wr_rst_n) begin
            active    <= 1'b0;
            odd       <= 1'b0;
            first     <= 1'b0;
            last      <= 1'b0;
            pixel     <= 8'd0;
            low_pixel <= 8'd0;
        end else begin
            active <= h_pos >= H_FIRST && h_pos <= H_LAST && line >= V_FIRST && line <= V_LAST;
            odd    <= h_pos[0] != H_FIRST[0];
            first  <= line == V_FIRST && h_pos == H_FIRST + 11'd1;
            last   <= h_pos == H_LAST;
            pixel  <= sample;
            if (active && !odd)
                low_pixel <= pixel;
        end

    // Stage 3: FIFO write
    reg  [PTR_W-1:0] rd_bin_at_wr;
    wire [PTR_W-1:0] wr_used = wr_bin - rd_bin_at_wr;
    wire             full    = wr_used[PTR_W-1];
    wire             wr_open = rd_alive_at_wr;

    wire pair_done  = in_frame && active && odd;
    wire pixel_lost = pair_done && full;
    wire word_write = pair_done && !full;
    wire mark_write = mark_pending && !full && wr_open && !in_frame;
    wire wr_en      = word_write || mark_write;

    wire [1:0] word_code = mark_write ? CODE_MARK
                         : first      ? CODE_SOF
                         : last       ? CODE_EOL
                         : CODE_PIXEL;

    wire [17:0] wr_word = {word_code, pixel, low_pixel};

    always @(posedge pclk or negedge wr_rst_n)
        if (!wr_rst_n) begin
            rd_bin_at_wr <= {PTR_W{1'b0}};
            in_frame     <= 1'b0;
            mark_pending <= 1'b0;
        end else begin
            rd_bin_at_wr <= gray_to_bin(rd_gray_at_wr);

            // Frame gate
            if (!lock_pix || pixel_lost) begin
                if (in_frame)
                    mark_pending <= 1'b1;
                in_frame <= 1'b0;
            end else if (vs_rise && wr_open && !mark_pending)
                in_frame <= 1'b1;

            if (mark_write)
                mark_pending <= 1'b0;
        end

    always @(posedge pclk or negedge wr_rst_n)
        if (!wr_rst_n) begin
            wr_bin  <= {PTR_W{1'b0}};
            wr_gray <= {PTR_W{1'b0}};
        end else if (wr_en) begin
            wr_bin  <= wr_bin + 1'b1;
            wr_gray <= (wr_bin + 1'b1) ^ ((wr_bin + 1'b1) >> 1);
        end

    wire [17:0] rd_word;

    gen_ram_dc #(.DATA_W(18), .ADDR_W(PTR_W - 1)) buffer (
        .wr_clk(pclk), .wr_en(wr_en), .wr_addr(wr_bin[PTR_W-2:0]), .wr_data(wr_word),
        .rd_clk(clk), .rd_en(rd_en), .rd_addr(rd_bin[PTR_W-2:0]), .rd_data(rd_word));

    // ------------------------------------------------------------------
    // Core side

    // Link watchdog
    wire pclk_sample;
    wire lock_core;

    gen_sync #(.WIDTH(1)) pclk_sync (.clk(clk), .rst_n(rst_n), .d(pclk_count[2]), .q(pclk_sample));
    gen_sync #(.WIDTH(1)) lock_sync (.clk(clk), .rst_n(rst_n), .d(pix_lock), .q(lock_core));

    reg        pclk_last;
    reg  [6:0] idle_count;
    reg [10:0] settle_count;

    wire pclk_alive = idle_count < WATCHDOG;
    wire link_ok    = lock_core && pclk_alive;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            pclk_last    <= 1'b0;
            idle_count   <= 7'h7F;
            settle_count <= 11'd0;
            hold         <= 1'b1;
        end else begin
            pclk_last <= pclk_sample;

            if (pclk_last != pclk_sample)
                idle_count <= 7'd0;
            else if (idle_count != 7'h7F)
                idle_count <= idle_count + 1'b1;

            if (!link_ok) begin
                settle_count <= 11'd0;
                hold         <= 1'b1;
            end else if (settle_count == SETTLE - 1)
                hold <= 1'b0;
            else
                settle_count <= settle_count + 1'b1;
        end

    // Read queue: two registered words plus one read in flight
    reg        rd_pending;
    reg  [1:0] queue_count;
    reg [17:0] queue_head;
    reg [17:0] queue_next;
    reg        lost;

    wire [PTR_W-1:0] wr_bin_at_rd = gray_to_bin(wr_gray_at_rd);
    wire             empty  = rd_bin == wr_bin_at_rd;
    wire [1:0]       head_code = queue_head[17:16];
    wire             head_ok   = queue_count != 2'd0;

    wire present   = head_ok && !lost && head_code != CODE_MARK;
    wire take      = present && cam_ready;
    wire rejoin    = head_ok && lost && head_code == CODE_SOF && link_ok && !hold;
    wire discard   = head_ok && (head_code == CODE_MARK || (lost && !rejoin));
    wire pop       = take || discard;

    wire [1:0] room = queue_count - pop + rd_pending;
    assign rd_en = wr_alive_at_rd && !empty && room < 2'd2;

    always @(posedge clk or negedge rd_rst_n)
        if (!rd_rst_n) begin
            rd_bin      <= {PTR_W{1'b0}};
            rd_gray     <= {PTR_W{1'b0}};
            rd_pending  <= 1'b0;
            queue_count <= 2'd0;
            queue_head  <= 18'd0;
            queue_next  <= 18'd0;
        end else begin
            rd_pending <= rd_en;
            if (rd_en) begin
                rd_bin  <= rd_bin + 1'b1;
                rd_gray <= (rd_bin + 1'b1) ^ ((rd_bin + 1'b1) >> 1);
            end

            queue_count <= queue_count - pop + rd_pending;
            case ({pop, rd_pending})
                2'b01:
                    if (queue_count == 2'd0)
                        queue_head <= rd_word;
                    else
                        queue_next <= rd_word;
                2'b10:
                    queue_head <= queue_next;
                2'b11:
                    if (queue_count == 2'd1)
                        queue_head <= rd_word;
                    else begin
                        queue_head <= queue_next;
                        queue_next <= rd_word;
                    end
                default: ;
            endcase
        end

    // Loss flag, high from reset until the first good frame start
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            lost <= 1'b1;
        else if (!rd_rst_n || !link_ok || hold || (head_ok && head_code == CODE_MARK))
            lost <= 1'b1;
        else if (rejoin)
            lost <= 1'b0;

    assign cam_valid = present;
    assign cam_data  = queue_head[15:0];
    assign cam_sof   = head_code == CODE_SOF;
    assign cam_eol   = head_code == CODE_EOL;
    assign cam_lost  = lost;

endmodule
