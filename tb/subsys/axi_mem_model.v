// AXI4-subset memory model with random ready, latency and error responses
module axi_mem_model #(
    parameter ADDR_BITS = 20,
    parameter ERRORS    = 1
) (
    input             clk,
    input             rst_n,
    input      [31:0] seed,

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
    output reg [31:0] error_responses,    // bursts
    output reg [31:0] reads_outstanding,
    output reg [31:0] writes_outstanding,
    output reg [31:0] peak_reads,
    output reg [31:0] peak_writes
);

    `include "arb_common.vh"

    reg [63:0] memory [0:(1 << (ADDR_BITS - 3)) - 1];

    reg [31:0] aw_addr_queue [0:63];
    reg [7:0]  aw_len_queue [0:63];
    reg [31:0] b_due_queue [0:63];
    reg        b_err_queue [0:63];
    reg [31:0] ar_addr_queue [0:63];
    reg [7:0]  ar_len_queue [0:63];
    reg [31:0] ar_due_queue [0:63];

    integer random_state, cycle, i;
    integer aw_tail, w_head, w_beat, b_tail, b_head, ar_tail, r_head, r_beat;

    task fail;
        input [8*64-1:0] what;
        begin
            $display("ERROR memory at %0t: %0s", $time, what);
            errors = errors + 1;
        end
    endtask

    task check_request;
        input [31:0] addr;
        input [7:0]  len;
        begin
            if (addr[31:24] != 8'd0 || addr[2:0] != 3'd0)
                fail("address out of range or unaligned");
            if (len > 8'd31)
                fail("burst longer than 32 beats");
            if ({22'd0, addr[9:0]} + 32'd8 * len > 32'd1016)
                fail("burst crosses 1 KB");
        end
    endtask

    initial begin
        errors = 0;
        error_responses = 0;
        for (i = 0; i < (1 << (ADDR_BITS - 3)); i = i + 1)
            memory[i] = fill_word(i * 8);
    end

    always @(posedge clk or negedge rst_n)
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
            random_state = seed;
            cycle = 0;
            aw_tail = 0;
            w_head = 0;
            w_beat = 0;
            b_tail = 0;
            b_head = 0;
            ar_tail = 0;
            r_head = 0;
            r_beat = 0;
            reads_outstanding = 0;
            writes_outstanding = 0;
            peak_reads = 0;
            peak_writes = 0;
        end else begin
            cycle = cycle + 1;
            if (bready !== 1'b1 || rready !== 1'b1)
                fail("bready or rready low");

            // Write data, checked ahead of the address of the same cycle
            if (wvalid && wready) begin
                if (w_head == aw_tail)
                    fail("write data before its address was accepted");
                else begin
                    memory[(aw_addr_queue[w_head % 64][ADDR_BITS-1:0] + w_beat * 8) / 8] = wdata;
                    if (wlast !== (w_beat == aw_len_queue[w_head % 64]))
                        fail("wlast position");
                    if (wlast) begin
                        b_due_queue[b_tail % 64] = cycle + ($random(random_state) & 15);
                        b_err_queue[b_tail % 64] = ERRORS && bad_write(aw_addr_queue[w_head % 64][23:0]);
                        b_tail = b_tail + 1;
                        w_head = w_head + 1;
                        w_beat = 0;
                    end else
                        w_beat = w_beat + 1;
                end
            end

            // Write address
            if (awvalid && awready) begin
                check_request(awaddr, awlen);
                aw_addr_queue[aw_tail % 64] = awaddr;
                aw_len_queue[aw_tail % 64] = awlen;
                aw_tail = aw_tail + 1;
                writes_outstanding = writes_outstanding + 1;
                if (writes_outstanding > peak_writes)
                    peak_writes = writes_outstanding;
                if (writes_outstanding > 8)
                    fail("more than 8 writes outstanding");
            end

            // Write response
            bvalid <= 1'b0;
            if (b_head != b_tail && b_due_queue[b_head % 64] <= cycle &&
                $random(random_state) % 2 == 0) begin
                bvalid <= 1'b1;
                bresp <= b_err_queue[b_head % 64] ? 2'b10 : 2'b00;
                if (b_err_queue[b_head % 64])
                    error_responses <= error_responses + 1;
                b_head = b_head + 1;
                writes_outstanding = writes_outstanding - 1;
            end

            // Read address
            if (arvalid && arready) begin
                check_request(araddr, arlen);
                ar_addr_queue[ar_tail % 64] = araddr;
                ar_len_queue[ar_tail % 64] = arlen;
                ar_due_queue[ar_tail % 64] = cycle + 1 + ($random(random_state) & 31);
                ar_tail = ar_tail + 1;
                reads_outstanding = reads_outstanding + 1;
                if (reads_outstanding > peak_reads)
                    peak_reads = reads_outstanding;
                if (reads_outstanding > 8)
                    fail("more than 8 reads outstanding");
            end

            // Read data, never back-pressured
            rvalid <= 1'b0;
            if (r_head != ar_tail && ar_due_queue[r_head % 64] <= cycle &&
                $random(random_state) % 4 != 0) begin
                rvalid <= 1'b1;
                rdata <= memory[(ar_addr_queue[r_head % 64][ADDR_BITS-1:0] + r_beat * 8) / 8];
                rresp <= (ERRORS && bad_read(ar_addr_queue[r_head % 64][23:0])) ? 2'b10 : 2'b00;
                rlast <= r_beat == ar_len_queue[r_head % 64];
                if (r_beat == ar_len_queue[r_head % 64]) begin
                    if (ERRORS && bad_read(ar_addr_queue[r_head % 64][23:0]))
                        error_responses <= error_responses + 1;
                    r_head = r_head + 1;
                    r_beat = 0;
                    reads_outstanding = reads_outstanding - 1;
                end else
                    r_beat = r_beat + 1;
            end

            awready <= $random(random_state) % 3 != 0;
            wready <= $random(random_state) % 4 != 0;
            arready <= $random(random_state) % 3 != 0;
        end

endmodule
