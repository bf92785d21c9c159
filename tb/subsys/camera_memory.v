// Memory responder for the three clients of one camera
`timescale 1ns / 1ps
module camera_memory (
    input              clk,
    input              rst_n,
    input      [31:0]  seed,
    input              noise,
    input      [2:0]   slow_grant,
    input              slow_response,

    input      [2:0]   mc_req_valid,
    output reg [2:0]   mc_req_ready,
    input      [2:0]   mc_req_write,
    input      [71:0]  mc_req_addr,
    input      [14:0]  mc_req_len,
    input      [2:0]   mc_wvalid,
    output reg [2:0]   mc_wready,
    input      [191:0] mc_wdata,
    input      [2:0]   mc_wlast,
    output reg [2:0]   mc_wdone,
    output reg [2:0]   mc_werr,
    output reg [2:0]   mc_rvalid,
    output reg [63:0]  mc_rdata,
    output reg         mc_rlast,
    output reg         mc_rerr,

    output reg [31:0]  errors
);

    reg [63:0] memory [0:(1 << 21) - 1];

    function [31:0] xorshift;
        input [31:0] value;
        reg   [31:0] x;
        begin
            x = value ^ (value << 13);
            x = x ^ (x >> 17);
            xorshift = x ^ (x << 5);
        end
    endfunction

    // Draws of this cycle, registered so that the readies below stay
    // combinational on the requests, as in the arbiter
    reg [31:0] random, draw_grant, draw_data, draw_bus;

    // Bursts in grant order
    reg [1:0]  write_client [0:15];
    reg [20:0] write_word [0:15];
    reg [4:0]  write_len [0:15];
    reg [3:0]  write_head, write_tail;
    reg [4:0]  write_count;
    reg [4:0]  write_beat;

    reg [1:0]  done_client [0:15];
    reg [31:0] done_due [0:15];
    reg [3:0]  done_head, done_tail;

    reg [1:0]  read_client [0:15];
    reg [20:0] read_word [0:15];
    reg [4:0]  read_len [0:15];
    reg [31:0] read_due [0:15];
    reg [3:0]  read_head, read_tail;
    reg [4:0]  read_count;
    reg [4:0]  read_beat;

    reg [31:0] cycle;
    reg [1:0]  next_client;

    // Request grants, round robin, one a cycle. A slowed client is granted
    // in about one cycle of 500, as if other traffic kept it waiting.
    reg [2:0] grant;
    reg [1:0] candidate;
    integer   step;

    // Writes stay open until their response, as in the arbiter
    wire [4:0] writes_open = write_count + {1'b0, done_tail - done_head};

    always @(*) begin
        grant = 3'd0;
        for (step = 0; step < 3; step = step + 1) begin
            candidate = (next_client + step) % 3;
            if (grant == 3'd0 && mc_req_valid[candidate] && draw_grant[candidate] &&
                (!slow_grant[candidate] || draw_grant[23:16] == 8'd0) &&
                (mc_req_write[candidate] ? writes_open < 5'd8 : read_count < 5'd8))
                grant = 3'd1 << candidate;
        end
    end

    // With the gate closed every ready toggles, requested or not
    wire [2:0] data_client = write_count != 5'd0 ? 3'd1 << write_client[write_head] : 3'd0;

    always @(*) begin
        if (noise) begin
            mc_req_ready = draw_grant[6:4];
            mc_wready = draw_grant[10:8];
        end else begin
            mc_req_ready = grant;
            mc_wready = draw_grant[12] ? data_client : 3'd0;
        end
    end

    wire [2:0] taken = mc_req_valid & mc_req_ready;
    wire [1:0] taken_client = taken[0] ? 2'd0 : taken[1] ? 2'd1 : 2'd2;
    wire [1:0] head = write_client[write_head];
    wire       beat = write_count != 5'd0 && mc_wvalid[head] && mc_wready[head];
    wire       read_beat_out = read_head != read_tail && read_due[read_head] <= cycle &&
                               draw_data[10:9] != 2'd0;
    wire       read_last = read_beat == read_len[read_head];
    wire [4:0] taken_len = mc_req_len[5 * taken_client +: 5];
    wire [23:0] taken_addr = mc_req_addr[24 * taken_client +: 24];

    // Slowed responses come up to 255 cycles later
    wire [31:0] response_delay = slow_response ? {24'd0, draw_data[18:11]} : 32'd0;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            random <= seed == 32'd0 ? 32'd1 : seed;
            draw_grant <= 32'd0;
            draw_data <= 32'd0;
            draw_bus <= 32'd0;
            write_head <= 4'd0;
            write_tail <= 4'd0;
            write_count <= 5'd0;
            write_beat <= 5'd0;
            done_head <= 4'd0;
            done_tail <= 4'd0;
            read_head <= 4'd0;
            read_tail <= 4'd0;
            read_count <= 5'd0;
            read_beat <= 5'd0;
            cycle <= 32'd0;
            next_client <= 2'd0;
            mc_wdone <= 3'd0;
            mc_werr <= 3'd0;
            mc_rvalid <= 3'd0;
            mc_rdata <= 64'd0;
            mc_rlast <= 1'b0;
            mc_rerr <= 1'b0;
            errors <= 32'd0;
        end else begin
            random <= xorshift(xorshift(xorshift(xorshift(random))));
            draw_grant <= xorshift(random);
            draw_data <= xorshift(xorshift(random));
            draw_bus <= xorshift(xorshift(xorshift(random)));
            cycle <= cycle + 32'd1;

            // Requests
            if (taken != 3'd0) begin
                next_client <= taken_client == 2'd2 ? 2'd0 : taken_client + 2'd1;
                if (taken != grant) begin
                    $display("ERROR: camera_memory: request taken outside a grant at %0t", $time);
                    errors <= errors + 32'd1;
                end
                if (taken_addr[2:0] != 3'd0) begin
                    $display("ERROR: camera_memory: unaligned burst at %0t", $time);
                    errors <= errors + 32'd1;
                end
                if (mc_req_write[taken_client]) begin
                    write_client[write_tail] <= taken_client;
                    write_word[write_tail] <= taken_addr[23:3];
                    write_len[write_tail] <= taken_len;
                    write_tail <= write_tail + 4'd1;
                end else begin
                    read_client[read_tail] <= taken_client;
                    read_word[read_tail] <= taken_addr[23:3];
                    read_len[read_tail] <= taken_len;
                    read_due[read_tail] <= cycle + 32'd2 + {27'd0, draw_data[4:0]} + response_delay;
                    read_tail <= read_tail + 4'd1;
                end
            end
            write_count <= write_count + {4'd0, taken != 3'd0 && mc_req_write[taken_client]} -
                           {4'd0, beat && write_beat == write_len[write_head]};
            read_count <= read_count + {4'd0, taken != 3'd0 && !mc_req_write[taken_client]} -
                          {4'd0, read_beat_out && read_last};

            // Write data of the oldest burst
            if (beat) begin
                memory[write_word[write_head] + {16'd0, write_beat}] <= mc_wdata[64 * head +: 64];
                if (mc_wlast[head] != (write_beat == write_len[write_head])) begin
                    $display("ERROR: camera_memory: wlast misplaced at %0t", $time);
                    errors <= errors + 32'd1;
                end
                if (write_beat == write_len[write_head]) begin
                    write_beat <= 5'd0;
                    write_head <= write_head + 4'd1;
                    done_client[done_tail] <= head;
                    done_due[done_tail] <= cycle + 32'd1 + {28'd0, draw_data[8:5]} + response_delay;
                    done_tail <= done_tail + 4'd1;
                end else
                    write_beat <= write_beat + 5'd1;
            end

            // Write responses in order
            mc_wdone <= 3'd0;
            mc_werr <= 3'd0;
            if (done_head != done_tail && done_due[done_head] <= cycle) begin
                mc_wdone <= 3'd1 << done_client[done_head];
                done_head <= done_head + 4'd1;
            end

            // Read beats, else the other camera's traffic on the shared bus
            mc_rvalid <= 3'd0;
            mc_rdata <= {draw_bus, draw_data};
            mc_rlast <= draw_bus[0];
            mc_rerr <= draw_bus[1];
            if (read_beat_out) begin
                mc_rvalid <= 3'd1 << read_client[read_head];
                mc_rdata <= memory[read_word[read_head] + {16'd0, read_beat}];
                mc_rlast <= read_last;
                mc_rerr <= 1'b0;
                if (read_last) begin
                    read_beat <= 5'd0;
                    read_head <= read_head + 4'd1;
                end else
                    read_beat <= read_beat + 5'd1;
            end
        end

endmodule
