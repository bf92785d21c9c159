`timescale 1ns / 1ps
// Behavioural 4M x 32 SDR SDRAM with timing, sequence and bus checks
//
// Commands are decoded at the rising edge with CS# low and CKE high, as on the
// board. Every timing figure is checked in nanoseconds against $realtime, and
// every violation stops the simulation. Read data leaves the model in the
// period before the edge at which it is valid, and the model counts as driving
// DQ from one period before its first word to one period after its last.
module sdram_model #(
    parameter real T_INIT_NS    = 200000.0,
    parameter real T_RCD_NS     = 20.0,
    parameter real T_RP_NS      = 20.0,
    parameter real T_RAS_NS     = 42.0,
    parameter real T_RAS_MAX_NS = 120000.0,
    parameter real T_RC_NS      = 70.0,
    parameter real T_WR_NS      = 14.0,
    parameter real T_RFC_NS     = 70.0,
    parameter real T_RRD_NS     = 14.0,
    parameter real T_REFI_NS    = 15625.0,
    parameter      T_MRD_CK     = 2
) (
    input             clk,
    input      [11:0] a,
    input      [1:0]  ba,
    input             ras_n,
    input             cas_n,
    input             we_n,
    input      [31:0] dq_in,
    input             dq_in_driven,
    input             controller_reset,
    output reg [31:0] dq_out,
    output reg        dq_driving
);

    localparam ST_POWER_UP = 0;
    localparam ST_PRE_ALL  = 1;
    localparam ST_REFRESH  = 2;
    localparam ST_MODE     = 3;
    localparam ST_READY    = 4;

    reg [31:0] memory [0:4194303];

    integer state;
    integer init_refreshes;
    integer burst_length;
    integer cas_latency;
    integer cycle;
    integer mode_cycle;

    // Bank state
    reg        active     [0:3];
    reg [11:0] active_row [0:3];
    real       act_time   [0:3];
    real       pre_time   [0:3];
    real       wr_time    [0:3];
    real       act_any_time;
    real       ref_time;
    real       now;

    // Read output schedule, one slot per clock period
    reg        slot_valid [0:15];
    reg [1:0]  slot_bank  [0:15];
    reg [19:0] slot_addr  [0:15];

    // Write burst in progress
    integer    write_left;
    reg [1:0]  write_bank;
    reg [19:0] write_addr;
    reg        lost;

    // Counts for the testbench
    integer words_read;
    integer words_written;
    integer refreshes;
    integer activates;

    integer i;
    integer k;
    reg [7:0] column;
    reg       write_edge;

    // A data line shorted to ground on the board, from +sdram_stuck_dq=<bit>.
    // Every word read back has that bit low, so the controller's latency
    // measurement never finds its pattern.
    integer    stuck_bit;
    reg [31:0] stuck_low = 32'd0;

    initial
        if ($value$plusargs("sdram_stuck_dq=%d", stuck_bit)) begin
            stuck_low[stuck_bit] = 1'b1;
            $display("sdram_model: DQ%0d reads low", stuck_bit);
        end

    initial begin
        state          = ST_POWER_UP;
        init_refreshes = 0;
        burst_length   = 0;
        cas_latency    = 0;
        cycle          = 0;
        mode_cycle     = -1000;
        act_any_time   = -1.0e9;
        ref_time       = -1.0e9;
        write_left     = 0;
        write_bank     = 2'd0;
        write_addr     = 20'd0;
        lost           = 1'b0;
        words_read     = 0;
        words_written  = 0;
        refreshes      = 0;
        activates      = 0;
        dq_out         = 32'hxxxxxxxx;
        dq_driving     = 1'b0;
        for (i = 0; i < 4; i = i + 1) begin
            active[i]     = 1'b0;
            active_row[i] = 12'd0;
            act_time[i]   = -1.0e9;
            pre_time[i]   = -1.0e9;
            wr_time[i]    = -1.0e9;
        end
        for (i = 0; i < 16; i = i + 1) begin
            slot_valid[i] = 1'b0;
            slot_bank[i]  = 2'd0;
            slot_addr[i]  = 20'd0;
        end
    end

    // Next column of a sequential burst, wrapping inside the burst
    function [7:0] burst_next;
        input [7:0] column;
        input integer length;
        reg   [7:0] mask;
        begin
            mask       = length - 1;
            burst_next = (column & ~mask) | ((column + 8'd1) & mask);
        end
    endfunction

    task fail;
        input [8*64-1:0] message;
        begin
            $display("sdram_model: ERROR at %0t: %0s", $time, message);
            $fatal(1, "sdram_model: simulation stopped");
        end
    endtask

    task check_since;
        input real      since;
        input real      limit;
        input [8*64-1:0] message;
        if (now - since < limit - 0.001)
            fail(message);
    endtask

    // Ends the read bursts of one bank from a given slot on. Nothing is
    // scheduled more than ten slots ahead, and the slots behind must stay.
    task cut_reads;
        input integer from;
        input integer bank;
        input integer all_banks;
        integer s;
        for (s = from; s < from + 10; s = s + 1)
            if (slot_valid[s % 16] && (all_banks != 0 || slot_bank[s % 16] == bank))
                slot_valid[s % 16] = 1'b0;
    endtask

    task precharge;
        input integer bank;
        begin
            if (active[bank]) begin
                check_since(act_time[bank], T_RAS_NS, "tRAS: precharge too early after activate");
                check_since(wr_time[bank], T_WR_NS, "tWR: precharge too early after write data");
            end
            active[bank]   = 1'b0;
            pre_time[bank] = now;
        end
    endtask

    // Bus contention, sampled in the middle of each period
    always @(negedge clk)
        if (cycle > 0 && dq_driving && dq_in_driven === 1'b1)
            fail("bus contention: controller and SDRAM both drive DQ");

    always @(posedge clk) begin
        now   = $realtime;
        cycle = cycle + 1;

        // Write data of the burst in progress. A controller reset can cut a
        // burst, and then the SDRAM stores whatever floats on the bus.
        write_edge = (write_left > 0) || ({ras_n, cas_n, we_n} == 3'b100);
        if (dq_in_driven === 1'b1 && !write_edge)
            fail("DQ driven outside a write burst");
        if (write_left > 0) begin
            if ((dq_in_driven !== 1'b1 || ^dq_in === 1'bx) && !controller_reset)
                fail("write data not driven during a write burst");
            memory[{write_bank, write_addr}] = dq_in_driven === 1'b1 ? dq_in : 32'hxxxxxxxx;
            wr_time[write_bank] = now;
            write_addr          = {write_addr[19:8], burst_next(write_addr[7:0], burst_length)};
            write_left          = write_left - 1;
            words_written       = words_written + 1;
        end

        if (^{ras_n, cas_n, we_n} === 1'bx)
            fail("unknown command (RAS#, CAS# or WE# is X or Z)");

        // A missed refresh is only legal when a full initialisation follows
        if (state == ST_READY && now - ref_time > T_REFI_NS) begin
            $display("sdram_model: note at %0t: refresh interval exceeded, initialisation required", $time);
            state          = ST_PRE_ALL;
            init_refreshes = 0;
            lost           = 1'b1;
        end
        if (lost && {ras_n, cas_n, we_n} != 3'b111 &&
            !({ras_n, cas_n, we_n} == 3'b010 && a[10]))
            fail("refresh interval exceeded without a new initialisation");

        for (i = 0; i < 4; i = i + 1)
            if (active[i] && now - act_time[i] > T_RAS_MAX_NS)
                fail("tRAS(max): row open too long");

        case ({ras_n, cas_n, we_n})
            3'b111: ;

            // ACTIVE
            3'b011: begin
                if (state != ST_READY)
                    fail("activate before the mode register is set");
                if (active[ba])
                    fail("activate to a bank that is already active");
                check_since(pre_time[ba], T_RP_NS, "tRP: activate too early after precharge");
                check_since(act_time[ba], T_RC_NS, "tRC: activate too early after activate");
                check_since(act_any_time, T_RRD_NS, "tRRD: activate too early after another bank");
                check_since(ref_time, T_RFC_NS, "tRFC: activate too early after refresh");
                if (cycle - mode_cycle < T_MRD_CK)
                    fail("tMRD: activate too early after mode register set");
                active[ba]     = 1'b1;
                active_row[ba] = a;
                act_time[ba]   = now;
                act_any_time   = now;
                activates      = activates + 1;
            end

            // READ and WRITE
            3'b101, 3'b100: begin
                if (state != ST_READY)
                    fail("read or write before the mode register is set");
                if (!active[ba])
                    fail("read or write to a bank that is not active");
                if (a[10])
                    fail("auto precharge is not used by this design");
                check_since(act_time[ba], T_RCD_NS, "tRCD: read or write too early after activate");
                write_left = 0;
                if (we_n) begin
                    cut_reads(cycle + cas_latency - 1, 0, 1);
                    column = a[7:0];
                    for (k = 0; k < burst_length; k = k + 1) begin
                        slot_valid[(cycle + cas_latency - 1 + k) % 16] = 1'b1;
                        slot_bank[(cycle + cas_latency - 1 + k) % 16]  = ba;
                        slot_addr[(cycle + cas_latency - 1 + k) % 16]  = {active_row[ba], column};
                        column = burst_next(column, burst_length);
                    end
                end else begin
                    cut_reads(cycle, 0, 1);
                    if (dq_in_driven !== 1'b1 || ^dq_in === 1'bx)
                        fail("write data not driven with the write command");
                    memory[{ba, active_row[ba], a[7:0]}] = dq_in;
                    wr_time[ba]   = now;
                    words_written = words_written + 1;
                    write_bank    = ba;
                    write_addr    = {active_row[ba], burst_next(a[7:0], burst_length)};
                    write_left    = burst_length - 1;
                end
            end

            // PRECHARGE
            3'b010: begin
                // A precharge all is accepted at any time, because a
                // controller reset must close the rows it left open
                if (state == ST_POWER_UP && !a[10])
                    fail("single-bank precharge during power-up");
                if (state == ST_POWER_UP && now >= T_INIT_NS)
                    state = ST_PRE_ALL;
                if (a[10]) begin
                    lost = 1'b0;
                    for (i = 0; i < 4; i = i + 1)
                        precharge(i);
                    cut_reads(cycle + cas_latency - 1, 0, 1);
                    if (state == ST_PRE_ALL) begin
                        state          = ST_REFRESH;
                        init_refreshes = 0;
                    end
                end else begin
                    if (state != ST_READY)
                        fail("single-bank precharge during initialisation");
                    precharge(ba);
                    cut_reads(cycle + cas_latency - 1, ba, 0);
                end
                if (write_left > 0 && (a[10] || write_bank == ba))
                    fail("precharge cuts a write burst");
            end

            // AUTO REFRESH
            3'b001: begin
                if (state == ST_POWER_UP || state == ST_PRE_ALL)
                    fail("refresh before the initial precharge all");
                for (i = 0; i < 4; i = i + 1) begin
                    if (active[i])
                        fail("refresh with a bank active");
                    check_since(pre_time[i], T_RP_NS, "tRP: refresh too early after precharge");
                end
                check_since(ref_time, T_RFC_NS, "tRFC: refresh too early after refresh");
                if (state == ST_REFRESH) begin
                    init_refreshes = init_refreshes + 1;
                    if (init_refreshes == 2)
                        state = ST_MODE;
                end
                ref_time  = now;
                refreshes = refreshes + 1;
            end

            // LOAD MODE REGISTER
            3'b000: begin
                if (state == ST_POWER_UP || state == ST_PRE_ALL || state == ST_REFRESH)
                    fail("mode register set before precharge all and two refreshes");
                for (i = 0; i < 4; i = i + 1)
                    if (active[i])
                        fail("mode register set with a bank active");
                check_since(ref_time, T_RFC_NS, "tRFC: mode register set too early after refresh");
                case (a[2:0])
                    3'd0: burst_length = 1;
                    3'd1: burst_length = 2;
                    3'd2: burst_length = 4;
                    3'd3: burst_length = 8;
                    default: fail("burst length not supported by the model");
                endcase
                if (a[3])
                    fail("interleaved bursts not supported by the model");
                if (a[6:4] != 3'd2 && a[6:4] != 3'd3)
                    fail("CAS latency must be 2 or 3");
                if (a[8:7] != 2'b00 || a[9])
                    fail("operating mode or write burst mode not supported by the model");
                cas_latency = a[6:4];
                mode_cycle  = cycle;
                state       = ST_READY;
            end

            default: fail("burst terminate is not used by this design");
        endcase

        // Drive the read word sampled at the next edge
        if (slot_valid[cycle % 16]) begin
            dq_out     <= memory[{slot_bank[cycle % 16], slot_addr[cycle % 16]}] & ~stuck_low;
            dq_driving <= 1'b1;
            words_read  = words_read + 1;
        end else begin
            dq_out     <= 32'hxxxxxxxx;
            dq_driving <= slot_valid[(cycle + 15) % 16];
        end
        slot_valid[(cycle + 15) % 16] = 1'b0;
    end

endmodule
