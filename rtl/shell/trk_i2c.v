// I2C master for one camera link, up to four bytes written then four read
//
// Every bit takes four quarters of the SCL period: SCL is pulled low, SDA is
// set, SCL is released, and SDA is sampled once SCL is seen high, so a slave
// that stretches the clock simply holds the third quarter. Any NACK ends the
// transfer with a STOP. SCL held low for 2^20 cycles (21 ms) ends it with a
// NACK, so the command decoder never hangs on a dead bus.
//
// A START or repeated START pulls SDA low only where SDA is seen high with
// SCL high. A device that still holds SDA low, such as a slave cut in the
// middle of a read by a reset of this side, is clocked free instead: every
// symbol whose START is withheld is one SCL pulse, and once SDA is seen high
// the master makes its START, a STOP and a fresh START before the address.
// SDA still low after the ninth pulse ends the command with a NACK, so the
// command never reports a transfer that the slave did not take (I2C-bus
// specification and user manual, section "Bus clear").
module trk_i2c #(
    // quarter periods in clk cycles at 50 MHz: 100 kHz and about 400 kHz
    parameter SLOW_QUARTER = 240,
    parameter FAST_QUARTER = 35
) (
    input             clk,
    input             rst_n,

    input             start,
    input             fast,
    input      [6:0]  device,
    input      [2:0]  write_count,
    input      [31:0] write_bytes,
    input      [2:0]  read_count,
    output            busy,
    output reg        done,
    output reg        nack,
    output reg [31:0] read_bytes,

    output            scl_low,
    output            sda_low,
    input             scl_in,
    input             sda_in
);

    wire scl_seen;
    wire sda_seen;

    gen_sync #(.WIDTH(2), .STAGES(2)) pin_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({scl_in, sda_in}),
        .q     ({scl_seen, sda_seen})
    );

    localparam [2:0] P_IDLE   = 3'd0,
                     P_START  = 3'd1,
                     P_WRITE  = 3'd2,
                     P_RSTART = 3'd3,
                     P_READ   = 3'd4,
                     P_STOP   = 3'd5;

    reg [2:0]  phase;
    reg [1:0]  quarter;
    reg [7:0]  tick;
    reg [3:0]  bit_count;
    reg [2:0]  bytes_left;
    reg [2:0]  reads_left;
    reg [7:0]  shift;
    reg        addressed;
    reg        read_dir;
    reg [1:0]  read_index;
    reg        fast_q;
    reg [6:0]  device_q;
    reg [31:0] write_q;
    reg        scl_low_q;
    reg        sda_low_q;
    reg [19:0] held;
    reg [3:0]  clears;
    reg        blocked;
    reg        cleared;
    reg        restart;
    reg        restart_rs;

    wire [7:0] quarter_len = fast_q ? FAST_QUARTER[7:0] : SLOW_QUARTER[7:0];
    wire       stretched = quarter == 2'd2 && !scl_seen;
    wire       step = phase != P_IDLE && tick == quarter_len - 1'b1 && !stretched;
    wire       ack_bit = bit_count == 4'd8;
    wire       last_read = reads_left == 3'd1;

    // Last quarter of a command: SCL stays released, so the idle bus is free
    wire       finishing = quarter == 2'd3 &&
                           ((phase == P_STOP && !restart) ||
                            ((phase == P_START || phase == P_RSTART) && blocked && clears == 4'd8));

    // Value driven on SDA in the second quarter of a bit
    reg sda_bit;

    always @(*)
        case (phase)
            P_WRITE: sda_bit = ack_bit ? 1'b1 : shift[7];
            P_READ:  sda_bit = ack_bit ? last_read : 1'b1;
            default: sda_bit = 1'b1;
        endcase

    always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            phase <= P_IDLE;
            quarter <= 2'd0;
            tick <= 8'd0;
            bit_count <= 4'd0;
            bytes_left <= 3'd0;
            reads_left <= 3'd0;
            shift <= 8'd0;
            addressed <= 1'b0;
            read_dir <= 1'b0;
            read_index <= 2'd0;
            fast_q <= 1'b0;
            device_q <= 7'd0;
            write_q <= 32'd0;
            scl_low_q <= 1'b0;
            sda_low_q <= 1'b0;
            held <= 20'd0;
            clears <= 4'd0;
            blocked <= 1'b0;
            cleared <= 1'b0;
            restart <= 1'b0;
            restart_rs <= 1'b0;
            done <= 1'b0;
            nack <= 1'b0;
            read_bytes <= 32'd0;
        end else begin
            done <= 1'b0;

            if (phase == P_IDLE) begin
                if (start) begin
                    fast_q <= fast;
                    device_q <= device;
                    write_q <= write_bytes;
                    bytes_left <= write_count;
                    reads_left <= read_count;
                    read_bytes <= 32'd0;
                    nack <= 1'b0;
                    addressed <= 1'b0;
                    read_index <= 2'd0;
                    quarter <= 2'd0;
                    tick <= 8'd0;
                    clears <= 4'd0;
                    cleared <= 1'b0;
                    restart <= 1'b0;
                    scl_low_q <= 1'b1;
                    phase <= P_START;
                end
            end else if (stretched && held == 20'hFFFFF) begin
                scl_low_q <= 1'b0;
                sda_low_q <= 1'b0;
                nack <= 1'b1;
                done <= 1'b1;
                phase <= P_IDLE;
            end else if (!step) begin
                if (!stretched)
                    tick <= tick + 1'b1;
                held <= stretched ? held + 1'b1 : 20'd0;
            end else begin
                held <= 20'd0;
                tick <= 8'd0;
                quarter <= quarter + 1'b1;

                // Quarter actions
                case (quarter + 1'b1)
                    2'd0: scl_low_q <= !finishing;
                    2'd1: sda_low_q <= (phase == P_START || phase == P_RSTART) ? 1'b0 :
                                       (phase == P_STOP) ? 1'b1 : !sda_bit;
                    2'd2: scl_low_q <= 1'b0;
                    2'd3: sda_low_q <= (phase == P_START || phase == P_RSTART) ? sda_seen :
                                       (phase == P_STOP) ? 1'b0 : sda_low_q;
                endcase

                // A START only on a free bus: SDA seen high while SCL is high
                if (quarter == 2'd2)
                    blocked <= !sda_seen;

                // Bit and byte sequencing at the end of a bit
                if (quarter == 2'd3)
                    case (phase)
                        P_START, P_RSTART:
                            if (blocked) begin
                                // SDA held low: this symbol was one clearing pulse
                                if (clears == 4'd8) begin
                                    nack <= 1'b1;
                                    done <= 1'b1;
                                    phase <= P_IDLE;
                                end else
                                    clears <= clears + 1'b1;
                            end else if (clears != 4'd0 && !cleared) begin
                                // Freed after clearing: this START, a STOP, then a fresh START
                                restart <= 1'b1;
                                restart_rs <= phase == P_RSTART;
                                phase <= P_STOP;
                            end else begin
                                bit_count <= 4'd0;
                                addressed <= 1'b0;
                                phase <= P_WRITE;
                                if (phase == P_START && (bytes_left != 3'd0 || reads_left == 3'd0)) begin
                                    shift <= {device_q, 1'b0};
                                    read_dir <= 1'b0;
                                end else begin
                                    shift <= {device_q, 1'b1};
                                    read_dir <= 1'b1;
                                end
                            end
                        P_WRITE:
                            if (!ack_bit) begin
                                bit_count <= bit_count + 1'b1;
                                shift <= {shift[6:0], 1'b0};
                            end else begin
                                bit_count <= 4'd0;
                                addressed <= 1'b1;
                                if (sda_seen) begin
                                    nack <= 1'b1;
                                    phase <= P_STOP;
                                end else if (!addressed && read_dir)
                                    phase <= P_READ;
                                else if (addressed ? bytes_left != 3'd1 : bytes_left != 3'd0) begin
                                    if (addressed)
                                        bytes_left <= bytes_left - 1'b1;
                                    shift <= write_q[7:0];
                                    write_q <= {8'd0, write_q[31:8]};
                                end else begin
                                    bytes_left <= 3'd0;
                                    phase <= reads_left != 3'd0 ? P_RSTART : P_STOP;
                                end
                            end
                        P_READ:
                            if (!ack_bit) begin
                                bit_count <= bit_count + 1'b1;
                                shift <= {shift[6:0], sda_seen};
                            end else begin
                                bit_count <= 4'd0;
                                read_index <= read_index + 1'b1;
                                reads_left <= reads_left - 1'b1;
                                case (read_index)
                                    2'd0: read_bytes[7:0] <= shift;
                                    2'd1: read_bytes[15:8] <= shift;
                                    2'd2: read_bytes[23:16] <= shift;
                                    default: read_bytes[31:24] <= shift;
                                endcase
                                if (last_read)
                                    phase <= P_STOP;
                            end
                        P_STOP:
                            if (restart) begin
                                restart <= 1'b0;
                                cleared <= 1'b1;
                                phase <= restart_rs ? P_RSTART : P_START;
                            end else begin
                                phase <= P_IDLE;
                                done <= 1'b1;
                            end
                        default: phase <= P_IDLE;
                    endcase
            end
        end

    assign busy = phase != P_IDLE;
    assign scl_low = scl_low_q;
    assign sda_low = sda_low_q;

endmodule
