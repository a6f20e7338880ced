// AXI withdrawal and BACKEND_BUSY testbench

`timescale 1ns/1ps

module mds_axi_busy_tb;

    localparam real CORE_PERIOD_NS = 1.25;
    localparam real FMT_PERIOD_NS = 1.6667;
    localparam real SAMPLE_DELAY_NS = 0.3;
    localparam int  RUN_LIMIT_CYCLES = 2000000;
    localparam int  IDLE_LIMIT_READS = 400;
    localparam int  HANDSHAKE_LIMIT_CYCLES = 64;
    localparam int  RECORD_LIMIT_CYCLES = 20000;
    localparam int  CTRL_RESET_CYCLES = 7;
    localparam int  OFFSETS = 4;
    localparam int  SHIFTS = 2;
    localparam bit [3:0] HEAD = 4'd1;

    // Limits on the fall of BACKEND_BUSY, in ctrl_clk cycles
    // After a flush's last record the stream ends within a few core cycles and
    // nothing else is queued, so 64 cycles is ample. After a stop come two
    // dilations of 256 words, their merges and the 256-cycle clear of the freed
    // bitmaps, which took 416 to 419 cycles from the write's response, so the
    // limit there is 1024 cycles from the response.
    localparam int  STREAM_IDLE_LIMIT = 64;
    localparam int  STOP_IDLE_LIMIT = 1024;

    // Register offsets
    localparam bit [11:0] ID = 12'h000;
    localparam bit [11:0] COMMAND = 12'h004;
    localparam bit [11:0] STATUS = 12'h008;
    localparam bit [11:0] TRACKER_CONTROL = 12'h020;
    localparam bit [11:0] ASPERITY = 12'h024;
    localparam bit [11:0] WEIGHT_INIT = 12'h040;
    localparam bit [11:0] WEIGHT = 12'h080;
    localparam bit [11:0] SEGMENT_COUNT = 12'h104;
    localparam bit [11:0] ASPERITY_SEGMENTS = 12'h108;
    localparam bit [11:0] TRACK_COUNT = 12'h110;
    localparam bit [11:0] LIST_LENGTH = 12'h120;
    localparam bit [11:0] RECORDS_SENT = 12'h124;

    // Register values
    localparam bit [31:0] ID_VALUE = 32'h4D44_5331;
    localparam bit [31:0] TRACKER_CONTROL_RESET = 32'h68;
    localparam bit [31:0] ASPERITY_RESET = 32'h0010_0028;
    localparam bit [31:0] ASPERITY_WRITTEN = 32'h0001_0001;
    localparam bit [31:0] WEIGHT_RESET = 32'h0004_0000;
    localparam bit [31:0] WEIGHT_WRITTEN = 32'h0001_2345;

    // Commands
    localparam bit [31:0] STOP_COMMAND = 32'h1;
    localparam bit [31:0] FLUSH_COMMAND = 32'h2;
    localparam bit [31:0] LOAD_COMMAND = 32'h4;

    // STATUS bits
    localparam bit [31:0] TRACK_OPEN = 32'h2;
    localparam bit [31:0] BACKEND_BUSY = 32'h4;
    localparam bit [31:0] STREAMING = 32'h8;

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

    // Number the core_clk rising edges; ctrl_clk rises on the odd ones
    int unsigned core_edges = 0;

    always @(posedge core_clk) begin : edge_counter
        core_edges++;
    end

    //------------------------------------------------------------------
    // Results
    //------------------------------------------------------------------

    int    checks = 0;
    int    failures = 0;
    string first_failure = "";
    string case_label = "power-up";
    int    case_failures = 0;
    string case_names[$];
    bit    case_passed[$];

    // A run of a loop reports its first failure in its own line
    bit    run_quiet = 1'b0;
    int    run_failures = 0;
    string run_failure = "";

    function automatic void note(string message);
        $display("%10.1f ns: axi_busy: %s", $realtime, message);
    endfunction

    function automatic void fail(string message);
        failures++;
        if (!run_quiet) begin
            $display("%10.1f ns: axi_busy: FAIL  %s: %s", $realtime, case_label, message);
        end else if (run_failure == "") begin
            run_failure = message;
        end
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
        $display("%10.1f ns: axi_busy: %s: %s", $realtime, case_label, reason);
        $display("FAIL axi_busy %0d of %0d checks failed before a hang, first: %s: %s",
                 failures, checks, case_label, reason);
        $finish;
    endtask

    initial begin : watchdog
        #(CORE_PERIOD_NS * RUN_LIMIT_CYCLES);
        abandon($sformatf("watchdog: the testbench did not finish within %0d core cycles", RUN_LIMIT_CYCLES));
    end

    // Open and close a case, which gathers the failures of its runs
    function automatic void begin_case(string name);
        case_label = name;
        case_failures = failures;
    endfunction

    function automatic void begin_run(string label);
        case_label = label;
        run_quiet = 1'b1;
        run_failures = failures;
        run_failure = "";
    endfunction

    function automatic void end_run(string label, string summary);
        run_quiet = 1'b0;
        if (failures == run_failures) begin
            note($sformatf("%s: ok, %s", label, summary));
        end else begin
            note($sformatf("%s: FAIL, first of %0d: %s, %s", label, failures - run_failures, run_failure, summary));
        end
    endfunction

    function automatic void end_case(string name, string summary);
        string verdict;
        verdict = "ok";
        if (failures != case_failures) begin
            verdict = "FAIL";
        end
        case_names.push_back(name);
        case_passed.push_back(failures == case_failures);
        note($sformatf("%s: %s: %s", name, summary, verdict));
    endfunction

    //------------------------------------------------------------------
    // Cycle slots
    //------------------------------------------------------------------

    // Drivers change inputs at a falling core_clk edge. The slot of a ctrl_clk
    // edge is the falling core_clk edge just before it, where ctrl_clk is low.
    task automatic next_slot(output int unsigned coming_edge);
        @(negedge core_clk);
        while (ctrl_clk !== 1'b0) begin
            @(negedge core_clk);
        end
        coming_edge = core_edges + 1;
    endtask

    // Time of a numbered core_clk rising edge
    function automatic real edge_time(int unsigned number);
        return (real'(number) - 0.5) * CORE_PERIOD_NS;
    endfunction

    task automatic ctrl_cycles(int cycles);
        int unsigned coming_edge;
        repeat (cycles) next_slot(coming_edge);
    endtask

    task automatic core_cycles(int cycles);
        repeat (cycles) @(negedge core_clk);
    endtask

    // Wait for the falling core_clk edge just before a given rising edge
    task automatic wait_for_edge(int unsigned target);
        @(negedge core_clk);
        while (core_edges + 1 < target) begin
            @(negedge core_clk);
        end
        if (core_edges + 1 != target) begin
            fail($sformatf("edge %0d was planned too late, at edge %0d", target, core_edges + 1));
        end
    endtask

    //------------------------------------------------------------------
    // AXI monitor
    //------------------------------------------------------------------

    // Every transfer is counted at the coming edge from what the slot shows after the drivers
    bit          judging = 1'b0;
    int          write_handshakes = 0;
    int          write_responses = 0;
    int unsigned write_handshake_edge = 0;
    int unsigned write_response_edge = 0;
    int          read_handshakes = 0;
    int unsigned read_handshake_edge = 0;
    int unsigned read_data_edge = 0;
    int unsigned read_open[$];
    int unsigned read_edges[$];
    bit [31:0]   read_values[$];

    always @(negedge core_clk) begin : axi_monitor
        int unsigned coming_edge;
        if (ctrl_clk === 1'b0) begin
            #(SAMPLE_DELAY_NS);
            coming_edge = core_edges + 1;
            if (judging) begin
                if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) begin
                    fail($sformatf("an AXI ready or valid output is unknown at %0.1f ns", edge_time(coming_edge)));
                end
                if (s_axi_awready !== s_axi_wready) begin
                    fail($sformatf("s_axi_awready and s_axi_wready differ at %0.1f ns", edge_time(coming_edge)));
                end

                // Write channel
                if (s_axi_awready === 1'b1 && s_axi_awvalid && s_axi_wvalid) begin
                    write_handshakes++;
                    write_handshake_edge = coming_edge;
                end
                if (s_axi_bvalid === 1'b1) begin
                    if (write_handshakes == write_responses) begin
                        fail($sformatf("s_axi_bvalid high at %0.1f ns with no write handshake to answer, ctrl_rst_n %b",
                                       edge_time(coming_edge), ctrl_rst_n));
                    end else if (s_axi_bready) begin
                        write_responses++;
                        write_response_edge = coming_edge;
                        if (s_axi_bresp !== 2'b00) begin
                            fail($sformatf("s_axi_bresp is %b, not OKAY", s_axi_bresp));
                        end
                    end
                end

                // Read channel, data first, since a read is accepted only after the last one's data
                if (s_axi_rvalid === 1'b1) begin
                    if (read_open.size() == 0) begin
                        fail($sformatf("s_axi_rvalid high at %0.1f ns with no read handshake to answer, ctrl_rst_n %b",
                                       edge_time(coming_edge), ctrl_rst_n));
                    end else if (s_axi_rready) begin
                        read_edges.push_back(read_open.pop_front());
                        read_values.push_back(s_axi_rdata);
                        read_data_edge = coming_edge;
                        if (s_axi_rresp !== 2'b00) begin
                            fail($sformatf("s_axi_rresp is %b, not OKAY", s_axi_rresp));
                        end
                    end
                end
                if (s_axi_arready === 1'b1 && s_axi_arvalid) begin
                    read_handshakes++;
                    read_handshake_edge = coming_edge;
                    read_open.push_back(coming_edge);
                end
            end
        end
    end

    //------------------------------------------------------------------
    // Record monitor
    //------------------------------------------------------------------

    bit          records_allowed = 1'b0;
    bit          record_stray_seen = 1'b0;
    bit [63:0]   records[$];
    bit          records_last[$];
    int unsigned records_edge[$];

    always @(negedge core_clk) begin : record_monitor
        #(SAMPLE_DELAY_NS);
        if (judging) begin
            if ($isunknown(rec_valid)) begin
                fail("rec_valid is unknown");
            end
            if (rec_valid === 1'b1 && !records_allowed && !record_stray_seen) begin
                record_stray_seen = 1'b1;
                fail($sformatf("rec_valid high at %0.1f ns without a flush, rec_data 0x%h", edge_time(core_edges + 1), rec_data));
            end
            if (rec_valid === 1'b1 && rec_ready === 1'b1) begin
                records.push_back(rec_data);
                records_last.push_back(rec_last);
                records_edge.push_back(core_edges + 1);
            end
        end
    end

    // Hold rec_ready low for one cycle at the first record, when asked
    bit stall_pending = 1'b0;
    bit stall_release = 1'b0;

    always @(negedge core_clk) begin : record_stall
        if (stall_release) begin
            rec_ready = 1'b1;
            stall_release = 1'b0;
        end else if (stall_pending && rec_valid === 1'b1) begin
            rec_ready = 1'b0;
            stall_pending = 1'b0;
            stall_release = 1'b1;
        end
    end

    //------------------------------------------------------------------
    // Register access
    //------------------------------------------------------------------

    // Drive a write from the current slot and hold it until the monitor has seen its handshake
    task automatic drive_write(bit [11:0] address, bit [31:0] data);
        int unsigned coming_edge;
        int          handshakes;
        int          responses;
        handshakes = write_handshakes;
        responses = write_responses;
        s_axi_awaddr = address;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        for (int cycles = 0; write_handshakes == handshakes; cycles++) begin
            if (cycles > HANDSHAKE_LIMIT_CYCLES) begin
                abandon($sformatf("the write to 0x%h was not accepted", address));
            end
            next_slot(coming_edge);
        end
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        for (int cycles = 0; write_responses == responses; cycles++) begin
            if (cycles > HANDSHAKE_LIMIT_CYCLES) begin
                abandon($sformatf("the write to 0x%h got no response", address));
            end
            next_slot(coming_edge);
        end
    endtask

    task automatic axi_write(bit [11:0] address, bit [31:0] data);
        int unsigned coming_edge;
        next_slot(coming_edge);
        drive_write(address, data);
    endtask

    task automatic axi_read(bit [11:0] address, output bit [31:0] data);
        int unsigned coming_edge;
        int          handshakes;
        int          results;
        next_slot(coming_edge);
        handshakes = read_handshakes;
        results = read_values.size();
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        for (int cycles = 0; read_handshakes == handshakes; cycles++) begin
            if (cycles > HANDSHAKE_LIMIT_CYCLES) begin
                abandon($sformatf("the read of 0x%h was not accepted", address));
            end
            next_slot(coming_edge);
        end
        s_axi_arvalid = 1'b0;
        for (int cycles = 0; read_values.size() == results; cycles++) begin
            if (cycles > HANDSHAKE_LIMIT_CYCLES) begin
                abandon($sformatf("the read of 0x%h returned no data", address));
            end
            next_slot(coming_edge);
        end
        data = read_values[results];
    endtask

    task automatic expect_register(bit [11:0] address, bit [31:0] expected, string label);
        bit [31:0] value;
        axi_read(address, value);
        check(label, value, expected);
    endtask

    // Wait until no command is pending and STATUS reads 0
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
    // STATUS read train
    //------------------------------------------------------------------

    // Keep arvalid high on STATUS with rready high, so a read is accepted in every
    // ctrl_clk cycle that the slave allows. arvalid falls only after a handshake.
    bit train_on = 1'b0;
    bit train_stop = 1'b0;

    always @(negedge core_clk) begin : read_train
        if (ctrl_clk === 1'b0 && train_on) begin
            if (train_stop && read_handshake_edge == core_edges - 1) begin
                s_axi_arvalid = 1'b0;
                train_on = 1'b0;
            end else begin
                s_axi_araddr = STATUS;
                s_axi_arvalid = 1'b1;
            end
        end
    end

    // Start the train and return after its first handshake, at the next slot
    task automatic start_train(output int first_read);
        int unsigned coming_edge;
        int          handshakes;
        first_read = read_values.size() + read_open.size();
        handshakes = read_handshakes;
        train_stop = 1'b0;
        train_on = 1'b1;
        for (int cycles = 0; read_handshakes == handshakes; cycles++) begin
            if (cycles > HANDSHAKE_LIMIT_CYCLES) begin
                abandon("the STATUS read train was not accepted");
            end
            next_slot(coming_edge);
        end
    endtask

    task automatic stop_train();
        int unsigned coming_edge;
        train_stop = 1'b1;
        for (int cycles = 0; train_on || read_open.size() != 0; cycles++) begin
            if (cycles > HANDSHAKE_LIMIT_CYCLES) begin
                abandon("the STATUS read train did not end");
            end
            next_slot(coming_edge);
        end
        train_stop = 1'b0;
    endtask

    // Run the train until three reads accepted after an edge read idle_value, or a limit passes
    task automatic train_until_idle(int first_read, int unsigned after_edge, bit [31:0] idle_value, int limit_cycles);
        int unsigned coming_edge;
        int          idle_reads;
        int          index;
        idle_reads = 0;
        index = first_read;
        for (int cycles = 0; cycles < limit_cycles + 16 && idle_reads < 3; cycles++) begin
            next_slot(coming_edge);
            while (index < read_values.size()) begin
                if (read_edges[index] > after_edge) begin
                    idle_reads = (read_values[index] == idle_value) ? idle_reads + 1 : 0;
                end
                index++;
            end
        end
    endtask

    // Summarize the STATUS values of the reads accepted after an edge, in ctrl_clk cycles from it
    function automatic string train_text(int first_read, int end_read, int unsigned after_edge);
        string text;
        int    shown;
        text = "";
        shown = 0;
        for (int index = first_read; index < end_read && shown < 12; index++) begin
            if (read_edges[index] > after_edge) begin
                text = {text, $sformatf(" +%0d:%0h", (read_edges[index] - after_edge) / 2, read_values[index])};
                shown++;
            end
        end
        return text;
    endfunction

    // Judge the reads accepted after busy_from: BACKEND_BUSY in every one up to busy_until,
    // then 0 within idle_limit ctrl_clk cycles of busy_until, and 0 from then on.
    // busy_until of 0 stands for the first read of 0.
    function automatic void judge_train(int first_read, int end_read, int unsigned busy_from, int unsigned busy_until,
                                        bit [31:0] allowed_busy, int idle_limit, output string summary);
        int          busy_reads;
        int          index;
        int unsigned idle_edge;
        bit          idle_found;
        bit          busy_failed;
        bit          tail_failed;
        busy_reads = 0;
        idle_found = 1'b0;
        busy_failed = 1'b0;
        tail_failed = 1'b0;
        idle_edge = 0;
        for (index = first_read; index < end_read; index++) begin
            int unsigned accepted;
            bit [31:0]   value;
            accepted = read_edges[index];
            value = read_values[index];
            if (accepted <= busy_from) continue;
            if (!idle_found && (busy_until == 0 ? value != 32'd0 : accepted <= busy_until)) begin
                busy_reads++;
                if (((value & BACKEND_BUSY) == 0 || (value & ~allowed_busy) != 0) && !busy_failed) begin
                    busy_failed = 1'b1;
                    fail($sformatf("STATUS read accepted %0d ctrl cycles after the response reads 0x%0h, expected BACKEND_BUSY",
                                   (accepted - busy_from) / 2, value));
                end
            end else if (!idle_found && value == 32'd0) begin
                idle_found = 1'b1;
                idle_edge = accepted;
            end else if (idle_found && value != 32'd0 && !tail_failed) begin
                tail_failed = 1'b1;
                fail($sformatf("STATUS read accepted %0d ctrl cycles after the response reads 0x%0h after it read 0",
                               (accepted - busy_from) / 2, value));
            end else if (!idle_found && (value & ~(BACKEND_BUSY | STREAMING | TRACK_OPEN)) != 0 && !tail_failed) begin
                tail_failed = 1'b1;
                fail($sformatf("STATUS read accepted %0d ctrl cycles after the response reads 0x%0h",
                               (accepted - busy_from) / 2, value));
            end
        end
        checks += 3;
        if (busy_reads == 0) begin
            fail("no STATUS read was accepted while the work ran");
        end
        if (busy_until == 0) begin
            busy_until = busy_from;
        end
        if (!idle_found || idle_edge > busy_until + 2 * idle_limit) begin
            fail($sformatf("BACKEND_BUSY still high %0d ctrl cycles after the work ended",
                           idle_found ? (idle_edge - busy_until) / 2 : idle_limit));
        end
        summary = $sformatf("%0d busy reads, 0 read %0d ctrl cycles after the end", busy_reads,
                            idle_found ? (idle_edge - busy_until) / 2 : -1);
    endfunction

    //------------------------------------------------------------------
    // Read channel
    //------------------------------------------------------------------

    // Send pairs of one segment, the first taken at the coming edge
    task automatic send_pairs(bit [19:0] cylinder, int segment, int pairs, bit [7:0] early, bit [7:0] late);
        repeat (pairs) begin
            @(negedge core_clk);
            rc_read_gate = 1'b1;
            rc_sample0 = early;
            rc_sample1 = late;
            rc_cylinder = cylinder;
            rc_head = HEAD;
            rc_segment = 15'(segment);
        end
    endtask

    task automatic end_burst();
        @(negedge core_clk);
        rc_read_gate = 1'b0;
    endtask

    // Flagged segments hold 40 pairs of zero samples, a dropout under the reset
    // DROPOUT run of 32, and the others hold 8. Segments 1, 5 and 9 are flagged,
    // so a dilated track has runs 0 to 2, 4 to 6 and 8 to 10.
    function automatic int segment_pairs(int segment);
        return (segment % 4 == 1) ? 40 : 8;
    endfunction

    function automatic int track_pairs(int segments);
        int pairs;
        pairs = 0;
        for (int segment = 0; segment < segments; segment++) begin
            pairs += segment_pairs(segment);
        end
        return pairs;
    endfunction

    task automatic send_track(bit [19:0] cylinder, int segments);
        for (int segment = 0; segment < segments; segment++) begin
            send_pairs(cylinder, segment, segment_pairs(segment), 8'd0, 8'd0);
        end
    endtask

    // Scan two neighbour tracks, stop them and wait for their six records to be merged
    task automatic scan_band();
        send_track(20'd3, 12);
        send_track(20'd4, 12);
        end_burst();
        axi_write(COMMAND, STOP_COMMAND);
        wait_idle("band stop");
        expect_register(LIST_LENGTH, 32'd6, "LIST_LENGTH after the band");
    endtask

    function automatic bit [63:0] record_word(bit start, bit [19:0] cylinder, int segment, int length);
        return {start, 1'b0, cylinder, HEAD, 15'(segment), 16'(length), 7'd0};
    endfunction

    // Compare the records of one list from a position in the capture
    function automatic void check_list(int first, bit empty, string label);
        bit [63:0] expected[$];
        if (empty) begin
            expected.push_back({2'b11, 62'd0});
        end else begin
            for (int track = 0; track < 2; track++) begin
                for (int run = 0; run < 3; run++) begin
                    expected.push_back(record_word(track == 0 && run == 0, 20'(3 + track), 4 * run, 3));
                end
            end
        end
        checks++;
        if (records.size() < first + expected.size()) begin
            fail($sformatf("%s: %0d records, expected %0d", label, records.size() - first, expected.size()));
            return;
        end
        foreach (expected[index]) begin
            check($sformatf("%s record %0d", label, index), records[first + index][63:32], expected[index][63:32]);
            check($sformatf("%s record %0d low word", label, index), records[first + index][31:0], expected[index][31:0]);
            check($sformatf("%s rec_last of record %0d", label, index), 32'(records_last[first + index]),
                  32'(index == expected.size() - 1));
        end
    endfunction

    // Wait until a number of records have been transferred, and return the edge of the last
    task automatic wait_records(int count, output int unsigned last_edge);
        for (int cycles = 0; records.size() < count; cycles++) begin
            if (cycles > RECORD_LIMIT_CYCLES) begin
                abandon($sformatf("%0d of %0d records after %0d core cycles", records.size(), count, RECORD_LIMIT_CYCLES));
            end
            @(negedge core_clk);
        end
        last_edge = records_edge[count - 1];
    endtask

    //------------------------------------------------------------------
    // Resets
    //------------------------------------------------------------------

    // Reset the core alone, which reloads every core copy from the register file
    task automatic core_reset();
        @(negedge core_clk);
        core_rst_n = 1'b0;
        core_cycles(8);
        core_rst_n = 1'b1;
        core_cycles(8);
        wait_idle("core reset");
    endtask

    // Withdraw a write in a control reset before its handshake
    // The valids are high at edges e and e+1, so awready and wready are high
    // between e+1 and e+2. ctrl_rst_n falls there and the valids fall with it.
    task automatic withdrawn_write(bit [11:0] address, bit [31:0] data);
        int unsigned coming_edge;
        next_slot(coming_edge);
        s_axi_awaddr = address;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        next_slot(coming_edge);
        check("awready one cycle after the valids", 32'(s_axi_awready), 32'd0);
        next_slot(coming_edge);
        check("awready two cycles after the valids", 32'(s_axi_awready), 32'd1);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_awaddr = 12'hFFC;
        s_axi_wdata = 32'hFFFF_FFFF;
        ctrl_reset_from_slot();
    endtask

    // The same for a read, with arvalid dropped in the cycle that arready is high
    task automatic withdrawn_read(bit [11:0] address);
        int unsigned coming_edge;
        next_slot(coming_edge);
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        next_slot(coming_edge);
        check("arready one cycle after arvalid", 32'(s_axi_arready), 32'd0);
        next_slot(coming_edge);
        check("arready two cycles after arvalid", 32'(s_axi_arready), 32'd1);
        s_axi_arvalid = 1'b0;
        s_axi_araddr = 12'hFFC;
        ctrl_reset_from_slot();
    endtask

    // Hold ctrl_rst_n low over 7 ctrl_clk edges from this slot, then let the synchronizer release
    task automatic ctrl_reset_from_slot();
        ctrl_rst_n = 1'b0;
        ctrl_cycles(CTRL_RESET_CYCLES);
        ctrl_rst_n = 1'b1;
        ctrl_cycles(4);
    endtask

    //------------------------------------------------------------------
    // Fault 1: transfers withdrawn in a control reset
    //------------------------------------------------------------------

    // Carry out the same write without a reset, with the documented cycles
    task automatic control_write();
        int unsigned coming_edge;
        int unsigned valid_edge;
        int unsigned read_valid_edge;
        int unsigned write_accepted;
        int unsigned write_answered;
        int unsigned read_accepted;
        int unsigned read_answered;
        int          results;
        begin_case("control");

        // Hold the valids until the edge after the handshake
        next_slot(valid_edge);
        s_axi_awaddr = WEIGHT_INIT;
        s_axi_wdata = WEIGHT_WRITTEN;
        s_axi_wstrb = 4'hF;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        check("awready at the valids' first edge", 32'(s_axi_awready), 32'd0);
        next_slot(coming_edge);
        check("awready one edge after the valids", 32'(s_axi_awready), 32'd0);
        next_slot(coming_edge);
        check("awready two edges after the valids", 32'(s_axi_awready), 32'd1);
        check("bvalid at the handshake", 32'(s_axi_bvalid), 32'd0);
        next_slot(coming_edge);
        check("bvalid one edge after the handshake", 32'(s_axi_bvalid), 32'd1);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        ctrl_cycles(2);
        write_accepted = write_handshake_edge;
        write_answered = write_response_edge;
        check("write handshake, ctrl edges after the valids", (write_accepted - valid_edge) / 2, 32'd2);
        check("write response, ctrl edges after the handshake", (write_answered - write_accepted) / 2, 32'd1);
        expect_register(WEIGHT_INIT, WEIGHT_WRITTEN, "WEIGHT_INIT[0] after the write");
        axi_write(COMMAND, LOAD_COMMAND);
        core_cycles(16);
        expect_register(WEIGHT, WEIGHT_WRITTEN, "WEIGHT[0] after LOAD_WEIGHTS");

        // Time a read the same way
        results = read_values.size();
        next_slot(read_valid_edge);
        s_axi_araddr = ID;
        s_axi_arvalid = 1'b1;
        ctrl_cycles(3);
        s_axi_arvalid = 1'b0;
        ctrl_cycles(3);
        read_accepted = read_handshake_edge;
        read_answered = read_data_edge;
        check("read data count", read_values.size(), results + 1);
        check("read handshake, ctrl edges after arvalid", (read_accepted - read_valid_edge) / 2, 32'd2);
        check("read data, ctrl edges after the handshake", (read_answered - read_accepted) / 2, 32'd2);
        check("ID", read_values[results], ID_VALUE);

        // Put the register file back for the core resets of the next cases
        axi_write(WEIGHT_INIT, WEIGHT_RESET);
        axi_write(COMMAND, LOAD_COMMAND);
        core_cycles(16);
        expect_register(WEIGHT, WEIGHT_RESET, "WEIGHT[0] restored");
        end_case("control", $sformatf("awready +%0d and bvalid +%0d ctrl edges after the valids, rdata +%0d after arvalid",
                                      (write_accepted - valid_edge) / 2, (write_answered - valid_edge) / 2,
                                      (read_answered - read_valid_edge) / 2));
    endtask

    task automatic case_a();
        bit [31:0] weight;
        begin_case("A");
        core_reset();
        withdrawn_write(WEIGHT_INIT, WEIGHT_WRITTEN);
        axi_write(COMMAND, LOAD_COMMAND);
        core_cycles(16);
        axi_read(WEIGHT, weight);
        check("WEIGHT[0] after the withdrawn WEIGHT_INIT[0] write and LOAD_WEIGHTS", weight, WEIGHT_RESET);
        expect_register(WEIGHT_INIT, WEIGHT_RESET, "WEIGHT_INIT[0]");
        expect_register(COMMAND, 32'd0, "COMMAND");
        end_case("A", $sformatf("withdrawn WEIGHT_INIT[0] write, WEIGHT[0] 0x%h", weight));
    endtask

    task automatic case_b();
        bit [31:0] length;
        bit [31:0] sent;
        begin_case("B");
        core_reset();
        scan_band();
        record_stray_seen = 1'b0;
        withdrawn_write(COMMAND, FLUSH_COMMAND);
        core_cycles(400);
        axi_read(LIST_LENGTH, length);
        axi_read(RECORDS_SENT, sent);
        check("LIST_LENGTH after the withdrawn FLUSH", length, 32'd6);
        check("RECORDS_SENT after the withdrawn FLUSH", sent, 32'd0);
        expect_register(COMMAND, 32'd0, "COMMAND");
        expect_register(STATUS, 32'd0, "STATUS");
        check("records sent on rec_valid", 32'(record_stray_seen), 32'd0);
        end_case("B", $sformatf("withdrawn FLUSH, LIST_LENGTH %0d, RECORDS_SENT %0d", length, sent));
    endtask

    task automatic case_c();
        bit [31:0] status;
        bit [31:0] segments;
        begin_case("C");
        core_reset();
        send_track(20'd3, 3);
        end_burst();
        core_cycles(32);
        expect_register(STATUS, TRACK_OPEN, "STATUS with segment 2 open");
        expect_register(SEGMENT_COUNT, 32'd2, "SEGMENT_COUNT with segment 2 open");
        withdrawn_write(COMMAND, STOP_COMMAND);
        core_cycles(400);
        axi_read(STATUS, status);
        axi_read(SEGMENT_COUNT, segments);
        check("STATUS after the withdrawn STOP", status, TRACK_OPEN);
        check("SEGMENT_COUNT after the withdrawn STOP", segments, 32'd2);
        expect_register(TRACK_COUNT, 32'd1, "TRACK_COUNT");
        expect_register(COMMAND, 32'd0, "COMMAND");
        end_case("C", $sformatf("withdrawn STOP, STATUS 0x%0h, SEGMENT_COUNT %0d", status, segments));
    endtask

    // Baseline of a segment of samples 50 and -10
    // The baseline settles near 20, under the reset ASPERITY level of 40 and
    // over the withdrawn level of 1, and the envelope stays clear of a dropout.
    task automatic send_offset_segment(bit [19:0] cylinder);
        send_pairs(cylinder, 0, 64, 8'd50, 8'hF6);
        end_burst();
        axi_write(COMMAND, STOP_COMMAND);
        wait_idle("offset segment");
    endtask

    task automatic case_d();
        bit [31:0] setting;
        bit [31:0] hits;
        begin_case("D");
        core_reset();
        withdrawn_write(ASPERITY, ASPERITY_WRITTEN);
        axi_read(ASPERITY, setting);
        check("ASPERITY after the withdrawn write", setting, ASPERITY_RESET);
        send_offset_segment(20'd7);
        axi_read(ASPERITY_SEGMENTS, hits);
        check("ASPERITY_SEGMENTS after a segment at baseline 20", hits, 32'd0);

        // Show that the probe sees the written setting
        axi_write(ASPERITY, ASPERITY_WRITTEN);
        send_offset_segment(20'd9);
        expect_register(ASPERITY_SEGMENTS, 32'd1, "ASPERITY_SEGMENTS after ASPERITY is written");
        axi_write(ASPERITY, ASPERITY_RESET);
        end_case("D", $sformatf("withdrawn ASPERITY write, ASPERITY 0x%h, ASPERITY_SEGMENTS %0d", setting, hits));
    endtask

    task automatic case_e();
        bit [31:0] value;
        begin_case("E");
        core_reset();
        withdrawn_read(ID);
        axi_read(TRACKER_CONTROL, value);
        check("first read after the reset, TRACKER_CONTROL", value, TRACKER_CONTROL_RESET);
        expect_register(ID, ID_VALUE, "ID");
        end_case("E", $sformatf("withdrawn read of ID, then TRACKER_CONTROL 0x%0h", value));
    endtask

    //------------------------------------------------------------------
    // Fault 2: BACKEND_BUSY after a STOP or FLUSH write
    //------------------------------------------------------------------

    // The write's slot is offset ctrl cycles after the train's first handshake,
    // which puts the first read after the response 4 - offset cycles after it.
    // shift moves the core-side events by one core_clk cycle against ctrl_clk.

    task automatic flush_run(bit empty, int offset, int shift);
        int          first_read;
        int          end_read;
        int unsigned response;
        int unsigned last_edge;
        string       summary;
        string       label;
        label = "F1 list";
        if (empty) begin
            label = "F1 empty";
        end
        label = $sformatf("%s offset %0d shift %0d", label, offset, shift);
        begin_run(label);
        core_reset();
        if (!empty) begin
            scan_band();
        end
        expect_register(COMMAND, 32'd0, "COMMAND before the flush");
        expect_register(STATUS, 32'd0, "STATUS before the flush");
        records.delete();
        records_last.delete();
        records_edge.delete();
        records_allowed = 1'b1;
        stall_pending = shift[0];

        start_train(first_read);
        ctrl_cycles(offset);
        drive_write(COMMAND, FLUSH_COMMAND);
        response = write_response_edge;
        wait_records(empty ? 1 : 6, last_edge);
        train_until_idle(first_read, last_edge, 32'd0, STREAM_IDLE_LIMIT);
        stop_train();
        end_read = read_values.size();
        records_allowed = 1'b0;

        judge_train(first_read, end_read, response, last_edge, BACKEND_BUSY | STREAMING, STREAM_IDLE_LIMIT, summary);
        check_list(0, empty, "list");
        check("records transferred", records.size(), empty ? 1 : 6);
        expect_register(LIST_LENGTH, 32'd0, "LIST_LENGTH after the flush");
        expect_register(RECORDS_SENT, empty ? 32'd1 : 32'd6, "RECORDS_SENT after the flush");
        end_run(label, $sformatf("last record %0d ctrl cycles after the response, %s, reads%s",
                                 (last_edge - response) / 2, summary, train_text(first_read, end_read, response)));
    endtask

    task automatic stop_run(int offset, int shift);
        int          first_read;
        int          end_read;
        int unsigned coming_edge;
        int unsigned valid_edge;
        int unsigned response;
        int unsigned last_pair;
        int          pairs;
        string       summary;
        string       label;
        label = $sformatf("F2 offset %0d shift %0d", offset, shift);
        begin_run(label);
        core_reset();

        // Plan the write so that the scan's last pair is taken 3 or 4 core cycles before the write's handshake
        pairs = track_pairs(12) + track_pairs(10);
        start_train(first_read);
        next_slot(coming_edge);
        valid_edge = coming_edge + 2 * (offset + pairs / 2 + 8);
        last_pair = valid_edge + 4 - 3 - shift;
        fork
            begin
                wait_for_edge(last_pair - pairs);
                send_track(20'd3, 12);
                send_track(20'd4, 10);
                end_burst();
            end
            begin
                wait_for_edge(valid_edge);
                drive_write(COMMAND, STOP_COMMAND);
            end
        join
        response = write_response_edge;
        check("write handshake edge of the stop", write_handshake_edge, valid_edge + 4);
        train_until_idle(first_read, response, 32'd0, STOP_IDLE_LIMIT);
        stop_train();
        end_read = read_values.size();

        judge_train(first_read, end_read, response, 0, BACKEND_BUSY | TRACK_OPEN, STOP_IDLE_LIMIT, summary);
        expect_register(LIST_LENGTH, 32'd6, "LIST_LENGTH after the stop");
        expect_register(TRACK_COUNT, 32'd2, "TRACK_COUNT after the stop");
        expect_register(SEGMENT_COUNT, 32'd22, "SEGMENT_COUNT after the stop");
        end_run(label, $sformatf("%s, reads%s", summary, train_text(first_read, end_read, response)));
    endtask

    task automatic second_flush_run(int offset, int shift);
        int          first_read;
        int          end_read;
        int unsigned response;
        int unsigned last_edge;
        string       summary;
        string       label;
        label = $sformatf("F3 offset %0d shift %0d", offset, shift);
        begin_run(label);
        core_reset();
        scan_band();
        records.delete();
        records_last.delete();
        records_edge.delete();
        records_allowed = 1'b1;

        // Hold the first list on the stream
        @(negedge core_clk);
        rec_ready = 1'b0;
        axi_write(COMMAND, FLUSH_COMMAND);
        for (int cycles = 0; rec_valid !== 1'b1; cycles++) begin
            if (cycles > RECORD_LIMIT_CYCLES) begin
                abandon("the first list did not reach rec_valid");
            end
            @(negedge core_clk);
        end

        start_train(first_read);
        ctrl_cycles(offset);
        drive_write(COMMAND, FLUSH_COMMAND);
        response = write_response_edge;
        ctrl_cycles(8);
        core_cycles(shift);
        rec_ready = 1'b1;
        wait_records(7, last_edge);
        train_until_idle(first_read, last_edge, 32'd0, STREAM_IDLE_LIMIT);
        stop_train();
        end_read = read_values.size();
        records_allowed = 1'b0;

        judge_train(first_read, end_read, response, last_edge, BACKEND_BUSY | STREAMING, STREAM_IDLE_LIMIT, summary);
        check_list(0, 1'b0, "first list");
        check_list(6, 1'b1, "second list");
        check("records transferred", records.size(), 7);
        expect_register(RECORDS_SENT, 32'd7, "RECORDS_SENT after both lists");
        end_run(label, $sformatf("marker %0d ctrl cycles after the first list's first record, %s, reads%s",
                                 (last_edge - records_edge[0]) / 2, summary, train_text(first_read, end_read, response)));
    endtask

    task automatic busy_case(string name, int kind);
        begin_case(name);
        for (int offset = 0; offset < OFFSETS; offset++) begin
            for (int shift = 0; shift < SHIFTS; shift++) begin
                case (kind)
                    0: flush_run(1'b0, offset, shift);
                    1: flush_run(1'b1, offset, shift);
                    2: stop_run(offset, shift);
                    default: second_flush_run(offset, shift);
                endcase
            end
        end
        case_label = name;
        end_case(name, $sformatf("%0d write offsets and %0d core phases", OFFSETS, SHIFTS));
    endtask

    //------------------------------------------------------------------
    // Main
    //------------------------------------------------------------------

    initial begin : main
        string failed_cases;
        int    failed_count;

        // Reset all three domains together from the power-up state
        note("power-up: all three resets low for 16 core cycles");
        #(0.1);
        core_rst_n = 1'b0;
        ctrl_rst_n = 1'b0;
        fmt_rst_n = 1'b0;
        core_cycles(16);
        core_rst_n = 1'b1;
        ctrl_rst_n = 1'b1;
        fmt_rst_n = 1'b1;
        core_cycles(12);
        judging = 1'b1;
        wait_idle("power-up");

        control_write();
        case_a();
        case_b();
        case_c();
        case_d();
        case_e();
        busy_case("F1 list", 0);
        busy_case("F1 empty", 1);
        busy_case("F2", 2);
        busy_case("F3", 3);

        failed_cases = "";
        failed_count = 0;
        foreach (case_names[index]) begin
            if (!case_passed[index]) begin
                if (failed_count != 0) begin
                    failed_cases = {failed_cases, ", "};
                end
                failed_cases = {failed_cases, case_names[index]};
                failed_count++;
            end
        end
        if (failures == 0) begin
            $display("PASS axi_busy %0d/%0d cases, %0d checks", case_names.size(), case_names.size(), checks);
        end else begin
            $display("FAIL axi_busy %0d of %0d cases failed (%s), %0d of %0d checks, first: %s",
                     failed_count, case_names.size(), failed_cases, failures, checks, first_failure);
        end
        $finish;
    end

endmodule
