// Trace capture of the subsystem's debug bus around a programmable trigger
//
// Once armed, every valid probe word is written into a 2,048-entry ring. The
// trigger (a masked compare on the probe word, or a rising edge on trig_in
// when enabled) is taken only after the pre-trigger depth has been filled,
// and capture stops when the rest of the ring holds the words after it. The
// window then starts pre words before the trigger word.
module trk_trace (
    input             clk,
    input             rst_n,

    input      [71:0] dbg_data,
    input             dbg_valid,
    input             trig_in,
    output reg        trig_out,

    // registers
    input             reg_write,
    input      [3:0]  reg_index,
    input      [31:0] reg_wdata,
    output reg [31:0] reg_rdata,

    // read-out, entry index relative to the window start
    input             read_en,
    input      [10:0] read_index,
    output     [71:0] read_data
);

    // Registers
    reg [71:0] match_value;
    reg [71:0] match_mask;
    reg [10:0] pre_depth;
    reg        external_enable;
    reg        armed;
    reg        triggered;
    reg        done;
    reg [10:0] write_pointer;
    reg [11:0] filled;
    reg [10:0] post_left;
    reg [10:0] window_start;

    wire arm = reg_write && reg_index == 4'd0 && reg_wdata[0];
    wire stop = reg_write && reg_index == 4'd0 && reg_wdata[1];

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            match_value <= 72'd0;
            match_mask <= 72'd0;
            pre_depth <= 11'd1024;
            external_enable <= 1'b0;
        end else if (reg_write)
            case (reg_index)
                4'd0: begin
                    pre_depth <= reg_wdata[26:16];
                    external_enable <= reg_wdata[4];
                end
                4'd2: match_value[31:0] <= reg_wdata;
                4'd3: match_value[63:32] <= reg_wdata;
                4'd4: match_value[71:64] <= reg_wdata[7:0];
                4'd5: match_mask[31:0] <= reg_wdata;
                4'd6: match_mask[63:32] <= reg_wdata;
                4'd7: match_mask[71:64] <= reg_wdata[7:0];
                default: ;
            endcase

    always @(*)
        case (reg_index)
            4'd0: reg_rdata = {5'd0, pre_depth, 11'd0, external_enable, 4'd0};
            4'd1: reg_rdata = {5'd0, window_start, 13'd0, done, triggered, armed};
            4'd2: reg_rdata = match_value[31:0];
            4'd3: reg_rdata = match_value[63:32];
            4'd4: reg_rdata = {24'd0, match_value[71:64]};
            4'd5: reg_rdata = match_mask[31:0];
            4'd6: reg_rdata = match_mask[63:32];
            4'd7: reg_rdata = {24'd0, match_mask[71:64]};
            default: reg_rdata = 32'd0;
        endcase

    // External trigger
    wire trig_seen;
    reg  trig_last;

    gen_sync #(.WIDTH(1), .STAGES(2)) trig_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (trig_in),
        .q     (trig_seen)
    );

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            trig_last <= 1'b0;
        else
            trig_last <= trig_seen;

    // Capture
    wire capture = armed && dbg_valid;
    wire match = ((dbg_data ^ match_value) & match_mask) == 72'd0;
    wire external_hit = external_enable && trig_seen && !trig_last;
    wire ready = filled >= {1'b0, pre_depth};
    wire fire = armed && !triggered && ready && ((dbg_valid && match) || external_hit);

    // The external edge may come without a valid probe word, and then the
    // window's trigger entry is the next captured word.
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            armed <= 1'b0;
            triggered <= 1'b0;
            done <= 1'b0;
            write_pointer <= 11'd0;
            filled <= 12'd0;
            post_left <= 11'd0;
            window_start <= 11'd0;
            trig_out <= 1'b0;
        end else if (arm) begin
            armed <= 1'b1;
            triggered <= 1'b0;
            done <= 1'b0;
            filled <= 12'd0;
            trig_out <= 1'b0;
        end else if (stop) begin
            armed <= 1'b0;
        end else begin
            if (capture) begin
                write_pointer <= write_pointer + 1'b1;
                if (!filled[11])
                    filled <= filled + 1'b1;
            end
            if (fire) begin
                triggered <= 1'b1;
                trig_out <= 1'b1;
                window_start <= write_pointer - pre_depth;
                post_left <= ~pre_depth - {10'd0, capture};
                if (capture && pre_depth == 11'h7FF) begin
                    armed <= 1'b0;
                    done <= 1'b1;
                end
            end else if (triggered && armed && capture) begin
                if (post_left == 11'd0) begin
                    armed <= 1'b0;
                    done <= 1'b1;
                end else
                    post_left <= post_left - 1'b1;
            end
        end

    // Buffer, 2,048 x 72
    gen_ram_sdp #(.DATA_W(72), .ADDR_W(11)) buffer (
        .clk     (clk),
        .wr_en   (capture),
        .wr_addr (write_pointer),
        .wr_data (dbg_data),
        .rd_en   (read_en),
        .rd_addr (window_start + read_index),
        .rd_data (read_data)
    );

endmodule
