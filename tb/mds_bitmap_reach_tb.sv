// Full-length track bitmap testbench

`timescale 1ns/1ps

module mds_bitmap_reach_tb;

    import mds_model_pkg::*;

    localparam int  TAPS = 9;
    localparam real FMT_PERIOD_NS = 1.6667;
    localparam int  RUN_LIMIT_CYCLES = 400000;
    localparam int  IDLE_LIMIT_READS = 2000;
    localparam int  PRINTED_FAILURES = 12;

    // Register offsets
    localparam bit [11:0] COMMAND = 12'h004;
    localparam bit [11:0] STATUS = 12'h008;
    localparam bit [11:0] TRACK_SEGMENTS = 12'h010;
    localparam bit [11:0] EQ_CONTROL = 12'h014;
    localparam bit [11:0] TRACKER_CONTROL = 12'h020;
    localparam bit [11:0] ASPERITY = 12'h024;
    localparam bit [11:0] DROPOUT = 12'h028;
    localparam bit [11:0] SAMPLE_COUNT = 12'h100;
    localparam int        COUNTERS = 10;

    // Command and status bits
    localparam bit [31:0] STOP_COMMAND = 32'h1;
    localparam bit [31:0] FLUSH_COMMAND = 32'h2;
    localparam bit [31:0] BACKEND_BUSY_STATUS = 32'h4;
    localparam bit [31:0] STREAMING_STATUS = 32'h8;

    // Settings of the scan
    // With adaptation off and BASELINE_SHIFT 0, z equals the sample and the
    // baseline level of a pair is the mean of its two samples, so one pair
    // of magnitude 64 or more flags its segment and a quieter pair does not.
    localparam bit [31:0] FULL_TRACK = 32'h8000;
    localparam bit [31:0] ADAPT_OFF = 32'h0A;
    localparam bit [31:0] BASELINE_FOLLOWS = 32'h60;
    localparam bit [31:0] ONE_HIT_AT_64 = 32'h0001_0040;
    localparam bit [31:0] DROPOUT_OFF = 32'h0000_0000;

    // Runs of a track
    // Run k crosses from bitmap word 2k into word 2k+1, so every word of the
    // track holds flags, at an offset and length of its own, and 128 runs
    // fill the staging SRAM without a drop.
    localparam int RUNS_PER_TRACK = 128;
    localparam int WORD_SEGMENTS = 128;
    localparam int LAST_SEGMENT = 32767;
    localparam int MAX_SIDE = 12;
    localparam int QUIET_OFFSET = 64;

    typedef struct {
        bit [19:0] cylinder;
        bit [3:0]  head;
        int        seed;
        bit        from_first;
        bit        to_last;
    } track_t;

    real core_period_ns = 1.25;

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
        void'($value$plusargs("period_ns=%f", core_period_ns));
        forever begin
            #(core_period_ns / 2.0);
            core_clk = 1'b1;
            ctrl_clk = !ctrl_clk;
            #(core_period_ns / 2.0);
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
        $display("%10.1f ns: bitmap_reach: %s", $realtime, message);
    endfunction

    function automatic void fail(string message);
        failures++;
        if (failures <= PRINTED_FAILURES) begin
            $display("%10.1f ns: bitmap_reach: FAIL  %s", $realtime, message);
        end
        if (first_failure == "") begin
            first_failure = message;
        end
    endfunction

    function automatic void check(string label, bit [31:0] got, bit [31:0] expected);
        checks++;
        if (got != expected) begin
            fail($sformatf("%s reads 0x%h, expected 0x%h", label, got, expected));
        end
    endfunction

    // Give up on a hang with the checks made so far
    task automatic abandon(string reason);
        $display("%10.1f ns: bitmap_reach: %s", $realtime, reason);
        $display("FAIL bitmap_reach %0d/%0d checks %s", checks - failures, checks + 1, reason);
        $fatal(1, "bitmap_reach: %s", reason);
    endtask

    initial begin : watchdog
        #1;
        #(core_period_ns * RUN_LIMIT_CYCLES);
        abandon($sformatf("watchdog: the test did not finish within %0d core cycles", RUN_LIMIT_CYCLES));
    end

    //------------------------------------------------------------------
    // Reference model and record stream
    //------------------------------------------------------------------

    mds_model model;
    bit       model_live = 1'b0;
    int       records_received = 0;
    int       record_mismatches = 0;

    // Feed the model every edge that the core sees out of reset
    always @(posedge core_clk) begin : model_feed
        if (model_live) begin
            model.cycle(rc_read_gate, rc_sample0, rc_sample1, rc_cylinder, rc_head, rc_segment);
        end
    end

    // Compare every record transferred with the next one the model expects
    always @(posedge core_clk) begin : record_check
        bit [63:0] data;
        bit        last;
        if (rec_valid === 1'b1 && rec_ready === 1'b1) begin
            records_received++;
            checks++;
            if (model.expected_count() == 0) begin
                record_mismatches++;
                fail($sformatf("record %0d 0x%h last %0b arrived with none expected", records_received,
                               rec_data, rec_last));
            end else begin
                model.expected_pop(data, last);
                if (rec_data !== data || rec_last !== last) begin
                    record_mismatches++;
                    fail($sformatf("record %0d reads 0x%h last %0b (segment %0d length %0d), expected 0x%h last %0b (segment %0d length %0d)",
                                   records_received, rec_data, rec_last, rec_data[37:23], rec_data[22:7],
                                   data, last, data[37:23], data[22:7]));
                end
            end
        end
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

    // Write the block and the model alike, with the read gate low
    task automatic write_both(bit [11:0] address, bit [31:0] data);
        axi_write(address, data);
        model.write_register(address, data, 4'hF);
    endtask

    // Wait until no command is pending and the back end has finished
    // TRACK_OPEN is left out, because a band keeps its last segment open between tracks.
    task automatic wait_back_end(string label);
        bit [31:0] command;
        bit [31:0] status;
        for (int reads = 0; reads < IDLE_LIMIT_READS; reads++) begin
            axi_read(COMMAND, command);
            axi_read(STATUS, status);
            if (command == 32'd0 && (status & (BACKEND_BUSY_STATUS | STREAMING_STATUS)) == 32'd0) begin
                return;
            end
        end
        abandon($sformatf("%s: the back end stayed busy (COMMAND 0x%0h, STATUS 0x%0h)", label, command, status));
    endtask

    function automatic string counter_name(int index);
        case (index)
            0: return "SAMPLE_COUNT";
            1: return "SEGMENT_COUNT";
            2: return "ASPERITY_SEGMENTS";
            3: return "DROPOUT_SEGMENTS";
            4: return "TRACK_COUNT";
            5: return "TRACK_DROPS";
            6: return "RUN_DROPS";
            7: return "RECORD_DROPS";
            8: return "LIST_LENGTH";
            default: return "RECORDS_SENT";
        endcase
    endfunction

    // Read the ten status counters against the model
    task automatic check_counters(string label);
        bit [31:0] value;
        bit [11:0] address;
        for (int index = 0; index < COUNTERS; index++) begin
            address = SAMPLE_COUNT + 12'(4 * index);
            axi_read(address, value);
            check($sformatf("%s: %s", label, counter_name(index)), value, model.read_register(address));
        end
    endtask

    //------------------------------------------------------------------
    // Read channel
    //------------------------------------------------------------------

    // Mix the seed, an index and a salt into a small number below range
    function automatic int pick(int seed, int index, int salt, int range);
        bit [31:0] mixed;
        mixed = 32'(seed) * 32'h9E37_79B1 ^ 32'(index) * 32'h85EB_CA6B ^ 32'(salt) * 32'hC2B2_AE35;
        mixed = mixed ^ (mixed >> 15);
        mixed = mixed * 32'h2C1B_3C6D;
        mixed = mixed ^ (mixed >> 13);
        return int'(mixed % 32'(range));
    endfunction

    task automatic send_pair(track_t track, int segment, int sample0, int sample1);
        @(negedge core_clk);
        rc_read_gate = 1'b1;
        rc_sample0 = 8'(sample0);
        rc_sample1 = 8'(sample1);
        rc_cylinder = track.cylinder;
        rc_head = track.head;
        rc_segment = 15'(segment);
    endtask

    task automatic send_idle(int cycles);
        repeat (cycles) begin
            @(negedge core_clk);
            rc_read_gate = 1'b0;
        end
    endtask

    // Send one flagged segment, with a hit of either sign and sometimes a quiet second pair
    task automatic send_flagged(track_t track, int segment);
        int magnitude;
        int sign;
        magnitude = 64 + pick(track.seed, segment, 3, 64);
        sign = pick(track.seed, segment, 4, 2) == 0 ? 1 : -1;
        send_pair(track, segment, sign * magnitude, sign * (64 + pick(track.seed, segment, 5, 64)));
        if (pick(track.seed, segment, 6, 8) == 0) begin
            send_pair(track, segment, pick(track.seed, segment, 7, 81) - 40, pick(track.seed, segment, 8, 81) - 40);
        end
    endtask

    task automatic send_quiet(track_t track, int segment);
        send_pair(track, segment, pick(track.seed, segment, 9, 81) - 40, pick(track.seed, segment, 10, 81) - 40);
    endtask

    function automatic int run_first(track_t track, int run);
        if (track.from_first && run == 0) begin
            return 0;
        end
        return 2 * WORD_SEGMENTS * run + WORD_SEGMENTS - 1 - pick(track.seed, run, 1, MAX_SIDE);
    endfunction

    function automatic int run_last(track_t track, int run);
        if (track.to_last && run == RUNS_PER_TRACK - 1) begin
            return LAST_SEGMENT;
        end
        return 2 * WORD_SEGMENTS * run + WORD_SEGMENTS + pick(track.seed, run, 2, MAX_SIDE);
    endfunction

    // Scan a track of 128 runs, one quiet segment after each
    task automatic scan_track(track_t track);
        int flagged;
        flagged = 0;
        for (int run = 0; run < RUNS_PER_TRACK; run++) begin
            for (int segment = run_first(track, run); segment <= run_last(track, run); segment++) begin
                send_flagged(track, segment);
                flagged++;
            end
            if (run_last(track, run) < 2 * WORD_SEGMENTS * run + WORD_SEGMENTS + QUIET_OFFSET) begin
                send_quiet(track, 2 * WORD_SEGMENTS * run + WORD_SEGMENTS + QUIET_OFFSET);
            end
        end
        send_idle(16);
        note($sformatf("cylinder %0d head %0d: %0d flagged segments from %0d to %0d", track.cylinder, track.head,
                       flagged, run_first(track, 0), run_last(track, RUNS_PER_TRACK - 1)));
    endtask

    //------------------------------------------------------------------
    // Bands
    //------------------------------------------------------------------

    task automatic flush_and_check(string label);
        int expected;
        int received_before;
        received_before = records_received;
        write_both(COMMAND, FLUSH_COMMAND);
        expected = model.expected_count();
        wait_back_end(label);
        send_idle(8);
        note($sformatf("%s: flush sent %0d records, the model expects %0d", label,
                       records_received - received_before, expected));
        checks++;
        if (model.expected_count() != 0) begin
            fail($sformatf("%s: %0d records expected after the flush never came", label, model.expected_count()));
        end
    endtask

    // Wait for the back end between the tracks of a band, so that the next bitmap is clean
    task automatic scan_band(string label, track_t tracks[$]);
        for (int index = 0; index < tracks.size(); index++) begin
            scan_track(tracks[index]);
            wait_back_end(label);
            if (model.list_length() != 0) begin
                flush_and_check($sformatf("%s after track %0d", label, index));
            end
        end
        note($sformatf("%s: stop", label));
        write_both(COMMAND, STOP_COMMAND);
        wait_back_end(label);
        flush_and_check($sformatf("%s after the stop", label));
        check_counters(label);
    endtask

    function automatic track_t make_track(int cylinder, int head, int seed, bit from_first, bit to_last);
        track_t track;
        track.cylinder = 20'(cylinder);
        track.head = 4'(head);
        track.seed = seed;
        track.from_first = from_first;
        track.to_last = to_last;
        return track;
    endfunction

    //------------------------------------------------------------------
    // Main
    //------------------------------------------------------------------

    initial begin : main
        track_t tracks[$];

        model = new(TAPS);
        note("reset all three domains");
        repeat (8) @(negedge core_clk);
        core_rst_n = 1'b1;
        ctrl_rst_n = 1'b1;
        fmt_rst_n = 1'b1;
        model_live = 1'b1;
        repeat (8) @(negedge core_clk);

        // Configure one-pair flags over the full track
        write_both(TRACK_SEGMENTS, FULL_TRACK);
        write_both(EQ_CONTROL, ADAPT_OFF);
        write_both(TRACKER_CONTROL, BASELINE_FOLLOWS);
        write_both(ASPERITY, ONE_HIT_AT_64);
        write_both(DROPOUT, DROPOUT_OFF);
        wait_back_end("reset");

        // Put two tracks in each bitmap, the first of each reaching segments 0 and 32767
        note("ring band: eight tracks two cylinders apart, bitmaps 0 to 3 twice");
        for (int index = 0; index < 8; index++) begin
            tracks.push_back(make_track(100 + 2 * index, 1, 11 + index, index < 4, index < 4));
        end
        scan_band("ring band", tracks);

        // Dilate across neighbours, so that bitmaps are also read as the tracks before and after
        note("neighbour band: three adjacent cylinders");
        tracks.delete();
        tracks.push_back(make_track(300, 2, 31, 1'b0, 1'b1));
        tracks.push_back(make_track(301, 2, 32, 1'b1, 1'b0));
        tracks.push_back(make_track(302, 2, 33, 1'b0, 1'b0));
        scan_band("neighbour band", tracks);

        // Cut the track inside word 233, so that later flags are discarded and run 116 is clipped
        note("short band: TRACK_SEGMENTS 29826, flags sent up to segment 32767");
        write_both(TRACK_SEGMENTS, 32'd29826);
        tracks.delete();
        tracks.push_back(make_track(400, 3, 41, 1'b1, 1'b1));
        scan_band("short band", tracks);

        if (failures == 0) begin
            $display("PASS bitmap_reach %0d/%0d checks, %0d records", checks, checks, records_received);
            $finish;
        end else begin
            $display("FAIL bitmap_reach %0d/%0d checks, %0d records differ, first: %s", checks - failures, checks,
                     record_mismatches, first_failure);
            $fatal(1, "bitmap_reach: %0d checks failed", failures);
        end
    end

endmodule
