// Command and counter edge testbench

`timescale 1ns/1ps

module mds_edges_tb;

    localparam real CORE_PERIOD_NS = 1.25;
    localparam real FMT_PERIOD_NS = 1.6667;
    localparam int  RUN_LIMIT_CYCLES = 400000;
    localparam int  IDLE_LIMIT_READS = 400;
    localparam int  WAIT_LIMIT_EDGES = 4000;
    localparam int  TRACK_LENGTH = 8;

    // Register offsets
    localparam bit [11:0] COMMAND = 12'h004;
    localparam bit [11:0] STATUS = 12'h008;
    localparam bit [11:0] TRACK_SEGMENTS = 12'h010;
    localparam bit [11:0] DROPOUT = 12'h028;
    localparam bit [11:0] SAMPLE_COUNT = 12'h100;
    localparam bit [11:0] SEGMENT_COUNT = 12'h104;
    localparam bit [11:0] TRACK_COUNT = 12'h110;
    localparam bit [11:0] TRACK_DROPS = 12'h114;

    // Commands and STATUS bits
    localparam bit [31:0] STOP_COMMAND = 32'h1;
    localparam bit [31:0] FLUSH_COMMAND = 32'h2;
    localparam int        TRACK_OPEN = 1;
    localparam int        BACKEND_BUSY = 2;
    localparam int        STREAMING = 3;

    // Records of the held-flush trial
    localparam bit [63:0] EMPTY_MARKER = 64'hC000_0000_0000_0000;
    localparam bit [63:0] FLAGGED_RUN = 64'h8000_2800_0000_0100;

    // DROPOUT at reset (RUN 32, LEVEL 8), and with RUN 1, which flags every
    // segment of zero samples from its first pair
    localparam bit [31:0] DROPOUT_RESET = 32'h0020_0008;
    localparam bit [31:0] DROPOUT_RUN_ONE = 32'h0001_0008;
    localparam bit [63:0] START_FLAG = 64'h8000_0000_0000_0000;

    // Edges stated by the interface specification
    localparam int LAST_PAIR_BEFORE_STOP = 2;
    localparam int SAMPLE_COUNT_EDGE = 9;
    localparam int SEGMENT_COUNT_EDGE = 10;
    localparam int STOP_COUNTED_EDGE = 12;
    localparam int STOP_UNCOUNTED_EDGE = 10;
    localparam int STREAM_CLEAR_EDGE = 5;
    localparam int STREAM_SET_EDGE = 1;
    localparam int LAST_DROPPED_EDGE = 247;
    localparam int HELD_FLUSH_TAKE_EDGE = 3;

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

    // Number every core_clk rising edge, and toggle ctrl_clk in the same step
    // The count is raised before the edge, so every process woken by the edge
    // sees its number. The first edge is 0 and ctrl_clk rises on it, so
    // ctrl_clk rises on every even edge.
    int core_edge = -1;

    // verilator lint_off ZERODLY
    initial begin : core_clock
        forever begin
            #(CORE_PERIOD_NS / 2.0);
            core_edge++;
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
    string check_label = "power-up";
    string measured[$];

    function automatic void note(string message);
        $display("%10.1f ns: edges: %s", $realtime, message);
    endfunction

    function automatic void fail(string message);
        failures++;
        $display("%10.1f ns: edges: FAIL  %s: %s", $realtime, check_label, message);
        if (first_failure == "") begin
            first_failure = $sformatf("%s: %s", check_label, message);
        end
    endfunction

    function automatic void judge(bit passed, string message);
        checks++;
        if (!passed) begin
            fail(message);
        end
    endfunction

    // Give up on a hang with the checks made so far
    task automatic abandon(string reason);
        $display("%10.1f ns: edges: %s: %s", $realtime, check_label, reason);
        $display("FAIL edges %0d checks, %0d failed before %s: %s", checks, failures, check_label, reason);
        $finish;
    endtask

    initial begin : watchdog
        #(CORE_PERIOD_NS * RUN_LIMIT_CYCLES);
        abandon($sformatf("watchdog: the run did not finish within %0d core cycles", RUN_LIMIT_CYCLES));
    end

    //------------------------------------------------------------------
    // Port monitors
    //------------------------------------------------------------------

    int          write_accept_edge = -1;
    int          read_accept_edge = -1;
    int          read_returns = 0;
    bit [31:0]   read_value;
    int          last_record_edge = -1;
    int          lists_ended = 0;
    bit [63:0]   record_data[$];
    int          record_edge[$];

    // Note the edge of every accepted write and read, and the read data
    always @(posedge ctrl_clk) begin : axi_monitor
        if (s_axi_awvalid === 1'b1 && s_axi_wvalid === 1'b1 && s_axi_awready === 1'b1 && s_axi_wready === 1'b1) begin
            write_accept_edge = core_edge;
        end
        if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
            read_accept_edge = core_edge;
        end
        if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
            read_value = s_axi_rdata;
            read_returns++;
        end
    end

    // Keep every transferred record with its edge
    always @(posedge core_clk) begin : record_monitor
        if (rec_valid === 1'b1 && rec_ready === 1'b1) begin
            record_data.push_back(rec_data);
            record_edge.push_back(core_edge);
            if (rec_last === 1'b1) begin
                last_record_edge = core_edge;
                lists_ended++;
            end
        end
    end

    //------------------------------------------------------------------
    // Edge planning and port access
    //------------------------------------------------------------------

    function automatic int ctrl_edge_from(int earliest);
        return earliest + (earliest & 1);
    endfunction

    // Return in the low half of core_clk that follows edge at
    // Inputs changed there are taken at edge at + 1.
    task automatic settle_after(int at, string what);
        if (core_edge > at) begin
            fail($sformatf("%s planned after edge %0d, but edge %0d has passed", what, at, core_edge));
            return;
        end
        while (core_edge < at || core_clk) begin
            @(negedge core_clk);
        end
    endtask

    // Accept a write at edge at, a ctrl_clk edge
    // With the slave idle, a write is accepted two ctrl_clk cycles after its
    // valids are registered, so they are raised before edge at - 4.
    task automatic write_at(bit [11:0] address, bit [31:0] data, int at);
        settle_after(at - 5, $sformatf("write of 0x%h", address));
        s_axi_awaddr = address;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        write_accept_edge = -1;
        for (int waited = 0; write_accept_edge < 0; waited++) begin
            if (waited > 64) abandon($sformatf("write of 0x%h never accepted", address));
            @(negedge core_clk);
        end
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        if (write_accept_edge != at) begin
            fail($sformatf("write of 0x%h accepted at edge %0d, planned for %0d", address, write_accept_edge, at));
        end
    endtask

    // Accept a read at edge at, a ctrl_clk edge, and return its data
    task automatic read_at(bit [11:0] address, int at, output bit [31:0] data);
        int returns_before;
        settle_after(at - 5, $sformatf("read of 0x%h", address));
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        read_accept_edge = -1;
        returns_before = read_returns;
        for (int waited = 0; read_accept_edge < 0; waited++) begin
            if (waited > 64) abandon($sformatf("read of 0x%h never accepted", address));
            @(negedge core_clk);
        end
        s_axi_arvalid = 1'b0;
        if (read_accept_edge != at) begin
            fail($sformatf("read of 0x%h accepted at edge %0d, planned for %0d", address, read_accept_edge, at));
        end
        for (int waited = 0; read_returns == returns_before; waited++) begin
            if (waited > 64) abandon($sformatf("read of 0x%h never answered", address));
            @(negedge core_clk);
        end
        data = read_value;
    endtask

    task automatic write_register(bit [11:0] address, bit [31:0] data);
        write_at(address, data, ctrl_edge_from(core_edge + 5));
    endtask

    task automatic read_register(bit [11:0] address, output bit [31:0] data);
        read_at(address, ctrl_edge_from(core_edge + 5), data);
    endtask

    // Take pairs of zero samples at edges first to first + count - 1
    task automatic pairs_at(int first, int count, bit [19:0] cylinder, bit [3:0] head, int segment);
        settle_after(first - 1, "pair");
        rc_read_gate = 1'b1;
        rc_cylinder = cylinder;
        rc_head = head;
        rc_segment = 15'(segment);
        settle_after(first + count - 1, "pair");
        rc_read_gate = 1'b0;
    endtask

    task automatic pair_at(int at, bit [19:0] cylinder, bit [3:0] head, int segment);
        pairs_at(at, 1, cylinder, head, segment);
    endtask

    // Pulse core_rst_n alone and return the last edge of the internal core reset
    // The pin rises in the low half before edge R. The synchronizer's first
    // register takes the high level at edge R and its second at edge R + 1,
    // so the internal reset falls after edge R + 1, its last edge. The control
    // reset is not asserted, so no overlap extends the core reset.
    task automatic core_reset(output int last_reset_edge);
        settle_after(core_edge, "core reset");
        core_rst_n = 1'b0;
        repeat (8) @(negedge core_clk);
        core_rst_n = 1'b1;
        last_reset_edge = core_edge + 2;
    endtask

    // Wait until no command is pending and STATUS reads 0
    task automatic wait_idle(string label);
        bit [31:0] command;
        bit [31:0] status;
        for (int reads = 0; reads < IDLE_LIMIT_READS; reads++) begin
            read_register(COMMAND, command);
            read_register(STATUS, status);
            if (command == 32'd0 && status == 32'd0) begin
                return;
            end
        end
        abandon($sformatf("%s: the block stayed busy (COMMAND 0x%0h, STATUS 0x%0h)", label, command, status));
    endtask

    task automatic wait_lists(int count, string label);
        for (int waited = 0; lists_ended < count; waited++) begin
            if (waited > WAIT_LIMIT_EDGES) abandon($sformatf("%s: no record with rec_last", label));
            @(negedge core_clk);
        end
    endtask

    int next_segment = 10;

    function automatic string edge_kind(int at);
        return (at % 2 == 0) ? "on a ctrl_clk edge" : "between ctrl_clk edges";
    endfunction

    //------------------------------------------------------------------
    // Command order
    //------------------------------------------------------------------

    // Take one pair at each offset from the STOP write's accept edge
    // A pair before the stop opens a segment that the stop closes and counts.
    // A pair after it opens a new segment that stays open.
    task automatic check_command_order();
        int before_last = -100;
        int after_first = 100;
        bit [31:0] status;
        bit [31:0] base;
        bit [31:0] count;
        check_label = "command order";
        note("command order: one pair against a STOP write, no segment open");
        for (int offset = 0; offset <= 5; offset++) begin
            int  stop_edge;
            bit  ahead;
            wait_idle("command order");
            read_register(STATUS, status);
            judge(!status[TRACK_OPEN], $sformatf("TRACK_OPEN set before the trial at offset %0d", offset));
            read_register(SEGMENT_COUNT, base);
            stop_edge = ctrl_edge_from(core_edge + 8);
            fork
                write_at(COMMAND, STOP_COMMAND, stop_edge);
                pair_at(stop_edge + offset, 20'd40 + 20'(offset), 4'd1, 3);
            join
            settle_after(stop_edge + 40, "command order read");
            read_register(SEGMENT_COUNT, count);
            read_register(STATUS, status);
            if (count == base + 1 && !status[TRACK_OPEN]) begin
                ahead = 1'b1;
            end else if (count == base && status[TRACK_OPEN]) begin
                ahead = 1'b0;
            end else begin
                fail($sformatf("pair at edge %0d: SEGMENT_COUNT +%0d with STATUS 0x%0h, neither before nor after the stop",
                               offset, count - base, status));
                continue;
            end
            note($sformatf("  pair at edge %0d: SEGMENT_COUNT +%0d, STATUS 0x%0h, %s the stop", offset, count - base,
                           status, ahead ? "before" : "after"));
            if (ahead) begin
                judge(after_first == 100,
                      $sformatf("pair at edge %0d before the stop, after one at edge %0d", offset, after_first));
                before_last = offset;
            end else if (after_first == 100) begin
                after_first = offset;
            end
            if (offset == LAST_PAIR_BEFORE_STOP) begin
                judge(ahead, $sformatf("pair at edge %0d is after the stop, expected before", offset));
            end
            if (offset == LAST_PAIR_BEFORE_STOP + 1) begin
                judge(!ahead, $sformatf("pair at edge %0d is before the stop, expected after", offset));
            end
            if (!ahead) begin
                write_register(COMMAND, STOP_COMMAND);
            end
        end
        note($sformatf("command order: last pair before the stop at edge %0d (expected %0d), first after it at %0d (expected %0d)",
                       before_last, LAST_PAIR_BEFORE_STOP, after_first, LAST_PAIR_BEFORE_STOP + 1));
        measured.push_back($sformatf("stop after pair %0d, before pair %0d", before_last, after_first));
        wait_idle("command order");
    endtask

    //------------------------------------------------------------------
    // Counter edges
    //------------------------------------------------------------------

    // Read a counter at each offset from a single pair's edge
    // Reads are accepted on ctrl_clk edges only, so an even offset puts the
    // pair on a ctrl_clk edge and an odd one between two of them.
    task automatic check_counter_edge(bit [11:0] address, string name, int step, int expected);
        int miss_last = -100;
        int include_first = 100;
        bit [31:0] base;
        bit [31:0] value;
        check_label = $sformatf("%s edge", name);
        note($sformatf("%s: one pair, then a read at each offset from its edge", name));

        // Open the segment that the first trial's pair closes
        pair_at(core_edge + 2, 20'd50, 4'd2, next_segment++);
        for (int offset = 6; offset <= 13; offset++) begin
            int  read_edge;
            int  pair_edge;
            bit  included;
            read_edge = ctrl_edge_from(core_edge + 40);
            pair_edge = read_edge - offset;
            read_at(address, ctrl_edge_from(pair_edge - 9), base);
            pair_at(pair_edge, 20'd50, 4'd2, next_segment++);
            read_at(address, read_edge, value);
            if (value == base + 32'(step)) begin
                included = 1'b1;
            end else if (value == base) begin
                included = 1'b0;
            end else begin
                fail($sformatf("read at edge %0d adds %0d, expected 0 or %0d", offset, value - base, step));
                continue;
            end
            note($sformatf("  pair %-22s read at edge %2d: +%0d, %s", edge_kind(pair_edge), offset, value - base,
                           included ? "includes it" : "misses it"));
            if (included) begin
                if (include_first == 100) include_first = offset;
            end else begin
                judge(include_first == 100, $sformatf("read at edge %0d misses the pair, one at edge %0d included it",
                                                      offset, include_first));
                miss_last = offset;
            end
            if (offset == expected) begin
                judge(included, $sformatf("read at edge %0d misses the pair, expected it included", offset));
            end
            if (offset == expected - 1) begin
                judge(!included, $sformatf("read at edge %0d includes the pair, expected it missed", offset));
            end
        end
        note($sformatf("%s: first read with the pair at edge %0d (expected %0d), last without it at edge %0d (expected %0d)",
                       name, include_first, expected, miss_last, expected - 1));
        measured.push_back($sformatf("%s from %0d", name, include_first));
    endtask

    //------------------------------------------------------------------
    // Segment closed by a stop
    //------------------------------------------------------------------

    // Open one segment, stop, and read one register at each even offset
    task automatic check_stop_count();
        int counted_first = 100;
        int closed_first = 100;
        bit [31:0] base;
        bit [31:0] value;
        check_label = "stop count";
        note("stop count: SEGMENT_COUNT and STATUS read at each offset from the STOP write");
        for (int offset = 6; offset <= 16; offset += 2) begin
            for (int target = 0; target < 2; target++) begin
                int stop_edge;
                bit done;
                wait_idle("stop count");
                read_register(SEGMENT_COUNT, base);
                pair_at(core_edge + 2, 20'd60, 4'd3, 0);
                stop_edge = ctrl_edge_from(core_edge + 24);
                write_at(COMMAND, STOP_COMMAND, stop_edge);
                if (target == 0) begin
                    read_at(SEGMENT_COUNT, stop_edge + offset, value);
                    if (value == base + 1) begin
                        done = 1'b1;
                    end else if (value == base) begin
                        done = 1'b0;
                    end else begin
                        fail($sformatf("SEGMENT_COUNT at edge %0d adds %0d", offset, value - base));
                        continue;
                    end
                    note($sformatf("  SEGMENT_COUNT at edge %2d: +%0d", offset, value - base));
                    if (done && counted_first == 100) counted_first = offset;
                    judge(done == (counted_first != 100), $sformatf("SEGMENT_COUNT at edge %0d drops the segment again", offset));
                    if (offset == STOP_COUNTED_EDGE) begin
                        judge(done, $sformatf("SEGMENT_COUNT at edge %0d misses the segment", offset));
                    end
                    if (offset == STOP_UNCOUNTED_EDGE) begin
                        judge(!done, $sformatf("SEGMENT_COUNT at edge %0d counts the segment", offset));
                    end
                end else begin
                    read_at(STATUS, stop_edge + offset, value);
                    done = !value[TRACK_OPEN];
                    note($sformatf("  STATUS at edge %2d: 0x%0h, TRACK_OPEN %s", offset, value, done ? "clear" : "set"));
                    if (done && closed_first == 100) closed_first = offset;
                    judge(done == (closed_first != 100), $sformatf("TRACK_OPEN at edge %0d set again", offset));
                    if (offset == STOP_COUNTED_EDGE) begin
                        judge(done, $sformatf("TRACK_OPEN at edge %0d still set", offset));
                    end
                    if (offset == STOP_UNCOUNTED_EDGE) begin
                        judge(!done, $sformatf("TRACK_OPEN at edge %0d already clear", offset));
                    end
                end
            end
        end
        note($sformatf("stop count: counted from edge %0d, TRACK_OPEN clear from edge %0d (expected %0d for both, not %0d)",
                       counted_first, closed_first, STOP_COUNTED_EDGE, STOP_UNCOUNTED_EDGE));
        measured.push_back($sformatf("stop counted from %0d, TRACK_OPEN clear from %0d", counted_first, closed_first));
        wait_idle("stop count");
    endtask

    //------------------------------------------------------------------
    // End of a stream
    //------------------------------------------------------------------

    // Flush the empty list with rec_ready high and read STATUS after its marker
    // The marker's transfer edge is measured once from the FLUSH accept edge
    // and then planned. In release 1.5 it falls an odd number of edges after
    // that ctrl_clk edge, so STATUS reads reach offsets 1, 3, 5, 7 and 9 from
    // the transfer, and never an even offset. Offset 1 bounds the figure from
    // below and 5 from above, and 3 is only reported.
    task automatic check_stream_end();
        int lag;
        int clear_first = 100;
        bit [31:0] status;
        check_label = "stream end";
        note("stream end: STATUS read at each offset from the transfer of an empty list's marker");
        rec_ready = 1'b1;
        wait_idle("stream end");
        begin
            int flush_edge;
            int lists_before;
            lists_before = lists_ended;
            flush_edge = ctrl_edge_from(core_edge + 6);
            write_at(COMMAND, FLUSH_COMMAND, flush_edge);
            wait_lists(lists_before + 1, "stream end");
            lag = last_record_edge - flush_edge;
            note($sformatf("  marker transferred %0d edges after the FLUSH accept edge", lag));
        end
        if (lag % 2 == 0) begin
            judge(1'b0, $sformatf("marker %0d edges after a ctrl_clk edge, so no read reaches edge %0d", lag, STREAM_SET_EDGE));
        end
        for (int offset = (lag % 2 == 0) ? 2 : 1; offset <= 9; offset += 2) begin
            int  flush_edge;
            int  lists_before;
            bit  clear;
            wait_idle("stream end");
            lists_before = lists_ended;
            flush_edge = ctrl_edge_from(core_edge + 6);
            write_at(COMMAND, FLUSH_COMMAND, flush_edge);
            read_at(STATUS, flush_edge + lag + offset, status);
            wait_lists(lists_before + 1, "stream end");
            judge(last_record_edge == flush_edge + lag, $sformatf("marker transferred %0d edges after the FLUSH, %0d before",
                                                                  last_record_edge - flush_edge, lag));
            clear = !status[STREAMING] && !status[BACKEND_BUSY];
            note($sformatf("  STATUS at edge %0d after the transfer: 0x%0h, STREAMING %0d, BACKEND_BUSY %0d", offset, status,
                           status[STREAMING], status[BACKEND_BUSY]));
            if (clear && clear_first == 100) clear_first = offset;
            if (offset >= STREAM_CLEAR_EDGE) begin
                judge(clear, $sformatf("STATUS 0x%0h at edge %0d, expected STREAMING and BACKEND_BUSY clear", status, offset));
            end
            if (offset == STREAM_SET_EDGE) begin
                judge(status[STREAMING], $sformatf("STATUS 0x%0h at edge %0d, expected STREAMING set", status, offset));
            end
        end
        note($sformatf("stream end: STREAMING and BACKEND_BUSY clear from edge %0d (expected %0d or earlier, after %0d)",
                       clear_first, STREAM_CLEAR_EDGE, STREAM_SET_EDGE));
        measured.push_back($sformatf("stream idle from %0d", clear_first));
    endtask

    //------------------------------------------------------------------
    // Bitmap clearing after a core reset
    //------------------------------------------------------------------

    // Close a new track's first segment at each offset from the last reset edge
    task automatic check_bitmap_clear();
        int dropped_last = -100;
        int stored_first = 100000;
        bit [31:0] drops;
        bit [31:0] tracks;
        check_label = "bitmap clear";
        note("bitmap clear: first segment closed at each offset from the last edge of the internal core reset");
        for (int offset = LAST_DROPPED_EDGE - 3; offset <= LAST_DROPPED_EDGE + 4; offset++) begin
            int  last_reset;
            bit  stored;
            core_reset(last_reset);
            pair_at(last_reset + offset - 1, 20'd70, 4'd4, 0);
            pair_at(last_reset + offset, 20'd70, 4'd4, 1);
            settle_after(core_edge + 30, "bitmap clear stop");
            write_register(COMMAND, STOP_COMMAND);
            wait_idle("bitmap clear");
            read_register(TRACK_DROPS, drops);
            read_register(TRACK_COUNT, tracks);
            if (drops == 1 && tracks == 0) begin
                stored = 1'b0;
            end else if (drops == 0 && tracks == 1) begin
                stored = 1'b1;
            end else begin
                fail($sformatf("closed at edge %0d: TRACK_DROPS %0d, TRACK_COUNT %0d", offset, drops, tracks));
                continue;
            end
            note($sformatf("  closed at edge %0d: TRACK_DROPS %0d, TRACK_COUNT %0d, %s", offset, drops, tracks,
                           stored ? "stored" : "dropped"));
            if (stored) begin
                if (stored_first == 100000) stored_first = offset;
            end else begin
                judge(stored_first == 100000,
                      $sformatf("track closed at edge %0d dropped after one stored at %0d", offset, stored_first));
                dropped_last = offset;
            end
            if (offset == LAST_DROPPED_EDGE) begin
                judge(!stored, $sformatf("track closed at edge %0d stored, expected dropped", offset));
            end
            if (offset == LAST_DROPPED_EDGE + 1) begin
                judge(stored, $sformatf("track closed at edge %0d dropped, expected stored", offset));
            end
        end
        note($sformatf("bitmap clear: last dropped at edge %0d (expected %0d), first stored at edge %0d (expected %0d)",
                       dropped_last, LAST_DROPPED_EDGE, stored_first, LAST_DROPPED_EDGE + 1));
        measured.push_back($sformatf("dropped to %0d, stored from %0d", dropped_last, stored_first));
    endtask

    //------------------------------------------------------------------
    // Flush held behind a stream
    //------------------------------------------------------------------

    // Hold an empty list on the stream, write a second flush, then release
    // Track 10 has a flagged segment and is dilated when track 11 ends, which
    // the first pair of track 12 causes. That pair is taken at each offset
    // from the edge that transfers the held marker. If it comes before the
    // held flush, the second list carries track 10's run, otherwise it is
    // empty. The flush enters the pipeline behind the pair taken at the edge
    // after its take edge, so the last offset with the run, less one, is the
    // take edge.
    task automatic check_held_flush();
        int before_last = -100;
        int after_first = 100;
        check_label = "held flush";
        note("held flush: second FLUSH written while an empty list is held, track end at each offset from the release");
        for (int offset = 1; offset <= 7; offset++) begin
            int        last_reset;
            int        release_edge;
            int        lists_before;
            int        records_before;
            bit [31:0] command;
            bit [63:0] second_list[$];
            bit        ahead;
            core_reset(last_reset);
            wait_idle("held flush");
            rec_ready = 1'b0;
            lists_before = lists_ended;
            records_before = record_data.size();
            write_register(COMMAND, FLUSH_COMMAND);
            for (int waited = 0; rec_valid !== 1'b1; waited++) begin
                if (waited > WAIT_LIMIT_EDGES) abandon("first list never offered");
                @(negedge core_clk);
            end

            // Scan track 10 with a dropout segment and track 11 with one pair
            pairs_at(core_edge + 2, 40, 20'd10, 4'd0, 0);
            pair_at(core_edge + 2, 20'd11, 4'd0, 0);
            settle_after(core_edge + 30, "held flush");
            write_register(COMMAND, FLUSH_COMMAND);
            read_register(COMMAND, command);
            judge(command[1] && rec_valid === 1'b1,
                  $sformatf("COMMAND 0x%0h while the first list is held, expected FLUSH pending", command));

            // Release the stream and end track 11
            release_edge = core_edge + 24;
            read_at(COMMAND, ctrl_edge_from(release_edge - 12), command);
            judge(command[1], $sformatf("COMMAND 0x%0h just before the release, expected FLUSH pending", command));
            settle_after(release_edge - 1, "held flush release");
            rec_ready = 1'b1;
            pair_at(release_edge + offset, 20'd12, 4'd0, 0);
            wait_lists(lists_before + 2, "held flush");
            judge(record_data.size() > records_before && record_edge[records_before] == release_edge &&
                  record_data[records_before] == EMPTY_MARKER,
                  "first list not the empty marker transferred at the release edge");
            read_register(COMMAND, command);
            judge(command == 32'd0, $sformatf("COMMAND 0x%0h after the second list, expected 0", command));

            // Classify the second list
            for (int index = records_before + 1; index < record_data.size(); index++) begin
                second_list.push_back(record_data[index]);
            end
            if (second_list.size() == 1 && second_list[0] == FLAGGED_RUN) begin
                ahead = 1'b1;
            end else if (second_list.size() == 1 && second_list[0] == EMPTY_MARKER) begin
                ahead = 1'b0;
            end else begin
                fail($sformatf("track end at edge %0d: second list of %0d records, first 0x%h", offset, second_list.size(),
                               (second_list.size() > 0) ? second_list[0] : 64'd0));
                continue;
            end
            note($sformatf("  track end at edge %0d: second list 0x%h, %s the flush", offset, second_list[0],
                           ahead ? "before" : "after"));
            if (ahead) begin
                judge(after_first == 100,
                      $sformatf("track end at edge %0d before the flush, after one at edge %0d", offset, after_first));
                before_last = offset;
            end else if (after_first == 100) begin
                after_first = offset;
            end
            if (offset == HELD_FLUSH_TAKE_EDGE + 1) begin
                judge(ahead, $sformatf("track end at edge %0d after the flush, expected before", offset));
            end
            if (offset == HELD_FLUSH_TAKE_EDGE + 2) begin
                judge(!ahead, $sformatf("track end at edge %0d before the flush, expected after", offset));
            end
        end
        note($sformatf("held flush: last track end before it at edge %0d, first after at %0d, so taken at edge %0d (expected %0d)",
                       before_last, after_first, before_last - 1, HELD_FLUSH_TAKE_EDGE));
        measured.push_back($sformatf("held flush taken at %0d", before_last - 1));
    endtask

    //------------------------------------------------------------------
    // Stop taken with a pair that closes a segment
    //------------------------------------------------------------------

    // Record of a run, with the fields of the record format
    function automatic bit [63:0] run_record(bit [19:0] cylinder, bit [3:0] head, int segment, int length);
        return {2'b00, cylinder, head, 15'(segment), 16'(length), 7'b0};
    endfunction

    // Open segments 0 and 1 of a track, then take the first pair of segment 5
    // at each edge from the STOP write's accept edge up to the last edge
    // before the stop (Command order). The pair closes segment 1 and opens
    // segment 5, which the stop closes. At the last of these edges the pair
    // and the stop travel in one slot of the sample pipeline, so that slot
    // closes two segments. DROPOUT.RUN 1 flags every segment of zero samples,
    // so the band's list holds two runs: segments 0 and 1 dilated (0 to 2)
    // and segment 5 dilated (4 to 6).
    task automatic check_stop_closing_pair();
        int        last_reset;
        int        passed_offsets = 0;
        bit [31:0] base;
        bit [31:0] count;
        bit [31:0] status;
        check_label = "stop with a closing pair";
        note("stop with a closing pair: segments 0 and 1 open, first pair of segment 5 at each edge up to the stop");
        core_reset(last_reset);
        settle_after(last_reset + LAST_DROPPED_EDGE + 16, "stop with a closing pair");
        write_register(DROPOUT, DROPOUT_RUN_ONE);
        for (int offset = 0; offset <= LAST_PAIR_BEFORE_STOP; offset++) begin
            int        stop_edge;
            int        lists_before;
            int        records_before;
            bit [19:0] cylinder;
            bit [63:0] expected[$];
            bit [63:0] got[$];
            bit        same;
            cylinder = 20'd80 + 20'(offset);
            wait_idle("stop with a closing pair");
            read_register(SEGMENT_COUNT, base);
            stop_edge = ctrl_edge_from(core_edge + 24);
            fork
                write_at(COMMAND, STOP_COMMAND, stop_edge);
                begin
                    pair_at(stop_edge - 12, cylinder, 4'd5, 0);
                    pair_at(stop_edge - 8, cylinder, 4'd5, 1);
                    pair_at(stop_edge + offset, cylinder, 4'd5, 5);
                end
            join
            wait_idle("stop with a closing pair");
            read_register(SEGMENT_COUNT, count);
            read_register(STATUS, status);
            judge(count == base + 3 && !status[TRACK_OPEN],
                  $sformatf("pair at edge %0d: SEGMENT_COUNT +%0d with STATUS 0x%0h, expected +3 with TRACK_OPEN clear",
                            offset, count - base, status));

            // Send the band's list
            lists_before = lists_ended;
            records_before = record_data.size();
            write_register(COMMAND, FLUSH_COMMAND);
            wait_lists(lists_before + 1, "stop with a closing pair");
            for (int index = records_before; index < record_data.size(); index++) begin
                got.push_back(record_data[index]);
            end
            expected.push_back(START_FLAG | run_record(cylinder, 4'd5, 0, 3));
            expected.push_back(run_record(cylinder, 4'd5, 4, 3));
            same = got.size() == expected.size();
            foreach (got[index]) begin
                if (same && got[index] != expected[index]) same = 1'b0;
            end
            judge(same, $sformatf("pair at edge %0d: list of %0d records, first 0x%h, last 0x%h, expected 0x%h then 0x%h",
                                  offset, got.size(), (got.size() > 0) ? got[0] : 64'd0,
                                  (got.size() > 0) ? got[got.size() - 1] : 64'd0, expected[0], expected[1]));
            note($sformatf("  pair at edge %0d: SEGMENT_COUNT +%0d, list of %0d records%s", offset, count - base,
                           got.size(), same ? ", runs 0 to 2 and 4 to 6" : ""));
            if (same) passed_offsets++;
        end
        write_register(DROPOUT, DROPOUT_RESET);
        note($sformatf("stop with a closing pair: both runs listed for %0d of %0d pair edges (0 to %0d)", passed_offsets,
                       LAST_PAIR_BEFORE_STOP + 1, LAST_PAIR_BEFORE_STOP));
        measured.push_back($sformatf("both segments closed for pairs at 0 to %0d: %0d of %0d", LAST_PAIR_BEFORE_STOP,
                                     passed_offsets, LAST_PAIR_BEFORE_STOP + 1));
    endtask

    //------------------------------------------------------------------
    // Main
    //------------------------------------------------------------------

    initial begin : main
        // Reset all three domains, the control reset released well before the core reset
        note("power-up: all three resets low, core_rst_n released 16 cycles after the others");
        #(0.1);
        core_rst_n = 1'b0;
        ctrl_rst_n = 1'b0;
        fmt_rst_n = 1'b0;
        repeat (16) @(negedge core_clk);
        ctrl_rst_n = 1'b1;
        fmt_rst_n = 1'b1;
        repeat (16) @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (12) @(negedge core_clk);
        wait_idle("power-up");

        // Shorten tracks so that each dilation reads one word
        write_register(TRACK_SEGMENTS, TRACK_LENGTH);

        check_command_order();
        check_counter_edge(SAMPLE_COUNT, "SAMPLE_COUNT", 2, SAMPLE_COUNT_EDGE);
        check_counter_edge(SEGMENT_COUNT, "SEGMENT_COUNT", 1, SEGMENT_COUNT_EDGE);
        write_register(COMMAND, STOP_COMMAND);
        check_stop_count();
        check_stream_end();
        check_bitmap_clear();
        check_held_flush();
        check_stop_closing_pair();

        check_label = "verdict";
        foreach (measured[index]) begin
            note($sformatf("measured: %s", measured[index]));
        end
        if (failures == 0) begin
            $display("PASS edges %0d checks, %0d statements", checks, measured.size());
        end else begin
            $display("FAIL edges %0d of %0d checks failed, first: %s", failures, checks, first_failure);
        end
        $finish;
    end

endmodule
