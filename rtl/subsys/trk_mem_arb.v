// Memory arbiter for the six memory clients of the subsystem.
// Reads and writes are arbitrated separately, each round-robin over the six
// clients with one burst a grant, and each grant is recorded in a small queue
// of client numbers. The read queue steers returning beats, and the write queue
// steers write data (only after the burst's address was accepted) and write
// responses, so every client sees its own transfers in request order.
module trk_mem_arb (
    input              clk,
    input              rst_n,

    // memory clients
    input      [5:0]   mc_req_valid,
    output     [5:0]   mc_req_ready,
    input      [5:0]   mc_req_write,
    input      [143:0] mc_req_addr,
    input      [29:0]  mc_req_len,
    input      [5:0]   mc_wvalid,
    output     [5:0]   mc_wready,
    input      [383:0] mc_wdata,
    input      [5:0]   mc_wlast,
    output reg [5:0]   mc_wdone,
    output reg [5:0]   mc_werr,
    output reg [5:0]   mc_rvalid,
    output reg [63:0]  mc_rdata,
    output reg         mc_rlast,
    output reg         mc_rerr,
    output reg         mem_err,

    // memory master
    output reg         mem_awvalid,
    input              mem_awready,
    output reg [31:0]  mem_awaddr,
    output reg [7:0]   mem_awlen,
    output             mem_wvalid,
    input              mem_wready,
    output     [63:0]  mem_wdata,
    output             mem_wlast,
    input              mem_bvalid,
    output             mem_bready,
    input      [1:0]   mem_bresp,
    output reg         mem_arvalid,
    input              mem_arready,
    output reg [31:0]  mem_araddr,
    output reg [7:0]   mem_arlen,
    input              mem_rvalid,
    output             mem_rready,
    input      [63:0]  mem_rdata,
    input      [1:0]   mem_rresp,
    input              mem_rlast
);

    localparam [3:0] OUTSTANDING = 4'd8;

    assign mem_bready = 1'b1;
    assign mem_rready = 1'b1;

    // Round-robin pick
    function [3:0] pick;
        input [5:0] request;
        input [2:0] start;
        reg   [2:0] index;
        integer     step;
        begin
            pick = 4'd0;
            index = start;
            for (step = 0; step < 6; step = step + 1) begin
                if (!pick[3] && request[index])
                    pick = {1'b1, index};
                index = (index == 3'd5) ? 3'd0 : index + 3'd1;
            end
        end
    endfunction

    function [2:0] after;
        input [2:0] client;
        after = (client == 3'd5) ? 3'd0 : client + 3'd1;
    endfunction

    // Read arbitration
    reg  [2:0]  read_next;
    reg  [3:0]  read_count;
    reg  [23:0] read_queue;
    reg  [2:0]  read_push;
    reg  [2:0]  read_pop;

    wire [3:0]  read_pick = pick(mc_req_valid & ~mc_req_write, read_next);
    wire        read_grant = read_pick[3] && read_count != OUTSTANDING &&
                             (!mem_arvalid || mem_arready);
    wire [2:0]  read_client = read_pick[2:0];
    wire        read_done = mem_rvalid && mem_rlast;
    wire [2:0]  read_head = read_queue[read_pop*3 +: 3];

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            read_next <= 3'd0;
            read_count <= 4'd0;
            read_push <= 3'd0;
            read_pop <= 3'd0;
            read_queue <= 24'd0;
            mem_arvalid <= 1'b0;
        end else begin
            if (read_grant) begin
                read_next <= after(read_client);
                read_queue[read_push*3 +: 3] <= read_client;
                read_push <= read_push + 3'd1;
                mem_arvalid <= 1'b1;
            end else if (mem_arready)
                mem_arvalid <= 1'b0;

            if (read_done)
                read_pop <= read_pop + 3'd1;

            if (read_grant && !read_done)
                read_count <= read_count + 4'd1;
            else if (!read_grant && read_done)
                read_count <= read_count - 4'd1;
        end

    always @(posedge clk)
        if (read_grant) begin
            mem_araddr <= {8'd0, mc_req_addr[read_client*24 +: 24]};
            mem_arlen <= {3'd0, mc_req_len[read_client*5 +: 5]};
        end

    // Read return
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            mc_rvalid <= 6'd0;
        else
            mc_rvalid <= mem_rvalid ? 6'd1 << read_head : 6'd0;

    always @(posedge clk)
        if (mem_rvalid) begin
            mc_rdata <= mem_rdata;
            mc_rlast <= mem_rlast;
            mc_rerr <= mem_rresp != 2'b00;
        end

    // Error bursts
    // mem_err pulses once per burst with an error response, at its last beat,
    // so a burst with every beat in error counts once.
    reg  read_error_seen;
    wire read_error = mem_rvalid && mem_rresp != 2'b00;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            read_error_seen <= 1'b0;
        else if (mem_rvalid)
            read_error_seen <= !mem_rlast && (read_error_seen || read_error);

    // Write arbitration
    // One queue of clients in grant order serves both the write data and the
    // responses, each through its own read pointer.
    reg  [2:0]  write_next;
    reg  [3:0]  write_count;
    reg  [3:0]  data_count;
    reg  [23:0] write_queue;
    reg  [2:0]  write_push;
    reg  [2:0]  data_pop;
    reg  [2:0]  response_pop;

    wire [3:0]  write_pick = pick(mc_req_valid & mc_req_write, write_next);
    wire        write_grant = write_pick[3] && write_count != OUTSTANDING &&
                              (!mem_awvalid || mem_awready);
    wire [2:0]  write_client = write_pick[2:0];
    wire        address_taken = mem_awvalid && mem_awready;
    wire        data_done = mem_wvalid && mem_wready && mem_wlast;
    wire [2:0]  data_head = write_queue[data_pop*3 +: 3];
    wire [2:0]  response_head = write_queue[response_pop*3 +: 3];

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            write_next <= 3'd0;
            write_count <= 4'd0;
            data_count <= 4'd0;
            write_push <= 3'd0;
            data_pop <= 3'd0;
            response_pop <= 3'd0;
            write_queue <= 24'd0;
            mem_awvalid <= 1'b0;
        end else begin
            if (write_grant) begin
                write_next <= after(write_client);
                write_queue[write_push*3 +: 3] <= write_client;
                write_push <= write_push + 3'd1;
                mem_awvalid <= 1'b1;
            end else if (mem_awready)
                mem_awvalid <= 1'b0;

            if (data_done)
                data_pop <= data_pop + 3'd1;
            if (mem_bvalid)
                response_pop <= response_pop + 3'd1;

            if (address_taken && !data_done)
                data_count <= data_count + 4'd1;
            else if (!address_taken && data_done)
                data_count <= data_count - 4'd1;

            if (write_grant && !mem_bvalid)
                write_count <= write_count + 4'd1;
            else if (!write_grant && mem_bvalid)
                write_count <= write_count - 4'd1;
        end

    always @(posedge clk)
        if (write_grant) begin
            mem_awaddr <= {8'd0, mc_req_addr[write_client*24 +: 24]};
            mem_awlen <= {3'd0, mc_req_len[write_client*5 +: 5]};
        end

    // Write data
    // Data of the oldest burst passes straight through, and only once the
    // memory has taken that burst's address.
    wire       data_open = data_count != 4'd0;
    wire [7:0] client_wvalid = {2'b00, mc_wvalid};
    wire [7:0] client_wlast = {2'b00, mc_wlast};

    assign mem_wvalid = data_open && client_wvalid[data_head];
    assign mem_wlast = client_wlast[data_head];
    assign mem_wdata = (data_head > 3'd5) ? 64'd0 : mc_wdata[data_head*64 +: 64];
    assign mc_wready = (data_open && mem_wready) ? 6'd1 << data_head : 6'd0;

    // Write responses
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            mc_wdone <= 6'd0;
            mc_werr <= 6'd0;
            mem_err <= 1'b0;
        end else begin
            mc_wdone <= mem_bvalid ? 6'd1 << response_head : 6'd0;
            mc_werr <= (mem_bvalid && mem_bresp != 2'b00) ? 6'd1 << response_head : 6'd0;
            mem_err <= (mem_bvalid && mem_bresp != 2'b00) ||
                       (read_done && (read_error_seen || read_error));
        end

    assign mc_req_ready = (read_grant ? 6'd1 << read_client : 6'd0) |
                          (write_grant ? 6'd1 << write_client : 6'd0);

`ifndef SYNTHESIS
    // Protocol checks
    always @(posedge clk) begin
        if (mem_rvalid && read_count == 4'd0)
            $display("ERROR: trk_mem_arb: read data with no read outstanding");
        if (mem_bvalid && write_count == 4'd0)
            $display("ERROR: trk_mem_arb: write response with no write outstanding");
    end
`endif

endmodule
