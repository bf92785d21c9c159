// Two-master mux in front of the memory bridge, subsystem first
//
// Addresses are granted per burst, the subsystem winning every tie, and each
// grant is queued in issue order. Write data follows the write-address order,
// and responses, which the slave returns in order, are routed by the queue
// heads. Together the two masters never have more than eight reads or eight
// writes outstanding, which is the subsystem's own promise to the slave.
module trk_axi_mux (
    input         clk,
    input         rst_n,

    // master 0, the subsystem
    input         m0_awvalid,
    output        m0_awready,
    input  [31:0] m0_awaddr,
    input  [7:0]  m0_awlen,
    input         m0_wvalid,
    output        m0_wready,
    input  [63:0] m0_wdata,
    input         m0_wlast,
    output        m0_bvalid,
    input         m0_bready,
    output [1:0]  m0_bresp,
    input         m0_arvalid,
    output        m0_arready,
    input  [31:0] m0_araddr,
    input  [7:0]  m0_arlen,
    output        m0_rvalid,
    input         m0_rready,
    output [63:0] m0_rdata,
    output [1:0]  m0_rresp,
    output        m0_rlast,

    // master 1, the USB readers
    input         m1_awvalid,
    output        m1_awready,
    input  [31:0] m1_awaddr,
    input  [7:0]  m1_awlen,
    input         m1_wvalid,
    output        m1_wready,
    input  [63:0] m1_wdata,
    input         m1_wlast,
    output        m1_bvalid,
    input         m1_bready,
    output [1:0]  m1_bresp,
    input         m1_arvalid,
    output        m1_arready,
    input  [31:0] m1_araddr,
    input  [7:0]  m1_arlen,
    output        m1_rvalid,
    input         m1_rready,
    output [63:0] m1_rdata,
    output [1:0]  m1_rresp,
    output        m1_rlast,

    // slave
    output        s_awvalid,
    input         s_awready,
    output [31:0] s_awaddr,
    output [7:0]  s_awlen,
    output        s_wvalid,
    input         s_wready,
    output [63:0] s_wdata,
    output        s_wlast,
    input         s_bvalid,
    output        s_bready,
    input  [1:0]  s_bresp,
    output        s_arvalid,
    input         s_arready,
    output [31:0] s_araddr,
    output [7:0]  s_arlen,
    input         s_rvalid,
    output        s_rready,
    input  [63:0] s_rdata,
    input  [1:0]  s_rresp,
    input         s_rlast
);

    localparam LIMIT = 8;

    // Order queues, one bit a burst: which master owns it
    reg  [LIMIT-1:0] read_owner;
    reg  [3:0]       read_count;
    reg  [LIMIT-1:0] write_owner;
    reg  [3:0]       write_count;
    reg  [LIMIT-1:0] data_owner;
    reg  [3:0]       data_count;

    // Reads
    wire read_room = read_count != LIMIT[3:0];
    wire read_grant = read_room && (m0_arvalid || m1_arvalid);
    reg  read_held;
    reg  read_held_pick;

    // An offered address stays on offer until it is taken
    wire read_pick = read_held ? read_held_pick : !m0_arvalid;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            read_held <= 1'b0;
            read_held_pick <= 1'b0;
        end else begin
            read_held <= read_grant && !s_arready;
            read_held_pick <= read_pick;
        end
    wire read_head = read_owner[0];
    wire read_end = s_rvalid && s_rready && s_rlast;

    assign s_arvalid = read_room && (m0_arvalid || m1_arvalid);
    assign s_araddr = read_pick ? m1_araddr : m0_araddr;
    assign s_arlen = read_pick ? m1_arlen : m0_arlen;
    assign m0_arready = read_room && s_arready && !read_pick;
    assign m1_arready = read_room && s_arready && read_pick;

    wire read_issue = read_grant && s_arready;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            read_owner <= {LIMIT{1'b0}};
            read_count <= 4'd0;
        end else begin
            case ({read_issue, read_end})
                2'b10: begin
                    read_owner[read_count[2:0]] <= read_pick;
                    read_count <= read_count + 1'b1;
                end
                2'b01: begin
                    read_owner <= read_owner >> 1;
                    read_count <= read_count - 1'b1;
                end
                2'b11: begin
                    read_owner <= read_owner >> 1;
                    read_owner[read_count[2:0] - 1'b1] <= read_pick;
                end
                default: ;
            endcase
        end

    assign s_rready = read_head ? m1_rready : m0_rready;
    assign m0_rvalid = s_rvalid && !read_head;
    assign m1_rvalid = s_rvalid && read_head;
    assign m0_rdata = s_rdata;
    assign m1_rdata = s_rdata;
    assign m0_rresp = s_rresp;
    assign m1_rresp = s_rresp;
    assign m0_rlast = s_rlast;
    assign m1_rlast = s_rlast;

    // Write addresses
    wire write_room = write_count != LIMIT[3:0] && data_count != LIMIT[3:0];
    wire write_offer = write_room && (m0_awvalid || m1_awvalid);
    reg  write_held;
    reg  write_held_pick;
    wire write_pick = write_held ? write_held_pick : !m0_awvalid;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            write_held <= 1'b0;
            write_held_pick <= 1'b0;
        end else begin
            write_held <= write_offer && !s_awready;
            write_held_pick <= write_pick;
        end

    wire write_issue = write_room && (m0_awvalid || m1_awvalid) && s_awready;
    wire write_end = s_bvalid && s_bready;

    assign s_awvalid = write_room && (m0_awvalid || m1_awvalid);
    assign s_awaddr = write_pick ? m1_awaddr : m0_awaddr;
    assign s_awlen = write_pick ? m1_awlen : m0_awlen;
    assign m0_awready = write_room && s_awready && !write_pick;
    assign m1_awready = write_room && s_awready && write_pick;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            write_owner <= {LIMIT{1'b0}};
            write_count <= 4'd0;
        end else begin
            case ({write_issue, write_end})
                2'b10: begin
                    write_owner[write_count[2:0]] <= write_pick;
                    write_count <= write_count + 1'b1;
                end
                2'b01: begin
                    write_owner <= write_owner >> 1;
                    write_count <= write_count - 1'b1;
                end
                2'b11: begin
                    write_owner <= write_owner >> 1;
                    write_owner[write_count[2:0] - 1'b1] <= write_pick;
                end
                default: ;
            endcase
        end

    assign s_bready = write_owner[0] ? m1_bready : m0_bready;
    assign m0_bvalid = s_bvalid && !write_owner[0];
    assign m1_bvalid = s_bvalid && write_owner[0];
    assign m0_bresp = s_bresp;
    assign m1_bresp = s_bresp;

    // Write data, in write-address order
    wire data_head = data_owner[0];
    wire data_live = data_count != 4'd0;
    wire data_end = s_wvalid && s_wready && s_wlast;

    assign s_wvalid = data_live && (data_head ? m1_wvalid : m0_wvalid);
    assign s_wdata = data_head ? m1_wdata : m0_wdata;
    assign s_wlast = data_head ? m1_wlast : m0_wlast;
    assign m0_wready = data_live && !data_head && s_wready;
    assign m1_wready = data_live && data_head && s_wready;

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            data_owner <= {LIMIT{1'b0}};
            data_count <= 4'd0;
        end else begin
            case ({write_issue, data_end})
                2'b10: begin
                    data_owner[data_count[2:0]] <= write_pick;
                    data_count <= data_count + 1'b1;
                end
                2'b01: begin
                    data_owner <= data_owner >> 1;
                    data_count <= data_count - 1'b1;
                end
                2'b11: begin
                    data_owner <= data_owner >> 1;
                    data_owner[data_count[2:0] - 1'b1] <= write_pick;
                end
                default: ;
            endcase
        end

endmodule
