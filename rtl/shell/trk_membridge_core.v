// Core-side half of the memory bridge
//
// We turn the AXI read and write channels into one command stream towards the
// SDRAM clock, and return read beats and write completions in request order.
// Every request is stamped with the current epoch. When the crossing has been
// reset, the epoch moves on, and requests of the old epoch are completed here
// with SLVERR and their full beat count before new ones are taken.
/* verilator lint_off UNUSEDSIGNAL */
// Only address bits 23:3 and 5-bit lengths are meaningful, and the beat
// count comes from the length, not from wlast.
module trk_membridge_core (
    input             clk,
    input             rst_n,
    input             link_up,

    input             mem_awvalid,
    output            mem_awready,
    input      [31:0] mem_awaddr,
    input      [7:0]  mem_awlen,
    input             mem_wvalid,
    output            mem_wready,
    input      [63:0] mem_wdata,
    input             mem_wlast,
    output            mem_bvalid,
    input             mem_bready,
    output     [1:0]  mem_bresp,
    input             mem_arvalid,
    output            mem_arready,
    input      [31:0] mem_araddr,
    input      [7:0]  mem_arlen,
    output            mem_rvalid,
    input             mem_rready,
    output     [63:0] mem_rdata,
    output     [1:0]  mem_rresp,
    output            mem_rlast,

    output            cmd_push,
    output     [27:0] cmd_data,
    input      [4:0]  cmd_free,

    output            wd_push,
    output     [63:0] wd_data,
    input      [9:0]  wd_free,

    input             ret_valid,
    input      [65:0] ret_data,
    output            ret_pop,

    output reg [7:0]  err_count
);
/* verilator lint_on UNUSEDSIGNAL */

    localparam RESP_OKAY   = 2'b00;
    localparam RESP_SLVERR = 2'b10;

    // Link state and epoch
    wire link_seen;
    reg  ports_open;
    reg  epoch;
    wire orphans;

    gen_sync #(.WIDTH(1), .STAGES(2)) link_seen_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (link_up),
        .q     (link_seen)
    );

    // The crossing clears link_up asynchronously, so it closes the ports at
    // once, while the epoch waits for the synchronized copy. The ports open
    // again only when every request of the old epoch has completed. With a
    // one-bit epoch, a second reset would otherwise make old requests look
    // current again.
    wire link_ok = link_up && ports_open;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            ports_open <= 1'b0;
            epoch      <= 1'b0;
        end else if (!link_seen) begin
            ports_open <= 1'b0;
            if (ports_open)
                epoch <= !epoch;
        end else if (!orphans)
            ports_open <= 1'b1;

    // Read queue
    reg  [4:0] read_len   [0:7];
    reg        read_epoch [0:7];
    reg  [3:0] read_head;
    reg  [3:0] read_tail;
    reg  [4:0] read_beat;

    wire read_empty  = (read_head == read_tail);
    wire read_full   = (read_tail - read_head) == 4'd8;
    wire read_orphan = !read_empty && (read_epoch[read_head[2:0]] != epoch);

    // Write queue: head waits for its response, fill takes data beats
    reg  [20:0] write_addr  [0:7];
    reg  [4:0]  write_len   [0:7];
    reg         write_epoch [0:7];
    reg  [3:0]  write_head;
    reg  [3:0]  write_fill;
    reg  [3:0]  write_tail;
    reg  [4:0]  write_beat;
    reg         commit_pending;

    wire write_full     = (write_tail - write_head) == 4'd8;
    wire fill_exists    = (write_fill != write_tail);
    wire fill_orphan    = write_epoch[write_fill[2:0]] != epoch;
    wire head_committed = (write_head != write_fill);
    wire write_orphan   = (write_head != write_tail) && (write_epoch[write_head[2:0]] != epoch);

    assign orphans = read_orphan || write_orphan;

    // Returned entries
    wire        ret_kind_write = ret_data[65];
    wire        ret_epoch      = ret_data[64];
    wire        ret_current    = ret_valid && (ret_epoch == epoch);
    wire        ret_stale      = ret_valid && (ret_epoch != epoch);

    // Command arbitration, alternating when both wait
    reg  write_turn;
    wire cmd_room     = (cmd_free != 5'd0);
    wire commit_ready = commit_pending && !fill_orphan && link_ok && cmd_room;

    assign mem_arready = link_ok && !read_full && cmd_room && !(commit_ready && write_turn);

    wire ar_fire    = mem_arvalid && mem_arready;
    wire commit     = commit_ready && !ar_fire;
    wire aw_fire    = mem_awvalid && mem_awready;
    wire w_fire     = mem_wvalid && mem_wready;

    assign mem_awready = link_ok && !write_full;
    assign mem_wready  = fill_exists && !commit_pending &&
                         (fill_orphan || (link_ok && (wd_free != 10'd0)));

    assign cmd_push = ar_fire || commit;
    assign cmd_data = ar_fire ? {1'b0, epoch, mem_arlen[4:0], mem_araddr[23:3]}
                              : {1'b1, epoch, write_len[write_fill[2:0]], write_addr[write_fill[2:0]]};

    assign wd_push = w_fire && !fill_orphan;
    assign wd_data = mem_wdata;

    // Responses leave through registers, so a beat once offered stays
    // stable even when a reset clears the return FIFO behind it
    reg         r_valid;
    reg  [63:0] r_data;
    reg         r_error;
    reg         r_last;
    reg         b_valid;
    reg         b_error;

    wire r_source = !read_empty && (read_orphan || (ret_current && !ret_kind_write));
    wire b_source = head_committed && (write_orphan || (ret_current && ret_kind_write));
    wire r_load   = r_source && (!r_valid || mem_rready);
    wire b_load   = b_source && (!b_valid || mem_bready);
    wire read_last = (read_beat == read_len[read_head[2:0]]);

    assign mem_rvalid = r_valid;
    assign mem_rdata  = r_data;
    assign mem_rresp  = r_error ? RESP_SLVERR : RESP_OKAY;
    assign mem_rlast  = r_last;
    assign mem_bvalid = b_valid;
    assign mem_bresp  = b_error ? RESP_SLVERR : RESP_OKAY;

    assign ret_pop = (r_load && !read_orphan) || (b_load && !write_orphan) || ret_stale;

    always @(posedge clk)
        if (r_load) begin
            r_data  <= read_orphan ? 64'd0 : ret_data[63:0];
            r_error <= read_orphan;
            r_last  <= read_last;
        end

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            r_valid <= 1'b0;
            b_valid <= 1'b0;
            b_error <= 1'b0;
        end else begin
            if (r_load)
                r_valid <= 1'b1;
            else if (mem_rready)
                r_valid <= 1'b0;
            if (b_load) begin
                b_valid <= 1'b1;
                b_error <= write_orphan;
            end else if (mem_bready)
                b_valid <= 1'b0;
        end

    // Queue updates
    always @(posedge clk) begin
        if (ar_fire) begin
            read_len[read_tail[2:0]]   <= mem_arlen[4:0];
            read_epoch[read_tail[2:0]] <= epoch;
        end
        if (aw_fire) begin
            write_addr[write_tail[2:0]]  <= mem_awaddr[23:3];
            write_len[write_tail[2:0]]   <= mem_awlen[4:0];
            write_epoch[write_tail[2:0]] <= epoch;
        end
    end

    wire [1:0] errors = {1'b0, r_load && read_last && read_orphan} +
                        {1'b0, b_load && write_orphan};
    wire [8:0] error_sum = {1'b0, err_count} + {7'd0, errors};

    wire last_data_beat = (write_beat == write_len[write_fill[2:0]]);

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            read_head      <= 4'd0;
            read_tail      <= 4'd0;
            read_beat      <= 5'd0;
            write_head     <= 4'd0;
            write_fill     <= 4'd0;
            write_tail     <= 4'd0;
            write_beat     <= 5'd0;
            commit_pending <= 1'b0;
            write_turn     <= 1'b0;
            err_count      <= 8'd0;
        end else begin
            if (ar_fire)
                read_tail <= read_tail + 1'b1;
            if (aw_fire)
                write_tail <= write_tail + 1'b1;

            if (ar_fire)
                write_turn <= 1'b1;
            else if (commit)
                write_turn <= 1'b0;

            // data beats, then the command once they are all in
            if (w_fire) begin
                if (last_data_beat) begin
                    write_beat <= 5'd0;
                    if (fill_orphan)
                        write_fill <= write_fill + 1'b1;
                    else
                        commit_pending <= 1'b1;
                end else
                    write_beat <= write_beat + 1'b1;
            end
            if (commit || (commit_pending && fill_orphan)) begin
                commit_pending <= 1'b0;
                write_fill     <= write_fill + 1'b1;
            end

            if (r_load) begin
                if (read_last) begin
                    read_beat <= 5'd0;
                    read_head <= read_head + 1'b1;
                end else
                    read_beat <= read_beat + 1'b1;
            end
            if (b_load)
                write_head <= write_head + 1'b1;

            err_count <= error_sum[8] ? 8'hFF : error_sum[7:0];
        end

endmodule
