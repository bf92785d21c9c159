// AXI4-subset memory of 16 MB with random stalls, error injection and frame tags
// Every word remembers the frame that last wrote it, derived from the camera's
// frame-slot parity in the address and the number of frames each camera has
// started. A read must return data of exactly the frame before its reader, and
// a write into the previous frame's slot is allowed only for a grace time after
// the next frame starts (its last tiles, and its tail of tracks).
// With FRAME_CHECKS at 0 the tags and the memory-map checks are off, for
// benches that drive the port with traffic of their own. A memory of fewer
// WORDS than 16 MB wraps, so its addresses repeat through the 16 MB.
module axi_mem_model #(
    parameter WORDS = 2097152,
    parameter QUEUE = 64,
    parameter LIMIT = 8,
    parameter FRAME_CHECKS = 1,
    // store the data of a write burst that is answered with SLVERR
    parameter KEEP_FAILED_WRITES = 0
) (
    input             clk,
    input             rst_n,

    // settings, percent and cycles
    input      [6:0]  aw_stall,
    input      [6:0]  w_stall,
    input      [6:0]  ar_stall,
    input      [6:0]  r_gap,
    input      [6:0]  b_gap,
    input      [7:0]  read_latency_min,
    input      [7:0]  read_latency_max,
    input      [7:0]  write_latency_min,
    input      [7:0]  write_latency_max,
    input      [31:0] seed,

    // bench controls
    input             inject_write_error,
    input             inject_read_error,
    input      [7:0]  epoch,
    input      [31:0] started0,
    input      [31:0] started1,
    input      [2:0]  locked0,
    input      [2:0]  locked1,
    input      [31:0] sof_age0,
    input      [31:0] sof_age1,
    input      [31:0] grace_pyramid,
    input      [31:0] grace_engine,

    input             awvalid,
    output reg        awready,
    input      [31:0] awaddr,
    input      [7:0]  awlen,
    input             wvalid,
    output reg        wready,
    input      [63:0] wdata,
    input             wlast,
    output reg        bvalid,
    input             bready,
    output reg [1:0]  bresp,
    input             arvalid,
    output reg        arready,
    input      [31:0] araddr,
    input      [7:0]  arlen,
    output reg        rvalid,
    input             rready,
    output reg [63:0] rdata,
    output reg [1:0]  rresp,
    output reg        rlast,

    output reg [31:0] errors,
    output reg [31:0] error_responses,
    output reg [31:0] peak_reads,
    output reg [31:0] peak_writes,
    output integer    reads_outstanding,
    output integer    writes_outstanding,
    output reg [63:0] beats_read,
    output reg [63:0] beats_written
);

    reg [63:0] memory [0:WORDS-1];
    // bits 31:24 epoch, 23 written, 15:0 frame
    reg [31:0] tag [0:WORDS-1];

    integer rng;
    integer cycle;
    integer reported;
    integer i;

    // Placed errors
    // error_at is a cycle count from time zero, as the benches count, and a
    // bench may move it during the run. The response that goes out in that
    // cycle, and in the error_count - 1 cycles after it, answers SLVERR: a
    // write response, the head one early if none is due, or else the last
    // beat of a read burst. Write responses are held for error_hold cycles
    // before it, so that several are queued. With a write reserve, the last
    // completed write keeps its response for up to that many cycles past its
    // due time, until a later write completes, so that a placed error finds a
    // response also in a quiet stretch.
    integer clocks;
    integer error_at, error_count, error_hold, errors_placed, write_reserve;
    integer header_camera, header_list;
    integer headers [0:1];
    reg     forcing, holding, forced, header_hit;

    initial begin
        rng = 1;
        cycle = 0;
        reported = 0;
        errors = 0;
        error_responses = 0;
        peak_reads = 0;
        peak_writes = 0;
        beats_read = 0;
        beats_written = 0;
        for (i = 0; i < WORDS; i = i + 1)
            tag[i] = 32'd0;
        clocks = 0;
        errors_placed = 0;
        headers[0] = 0;
        headers[1] = 0;
        if (!$value$plusargs("mem_error_at=%d", error_at)) error_at = -1;
        if (!$value$plusargs("mem_error_count=%d", error_count)) error_count = 1;
        if (!$value$plusargs("mem_error_hold=%d", error_hold)) error_hold = 0;
        if (!$value$plusargs("mem_write_reserve=%d", write_reserve)) write_reserve = 0;
        if (!$value$plusargs("mem_header_error_camera=%d", header_camera)) header_camera = -1;
        if (!$value$plusargs("mem_header_error_list=%d", header_list)) header_list = -1;
    end

    always @(posedge clk)
        clocks <= clocks + 1;

    // Initial contents, from the bench
    task preload;
        input integer index;
        input [63:0] value;
        memory[index] = value;
    endtask

    task violation;
        input [8*96-1:0] text;
        input [31:0] value;
        begin
            errors = errors + 1;
            if (reported < 40)
                $display("ERROR mem: %0s (0x%08x) at cycle %0d", text, value, cycle);
            reported = reported + 1;
        end
    endtask

    function integer chance;
        input [6:0] percent;
        begin
            chance = ($unsigned($random(rng)) % 100) < percent;
        end
    endfunction

    function integer latency;
        input [7:0] low;
        input [7:0] high;
        begin
            if (high > low)
                latency = low + ($unsigned($random(rng)) % (high - low + 1));
            else
                latency = low;
        end
    endfunction

    // Burst rules shared by both address channels
    task check_burst;
        input [31:0] address;
        input [7:0] length;
        input write;
        begin
            if (address[2:0] != 3'd0)
                violation(write ? "write address not 8-byte aligned" : "read address not 8-byte aligned", address);
            if (address[31:24] != 8'd0)
                violation(write ? "write address above 16 MB" : "read address above 16 MB", address);
            if (length > 8'd31)
                violation(write ? "write burst longer than 32 beats" : "read burst longer than 32 beats", {24'd0, length});
            if ({22'd0, address[9:0]} + ({24'd0, length} + 32'd1) * 32'd8 > 32'd1024)
                violation(write ? "write burst crosses 1 KB" : "read burst crosses 1 KB", address);
        end
    endtask

    // Frame tags
    // region 0..5 of a camera alternate between frame slots 0 and 1, region 6
    // holds the list ring
    function [31:0] started_of;
        input camera;
        begin
            started_of = camera ? started1 : started0;
        end
    endfunction

    function integer writer_frame;
        input [23:0] address;
        reg [31:0] count;
        integer latest;
        begin
            count = started_of(address[22]);
            latest = count - 1;
            if (count == 0)
                writer_frame = -1;
            else if ((latest & 1) == address[19])
                writer_frame = latest;
            else
                writer_frame = latest - 1;
        end
    endfunction

    function integer expected_frame;
        input [23:0] address;
        reg [31:0] count;
        integer latest;
        begin
            count = started_of(address[22]);
            latest = count - 1;
            if (count == 0)
                expected_frame = -2;
            else if ((latest & 1) != address[19])
                expected_frame = latest - 1;
            else
                expected_frame = latest - 2;
        end
    endfunction

    // Write address queue
    reg [31:0] aw_address [0:QUEUE-1];
    reg [7:0]  aw_length [0:QUEUE-1];
    reg        aw_error [0:QUEUE-1];
    integer    aw_head, aw_tail, aw_count;
    integer    w_beat;

    // Write responses
    integer    b_due [0:QUEUE-1];
    reg        b_error [0:QUEUE-1];
    integer    b_head, b_tail, b_count;

    // Read queue
    reg [31:0] ar_address [0:QUEUE-1];
    reg [7:0]  ar_length [0:QUEUE-1];
    reg        ar_error [0:QUEUE-1];
    integer    ar_due [0:QUEUE-1];
    integer    ar_head, ar_tail, ar_count;
    integer    r_beat;

    reg        write_error_pending, read_error_pending;

    // Held payloads for the stability rule
    reg        aw_waiting, ar_waiting, w_waiting;
    reg [39:0] aw_held, ar_held;
    reg [64:0] w_held;

    reg        aw_take, w_take, ar_take, b_take, r_take;
    reg [31:0] address;
    integer    word, frame, want, beat_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            awready <= 1'b0;
            wready <= 1'b0;
            arready <= 1'b0;
            bvalid <= 1'b0;
            bresp <= 2'd0;
            rvalid <= 1'b0;
            rdata <= 64'd0;
            rresp <= 2'd0;
            rlast <= 1'b0;
            aw_head = 0; aw_tail = 0; aw_count = 0; w_beat = 0;
            b_head = 0; b_tail = 0; b_count = 0;
            ar_head = 0; ar_tail = 0; ar_count = 0; r_beat = 0;
            writes_outstanding = 0;
            reads_outstanding = 0;
            write_error_pending = 1'b0;
            read_error_pending = 1'b0;
            aw_waiting = 1'b0;
            ar_waiting = 1'b0;
            w_waiting = 1'b0;
            rng = seed;
        end else begin
            cycle = cycle + 1;
            if (inject_write_error)
                write_error_pending = 1'b1;
            if (inject_read_error)
                read_error_pending = 1'b1;

            // Ready outputs must be high all the time
            if (bready !== 1'b1)
                violation("bready low", 0);
            if (rready !== 1'b1)
                violation("rready low", 0);

            // Valid must hold, with its payload, until taken
            if (aw_waiting && (!awvalid || aw_held != {awlen, awaddr}))
                violation("write address dropped or changed before it was taken", aw_held[31:0]);
            if (ar_waiting && (!arvalid || ar_held != {arlen, araddr}))
                violation("read address dropped or changed before it was taken", ar_held[31:0]);
            if (w_waiting && (!wvalid || w_held != {wlast, wdata}))
                violation("write data dropped or changed before it was taken", 0);

            aw_take = awvalid && awready;
            w_take = wvalid && wready;
            ar_take = arvalid && arready;
            b_take = bvalid && bready;
            r_take = rvalid && rready && rlast;

            aw_waiting = awvalid && !awready;
            aw_held = {awlen, awaddr};
            ar_waiting = arvalid && !arready;
            ar_held = {arlen, araddr};
            w_waiting = wvalid && !wready;
            w_held = {wlast, wdata};

            // Outstanding counts
            if (writes_outstanding + aw_take - b_take > LIMIT)
                violation("more than 8 writes outstanding", writes_outstanding + 1);
            if (reads_outstanding + ar_take - r_take > LIMIT)
                violation("more than 8 reads outstanding", reads_outstanding + 1);
            writes_outstanding = writes_outstanding + aw_take - b_take;
            reads_outstanding = reads_outstanding + ar_take - r_take;
            if (writes_outstanding > peak_writes)
                peak_writes <= writes_outstanding;
            if (reads_outstanding > peak_reads)
                peak_reads <= reads_outstanding;

            // Write data before its address
            if (wvalid && aw_count == 0)
                violation("write data offered before its address was accepted", 0);

            // Write address
            if (aw_take) begin
                check_burst(awaddr, awlen, 1'b1);
                if (FRAME_CHECKS && (awaddr[21:19] == 3'd7 ||
                                     (awaddr[21:19] == 3'd6 && awaddr[18:17] != 2'd0)))
                    violation("write outside the memory map", awaddr);
                if (FRAME_CHECKS && awaddr[21:19] == 3'd6 &&
                    ((!awaddr[22] && locked0[2] && awaddr[16:15] == locked0[1:0]) ||
                     (awaddr[22] && locked1[2] && awaddr[16:15] == locked1[1:0])))
                    violation("write into a locked list slot", awaddr);
                // list header: offset 0 of a slot in the camera's ring
                header_hit = 1'b0;
                if (awaddr[21:17] == 5'b11000 && awaddr[14:0] == 15'd0) begin
                    header_hit = header_camera == awaddr[22] && headers[awaddr[22]] == header_list;
                    headers[awaddr[22]] = headers[awaddr[22]] + 1;
                    if (header_hit)
                        $display("NOTE mem: SLVERR on camera %0d header write %0d at 0x%06x, cycle %0d",
                                 awaddr[22], header_list, awaddr, clocks);
                end
                aw_address[aw_tail] = awaddr;
                aw_length[aw_tail] = awlen;
                aw_error[aw_tail] = write_error_pending || header_hit;
                if (write_error_pending)
                    $display("NOTE mem: SLVERR on the write burst at 0x%06x, cycle %0d", awaddr, cycle);
                write_error_pending = 1'b0;
                aw_tail = (aw_tail + 1) % QUEUE;
                aw_count = aw_count + 1;
            end

            // Write data
            if (w_take && aw_count > 0) begin
                address = aw_address[aw_head] + w_beat * 8;
                word = address[23:3] % WORDS;
                if (!aw_error[aw_head] || KEEP_FAILED_WRITES)
                    memory[word] = wdata;
                if (!aw_error[aw_head] && FRAME_CHECKS) begin
                    if (address[21:19] == 3'd6) begin
                        tag[word] = {epoch, 8'h80, 16'd0};
                    end else begin
                        frame = writer_frame(address[23:0]);
                        if (frame < 0)
                            violation("write to the frame slot of a frame not started", address);
                        else if (frame != started_of(address[22]) - 1 &&
                                 (address[22] ? sof_age1 : sof_age0) >
                                 (address[21:20] == 2'b01 ? grace_engine : grace_pyramid))
                            violation("write to the previous frame's slot long after the next frame started", address);
                        tag[word] = {epoch, 8'h80, frame[15:0]};
                    end
                end
                beats_written = beats_written + 1;
                if (wlast != (w_beat == aw_length[aw_head]))
                    violation("wlast not on the last beat of the burst", address);
                if (w_beat == aw_length[aw_head]) begin
                    b_due[b_tail] = cycle + latency(write_latency_min, write_latency_max);
                    b_error[b_tail] = aw_error[aw_head];
                    b_tail = (b_tail + 1) % QUEUE;
                    b_count = b_count + 1;
                    aw_head = (aw_head + 1) % QUEUE;
                    aw_count = aw_count - 1;
                    w_beat = 0;
                end else begin
                    w_beat = w_beat + 1;
                end
            end

            // Write response
            forcing = error_at >= 0 && clocks + 1 >= error_at && clocks + 1 < error_at + error_count;
            holding = error_at >= 0 && clocks + 1 >= error_at - error_hold && clocks + 1 < error_at;
            forced = 1'b0;
            if (b_count > 0 && (forcing || (!holding && b_due[b_head] <= cycle &&
                                            (b_count > 1 || b_due[b_head] + write_reserve <= cycle) &&
                                            !chance(b_gap)))) begin
                bvalid <= 1'b1;
                bresp <= (b_error[b_head] || forcing) ? 2'b10 : 2'b00;
                if (b_error[b_head] || forcing)
                    error_responses <= error_responses + 1;
                forced = forcing;
                // the response is taken at the next edge, since bready is high
                b_head = (b_head + 1) % QUEUE;
                b_count = b_count - 1;
            end else begin
                bvalid <= 1'b0;
            end

            // Read address
            if (ar_take) begin
                check_burst(araddr, arlen, 1'b0);
                if (FRAME_CHECKS && araddr[21:19] >= 3'd6)
                    violation("read outside the frame slots", araddr);
                ar_address[ar_tail] = araddr;
                ar_length[ar_tail] = arlen;
                ar_error[ar_tail] = read_error_pending;
                ar_due[ar_tail] = cycle + latency(read_latency_min, read_latency_max);
                if (read_error_pending)
                    $display("NOTE mem: SLVERR on the read burst at 0x%06x, cycle %0d", araddr, cycle);
                read_error_pending = 1'b0;
                ar_tail = (ar_tail + 1) % QUEUE;
                ar_count = ar_count + 1;
            end

            // Read data, one beat a cycle at most
            if (ar_count > 0 && ar_due[ar_head] <= cycle && !chance(r_gap)) begin
                address = ar_address[ar_head] + r_beat * 8;
                word = address[23:3] % WORDS;
                rvalid <= 1'b1;
                rdata <= memory[word];
                rresp <= ar_error[ar_head] ? 2'b10 : 2'b00;
                rlast <= r_beat == ar_length[ar_head];
                if (forcing && !forced && r_beat == ar_length[ar_head]) begin
                    rresp <= 2'b10;
                    forced = 1'b1;
                    if (!ar_error[ar_head])
                        error_responses <= error_responses + 1;
                end
                beats_read = beats_read + 1;
                if (FRAME_CHECKS && address[21:19] < 3'd6) begin
                    want = expected_frame(address[23:0]);
                    if (tag[word][23] == 1'b0 || tag[word][31:24] != epoch)
                        violation("read of a word not written since reset", address);
                    else if ($signed({16'd0, tag[word][15:0]}) > want)
                        violation("read returns data of a later frame than the reader's", address);
                    else if ($signed({16'd0, tag[word][15:0]}) < want)
                        violation("read returns data of an earlier frame than the reader's", address);
                end
                if (r_beat == ar_length[ar_head]) begin
                    if (ar_error[ar_head])
                        error_responses <= error_responses + 1;
                    ar_head = (ar_head + 1) % QUEUE;
                    ar_count = ar_count - 1;
                    r_beat = 0;
                end else begin
                    r_beat = r_beat + 1;
                end
            end else begin
                rvalid <= 1'b0;
                rlast <= 1'b0;
            end

            if (forcing) begin
                if (forced)
                    errors_placed = errors_placed + 1;
                else
                    violation("no response to carry the placed error in cycle", clocks + 1);
            end

            // Address and data ready
            awready <= aw_count < QUEUE - 1 && !chance(aw_stall);
            arready <= ar_count < QUEUE - 1 && !chance(ar_stall);
            wready <= !chance(w_stall);
        end
    end

endmodule
