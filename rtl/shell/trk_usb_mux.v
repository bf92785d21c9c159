// Upstream packet mux: lists first, then responses and trace, then preview
//
// Every packet goes out as a sync word, a type and packet number word and a
// length word, followed by its body from one source. The first packet after
// the link comes up is a link packet with a fixed body, which is where the
// host picks up the stream again after any reset.
module trk_usb_mux (
    input             clk,
    input             rst_n,
    input             link_up,

    // reader packets (lists and preview)
    input             reader_valid,
    input      [15:0] reader_data,
    input             reader_last,
    input      [3:0]  reader_type,
    input      [15:0] reader_length,
    output            reader_ready,

    // command responses and trace read-out
    input             cmd_valid,
    input      [15:0] cmd_data,
    input             cmd_last,
    input      [3:0]  cmd_type,
    input      [15:0] cmd_length,
    output            cmd_ready,

    output            up_valid,
    output     [15:0] up_data,
    input             up_ready
);

    localparam [3:0]  TYPE_LIST = 4'd2;
    localparam [3:0]  TYPE_LINK = 4'd6;
    localparam [15:0] SYNC = 16'hA55A;
    localparam [15:0] LINK_MARK0 = 16'h1F2E;
    localparam [15:0] LINK_MARK1 = 16'h3D4C;

    localparam [1:0] M_IDLE = 2'd0,
                     M_HEAD = 2'd1,
                     M_BODY = 2'd2;

    reg  [1:0]  state;
    reg  [1:0]  head_word;
    reg         from_cmd;
    reg         from_link;
    reg         link_word;
    reg         announce;
    reg         drop;
    reg  [7:0]  packet_number;
    reg  [3:0]  type_q;
    reg  [15:0] length_q;

    wire source_valid = from_link || (from_cmd ? cmd_valid : reader_valid);
    wire source_last = from_link ? link_word : from_cmd ? cmd_last : reader_last;
    wire [15:0] source_data = from_link ? (link_word ? LINK_MARK1 : LINK_MARK0) :
                              from_cmd ? cmd_data : reader_data;
    wire dropping = drop || !link_up;

    assign up_valid = !dropping && (state == M_HEAD || (state == M_BODY && source_valid));
    assign up_data = state == M_BODY ? source_data :
                     head_word == 2'd0 ? SYNC :
                     head_word == 2'd1 ? {type_q, 4'd0, packet_number} : length_q;

    wire body_take = state == M_BODY && source_valid && (dropping || up_ready);
    assign reader_ready = body_take && !from_cmd && !from_link;
    assign cmd_ready = body_take && from_cmd && !from_link;

    // A packet that loses the link at any point is dropped to its end, so
    // the host never sees a body without its header.
    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state <= M_IDLE;
            head_word <= 2'd0;
            from_cmd <= 1'b0;
            from_link <= 1'b0;
            link_word <= 1'b0;
            announce <= 1'b1;
            drop <= 1'b0;
            packet_number <= 8'd0;
            type_q <= 4'd0;
            length_q <= 16'd0;
        end else begin
            if (state != M_IDLE && !link_up)
                drop <= 1'b1;
            if (!link_up)
                announce <= 1'b1;

            case (state)
                M_IDLE: begin
                    head_word <= 2'd0;
                    drop <= !link_up;
                    from_link <= 1'b0;
                    link_word <= 1'b0;
                    if (announce && link_up) begin
                        announce <= 1'b0;
                        from_link <= 1'b1;
                        type_q <= TYPE_LINK;
                        length_q <= 16'd2;
                        state <= M_HEAD;
                    end else if (reader_valid && reader_type == TYPE_LIST) begin
                        from_cmd <= 1'b0;
                        type_q <= reader_type;
                        length_q <= reader_length;
                        state <= M_HEAD;
                    end else if (cmd_valid) begin
                        from_cmd <= 1'b1;
                        type_q <= cmd_type;
                        length_q <= cmd_length;
                        state <= M_HEAD;
                    end else if (reader_valid) begin
                        from_cmd <= 1'b0;
                        type_q <= reader_type;
                        length_q <= reader_length;
                        state <= M_HEAD;
                    end
                end

                M_HEAD:
                    if (dropping || up_ready) begin
                        head_word <= head_word + 1'b1;
                        if (head_word == 2'd2)
                            state <= M_BODY;
                    end

                M_BODY:
                    if (body_take && from_link && !link_word)
                        link_word <= 1'b1;
                    else if (body_take && source_last) begin
                        packet_number <= packet_number + 1'b1;
                        state <= M_IDLE;
                    end

                default:
                    state <= M_IDLE;
            endcase
        end

endmodule
