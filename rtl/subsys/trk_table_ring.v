// List ring of four slots: slot choice, locks, acknowledgements and drops
module trk_table_ring (
    input             clk,
    input             rst_n,

    // reader commands, pulses
    input             lock,
    input             ack,
    input      [2:0]  command,

    // writer side
    input             pick,
    input      [15:0] pick_frame,
    output            pick_ok,
    output     [1:0]  pick_slot,
    output            pick_drop,
    input             done,
    input             fail,

    // state
    output     [15:0] list_state,
    output     [17:0] last_list
);

    reg [3:0]  full;
    reg        locked;
    reg [1:0]  locked_slot;
    reg        writing;
    reg [1:0]  write_slot;
    reg [1:0]  previous;
    reg [15:0] write_frame;
    reg [7:0]  rank;
    reg [7:0]  drops;
    reg [1:0]  last_slot;
    reg [15:0] last_frame;

    // LIST_LOCK holds one slot, so a new lock moves it
    wire       ack_locked = ack && locked && locked_slot == command[1:0];
    wire       lock_next = lock ? command[2] : locked && !ack_locked;
    wire [1:0] lock_slot_next = lock ? command[1:0] : locked_slot;
    wire [3:0] closed = lock_next ? (4'b0001 << lock_slot_next) : 4'b0000;

    // Slot choice
    // Locks and acknowledgements are taken as they will be after this cycle,
    // so one that arrives with the pick applies first.
    wire [3:0] acked = ack ? (4'b0001 << command[1:0]) : 4'b0000;
    wire [3:0] still_full = full & ~acked;
    reg       free_found;
    reg [1:0] free_slot;
    reg       old_found;
    reg [1:0] old_slot;
    reg [1:0] probe;
    reg       oldest;
    integer i;
    integer j;

    // Completion order of the four slots, 0 for the oldest list. A completed
    // slot becomes 3 and the slots above its old rank move down by one.
    wire [1:0] write_rank = rank[2*write_slot +: 2];
    reg  [7:0] rank_next;

    integer k;

    always @(*)
        for (k = 0; k < 4; k = k + 1)
            if (k[1:0] == write_slot)
                rank_next[2*k +: 2] = 2'd3;
            else if (rank[2*k +: 2] > write_rank)
                rank_next[2*k +: 2] = rank[2*k +: 2] - 1'b1;
            else
                rank_next[2*k +: 2] = rank[2*k +: 2];

    always @(*) begin
        free_found = 1'b0;
        free_slot = 2'd0;
        for (i = 1; i <= 4; i = i + 1) begin
            probe = previous + i[1:0];
            if (!free_found && !still_full[probe] && !closed[probe]) begin
                free_found = 1'b1;
                free_slot = probe;
            end
        end

        old_found = 1'b0;
        old_slot = 2'd0;
        for (i = 0; i < 4; i = i + 1) begin
            oldest = still_full[i] && !closed[i];
            for (j = 0; j < 4; j = j + 1)
                if (j != i && still_full[j] && !closed[j] && rank[2*j +: 2] < rank[2*i +: 2])
                    oldest = 1'b0;
            if (oldest && !old_found) begin
                old_found = 1'b1;
                old_slot = i[1:0];
            end
        end
    end

    assign pick_ok   = free_found || old_found;
    assign pick_slot = free_found ? free_slot : old_slot;
    assign pick_drop = !free_found;

    // Slot states
    // An acknowledgement of the slot being written leaves it being written,
    // because the reader cannot have sent a list that is not complete.
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            full <= 4'd0;
            locked <= 1'b0;
            locked_slot <= 2'd0;
            writing <= 1'b0;
            write_slot <= 2'd0;
            write_frame <= 16'd0;
            previous <= 2'd3;
            drops <= 8'd0;
            last_slot <= 2'd0;
            last_frame <= 16'd0;
            rank <= 8'b11_10_01_00;
        end else begin
            if (pick) begin
                if (pick_drop && drops != 8'hFF)
                    drops <= drops + 1'b1;
                if (pick_ok) begin
                    writing <= 1'b1;
                    write_slot <= pick_slot;
                    write_frame <= pick_frame;
                    previous <= pick_slot;
                    full[pick_slot] <= 1'b0;
                end
            end

            if (done) begin
                writing <= 1'b0;
                full[write_slot] <= 1'b1;
                rank <= rank_next;
                last_slot <= write_slot;
                last_frame <= write_frame;
            end
            if (fail)
                writing <= 1'b0;

            if (lock) begin
                locked <= command[2];
                locked_slot <= command[1:0];
            end
            if (ack) begin
                if (ack_locked)
                    locked <= 1'b0;
                if (!(writing && write_slot == command[1:0]) &&
                    !(pick && pick_ok && pick_slot == command[1:0]))
                    full[command[1:0]] <= 1'b0;
            end
        end

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_state
            assign list_state[2*s+1:2*s] = (writing && write_slot == s) ? 2'd3 :
                                           (locked && locked_slot == s) ? 2'd2 :
                                           full[s]   ? 2'd1 : 2'd0;
        end
    endgenerate

    assign list_state[15:8] = drops;
    assign last_list = {last_frame, last_slot};

endmodule
