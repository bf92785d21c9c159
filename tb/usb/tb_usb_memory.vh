// Memory model behind the mux and the subsystem stand-in on master 0

    // Storage: coarse slots, track-patch scratch and list ring of each camera
    reg [63:0] memory [0:131071];

    function integer word_index;
        input [31:0] address;
        reg   [21:0] offset;
        integer      region;
        integer      base;
        begin
            offset = address[21:0];
            region = -1;
            base = 0;
            if (offset < 22'h010000) begin region = 0; base = 22'h000000; end
            else if (offset >= 22'h080000 && offset < 22'h090000) begin region = 1; base = 22'h080000; end
            else if (offset >= 22'h300000 && offset < 22'h320000) begin region = 2; base = 22'h300000; end
            else if (offset >= 22'h100000 && offset < 22'h110000) begin region = 3; base = 22'h100000; end
            if (region < 0 || address[31:23] != 0 || address[2:0] != 0) begin
                $display("ERROR memory: address %h outside the model", address);
                errors = errors + 1;
                word_index = 0;
            end else
                word_index = {address[22], region[1:0], 14'd0} + ((offset - base) >> 3);
        end
    endfunction

    // Read channel: bursts queue, random latency and gaps
    reg [31:0] read_address [0:63];
    reg [7:0]  read_length [0:63];
    integer    read_head = 0;
    integer    read_tail = 0;
    integer    read_beat = 0;
    integer    read_delay = 0;
    integer    reads_outstanding = 0;
    integer    seed = 7;
    reg        read_error_next = 1'b0;
    reg        read_error [0:63];


    always @(posedge clk or negedge rst_core_n)
        if (!rst_core_n) begin
            s_arready <= 1'b0;
            s_rvalid <= 1'b0;
            s_rlast <= 1'b0;
            read_head = 0;
            read_tail = 0;
            read_beat = 0;
            reads_outstanding = 0;
        end else begin
            if (s_arvalid && s_arready) begin
                if (s_arlen > 31 || (s_araddr[9:0] + (s_arlen + 1) * 8) > 1024) begin
                    $display("ERROR memory: read burst %h len %0d too long or crosses 1 KB", s_araddr, s_arlen);
                    errors = errors + 1;
                end
                read_address[read_tail % 64] = s_araddr;
                read_length[read_tail % 64] = s_arlen;
                read_error[read_tail % 64] = read_error_next && s_araddr[21:20] == 2'b11 &&
                                             s_araddr[14:0] != 0;
                if (read_error_next && s_araddr[21:20] == 2'b11 && s_araddr[14:0] != 0)
                    read_error_next = 1'b0;
                read_tail = read_tail + 1;
                reads_outstanding = reads_outstanding + 1;
                if (reads_outstanding > 8) begin
                    $display("ERROR memory: more than 8 reads outstanding");
                    errors = errors + 1;
                end
            end
            s_arready <= ($random(seed) & 3) != 0;

            if (s_rvalid && !s_rready) begin
                $display("ERROR memory: rready low");
                errors = errors + 1;
            end
            s_rvalid <= 1'b0;
            s_rlast <= 1'b0;
            if (read_head != read_tail) begin
                if (read_delay > 0)
                    read_delay = read_delay - 1;
                else if (($random(seed) & 7) != 0) begin
                    s_rvalid <= 1'b1;
                    s_rerr <= read_error[read_head % 64];
                    s_rdata <= memory[word_index(read_address[read_head % 64] + read_beat * 8)];
                    if (read_beat == read_length[read_head % 64]) begin
                        s_rlast <= 1'b1;
                        read_beat = 0;
                        read_head = read_head + 1;
                        reads_outstanding = reads_outstanding - 1;
                        read_delay = 8 + ($random(seed) & 15);
                    end else
                        read_beat = read_beat + 1;
                end
            end
        end

    // Write channel
    reg [31:0] write_address [0:63];
    integer    write_head = 0;
    integer    write_tail = 0;
    integer    write_beat = 0;
    integer    writes_outstanding = 0;

    always @(posedge clk or negedge rst_core_n)
        if (!rst_core_n) begin
            s_awready <= 1'b0;
            s_wready <= 1'b0;
            s_bvalid <= 1'b0;
            write_head = 0;
            write_tail = 0;
            write_beat = 0;
            writes_outstanding = 0;
        end else begin
            if (s_awvalid && s_awready) begin
                write_address[write_tail % 64] = s_awaddr;
                write_tail = write_tail + 1;
                writes_outstanding = writes_outstanding + 1;
                if (writes_outstanding > 8) begin
                    $display("ERROR memory: more than 8 writes outstanding");
                    errors = errors + 1;
                end
            end
            if (s_wvalid && s_wready) begin
                if (write_head == write_tail) begin
                    $display("ERROR memory: write data before its address");
                    errors = errors + 1;
                end else begin
                    memory[word_index(write_address[write_head % 64] + write_beat * 8)] = s_wdata;
                    write_beat = write_beat + 1;
                    if (s_wlast) begin
                        write_beat = 0;
                        write_head = write_head + 1;
                    end
                end
            end
            s_awready <= ($random(seed) & 3) != 0;
            s_wready <= ($random(seed) & 3) != 0;
            s_bvalid <= 1'b0;
            if (s_bvalid && !s_bready) begin
                $display("ERROR memory: bready low");
                errors = errors + 1;
            end
            if (s_wvalid && s_wready && s_wlast) begin
                s_bvalid <= 1'b1;
                writes_outstanding = writes_outstanding - 1;
            end
        end

    // Subsystem stand-in: write a burst, read it back, compare, repeat.
    // Its handshake waits and its progress show that the bridge never holds
    // the tracking side.
    reg         m0_aw_q = 1'b0;
    reg         m0_w_q = 1'b0;
    reg         m0_ar_q = 1'b0;
    reg  [31:0] m0_addr_q = 32'h100000;
    reg  [4:0]  m0_beat = 5'd0;
    reg  [63:0] m0_tag = 64'd1;
    reg  [2:0]  m0_state = 3'd0;
    integer     m0_wait = 0;
    integer     m0_wait_max = 0;
    integer     m0_done = 0;
    reg         m0_run = 1'b0;

    assign m0_awvalid = m0_aw_q;
    assign m0_awaddr = m0_addr_q;
    assign m0_awlen = 8'd7;
    assign m0_wvalid = m0_w_q;
    assign m0_wdata = m0_tag + m0_beat;
    assign m0_wlast = m0_beat == 5'd7;
    assign m0_arvalid = m0_ar_q;
    assign m0_araddr = m0_addr_q;
    assign m0_arlen = 8'd7;

    always @(posedge clk or negedge rst_core_n)
        if (!rst_core_n) begin
            m0_aw_q <= 1'b0;
            m0_w_q <= 1'b0;
            m0_ar_q <= 1'b0;
            m0_state <= 3'd0;
            m0_beat <= 5'd0;
            m0_wait = 0;
        end else begin
            if ((m0_aw_q && !m0_awready) || (m0_ar_q && !m0_arready) || (m0_w_q && !m0_wready)) begin
                m0_wait = m0_wait + 1;
                if (m0_wait > m0_wait_max)
                    m0_wait_max = m0_wait;
            end else
                m0_wait = 0;
            case (m0_state)
                3'd0: if (m0_run) begin
                    m0_addr_q <= 32'h100000 + {$random(seed)} % 32'h8000 / 64 * 64;
                    m0_tag <= {$random(seed), $random(seed)};
                    m0_aw_q <= 1'b1;
                    m0_state <= 3'd1;
                end
                3'd1: if (m0_awready) begin
                    m0_aw_q <= 1'b0;
                    m0_w_q <= 1'b1;
                    m0_beat <= 5'd0;
                    m0_state <= 3'd2;
                end
                3'd2: if (m0_wready) begin
                    if (m0_wlast) begin
                        m0_w_q <= 1'b0;
                        m0_state <= 3'd3;
                    end else
                        m0_beat <= m0_beat + 1'b1;
                end
                3'd3: if (m0_bvalid) begin
                    m0_ar_q <= 1'b1;
                    m0_beat <= 5'd0;
                    m0_state <= 3'd4;
                end
                3'd4: if (m0_arready) begin
                    m0_ar_q <= 1'b0;
                    m0_state <= 3'd5;
                end
                3'd5: if (m0_rvalid) begin
                    if (m0_rdata !== m0_tag + m0_beat) begin
                        $display("ERROR memory: master 0 read %h, wrote %h", m0_rdata, m0_tag + m0_beat);
                        errors = errors + 1;
                    end
                    m0_beat <= m0_beat + 1'b1;
                    if (m0_rlast) begin
                        m0_done = m0_done + 1;
                        m0_state <= 3'd0;
                    end
                end
                default: m0_state <= 3'd0;
            endcase
        end

    // The up FIFO, seen from outside its pointers, never holds more than it can
    always @(posedge clk)
        if (dut.bridge.up_fifo.wr_ptr - dut.bridge.up_fifo.rd_ptr > 11'd1024 &&
            dut.bridge.up_fifo.wr_rst_n && dut.bridge.up_fifo.rd_rst_n) begin
            $display("ERROR bridge: up FIFO overrun, %0d words", 11'(dut.bridge.up_fifo.wr_ptr - dut.bridge.up_fifo.rd_ptr));
            errors = errors + 1;
        end

    always @(posedge clk)
        if (rd_rvalid && m0_rvalid) begin
            $display("ERROR memory: one beat routed to both masters");
            errors = errors + 1;
        end
