// Reset overlap sweep

`timescale 1ns/1ps

module mds_reset_overlap_tb;

    localparam real FMT_PERIOD_NS = 1.6667;
    localparam real PIN_PHASE = 0.3;
    localparam int  RESET_LEAD_CYCLES = 24;
    localparam int  CTRL_RESET_CYCLES = 8;
    localparam int  RUN_LIMIT_CYCLES = 4000000;
    localparam int  IDLE_LIMIT_READS = 400;
    localparam int  TAPS = 9;
    localparam int  SETTINGS = 7;

    // Register offsets
    localparam bit [11:0] ID = 12'h000;
    localparam bit [11:0] COMMAND = 12'h004;
    localparam bit [11:0] STATUS = 12'h008;
    localparam bit [11:0] WEIGHT_INIT = 12'h040;
    localparam bit [11:0] WEIGHT = 12'h080;
    localparam bit [11:0] SAMPLE_COUNT = 12'h100;
    localparam bit [11:0] LIST_LENGTH = 12'h120;
    localparam bit [11:0] RECORDS_SENT = 12'h124;
    localparam bit [31:0] ID_VALUE = 32'h4D44_5331;

    // Commands
    localparam bit [31:0] STOP_COMMAND = 32'h1;
    localparam bit [31:0] FLUSH_COMMAND = 32'h2;

    // Settings, from TRACK_SEGMENTS at 0x010 to DROPOUT at 0x028
    localparam bit [11:0] FIRST_SETTING = 12'h010;

    // Status counters from SAMPLE_COUNT to RECORDS_SENT
    localparam int COUNTERS = 10;

    // Settings of the probe's adaptation burst
    // The reset EQ_CONTROL step of 10 rounds every update to 0, so the burst
    // writes its own step and a fast tracker to show SLICER_TARGET and
    // ADAPT_FLOOR. Both writes come after the stream has used the copies.
    localparam bit [31:0] PROBE_EQ_CONTROL = 32'h13;
    localparam bit [31:0] PROBE_TRACKER_CONTROL = 32'h22;
    localparam int        PROBE_QUIET_PAIRS = 32;
    localparam int        PROBE_ADAPT_PAIRS = 32;

    typedef enum int {
        OUTCOME_RESET,
        OUTCOME_KEPT,
        OUTCOME_MIXED
    } outcome_t;

    real core_period_ns = 1.25;

    // Clocks and resets
    logic core_clk = 1'b0;
    logic ctrl_clk = 1'b0;
    logic fmt_clk = 1'b0;
    logic core_rst_n = 1'b1;
    logic ctrl_rst_n = 1'b1;
    logic fmt_rst_n = 1'b1;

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
    int    cases_run = 0;
    int    cases_failed = 0;
    string first_failure = "";
    string case_label = "power-up";

    function automatic void note(string message);
        $display("%10.1f ns: reset_overlap: %s", $realtime, message);
    endfunction

    function automatic void fail(string message);
        failures++;
        $display("%10.1f ns: reset_overlap: FAIL  %s: %s", $realtime, case_label, message);
        if (first_failure == "") begin
            first_failure = $sformatf("%s: %s", case_label, message);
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
        $display("%10.1f ns: reset_overlap: %s: %s", $realtime, case_label, reason);
        $display("FAIL reset_overlap %0d/%0d cases %s: %s", cases_run - cases_failed, cases_run + 1, case_label, reason);
        $finish;
    endtask

    initial begin : watchdog
        #(1.25 * RUN_LIMIT_CYCLES);
        abandon($sformatf("watchdog: the sweep did not finish within %0d core cycles", RUN_LIMIT_CYCLES));
    end

    //------------------------------------------------------------------
    // Output monitors
    //------------------------------------------------------------------

    // Judge the outputs only after the first reset has passed the synchronizers
    // The data outputs have no reset and are judged only while their valid is
    // high. fmt_out_data is never judged, because the sector bus stays idle.
    bit          outputs_judged = 1'b0;
    bit          records_allowed = 1'b0;
    bit [63:0]   records[$];
    bit          last_seen[$];

    always @(posedge core_clk) begin : output_monitor
        if (outputs_judged) begin
            string unknown;
            unknown = "";
            if ($isunknown(rec_last)) unknown = {unknown, " rec_last"};
            if ($isunknown(rec_valid)) unknown = {unknown, " rec_valid"};
            if ($isunknown(s_axi_awready)) unknown = {unknown, " s_axi_awready"};
            if ($isunknown(s_axi_wready)) unknown = {unknown, " s_axi_wready"};
            if ($isunknown(s_axi_bresp)) unknown = {unknown, " s_axi_bresp"};
            if ($isunknown(s_axi_bvalid)) unknown = {unknown, " s_axi_bvalid"};
            if ($isunknown(s_axi_arready)) unknown = {unknown, " s_axi_arready"};
            if ($isunknown(s_axi_rresp)) unknown = {unknown, " s_axi_rresp"};
            if ($isunknown(s_axi_rvalid)) unknown = {unknown, " s_axi_rvalid"};
            if ($isunknown(fmt_out_valid)) unknown = {unknown, " fmt_out_valid"};
            if ($isunknown(scan_out)) unknown = {unknown, " scan_out"};
            if (unknown != "") begin
                fail({"unknown control outputs:", unknown});
            end
            if (rec_valid === 1'b1 && $isunknown(rec_data)) begin
                fail("rec_data unknown while rec_valid is high");
            end
            if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata)) begin
                fail("s_axi_rdata unknown while s_axi_rvalid is high");
            end
            if (fmt_out_valid !== 1'b0) begin
                fail("fmt_out_valid high with the sector bus idle");
            end
            if (rec_valid === 1'b1 && !records_allowed) begin
                fail($sformatf("rec_valid high without a flush, rec_data 0x%h", rec_data));
            end
        end
        if (rec_valid === 1'b1 && rec_ready === 1'b1 && records_allowed) begin
            records.push_back(rec_data);
            last_seen.push_back(rec_last);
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

    task automatic expect_register(bit [11:0] address, bit [31:0] expected, string label);
        bit [31:0] value;
        axi_read(address, value);
        check(label, value, expected);
    endtask

    // Wait until no command is pending and the core reports itself idle
    task automatic wait_idle(string label);
        bit [31:0] command;
        bit [31:0] status;
        for (int reads = 0; reads < IDLE_LIMIT_READS; reads++) begin
            axi_read(COMMAND, command);
            axi_read(STATUS, status);
            if (command == 32'd0 && status == 32'd0) begin
                return;
            end
        end
        abandon($sformatf("%s: the block stayed busy (COMMAND 0x%0h, STATUS 0x%0h)", label, command, status));
    endtask

    //------------------------------------------------------------------
    // Settings
    //------------------------------------------------------------------

    function automatic bit [11:0] setting_address(int index);
        return FIRST_SETTING + 12'(4 * index);
    endfunction

    function automatic bit [31:0] setting_reset(int index);
        case (index)
            0: return 32'h8000;
            1: return 32'h1A;
            2: return 32'd64;
            3: return 32'd0;
            4: return 32'h68;
            5: return 32'h0010_0028;
            default: return 32'h0020_0008;
        endcase
    endfunction

    // Written values, each far enough from its reset value to change the probe
    function automatic bit [31:0] setting_written(int index);
        case (index)
            0: return 32'd5;
            1: return 32'h14;
            2: return 32'd24;
            3: return 32'd6;
            4: return 32'h43;
            5: return 32'h0004_0012;
            default: return 32'h0006_000C;
        endcase
    endfunction

    function automatic string setting_name(int index);
        case (index)
            0: return "TRACK_SEGMENTS";
            1: return "EQ_CONTROL";
            2: return "SLICER_TARGET";
            3: return "ADAPT_FLOOR";
            4: return "TRACKER_CONTROL";
            5: return "ASPERITY";
            default: return "DROPOUT";
        endcase
    endfunction

    // Written starting weights, 20-bit signed
    function automatic bit [19:0] weight_written(int k);
        case (k)
            0: return 20'h38000;
            1: return 20'h01800;
            2: return 20'hFE800;
            3: return 20'h00C00;
            4: return 20'hFF400;
            5: return 20'h00600;
            6: return 20'hFFA00;
            7: return 20'h00300;
            8: return 20'hFFD00;
            default: return 20'h12345 + 20'(k);
        endcase
    endfunction

    // Write every setting, each from the written or the reset set by its bit in mask
    task automatic write_settings(bit [SETTINGS-1:0] written_mask, bit weights_written);
        for (int index = 0; index < SETTINGS; index++) begin
            axi_write(setting_address(index), written_mask[index] ? setting_written(index) : setting_reset(index));
        end
        for (int k = 0; k < 16; k++) begin
            axi_write(WEIGHT_INIT + 12'(4 * k), weights_written ? 32'(weight_written(k)) : reset_weight(k));
        end
    endtask

    function automatic bit [31:0] reset_weight(int k);
        return (k == 0) ? 32'h0004_0000 : 32'd0;
    endfunction

    function automatic bit [31:0] signed_weight(bit [19:0] value);
        return {{12{value[19]}}, value};
    endfunction

    //------------------------------------------------------------------
    // Resets
    //------------------------------------------------------------------

    // Pulse the core reset pin alone, at its minimum length
    task automatic core_reset_alone();
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (4) @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (8) @(negedge core_clk);
    endtask

    // Apply both reset pins, timed from a core_clk edge on which ctrl_clk also rises
    // ctrl_offset is the fall of ctrl_rst_n less the rise of core_rst_n, in core_clk cycles.
    task automatic apply_pair(real ctrl_offset, int core_cycles, bit odd_edge);
        real core_rise;
        real ctrl_fall;
        @(posedge ctrl_clk);
        core_rise = (RESET_LEAD_CYCLES + odd_edge + PIN_PHASE) * core_period_ns;
        ctrl_fall = core_rise + ctrl_offset * core_period_ns;
        fork
            begin
                #(core_rise - core_cycles * core_period_ns);
                core_rst_n = 1'b0;
                #(core_cycles * core_period_ns);
                core_rst_n = 1'b1;
            end
            begin
                #(ctrl_fall);
                ctrl_rst_n = 1'b0;
                #(CTRL_RESET_CYCLES * core_period_ns);
                ctrl_rst_n = 1'b1;
            end
        join

        // Let the later release pass the synchronizers and the extension
        repeat (12) @(negedge core_clk);
    endtask

    //------------------------------------------------------------------
    // Probe stream
    //------------------------------------------------------------------

    bit [15:0] noise_state = 16'hACE1;

    // Step a 16-bit LFSR and return a value from -16 to 15
    function automatic int noise();
        noise_state = {noise_state[14:0], noise_state[15] ^ noise_state[13] ^ noise_state[12] ^ noise_state[10]};
        return int'(noise_state[4:0]) - 16;
    endfunction

    function automatic bit [7:0] sample(int dc, int amplitude);
        int value;
        value = dc + (amplitude * noise()) / 4;
        if (value > 127) value = 127;
        if (value < -128) value = -128;
        return 8'(value);
    endfunction

    task automatic send_segment(bit [19:0] cylinder, bit [3:0] head, int segment, int dc, int amplitude, int pairs);
        repeat (pairs) begin
            @(negedge core_clk);
            rc_read_gate = 1'b1;
            rc_sample0 = sample(dc, amplitude);
            rc_sample1 = sample(dc, amplitude);
            rc_cylinder = cylinder;
            rc_head = head;
            rc_segment = 15'(segment);
        end
        @(negedge core_clk);
        rc_read_gate = 1'b0;
    endtask

    // Send the six probe segments of one track
    // The asperity segment is long because the reset tracker settings follow
    // a baseline shift over about 256 pairs. The short quiet segment 2 is a
    // dropout only under the written DROPOUT run of 6.
    task automatic send_track(bit [19:0] cylinder);
        send_segment(cylinder, 4'd1, 0, 0, 20, 48);
        send_segment(cylinder, 4'd1, 1, 30, 8, 32);
        send_segment(cylinder, 4'd1, 2, 0, 0, 40);
        send_segment(cylinder, 4'd1, 3, 100, 8, 160);
        send_segment(cylinder, 4'd1, 4, 0, 20, 48);
        send_segment(cylinder, 4'd1, 5, 0, 0, 200);
    endtask

    // Scan two neighbour tracks, stop, flush, and fold every result into one signature
    task automatic probe(output bit [31:0] signature, input bit verbose);
        bit [31:0] value;
        noise_state = 16'hACE1;
        records.delete();
        last_seen.delete();
        signature = 32'h811C_9DC5;

        send_track(20'd3);
        send_track(20'd4);
        repeat (16) @(negedge core_clk);
        for (int k = 0; k < TAPS; k++) begin
            axi_read(WEIGHT + 12'(4 * k), value);
            signature = fold(signature, value);
            if (verbose) note($sformatf("  WEIGHT[%0d] after the stream 0x%h", k, value));
        end

        axi_write(COMMAND, STOP_COMMAND);
        wait_idle("probe stop");
        records_allowed = 1'b1;
        axi_write(COMMAND, FLUSH_COMMAND);
        wait_idle("probe flush");
        records_allowed = 1'b0;

        for (int counter = 0; counter < COUNTERS; counter++) begin
            axi_read(SAMPLE_COUNT + 12'(4 * counter), value);
            signature = fold(signature, value);
            if (verbose) note($sformatf("  counter 0x%h reads %0d", SAMPLE_COUNT + 12'(4 * counter), value));
        end
        foreach (records[index]) begin
            bit [63:0] record;
            record = records[index];
            signature = fold(signature, record[63:32]);
            signature = fold(signature, record[31:0]);
            signature = fold(signature, 32'(last_seen[index]));
            if (verbose) note($sformatf("  record 0x%h last %0d", record, last_seen[index]));
        end
        signature = fold(signature, 32'(records.size()));

        // Adapt for a short burst with a fixed step, then read the weights again
        axi_write(setting_address(1), PROBE_EQ_CONTROL);
        axi_write(setting_address(4), PROBE_TRACKER_CONTROL);
        send_segment(20'd10, 4'd2, 0, 0, 1, PROBE_QUIET_PAIRS);
        send_segment(20'd10, 4'd2, 0, 0, 20, PROBE_ADAPT_PAIRS);
        repeat (16) @(negedge core_clk);
        for (int k = 0; k < TAPS; k++) begin
            axi_read(WEIGHT + 12'(4 * k), value);
            signature = fold(signature, value);
            if (verbose) note($sformatf("  WEIGHT[%0d] after the adaptation burst 0x%h", k, value));
        end
        axi_write(COMMAND, STOP_COMMAND);
        wait_idle("probe adaptation burst");
    endtask

    function automatic bit [31:0] fold(bit [31:0] signature, bit [31:0] value);
        return (signature ^ value) * 32'h0100_0193;
    endfunction

    //------------------------------------------------------------------
    // References
    //------------------------------------------------------------------

    bit [31:0] reset_signature;
    bit [31:0] kept_signature;

    // Load the core copies with a chosen set through a core reset alone, then probe
    task automatic probe_with(bit [SETTINGS-1:0] written_mask, bit weights_written, output bit [31:0] signature,
                              input bit verbose);
        write_settings(written_mask, weights_written);
        core_reset_alone();
        wait_idle("reference reset");
        probe(signature, verbose);
    endtask

    // Each setting alone must change the probe, or a copy left behind would go unseen
    task automatic find_references();
        bit [31:0] signature;
        case_label = "reference";
        note("reference: every core copy at its reset value");
        probe_with('0, 1'b0, reset_signature, 1'b1);
        note($sformatf("reference: signature 0x%h", reset_signature));
        note("reference: every core copy at its written value");
        probe_with('1, 1'b1, kept_signature, 1'b1);
        note($sformatf("reference: signature 0x%h", kept_signature));
        checks++;
        if (reset_signature == kept_signature) begin
            fail("the probe does not tell reset copies from written ones");
        end

        // Skip the single-setting probes with +base_references, for the slow four-state run
        if ($test$plusargs("base_references")) begin
            note("reference: single-setting probes skipped");
            return;
        end
        for (int index = 0; index < SETTINGS; index++) begin
            probe_with(SETTINGS'(1) << index, 1'b0, signature, 1'b0);
            checks++;
            if (signature == reset_signature) begin
                fail($sformatf("the probe does not see %s written among reset copies", setting_name(index)));
            end
            probe_with(~(SETTINGS'(1) << index), 1'b1, signature, 1'b0);
            checks++;
            if (signature == kept_signature) begin
                fail($sformatf("the probe does not see %s reset among written copies", setting_name(index)));
            end
            note($sformatf("reference: the probe sees %s alone in both sets", setting_name(index)));
        end
    endtask

    //------------------------------------------------------------------
    // Sweep
    //------------------------------------------------------------------

    real      result_offset[$];
    int       result_outcome[$];
    bit       result_passed[$];

    function automatic string outcome_name(outcome_t outcome);
        case (outcome)
            OUTCOME_RESET: return "reset";
            OUTCOME_KEPT: return "kept";
            default: return "mixed";
        endcase
    endfunction

    // The documented window, counted from the pins in core_clk cycles
    function automatic string expected_outcome(real offset);
        if (offset <= -8.0) return "reset";
        if (offset >= 2.0) return "kept";
        return "either";
    endfunction

    task automatic run_case(real offset, int core_cycles, bit odd_edge);
        bit [31:0] value;
        bit [31:0] signature;
        int        failures_before;
        int        weights_reset;
        int        weights_kept;
        outcome_t  outcome;
        string     expected;

        case_label = $sformatf("offset %0.2f core %0d %s", offset, core_cycles, odd_edge ? "odd" : "even");
        failures_before = failures;
        expected = expected_outcome(offset);

        // Load the written settings into the register file and the core copies
        write_settings('1, 1'b1);
        repeat (4) @(negedge core_clk);

        apply_pair(offset, core_cycles, odd_edge);

        // Check that the ports are idle after the reset
        check("rec_valid after the reset", 32'(rec_valid), 32'd0);
        check("s_axi_bvalid after the reset", 32'(s_axi_bvalid), 32'd0);
        check("s_axi_rvalid after the reset", 32'(s_axi_rvalid), 32'd0);

        // Read the register file at its reset values
        expect_register(ID, ID_VALUE, "ID");
        expect_register(COMMAND, 32'd0, "COMMAND");
        for (int index = 0; index < SETTINGS; index++) begin
            expect_register(setting_address(index), setting_reset(index), setting_name(index));
        end
        for (int k = 0; k < 16; k++) begin
            expect_register(WEIGHT_INIT + 12'(4 * k), reset_weight(k), $sformatf("WEIGHT_INIT[%0d]", k));
        end

        // Read the status counters and the list as cleared
        for (int counter = 0; counter < COUNTERS; counter++) begin
            expect_register(SAMPLE_COUNT + 12'(4 * counter), 32'd0, $sformatf("counter 0x%h", SAMPLE_COUNT + 12'(4 * counter)));
        end

        // Classify the weights as loaded from reset or from written copies
        weights_reset = 0;
        weights_kept = 0;
        for (int k = 0; k < 16; k++) begin
            axi_read(WEIGHT + 12'(4 * k), value);
            if (k >= TAPS) begin
                check($sformatf("WEIGHT[%0d]", k), value, 32'd0);
            end else begin
                if (value == reset_weight(k)) weights_reset++;
                if (value == signed_weight(weight_written(k))) weights_kept++;
            end
        end
        if (weights_reset == TAPS) begin
            outcome = OUTCOME_RESET;
        end else if (weights_kept == TAPS) begin
            outcome = OUTCOME_KEPT;
        end else begin
            outcome = OUTCOME_MIXED;
            fail($sformatf("weights mixed, %0d at reset and %0d written of %0d", weights_reset, weights_kept, TAPS));
        end
        checks++;
        if (expected != "either" && outcome_name(outcome) != expected) begin
            fail($sformatf("core copies %s, the window gives %s", outcome_name(outcome), expected));
        end

        // Wait out the bitmap clears, then expect STATUS and COMMAND at 0
        wait_idle("after the reset");

        // Run the probe and compare it with the reference of the same outcome
        probe(signature, 1'b0);
        checks++;
        if (outcome == OUTCOME_RESET && signature != reset_signature) begin
            fail($sformatf("probe signature 0x%h, not that of reset copies 0x%h", signature, reset_signature));
        end else if (outcome == OUTCOME_KEPT && signature != kept_signature) begin
            fail($sformatf("probe signature 0x%h, not that of written copies 0x%h", signature, kept_signature));
        end

        // Write and read back a setting
        axi_write(setting_address(3), 32'h155);
        expect_register(setting_address(3), 32'h155, "ADAPT_FLOOR written after the reset");

        cases_run++;
        if (failures != failures_before) cases_failed++;
        result_offset.push_back(offset);
        result_outcome.push_back(int'(outcome));
        result_passed.push_back(failures == failures_before);
        note($sformatf("%-28s %-6s expected %-6s %s", case_label, outcome_name(outcome), expected,
                       (failures == failures_before) ? "ok" : "FAIL"));
    endtask

    // Print one row for each offset, with the outcome of each core length and edge
    task automatic print_table();
        note("offset (core cycles) | core 4 even | core 4 odd | core 16 even | core 16 odd | window");
        for (int index = 0; index < result_offset.size(); index += 4) begin
            string row;
            row = $sformatf("%6.2f (%5.2f ctrl)", result_offset[index], result_offset[index] / 2.0);
            for (int column = 0; column < 4 && index + column < result_offset.size(); column++) begin
                row = {row, $sformatf(" | %-5s %-4s", outcome_name(outcome_t'(result_outcome[index + column])),
                                      result_passed[index + column] ? "" : "FAIL")};
            end
            note($sformatf("%s | %s", row, expected_outcome(result_offset[index])));
        end
    endtask

    //------------------------------------------------------------------
    // Main
    //------------------------------------------------------------------

    real first_offset = -12.0;
    real last_offset = 4.0;
    real offset_step = 0.25;

    initial begin : main
        void'($value$plusargs("first_offset=%f", first_offset));
        void'($value$plusargs("last_offset=%f", last_offset));
        void'($value$plusargs("offset_step=%f", offset_step));

        // Reset all three domains together from the power-up state
        note("power-up: all three resets low for 16 core cycles");
        #(0.1);
        core_rst_n = 1'b0;
        ctrl_rst_n = 1'b0;
        fmt_rst_n = 1'b0;
        repeat (16) @(negedge core_clk);
        core_rst_n = 1'b1;
        ctrl_rst_n = 1'b1;
        fmt_rst_n = 1'b1;
        repeat (12) @(negedge core_clk);
        outputs_judged = 1'b1;
        wait_idle("power-up");

        find_references();

        // Sweep the control reset across the release of the core reset
        note($sformatf("sweep: control reset offsets %0.2f to %0.2f core cycles in steps of %0.2f",
                       first_offset, last_offset, offset_step));
        for (int step = 0; first_offset + step * offset_step <= last_offset + 0.001; step++) begin
            for (int length = 0; length < 2; length++) begin
                for (int odd = 0; odd < 2; odd++) begin
                    // Take only the long core reset on an even edge with +one_combination
                    if ($test$plusargs("one_combination") && (length == 0 || odd == 1)) continue;
                    run_case(first_offset + step * offset_step, (length == 0) ? 4 : 16, odd[0]);
                end
            end
        end

        print_table();
        if (failures == 0) begin
            $display("PASS reset_overlap %0d/%0d cases, %0d checks", cases_run, cases_run, checks);
        end else begin
            $display("FAIL reset_overlap %0d/%0d cases, %0d of %0d checks failed, first: %s",
                     cases_run - cases_failed, cases_run, failures, checks, first_failure);
        end
        $finish;
    end

endmodule
