// Behavioural I2C register slave: pointer byte, then data bytes, with clock stretching
//
// The first byte written sets the pointer, and reads go on from it. After
// every acknowledge the slave may hold SCL low for stretch_ns. A bench can
// clear the registers, hold SDA low with stuck, and drop a transfer in
// progress with go_idle.
module i2c_slave_model #(
    parameter [6:0] ADDRESS = 7'h2C
) (
    inout        scl,
    inout        sda,
    input [31:0] stretch_ns
);

    reg  sda_low;
    reg  scl_low;
    reg  stuck;

    assign sda = sda_low || stuck ? 1'b0 : 1'bz;
    assign scl = scl_low ? 1'b0 : 1'bz;

    reg [7:0] registers [0:255];
    reg [7:0] pointer;
    reg [7:0] shift;
    reg [3:0] bit_count;
    reg       selected;
    reg       reading;
    reg       first;
    reg       in_ack;
    reg       master_ack;
    integer   starts;
    integer   stops;
    integer   writes;
    integer   stretches;
    integer   addressed;
    integer   i;

    initial begin
        sda_low = 1'b0;
        scl_low = 1'b0;
        stuck = 1'b0;
        pointer = 8'd0;
        shift = 8'd0;
        bit_count = 4'd0;
        selected = 1'b0;
        reading = 1'b0;
        first = 1'b0;
        in_ack = 1'b0;
        master_ack = 1'b0;
        starts = 0;
        stops = 0;
        writes = 0;
        stretches = 0;
        addressed = 0;
        for (i = 0; i < 256; i = i + 1)
            registers[i] = i[7:0] ^ 8'h5A;
    end

    // START and STOP; the address is received as an ordinary byte
    reg address_phase;

    initial address_phase = 1'b0;

    always @(negedge sda)
        if (scl === 1'b1 && !stuck) begin
            starts = starts + 1;
            bit_count = 4'd0;
            shift = 8'd0;
            selected = 1'b1;
            reading = 1'b0;
            in_ack = 1'b0;
            first = 1'b1;
            address_phase = 1'b1;
            sda_low = 1'b0;
        end

    always @(posedge sda)
        if (scl === 1'b1) begin
            stops = stops + 1;
            selected = 1'b0;
            address_phase = 1'b0;
            sda_low = 1'b0;
        end

    // Sample on the rising edge
    always @(posedge scl)
        if (selected) begin
            if (in_ack) begin
                if (reading)
                    master_ack = sda === 1'b0;
            end else if (!reading) begin
                shift = {shift[6:0], sda === 1'b1};
                bit_count = bit_count + 1'b1;
            end else
                bit_count = bit_count + 1'b1;
        end

    // Drive on the falling edge
    always @(negedge scl)
        if (selected) begin
            #50;
            if (in_ack) begin
                in_ack = 1'b0;
                sda_low = 1'b0;
                bit_count = 4'd0;
                if (reading && !master_ack)
                    selected = 1'b0;
                else if (reading) begin
                    shift = registers[pointer];
                    pointer = pointer + 1'b1;
                    sda_low = !shift[7];
                end
                if (selected && stretch_ns != 0) begin
                    stretches = stretches + 1;
                    scl_low = 1'b1;
                    #(stretch_ns) scl_low = 1'b0;
                end
            end else if (bit_count == 4'd8) begin
                if (address_phase) begin
                    address_phase = 1'b0;
                    if (shift[7:1] != ADDRESS)
                        selected = 1'b0;
                    else begin
                        addressed = addressed + 1;
                        reading = shift[0];
                        first = !shift[0];
                        in_ack = 1'b1;
                        sda_low = 1'b1;
                        master_ack = 1'b1;
                    end
                end else if (!reading) begin
                    if (first)
                        pointer = shift;
                    else begin
                        registers[pointer] = shift;
                        pointer = pointer + 1'b1;
                        writes = writes + 1;
                    end
                    first = 1'b0;
                    in_ack = 1'b1;
                    sda_low = 1'b1;
                end else begin
                    // Byte sent, the master acknowledges next
                    in_ack = 1'b1;
                    sda_low = 1'b0;
                end
            end else if (reading)
                sda_low = !shift[7 - bit_count];
        end

    // Bench controls
    task zero_registers;
        for (i = 0; i < 256; i = i + 1)
            registers[i] = 8'd0;
    endtask

    task go_idle;
        begin
            selected = 1'b0;
            reading = 1'b0;
            in_ack = 1'b0;
            address_phase = 1'b0;
            bit_count = 4'd0;
            sda_low = 1'b0;
        end
    endtask

endmodule
