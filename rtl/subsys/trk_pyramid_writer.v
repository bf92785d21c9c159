// Coarse tile rows and candidate patches to memory
//
// Every level 1 to 3 row goes out as 32-byte tile rows and every candidate
// as a 13 x 13 patch, both read back from the bands on cycles in which the
// pyramid leaves a bank's port A free. One burst is in flight at a time, and
// the bursts of tiles and patches take turns. A cell is taken only once the
// pyramid's pacing count allows it, and a patch read after its band rows or
// its list entry may have been replaced is reported as late.
module trk_pyramid_writer #(
    parameter        FRAME_W  = 1280,
    parameter        FRAME_H  = 720,
    parameter [23:0] CAM_BASE = 24'h000000
) (
    input             clk,
    input             rst_n,

    // tile rows
    input             tile_valid,
    input      [1:0]  tile_level,
    input      [2:0]  tile_bank,
    input      [3:0]  tile_bank_row,
    input      [4:0]  tile_row_mod,
    input      [18:0] tile_row_base,
    input             tile_tag,
    output reg        tile_pop,

    // candidate patches of one cell row
    input             patch_valid,
    input      [2:0]  patch_list,
    input      [10:0] patch_cell_base,
    input      [6:0]  patch_ring,
    input             patch_tag,
    input             patch_last,
    input      [19:0] patch_deadline,
    input      [10:0] patch_allowed,
    input             patch_skip,
    output reg        patch_pop,
    output reg        patch_late,

    input      [1:0]  tag_parity,
    input      [19:0] rows_written,

    output reg        list_rd_en,
    output     [6:0]  list_rd_addr,
    input      [12:0] list_rd_data,

    // band reads
    output            rd_req,
    output     [1:0]  rd_level,
    output     [2:0]  rd_bank,
    output     [12:0] rd_addr,
    input             rd_grant,
    input      [31:0] rd_data,

    // memory client, write only
    output            mc_req_valid,
    input             mc_req_ready,
    output     [23:0] mc_req_addr,
    output     [4:0]  mc_req_len,
    output            mc_wvalid,
    input             mc_wready,
    output     [63:0] mc_wdata,
    output            mc_wlast,
    input             mc_wdone,
    input             mc_werr,

    // accounting
    output            issue,
    output            issue_tag,
    output            done,
    output            done_tag,
    output reg        patch_frame_done,
    output reg        finish_tag,
    output            mem_err
);

    localparam integer CELLS_X = FRAME_W / 32;
    localparam integer TILES1  = (FRAME_W / 2 + 31) / 32;
    localparam integer TILES2  = (FRAME_W / 4 + 31) / 32;
    localparam integer TILES3  = (FRAME_W / 8 + 31) / 32;
    localparam integer ROWS1   = (FRAME_H / 2 + 31) / 32;
    localparam integer ROWS2   = (FRAME_H / 4 + 31) / 32;
    localparam integer LEVEL2_AT = TILES1 * ROWS1 * 1024;
    localparam integer LEVEL3_AT = LEVEL2_AT + TILES2 * ROWS2 * 1024;
    localparam [23:0]  LEVEL2  = LEVEL2_AT[23:0];
    localparam [23:0]  LEVEL3  = LEVEL3_AT[23:0];
    localparam [23:0]  CAND    = 24'h200000;
    localparam [23:0]  SLOT    = 24'h080000;

    localparam ST_IDLE  = 3'd0;
    localparam ST_LIST  = 3'd1;
    localparam ST_CHECK = 3'd2;
    localparam ST_REQ   = 3'd3;
    localparam ST_DATA  = 3'd4;

    // level-0 ring of 17 rows in five banks
    localparam [4:0] ROW0_LAST = 5'd16;
    localparam [6:0] DEPTH0    = 7'd85;

    function [4:0] div5;
        input [6:0] value;
        integer i;
        begin
            div5 = 5'd0;
            for (i = 1; i <= 16; i = i + 1)
                if ({25'd0, value} >= 5 * i)
                    div5 = i[4:0];
        end
    endfunction

    reg  [2:0]  state;
    reg         prefer_patch;
    reg         kind_patch;
    reg         burst_tag;
    reg  [23:0] burst_addr;
    reg  [4:0]  burst_len;
    reg  [4:0]  beats_sent;

    // tile job progress
    reg  [4:0]  tile_chunk;
    wire [4:0]  tile_chunks = tile_level == 2'd1 ? TILES1[4:0] :
                              tile_level == 2'd2 ? TILES2[4:0] : TILES3[4:0];
    wire [12:0] tile_row_addr = tile_level == 2'd1 ? {1'b0, tile_bank_row, 8'd0} + {3'b0, tile_bank_row, 6'd0} :
                                tile_level == 2'd2 ? {2'b0, tile_bank_row, 7'd0} + {4'b0, tile_bank_row, 5'd0} :
                                                     {3'b0, tile_bank_row, 6'd0} + {5'b0, tile_bank_row, 4'd0};
    wire [23:0] tile_level_base = tile_level == 2'd1 ? 24'd0 : tile_level == 2'd2 ? LEVEL2 : LEVEL3;
    wire        tile_parity = tile_tag ? tag_parity[1] : tag_parity[0];
    wire        patch_parity = patch_tag ? tag_parity[1] : tag_parity[0];

    // patch job progress
    reg  [5:0]  patch_cx;
    assign list_rd_addr = {patch_list[0], patch_cx};

    wire [10:0] corner_x  = {patch_cx, list_rd_data[9:5]};
    wire [10:0] left_x    = corner_x - 11'd6;
    wire [7:0]  ring_sum  = {1'b0, patch_ring} + {3'b0, list_rd_data[4:0]};
    wire [6:0]  ring_top  = ring_sum >= {1'b0, DEPTH0} ? ring_sum[6:0] - DEPTH0 : ring_sum[6:0];
    wire [10:0] cell_index = patch_cell_base + {5'd0, patch_cx};
    wire [4:0]  top_row   = div5(ring_top);
    wire [2:0]  top_fives = {top_row[0], 2'd0} + top_row[2:0];
    wire [2:0]  top_bank  = ring_top[2:0] - top_fives;

    // pacing
    wire        patch_open = patch_valid && !patch_pop && (patch_skip || cell_index < patch_allowed);

    // The band rows of a patch may be replaced once rows_written reaches the
    // job's deadline, 24j + 79 rows into its frame. Cell row j + 2 rewrites
    // the list entry six rows earlier, which the entry's generation bits show.
    wire [19:0] rows_past    = rows_written - patch_deadline;
    wire        band_gone    = rows_past < 20'h80000;
    wire        entry_stale  = list_rd_data[12:11] != patch_list[2:1];
    wire        entry_valid  = list_rd_data[10] && !entry_stale && !patch_skip;

    // read sequence
    reg  [5:0]  read_index;
    reg  [5:0]  read_count;
    reg  [1:0]  read_level;
    reg  [2:0]  read_bank;
    reg  [12:0] read_base;
    reg  [4:0]  patch_row;
    reg  [8:0]  patch_word;
    reg  [1:0]  patch_shift;

    wire [12:0] patch_row_addr = {patch_row, 8'd0} + {2'b0, patch_row, 6'd0};
    assign rd_level = read_level;
    assign rd_bank  = read_bank;
    assign rd_addr  = kind_patch ? patch_row_addr + {4'd0, patch_word} + {11'd0, read_index[1:0]}
                                 : read_base + {7'd0, read_index};

    // two groups of four reads, a tile beat or a patch row of two beats
    reg  [103:0] group_mem [0:1];
    reg          group_head;
    reg          group_tail;
    reg  [1:0]   group_count;
    reg          second_half;

    reg         capture;
    reg  [1:0]  capture_slot;
    reg  [95:0] gather;

    wire        push = capture && capture_slot == 2'd3;
    wire        room = group_count == 2'd0 || (group_count == 2'd1 && !push);
    wire        group_open = read_index[1:0] != 2'd0;

    assign rd_req = state == ST_DATA && read_index != read_count && (group_open || room);
    wire   read_go = rd_req && rd_grant;

    wire [127:0] row_words = {rd_data, gather};
    wire [103:0] row_shift = patch_shift == 2'd0 ? row_words[103:0] :
                             patch_shift == 2'd1 ? row_words[111:8] :
                             patch_shift == 2'd2 ? row_words[119:16] : row_words[127:24];
    wire [63:0]  tile_beat = {rd_data[15:0], gather[79:64], gather[47:32], gather[15:0]};

    wire beat_take = mc_wvalid && mc_wready;
    wire [103:0] group_out = group_mem[group_head];
    wire   group_done = beat_take && (!kind_patch || second_half);

    assign mc_wvalid = state == ST_DATA && group_count != 2'd0;
    assign mc_wdata  = second_half ? {24'd0, group_out[103:64]} : group_out[63:0];
    assign mc_wlast  = beats_sent == burst_len;

    always @(posedge clk) begin
        if (capture)
            gather[32 * capture_slot +: 32] <= rd_data;
        if (push)
            group_mem[group_tail] <= kind_patch ? row_shift : {40'd0, tile_beat};
    end

    // tags of the writes in flight, oldest in bit 0
    reg  [15:0] tag_fifo;
    reg  [4:0]  tag_count;
    wire        req_take = mc_req_valid && mc_req_ready;

    assign mc_req_valid = state == ST_REQ && tag_count != 5'd16;
    assign mc_req_addr  = burst_addr;
    assign mc_req_len   = burst_len;
    assign issue        = req_take;
    assign issue_tag    = burst_tag;
    assign done         = mc_wdone;
    assign done_tag     = tag_fifo[0];
    assign mem_err      = mc_wdone && mc_werr;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            tag_fifo  <= 16'd0;
            tag_count <= 5'd0;
        end else begin
            case ({req_take, mc_wdone})
                2'b10: begin
                    tag_fifo[tag_count[3:0]] <= burst_tag;
                    tag_count <= tag_count + 5'd1;
                end
                2'b01: begin
                    tag_fifo  <= {1'b0, tag_fifo[15:1]};
                    tag_count <= tag_count - 5'd1;
                end
                2'b11: begin
                    tag_fifo <= {1'b0, tag_fifo[15:1]};
                    tag_fifo[tag_count[3:0] - 4'd1] <= burst_tag;
                end
                default: ;
            endcase
        end

    // sequencing
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state            <= ST_IDLE;
            prefer_patch     <= 1'b0;
            kind_patch       <= 1'b0;
            burst_tag        <= 1'b0;
            burst_addr       <= 24'd0;
            burst_len        <= 5'd0;
            beats_sent       <= 5'd0;
            tile_chunk       <= 5'd0;
            patch_cx         <= 6'd0;
            read_index       <= 6'd0;
            read_count       <= 6'd0;
            read_level       <= 2'd0;
            read_bank        <= 3'd0;
            read_base        <= 13'd0;
            patch_row        <= 5'd0;
            patch_word       <= 9'd0;
            patch_shift      <= 2'd0;
            capture          <= 1'b0;
            capture_slot     <= 2'd0;
            group_head       <= 1'b0;
            group_tail       <= 1'b0;
            group_count      <= 2'd0;
            second_half      <= 1'b0;
            list_rd_en       <= 1'b0;
            tile_pop         <= 1'b0;
            patch_pop        <= 1'b0;
            patch_late       <= 1'b0;
            patch_frame_done <= 1'b0;
            finish_tag       <= 1'b0;
        end else begin
            list_rd_en       <= 1'b0;
            tile_pop         <= 1'b0;
            patch_pop        <= 1'b0;
            patch_late       <= 1'b0;
            patch_frame_done <= 1'b0;

            // the last band read of a patch, which follows every other
            if (read_go && kind_patch && read_index == 6'd51)
                patch_late <= band_gone;

            // band reads and beat groups
            capture      <= read_go;
            capture_slot <= read_index[1:0];
            if (read_go) begin
                read_index <= read_index + 6'd1;
                if (kind_patch && read_index[1:0] == 2'd3) begin
                    if (read_bank == 3'd4) begin
                        read_bank <= 3'd0;
                        patch_row <= patch_row == ROW0_LAST ? 5'd0 : patch_row + 5'd1;
                    end else
                        read_bank <= read_bank + 3'd1;
                end
            end
            if (push)
                group_tail <= !group_tail;
            if (beat_take) begin
                beats_sent  <= beats_sent + 5'd1;
                second_half <= kind_patch && !second_half;
            end
            if (group_done)
                group_head <= !group_head;
            group_count <= group_count + {1'b0, push} - {1'b0, group_done};

            case (state)
                ST_IDLE:
                    if (tile_valid && !tile_pop && (!prefer_patch || !patch_open)) begin
                        kind_patch <= 1'b0;
                        burst_tag  <= tile_tag;
                        burst_addr <= CAM_BASE + (tile_parity ? SLOT : 24'd0) + tile_level_base
                                      + {5'd0, tile_row_base} + {9'd0, tile_chunk, 10'd0}
                                      + {14'd0, tile_row_mod, 5'd0};
                        burst_len  <= 5'd3;
                        read_count <= 6'd16;
                        read_level <= tile_level;
                        read_bank  <= tile_bank;
                        read_base  <= tile_row_addr + {4'd0, tile_chunk, 4'd0};
                        state      <= ST_REQ;
                    end else if (patch_open) begin
                        list_rd_en <= 1'b1;
                        state      <= ST_LIST;
                    end

                ST_LIST:
                    state <= ST_CHECK;

                ST_CHECK:
                    if (entry_valid) begin
                        kind_patch  <= 1'b1;
                        burst_tag   <= patch_tag;
                        burst_addr  <= CAM_BASE + CAND + (patch_parity ? SLOT : 24'd0) + {5'd0, cell_index, 8'd0};
                        burst_len   <= 5'd25;
                        read_count  <= 6'd52;
                        read_level  <= 2'd0;
                        read_bank   <= top_bank;
                        patch_row   <= top_row;
                        patch_word  <= left_x[10:2];
                        patch_shift <= left_x[1:0];
                        state       <= ST_REQ;
                    end else begin
                        // a rewritten entry may have held a candidate
                        patch_late <= entry_stale && !patch_skip;
                        if ({26'd0, patch_cx} == CELLS_X - 1) begin
                            patch_cx         <= 6'd0;
                            patch_pop        <= 1'b1;
                            patch_frame_done <= patch_last;
                            finish_tag       <= patch_tag;
                        end else
                            patch_cx <= patch_cx + 6'd1;
                        state <= ST_IDLE;
                    end

                ST_REQ:
                    if (req_take) begin
                        read_index <= 6'd0;
                        beats_sent <= 5'd0;
                        state      <= ST_DATA;
                    end

                ST_DATA:
                    if (beat_take && mc_wlast) begin
                        prefer_patch <= !kind_patch;
                        state        <= ST_IDLE;
                        if (kind_patch) begin
                            if ({26'd0, patch_cx} == CELLS_X - 1) begin
                                patch_cx         <= 6'd0;
                                patch_pop        <= 1'b1;
                                patch_frame_done <= patch_last;
                                finish_tag       <= patch_tag;
                            end else
                                patch_cx <= patch_cx + 6'd1;
                        end else begin
                            if (tile_chunk == tile_chunks - 5'd1) begin
                                tile_chunk      <= 5'd0;
                                tile_pop        <= 1'b1;
                            end else
                                tile_chunk <= tile_chunk + 5'd1;
                        end
                    end

                default:
                    state <= ST_IDLE;
            endcase
        end

endmodule
