// Random memory client for the arbiter testbench
module arb_client #(
    parameter [2:0]  ID = 0,
    parameter [23:0] CAMERA_BASE = 24'h000000
) (
    input             clk,
    input             rst_n,
    input      [1:0]  mode,
    input             saturate_writes,
    input      [31:0] seed,

    output reg        req_valid,
    input             req_ready,
    output reg        req_write,
    output reg [23:0] req_addr,
    output reg [4:0]  req_len,
    output reg        wvalid,
    input             wready,
    output reg [63:0] wdata,
    output reg        wlast,
    input             wdone,
    input             werr,
    input             rvalid,
    input      [63:0] rdata,
    input             rlast,
    input             rerr,

    output            idle,
    output reg [31:0] errors,
    output reg [31:0] reads_granted,
    output reg [31:0] writes_granted,
    output reg [31:0] error_responses
);

    `include "arb_common.vh"

    localparam MODE_OFF = 2'd0, MODE_RANDOM = 2'd1, MODE_SATURATE = 2'd2,
               MODE_READBACK = 2'd3;
    localparam [23:0] WRITE_BASE = 24'h080000 + {5'd0, ID, 16'd0};

    integer random_state;
    integer read_head, read_tail, write_head, write_tail, done_head, done_tail;
    integer beat, read_beat, readback_next, i;

    reg [23:0] read_addr_queue [0:63];
    reg [4:0]  read_len_queue [0:63];
    reg [23:0] write_addr_queue [0:63];
    reg [4:0]  write_len_queue [0:63];
    reg [23:0] done_addr_queue [0:63];
    reg [63:0] shadow [0:8191];

    assign idle = !req_valid && read_head == read_tail && write_head == write_tail &&
                  done_head == done_tail;

    task fail;
        input [8*64-1:0] what;
        begin
            $display("ERROR client %0d at %0t: %0s", ID, $time, what);
            errors = errors + 1;
        end
    endtask

    // Next request
    reg        next_valid;
    reg        next_write;
    reg [23:0] next_addr;
    reg [4:0]  next_len;

    task new_request;
        reg [31:0] draw;
        reg [6:0]  word;
        reg [6:0]  length;
        begin
            draw = $random(random_state);
            word = draw[6:0];
            case (draw[9:8])
                2'd0, 2'd1: length = 7'd0;
                2'd2:       length = {5'd0, draw[11:10]};
                default:    length = {2'd0, draw[14:10]};
            endcase
            if ({1'b0, word} + {1'b0, length} > 8'd127)
                length = 7'd127 - word;
            next_len = length[4:0];
            next_write = (mode == MODE_SATURATE) ? saturate_writes : draw[16];
            if (next_write)
                next_addr = CAMERA_BASE | WRITE_BASE | {8'd0, draw[23:18], word, 3'd0};
            else
                next_addr = CAMERA_BASE | {6'd0, draw[30:23], word, 3'd0};
            next_valid = 1'b1;
        end
    endtask

    initial begin
        random_state = 0;
        errors = 0;
        for (i = 0; i < 8192; i = i + 1)
            shadow[i] = fill_word(WRITE_BASE + i * 8);
    end

    // Requests
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            req_valid <= 1'b0;
            req_write <= 1'b0;
            req_addr <= 24'd0;
            req_len <= 5'd0;
            read_head = 0;
            read_tail = 0;
            write_head = 0;
            write_tail = 0;
            done_head = 0;
            done_tail = 0;
            readback_next = 0;
            reads_granted <= 0;
            writes_granted <= 0;
            random_state = seed;
        end else begin
            next_valid = req_valid;
            next_write = req_write;
            next_addr = req_addr;
            next_len = req_len;
            if (req_valid && req_ready) begin
                if (req_write) begin
                    write_addr_queue[write_tail % 64] = req_addr;
                    write_len_queue[write_tail % 64] = req_len;
                    write_tail = write_tail + 1;
                    done_addr_queue[done_tail % 64] = req_addr;
                    done_tail = done_tail + 1;
                    writes_granted <= writes_granted + 1;
                end else begin
                    read_addr_queue[read_tail % 64] = req_addr;
                    read_len_queue[read_tail % 64] = req_len;
                    read_tail = read_tail + 1;
                    reads_granted <= reads_granted + 1;
                end
                next_valid = 1'b0;
            end
            if (!next_valid && read_tail - read_head < 60 && done_tail - done_head < 60) begin
                case (mode)
                    MODE_RANDOM:
                        if ($random(random_state) % 4 == 0)
                            new_request;
                    MODE_SATURATE:
                        new_request;
                    MODE_READBACK:
                        if (readback_next < 256) begin
                            next_write = 1'b0;
                            next_addr = CAMERA_BASE | WRITE_BASE | readback_next * 256;
                            next_len = 5'd31;
                            next_valid = 1'b1;
                            readback_next = readback_next + 1;
                        end
                    default: ;
                endcase
            end
            req_valid <= next_valid;
            req_write <= next_write;
            req_addr <= next_addr;
            req_len <= next_len;
        end

    // Write data
    reg        offer;
    reg [63:0] offer_data;
    reg        offer_last;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            wvalid <= 1'b0;
            wdata <= 64'd0;
            wlast <= 1'b0;
            beat = 0;
        end else begin
            offer = wvalid;
            offer_data = wdata;
            offer_last = wlast;
            if (wvalid && wready) begin
                shadow[(write_addr_queue[write_head % 64][15:0] + beat * 8) / 8] = wdata;
                if (wlast != (beat == write_len_queue[write_head % 64]))
                    fail("own wlast");
                if (wlast) begin
                    beat = 0;
                    write_head = write_head + 1;
                end else
                    beat = beat + 1;
                offer = 1'b0;
            end
            if (!offer && write_head != write_tail && $random(random_state) % 3 != 0) begin
                offer = 1'b1;
                offer_data = {$random(random_state), $random(random_state)};
                offer_last = beat == write_len_queue[write_head % 64];
            end
            wvalid <= offer;
            wdata <= offer_data;
            wlast <= offer_last;
        end

    // Write responses
    always @(posedge clk)
        if (rst_n && wdone) begin
            if (done_head == done_tail)
                fail("write response with none outstanding");
            else begin
                if (werr != bad_write(done_addr_queue[done_head % 64]))
                    fail("write error flag");
                if (done_head >= write_head)
                    fail("write response before its last data beat");
                done_head = done_head + 1;
            end
        end else if (rst_n && werr)
            fail("werr without wdone");

    // Read data
    reg [23:0] beat_addr;
    reg [63:0] expected;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            read_beat = 0;
            error_responses <= 0;
        end else if (rvalid) begin
            if (read_head == read_tail)
                fail("read data with none outstanding");
            else begin
                beat_addr = read_addr_queue[read_head % 64] + read_beat * 8;
                if (beat_addr[19])
                    expected = shadow[beat_addr[15:3]];
                else
                    expected = fill_word(beat_addr);
                if (rdata !== expected) begin
                    $display("ERROR client %0d addr %h got %h expected %h", ID, beat_addr,
                             rdata, expected);
                    errors = errors + 1;
                end
                if (rerr !== bad_read(read_addr_queue[read_head % 64]))
                    fail("read error flag");
                if (rerr)
                    error_responses <= error_responses + 1;
                if (rlast !== (read_beat == read_len_queue[read_head % 64]))
                    fail("rlast position");
                if (rlast) begin
                    read_beat = 0;
                    read_head = read_head + 1;
                end else
                    read_beat = read_beat + 1;
            end
        end

endmodule
