// Register block testbench: map, access types, W1C, pslverr, pclk_en, events
`timescale 1ns / 1ps
module tb_regs;

    reg clk = 1'b0;
    reg arst_n = 1'b1;

    always #10 clk = ~clk;

    wire rst_n;

    gen_rst_sync reset_sync (
        .clk    (clk),
        .arst_n (arst_n),
        .rst_n  (rst_n)
    );

    reg         psel = 1'b0, penable = 1'b0, pwrite = 1'b0;
    reg  [11:0] paddr = 12'd0;
    reg  [31:0] pwdata = 32'd0;
    wire [31:0] prdata;
    wire        pready, pslverr, pclk_en, irq;

    reg  [1:0]  list_event = 2'b00;
    reg  [31:0] list_event_frame = 32'd0;
    reg  [3:0]  list_event_slot = 4'd0;
    reg  [23:0] list_event_count = 24'd0;
    reg  [7:0]  list_event_flags = 8'd0;
    reg         mem_err = 1'b0;
    reg         evt_ready = 1'b0;

    wire [1:0]  cam_enable, list_lock, list_ack;
    wire [2:0]  list_command;
    wire [15:0] texture_min, evt_frame;
    wire [4:0]  unique_ratio;
    wire [30:0] harris_min;
    wire [11:0] path_cost_max;
    wire [3:0]  probe_sel, evt_flags;
    wire        evt_valid, evt_camera;
    wire [1:0]  evt_slot;
    wire [11:0] evt_count;

    // Status inputs, distinct per field and camera
    wire [63:0] frame_count = {32'h1111_0001, 32'h0111_0000};
    wire [23:0] active_tracks = {12'd1126, 12'd1023};
    wire [63:0] overloads = {32'h2222_0002, 32'h0222_0000};
    wire [63:0] overwrites = {32'h3333_0003, 32'h0333_0000};
    wire [63:0] losses = {32'h4444_0004, 32'h0444_0000};
    wire [63:0] overruns = {32'h6666_0006, 32'h0666_0000};
    wire [31:0] list_state = {16'h5a9c, 16'h12e4};
    wire [35:0] last_list = {16'hbeef, 2'd2, 16'h1234, 2'd1};

    trk_regs #(.MAX_TRACKS(1024), .ADMIT_LIMIT(15)) dut (
        .clk(clk), .rst_n(rst_n), .pclk_en(pclk_en),
        .apb_psel(psel), .apb_penable(penable), .apb_pwrite(pwrite),
        .apb_paddr(paddr), .apb_pwdata(pwdata), .apb_prdata(prdata),
        .apb_pready(pready), .apb_pslverr(pslverr), .irq(irq),
        .cam_enable(cam_enable), .texture_min(texture_min), .unique_ratio(unique_ratio),
        .harris_min(harris_min), .path_cost_max(path_cost_max), .probe_sel(probe_sel),
        .frame_count(frame_count), .active_tracks(active_tracks), .overloads(overloads),
        .overwrites(overwrites), .losses(losses), .overruns(overruns), .list_state(list_state),
        .last_list(last_list), .list_lock(list_lock), .list_ack(list_ack),
        .list_command(list_command), .mem_err(mem_err),
        .list_event(list_event), .list_event_frame(list_event_frame),
        .list_event_slot(list_event_slot), .list_event_count(list_event_count),
        .list_event_flags(list_event_flags),
        .evt_valid(evt_valid), .evt_ready(evt_ready), .evt_camera(evt_camera),
        .evt_frame(evt_frame), .evt_slot(evt_slot), .evt_count(evt_count),
        .evt_flags(evt_flags)
    );

    integer errors = 0;
    integer checks = 0;

    task fail;
        input [8*80-1:0] what;
        begin
            $display("ERROR at %0t: %0s", $time, what);
            errors = errors + 1;
        end
    endtask

    task expect32;
        input [8*40-1:0] what;
        input [31:0] got;
        input [31:0] want;
        begin
            checks = checks + 1;
            if (got !== want) begin
                $display("ERROR at %0t: %0s read %h, expected %h", $time, what, got, want);
                errors = errors + 1;
            end
        end
    endtask

    // APB master on the pclk_en phase
    // Inputs are sampled just before each rising edge and the master's
    // outputs change just after the edges where pclk_en is high.
    reg        sampled_enable, sampled_ready, sampled_error;
    reg [31:0] sampled_data;

    task pclk_edge;
        begin
            sampled_enable = 1'b0;
            while (!sampled_enable) begin
                @(negedge clk);
                sampled_enable = pclk_en;
                sampled_ready = pready;
                sampled_error = pslverr;
                sampled_data = prdata;
                @(posedge clk);
            end
            #1;
        end
    endtask

    reg [31:0] read_data;
    reg        read_error;

    task apb;
        input        is_write;
        input [11:0] address;
        input [31:0] data;
        begin
            psel = 1'b1;
            penable = 1'b0;
            pwrite = is_write;
            paddr = address;
            pwdata = data;
            pclk_edge;
            penable = 1'b1;
            pclk_edge;
            while (!sampled_ready)
                pclk_edge;
            read_data = sampled_data;
            read_error = sampled_error;
            psel = 1'b0;
            penable = 1'b0;
        end
    endtask

    task write_register;
        input [11:0] address;
        input [31:0] data;
        begin
            apb(1'b1, address, data);
            if (read_error)
                fail("pslverr on a mapped write");
        end
    endtask

    task check_register;
        input [8*40-1:0] what;
        input [11:0] address;
        input [31:0] want;
        begin
            apb(1'b0, address, 32'd0);
            expect32(what, read_data, want);
            if (read_error)
                fail("pslverr on a mapped read");
        end
    endtask

    task check_unmapped;
        input [11:0] address;
        begin
            apb(1'b0, address, 32'd0);
            checks = checks + 1;
            if (!read_error || read_data !== 32'd0) begin
                $display("ERROR unmapped read %h: pslverr %b data %h", address, read_error,
                         read_data);
                errors = errors + 1;
            end
            apb(1'b1, address, 32'hffff_ffff);
            if (!read_error) begin
                $display("ERROR unmapped write %h: no pslverr", address);
                errors = errors + 1;
            end
        end
    endtask

    // Pulse counting for LIST_LOCK and LIST_ACK
    integer lock_pulses [0:1];
    integer ack_pulses [0:1];
    reg [2:0] last_command;

    initial begin
        lock_pulses[0] = 0; lock_pulses[1] = 0;
        ack_pulses[0] = 0; ack_pulses[1] = 0;
    end

    always @(posedge clk) begin
        if (list_lock[0]) lock_pulses[0] = lock_pulses[0] + 1;
        if (list_lock[1]) lock_pulses[1] = lock_pulses[1] + 1;
        if (list_ack[0]) ack_pulses[0] = ack_pulses[0] + 1;
        if (list_ack[1]) ack_pulses[1] = ack_pulses[1] + 1;
        if (list_lock != 2'b00 || list_ack != 2'b00)
            last_command = list_command;
    end

    // Reset state of every output and register
    task check_reset_values;
        begin
            check_register("ID", 12'h000, 32'h54524B01);
            check_register("CTRL", 12'h004, 32'd3);
            check_register("IRQ_STATUS", 12'h008, 32'd0);
            check_register("IRQ_ENABLE", 12'h00C, 32'd0);
            check_register("TEXTURE_MIN", 12'h010, 32'd400);
            check_register("UNIQUE_RATIO", 12'h014, 32'd9);
            check_register("HARRIS_MIN", 12'h018, 32'd20000);
            check_register("CAPACITY", 12'h01C, (32'd15 << 16) | 32'd1024);
            check_register("PROBE_SEL", 12'h020, 32'd0);
            check_register("PATH_COST_MAX", 12'h024, 32'd560);
            check_register("LIST_LOCK 0", 12'h118, 32'd0);
            check_register("LIST_ACK 0", 12'h11C, 32'd0);
            check_register("LIST_LOCK 1", 12'h198, 32'd0);
            check_register("LIST_ACK 1", 12'h19C, 32'd0);
            expect32("cam_enable", {30'd0, cam_enable}, 32'd3);
            expect32("texture_min", {16'd0, texture_min}, 32'd400);
            expect32("unique_ratio", {27'd0, unique_ratio}, 32'd9);
            expect32("harris_min", {1'b0, harris_min}, 32'd20000);
            expect32("probe_sel", {28'd0, probe_sel}, 32'd0);
            expect32("path_cost_max", {20'd0, path_cost_max}, 32'd560);
            expect32("irq", {31'd0, irq}, 32'd0);
            expect32("evt_valid", {31'd0, evt_valid}, 32'd0);
        end
    endtask

    task pulse_event;
        input        camera;
        input [15:0] frame;
        input [1:0]  slot;
        input [11:0] count;
        input [3:0]  flags;
        begin
            @(posedge clk);
            #1;
            list_event[camera] = 1'b1;
            list_event_frame[camera*16 +: 16] = frame;
            list_event_slot[camera*2 +: 2] = slot;
            list_event_count[camera*12 +: 12] = count;
            list_event_flags[camera*4 +: 4] = flags;
            @(posedge clk);
            #1;
            list_event = 2'b00;
        end
    endtask

    // Event receiver
    reg  [33:0] received [0:31];
    reg         received_camera [0:31];
    integer     received_count = 0;
    reg  [34:0] held;
    reg         holding = 1'b0;

    always @(posedge clk) begin
        if (evt_valid && !evt_ready) begin
            if (holding && held !== {evt_camera, evt_flags, evt_count, evt_slot, evt_frame})
                fail("event changed while offered");
            held <= {evt_camera, evt_flags, evt_count, evt_slot, evt_frame};
            holding <= 1'b1;
        end else
            holding <= 1'b0;
        if (evt_valid && evt_ready) begin
            received[received_count] = {evt_flags, evt_count, evt_slot, evt_frame};
            received_camera[received_count] = evt_camera;
            received_count = received_count + 1;
        end
    end

    task expect_event;
        input integer index;
        input         camera;
        input [15:0]  frame;
        begin
            checks = checks + 1;
            if (index >= received_count || received_camera[index] !== camera ||
                received[index][15:0] !== frame ||
                received[index][17:16] !== frame[1:0] ||
                received[index][29:18] !== frame[11:0] + 12'd7 ||
                received[index][33:30] !== frame[3:0]) begin
                $display("ERROR event %0d: expected camera %0d frame %0d", index, camera, frame);
                errors = errors + 1;
            end
        end
    endtask

    integer i, pulses_seen;
    reg [31:0] snapshot [0:40];

    initial begin
        if ($test$plusargs("vcd")) begin
            $dumpfile("tb_regs.vcd");
            $dumpvars(0, tb_regs);
        end

        // Reset, outputs refuse while it lasts
        #1 arst_n = 1'b0;
        repeat (4) @(posedge clk);
        #1;
        if (pready !== 1'b0 || evt_valid !== 1'b0 || irq !== 1'b0)
            fail("pready, evt_valid or irq not low in reset");
        arst_n = 1'b1;
        @(posedge rst_n);
        #1;

        // Access in the first cycle after reset
        apb(1'b0, 12'h000, 32'd0);
        expect32("ID, first access after reset", read_data, 32'h54524B01);
        check_reset_values;

        // pclk_en alternates
        begin : divider
            reg previous;
            @(negedge clk);
            previous = pclk_en;
            for (i = 0; i < 16; i = i + 1) begin
                @(negedge clk);
                if (pclk_en === previous)
                    fail("pclk_en not toggling every cycle");
                previous = pclk_en;
            end
        end

        // Static status registers
        check_register("FRAME_COUNT 0", 12'h100, 32'h0111_0000);
        check_register("FRAME_COUNT 1", 12'h180, 32'h1111_0001);
        check_register("ACTIVE 0", 12'h104, 32'd1023);
        check_register("ACTIVE 1", 12'h184, 32'd1126);
        check_register("OVERLOADS 0", 12'h108, 32'h0222_0000);
        check_register("OVERLOADS 1", 12'h188, 32'h2222_0002);
        check_register("OVERWRITES 0", 12'h10C, 32'h0333_0000);
        check_register("OVERWRITES 1", 12'h18C, 32'h3333_0003);
        check_register("LOSSES 0", 12'h110, 32'h0444_0000);
        check_register("LOSSES 1", 12'h190, 32'h4444_0004);
        check_register("LIST_STATE 0", 12'h114, 32'h12e4);
        check_register("LIST_STATE 1", 12'h194, 32'h5a9c);
        check_register("LAST_LIST 0", 12'h120, 32'h1234_0001);
        check_register("LAST_LIST 1", 12'h1A0, 32'hbeef_0002);
        check_register("OVERRUNS 0", 12'h124, 32'h0666_0000);
        check_register("OVERRUNS 1", 12'h1A4, 32'h6666_0006);

        // Read-write registers keep exactly their bits
        write_register(12'h004, 32'hffff_ffff);
        write_register(12'h00C, 32'hffff_ffff);
        write_register(12'h010, 32'hffff_ffff);
        write_register(12'h014, 32'hffff_ffff);
        write_register(12'h018, 32'hffff_ffff);
        write_register(12'h020, 32'hffff_ffff);
        write_register(12'h024, 32'hffff_ffff);
        check_register("CTRL ones", 12'h004, 32'h3);
        check_register("IRQ_ENABLE ones", 12'h00C, 32'h1f);
        check_register("TEXTURE_MIN ones", 12'h010, 32'hffff);
        check_register("UNIQUE_RATIO ones", 12'h014, 32'h1f);
        check_register("HARRIS_MIN ones", 12'h018, 32'h7fff_ffff);
        check_register("PROBE_SEL ones", 12'h020, 32'hf);
        check_register("PATH_COST_MAX ones", 12'h024, 32'hfff);
        expect32("path_cost_max out", {20'd0, path_cost_max}, 32'hfff);
        expect32("harris_min out", {1'b0, harris_min}, 32'h7fff_ffff);
        write_register(12'h004, 32'h2);
        write_register(12'h010, 32'h1234);
        write_register(12'h014, 32'hd);
        write_register(12'h018, 32'h0765_4321);
        write_register(12'h020, 32'h5);
        write_register(12'h024, 32'h2a7);
        write_register(12'h00C, 32'h0);
        check_register("CTRL", 12'h004, 32'h2);
        check_register("TEXTURE_MIN", 12'h010, 32'h1234);
        check_register("UNIQUE_RATIO", 12'h014, 32'hd);
        check_register("HARRIS_MIN", 12'h018, 32'h0765_4321);
        check_register("PROBE_SEL", 12'h020, 32'h5);
        check_register("PATH_COST_MAX", 12'h024, 32'h2a7);
        expect32("path_cost_max out", {20'd0, path_cost_max}, 32'h2a7);
        expect32("outputs", {cam_enable, texture_min, unique_ratio, probe_sel},
                 {2'd2, 16'h1234, 5'd13, 4'd5});
        expect32("harris_min out", {1'b0, harris_min}, 32'h0765_4321);

        // Read-only registers ignore writes
        write_register(12'h000, 32'h0);
        write_register(12'h01C, 32'h0);
        write_register(12'h100, 32'h0);
        write_register(12'h1A0, 32'h0);
        write_register(12'h124, 32'h0);
        write_register(12'h1A4, 32'h0);
        check_register("ID after write", 12'h000, 32'h54524B01);
        check_register("OVERRUNS 0 after write", 12'h124, 32'h0666_0000);
        check_register("OVERRUNS 1 after write", 12'h1A4, 32'h6666_0006);
        check_register("CAPACITY after write", 12'h01C, (32'd15 << 16) | 32'd1024);

        // LIST_LOCK and LIST_ACK give one pulse per access
        write_register(12'h118, 32'h12);
        write_register(12'h198, 32'h01);
        write_register(12'h19C, 32'h3);
        write_register(12'h11C, 32'h2);
        repeat (2) @(posedge clk);
        checks = checks + 1;
        if (lock_pulses[0] != 1 || lock_pulses[1] != 1 || ack_pulses[0] != 1 ||
            ack_pulses[1] != 1 || last_command !== 3'b010)
            fail("LIST_LOCK or LIST_ACK pulses wrong");
        check_register("LIST_LOCK 0 readback", 12'h118, 32'h12);
        check_register("LIST_LOCK 1 readback", 12'h198, 32'h01);
        check_register("LIST_ACK 0 readback", 12'h11C, 32'h0);

        // An access phase held over an edge without pclk_en acts once, and a
        // request seen only at an edge without pclk_en does nothing.
        pulses_seen = ack_pulses[0];
        @(negedge clk);
        while (pclk_en) @(negedge clk);
        psel = 1'b1; penable = 1'b1; pwrite = 1'b1; paddr = 12'h11C; pwdata = 32'h1;
        @(negedge clk);
        psel = 1'b0; penable = 1'b0;
        repeat (4) @(negedge clk);
        checks = checks + 1;
        if (ack_pulses[0] != pulses_seen)
            fail("access acted on an edge without pclk_en");
        @(negedge clk);
        while (!pclk_en) @(negedge clk);
        @(negedge clk);
        psel = 1'b1; penable = 1'b1; pwrite = 1'b1; paddr = 12'h11C; pwdata = 32'h1;
        repeat (3) @(negedge clk);
        psel = 1'b0; penable = 1'b0;
        repeat (4) @(negedge clk);
        checks = checks + 1;
        if (ack_pulses[0] != pulses_seen + 1)
            fail("access held over two clk cycles did not act exactly once");

        // Unmapped addresses
        for (i = 0; i < 41; i = i + 1)
            snapshot[i] = 32'd0;
        check_unmapped(12'h028);
        check_unmapped(12'h07C);
        check_unmapped(12'h080);
        check_unmapped(12'h0FC);
        check_unmapped(12'h128);
        check_unmapped(12'h17C);
        check_unmapped(12'h1A8);
        check_unmapped(12'h200);
        check_unmapped(12'h904);
        check_unmapped(12'hFFC);
        check_unmapped(12'h006);
        check_unmapped(12'h119);
        check_register("CTRL after unmapped", 12'h004, 32'h2);
        check_register("TEXTURE_MIN after unmapped", 12'h010, 32'h1234);
        check_register("HARRIS_MIN after unmapped", 12'h018, 32'h0765_4321);
        check_register("PROBE_SEL after unmapped", 12'h020, 32'h5);
        check_register("PATH_COST_MAX after unmapped", 12'h024, 32'h2a7);
        check_register("IRQ_ENABLE after unmapped", 12'h00C, 32'h0);

        // IRQ_STATUS sources, W1C and irq
        pulse_event(1'b0, 16'd1, 2'd1, 12'd8, 4'b0000);
        pulse_event(1'b1, 16'd2, 2'd2, 12'd9, 4'b0001);
        @(posedge clk);
        mem_err = 1'b1;
        @(posedge clk);
        #1 mem_err = 1'b0;
        repeat (2) @(posedge clk);
        check_register("IRQ_STATUS sources", 12'h008, 32'h1b);
        expect32("irq disabled", {31'd0, irq}, 32'd0);
        write_register(12'h00C, 32'h10);
        repeat (2) @(posedge clk);
        expect32("irq memory error", {31'd0, irq}, 32'd1);
        write_register(12'h008, 32'h10);
        repeat (2) @(posedge clk);
        expect32("irq after clear", {31'd0, irq}, 32'd0);
        check_register("IRQ_STATUS after W1C", 12'h008, 32'h0b);
        pulse_event(1'b0, 16'd3, 2'd3, 12'd10, 4'b0100);
        check_register("IRQ_STATUS overwrite error", 12'h008, 32'h0f);
        write_register(12'h008, 32'h05);
        check_register("IRQ_STATUS partial clear", 12'h008, 32'h0a);

        // A set in the cycle of the clearing write wins
        psel = 1'b1; penable = 1'b0; pwrite = 1'b1; paddr = 12'h008; pwdata = 32'h1f;
        pclk_edge;
        penable = 1'b1;
        @(negedge clk);
        while (!pclk_en) @(negedge clk);
        list_event[0] = 1'b1;
        list_event_flags[3:0] = 4'b0000;
        @(posedge clk);
        #1;
        list_event[0] = 1'b0;
        psel = 1'b0; penable = 1'b0;
        check_register("IRQ_STATUS set beats clear", 12'h008, 32'h01);
        write_register(12'h008, 32'h1f);
        check_register("IRQ_STATUS cleared", 12'h008, 32'h00);

        // Events: four deep per camera with the oldest dropped, merged in turn
        evt_ready = 1'b1;
        repeat (12) @(posedge clk);
        #1 evt_ready = 1'b0;
        received_count = 0;
        for (i = 0; i < 6; i = i + 1)
            pulse_event(1'b0, 16'd100 + i, i[1:0] + 2'd0, 12'd107 + i, i[3:0] + 4'd4);
        pulse_event(1'b1, 16'd200, 2'd0, 12'd207, 4'd8);
        pulse_event(1'b1, 16'd201, 2'd1, 12'd208, 4'd9);
        repeat (5) @(posedge clk);
        #1 evt_ready = 1'b1;
        repeat (12) @(posedge clk);
        #1 evt_ready = 1'b0;
        checks = checks + 1;
        if (received_count != 7)
            fail("event count after the queues filled");
        expect_event(0, 1'b0, 16'd100);
        expect_event(1, 1'b1, 16'd200);
        expect_event(2, 1'b0, 16'd102);
        expect_event(3, 1'b1, 16'd201);
        expect_event(4, 1'b0, 16'd103);
        expect_event(5, 1'b0, 16'd104);
        expect_event(6, 1'b0, 16'd105);

        // Both cameras in one cycle, ready held high, camera 1 first
        // because camera 0 was served last
        received_count = 0;
        evt_ready = 1'b1;
        @(posedge clk);
        #1;
        list_event = 2'b11;
        list_event_frame = {16'd300, 16'd400};
        list_event_slot = {2'd0, 2'd0};
        list_event_count = {12'd307, 12'd407};
        list_event_flags = {4'd12, 4'd0};
        @(posedge clk);
        #1 list_event = 2'b00;
        repeat (4) @(posedge clk);
        checks = checks + 1;
        if (received_count != 2)
            fail("simultaneous events");
        expect_event(0, 1'b1, 16'd300);
        expect_event(1, 1'b0, 16'd400);

        // Reset in mid-traffic, then an access in the first cycle after it
        write_register(12'h010, 32'h0);
        psel = 1'b1; penable = 1'b0; pwrite = 1'b1; paddr = 12'h004; pwdata = 32'h0;
        @(negedge clk);
        arst_n = 1'b0;
        pulse_event(1'b0, 16'd500, 2'd0, 12'd507, 4'd0);
        repeat (3) @(negedge clk);
        penable = 1'b1;
        repeat (3) @(negedge clk);
        if (pready !== 1'b0 || evt_valid !== 1'b0)
            fail("pready or evt_valid not low in reset");
        psel = 1'b0; penable = 1'b0;
        arst_n = 1'b1;
        @(posedge rst_n);
        #1;
        apb(1'b0, 12'h010, 32'd0);
        expect32("TEXTURE_MIN, first access after reset", read_data, 32'd400);
        check_reset_values;

        // Setup phase in reset, access phase in the first cycle after it
        arst_n = 1'b0;
        repeat (2) @(negedge clk);
        psel = 1'b1; penable = 1'b0; pwrite = 1'b1; paddr = 12'h020; pwdata = 32'h9;
        arst_n = 1'b1;
        @(posedge rst_n);
        #1 penable = 1'b1;
        pclk_edge;
        while (!sampled_ready)
            pclk_edge;
        psel = 1'b0; penable = 1'b0;
        check_register("PROBE_SEL written just after reset", 12'h020, 32'h9);

        $display("%0d checks", checks);
        if (errors == 0)
            $display("TB_REGS PASS");
        else
            $display("TB_REGS FAIL (%0d errors)", errors);
        $finish;
    end

    initial begin
        #2_000_000;
        $display("ERROR timeout");
        $display("TB_REGS FAIL (timeout)");
        $finish;
    end

endmodule
