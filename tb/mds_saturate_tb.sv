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

        note("flag every segment in a track of 1024 segments");
        axi_write(TRACK_SEGMENTS, 32'(SEGMENTS_PER_TRACK));
        axi_write(ASPERITY, EVERY_ASPERITY);
        axi_write(DROPOUT, EVERY_DROPOUT);

        // Wait for the bitmaps to be cleared, since a track that ends before would be dropped
        wait_idle("reset");

        test_run_drops();
        test_record_drops();
        test_track_drops();
        test_other_counters_wrap();
        test_resets();

        if (failures == 0) begin
            $display("PASS saturate %0d/%0d checks", checks, checks);
            $finish;
        end else begin
            $display("FAIL saturate %0d/%0d checks first: %s", checks - failures, checks, first_failure);
            $fatal(1, "saturate: %0d checks failed", failures);
        end
    end

endmodule
