// Drop counter saturation testbench

`timescale 1ns/1ps

module mds_saturate_tb;

    localparam real CORE_PERIOD_NS = 1.25;
    localparam real FMT_PERIOD_NS = 1.6667;
    localparam int  RUN_LIMIT_CYCLES = 400000;
    localparam int  IDLE_LIMIT_READS = 4000;
    localparam bit [31:0] TOP = 32'hFFFF_FFFF;

    // Register offsets
    localparam bit [11:0] COMMAND = 12'h004;
    localparam bit [11:0] STATUS = 12'h008;
    localparam bit [11:0] TRACK_SEGMENTS = 12'h010;
    localparam bit [11:0] ASPERITY = 12'h024;
    localparam bit [11:0] DROPOUT = 12'h028;
    localparam bit [11:0] SAMPLE_COUNT = 12'h100;
    localparam bit [11:0] SEGMENT_COUNT = 12'h104;
    localparam bit [11:0] ASPERITY_SEGMENTS = 12'h108;
    localparam bit [11:0] DROPOUT_SEGMENTS = 12'h10C;
    localparam bit [11:0] TRACK_COUNT = 12'h110;
    localparam bit [11:0] TRACK_DROPS = 12'h114;
    localparam bit [11:0] RUN_DROPS = 12'h118;
    localparam bit [11:0] RECORD_DROPS = 12'h11C;
    localparam bit [11:0] LIST_LENGTH = 12'h120;
    localparam bit [11:0] RECORDS_SENT = 12'h124;

    // Command and status bits
    localparam bit [31:0] STOP_COMMAND = 32'h1;
    localparam bit [31:0] FLUSH_COMMAND = 32'h2;
    localparam bit [31:0] TRACK_OPEN_STATUS = 32'h2;
    localparam bit [31:0] BACKEND_BUSY_STATUS = 32'h4;
    localparam bit [31:0] STREAMING_STATUS = 32'h8;

    // Every pair a hit and low, so every segment is flagged as both
    localparam bit [31:0] EVERY_ASPERITY = 32'h0001_0000;
    localparam bit [31:0] EVERY_DROPOUT = 32'h0001_07FF;

    // Runs sit on every fourth segment, so that dilation keeps them apart
    localparam int SEGMENTS_PER_TRACK = 1024;
    localparam int RUN_SPACING = 4;
    localparam int PAIRS_PER_SEGMENT = 2;

    // Counters inside dut that the test preloads
    typedef enum int {
        COUNTER_TRACK_DROPS,
        COUNTER_RUN_DROPS,
        COUNTER_RECORD_DROPS,
        COUNTER_SAMPLES,
        COUNTER_SEGMENTS,
        COUNTER_ASPERITY_SEGMENTS,
        COUNTER_DROPOUT_SEGMENTS,
        COUNTER_TRACKS,
        COUNTER_RECORDS_SENT
    } counter_t;

    // Clocks and resets
    logic core_clk = 1'b0;
    logic ctrl_clk = 1'b0;
    logic fmt_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic ctrl_rst_n = 1'b0;
    logic fmt_rst_n = 1'b0;

    // Read channel
    logic [7:0]  rc_sample0 = '0;
    logic [7:0]  rc_sample1 = '0;
    logic        rc_read_gate = 1'b0;
    logic [19:0] rc_cylinder = '0;
    logic [3:0]  rc_head = '0;
    logic [14:0] rc_segment = '0;

    // Sector bus, idle
    logic [255:0] fmt_in_data = '0;
    logic [31:0]  fmt_in_parity = '0;
    logic         fmt_in_valid = 1'b0;
    logic [255:0] fmt_out_data;
    logic [31:0]  fmt_out_parity;
    logic         fmt_out_valid;

    // Record stream
    logic [63:0] rec_data;
    logic        rec_last;
    logic        rec_valid;
    logic        rec_ready = 1'b1;

    // AXI4-Lite
    logic [11:0] s_axi_awaddr = '0;
    logic        s_axi_awvalid = 1'b0;
    logic        s_axi_awready;
    logic [31:0] s_axi_wdata = '0;
    logic [3:0]  s_axi_wstrb = '0;
    logic        s_axi_wvalid = 1'b0;
    logic        s_axi_wready;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_bvalid;
    logic        s_axi_bready = 1'b1;
    logic [11:0] s_axi_araddr = '0;
    logic        s_axi_arvalid = 1'b0;
    logic        s_axi_arready;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        s_axi_rvalid;
    logic        s_axi_rready = 1'b1;

    // Scan, held off
    logic        scan_en = 1'b0;
    logic [15:0] scan_in = '0;
    logic [15:0] scan_out;

    makatite_mds dut (
        .core_clk      (core_clk),
        .ctrl_clk      (ctrl_clk),
        .fmt_clk       (fmt_clk),
        .core_rst_n    (core_rst_n),
        .ctrl_rst_n    (ctrl_rst_n),
        .fmt_rst_n     (fmt_rst_n),
        .rc_sample0    (rc_sample0),
        .rc_sample1    (rc_sample1),
        .rc_read_gate  (rc_read_gate),
        .rc_cylinder   (rc_cylinder),
        .rc_head       (rc_head),
        .rc_segment    (rc_segment),
        .fmt_in_data   (fmt_in_data),
        .fmt_in_parity (fmt_in_parity),
        .fmt_in_valid  (fmt_in_valid),
        .fmt_out_data  (fmt_out_data),
        .fmt_out_parity(fmt_out_parity),
        .fmt_out_valid (fmt_out_valid),
        .rec_data      (rec_data),
        .rec_last      (rec_last),
        .rec_valid     (rec_valid),
        .rec_ready     (rec_ready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Toggle ctrl_clk on every core_clk rising edge, in the same step
    // verilator lint_off ZERODLY
    initial begin : core_clock
        forever begin
            #(CORE_PERIOD_NS / 2.0);
            core_clk = 1'b1;
            ctrl_clk = !ctrl_clk;
            #(CORE_PERIOD_NS / 2.0);
            core_clk = 1'b0;
        end
    end

    initial begin : fmt_clock
        forever begin
            #(FMT_PERIOD_NS / 2.0);
            fmt_clk = !fmt_clk;
        end
    end
    // verilator lint_on ZERODLY

    //------------------------------------------------------------------
    // Results
    //------------------------------------------------------------------

    int    checks = 0;
    int    failures = 0;
    string first_failure = "";

    function automatic void note(string message);
        $display("%0t: saturate: %s", $realtime, message);
    endfunction

    function automatic void check(string label, bit [31:0] got, bit [31:0] expected);
        checks++;
        if (got == expected) begin
            $display("%0t: saturate: ok    %-60s 0x%h", $realtime, label, got);
            return;
        end
        failures++;
        $display("%0t: saturate: FAIL  %-60s 0x%h, expected 0x%h", $realtime, label, got, expected);
        if (first_failure == "") begin
            first_failure = $sformatf("%s reads 0x%h, expected 0x%h", label, got, expected);
        end
    endfunction

    // Give up on a hang with the checks made so far
    task automatic abandon(string reason);
        $display("%0t: saturate: %s", $realtime, reason);
        $display("FAIL saturate %0d/%0d checks %s", checks - failures, checks + 1, reason);
        $fatal(1, "saturate: %s", reason);
    endtask

    initial begin : watchdog
        #(CORE_PERIOD_NS * RUN_LIMIT_CYCLES);
        abandon($sformatf("watchdog: the test did not finish within %0d core cycles", RUN_LIMIT_CYCLES));
    end

    //------------------------------------------------------------------
    // Register access
    //------------------------------------------------------------------

    // Hold valid until a ready seen between edges has taken the transfer at the next edge
    task automatic axi_write(bit [11:0] address, bit [31:0] data);
        @(negedge ctrl_clk);
        s_axi_awaddr = address;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        while (s_axi_awready !== 1'b1) begin
            @(negedge ctrl_clk);
        end
        @(negedge ctrl_clk);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        while (s_axi_bvalid !== 1'b1) begin
            @(negedge ctrl_clk);
        end
        @(negedge ctrl_clk);
    endtask

    task automatic axi_read(bit [11:0] address, output bit [31:0] data);
        @(negedge ctrl_clk);
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        while (s_axi_arready !== 1'b1) begin
            @(negedge ctrl_clk);
        end
        @(negedge ctrl_clk);
        s_axi_arvalid = 1'b0;
        while (s_axi_rvalid !== 1'b1) begin
            @(negedge ctrl_clk);
        end
        data = s_axi_rdata;
        @(negedge ctrl_clk);
    endtask

    task automatic expect_register(bit [11:0] address, string name, bit [31:0] expected, string label);
        bit [31:0] value;
        axi_read(address, value);
        check($sformatf("%s %s", name, label), value, expected);
    endtask

    // Wait until the command is taken and the back end has finished
    task automatic wait_idle(string label);
        bit [31:0] command;
        bit [31:0] status;
        for (int reads = 0; reads < IDLE_LIMIT_READS; reads++) begin
            axi_read(COMMAND, command);
            axi_read(STATUS, status);
            if (command == 32'd0 && (status & (TRACK_OPEN_STATUS | BACKEND_BUSY_STATUS | STREAMING_STATUS)) == 32'd0) begin
                return;
            end
        end
        abandon($sformatf("%s: the block stayed busy (COMMAND 0x%0h, STATUS 0x%0h)", label, command, status));
    endtask

    task automatic wait_streaming(string label);
        bit [31:0] status;
        for (int reads = 0; reads < IDLE_LIMIT_READS; reads++) begin
            axi_read(STATUS, status);
            if ((status & STREAMING_STATUS) != 32'd0) begin
                return;
            end
        end
        abandon($sformatf("%s: the flush never started streaming", label));
    endtask

    //------------------------------------------------------------------
    // Counter preload
    //------------------------------------------------------------------

    // Counters are deposited inside dut, because neither a register nor a port
    // reaches 2^32 drops within a run of any sensible length.
    task automatic preload(counter_t counter, bit [31:0] value);
        @(negedge core_clk);
        case (counter)
            COUNTER_TRACK_DROPS: dut.u_bitmap.track_drops = value;
            COUNTER_RUN_DROPS: dut.u_rle.run_drops = value;
            COUNTER_RECORD_DROPS: dut.u_merge.record_drops = value;
            COUNTER_SAMPLES: dut.u_classifier.sample_count = value;
            COUNTER_SEGMENTS: dut.u_classifier.segment_count = value;
            COUNTER_ASPERITY_SEGMENTS: dut.u_classifier.asperity_segments = value;
            COUNTER_DROPOUT_SEGMENTS: dut.u_classifier.dropout_segments = value;
            COUNTER_TRACKS: dut.u_bitmap.track_count = value;
            COUNTER_RECORDS_SENT: dut.u_merge.records_sent = value;
            default: ;
        endcase
        note($sformatf("preloaded %s with 0x%h", counter.name(), value));
    endtask

    //------------------------------------------------------------------
    // Read channel
    //------------------------------------------------------------------

    task automatic send_segment(bit [19:0] cylinder, int segment);
        repeat (PAIRS_PER_SEGMENT) begin
            @(negedge core_clk);
            rc_read_gate = 1'b1;
            rc_sample0 = 8'd0;
            rc_sample1 = 8'd0;
            rc_cylinder = cylinder;
            rc_head = 4'd0;
            rc_segment = 15'(segment);
        end
    endtask

    task automatic send_idle(int cycles);
        repeat (cycles) begin
            @(negedge core_clk);
            rc_read_gate = 1'b0;
        end
    endtask

    // Scan one track with a flagged segment for each run
    task automatic send_run_track(bit [19:0] cylinder, int runs);
        for (int run = 0; run < runs; run++) begin
            send_segment(cylinder, RUN_SPACING * run);
        end
    endtask

    // Close a track on every pair, so that held tracks are dropped in consecutive cycles
    task automatic send_short_tracks(bit [19:0] first_cylinder, int tracks);
        for (int track = 0; track < tracks; track++) begin
            @(negedge core_clk);
            rc_read_gate = 1'b1;
            rc_sample0 = 8'd0;
            rc_sample1 = 8'd0;
            rc_cylinder = first_cylinder + 20'(2 * track);
            rc_head = 4'd0;
            rc_segment = 15'd0;
        end
    endtask

    // Scan a track as its own band and wait until it is listed
    task automatic scan_band(bit [19:0] cylinder, int runs);
        note($sformatf("scanning cylinder %0d with %0d runs, then stop", cylinder, runs));
        send_run_track(cylinder, runs);
        send_idle(16);
        axi_write(COMMAND, STOP_COMMAND);
        wait_idle($sformatf("cylinder %0d", cylinder));
    endtask

    // Send the list with the buffer manager always ready
    task automatic flush_list(string label);
        note($sformatf("%s: flush", label));
        axi_write(COMMAND, FLUSH_COMMAND);
        wait_idle(label);
    endtask

    int unsigned records_seen = 0;

    always @(posedge core_clk) begin : record_counter
        if (rec_valid === 1'b1 && rec_ready === 1'b1) begin
            records_seen++;
        end
    end

    //------------------------------------------------------------------
    // Tests
    //------------------------------------------------------------------

    task automatic test_run_drops();
        note("RUN_DROPS: 130 runs a track, 2 past the 128 that are staged");
        scan_band(20'd10, 130);
        scan_band(20'd20, 130);
        expect_register(RUN_DROPS, "RUN_DROPS", 32'd4, "after two tracks of 130 runs");
        expect_register(LIST_LENGTH, "LIST_LENGTH", 32'd256, "after two tracks of 128 staged runs");
        expect_register(RECORD_DROPS, "RECORD_DROPS", 32'd0, "with a list of exactly 256");

        preload(COUNTER_RUN_DROPS, TOP - 32'd3);
        scan_band(20'd30, 130);
        expect_register(RUN_DROPS, "RUN_DROPS", TOP - 32'd1, "counts by one below the top");
        expect_register(RECORD_DROPS, "RECORD_DROPS", 32'd128, "after 128 records past a full list");

        scan_band(20'd40, 130);
        expect_register(RUN_DROPS, "RUN_DROPS", TOP, "two drops from 0xFFFFFFFE stop at the top");

        scan_band(20'd50, 130);
        expect_register(RUN_DROPS, "RUN_DROPS", TOP, "stays at the top while runs are dropped");
        expect_register(RECORD_DROPS, "RECORD_DROPS", 32'd384, "after three steps of 128, below the top");
    endtask

    task automatic test_record_drops();
        note("RECORD_DROPS: tracks merged into a full list add their runs to the count");
        preload(COUNTER_RECORD_DROPS, TOP - 32'd200);
        scan_band(20'd60, 20);
        expect_register(RECORD_DROPS, "RECORD_DROPS", TOP - 32'd180, "a step of 20 below the top adds 20");

        preload(COUNTER_RECORD_DROPS, TOP - 32'd20);
        scan_band(20'd70, 20);
        expect_register(RECORD_DROPS, "RECORD_DROPS", TOP, "a step of 20 that ends exactly on the top");

        preload(COUNTER_RECORD_DROPS, TOP - 32'd5);
        scan_band(20'd80, 20);
        expect_register(RECORD_DROPS, "RECORD_DROPS", TOP, "a step of 20 from 5 below the top");

        preload(COUNTER_RECORD_DROPS, TOP - 32'd111);
        scan_band(20'd90, 128);
        expect_register(RECORD_DROPS, "RECORD_DROPS", TOP, "a step of 128 from 111 below the top");

        scan_band(20'd100, 20);
        expect_register(RECORD_DROPS, "RECORD_DROPS", TOP, "stays at the top while records are dropped");
        expect_register(RUN_DROPS, "RUN_DROPS", TOP, "stays at the top with no further drop");
        expect_register(LIST_LENGTH, "LIST_LENGTH", 32'd256, "with the list full");
    endtask

    // Hold the stream, so that the four bitmaps stay full and every later track is dropped
    task automatic test_track_drops();
        note("TRACK_DROPS: rec_ready held low through a flush while short tracks end");
        @(negedge core_clk);
        rec_ready = 1'b0;
        axi_write(COMMAND, FLUSH_COMMAND);
        wait_streaming("held flush");
        expect_register(TRACK_DROPS, "TRACK_DROPS", 32'd0, "before any track is dropped");

        note("six tracks end, the first four take the clean bitmaps");
        for (int track = 0; track < 7; track++) begin
            send_segment(20'(200 + 2 * track), 0);
        end
        send_idle(32);
        expect_register(TRACK_DROPS, "TRACK_DROPS", 32'd2, "after six tracks with four clean bitmaps");

        preload(COUNTER_TRACK_DROPS, TOP - 32'd1);
        note("three more tracks end and are dropped");
        for (int track = 7; track < 10; track++) begin
            send_segment(20'(200 + 2 * track), 0);
        end
        send_idle(32);
        expect_register(TRACK_DROPS, "TRACK_DROPS", TOP, "three drops from 0xFFFFFFFE stop at the top");

        note("four more tracks end and are dropped");
        for (int track = 10; track < 14; track++) begin
            send_segment(20'(200 + 2 * track), 0);
        end
        send_idle(32);
        expect_register(TRACK_DROPS, "TRACK_DROPS", TOP, "stays at the top while tracks are dropped");

        test_track_drops_in_a_row();
        test_track_drops_landing();

        note("release the stream and stop the band");
        @(negedge core_clk);
        rec_ready = 1'b1;
        axi_write(COMMAND, STOP_COMMAND);
        wait_idle("held flush");
        flush_list("track drops");
        expect_register(TRACK_DROPS, "TRACK_DROPS", TOP, "after the stream and the stop");
        expect_register(LIST_LENGTH, "LIST_LENGTH", 32'd0, "after the second flush");
    endtask

    // Two tracks of three segments, four pairs each, every segment flagged, one record a track
    task automatic test_other_counters_wrap();
        int unsigned records_before;
        note("other counters: preload near the top, scan two tracks and flush, expect a wrap");
        preload(COUNTER_SAMPLES, TOP - 32'd1);
        preload(COUNTER_SEGMENTS, TOP - 32'd1);
        preload(COUNTER_ASPERITY_SEGMENTS, TOP - 32'd2);
        preload(COUNTER_DROPOUT_SEGMENTS, TOP - 32'd3);
        preload(COUNTER_TRACKS, TOP);
        preload(COUNTER_RECORDS_SENT, TOP);
        for (int track = 0; track < 2; track++) begin
            for (int segment = 0; segment < 3; segment++) begin
                send_segment(20'(300 + 10 * track), segment);
                send_segment(20'(300 + 10 * track), segment);
            end
        end
        send_idle(16);
        axi_write(COMMAND, STOP_COMMAND);
        wait_idle("wrap scan");
        records_before = records_seen;
        flush_list("wrap");
        check("records on rec_* in the wrap flush", records_seen - records_before, 32'd2);

        expect_register(SAMPLE_COUNT, "SAMPLE_COUNT", 32'd46, "0xFFFFFFFE plus 48 samples wraps");
        expect_register(SEGMENT_COUNT, "SEGMENT_COUNT", 32'd4, "0xFFFFFFFE plus 6 segments wraps");
        expect_register(ASPERITY_SEGMENTS, "ASPERITY_SEGMENTS", 32'd3, "0xFFFFFFFD plus 6 segments wraps");
        expect_register(DROPOUT_SEGMENTS, "DROPOUT_SEGMENTS", 32'd2, "0xFFFFFFFC plus 6 segments wraps");
        expect_register(TRACK_COUNT, "TRACK_COUNT", 32'd1, "0xFFFFFFFF plus 2 tracks wraps");
        expect_register(RECORDS_SENT, "RECORDS_SENT", 32'd1, "0xFFFFFFFF plus 2 records wraps");

        expect_register(TRACK_DROPS, "TRACK_DROPS", TOP, "still at the top after the wrap scan");
        expect_register(RUN_DROPS, "RUN_DROPS", TOP, "still at the top after the wrap scan");
        expect_register(RECORD_DROPS, "RECORD_DROPS", TOP, "still at the top after the wrap scan");
    endtask

    // Runs 129 to 133 of a track are dropped in five consecutive cycles
    task automatic test_run_drops_in_a_row();
        note("RUN_DROPS: 133 runs a track, 5 dropped in a row");
        preload(COUNTER_RUN_DROPS, TOP - 32'd6);
        scan_band(20'd110, 133);
        expect_register(RUN_DROPS, "RUN_DROPS", TOP - 32'd1, "five drops in a row from 0xFFFFFFF9 stop one below");

        preload(COUNTER_RUN_DROPS, TOP - 32'd5);
        scan_band(20'd120, 133);
        expect_register(RUN_DROPS, "RUN_DROPS", TOP, "five drops in a row from 0xFFFFFFFA end on the top");

        preload(COUNTER_RUN_DROPS, TOP - 32'd2);
        scan_band(20'd130, 133);
        expect_register(RUN_DROPS, "RUN_DROPS", TOP, "five drops in a row from 0xFFFFFFFD stop at the top");
    endtask

    task automatic test_record_drops_carry();
        note("RECORD_DROPS: steps into a full list that carry into the upper 24 bits");
        preload(COUNTER_RECORD_DROPS, 32'hFFFF_FEF0);
        scan_band(20'd140, 20);
        expect_register(RECORD_DROPS, "RECORD_DROPS", 32'hFFFF_FF04, "a step of 20 from 0xFFFFFEF0 carries into bit 8");

        preload(COUNTER_RECORD_DROPS, 32'hFEFF_FFF0);
        scan_band(20'd150, 20);
        expect_register(RECORD_DROPS, "RECORD_DROPS", 32'hFF00_0004, "a step of 20 from 0xFEFFFFF0 carries into bit 24");
    endtask

    // Held stream, four bitmaps taken, one track closing on every pair
    task automatic test_track_drops_in_a_row();
        note("TRACK_DROPS: six one-pair tracks, dropped in consecutive cycles");
        preload(COUNTER_TRACK_DROPS, TOP - 32'd3);
        send_short_tracks(20'd240, 6);
        send_idle(32);
        expect_register(TRACK_DROPS, "TRACK_DROPS", TOP, "six drops in a row from 0xFFFFFFFC stop at the top");

        preload(COUNTER_TRACK_DROPS, TOP - 32'd6);
        send_short_tracks(20'd260, 6);
        send_idle(32);
        expect_register(TRACK_DROPS, "TRACK_DROPS", TOP, "six drops in a row from 0xFFFFFFF9 end on the top");
    endtask

    // Space the drops about one register read apart, so that reads land between steps
    task automatic test_track_drops_landing();
        bit [31:0] values [10];
        int        falls = 0;
        int        outside = 0;
        int        below_top = 0;
        note("TRACK_DROPS: ten reads while eight spaced drops take it from 0xFFFFFFFB to the top");
        preload(COUNTER_TRACK_DROPS, TOP - 32'd4);
        fork
            begin
                for (int track = 0; track < 8; track++) begin
                    send_short_tracks(20'(280 + 2 * track), 1);
                    send_idle(11);
                end
            end
            begin
                for (int read = 0; read < 10; read++) begin
                    axi_read(TRACK_DROPS, values[read]);
                end
            end
        join
        send_idle(32);

        for (int read = 0; read < 10; read++) begin
            note($sformatf("landing read %0d: TRACK_DROPS 0x%h", read, values[read]));
            if (values[read] < TOP - 32'd4) begin
                outside++;
            end
            if (read > 0 && values[read] < values[read - 1]) begin
                falls++;
            end
            if (values[read] != TOP) begin
                below_top++;
            end
        end
        // Give up when no read came before the landing, since the checks below would then prove nothing
        if (below_top == 0) begin
            abandon("TRACK_DROPS landing: every read came after the counter reached the top");
        end
        check("TRACK_DROPS landing reads below 0xFFFFFFFB", 32'(outside), 32'd0);
        check("TRACK_DROPS landing reads lower than the read before", 32'(falls), 32'd0);
        expect_register(TRACK_DROPS, "TRACK_DROPS", TOP, "after eight spaced drops from 0xFFFFFFFB");
    endtask

    // A list with room takes every run, so the merge adds 0
    task automatic test_record_drops_add_zero();
        note("RECORD_DROPS: merges into a list with room add 0");
        preload(COUNTER_RECORD_DROPS, TOP - 32'd1);
        scan_band(20'd170, 20);
        expect_register(RECORD_DROPS, "RECORD_DROPS", TOP - 32'd1, "a merge that adds 0 one below the top");

        preload(COUNTER_RECORD_DROPS, TOP);
        scan_band(20'd180, 20);
        expect_register(RECORD_DROPS, "RECORD_DROPS", TOP, "a merge that adds 0 at the top");
        flush_list("add zero");
    endtask

    task automatic configure_flags();
        note("flag every segment in a track of 1024 segments");
        axi_write(TRACK_SEGMENTS, 32'(SEGMENTS_PER_TRACK));
        axi_write(ASPERITY, EVERY_ASPERITY);
        axi_write(DROPOUT, EVERY_DROPOUT);
    endtask

    task automatic preload_all_top();
        preload(COUNTER_TRACK_DROPS, TOP);
        preload(COUNTER_RUN_DROPS, TOP);
        preload(COUNTER_RECORD_DROPS, TOP);
    endtask

    // Preload the counters again between the two reset ends, where the core must still be in reset
    task automatic test_resets_overlapped();
        note("overlapped resets: a core reset inside a longer control reset, with the counters at the top");
        preload_all_top();
        @(negedge ctrl_clk);
        ctrl_rst_n = 1'b0;
        repeat (2) @(negedge ctrl_clk);
        core_rst_n = 1'b0;
        repeat (8) @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (8) @(negedge core_clk);

        note("core_rst_n is high and ctrl_rst_n still low, preload the counters at the top again");
        preload_all_top();
        repeat (8) @(negedge ctrl_clk);
        ctrl_rst_n = 1'b1;
        repeat (8) @(negedge ctrl_clk);
        wait_idle("overlapped resets");
        expect_register(TRACK_DROPS, "TRACK_DROPS", 32'd0, "after a core reset inside a control reset");
        expect_register(RUN_DROPS, "RUN_DROPS", 32'd0, "after a core reset inside a control reset");
        expect_register(RECORD_DROPS, "RECORD_DROPS", 32'd0, "after a core reset inside a control reset");
    endtask

    // Watch the counter inside dut, since a register read would see its first step too late
    task automatic wait_run_drop_step(bit [31:0] start, output bit stepped);
        stepped = 1'b0;
        for (int cycles = 0; cycles < IDLE_LIMIT_READS; cycles++) begin
            @(posedge core_clk);
            if (dut.u_rle.run_drops != start) begin
                note($sformatf("RUN_DROPS stepped to 0x%h", dut.u_rle.run_drops));
                stepped = 1'b1;
                return;
            end
        end
        note($sformatf("RUN_DROPS stayed at 0x%h through a track of dropped runs", start));
    endtask

    task automatic wait_merge_begin();
        for (int cycles = 0; cycles < IDLE_LIMIT_READS; cycles++) begin
            @(posedge core_clk);
            if (dut.u_merge.merge_begin === 1'b1) begin
                return;
            end
        end
        abandon("the merge never began");
    endtask

    task automatic pulse_core_reset();
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (8) @(negedge core_clk);
        core_rst_n = 1'b1;
    endtask

    task automatic test_reset_during_drops();
        bit stepped;
        note("core reset while tracks are dropped in consecutive cycles");
        @(negedge core_clk);
        rec_ready = 1'b0;
        axi_write(COMMAND, FLUSH_COMMAND);
        wait_streaming("reset during track drops");
        preload(COUNTER_TRACK_DROPS, TOP - 32'd16);
        send_short_tracks(20'd400, 20);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        send_short_tracks(20'd440, 6);
        send_idle(2);
        core_rst_n = 1'b1;
        rec_ready = 1'b1;
        repeat (8) @(negedge core_clk);
        wait_idle("reset during track drops");
        expect_register(TRACK_DROPS, "TRACK_DROPS", 32'd0, "after a core reset among drops in a row");

        note("core reset while a track's dropped runs are counted");
        preload(COUNTER_RUN_DROPS, TOP - 32'd20);
        send_run_track(20'd450, 140);
        send_idle(16);
        axi_write(COMMAND, STOP_COMMAND);
        wait_run_drop_step(TOP - 32'd20, stepped);
        check("RUN_DROPS stepped from 0xFFFFFFEB before the core reset", 32'(stepped), 32'd1);
        pulse_core_reset();
        repeat (8) @(negedge core_clk);
        wait_idle("reset during run drops");
        expect_register(RUN_DROPS, "RUN_DROPS", 32'd0, "after a core reset among drops in a row");

        note("fill the list, then a core reset during a merge that would saturate RECORD_DROPS");
        scan_band(20'd460, 128);
        scan_band(20'd470, 128);
        preload(COUNTER_RECORD_DROPS, TOP - 32'd5);
        send_run_track(20'd480, 20);
        send_idle(16);
        axi_write(COMMAND, STOP_COMMAND);
        wait_merge_begin();
        repeat (16) @(posedge core_clk);
        note("merge of 20 runs into a full list under way, reset the core");
        pulse_core_reset();
        repeat (8) @(negedge core_clk);
        wait_idle("reset during a merge");
        expect_register(RECORD_DROPS, "RECORD_DROPS", 32'd0, "after a core reset during a saturating merge");
    endtask

    //------------------------------------------------------------------
    // Main
    //------------------------------------------------------------------

    // Clear the saturated counters by a core reset
    // A control reset alone leaves the status counters as they are.
    task automatic test_resets();
        note("resets: a control reset keeps the saturated counters, a core reset clears them");
        @(negedge ctrl_clk);
        ctrl_rst_n = 1'b0;
        repeat (8) @(negedge ctrl_clk);
        ctrl_rst_n = 1'b1;
        repeat (8) @(negedge ctrl_clk);
        expect_register(TRACK_DROPS, "TRACK_DROPS", TOP, "after a control reset alone");
        expect_register(RUN_DROPS, "RUN_DROPS", TOP, "after a control reset alone");
        expect_register(RECORD_DROPS, "RECORD_DROPS", TOP, "after a control reset alone");
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (8) @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (8) @(negedge core_clk);
        wait_idle("core reset");
        expect_register(TRACK_DROPS, "TRACK_DROPS", 32'd0, "after a core reset");
        expect_register(RUN_DROPS, "RUN_DROPS", 32'd0, "after a core reset");
        expect_register(RECORD_DROPS, "RECORD_DROPS", 32'd0, "after a core reset");
    endtask

    initial begin : main
        $timeformat(-9, 3, " ns", 0);
        note("reset all three domains");
        repeat (8) @(negedge core_clk);
        core_rst_n = 1'b1;
        ctrl_rst_n = 1'b1;
        fmt_rst_n = 1'b1;
        repeat (8) @(negedge core_clk);

        configure_flags();

        // Wait for the bitmaps to be cleared, since a track that ends before would be dropped
        wait_idle("reset");

        test_run_drops();
        test_run_drops_in_a_row();
        test_record_drops_carry();
        test_record_drops();
        test_track_drops();
        test_other_counters_wrap();
        test_resets();

        // Write the settings again, since the control reset returned them to their reset values
        configure_flags();
        wait_idle("settings");
        test_record_drops_add_zero();
        test_resets_overlapped();
        configure_flags();
        wait_idle("settings");
        test_reset_during_drops();

        if (failures == 0) begin
            $display("PASS saturate %0d/%0d checks", checks, checks);
            $finish;
        end else begin
            $display("FAIL saturate %0d/%0d checks first: %s", checks - failures, checks, first_failure);
            $fatal(1, "saturate: %0d checks failed", failures);
        end
    end

endmodule
