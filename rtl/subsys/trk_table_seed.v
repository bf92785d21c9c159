// Seed selection: picks the strongest free candidates and fills free slots.
// A count pass over the cells builds the strength histogram, a scan from the
// top key finds the threshold, and a take pass takes each selected candidate
// whose stripe in the next frame has room. When a threshold is needed, that
// take pass only marks its cells, and a second round of the same steps (or a
// listing pass when the first round filled every slot) writes the slots and
// NEW records of both rounds in cell order. Every pass takes one cell a cycle.
module trk_table_seed #(
    parameter FRAME_W     = 1280,
    parameter FRAME_H     = 720,
    parameter MAX_TRACKS  = 1126,
    parameter ADMIT_LIMIT = 19
) (
    input             clk,
    input             rst_n,

    input             start,
    input             cancel,
    input      [11:0] free_slots,
    output reg        done,
    output reg [11:0] seeded,

    // stripe counters: cleared at the list start, one count a kept track
    input             stripe_clear,
    input             kept_valid,
    input      [6:0]  kept_key,

    // order memory: occupancy map, blocked map and histogram
    output reg        order_rd_en,
    output reg [10:0] order_rd_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input      [17:0] order_rd_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg        order_wr_en,
    output reg [10:0] order_wr_addr,
    output reg [17:0] order_wr_data,

    // candidate table
    output            cand_rd_en,
    output     [10:0] cand_rd_cell,
    input      [18:0] cand_rd_data,

    // slot memory
    output            slot_rd_en,
    output     [10:0] slot_rd_addr,
    // A free slot's V field is of no use here
    /* verilator lint_off UNUSEDSIGNAL */
    input      [70:0] slot_rd_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output            slot_wr_en,
    output     [10:0] slot_wr_addr,
    output     [70:0] slot_wr_data,

    // NEW records
    output reg        rec_valid,
    output reg [63:0] rec_data,
    input             rec_ready
);

    localparam CELL_COLS = FRAME_W / 32;
    localparam CELLS     = CELL_COLS * (FRAME_H / 24);
    localparam KEYS      = FRAME_H / 8;
    localparam ROOM_W    = $clog2(ADMIT_LIMIT + 3);
    localparam [10:0] OCC_BASE   = 11'd1536;
    localparam [10:0] BLOCK_BASE = 11'd1664;
    localparam [10:0] COUNT_BASE = 11'd1792;
    /* verilator lint_off WIDTHTRUNC */
    localparam [10:0] LAST_CELL  = CELLS - 1;
    localparam [10:0] LAST_COL   = CELL_COLS - 1;
    localparam [10:0] LAST_SLOT  = MAX_TRACKS - 1;
    localparam [6:0]  KEY_MAX    = KEYS - 1;
    localparam [ROOM_W-1:0] LIMIT     = ADMIT_LIMIT;
    localparam [ROOM_W-1:0] KEPT_FULL = ADMIT_LIMIT + 1;
    localparam [ROOM_W-1:0] LATE_FULL = ADMIT_LIMIT + 2;
    /* verilator lint_on WIDTHTRUNC */

    // Slot word, as in trk_table
    localparam [2:0] CH_FREED  = 3'd3;
    localparam [2:0] CH_NEW    = 3'd4;
    localparam [2:0] CH_RESEED = 3'd5;
    localparam [3:0] ST_NEW    = 4'd1;

    localparam [1:0] PASS_IDLE   = 2'd0;
    localparam [1:0] PASS_COUNT  = 2'd1;
    localparam [1:0] PASS_THRESH = 2'd2;
    localparam [1:0] PASS_TAKE   = 2'd3;

    reg [1:0]  pass;
    reg        second;
    reg        restart;
    wire       busy = pass != PASS_IDLE;
    reg [11:0] free;
    reg [11:0] eligible;
    reg        take_all;
    reg [7:0]  threshold;
    reg [11:0] take_at_threshold;

    // The slots and records of both rounds go out in cell order, so a first
    // take pass that can fall short writes nothing and only marks its cells.
    // With take_all every eligible cell is selected, and a cell it leaves
    // has a full stripe, so no second round can follow.
    wire       marking    = pass == PASS_TAKE && !second && !take_all;
    wire       final_take = pass == PASS_TAKE && second;

    // ------------------------------------------------------------------
    // Cell stream shared by all passes

    // Stage 1 sees the candidate table's read data and, for the first cell of
    // a group, the map word. The candidate goes straight into stage 2's
    // register, because the candidate RAM lies in the pyramid and its output
    // has no time left for logic. Stage 2 reads the candidate's stripe
    // counter, stage 3 decides the cell, and the count pass writes the
    // histogram from stage 4.
    reg [10:0] issue_cell;
    reg        issuing;
    reg        occ_loaded;
    reg        tracked_loaded;
    reg        tracked_arrive;
    reg [15:0] tracked_word;
    reg        s1_valid;
    reg [3:0]  s1_bit;
    reg        s1_first;
    reg        s1_last;
    reg [15:0] occ_word;
    reg        s2_valid;
    reg [18:0] s2_cand;
    reg        s2_occupied;
    reg        s2_marked;
    reg [3:0]  s2_bit;
    reg        s2_last;
    reg [5:0]  s2_col;
    reg [4:0]  s2_row;
    reg [6:0]  s2_row_key;
    reg        s3_valid;
    reg [18:0] s3_cand;
    reg        s3_occupied;
    reg        s3_marked;
    reg [3:0]  s3_bit;
    reg        s3_last;
    reg [5:0]  s3_col;
    reg [4:0]  s3_row;
    reg [6:0]  s3_key;
    reg [ROOM_W-1:0] s3_count;
    reg        s3_fits;
    reg        s3_room;
    reg        s3_late;
    wire       stall;
    wire       count_read;
    wire       counting;

    // Map word of a group. The first round reads the occupancy map and the
    // second the blocked map, which holds the occupied cells and those the
    // first round took. The final take pass reads the occupancy word one cycle
    // ahead as well, so that a blocked cell without a track is a marked one.
    // In the count pass the map read waits for a cycle without the histogram
    // read of stage 3, because both use the order memory's read port.
    wire scan_pass     = pass == PASS_COUNT || pass == PASS_TAKE;
    wire group_head    = issue_cell[3:0] == 4'd0;
    wire issue_tracked = final_take && issuing && group_head && !tracked_loaded && !stall;
    wire issue_occ     = scan_pass && issuing && group_head && !occ_loaded &&
                         (tracked_loaded || !final_take) && !count_read && !stall;
    wire issue_cand    = scan_pass && issuing && !stall &&
                         (!group_head || occ_loaded || issue_occ);

    wire [15:0] occ_now  = s1_first ? order_rd_data[15:0] : occ_word;
    wire [7:0]  cand_key = s3_cand[17:10];
    wire        open_cell = s3_valid && s3_cand[18] && !s3_occupied;
    wire        eligible_cell = open_cell && (second ? s3_room || s3_late : s3_fits);

    assign cand_rd_en   = issue_cand;
    assign cand_rd_cell = issue_cell;

    // ------------------------------------------------------------------
    // Stripe counters

    // A new track sits at S = 8 x corner with V = 0, so its next key is
    // (y + 4) >> 3. A cell row of 24 lines spans exactly three keys, so the
    // key is the row's first key plus y[4:3] + y[2] of the corner in the cell.
    // Counts below LIMIT leave room. LIMIT is reached by first-round takes,
    // LATE_FULL by second-round takes, and KEPT_FULL marks a stripe that the
    // kept tracks filled on their own. The candidates of a stripe at LIMIT
    // stay eligible in the first round only, those at LATE_FULL in the second
    // only, so that a selected cell of a stripe filled in its own round still
    // uses its place at the threshold.
    reg [ROOM_W-1:0] stripe_count [0:KEYS-1];
    reg        clearing;
    reg [6:0]  clear_key;

    wire [2:0] s2_step    = {1'b0, s2_cand[4:3]} + {2'd0, s2_cand[2]};
    wire [6:0] s2_key_sum = s2_row_key + {4'd0, s2_step};
    wire [6:0] s2_key     = (s2_key_sum > KEY_MAX) ? KEY_MAX : s2_key_sum;

    wire [6:0]        stripe_addr = busy ? s2_key : kept_key;
    wire [ROOM_W-1:0] stripe_read = stripe_count[stripe_addr];
    wire [ROOM_W-1:0] kept_next   = (stripe_read >= LIMIT - 1'b1) ? KEPT_FULL :
                                    stripe_read + 1'b1;
    wire [ROOM_W-1:0] take_value  = (second && s3_count == LIMIT - 1'b1) ? LATE_FULL :
                                    s3_count + 1'b1;
    // The take of the cell in stage 3 is written as this cell reads
    wire [ROOM_W-1:0] s2_count    = (counting && s3_key == s2_key) ? take_value :
                                    stripe_read;

    always @(posedge clk)
        if (clearing)
            stripe_count[clear_key] <= {ROOM_W{1'b0}};
        else if (kept_valid)
            stripe_count[kept_key] <= kept_next;
        else if (counting)
            stripe_count[s3_key] <= take_value;

    // ------------------------------------------------------------------
    // Histogram, with the count of the previous cell forwarded when it has
    // the same key, because its write and this read fall in one cycle.

    reg        s4_valid;
    reg [7:0]  s4_key;
    reg        s4_forward;
    reg [10:0] last_value;
    wire       forward = s4_valid && s4_key == cand_key;
    assign     count_read = pass == PASS_COUNT && eligible_cell && !forward;
    wire [10:0] count_value = s4_forward ? last_value : order_rd_data[10:0];

    // Threshold scan from the top key
    reg [7:0]  scan_key;
    reg        scan_issue;
    reg        t1_valid;
    reg [7:0]  t1_key;
    reg [11:0] sum;
    wire [11:0] sum_next = sum + {1'b0, order_rd_data[10:0]};

    // Blocked map, one word a group as the marking pass decides its cells,
    // and the histogram cleared behind it for the second round
    reg [15:0] block_bits;
    reg [15:0] block_data;
    reg        block_pending;
    reg [6:0]  block_group;
    reg        hist_clearing;
    reg [7:0]  hist_clear_key;

    // Order memory port
    always @(*) begin
        order_rd_en = 1'b0;
        order_rd_addr = (second ? BLOCK_BASE : OCC_BASE) + {4'd0, issue_cell[10:4]};
        order_wr_en = 1'b0;
        order_wr_addr = COUNT_BASE + {3'd0, s4_key};
        order_wr_data = {7'd0, count_value + 1'b1};
        if (issue_tracked) begin
            order_rd_en = 1'b1;
            order_rd_addr = OCC_BASE + {4'd0, issue_cell[10:4]};
        end else if (issue_occ)
            order_rd_en = 1'b1;
        else if (count_read) begin
            order_rd_en = 1'b1;
            order_rd_addr = COUNT_BASE + {3'd0, cand_key};
        end else if (pass == PASS_THRESH && scan_issue) begin
            order_rd_en = 1'b1;
            order_rd_addr = COUNT_BASE + {3'd0, scan_key};
        end
        if (pass == PASS_COUNT && s4_valid)
            order_wr_en = 1'b1;
        else if (block_pending) begin
            order_wr_en = 1'b1;
            order_wr_addr = BLOCK_BASE + {4'd0, block_group};
            order_wr_data = {2'd0, block_data};
        end else if (hist_clearing) begin
            order_wr_en = 1'b1;
            order_wr_addr = COUNT_BASE + {3'd0, hist_clear_key};
            order_wr_data = 18'd0;
        end
    end

    // ------------------------------------------------------------------
    // Free slots, found ahead of the take pass

    reg [10:0] free_scan;
    reg        free_scanning;
    reg        free_inflight;
    reg [10:0] free_inflight_slot;
    reg [1:0]  fifo_count;
    reg [49:0] fifo [0:1];

    // Selection follows the ranking alone. A selected cell whose stripe has
    // no room left is passed over, yet it still uses its place at the
    // threshold, so fewer than the free slots can be taken. The final take
    // pass also writes every cell that the first round marked.
    wire       selected = eligible_cell &&
                          (take_all || cand_key > threshold ||
                           (cand_key == threshold && take_at_threshold != 12'd0));
    wire       take = selected && s3_room;
    wire       emit = pass == PASS_TAKE && !marking && (take || s3_marked);
    wire       rec_free = !rec_valid || rec_ready;
    assign     stall = emit && !(fifo_count != 2'd0 && rec_free);
    wire       taking = emit && !stall;
    assign     counting = pass == PASS_TAKE && take && !stall;
    wire       scan_read = busy && free_scanning &&
                           {1'b0, fifo_count} + {2'd0, free_inflight} < 3'd2;

    wire [15:0] block_next = (s3_bit == 4'd0 ? 16'd0 : block_bits) |
                             ({15'd0, s3_occupied || take} << s3_bit);

    wire [49:0] head = fifo[0];
    wire [10:0] corner_x = {s3_col, s3_cand[9:5]};
    wire [9:0]  corner_y = {s3_row, 4'd0} + {1'b0, s3_row, 3'd0} + {5'd0, s3_cand[4:0]};

    assign slot_rd_en   = scan_read;
    assign slot_rd_addr = free_scan;
    assign slot_wr_en   = taking;
    assign slot_wr_addr = head[10:0];
    assign slot_wr_data = head[11] ?
        {CH_RESEED, 1'b1, head[49:39], 1'b0, head[38:26], 1'b0, head[25:12],
         corner_y, 3'd0, corner_x, 3'd0} :
        {CH_NEW, 1'b1, 11'd0, 14'd0, 15'd0, corner_y, 3'd0, corner_x, 3'd0};

    wire        found_free = free_inflight && !slot_rd_data[67];
    wire [49:0] found_entry = {slot_rd_data[66:56], slot_rd_data[26:14], slot_rd_data[13:0],
                               slot_rd_data[70:68] == CH_FREED, free_inflight_slot};

    // ------------------------------------------------------------------

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            pass <= PASS_IDLE;
            second <= 1'b0;
            restart <= 1'b0;
            done <= 1'b0;
            seeded <= 12'd0;
            free <= 12'd0;
            eligible <= 12'd0;
            take_all <= 1'b0;
            threshold <= 8'd0;
            take_at_threshold <= 12'd0;
            issue_cell <= 11'd0;
            issuing <= 1'b0;
            occ_loaded <= 1'b0;
            tracked_loaded <= 1'b0;
            tracked_arrive <= 1'b0;
            tracked_word <= 16'd0;
            s1_valid <= 1'b0;
            s1_bit <= 4'd0;
            s1_first <= 1'b0;
            s1_last <= 1'b0;
            occ_word <= 16'd0;
            s2_valid <= 1'b0;
            s2_cand <= 19'd0;
            s2_occupied <= 1'b0;
            s2_marked <= 1'b0;
            s2_bit <= 4'd0;
            s2_last <= 1'b0;
            s2_col <= 6'd0;
            s2_row <= 5'd0;
            s2_row_key <= 7'd0;
            s3_valid <= 1'b0;
            s3_cand <= 19'd0;
            s3_occupied <= 1'b0;
            s3_marked <= 1'b0;
            s3_bit <= 4'd0;
            s3_last <= 1'b0;
            s3_col <= 6'd0;
            s3_row <= 5'd0;
            s3_key <= 7'd0;
            s3_count <= {ROOM_W{1'b0}};
            s3_fits <= 1'b0;
            s3_room <= 1'b0;
            s3_late <= 1'b0;
            clearing <= 1'b0;
            clear_key <= 7'd0;
            s4_valid <= 1'b0;
            s4_key <= 8'd0;
            s4_forward <= 1'b0;
            last_value <= 11'd0;
            scan_key <= 8'd0;
            scan_issue <= 1'b0;
            t1_valid <= 1'b0;
            t1_key <= 8'd0;
            sum <= 12'd0;
            block_bits <= 16'd0;
            block_data <= 16'd0;
            block_pending <= 1'b0;
            block_group <= 7'd0;
            hist_clearing <= 1'b0;
            hist_clear_key <= 8'd0;
            free_scan <= 11'd0;
            free_scanning <= 1'b0;
            free_inflight <= 1'b0;
            free_inflight_slot <= 11'd0;
            fifo_count <= 2'd0;
            fifo[0] <= 50'd0;
            fifo[1] <= 50'd0;
            rec_valid <= 1'b0;
            rec_data <= 64'd0;
        end else begin
            done <= 1'b0;
            if (rec_valid && rec_ready)
                rec_valid <= 1'b0;

            // Counter clear, one key a cycle
            if (clearing) begin
                clear_key <= clear_key + 1'b1;
                if (clear_key == KEY_MAX)
                    clearing <= 1'b0;
            end
            if (stripe_clear) begin
                clearing <= 1'b1;
                clear_key <= 7'd0;
            end

            // Next pass over the cells. A second count pass waits for the
            // histogram clear.
            if (restart && (pass == PASS_TAKE || (pass == PASS_COUNT && !hist_clearing))) begin
                restart <= 1'b0;
                issue_cell <= 11'd0;
                issuing <= 1'b1;
                occ_loaded <= 1'b0;
                tracked_loaded <= 1'b0;
                s2_col <= 6'd0;
                s2_row <= 5'd0;
                s2_row_key <= 7'd0;
            end

            // Cell stream
            if (issue_cand) begin
                issue_cell <= issue_cell + 1'b1;
                if (issue_cell == LAST_CELL)
                    issuing <= 1'b0;
                if (issue_cell[3:0] == 4'd15) begin
                    occ_loaded <= 1'b0;
                    tracked_loaded <= 1'b0;
                end
            end
            if (issue_occ)
                occ_loaded <= 1'b1;
            if (issue_tracked)
                tracked_loaded <= 1'b1;
            tracked_arrive <= issue_tracked;
            if (tracked_arrive)
                tracked_word <= order_rd_data[15:0];
            if (!stall) begin
                s1_valid <= issue_cand;
                s1_bit <= issue_cell[3:0];
                s1_first <= issue_occ;
                s1_last <= issue_cell == LAST_CELL;
                if (s1_valid && s1_first)
                    occ_word <= order_rd_data[15:0];

                // Candidate register
                s2_valid <= s1_valid;
                s2_cand <= cand_rd_data;
                s2_occupied <= occ_now[s1_bit];
                s2_marked <= final_take && occ_now[s1_bit] && !tracked_word[s1_bit];
                s2_bit <= s1_bit;
                s2_last <= s1_last;
                if (s2_valid) begin
                    if ({5'd0, s2_col} == LAST_COL) begin
                        s2_col <= 6'd0;
                        s2_row <= s2_row + 1'b1;
                        s2_row_key <= s2_row_key + 7'd3;
                    end else
                        s2_col <= s2_col + 1'b1;
                end

                // Decision stage, with the stripe count of the cell
                s3_valid <= s2_valid;
                s3_cand <= s2_cand;
                s3_occupied <= s2_occupied;
                s3_marked <= s2_valid && s2_marked;
                s3_bit <= s2_bit;
                s3_last <= s2_last;
                s3_col <= s2_col;
                s3_row <= s2_row;
                s3_key <= s2_key;
                s3_count <= s2_count;
                s3_fits <= s2_valid && s2_count <= LIMIT;
                s3_room <= s2_valid && s2_count < LIMIT;
                s3_late <= s2_valid && s2_count == LATE_FULL;
            end

            // Blocked map and histogram clear. The marking pass never stalls,
            // so every cell passes stage 3 in a single cycle.
            if (block_pending) begin
                block_pending <= 1'b0;
                block_group <= block_group + 1'b1;
            end else if (hist_clearing) begin
                hist_clear_key <= hist_clear_key + 1'b1;
                if (hist_clear_key == 8'd255)
                    hist_clearing <= 1'b0;
            end
            if (marking && s3_valid) begin
                block_bits <= block_next;
                if (s3_bit == 4'd15 || s3_last) begin
                    block_pending <= 1'b1;
                    block_data <= block_next;
                end
            end

            case (pass)
                PASS_COUNT: begin
                    s4_valid <= eligible_cell;
                    s4_key <= cand_key;
                    s4_forward <= forward;
                    if (s4_valid)
                        last_value <= count_value + 1'b1;
                    if (eligible_cell)
                        eligible <= eligible + 1'b1;
                    if (!restart && !issuing && !s1_valid && !s2_valid && !s3_valid &&
                        !s4_valid) begin
                        sum <= 12'd0;
                        scan_key <= 8'd255;
                        scan_issue <= 1'b1;
                        t1_valid <= 1'b0;
                        restart <= 1'b1;
                        if (!second && (free == 12'd0 || eligible == 12'd0)) begin
                            restart <= 1'b0;
                            pass <= PASS_IDLE;
                            done <= 1'b1;
                        end else if (eligible <= free) begin
                            take_all <= 1'b1;
                            pass <= PASS_TAKE;
                        end else
                            pass <= PASS_THRESH;
                    end
                end

                PASS_THRESH: begin
                    t1_valid <= scan_issue;
                    t1_key <= scan_key;
                    if (scan_issue) begin
                        scan_key <= scan_key - 1'b1;
                        if (scan_key == 8'd0)
                            scan_issue <= 1'b0;
                    end
                    if (t1_valid) begin
                        if (sum_next >= free) begin
                            threshold <= t1_key;
                            take_at_threshold <= free - sum;
                            scan_issue <= 1'b0;
                            restart <= 1'b1;
                            pass <= PASS_TAKE;
                            if (!second) begin
                                hist_clearing <= 1'b1;
                                hist_clear_key <= 8'd0;
                            end
                        end else
                            sum <= sum_next;
                    end
                end

                PASS_TAKE: begin
                    if (selected && !stall && !take_all && cand_key == threshold)
                        take_at_threshold <= take_at_threshold - 1'b1;
                    if (taking) begin
                        rec_valid <= 1'b1;
                        rec_data <= {11'd0, 10'd0, head[10:0], 1'b0, ST_NEW,
                                     corner_y, 3'd0, corner_x, 3'd0};
                    end
                    // The marking pass counts its takes here as well
                    if (taking || (marking && take))
                        seeded <= seeded + 1'b1;
                    if (!restart && !issuing && !s1_valid && !s2_valid && !s3_valid &&
                        !block_pending && rec_free) begin
                        if (marking) begin
                            // Second round, or only the marked cells when
                            // the first round filled every free slot
                            second <= 1'b1;
                            restart <= 1'b1;
                            threshold <= 8'd255;
                            take_at_threshold <= 12'd0;
                            seeded <= 12'd0;
                            if (seeded != free) begin
                                free <= free - seeded;
                                eligible <= 12'd0;
                                pass <= PASS_COUNT;
                            end
                        end else begin
                            pass <= PASS_IDLE;
                            done <= 1'b1;
                        end
                    end
                end

                default: ;
            endcase

            // Free slot queue
            free_inflight <= scan_read;
            free_inflight_slot <= free_scan;
            if (scan_read) begin
                free_scan <= free_scan + 1'b1;
                if (free_scan == LAST_SLOT)
                    free_scanning <= 1'b0;
            end
            case ({found_free, taking})
                2'b10: begin
                    fifo[fifo_count[0]] <= found_entry;
                    fifo_count <= fifo_count + 1'b1;
                end
                2'b01: begin
                    fifo[0] <= fifo[1];
                    fifo_count <= fifo_count - 1'b1;
                end
                2'b11: begin
                    if (fifo_count == 2'd1)
                        fifo[0] <= found_entry;
                    else begin
                        fifo[0] <= fifo[1];
                        fifo[1] <= found_entry;
                    end
                end
                default: ;
            endcase

            if (start) begin
                pass <= PASS_COUNT;
                second <= 1'b0;
                restart <= 1'b0;
                free <= free_slots;
                seeded <= 12'd0;
                eligible <= 12'd0;
                take_all <= 1'b0;
                threshold <= 8'd255;
                take_at_threshold <= 12'd0;
                issue_cell <= 11'd0;
                issuing <= 1'b1;
                occ_loaded <= 1'b0;
                tracked_loaded <= 1'b0;
                s1_valid <= 1'b0;
                s2_valid <= 1'b0;
                s2_col <= 6'd0;
                s2_row <= 5'd0;
                s2_row_key <= 7'd0;
                s3_valid <= 1'b0;
                s4_valid <= 1'b0;
                block_pending <= 1'b0;
                block_group <= 7'd0;
                hist_clearing <= 1'b0;
                free_scan <= 11'd0;
                free_scanning <= 1'b1;
                free_inflight <= 1'b0;
                fifo_count <= 2'd0;
            end

            if (cancel) begin
                pass <= PASS_IDLE;
                second <= 1'b0;
                restart <= 1'b0;
                issuing <= 1'b0;
                s1_valid <= 1'b0;
                s2_valid <= 1'b0;
                s3_valid <= 1'b0;
                s4_valid <= 1'b0;
                block_pending <= 1'b0;
                hist_clearing <= 1'b0;
                free_scanning <= 1'b0;
                free_inflight <= 1'b0;
                rec_valid <= 1'b0;
            end
        end

endmodule
