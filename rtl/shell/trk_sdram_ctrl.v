// SDR SDRAM controller, SDRAM side of the memory bridge
//
// Commands arrive in order from the crossing and are served one at a time with
// burst length 2, so each 64-bit beat is one READ or WRITE. Rows stay open per
// bank, and while one command moves data we precharge and activate the bank of
// the next one in the free command slots. Refresh waits only for the command
// in progress. Read beats and write completions return in command order,
// tagged with the epoch that their command carried. The read latency depends
// on the phase of the capture clock, so after each initialisation we write one
// beat, read it back and count the cycles until it returns. If the beat does
// not come back in CAL_TRIES attempts, we stop and raise init_failed.
module trk_sdram_ctrl #(
    parameter CAS_LATENCY      = 3,
    parameter MAX_LATENCY      = 24,
    parameter CAL_TRIES        = 3,
    parameter INIT_CYCLES      = 20000,
    parameter REFRESH_INTERVAL = 1400,
    parameter T_RCD            = 2,
    parameter T_RP             = 2,
    parameter T_RAS            = 5,
    parameter T_RC             = 7,
    parameter T_WR             = 2,
    parameter T_RFC            = 7,
    parameter T_RRD            = 2,
    parameter T_MRD            = 2
) (
    input             clk,
    input             rst_n,
    input             core_up,

    input             cmd_valid,
    input      [27:0] cmd_data,
    output            cmd_pop,

    input             wd_valid,
    input      [9:0]  wd_count,
    input      [63:0] wd_data,
    output            wd_pop,

    output            ret_push,
    output     [65:0] ret_data,
    input      [9:0]  ret_free,

    output reg [11:0] sdram_a,
    output reg [1:0]  sdram_ba,
    output reg        sdram_ras_n,
    output reg        sdram_cas_n,
    output reg        sdram_we_n,
    output reg [31:0] sdram_dq_out,
    output reg        sdram_dq_oe,
    input      [31:0] sdram_dq_in,

    output reg        init_done,
    output reg        init_failed
);

    localparam ST_CLOSE    = 3'd0;
    localparam ST_WAIT     = 3'd1;
    localparam ST_PRE_ALL  = 3'd2;
    localparam ST_REFRESH1 = 3'd3;
    localparam ST_REFRESH2 = 3'd4;
    localparam ST_MODE     = 3'd5;
    localparam ST_RUN      = 3'd6;
    localparam ST_CAL      = 3'd7;

    // Mode register: burst of 2, sequential, programmed write bursts
    localparam [2:0]  CL_CODE   = CAS_LATENCY;
    localparam [11:0] MODE_WORD = {5'b00000, CL_CODE, 4'b0001};

    localparam [3:0] RD_TO_WR = CAS_LATENCY + 2;
    localparam [3:0] WR_TO_PRE = T_WR;

    localparam LINE_W = MAX_LATENCY + 1;

    // Latency measurement on the last beat of the device (bank 3, row 4095,
    // column 254), which lies outside the address map
    localparam [2:0]  CAL_ACT    = 3'd0;
    localparam [2:0]  CAL_WRITE  = 3'd1;
    localparam [2:0]  CAL_READ   = 3'd2;
    localparam [2:0]  CAL_WATCH  = 3'd3;
    localparam [2:0]  CAL_CLOSE  = 3'd4;
    localparam [2:0]  CAL_DONE   = 3'd5;
    localparam [1:0]  CAL_BANK   = 2'd3;
    localparam [11:0] CAL_ROW    = 12'hFFF;
    localparam [11:0] CAL_COLUMN = 12'h0FE;
    localparam [31:0] CAL_LOW    = 32'hA55AC33C;
    localparam [31:0] CAL_HIGH   = 32'h5AA53CC3;
    localparam [4:0]  CAL_LIMIT  = MAX_LATENCY;
    localparam [4:0]  CAL_EARLY  = CAS_LATENCY + 1;
    localparam [1:0]  CAL_LAST   = CAL_TRIES - 1;

    reg  [2:0]  cal_step;
    reg  [4:0]  cal_count;
    reg         cal_low_seen;
    reg         cal_found;
    reg  [1:0]  cal_misses;
    reg  [4:0]  read_latency;

    reg  [2:0]  state;
    reg  [14:0] hold;
    reg         running;
    reg  [2:0]  refresh_hold;
    reg  [10:0] refresh_count;
    reg         refresh_due;

    // Bank state
    reg         bank_open [0:3];
    reg  [11:0] bank_row  [0:3];
    reg  [3:0]  act_wait  [0:3];
    reg  [3:0]  pre_wait  [0:3];
    reg  [3:0]  rw_wait   [0:3];
    reg  [3:0]  rrd_wait;
    reg  [3:0]  read_wait;
    reg  [3:0]  write_wait;

    // Command in progress and the one behind it
    reg         cur_valid;
    reg         cur_write;
    reg         cur_epoch;
    reg  [1:0]  cur_bank;
    reg  [11:0] cur_row;
    reg  [6:0]  cur_col;
    reg  [4:0]  cur_left;

    reg         next_valid;
    reg         next_write;
    reg         next_epoch;
    reg  [1:0]  next_bank;
    reg  [11:0] next_row;
    reg  [6:0]  next_col;
    reg  [4:0]  next_len;

    // Room for the results and presence of the write data, in two register
    // stages for timing. A load waits two cycles after the next command
    // changes. Otherwise the stale values err on the safe side, because the
    // reservations and the beats owed to the command in progress only fall
    // between loads, and the write-data count leaves those beats out.
    reg  [9:0]  ret_reserved;
    reg  [9:0]  ret_wanted;
    reg  [9:0]  data_wanted;
    reg         ret_room;
    reg         data_in;
    reg  [1:0]  next_fresh;
    wire [9:0]  ret_need = next_write ? 10'd1 : {5'd0, next_len} + 10'd1;
    wire [9:0]  cur_beats = (cur_valid && cur_write) ? {5'd0, cur_left} + 10'd1 : 10'd0;

    wire load_cur = running && !cur_valid && next_valid && next_fresh == 2'd0 && !refresh_due &&
                    ret_room && data_in;

    assign cmd_pop = running && core_up && cmd_valid && (!next_valid || load_cur);

    // Row state of the two commands' banks, registered for timing. It lags
    // the commands issued at the last edge, but each of those puts a wait of
    // at least one cycle on its bank, so the lag never lets a command through.
    reg  cur_open;
    reg  cur_hit;
    reg  next_open;
    reg  next_hit;

    wire [1:0]  pop_bank = cmd_data[8:7];
    wire [11:0] pop_row  = cmd_data[20:9];

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            cur_open  <= 1'b0;
            cur_hit   <= 1'b0;
            next_open <= 1'b0;
            next_hit  <= 1'b0;
        end else begin
            if (load_cur) begin
                cur_open <= bank_open[next_bank];
                cur_hit  <= bank_open[next_bank] && bank_row[next_bank] == next_row;
            end else begin
                cur_open <= bank_open[cur_bank];
                cur_hit  <= bank_open[cur_bank] && bank_row[cur_bank] == cur_row;
            end
            if (cmd_pop) begin
                next_open <= bank_open[pop_bank];
                next_hit  <= bank_open[pop_bank] && bank_row[pop_bank] == pop_row;
            end else begin
                next_open <= bank_open[next_bank];
                next_hit  <= bank_open[next_bank] && bank_row[next_bank] == next_row;
            end
        end

    // Write data is staged in two registers, refilled whenever there is room
    // before this cycle's command. The FIFO's RAM is then driven from
    // registers rather than from the scheduler.
    reg [63:0] stage_data [0:1];
    reg [1:0]  stage_count;
    reg        stage_in;
    reg        stage_out;
    wire [9:0] data_count = wd_count + {8'd0, stage_count};

    // Scheduling
    wire next_other = !cur_valid || (next_bank != cur_bank);

    wire any_open   = bank_open[0] || bank_open[1] || bank_open[2] || bank_open[3];
    wire all_closed = !any_open &&
                      act_wait[0] == 4'd0 && act_wait[1] == 4'd0 &&
                      act_wait[2] == 4'd0 && act_wait[3] == 4'd0;
    wire pre_all_ok = (!bank_open[0] || pre_wait[0] == 4'd0) &&
                      (!bank_open[1] || pre_wait[1] == 4'd0) &&
                      (!bank_open[2] || pre_wait[2] == 4'd0) &&
                      (!bank_open[3] || pre_wait[3] == 4'd0);

    // Refresh needs no command in progress and the next command waits while
    // a refresh is due, so refresh, the current command's steps (hit, miss
    // or closed) and the next command's steps exclude each other.
    wire free_slot = running && refresh_hold == 3'd0;
    wire issue_refresh_pre = free_slot && refresh_due && !cur_valid && any_open && pre_all_ok;
    wire issue_refresh     = free_slot && refresh_due && !cur_valid && all_closed;

    wire issue_col = free_slot && cur_valid && cur_hit && rw_wait[cur_bank] == 4'd0 &&
                     (cur_write ? write_wait == 4'd0 && stage_count != 2'd0 : read_wait == 4'd0);
    wire issue_cur_pre = free_slot && cur_valid && cur_open && !cur_hit &&
                         pre_wait[cur_bank] == 4'd0;
    wire issue_cur_act = free_slot && cur_valid && !cur_open &&
                         act_wait[cur_bank] == 4'd0 && rrd_wait == 4'd0;
    wire next_pre = free_slot && next_valid && next_other && !refresh_due && next_open &&
                    !next_hit && pre_wait[next_bank] == 4'd0;
    wire next_act = free_slot && next_valid && next_other && !refresh_due && !next_open &&
                    act_wait[next_bank] == 4'd0 && rrd_wait == 4'd0;

    wire cur_busy       = issue_col || issue_cur_pre || issue_cur_act;
    wire issue_next_pre = !cur_busy && next_pre;
    wire issue_next_act = !cur_busy && next_act;

    wire        issue_act  = issue_cur_act || issue_next_act;
    wire        issue_pre  = issue_cur_pre || issue_next_pre;
    wire [1:0]  act_bank   = issue_cur_act ? cur_bank : next_bank;
    wire [11:0] act_row    = issue_cur_act ? cur_row : next_row;
    wire [1:0]  pre_bank   = issue_cur_pre ? cur_bank : next_bank;

    wire issue_write = issue_col && cur_write;
    wire last_col    = (cur_left == 5'd0);

    // Write data staging
    assign wd_pop = wd_valid && (stage_count != 2'd2);

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            stage_count <= 2'd0;
            stage_in    <= 1'b0;
            stage_out   <= 1'b0;
        end else begin
            stage_count <= stage_count - {1'b0, issue_write} + {1'b0, wd_pop};
            if (wd_pop)
                stage_in <= !stage_in;
            if (issue_write)
                stage_out <= !stage_out;
        end

    always @(posedge clk)
        if (wd_pop)
            stage_data[stage_in] <= wd_data;

    function [3:0] at_least;
        input [3:0] count;
        input [3:0] floor;
        at_least = (count > floor + 4'd1) ? count - 4'd1 : floor;
    endfunction

    function [3:0] count_down;
        input [3:0] count;
        count_down = (count == 4'd0) ? 4'd0 : count - 4'd1;
    endfunction

    // Read capture line, one tag per column command
    reg  [LINE_W-1:0] line_valid;
    reg  [LINE_W-1:0] line_write;
    reg  [LINE_W-1:0] line_epoch;
    reg  [31:0]       low_word;
    wire [4:0]        low_tap = read_latency - 1'b1;

    assign ret_push = line_valid[read_latency];
    assign ret_data = {line_write[read_latency], line_epoch[read_latency], sdram_dq_in, low_word};

    always @(posedge clk)
        if (line_valid[low_tap] && !line_write[low_tap])
            low_word <= sdram_dq_in;

    // The calibration write goes out with the command, like any other
    wire cal_write = state == ST_CAL && cal_step == CAL_WRITE && hold == 15'd0;

    reg [31:0] write_high;
    reg        write_second;

    integer b;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state         <= ST_CLOSE;
            hold          <= 15'd15;
            running       <= 1'b0;
            refresh_hold  <= 3'd0;
            refresh_count <= REFRESH_INTERVAL - 1;
            refresh_due   <= 1'b0;
            init_done     <= 1'b0;
            init_failed   <= 1'b0;
            sdram_a       <= 12'd0;
            sdram_ba      <= 2'd0;
            sdram_ras_n   <= 1'b1;
            sdram_cas_n   <= 1'b1;
            sdram_we_n    <= 1'b1;
            sdram_dq_out  <= 32'd0;
            sdram_dq_oe   <= 1'b0;
            write_high    <= 32'd0;
            write_second  <= 1'b0;
            for (b = 0; b < 4; b = b + 1) begin
                bank_open[b] <= 1'b0;
                bank_row[b]  <= 12'd0;
                act_wait[b]  <= 4'd0;
                pre_wait[b]  <= 4'd0;
                rw_wait[b]   <= 4'd0;
            end
            rrd_wait     <= 4'd0;
            read_wait    <= 4'd0;
            write_wait   <= 4'd0;
            cur_valid    <= 1'b0;
            cur_write    <= 1'b0;
            cur_epoch    <= 1'b0;
            cur_bank     <= 2'd0;
            cur_row      <= 12'd0;
            cur_col      <= 7'd0;
            cur_left     <= 5'd0;
            next_valid   <= 1'b0;
            next_write   <= 1'b0;
            next_epoch   <= 1'b0;
            next_bank    <= 2'd0;
            next_row     <= 12'd0;
            next_col     <= 7'd0;
            next_len     <= 5'd0;
            ret_reserved <= 10'd0;
            ret_wanted   <= 10'd0;
            data_wanted  <= 10'd0;
            ret_room     <= 1'b0;
            data_in      <= 1'b0;
            next_fresh   <= 2'd0;
            line_valid   <= {LINE_W{1'b0}};
            line_write   <= {LINE_W{1'b0}};
            line_epoch   <= {LINE_W{1'b0}};
            cal_step     <= CAL_ACT;
            cal_count    <= 5'd0;
            cal_low_seen <= 1'b0;
            cal_found    <= 1'b0;
            cal_misses   <= 2'd0;
            read_latency <= CAS_LATENCY + 3;
        end else begin
            sdram_ras_n <= 1'b1;
            sdram_cas_n <= 1'b1;
            sdram_we_n  <= 1'b1;

            if (hold != 15'd0)
                hold <= hold - 1'b1;
            if (refresh_hold != 3'd0)
                refresh_hold <= refresh_hold - 1'b1;
            if (refresh_count != 11'd0)
                refresh_count <= refresh_count - 1'b1;
            if (refresh_count == 11'd1)
                refresh_due <= 1'b1;

            for (b = 0; b < 4; b = b + 1) begin
                act_wait[b] <= count_down(act_wait[b]);
                pre_wait[b] <= count_down(pre_wait[b]);
                rw_wait[b]  <= count_down(rw_wait[b]);
            end
            rrd_wait   <= count_down(rrd_wait);
            read_wait  <= count_down(read_wait);
            write_wait <= count_down(write_wait);

            // Initialisation, with DQ never driven. A reset can leave rows
            // open, so they are closed first rather than after the 200 us
            // wait, which would break tRAS(max).
            case (state)
                ST_CLOSE:
                    if (hold == 15'd0) begin
                        state       <= ST_WAIT;
                        sdram_ras_n <= 1'b0;
                        sdram_we_n  <= 1'b0;
                        sdram_a     <= 12'h400;
                        hold        <= INIT_CYCLES - 1;
                    end
                ST_WAIT:
                    if (hold == 15'd0) begin
                        state       <= ST_PRE_ALL;
                        sdram_ras_n <= 1'b0;
                        sdram_we_n  <= 1'b0;
                        sdram_a     <= 12'h400;
                        hold        <= T_RP - 1;
                    end
                ST_PRE_ALL, ST_REFRESH1:
                    if (hold == 15'd0) begin
                        state       <= state + 1'b1;
                        sdram_ras_n <= 1'b0;
                        sdram_cas_n <= 1'b0;
                        hold        <= T_RFC - 1;
                    end
                ST_REFRESH2:
                    if (hold == 15'd0) begin
                        state       <= ST_MODE;
                        sdram_ras_n <= 1'b0;
                        sdram_cas_n <= 1'b0;
                        sdram_we_n  <= 1'b0;
                        sdram_ba    <= 2'd0;
                        sdram_a     <= MODE_WORD;
                        hold        <= T_MRD - 1;
                    end
                ST_MODE:
                    if (hold == 15'd0) begin
                        state         <= ST_CAL;
                        cal_step      <= CAL_ACT;
                        refresh_count <= REFRESH_INTERVAL - 1;
                        refresh_due   <= 1'b0;
                    end
                ST_CAL:
                    case (cal_step)
                        CAL_ACT:
                            if (hold == 15'd0) begin
                                cal_step    <= CAL_WRITE;
                                sdram_ras_n <= 1'b0;
                                sdram_ba    <= CAL_BANK;
                                sdram_a     <= CAL_ROW;
                                hold        <= T_RCD - 1;
                            end
                        // The read waits until the echo of our own write has
                        // left the capture ring
                        CAL_WRITE:
                            if (hold == 15'd0) begin
                                cal_step    <= CAL_READ;
                                sdram_cas_n <= 1'b0;
                                sdram_we_n  <= 1'b0;
                                sdram_ba    <= CAL_BANK;
                                sdram_a     <= CAL_COLUMN;
                                hold        <= MAX_LATENCY + 8;
                            end
                        CAL_READ:
                            if (hold == 15'd0) begin
                                cal_step     <= CAL_WATCH;
                                sdram_cas_n  <= 1'b0;
                                sdram_ba     <= CAL_BANK;
                                sdram_a      <= CAL_COLUMN;
                                cal_count    <= 5'd0;
                                cal_low_seen <= 1'b0;
                            end
                        CAL_WATCH: begin
                            cal_count <= cal_count + 1'b1;
                            if (sdram_dq_in == CAL_LOW)
                                cal_low_seen <= 1'b1;
                            else
                                cal_low_seen <= 1'b0;
                            if (cal_low_seen && sdram_dq_in == CAL_HIGH && cal_count > CAL_EARLY) begin
                                cal_found    <= 1'b1;
                                read_latency <= cal_count;
                                cal_step     <= CAL_CLOSE;
                            end else if (cal_count == CAL_LIMIT)
                                cal_step <= CAL_CLOSE;
                        end
                        CAL_CLOSE: begin
                            cal_step    <= CAL_DONE;
                            sdram_ras_n <= 1'b0;
                            sdram_we_n  <= 1'b0;
                            sdram_ba    <= CAL_BANK;
                            sdram_a     <= 12'h000;
                            hold        <= T_RP - 1;
                        end
                        // Without the beat we measure again, and after the last
                        // attempt we stay here with the bus idle. A capture
                        // clock outside the read window will not heal itself.
                        default:
                            if (hold == 15'd0 && !init_failed) begin
                                if (cal_found) begin
                                    state     <= ST_RUN;
                                    running   <= 1'b1;
                                    init_done <= 1'b1;
                                end else if (cal_misses == CAL_LAST) begin
                                    init_failed <= 1'b1;
                                end else begin
                                    cal_misses <= cal_misses + 1'b1;
                                    cal_step   <= CAL_ACT;
                                end
                            end
                    endcase
                default: ;
            endcase

            // Refresh
            if (issue_refresh_pre) begin
                sdram_ras_n <= 1'b0;
                sdram_we_n  <= 1'b0;
                sdram_a     <= 12'h400;
                for (b = 0; b < 4; b = b + 1) begin
                    bank_open[b] <= 1'b0;
                    act_wait[b]  <= at_least(act_wait[b], T_RP - 1);
                    pre_wait[b]  <= at_least(pre_wait[b], 4'd1);
                end
            end
            if (issue_refresh) begin
                sdram_ras_n   <= 1'b0;
                sdram_cas_n   <= 1'b0;
                refresh_hold  <= T_RFC - 1;
                refresh_count <= REFRESH_INTERVAL - 1;
                refresh_due   <= 1'b0;
            end

            // Row commands
            if (issue_act) begin
                sdram_ras_n          <= 1'b0;
                sdram_ba             <= act_bank;
                sdram_a              <= act_row;
                bank_open[act_bank]  <= 1'b1;
                bank_row[act_bank]   <= act_row;
                rw_wait[act_bank]    <= T_RCD - 1;
                pre_wait[act_bank]   <= T_RAS - 1;
                act_wait[act_bank]   <= T_RC - 1;
                rrd_wait             <= T_RRD - 1;
            end
            if (issue_pre) begin
                sdram_ras_n         <= 1'b0;
                sdram_we_n          <= 1'b0;
                sdram_ba            <= pre_bank;
                sdram_a             <= 12'h000;
                bank_open[pre_bank] <= 1'b0;
                act_wait[pre_bank]  <= at_least(act_wait[pre_bank], T_RP - 1);
                pre_wait[pre_bank]  <= at_least(pre_wait[pre_bank], 4'd1);
            end

            // Column commands
            if (issue_col) begin
                sdram_cas_n <= 1'b0;
                sdram_we_n  <= !cur_write;
                sdram_ba    <= cur_bank;
                sdram_a     <= {4'd0, cur_col, 1'b0};
                cur_col     <= cur_col + 1'b1;
                cur_left    <= cur_left - 1'b1;
                if (last_col)
                    cur_valid <= 1'b0;
                if (cur_write) begin
                    write_wait         <= 4'd1;
                    read_wait          <= at_least(read_wait, 4'd1);
                    pre_wait[cur_bank] <= at_least(pre_wait[cur_bank], WR_TO_PRE);
                end else begin
                    read_wait          <= 4'd1;
                    write_wait         <= at_least(write_wait, RD_TO_WR);
                    pre_wait[cur_bank] <= at_least(pre_wait[cur_bank], 4'd1);
                end
            end

            // Write data, low word with the command. The data registers load
            // every cycle, so the scheduler does not fan out to their enables.
            // The calibration word is chosen by running, a register, and not
            // by cal_write, because the word multiplexer sits beside the
            // staging RAM, far from the pads, and the select would travel
            // there and back in one cycle. No write is issued before running.
            sdram_dq_oe  <= issue_write || cal_write || write_second;
            write_second <= issue_write || cal_write;
            sdram_dq_out <= write_second ? write_high :
                            !running ? CAL_LOW : stage_data[stage_out][31:0];
            write_high   <= !running ? CAL_HIGH : stage_data[stage_out][63:32];

            line_valid <= {line_valid[LINE_W-2:0], issue_col && (!cur_write || last_col)};
            line_write <= {line_write[LINE_W-2:0], cur_write};
            line_epoch <= {line_epoch[LINE_W-2:0], cur_epoch};

            // Command queue
            if (load_cur) begin
                cur_valid <= 1'b1;
                cur_write <= next_write;
                cur_epoch <= next_epoch;
                cur_bank  <= next_bank;
                cur_row   <= next_row;
                cur_col   <= next_col;
                cur_left  <= next_len;
            end
            if (cmd_pop) begin
                next_valid <= 1'b1;
                next_write <= cmd_data[27];
                next_epoch <= cmd_data[26];
                next_len   <= cmd_data[25:21];
                next_row   <= cmd_data[20:9];
                next_bank  <= cmd_data[8:7];
                next_col   <= cmd_data[6:0];
            end else if (load_cur)
                next_valid <= 1'b0;

            ret_reserved <= ret_reserved + (load_cur ? ret_need : 10'd0) - {9'd0, ret_push};
            ret_wanted   <= ret_reserved + ret_need;
            data_wanted  <= {5'd0, next_len} + 10'd1 + cur_beats;
            ret_room     <= ret_free >= ret_wanted;
            data_in      <= !next_write || (data_count >= data_wanted);
            next_fresh   <= {next_fresh[0], cmd_pop};
        end

endmodule
