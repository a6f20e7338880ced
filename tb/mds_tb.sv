// Makatite-MDS top-level testbench

`timescale 1ns/1ps

module mds_tb;

    import mds_model_pkg::*;

    localparam int  TAPS = 9;
    localparam real FMT_PERIOD_NS = 1.6667;
    localparam int  CORE_RESET_CYCLES = 4;
    localparam int  CTRL_RESET_CYCLES = 4;
    localparam int  FMT_RESET_CYCLES = 4;
    localparam int  DRAIN_CYCLES = 16;
    localparam int  RUN_LIMIT_CYCLES = 150000;

    // Register offsets
    localparam bit [11:0] ID = 12'h000;
    localparam bit [11:0] COMMAND = 12'h004;
    localparam bit [11:0] STATUS = 12'h008;
    localparam bit [11:0] TRACK_SEGMENTS = 12'h010;
    localparam bit [11:0] EQ_CONTROL = 12'h014;
    localparam bit [11:0] SLICER_TARGET = 12'h018;
    localparam bit [11:0] ADAPT_FLOOR = 12'h01C;
    localparam bit [11:0] TRACKER_CONTROL = 12'h020;
    localparam bit [11:0] ASPERITY = 12'h024;
    localparam bit [11:0] DROPOUT = 12'h028;
    localparam bit [11:0] WEIGHT_INIT = 12'h040;
    localparam bit [11:0] WEIGHT = 12'h080;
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
    localparam bit [31:0] LOAD_COMMAND = 32'h4;
    localparam bit [31:0] CORE_RESET_STATUS = 32'h1;
    localparam bit [31:0] BACKEND_BUSY_STATUS = 32'h4;
    localparam bit [31:0] STREAMING_STATUS = 32'h8;

    // Record flags
    localparam bit [63:0] START_FLAG = 64'h8000_0000_0000_0000;
    localparam bit [63:0] EMPTY_FLAG = 64'h4000_0000_0000_0000;

    // Channel pulse response of 0.2, 1.0 and 0.35 at 40 LSB
    localparam int PRECURSOR = 8;
    localparam int CURSOR = 40;
    localparam int POSTCURSOR = 14;

    // Record stream ready modes
    localparam int READY_HIGH = 0;
    localparam int READY_LOW = 1;
    localparam int READY_RANDOM = 2;
    localparam int READY_PATTERN = 3;

    // One stretch of the read channel: a segment or part of one, or idle
    typedef struct {
        bit        gate;
        int        cycles;
        bit [19:0] cylinder;
        bit [3:0]  head;
        bit [14:0] segment;
        int        gain;
        int        noise;
        int        offset;
        int        asperity_start;
        int        asperity_length;
        int        asperity_height;
        int        dropout_start;
        int        dropout_length;
        int        dropout_percent;
        bit        race;
    } item_t;

    typedef struct {
        int track_segments;
        int step;
        bit adapt;
        int slicer_target;
        int adapt_floor;
        int baseline_shift;
        int envelope_shift;
        int asperity_level;
        int asperity_count;
        int dropout_level;
        int dropout_run;
    } settings_t;

    typedef struct packed {
        bit [11:0] address;
        bit [31:0] data;
        bit [3:0]  strobe;
    } write_request_t;

    typedef enum int {
        AXI_IDLE,
        AXI_DRIVE,
        AXI_ACCEPT
    } axi_state_t;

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

    // Sector bus
    logic [255:0] fmt_in_data;
    logic [31:0]  fmt_in_parity;
    logic         fmt_in_valid;
    logic [255:0] fmt_out_data;
    logic [31:0]  fmt_out_parity;
    logic         fmt_out_valid;

    // Record stream
    logic [63:0] rec_data;
    logic        rec_last;
    logic        rec_valid;
    logic        rec_ready = 1'b0;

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
    logic        s_axi_bready = 1'b0;
    logic [11:0] s_axi_araddr = '0;
    logic        s_axi_arvalid = 1'b0;
    logic        s_axi_arready;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        s_axi_rvalid;
    logic        s_axi_rready = 1'b0;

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

    // Sector bus traffic
    int          bus_valid_percent = 50;
    int unsigned bus_words_checked;
    logic        bus_failed;

    mds_tb_bus bus_side (
        .fmt_clk       (fmt_clk),
        .fmt_rst_n     (fmt_rst_n),
        .valid_percent (bus_valid_percent),
        .fmt_in_data   (fmt_in_data),
        .fmt_in_parity (fmt_in_parity),
        .fmt_in_valid  (fmt_in_valid),
        .fmt_out_data  (fmt_out_data),
        .fmt_out_parity(fmt_out_parity),
        .fmt_out_valid (fmt_out_valid),
        .words_checked (bus_words_checked),
        .failed        (bus_failed)
    );

    // Run options
    string       test_name = "workload";
    int unsigned seed = 1;
    real         core_period_ns = 1.25;

    // Reference models; the second one is fed only while a race is tried
    mds_model model;
    mds_model model_alternative;

    //------------------------------------------------------------------
    // Messages
    //------------------------------------------------------------------

    int unsigned core_edges_seen = 0;

    // Report only the first failure, since other processes may still run in the same time step
    bit run_failed = 1'b0;

    function automatic void fail(string message);
        if (!run_failed && bus_failed !== 1'b1) begin
            run_failed = 1'b1;
            $display("%0t ns: FAIL %s", $realtime, message);
            $display("BENCH FAIL");
        end
        $finish;
    endfunction

    function automatic void note(string message);
        if (!run_failed && bus_failed !== 1'b1) begin
            $display("[%0d] %s", core_edges_seen, message);
        end
    endfunction

    function automatic string register_name(bit [11:0] address);
        /* verilator no_inline_task */
        bit [11:0] word;
        word = {address[11:2], 2'b00};
        if (word >= WEIGHT_INIT && word < WEIGHT_INIT + 64) begin
            return $sformatf("WEIGHT_INIT[%0d]", (word - WEIGHT_INIT) / 4);
        end
        if (word >= WEIGHT && word < WEIGHT + 64) begin
            return $sformatf("WEIGHT[%0d]", (word - WEIGHT) / 4);
        end
        case (word)
            ID: return "ID";
            COMMAND: return "COMMAND";
            STATUS: return "STATUS";
            TRACK_SEGMENTS: return "TRACK_SEGMENTS";
            EQ_CONTROL: return "EQ_CONTROL";
            SLICER_TARGET: return "SLICER_TARGET";
            ADAPT_FLOOR: return "ADAPT_FLOOR";
            TRACKER_CONTROL: return "TRACKER_CONTROL";
            ASPERITY: return "ASPERITY";
            DROPOUT: return "DROPOUT";
            SAMPLE_COUNT: return "SAMPLE_COUNT";
            SEGMENT_COUNT: return "SEGMENT_COUNT";
            ASPERITY_SEGMENTS: return "ASPERITY_SEGMENTS";
            DROPOUT_SEGMENTS: return "DROPOUT_SEGMENTS";
            TRACK_COUNT: return "TRACK_COUNT";
            TRACK_DROPS: return "TRACK_DROPS";
            RUN_DROPS: return "RUN_DROPS";
            RECORD_DROPS: return "RECORD_DROPS";
            LIST_LENGTH: return "LIST_LENGTH";
            RECORDS_SENT: return "RECORDS_SENT";
            default: return $sformatf("address 0x%03h", address);
        endcase
    endfunction

    function automatic string record_text(bit [63:0] data);
        /* verilator no_inline_task */
        if (data[62]) begin
            return $sformatf("%sEMPTY marker 0x%016h", data[63] ? "START " : "", data);
        end
        return $sformatf("%scylinder %0d head %0d segment %0d length %0d", data[63] ? "START " : "",
                         data[61:42], data[41:38], data[37:23], data[22:7]);
    endfunction

    //------------------------------------------------------------------
    // Clocks
    //------------------------------------------------------------------

    function automatic void read_options();
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("period_ns=%f", core_period_ns));
    endfunction

    // Toggle ctrl_clk on every core_clk rising edge, in the same step
    // verilator lint_off ZERODLY
    initial begin : core_clock
        read_options();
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

    initial begin : watchdog
        #1;
        #(core_period_ns * RUN_LIMIT_CYCLES);
        fail($sformatf("watchdog: the run did not finish within %0d core cycles", RUN_LIMIT_CYCLES));
    end
    // verilator lint_on ZERODLY

    // Reset pins as the synchronizers see them, [0] at the latest edge
    // The history starts high, so that no output is judged before a low pin
    // has passed the synchronizer; a netlist starts from a random state.
    logic [2:0]  core_pin_history = 3'b111;
    logic [2:0]  ctrl_pin_history = 3'b111;
    logic [2:0]  fmt_pin_history = 3'b111;
    int unsigned ctrl_edges_seen = 0;

    always @(posedge core_clk) begin
        core_pin_history <= {core_pin_history[1:0], core_rst_n};
        core_edges_seen <= core_edges_seen + 1;
    end

    always @(posedge ctrl_clk) begin
        ctrl_pin_history <= {ctrl_pin_history[1:0], ctrl_rst_n};
        ctrl_edges_seen <= ctrl_edges_seen + 1;
    end

    always @(posedge fmt_clk) begin
        fmt_pin_history <= {fmt_pin_history[1:0], fmt_rst_n};
    end

    //------------------------------------------------------------------
    // Core side: reset pin, read channel and record stream
    //------------------------------------------------------------------

    // Core reset pin
    int          core_reset_length = CORE_RESET_CYCLES;
    int          core_low_edges = 0;
    int          core_reset_request = 0;
    int unsigned core_reset_edge = 0;
    int unsigned core_resets_done = 0;
    bit          core_reset_seen = 1'b0;
    int unsigned core_release_edge = 0;

    // Read channel plan
    item_t       plan[$];
    item_t       current;
    int          item_left = 0;
    int          item_position = 0;
    int          symbol0 = 0;
    int          symbol1 = 0;
    int          symbol2 = 0;
    int unsigned gate_cycles = 0;
    int unsigned race_edge = 0;

    // Record stream sink
    int          ready_mode = READY_HIGH;
    int          ready_percent = 100;
    bit [7:0]    ready_pattern = 8'h01;
    int          ready_pattern_length = 1;
    int          ready_pattern_position = 0;
    int          ready_pattern_left = 0;
    bit [64:0]   received[$];
    bit [64:0]   cut_received[$];
    bit [64:0]   cut_expected[$];
    int unsigned records_received = 0;
    int unsigned lists_received = 0;
    bit          record_held = 1'b0;
    bit [64:0]   held_record = '0;

    // Counter offsets for what the untimed model cannot see
    int          track_count_offset = 0;
    int          track_drops_offset = 0;
    int          records_sent_offset = 0;

    // Start a core reset at a given edge, or at the next one when edge is 0
    function automatic void schedule_core_reset(int unsigned edge_index, int length);
        core_reset_edge = edge_index;
        core_reset_request = length;
    endfunction

    function automatic void drive_core_reset_pin(int unsigned coming_edge);
        if (!core_rst_n) begin
            if (!core_pin_history[0]) begin
                core_low_edges++;
            end
            if (core_low_edges >= core_reset_length) begin
                core_rst_n = 1'b1;
            end
        end else if (core_reset_request > 0 && (core_reset_edge == 0 || core_reset_edge <= coming_edge)) begin
            core_rst_n = 1'b0;
            core_reset_length = core_reset_request;
            core_low_edges = 0;
            core_reset_request = 0;
            core_reset_edge = 0;
        end
    endfunction

    // Pick a short repeating ready pattern, read from bit 0 upwards
    function automatic void choose_ready_pattern();
        case ($urandom_range(5))
            0: begin
                ready_pattern = 8'b0000_0110;
                ready_pattern_length = 3;
            end
            1: begin
                ready_pattern = 8'b0000_0001;
                ready_pattern_length = 2;
            end
            2: begin
                ready_pattern = 8'b0000_1000;
                ready_pattern_length = 4;
            end
            3: begin
                ready_pattern = 8'b1000_0000;
                ready_pattern_length = 8;
            end
            4: begin
                ready_pattern = 8'b0000_0001;
                ready_pattern_length = 1;
            end
            default: begin
                ready_pattern = 8'h00;
                ready_pattern_length = 0;
            end
        endcase
        ready_pattern_position = 0;
        ready_pattern_left = 8 + $urandom_range(40);
    endfunction

    function automatic bit next_ready();
        bit ready;
        case (ready_mode)
            READY_HIGH: return 1'b1;
            READY_LOW: return 1'b0;
            READY_RANDOM: return $urandom_range(99) < ready_percent;
            default: begin
                if (ready_pattern_left == 0) begin
                    choose_ready_pattern();
                end
                ready_pattern_left--;
                if (ready_pattern_length == 0) begin
                    return $urandom_range(1) == 1;
                end
                ready = ready_pattern[ready_pattern_position];
                ready_pattern_position = (ready_pattern_position + 1) % ready_pattern_length;
                return ready;
            end
        endcase
    endfunction

    // Check what the last edge left on rec_*, then drive rec_ready for the next one
    function automatic void serve_record_stream(bit reset_latest);
        bit ready;
        if (core_reset_seen) begin
            if (reset_latest && rec_valid !== 1'b0) begin
                fail("rec_valid is not low while the core is in reset");
            end
            if (!reset_latest && $isunknown(rec_valid)) begin
                fail("rec_valid is unknown");
            end
            if (record_held && !reset_latest) begin
                if (rec_valid !== 1'b1) begin
                    fail($sformatf("rec_valid fell before rec_ready took %s", record_text(held_record[63:0])));
                end
                if ({rec_last, rec_data} !== held_record) begin
                    fail($sformatf("rec_data or rec_last changed while rec_ready was low: %s became %s",
                                   record_text(held_record[63:0]), record_text(rec_data)));
                end
            end
        end

        ready = next_ready();
        rec_ready = ready;
        record_held = 1'b0;
        if (core_reset_seen && !reset_latest && rec_valid === 1'b1) begin
            if ($isunknown({rec_last, rec_data})) begin
                fail("rec_data or rec_last is unknown while rec_valid is high");
            end
            if (ready) begin
                received.push_back({rec_last, rec_data});
                records_received++;
                if (rec_last) begin
                    lists_received++;
                end
            end else begin
                record_held = 1'b1;
                held_record = {rec_last, rec_data};
            end
        end
    endfunction

    // Compute one sample of the synthetic channel
    function automatic bit [7:0] channel_sample(int position);
        int symbol;
        int amplitude;
        int value;
        symbol = int'($urandom_range(2)) - 1;
        symbol2 = symbol1;
        symbol1 = symbol0;
        symbol0 = symbol;
        amplitude = current.gain;
        if (position >= current.dropout_start && position < current.dropout_start + current.dropout_length) begin
            amplitude = amplitude * current.dropout_percent / 100;
        end
        value = (PRECURSOR * symbol0 + CURSOR * symbol1 + POSTCURSOR * symbol2) * amplitude / 100;
        if (current.noise > 0) begin
            value += int'($urandom_range(2 * current.noise)) - current.noise;
        end
        value += current.offset;
        if (position >= current.asperity_start && position < current.asperity_start + current.asperity_length) begin
            value += current.asperity_height;
        end
        if (value > 127) begin
            value = 127;
        end
        if (value < -128) begin
            value = -128;
        end
        return 8'(value);
    endfunction

    // Keep the records of a cut list, then reset both models
    function automatic void reset_models();
        bit [63:0] data;
        bit last;
        while (received.size() > 0) begin
            cut_received.push_back(received.pop_front());
        end
        while (model.expected_count() > 0) begin
            model.expected_pop(data, last);
            cut_expected.push_back({last, data});
        end
        model.core_reset();
        if (model_alternative != null) begin
            model_alternative.core_reset();
        end
        track_count_offset = 0;
        track_drops_offset = 0;
        records_sent_offset = 0;
        core_resets_done++;
    endfunction

    function automatic item_t idle_item(int cycles);
        /* verilator no_inline_task */
        item_t item;
        item = '{default: 0};
        item.cycles = cycles;
        item.dropout_percent = 100;
        return item;
    endfunction

    // Drive the pair for the coming edge and feed the models when the core takes it
    function automatic void drive_read_channel(int unsigned coming_edge, bit reset_latest, bit reset_coming);
        bit        gate;
        bit [7:0]  sample0;
        bit [7:0]  sample1;
        bit [19:0] cylinder;
        bit [3:0]  head;
        bit [14:0] segment;
        bit        race_pair;

        if (item_left == 0) begin
            if (plan.size() > 0) begin
                current = plan.pop_front();
                if (plan.size() > 0 && plan[0].race) begin
                    race_edge = coming_edge + current.cycles;
                end
            end else begin
                current = idle_item(1);
            end
            item_left = current.cycles;
            item_position = 0;
        end

        race_pair = current.race && item_position == 0;
        gate = current.gate;
        if (gate) begin
            sample0 = channel_sample(item_position);
            sample1 = channel_sample(item_position);
            cylinder = current.cylinder;
            head = current.head;
            segment = current.segment;
        end else begin
            sample0 = 8'($urandom);
            sample1 = 8'($urandom);
            cylinder = 20'($urandom);
            head = 4'($urandom);
            segment = 15'($urandom);
        end
        item_position++;
        item_left--;

        rc_read_gate = gate;
        rc_sample0 = sample0;
        rc_sample1 = sample1;
        rc_cylinder = cylinder;
        rc_head = head;
        rc_segment = segment;

        if (reset_coming) begin
            gate_cycles = 0;
            return;
        end
        if (reset_latest) begin
            core_release_edge = coming_edge;
            reset_models();
        end

        // In a race the first model takes the flush before this pair, the second after it
        if (race_pair) begin
            model.flush();
        end
        model.cycle(gate, sample0, sample1, cylinder, head, segment);
        if (model_alternative != null) begin
            model_alternative.cycle(gate, sample0, sample1, cylinder, head, segment);
            if (race_pair) begin
                model_alternative.flush();
            end
        end
        if (gate) begin
            gate_cycles++;
        end
    endfunction

    // Core reset as the logic sees it at the latest edge
    bit core_reset_latest = 1'b0;

    // Follow the core reset, which lasts until an overlapping control reset has ended too
    always @(negedge core_clk) begin : core_side
        int unsigned coming_edge;
        bit reset_latest;
        bit reset_coming;
        coming_edge = core_edges_seen + 1;
        reset_latest = core_reset_latest;
        reset_coming = !core_pin_history[1] || (reset_latest && !ctrl_pin_history[1]);
        core_reset_latest = reset_coming;
        if (reset_latest) begin
            core_reset_seen = 1'b1;
        end
        drive_core_reset_pin(coming_edge);
        serve_record_stream(reset_latest);
        drive_read_channel(coming_edge, reset_latest, reset_coming);
    end

    //------------------------------------------------------------------
    // Control side: reset pin and AXI4-Lite master
    //------------------------------------------------------------------

    // Control reset pin
    int          ctrl_reset_length = CTRL_RESET_CYCLES;
    int          ctrl_low_edges = 0;
    int          ctrl_reset_request = 0;
    bit          ctrl_reset_seen = 1'b0;
    bit          ctrl_in_reset = 1'b1;
    int unsigned ctrl_resets_done = 0;
    int unsigned ctrl_release_edge = 0;

    // Requests and their results, by ticket
    write_request_t write_requests[$];
    bit [11:0]      read_requests[$];
    int unsigned    writes_requested = 0;
    int unsigned    writes_completed = 0;
    int unsigned    reads_requested = 0;
    int unsigned    reads_completed = 0;
    bit             write_aborted[int unsigned];
    logic [31:0]    read_results[int unsigned];
    bit             read_aborted[int unsigned];

    // Channel state
    axi_state_t  write_state = AXI_IDLE;
    axi_state_t  read_state = AXI_IDLE;
    int          write_timer = 0;
    int          read_timer = 0;
    int          b_pending = 0;
    int          r_pending = 0;
    int          b_timer = 0;
    int          r_timer = 0;
    bit          b_waiting = 1'b0;
    bit          r_waiting = 1'b0;
    logic [31:0] r_waiting_data = '0;
    bit [11:0]   write_address = '0;
    bit [11:0]   read_address = '0;
    int          bready_percent = 100;
    int          rready_percent = 100;

    // Core edges of the last acceptance on each channel
    int unsigned write_accept_edge = 0;
    int unsigned read_accept_edge = 0;

    // Core reset started a number of core cycles after the next request
    int          reset_after_write_start = -1;
    int          reset_after_read_start = -1;

    // Control reset started a number of control cycles after the next read request
    int          ctrl_reset_after_read_start = -1;
    int          ctrl_reset_countdown = -1;

    function automatic void drive_ctrl_reset_pin();
        if (!ctrl_rst_n) begin
            if (!ctrl_pin_history[0]) begin
                ctrl_low_edges++;
            end
            if (ctrl_low_edges >= ctrl_reset_length) begin
                ctrl_rst_n = 1'b1;
            end
            return;
        end
        if (ctrl_reset_countdown == 0) begin
            ctrl_reset_request = CTRL_RESET_CYCLES;
        end
        if (ctrl_reset_countdown >= 0) begin
            ctrl_reset_countdown--;
        end
        if (ctrl_reset_request > 0) begin
            ctrl_rst_n = 1'b0;
            ctrl_reset_length = ctrl_reset_request;
            ctrl_low_edges = 0;
            ctrl_reset_request = 0;
        end
    endfunction

    function automatic void complete_write(bit aborted);
        writes_completed++;
        write_aborted[writes_completed] = aborted;
    endfunction

    function automatic void complete_read(logic [31:0] data, bit aborted);
        reads_completed++;
        read_results[reads_completed] = data;
        read_aborted[reads_completed] = aborted;
    endfunction

    bit write_ready_before = 1'b0;

    function automatic void check_axi_outputs(bit reset_latest);
        if (s_axi_awready !== s_axi_wready) begin
            fail("s_axi_awready and s_axi_wready differ");
        end
        if (s_axi_awready === 1'b1 && write_ready_before) begin
            fail("s_axi_awready and s_axi_wready stayed high for two cycles");
        end
        write_ready_before = s_axi_awready === 1'b1;
        if (reset_latest) begin
            if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0) begin
                fail("an AXI ready output is not low while the control domain is in reset");
            end
            if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
                fail("s_axi_bvalid or s_axi_rvalid is not low while the control domain is in reset");
            end
        end else if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) begin
            fail("an AXI ready or valid output is unknown");
        end
    endfunction

    // End every transfer that was accepted and not answered, as a control reset does
    function automatic void abort_axi_transfers();
        while (b_pending > 0) begin
            b_pending--;
            complete_write(1'b1);
        end
        while (r_pending > 0) begin
            r_pending--;
            complete_read('x, 1'b1);
        end
        b_waiting = 1'b0;
        r_waiting = 1'b0;
    endfunction

    function automatic void serve_write_response(bit reset_latest);
        bit ready;
        if (ctrl_reset_seen && !reset_latest && b_waiting && s_axi_bvalid !== 1'b1) begin
            fail("s_axi_bvalid fell before s_axi_bready took the response");
        end
        ready = $urandom_range(99) < bready_percent;
        s_axi_bready = ready;
        b_waiting = 1'b0;
        if (b_pending > 0) begin
            b_timer++;
            if (b_timer > 2000) begin
                fail($sformatf("no write response for the write to %s", register_name(write_address)));
            end
        end
        if (ctrl_reset_seen && !reset_latest && s_axi_bvalid === 1'b1) begin
            if (s_axi_bresp !== 2'b00) begin
                fail($sformatf("s_axi_bresp is %b, not OKAY", s_axi_bresp));
            end
            if (b_pending == 0) begin
                fail("a write response came without an accepted write");
            end
            if (ready) begin
                b_pending--;
                b_timer = 0;
                complete_write(1'b0);
            end else begin
                b_waiting = 1'b1;
            end
        end
    endfunction

    function automatic void serve_read_response(bit reset_latest);
        bit ready;
        if (ctrl_reset_seen && !reset_latest && r_waiting) begin
            if (s_axi_rvalid !== 1'b1) begin
                fail("s_axi_rvalid fell before s_axi_rready took the data");
            end
            if (s_axi_rdata !== r_waiting_data) begin
                fail("s_axi_rdata changed while s_axi_rready was low");
            end
        end
        ready = $urandom_range(99) < rready_percent;
        s_axi_rready = ready;
        r_waiting = 1'b0;
        if (r_pending > 0) begin
            r_timer++;
            if (r_timer > 2000) begin
                fail($sformatf("no read data for the read of %s", register_name(read_address)));
            end
        end
        if (ctrl_reset_seen && !reset_latest && s_axi_rvalid === 1'b1) begin
            if (s_axi_rresp !== 2'b00) begin
                fail($sformatf("s_axi_rresp is %b, not OKAY", s_axi_rresp));
            end
            if (r_pending == 0) begin
                fail("read data came without an accepted read");
            end
            if ($isunknown(s_axi_rdata)) begin
                fail($sformatf("s_axi_rdata is unknown for the read of %s", register_name(read_address)));
            end
            if (ready) begin
                r_pending--;
                r_timer = 0;
                complete_read(s_axi_rdata, 1'b0);
            end else begin
                r_waiting = 1'b1;
                r_waiting_data = s_axi_rdata;
            end
        end
    endfunction

    // Take a ready seen now as the transfer at the coming edge, since valid is high
    function automatic void check_write_accept(int unsigned coming_edge);
        if (s_axi_awready !== s_axi_wready) begin
            fail("s_axi_awready and s_axi_wready were not raised together");
        end
        if (s_axi_awready === 1'b1) begin
            if (s_axi_bvalid === 1'b1) begin
                fail("a write was accepted while a write response was waiting");
            end
            b_pending++;
            b_timer = 0;
            write_accept_edge = coming_edge;
            write_state = AXI_ACCEPT;
        end else begin
            if (!ctrl_in_reset) begin
                write_timer++;
            end
            if (write_timer > 64) begin
                fail($sformatf("the write to %s was not accepted", register_name(write_address)));
            end
        end
    endfunction

    function automatic void check_read_accept(int unsigned coming_edge);
        if (s_axi_arready === 1'b1) begin
            if (s_axi_rvalid === 1'b1) begin
                fail("a read was accepted while read data was waiting");
            end
            r_pending++;
            r_timer = 0;
            read_accept_edge = coming_edge;
            read_state = AXI_ACCEPT;
        end else begin
            if (!ctrl_in_reset) begin
                read_timer++;
            end
            if (read_timer > 64) begin
                fail($sformatf("the read of %s was not accepted", register_name(read_address)));
            end
        end
    endfunction

    function automatic void serve_write_request(int unsigned coming_edge);
        write_request_t request;
        case (write_state)
            AXI_IDLE: begin
                if (write_requests.size() > 0) begin
                    request = write_requests.pop_front();
                    s_axi_awaddr = request.address;
                    s_axi_wdata = request.data;
                    s_axi_wstrb = request.strobe;
                    s_axi_awvalid = 1'b1;
                    s_axi_wvalid = 1'b1;
                    write_address = request.address;
                    write_state = AXI_DRIVE;
                    write_timer = 0;
                    if (reset_after_write_start >= 0) begin
                        schedule_core_reset(coming_edge + reset_after_write_start, CORE_RESET_CYCLES);
                        reset_after_write_start = -1;
                    end
                    check_write_accept(coming_edge);
                end
            end
            AXI_DRIVE: begin
                check_write_accept(coming_edge);
            end
            default: begin
                s_axi_awvalid = 1'b0;
                s_axi_wvalid = 1'b0;
                s_axi_awaddr = 12'($urandom);
                s_axi_wdata = $urandom;
                write_state = AXI_IDLE;
            end
        endcase
    endfunction

    function automatic void serve_read_request(int unsigned coming_edge);
        case (read_state)
            AXI_IDLE: begin
                if (read_requests.size() > 0) begin
                    read_address = read_requests.pop_front();
                    s_axi_araddr = read_address;
                    s_axi_arvalid = 1'b1;
                    read_state = AXI_DRIVE;
                    read_timer = 0;
                    if (reset_after_read_start >= 0) begin
                        schedule_core_reset(coming_edge + reset_after_read_start, CORE_RESET_CYCLES);
                        reset_after_read_start = -1;
                    end
                    if (ctrl_reset_after_read_start >= 0) begin
                        ctrl_reset_countdown = ctrl_reset_after_read_start;
                        ctrl_reset_after_read_start = -1;
                    end
                    check_read_accept(coming_edge);
                end
            end
            AXI_DRIVE: begin
                check_read_accept(coming_edge);
            end
            default: begin
                s_axi_arvalid = 1'b0;
                s_axi_araddr = 12'($urandom);
                read_state = AXI_IDLE;
            end
        endcase
    endfunction

    always @(negedge ctrl_clk) begin : control_side
        int unsigned coming_edge;
        bit reset_latest;
        bit reset_coming;
        coming_edge = 2 * (ctrl_edges_seen + 1) - 1;
        reset_latest = !ctrl_pin_history[2];
        reset_coming = !ctrl_pin_history[1];
        drive_ctrl_reset_pin();

        // Follow the internal reset and tell the models when it starts
        if (reset_latest && !ctrl_in_reset) begin
            ctrl_in_reset = 1'b1;
            model.ctrl_reset();
            if (model_alternative != null) begin
                model_alternative.ctrl_reset();
            end
        end
        if (reset_latest && !reset_coming) begin
            ctrl_in_reset = 1'b0;
            ctrl_release_edge = coming_edge;
            ctrl_resets_done++;
        end
        if (reset_latest) begin
            ctrl_reset_seen = 1'b1;
        end

        if (ctrl_reset_seen) begin
            check_axi_outputs(reset_latest);
        end
        if (reset_latest) begin
            abort_axi_transfers();
        end
        serve_write_response(reset_latest);
        serve_read_response(reset_latest);
        serve_write_request(coming_edge);
        serve_read_request(coming_edge);
    end

    //------------------------------------------------------------------
    // Formatter side: reset pin
    //------------------------------------------------------------------

    int          fmt_reset_length = FMT_RESET_CYCLES;
    int          fmt_low_edges = 0;
    int          fmt_reset_request = 0;
    int unsigned fmt_resets_done = 0;

    always @(negedge fmt_clk) begin : formatter_side
        if (!fmt_rst_n) begin
            if (!fmt_pin_history[0]) begin
                fmt_low_edges++;
            end
            if (fmt_low_edges >= fmt_reset_length) begin
                fmt_rst_n = 1'b1;
                fmt_resets_done++;
            end
        end else if (fmt_reset_request > 0) begin
            fmt_rst_n = 1'b0;
            fmt_reset_length = fmt_reset_request;
            fmt_low_edges = 0;
            fmt_reset_request = 0;
        end
    end

    //------------------------------------------------------------------
    // Register access
    //------------------------------------------------------------------

    task automatic wait_core(int cycles);
        repeat (cycles) @(negedge core_clk);
    endtask

    task automatic axi_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                             output bit aborted);
        int unsigned ticket;
        write_requests.push_back('{address: address, data: data, strobe: strobe});
        writes_requested++;
        ticket = writes_requested;
        while (writes_completed < ticket) begin
            @(negedge ctrl_clk);
        end
        aborted = write_aborted[ticket];
    endtask

    task automatic axi_read(input bit [11:0] address, output logic [31:0] data, output bit aborted);
        int unsigned ticket;
        read_requests.push_back(address);
        reads_requested++;
        ticket = reads_requested;
        while (reads_completed < ticket) begin
            @(negedge ctrl_clk);
        end
        data = read_results[ticket];
        aborted = read_aborted[ticket];
    endtask

    function automatic void model_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
        model.write_register(address, data, strobe);
        if (model_alternative != null) begin
            model_alternative.write_register(address, data, strobe);
        end
    endfunction

    function automatic bit [31:0] expected_register(bit [11:0] address);
        bit [31:0] value;
        value = model.read_register(address);
        case ({address[11:2], 2'b00})
            TRACK_COUNT: value += track_count_offset;
            TRACK_DROPS: value += track_drops_offset;
            RECORDS_SENT: value += records_sent_offset;
            default: ;
        endcase
        return value;
    endfunction

    // Register operations, carried out one at a time by the register agent, so that Verilator
    // emits the code of each operation once instead of once for every call
    typedef enum int {
        OPERATION_WRITE,
        OPERATION_COMMAND,
        OPERATION_READ,
        OPERATION_EXPECT_MODEL,
        OPERATION_EXPECT_VALUE,
        OPERATION_WAIT_TAKEN,
        OPERATION_WAIT_IDLE,
        OPERATION_CHECKPOINT
    } operation_kind_t;

    typedef struct {
        operation_kind_t kind;
        bit [11:0]       address;
        bit [31:0]       data;
        bit [3:0]        strobe;
        string           label;
    } operation_t;

    operation_t  operations[$];
    int unsigned operations_requested = 0;
    int unsigned operations_done = 0;
    logic [31:0] operation_results[int unsigned];
    int          weights_read[TAPS];

    task automatic register_operation(operation_kind_t kind, bit [11:0] address, bit [31:0] data, bit [3:0] strobe,
                                      string label, output logic [31:0] result);
        int unsigned ticket;
        operations.push_back('{kind: kind, address: address, data: data, strobe: strobe, label: label});
        operations_requested++;
        ticket = operations_requested;
        while (operations_done < ticket) begin
            @(negedge ctrl_clk);
        end
        result = operation_results[ticket];
    endtask

    // Write a register, then tell the models
    task automatic write_register(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
        logic [31:0] result;
        register_operation(OPERATION_WRITE, address, data, strobe, "", result);
    endtask

    task automatic read_register(bit [11:0] address, output logic [31:0] data);
        register_operation(OPERATION_READ, address, '0, '0, "", data);
    endtask

    task automatic expect_value(bit [11:0] address, bit [31:0] expected, string label);
        logic [31:0] result;
        register_operation(OPERATION_EXPECT_VALUE, address, expected, '0, label, result);
    endtask

    // Read a register and compare it with the model
    task automatic expect_register(bit [11:0] address, string label, output logic [31:0] data);
        register_operation(OPERATION_EXPECT_MODEL, address, '0, '0, label, data);
    endtask

    task automatic expect_model(bit [11:0] address, string label);
        logic [31:0] result;
        register_operation(OPERATION_EXPECT_MODEL, address, '0, '0, label, result);
    endtask

    //------------------------------------------------------------------
    // Commands
    //------------------------------------------------------------------

    // Write a command and tell the models, without waiting for the core
    task automatic write_command(bit [31:0] bits, string label);
        logic [31:0] result;
        register_operation(OPERATION_COMMAND, COMMAND, bits, 4'hF, label, result);
    endtask

    task automatic wait_command_taken(bit [31:0] bits, string label);
        logic [31:0] result;
        register_operation(OPERATION_WAIT_TAKEN, COMMAND, bits, '0, label, result);
    endtask

    task automatic send_command(bit [31:0] bits, string label);
        write_command(bits, label);
        wait_command_taken(bits, label);
    endtask

    task automatic wait_for_lists(int unsigned count, int timeout, string label);
        int cycles;
        cycles = 0;
        while (lists_received < count) begin
            @(negedge core_clk);
            cycles++;
            if (cycles > timeout) begin
                fail($sformatf("%s: no complete list on rec_* after %0d cycles (%0d records taken)", label, timeout,
                               received.size()));
            end
        end
    endtask

    task automatic flush_and_check(string label, int timeout = 20000);
        int unsigned lists_before;
        lists_before = lists_received;
        write_command(FLUSH_COMMAND, label);
        wait_for_lists(lists_before + 1, timeout, label);
        compare_list(label);
    endtask

    //------------------------------------------------------------------
    // Lists
    //------------------------------------------------------------------

    // Check the format rules that hold for every list, whatever the model says
    function automatic string list_format_error(bit [64:0] list[$], string label);
        /* verilator no_inline_task */
        bit [38:0] previous_key;
        bit [63:0] data;
        previous_key = '0;
        if (list.size() > 256) begin
            return $sformatf("%s: a list of %0d records is longer than 256", label, list.size());
        end
        foreach (list[index]) begin
            data = list[index][63:0];
            if (index == 0 && !data[63]) begin
                return $sformatf("%s: the first record lacks START: %s", label, record_text(data));
            end
            if (index > 0 && data[63]) begin
                return $sformatf("%s: record %0d carries START: %s", label, index, record_text(data));
            end
            if (list[index][64] != (index == list.size() - 1)) begin
                return $sformatf("%s: rec_last is %b on record %0d of %0d", label, list[index][64], index, list.size());
            end
            if (data[62]) begin
                if (list.size() != 1 || data[61:0] != '0) begin
                    return $sformatf("%s: malformed EMPTY marker: %s", label, record_text(data));
                end
            end else begin
                if (data[6:0] != '0 || data[22:7] == '0) begin
                    return $sformatf("%s: malformed record: %s", label, record_text(data));
                end
                if (index > 0 && data[61:23] < previous_key) begin
                    return $sformatf("%s: record %0d is out of order: %s", label, index, record_text(data));
                end
                previous_key = data[61:23];
            end
        end
        return "";
    endfunction

    // Take the records received up to the first rec_last
    function automatic void take_received_list(output bit [64:0] list[$], input string label);
        bit [64:0] record;
        string     message;
        list.delete();
        forever begin
            if (received.size() == 0) begin
                fail($sformatf("%s: the list on rec_* is incomplete after %0d records", label, list.size()));
            end
            record = received.pop_front();
            list.push_back(record);
            if (record[64]) begin
                break;
            end
        end
        message = list_format_error(list, label);
        if (message != "") begin
            fail(message);
        end
    endfunction

    function automatic void take_expected_list(mds_model source, output bit [64:0] list[$], input string label);
        bit [63:0] data;
        bit last;
        list.delete();
        forever begin
            if (source.expected_count() == 0) begin
                fail($sformatf("%s: the model holds no complete list (%0d records)", label, list.size()));
            end
            source.expected_pop(data, last);
            list.push_back({last, data});
            if (last) begin
                break;
            end
        end
    endfunction

    function automatic bit same_list(bit [64:0] first[$], bit [64:0] second[$]);
        /* verilator no_inline_task */
        if (first.size() != second.size()) begin
            return 1'b0;
        end
        foreach (first[index]) begin
            if (first[index] != second[index]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function automatic void report_difference(bit [64:0] got[$], bit [64:0] expected[$], string label);
        /* verilator no_inline_task */
        int count;
        count = got.size() > expected.size() ? got.size() : expected.size();
        $display("%s: %0d records on rec_*, %0d expected", label, got.size(), expected.size());
        for (int index = 0; index < count; index++) begin
            $display("  %3d  %-52s  %s", index, index < got.size() ? record_text(got[index][63:0]) : "-",
                     index < expected.size() ? record_text(expected[index][63:0]) : "-");
        end
    endfunction

    function automatic void compare_list(string label);
        bit [64:0] got[$];
        bit [64:0] expected[$];
        take_received_list(got, label);
        take_expected_list(model, expected, label);
        if (!same_list(got, expected)) begin
            if (!run_failed) begin
                report_difference(got, expected, label);
            end
            fail($sformatf("%s: the list on rec_* differs from the model", label));
        end
        note($sformatf("%s: list of %0d records matches the model", label, got.size()));
    endfunction

    // Check that the records sent before a core reset start the list that the reset cut
    function automatic void check_cut_list(string label);
        bit [64:0] record;
        int sent;
        int total;
        sent = 0;
        total = cut_expected.size();
        while (cut_received.size() > 0) begin
            record = cut_received.pop_front();
            if (cut_expected.size() == 0) begin
                fail($sformatf("%s: %s was sent but not expected", label, record_text(record[63:0])));
            end
            if (record != cut_expected.pop_front()) begin
                fail($sformatf("%s: record %0d of the cut list differs: %s", label, sent, record_text(record[63:0])));
            end
            sent++;
        end
        cut_expected.delete();
        note($sformatf("%s: %0d of %0d expected records were sent before the core reset", label, sent, total));
    endfunction

    // Find a record of a track that covers a segment
    function automatic bit list_covers(bit [64:0] list[$], bit [19:0] cylinder, bit [3:0] head, int segment);
        int first;
        int length;
        foreach (list[index]) begin
            first = int'(list[index][37:23]);
            length = int'(list[index][22:7]);
            if (!list[index][62] && list[index][61:42] == cylinder && list[index][41:38] == head && first <= segment &&
                first + length > segment) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    //------------------------------------------------------------------
    // Checkpoints
    //------------------------------------------------------------------

    task automatic wait_backend_idle(string label);
        logic [31:0] result;
        register_operation(OPERATION_WAIT_IDLE, STATUS, '0, '0, label, result);
    endtask

    // Compare status, weights and settings with the model; the pipeline must be drained
    task automatic checkpoint(string label, bit with_settings = 1'b1);
        logic [31:0] result;
        register_operation(OPERATION_CHECKPOINT, '0, 32'(with_settings), '0, label, result);
    endtask

    task automatic read_weights(string label);
        logic [31:0] data;
        for (int k = 0; k < TAPS; k++) begin
            expect_register(WEIGHT + 12'(4 * k), label, data);
            weights_read[k] = int'(signed'(data));
        end
    endtask

    //------------------------------------------------------------------
    // Register agent
    //------------------------------------------------------------------

    task automatic agent_read(bit [11:0] address, output logic [31:0] data);
        bit lost;
        axi_read(address, data, lost);
        if (lost) begin
            fail($sformatf("the read of %s was lost to a control reset", register_name(address)));
        end
    endtask

    task automatic agent_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
        bit lost;
        axi_write(address, data, strobe, lost);
        if (lost) begin
            fail($sformatf("the write to %s was lost to a control reset", register_name(address)));
        end
    endtask

    task automatic agent_expect(bit [11:0] address, string label, output logic [31:0] data);
        bit [31:0] expected;
        agent_read(address, data);
        expected = expected_register(address);
        if (data !== expected) begin
            fail($sformatf("%s: %s reads 0x%08h, the model expects 0x%08h", label, register_name(address), data,
                           expected));
        end
    endtask

    task automatic agent_wait_idle(string label);
        logic [31:0] status;
        for (int poll = 0; poll < 400; poll++) begin
            agent_read(STATUS, status);
            if ((status & (BACKEND_BUSY_STATUS | STREAMING_STATUS)) == 0) begin
                return;
            end
        end
        fail($sformatf("%s: the back end stays busy, STATUS reads 0x%0h", label, status));
    endtask

    task automatic agent_wait_taken(bit [31:0] bits, string label);
        logic [31:0] pending;
        for (int poll = 0; poll < 200; poll++) begin
            agent_read(COMMAND, pending);
            if ((pending & bits) == 0) begin
                return;
            end
        end
        fail($sformatf("%s: COMMAND still reads 0x%0h pending", label, pending));
    endtask

    task automatic agent_checkpoint(string label, bit with_settings);
        logic [31:0] data;
        logic [31:0] counts[10];
        agent_wait_idle(label);
        for (bit [11:0] address = ID; address <= STATUS; address += 4) begin
            agent_expect(address, label, data);
        end
        for (int index = 0; index < 10; index++) begin
            agent_expect(SAMPLE_COUNT + 12'(4 * index), label, counts[index]);
        end
        if (counts[0] != 2 * gate_cycles) begin
            fail($sformatf("%s: SAMPLE_COUNT reads %0d after %0d cycles of read gate", label, counts[0], gate_cycles));
        end
        for (int k = 0; k < 16; k++) begin
            agent_expect(WEIGHT + 12'(4 * k), label, data);
            if (k < TAPS) begin
                weights_read[k] = int'(signed'(data));
            end
        end
        if (with_settings) begin
            for (bit [11:0] address = TRACK_SEGMENTS; address <= WEIGHT_INIT + 12'h3C; address += 4) begin
                if (address <= DROPOUT || address >= WEIGHT_INIT) begin
                    agent_expect(address, label, data);
                end
            end
        end
        note($sformatf("%s: checkpoint matches: %0d samples, %0d segments (%0d asperity, %0d dropout), %0d tracks, %0d dropped, list %0d, %0d sent",
                       label, counts[0], counts[1], counts[2], counts[3], counts[4], counts[5], counts[8], counts[9]));
    endtask

    initial begin : register_agent
        operation_t  operation;
        logic [31:0] result;
        forever begin
            while (operations.size() == 0) begin
                @(negedge ctrl_clk);
            end
            operation = operations.pop_front();
            result = '0;
            case (operation.kind)
                OPERATION_WRITE: begin
                    agent_write(operation.address, operation.data, operation.strobe);
                    model_write(operation.address, operation.data, operation.strobe);
                end
                OPERATION_COMMAND: begin
                    model_write(COMMAND, operation.data, 4'hF);
                    agent_write(COMMAND, operation.data, 4'hF);
                end
                OPERATION_READ: begin
                    agent_read(operation.address, result);
                end
                OPERATION_EXPECT_MODEL: begin
                    agent_expect(operation.address, operation.label, result);
                end
                OPERATION_EXPECT_VALUE: begin
                    agent_read(operation.address, result);
                    if (result !== operation.data) begin
                        fail($sformatf("%s: %s reads 0x%08h, expected 0x%08h", operation.label,
                                       register_name(operation.address), result, operation.data));
                    end
                end
                OPERATION_WAIT_TAKEN: begin
                    agent_wait_taken(operation.data, operation.label);
                end
                OPERATION_WAIT_IDLE: begin
                    agent_wait_idle(operation.label);
                end
                default: begin
                    agent_checkpoint(operation.label, operation.data[0]);
                end
            endcase
            operation_results[operations_done + 1] = result;
            operations_done++;
        end
    end

    //------------------------------------------------------------------
    // Settings
    //------------------------------------------------------------------

    function automatic settings_t base_settings();
        settings_t settings;
        settings.track_segments = 6;
        settings.step = 6;
        settings.adapt = 1'b1;
        settings.slicer_target = 48;
        settings.adapt_floor = 30;
        settings.baseline_shift = 5;
        settings.envelope_shift = 3;
        settings.asperity_level = 24;
        settings.asperity_count = 24;
        settings.dropout_level = 24;
        settings.dropout_run = 24;
        return settings;
    endfunction

    function automatic settings_t random_settings();
        settings_t settings;
        settings.track_segments = 4 + $urandom_range(8);
        settings.step = 2 + $urandom_range(8);
        settings.adapt = $urandom_range(3) != 0;
        settings.slicer_target = 24 + $urandom_range(56);
        settings.adapt_floor = $urandom_range(40);
        settings.baseline_shift = 2 + $urandom_range(6);
        settings.envelope_shift = 1 + $urandom_range(5);
        settings.asperity_level = 16 + $urandom_range(44);
        settings.asperity_count = $urandom_range(64);
        settings.dropout_level = 10 + $urandom_range(30);
        settings.dropout_run = $urandom_range(64);
        return settings;
    endfunction

    task automatic apply_settings(settings_t settings);
        write_register(TRACK_SEGMENTS, 32'(settings.track_segments));
        write_register(EQ_CONTROL, {27'b0, settings.adapt, 4'(settings.step)});
        write_register(SLICER_TARGET, 32'(settings.slicer_target));
        write_register(ADAPT_FLOOR, 32'(settings.adapt_floor));
        write_register(TRACKER_CONTROL, {24'b0, 4'(settings.envelope_shift), 4'(settings.baseline_shift)});
        write_register(ASPERITY, {7'b0, 9'(settings.asperity_count), 5'b0, 11'(settings.asperity_level)});
        write_register(DROPOUT, {7'b0, 9'(settings.dropout_run), 5'b0, 11'(settings.dropout_level)});
    endtask

    // Put WEIGHT_INIT back to its reset values and load it
    task automatic restore_weights(string label);
        for (int k = 0; k < 16; k++) begin
            write_register(WEIGHT_INIT + 12'(4 * k), k == 0 ? 32'h0004_0000 : 32'h0);
        end
        send_command(LOAD_COMMAND, label);
    endtask

    //------------------------------------------------------------------
    // Read channel plans
    //------------------------------------------------------------------

    typedef item_t item_list_t[$];

    function automatic item_t segment_item(bit [19:0] cylinder, bit [3:0] head, int segment, int cycles);
        /* verilator no_inline_task */
        item_t item;
        item = idle_item(cycles);
        item.gate = 1'b1;
        item.cylinder = cylinder;
        item.head = head;
        item.segment = 15'(segment);
        item.gain = 100;
        item.noise = 3;
        return item;
    endfunction

    function automatic item_t with_asperity(item_t item, int start, int length, int height);
        /* verilator no_inline_task */
        item_t marked;
        marked = item;
        marked.asperity_start = start;
        marked.asperity_length = length;
        marked.asperity_height = height;
        return marked;
    endfunction

    function automatic item_t with_dropout(item_t item, int start, int length, int percent);
        /* verilator no_inline_task */
        item_t marked;
        marked = item;
        marked.dropout_start = start;
        marked.dropout_length = length;
        marked.dropout_percent = percent;
        return marked;
    endfunction

    // Give a stretch an asperity or a dropout over 50 to 90% of it, or nothing
    function automatic item_t with_random_defect(item_t item, int asperity_percent, int dropout_percent);
        /* verilator no_inline_task */
        int roll;
        int length;
        int start;
        roll = $urandom_range(99);
        if (item.cycles < 64) begin
            return item;
        end
        length = item.cycles * (50 + $urandom_range(40)) / 100;
        start = $urandom_range(item.cycles - length);
        if (roll < asperity_percent) begin
            return with_asperity(item, start, length, 40 + $urandom_range(20));
        end
        if (roll < asperity_percent + dropout_percent) begin
            return with_dropout(item, start, length, 30 + $urandom_range(10));
        end
        return item;
    endfunction

    // Build a track with random defects, and servo gaps that drop the read gate inside a segment
    function automatic item_list_t scan_track_items(bit [19:0] cylinder, bit [3:0] head, int segments,
                                                    int asperity_percent, int dropout_percent);
        /* verilator no_inline_task */
        item_list_t items;
        int split;
        for (int segment = 0; segment < segments; segment++) begin
            split = 0;
            if ($urandom_range(99) < 30) begin
                split = 40 + $urandom_range(170);
            end
            if (split > 0) begin
                items.push_back(with_random_defect(segment_item(cylinder, head, segment, split), asperity_percent,
                                                   dropout_percent));
                items.push_back(idle_item(4 + $urandom_range(20)));
                items.push_back(with_random_defect(segment_item(cylinder, head, segment, 256 - split),
                                                   asperity_percent, dropout_percent));
            end else begin
                items.push_back(with_random_defect(segment_item(cylinder, head, segment, 256), asperity_percent,
                                                   dropout_percent));
            end
        end
        return items;
    endfunction

    function automatic void queue_segment(bit [19:0] cylinder, bit [3:0] head, int segment, int cycles = 256);
        plan.push_back(segment_item(cylinder, head, segment, cycles));
    endfunction

    function automatic void queue_idle(int cycles);
        plan.push_back(idle_item(cycles));
    endfunction

    // Mark an asperity on the last queued stretch
    function automatic void add_asperity(int start, int length, int height);
        plan[plan.size() - 1] = with_asperity(plan[plan.size() - 1], start, length, height);
    endfunction

    // Mark a dropout on the last queued stretch
    function automatic void add_dropout(int start, int length, int percent);
        plan[plan.size() - 1] = with_dropout(plan[plan.size() - 1], start, length, percent);
    endfunction

    function automatic void add_random_defect(int asperity_percent, int dropout_percent);
        plan[plan.size() - 1] = with_random_defect(plan[plan.size() - 1], asperity_percent, dropout_percent);
    endfunction

    function automatic void queue_track(bit [19:0] cylinder, bit [3:0] head, int segments, int cycles = 256);
        for (int segment = 0; segment < segments; segment++) begin
            queue_segment(cylinder, head, segment, cycles);
        end
    endfunction

    function automatic void queue_scan_track(bit [19:0] cylinder, bit [3:0] head, int segments, int asperity_percent,
                                             int dropout_percent);
        item_list_t items;
        items = scan_track_items(cylinder, head, segments, asperity_percent, dropout_percent);
        foreach (items[index]) begin
            plan.push_back(items[index]);
        end
    endfunction

    function automatic bit plan_done();
        return plan.size() == 0 && item_left == 0;
    endfunction

    // Play the plan, then drain the pipeline
    task automatic run_plan();
        queue_idle(DRAIN_CYCLES);
        while (!plan_done()) begin
            @(negedge core_clk);
        end
    endtask

    // Wait until the channel is inside a segment with room on both sides
    task automatic wait_inside_segment(bit [19:0] cylinder, int segment, int position);
        int cycles;
        cycles = 0;
        while (!(current.gate && current.cylinder == cylinder && current.segment == 15'(segment) &&
                 item_position >= position && item_left >= 64)) begin
            @(negedge core_clk);
            cycles++;
            if (cycles > 40000) begin
                fail($sformatf("the channel never reached cylinder %0d segment %0d", cylinder, segment));
            end
        end
    endtask

    // Write a flush inside a segment, where it sees the same tracks as one written with the gate low
    task automatic flush_while_scanning(bit [19:0] cylinder, int segment, int position, string label);
        wait_inside_segment(cylinder, segment, position);
        write_command(FLUSH_COMMAND, label);
    endtask

    task automatic pulse_core_reset(int length);
        int unsigned resets_before;
        resets_before = core_resets_done;
        schedule_core_reset(0, length);
        while (core_resets_done == resets_before) begin
            @(negedge core_clk);
        end
    endtask

    task automatic pulse_ctrl_reset(int length);
        int unsigned resets_before;
        resets_before = ctrl_resets_done;
        ctrl_reset_request = length;
        while (ctrl_resets_done == resets_before) begin
            @(negedge ctrl_clk);
        end
    endtask

    task automatic finish_run();
        if (received.size() != 0) begin
            fail($sformatf("%0d records were received and never compared", received.size()));
        end
        if (model.expected_count() != 0) begin
            fail($sformatf("the model expects %0d records that never came", model.expected_count()));
        end
        note($sformatf("sector bus: %0d valid words checked", bus_words_checked));
        if (!run_failed && bus_failed !== 1'b1) begin
            $display("FIGURE cycles %0d", core_edges_seen);
            $display("BENCH PASS");
        end
        $finish;
    endtask

    //------------------------------------------------------------------
    // Run workload: sustained scan, records, counters and weights
    //------------------------------------------------------------------

    task automatic test_workload();
        settings_t   settings;
        logic [31:0] samples;
        settings = base_settings();
        bus_valid_percent = 25;
        ready_mode = READY_RANDOM;
        ready_percent = 90;
        note("workload: settings for six-segment tracks");
        apply_settings(settings);

        note("workload: burst 1, head 0, cylinders 1000 to 1004");
        for (int cylinder = 1000; cylinder <= 1004; cylinder++) begin
            queue_scan_track(20'(cylinder), 0, 6, 6, 4);
        end
        queue_idle(40 + $urandom_range(80));
        note("workload: burst 2, cylinders 1005 to 1007 on head 0, then 1007 and 1006 on head 1");
        for (int cylinder = 1005; cylinder <= 1007; cylinder++) begin
            queue_scan_track(20'(cylinder), 0, 6, 6, 4);
        end
        queue_scan_track(1007, 1, 6, 6, 4);
        queue_scan_track(1006, 1, 6, 6, 4);
        run_plan();
        flush_and_check("workload list 1");

        note("workload: burst 3, head 1, cylinders 1010, 1011, 1013 and 1014, then stop");
        queue_scan_track(1010, 1, 6, 6, 4);
        queue_scan_track(1011, 1, 6, 6, 4);
        queue_scan_track(1013, 1, 6, 6, 4);
        queue_scan_track(1014, 1, 6, 6, 4);
        run_plan();
        send_command(STOP_COMMAND, "workload stop 1");
        flush_and_check("workload list 2");

        note("workload: burst 4, head 2, cylinders 1020 to 1023, with a flush during cylinder 1022");
        for (int cylinder = 1020; cylinder <= 1023; cylinder++) begin
            queue_scan_track(20'(cylinder), 2, 6, 6, 4);
        end
        flush_while_scanning(1022, 2, 40, "workload list 3");
        run_plan();
        wait_for_lists(lists_received + (received.size() > 0 ? 0 : 1), 4000, "workload list 3");
        compare_list("workload list 3");
        send_command(STOP_COMMAND, "workload stop 2");
        flush_and_check("workload list 4");
        checkpoint("workload end");

        read_register(SAMPLE_COUNT, samples);
        $display("FIGURE samples_per_cycle %0.4f", real'(samples) / real'(gate_cycles));
        note($sformatf("workload: %0d samples in %0d cycles of read gate", samples, gate_cycles));
    endtask

    //------------------------------------------------------------------
    // Run adapt: weight adaptation, hold, drift and saturation
    //------------------------------------------------------------------

    // Find the largest change of any weight against a saved set
    function automatic int largest_change(int reference[TAPS]);
        int change;
        int largest;
        largest = 0;
        for (int k = 0; k < TAPS; k++) begin
            change = weights_read[k] - reference[k];
            if (change < 0) begin
                change = -change;
            end
            if (change > largest) begin
                largest = change;
            end
        end
        return largest;
    endfunction

    function automatic string weight_text();
        string text;
        text = "";
        for (int k = 0; k < TAPS; k++) begin
            text = {text, $sformatf(" %0d", weights_read[k])};
        end
        return text;
    endfunction

    // Scan at full amplitude, through a long deep dropout, then at full amplitude again
    task automatic dropout_trial(bit [19:0] cylinder, int floor, int dropout_segments, output int weights_before[TAPS],
                                 output int weights_during[TAPS], output int weights_after[TAPS]);
        string label;
        label = $sformatf("adapt, ADAPT_FLOOR %0d", floor);
        write_register(ADAPT_FLOOR, 32'(floor));
        restore_weights(label);
        queue_segment(cylinder, 0, 0);
        queue_segment(cylinder, 0, 1);
        run_plan();
        read_weights({label, ", before the dropout"});
        weights_before = weights_read;
        for (int segment = 2; segment < 2 + dropout_segments; segment++) begin
            queue_segment(cylinder, 0, segment);
            add_dropout(0, 256, 40);
        end
        run_plan();
        read_weights({label, ", after the dropout"});
        weights_during = weights_read;
        for (int segment = 2 + dropout_segments; segment < 5 + dropout_segments; segment++) begin
            queue_segment(cylinder, 0, segment);
        end
        run_plan();
        read_weights({label, ", after recovery"});
        weights_after = weights_read;
        send_command(STOP_COMMAND, label);
        checkpoint(label, 1'b0);
    endtask

    task automatic test_adapt();
        settings_t settings;
        int        start[TAPS];
        int        weights_before[TAPS];
        int        weights_during[TAPS];
        int        weights_after[TAPS];
        bit [19:0] init_values[16];
        bit        moved;
        int        saturation_offset;

        settings = base_settings();
        settings.track_segments = 16;
        settings.step = 4;
        settings.adapt_floor = 0;
        settings.envelope_shift = 2;
        settings.dropout_run = 40;
        apply_settings(settings);

        note("adapt: adaptation from the reset weights");
        read_weights("adapt, reset weights");
        start = weights_read;
        queue_track(10, 0, 4);
        run_plan();
        read_weights("adapt, from the reset weights");
        moved = 1'b0;
        for (int k = 0; k < TAPS; k++) begin
            moved |= weights_read[k] != start[k];
        end
        if (!moved) begin
            fail("adapt: no weight moved from its reset value");
        end
        note($sformatf("adapt: weights after 1024 cycles:%s", weight_text()));

        note("adapt: LOAD_WEIGHTS with other WEIGHT_INIT values, taps 12 to 15 included");
        init_values = '{20'h30000, 20'h06000, 20'hFD000, 20'h00800, 20'h00000, 20'h01000, 20'hFF800, 20'h00400,
                        20'h00000, 20'hFFC00, 20'h00200, 20'hFFF00, 20'h12345, 20'hABCDE, 20'h7FFFF, 20'h80000};
        for (int k = 0; k < 16; k++) begin
            write_register(WEIGHT_INIT + 12'(4 * k), 32'(init_values[k]));
        end
        send_command(LOAD_COMMAND, "adapt load");
        for (int k = 0; k < 16; k++) begin
            expect_value(WEIGHT + 12'(4 * k), k < TAPS ? {{12{init_values[k][19]}}, init_values[k]} : 32'h0,
                         "adapt, weights right after LOAD_WEIGHTS");
        end
        queue_track(11, 0, 4);
        run_plan();
        read_weights("adapt, from the loaded weights");
        note($sformatf("adapt: weights after 1024 cycles:%s", weight_text()));
        send_command(STOP_COMMAND, "adapt stop");

        note("adapt: dropout to 40% for 2048 cycles with ADAPT_FLOOR 30, above the slicer threshold of 24, and STEP 0");
        write_register(EQ_CONTROL, 32'h10);
        dropout_trial(20, 30, 8, weights_before, weights_during, weights_after);
        weights_read = weights_during;
        if (largest_change(weights_before) > 1024) begin
            fail($sformatf("adapt: with the floor a weight moved by %0d during the dropout, more than 1024",
                           largest_change(weights_before)));
        end
        note($sformatf("adapt: with the floor every weight held within 1024 during the dropout (largest change %0d)",
                       largest_change(weights_before)));

        note("adapt: the same dropout with ADAPT_FLOOR 0");
        dropout_trial(30, 0, 8, weights_before, weights_during, weights_after);
        if (weights_before[0] - weights_during[0] < 16384) begin
            fail($sformatf("adapt: without the floor tap 0 fell only from %0d to %0d during the dropout",
                           weights_before[0], weights_during[0]));
        end
        note($sformatf("adapt: without the floor tap 0 collapsed from %0d to %0d, and stood at %0d after recovery",
                       weights_before[0], weights_during[0], weights_after[0]));

        note("adapt: zero-mean run of 25,600 cycles with STEP 8, each weight to stay within 1024 of its start");
        write_register(EQ_CONTROL, 32'h18);
        write_register(ADAPT_FLOOR, 32'h0);
        restore_weights("adapt, zero-mean run");
        read_weights("adapt, zero-mean run start");
        start = weights_read;
        for (int segment = 0; segment < 100; segment++) begin
            queue_segment(40, 0, segment);
        end
        run_plan();
        read_weights("adapt, zero-mean run end");
        if (largest_change(start) > 1024) begin
            fail($sformatf("adapt: a weight drifted by %0d in the zero-mean run, more than 1024", largest_change(start)));
        end
        note($sformatf("adapt: zero-mean run: largest weight change %0d, within 1024", largest_change(start)));
        send_command(STOP_COMMAND, "adapt stop");

        // Scale the input so that z stays near 1080, above the dead band of 1023, at any TAPS
        saturation_offset = 720 / TAPS;
        note($sformatf("adapt: STEP 0 updates of %0d a pair drive every weight from 0x60000 into +2^19-1",
                       2 * saturation_offset));
        write_register(EQ_CONTROL, 32'h10);
        write_register(SLICER_TARGET, 32'd2047);
        for (int k = 0; k < TAPS; k++) begin
            write_register(WEIGHT_INIT + 12'(4 * k), 32'h0006_0000);
        end
        send_command(LOAD_COMMAND, "adapt saturation load");
        for (int segment = 0; segment < 5; segment++) begin
            queue_segment(50, 0, segment);
            plan[plan.size() - 1].gain = 0;
            plan[plan.size() - 1].noise = 0;
            plan[plan.size() - 1].offset = saturation_offset;
        end
        run_plan();
        read_weights("adapt, positive saturation");
        for (int k = 0; k < TAPS; k++) begin
            if (weights_read[k] != 524287) begin
                fail($sformatf("adapt: WEIGHT[%0d] is %0d, not saturated at 524287", k, weights_read[k]));
            end
        end
        note("adapt: every weight saturated at 524287, now a segment at full input to saturate z");
        queue_segment(50, 0, 5);
        plan[plan.size() - 1].gain = 0;
        plan[plan.size() - 1].noise = 0;
        plan[plan.size() - 1].offset = 127;
        run_plan();
        read_weights("adapt, saturated z");

        note("adapt: the same from -0x60000 into -2^19");
        for (int k = 0; k < TAPS; k++) begin
            write_register(WEIGHT_INIT + 12'(4 * k), 32'h000A_0000);
        end
        send_command(LOAD_COMMAND, "adapt saturation load");
        for (int segment = 6; segment < 11; segment++) begin
            queue_segment(50, 0, segment);
            plan[plan.size() - 1].gain = 0;
            plan[plan.size() - 1].noise = 0;
            plan[plan.size() - 1].offset = saturation_offset;
        end
        run_plan();
        read_weights("adapt, negative saturation");
        for (int k = 0; k < TAPS; k++) begin
            if (weights_read[k] != -524288) begin
                fail($sformatf("adapt: WEIGHT[%0d] is %0d, not saturated at -524288", k, weights_read[k]));
            end
        end
        note("adapt: every weight saturated at -524288");

        note("adapt: z of exactly +512 inside the slicer's dead band gives a negative error on both lanes");
        send_command(STOP_COMMAND, "adapt stop");
        flush_and_check("adapt list before the dead-band case");
        for (int k = 0; k < 16; k++) begin
            write_register(WEIGHT_INIT + 12'(4 * k), k < 8 ? 32'h0004_0000 : 32'h0);
        end
        send_command(LOAD_COMMAND, "adapt dead-band load");
        write_register(SLICER_TARGET, 1100);
        write_register(ADAPT_FLOOR, 0);
        write_register(EQ_CONTROL, 32'h10);
        for (int segment = 0; segment < 2; segment++) begin
            queue_segment(60, 0, segment, 12);
            plan[plan.size() - 1].gain = 0;
            plan[plan.size() - 1].noise = 0;
            plan[plan.size() - 1].offset = 64;
        end
        run_plan();
        checkpoint("adapt dead-band updates");
        restore_weights("adapt dead-band restore");

        send_command(STOP_COMMAND, "adapt stop");
        flush_and_check("adapt list");
        checkpoint("adapt end");
    endtask

    //------------------------------------------------------------------
    // Run bands: neighbours, band edges, word edges and the last track
    //------------------------------------------------------------------

    // Queue a track with an asperity over most of each listed segment
    function automatic void queue_flagged_track(bit [19:0] cylinder, bit [3:0] head, int segments,
                                                int flagged[$]);
        for (int segment = 0; segment < segments; segment++) begin
            queue_segment(cylinder, head, segment);
            if (segment inside {flagged}) begin
                add_asperity(40, 180, 55);
            end
        end
    endfunction

    // Queue only the listed segments, flagged ones longer and with an asperity
    function automatic void queue_sparse_track(bit [19:0] cylinder, bit [3:0] head, int visited[$], int flagged[$]);
        foreach (visited[index]) begin
            if (visited[index] inside {flagged}) begin
                queue_segment(cylinder, head, visited[index], 160);
                add_asperity(10, 100, 55);
            end else begin
                queue_segment(cylinder, head, visited[index], 48);
            end
        end
    endfunction

    task automatic expect_covered(bit [64:0] list[$], bit [19:0] cylinder, bit [3:0] head, int segment, bit covered,
                                  string label);
        if (list_covers(list, cylinder, head, segment) != covered) begin
            fail($sformatf("%s: segment %0d of cylinder %0d head %0d is %s the list", label, segment, cylinder, head,
                           covered ? "missing from" : "unexpectedly in"));
        end
    endtask

    // Take the next list, check it against the model, and keep it for direct checks
    task automatic take_list(string label, output bit [64:0] list[$]);
        bit [64:0] expected[$];
        wait_for_lists(lists_received + (received.size() > 0 && received[received.size() - 1][64] ? 0 : 1), 20000,
                       label);
        take_received_list(list, label);
        take_expected_list(model, expected, label);
        if (!same_list(list, expected)) begin
            if (!run_failed) begin
                report_difference(list, expected, label);
            end
            fail($sformatf("%s: the list on rec_* differs from the model", label));
        end
        note($sformatf("%s: list of %0d records matches the model", label, list.size()));
    endtask

    task automatic test_bands();
        settings_t settings;
        bit [64:0] list[$];
        int        first_length;
        int        second_length;
        int        found;

        settings = base_settings();
        settings.dropout_run = 0;
        apply_settings(settings);

        note("bands: band 1 on heads 0 and 1, with a head change, a jump and a reversal, last track flagged");
        queue_flagged_track(100, 0, 6, '{2});
        queue_flagged_track(101, 0, 6, '{5});
        queue_flagged_track(102, 1, 6, '{});
        queue_flagged_track(104, 1, 6, '{1});
        queue_flagged_track(103, 1, 8, '{5, 7});
        queue_flagged_track(106, 1, 6, '{});
        queue_flagged_track(107, 1, 6, '{2});
        run_plan();

        note("bands: STOP and FLUSH written back to back");
        write_command(STOP_COMMAND, "bands stop");
        write_command(FLUSH_COMMAND, "bands flush");
        take_list("bands list 1", list);
        expect_covered(list, 107, 1, 2, 1'b1, "bands list 1, last track");
        expect_covered(list, 106, 1, 1, 1'b1, "bands list 1, spread from the last track");
        expect_covered(list, 106, 1, 3, 1'b1, "bands list 1, spread from the last track");
        expect_covered(list, 101, 0, 5, 1'b1, "bands list 1, flag at N-1");
        expect_covered(list, 100, 0, 5, 1'b1, "bands list 1, spread of the flag at N-1");
        expect_covered(list, 102, 1, 5, 1'b0, "bands list 1, head 1 is no neighbour of head 0");
        expect_covered(list, 102, 1, 1, 1'b0, "bands list 1, a track two cylinders away is no neighbour");
        expect_covered(list, 104, 1, 5, 1'b1, "bands list 1, spread on a reversal");
        checkpoint("bands band 1");

        note("bands: band 2 starts next to the last track of band 1, with bursts that end inside segments");
        settings.dropout_run = 24;
        write_register(DROPOUT, {7'b0, 9'(settings.dropout_run), 5'b0, 11'(settings.dropout_level)});
        queue_flagged_track(108, 1, 4, '{});
        queue_segment(108, 1, 4, 100);
        add_asperity(70, 30, 55);
        queue_idle(200);
        queue_segment(108, 1, 4, 156);
        add_asperity(0, 60, 55);
        queue_flagged_track(107, 1, 3, '{});
        queue_segment(107, 1, 3, 180);
        add_dropout(100, 80, 30);
        run_plan();
        note("bands: the last segment, with a dropout on the last pairs of the burst, is closed by STOP");
        write_command(STOP_COMMAND | FLUSH_COMMAND, "bands stop and flush in one write");
        take_list("bands list 2", list);
        expect_covered(list, 107, 1, 3, 1'b1, "bands list 2, dropout at the end of the burst");
        expect_covered(list, 108, 1, 1, 1'b0, "bands list 2, the last track of the band before is no neighbour");

        note("bands: equal keys, cylinder 110 scanned in two bands");
        queue_flagged_track(110, 0, 4, '{2});
        queue_flagged_track(112, 0, 4, '{});
        run_plan();
        send_command(STOP_COMMAND, "bands stop");
        queue_flagged_track(110, 0, 4, '{2, 3});
        run_plan();
        send_command(STOP_COMMAND, "bands stop");
        write_command(FLUSH_COMMAND, "bands flush");
        take_list("bands list 3", list);
        first_length = 0;
        second_length = 0;
        foreach (list[index]) begin
            if (list[index][61:42] == 110 && list[index][37:23] == 1) begin
                if (first_length == 0) begin
                    first_length = int'(list[index][22:7]);
                end else begin
                    second_length = int'(list[index][22:7]);
                end
            end
        end
        if (first_length != 3 || second_length != 4) begin
            fail($sformatf("bands list 3: equal keys of cylinder 110 came with lengths %0d then %0d, expected 3 then 4",
                           first_length, second_length));
        end
        checkpoint("bands equal keys");

        note("bands: TRACK_SEGMENTS 600, a flag in every word, word edges, N-1 and beyond N");
        wait_backend_idle("bands");
        write_register(TRACK_SEGMENTS, 600);
        queue_sparse_track(300, 0, '{0, 1, 127, 128, 200, 255, 256, 383, 384, 511, 512, 597, 599, 600, 601},
                           '{0, 127, 200, 256, 384, 512, 597, 600, 601});
        queue_sparse_track(301, 0, '{0, 130}, '{130});
        run_plan();
        send_command(STOP_COMMAND, "bands stop");
        write_command(FLUSH_COMMAND, "bands flush");
        take_list("bands list 4", list);
        for (int word = 0; word < 5; word++) begin
            found = 0;
            foreach (list[index]) begin
                if (list[index][61:42] == 300 && int'(list[index][37:23]) / 128 <= word &&
                    (int'(list[index][37:23]) + int'(list[index][22:7]) - 1) / 128 >= word) begin
                    found++;
                end
            end
            if (found == 0) begin
                fail($sformatf("bands list 4: no record of cylinder 300 in word %0d", word));
            end
        end
        expect_covered(list, 300, 0, 128, 1'b1, "bands list 4, spread forward across a word edge");
        expect_covered(list, 300, 0, 255, 1'b1, "bands list 4, spread back across a word edge");
        expect_covered(list, 300, 0, 131, 1'b1, "bands list 4, spread from the next track");
        expect_covered(list, 300, 0, 598, 1'b1, "bands list 4, flag below N");
        expect_covered(list, 300, 0, 599, 1'b0, "bands list 4, flags at and beyond N are discarded");
        checkpoint("bands long track");

        note("bands: TRACK_SEGMENTS 128 and 129, a flag at segment 127");
        write_register(TRACK_SEGMENTS, 128);
        queue_sparse_track(400, 0, '{0, 126, 127}, '{0, 127});
        queue_sparse_track(401, 0, '{127}, '{127});
        run_plan();
        send_command(STOP_COMMAND, "bands stop");
        wait_backend_idle("bands");
        write_register(TRACK_SEGMENTS, 129);
        queue_sparse_track(403, 0, '{127, 128}, '{127});
        run_plan();
        send_command(STOP_COMMAND, "bands stop");
        write_command(FLUSH_COMMAND, "bands flush");
        take_list("bands list 5", list);
        expect_covered(list, 400, 0, 128, 1'b0, "bands list 5, segment 128 with N of 128");
        expect_covered(list, 403, 0, 128, 1'b1, "bands list 5, segment 128 with N of 129");

        note("bands: ASPERITY.COUNT 0 flags nothing, also in the segment that STOP closes");
        wait_backend_idle("bands");
        write_register(TRACK_SEGMENTS, 6);
        write_register(ASPERITY, {7'b0, 9'd0, 5'b0, 11'(settings.asperity_level)});
        queue_flagged_track(20'h8_0002, 2, 3, '{0, 2});
        run_plan();
        send_command(STOP_COMMAND, "bands stop");
        write_command(FLUSH_COMMAND, "bands flush");
        take_list("bands list 6", list);
        expect_covered(list, 20'h8_0002, 2, 2, 1'b0, "bands list 6, no asperity flag with COUNT 0");
        checkpoint("bands asperity count 0");

        note("bands: cylinders with the top bit set");
        write_register(ASPERITY, {7'b0, 9'(settings.asperity_count), 5'b0, 11'(settings.asperity_level)});
        queue_flagged_track(20'h8_0010, 2, 4, '{1});
        queue_flagged_track(20'hF_FFFF, 3, 4, '{2});
        run_plan();
        send_command(STOP_COMMAND, "bands stop");
        write_command(FLUSH_COMMAND, "bands flush");
        take_list("bands list 7", list);
        expect_covered(list, 20'h8_0010, 2, 1, 1'b1, "bands list 7, cylinder with bit 19 set");
        expect_covered(list, 20'hF_FFFF, 3, 2, 1'b1, "bands list 7, the highest cylinder");
        checkpoint("bands end");
    endtask

    //------------------------------------------------------------------
    // Run overflow: run, record and track drops
    //------------------------------------------------------------------

    // Queue a track whose flags dilate into separate runs, one every fourth segment
    function automatic void queue_run_track(bit [19:0] cylinder, int runs);
        for (int index = 0; index < runs; index++) begin
            queue_segment(cylinder, 0, 4 * index, 24);
            add_asperity(0, 24, 60);
        end
    endfunction

    // Apply the ring rule to tracks that start while no bitmap is freed
    function automatic int ring_drops(int tracks, int clean_bitmaps);
        bit clean[4];
        int next;
        int drops;
        for (int bitmap = 0; bitmap < 4; bitmap++) begin
            clean[bitmap] = bitmap < clean_bitmaps;
        end
        next = 0;
        drops = 0;
        for (int track = 0; track < tracks; track++) begin
            if (clean[next]) begin
                clean[next] = 1'b0;
                next = (next + 1) % 4;
            end else begin
                drops++;
            end
        end
        return drops;
    endfunction

    // Compare a list with the model's after removing the records of dropped tracks
    task automatic compare_filtered_list(string label, int dropped_cylinders[$], output int size_change);
        int        removed;
        bit [64:0] got[$];
        bit [64:0] expected[$];
        bit [64:0] kept[$];
        take_received_list(got, label);
        take_expected_list(model, expected, label);
        removed = 0;
        foreach (expected[index]) begin
            if (!expected[index][62] && int'(expected[index][61:42]) inside {dropped_cylinders}) begin
                removed++;
            end else begin
                kept.push_back({1'b0, expected[index][63:0] & ~START_FLAG});
            end
        end
        if (kept.size() == 0) begin
            kept.push_back({1'b1, START_FLAG | EMPTY_FLAG});
        end else begin
            kept[0][63] = 1'b1;
            kept[kept.size() - 1][64] = 1'b1;
        end
        if (!same_list(got, kept)) begin
            if (!run_failed) begin
                report_difference(got, kept, label);
            end
            fail($sformatf("%s: the list on rec_* differs from the model without the dropped tracks", label));
        end
        size_change = got.size() - expected.size();
        note($sformatf("%s: list of %0d records matches the model without %0d records of dropped tracks", label,
                       got.size(), removed));
    endtask

    task automatic test_overflow();
        settings_t   settings;
        logic [31:0] value;
        int          dropped[$];
        int          drops;
        int          size_change;
        bit [64:0]   list[$];

        settings = base_settings();
        settings.track_segments = 1024;
        settings.baseline_shift = 1;
        settings.asperity_level = 20;
        settings.asperity_count = 4;
        settings.dropout_run = 0;
        apply_settings(settings);

        note("overflow: one track with 140 runs, 12 past the 128 that are kept");
        queue_run_track(600, 140);
        run_plan();
        send_command(STOP_COMMAND, "overflow stop");
        wait_backend_idle("overflow");
        expect_value(RUN_DROPS, 12, "overflow, runs past 128");
        expect_value(LIST_LENGTH, 128, "overflow, list of 128 runs");
        flush_and_check("overflow list 1");

        note("overflow: three tracks of 100 runs, cylinders 900, 800 and 700, 44 records past 256");
        queue_run_track(900, 100);
        queue_run_track(800, 100);
        queue_run_track(700, 100);
        run_plan();
        send_command(STOP_COMMAND, "overflow stop");
        wait_backend_idle("overflow");
        expect_value(RECORD_DROPS, 44, "overflow, records past 256");
        expect_value(LIST_LENGTH, 256, "overflow, full list");
        checkpoint("overflow full list");
        flush_and_check("overflow list 2");

        note("overflow: rec_ready low through a flush while eight tracks end");
        apply_settings(base_settings());
        queue_flagged_track(20, 0, 6, '{1});
        queue_flagged_track(21, 0, 6, '{4});
        run_plan();
        send_command(STOP_COMMAND, "overflow stop");
        wait_backend_idle("overflow");
        ready_mode = READY_LOW;
        write_command(FLUSH_COMMAND, "overflow held flush");
        wait_core(40);
        read_register(STATUS, value);
        if ((value & (STREAMING_STATUS | BACKEND_BUSY_STATUS)) != (STREAMING_STATUS | BACKEND_BUSY_STATUS)) begin
            fail($sformatf("overflow: STATUS reads 0x%0h while the stream is held, STREAMING and BACKEND_BUSY expected",
                           value));
        end
        for (int track = 0; track < 8; track++) begin
            queue_scan_track(20'(30 + 2 * track), 0, 4, 15, 5);
            if (track >= 4) begin
                dropped.push_back(30 + 2 * track);
            end
        end
        run_plan();
        drops = ring_drops(8, 4);
        expect_value(TRACK_DROPS, 32'(drops), "overflow, tracks dropped while the stream is held (ring rule)");
        note($sformatf("overflow: %0d of 8 tracks dropped, as the ring rule gives with four clean bitmaps", drops));
        track_count_offset = -drops;
        track_drops_offset = drops;
        ready_mode = READY_HIGH;
        take_list("overflow list 3", list);
        send_command(STOP_COMMAND, "overflow stop");
        write_command(FLUSH_COMMAND, "overflow flush");
        wait_for_lists(lists_received + 1, 20000, "overflow list 4");
        compare_filtered_list("overflow list 4", dropped, size_change);
        records_sent_offset = size_change;
        checkpoint("overflow end");
    endtask

    //------------------------------------------------------------------
    // Run stream: ready patterns, flushes against merges and track ends
    //------------------------------------------------------------------

    // Copy the settings of the first model into a fresh second one
    function automatic void start_alternative_model();
        model_alternative = new(TAPS);
        for (bit [11:0] address = TRACK_SEGMENTS; address <= DROPOUT; address += 4) begin
            model_alternative.write_register(address, model.read_register(address), 4'hF);
        end
        for (int k = 0; k < 16; k++) begin
            model_alternative.write_register(WEIGHT_INIT + 12'(4 * k), model.read_register(WEIGHT_INIT + 12'(4 * k)),
                                             4'hF);
        end
    endfunction

    // Write a flush near the pair that ends a track, and match the list with either order
    task automatic race_trial(int offset, int trial);
        item_t     item;
        bit        aborted;
        bit [64:0] got[$];
        bit [64:0] flush_first[$];
        bit [64:0] flush_second[$];
        string     label;
        string     order;
        label = $sformatf("stream race %0d", trial);

        pulse_core_reset(CORE_RESET_CYCLES);
        check_cut_list(label);
        wait_backend_idle(label);
        race_edge = 0;
        for (int index = 0; index < 24; index++) begin
            queue_segment(40, 0, 4 * index, 32);
            add_asperity(0, 32, 60);
        end
        queue_segment(41, 0, 0, 64);
        item = segment_item(43, 0, 0, 96);
        item.race = 1'b1;
        plan.push_back(item);
        queue_idle(DRAIN_CYCLES);

        while (race_edge == 0) begin
            @(negedge core_clk);
        end
        while (core_edges_seen + 1 < race_edge + offset) begin
            @(negedge core_clk);
        end
        axi_write(COMMAND, FLUSH_COMMAND, 4'hF, aborted);
        if (aborted) begin
            fail($sformatf("%s: the flush write was lost", label));
        end
        run_plan();
        wait_for_lists(lists_received + (received.size() > 0 && received[received.size() - 1][64] ? 0 : 1), 5000,
                       label);

        take_received_list(got, label);
        take_expected_list(model, flush_first, label);
        take_expected_list(model_alternative, flush_second, label);
        if (same_list(got, flush_first)) begin
            order = same_list(got, flush_second) ? "either order" : "the flush before the track end";
        end else if (same_list(got, flush_second)) begin
            order = "the flush after the track end";
        end else begin
            if (!run_failed) begin
                report_difference(got, flush_first, {label, ", flush first"});
                report_difference(got, flush_second, {label, ", flush second"});
            end
            fail($sformatf("%s: the list matches neither order of the flush and the track end", label));
        end
        note($sformatf("%s: flush accepted at %0d cycles from the pair that ends the track, list of %0d matches %s",
                       label, int'(write_accept_edge) - int'(race_edge), got.size(), order));
    endtask

    task automatic test_stream();
        settings_t settings;
        int        flushes;
        int unsigned lists_before;
        logic [31:0] value;
        bit        aborted;

        settings = base_settings();
        settings.track_segments = 256;
        apply_settings(settings);
        ready_mode = READY_PATTERN;
        bready_percent = 40;
        rready_percent = 40;

        note("stream: tracks of 30 runs each followed by two scanned tracks, flushes written just after the merges start");
        flushes = 0;
        lists_before = lists_received;
        for (int group = 0; group < 3; group++) begin
            for (int index = 0; index < 30; index++) begin
                queue_segment(20'(50 + 6 * group), 0, 4 * index, 64);
                add_asperity(0, 64, 60);
            end
            queue_scan_track(20'(52 + 6 * group), 0, 8, 30, 10);
            queue_scan_track(20'(54 + 6 * group), 0, 8, 30, 10);
        end
        flush_while_scanning(54, 0, 4, "stream flush 1");
        flushes++;
        flush_while_scanning(58, 0, 20, "stream flush 2");
        flushes++;
        flush_while_scanning(60, 0, 30, "stream flush 3");
        flushes++;
        flush_while_scanning(66, 0, 12, "stream flush 4");
        flushes++;
        flush_while_scanning(66, 2, 60, "stream flush 5");
        flushes++;
        run_plan();
        wait_for_lists(lists_before + flushes, 10000, "stream");
        for (int index = 1; index <= flushes; index++) begin
            compare_list($sformatf("stream list %0d", index));
        end

        note("stream: flushes written with the read gate low at several distances from a track end");
        for (int trial = 0; trial < 5; trial++) begin
            queue_segment(20'(58 + trial), 0, 0, 4);
            run_plan();
            wait_core(trial * 40);
            flush_and_check($sformatf("stream gate-low flush %0d", trial));
            queue_scan_track(20'(58 + trial), 0, 4, 30, 10);
        end
        run_plan();
        send_command(STOP_COMMAND, "stream stop");
        flush_and_check("stream list after stop");
        checkpoint("stream scan");

        note("stream: flush races with the pair that ends a track, one order per model");
        settings.track_segments = 128;
        settings.asperity_count = 8;
        settings.dropout_run = 0;
        apply_settings(settings);
        start_alternative_model();
        for (int trial = 0; trial < 12; trial++) begin
            race_trial(-18 + 2 * trial, trial);
        end
        pulse_core_reset(CORE_RESET_CYCLES);
        check_cut_list("stream after the races");
        model_alternative = null;
        wait_backend_idle("stream");

        note("stream: three flushes while the first stream is held; the last two merge");
        queue_flagged_track(70, 0, 6, '{1, 4});
        queue_flagged_track(71, 0, 6, '{2});
        run_plan();
        send_command(STOP_COMMAND, "stream stop");
        wait_backend_idle("stream");
        ready_mode = READY_LOW;
        lists_before = lists_received;
        write_command(FLUSH_COMMAND, "stream held flush");
        wait_core(40);
        write_command(FLUSH_COMMAND, "stream merged flush");
        axi_write(COMMAND, FLUSH_COMMAND, 4'hF, aborted);
        if (aborted) begin
            fail("stream: the third flush write was lost");
        end
        read_register(COMMAND, value);
        if (value != FLUSH_COMMAND) begin
            fail($sformatf("stream: COMMAND reads 0x%0h while a flush waits behind a held stream", value));
        end
        ready_mode = READY_PATTERN;
        wait_for_lists(lists_before + 2, 5000, "stream merged flushes");
        compare_list("stream held list");
        compare_list("stream merged flush list");
        wait_core(600);
        if (lists_received != lists_before + 2 || received.size() != 0) begin
            fail("stream: a third list came from two merged flushes");
        end
        checkpoint("stream end");
    endtask

    //------------------------------------------------------------------
    // Run axi: register map, strobes and requests that meet
    //------------------------------------------------------------------

    // Present a write and a read of one register, the read shifted by a number of control cycles
    task automatic meeting_trial(bit [11:0] address, int shift, output int outcome);
        bit [31:0]   old_value;
        bit [31:0]   new_value;
        bit [31:0]   data;
        logic [31:0] value;
        bit          write_lost;
        bit          read_lost;
        string       label;
        old_value = model.read_register(address);
        data = $urandom;
        label = $sformatf("axi, write and read of %s", register_name(address));
        @(negedge ctrl_clk);
        fork
            begin
                repeat (shift < 0 ? -shift : 0) @(negedge ctrl_clk);
                axi_write(address, data, 4'hF, write_lost);
            end
            begin
                repeat (shift > 0 ? shift : 0) @(negedge ctrl_clk);
                axi_read(address, value, read_lost);
            end
        join
        if (write_lost || read_lost) begin
            fail($sformatf("%s: a transfer was lost", label));
        end
        model_write(address, data, 4'hF);
        new_value = model.read_register(address);
        if (read_accept_edge <= write_accept_edge) begin
            if (value !== old_value) begin
                fail($sformatf("%s: the read accepted %s the write returned 0x%08h, not the old value 0x%08h", label,
                               read_accept_edge == write_accept_edge ? "in the same cycle as" : "before", value,
                               old_value));
            end
        end else if (value !== old_value && value !== new_value) begin
            fail($sformatf("%s: the read returned 0x%08h, neither 0x%08h nor 0x%08h", label, value, old_value,
                           new_value));
        end
        outcome = read_accept_edge == write_accept_edge ? 0 : (read_accept_edge < write_accept_edge ? -1 : 1);
    endtask

    task automatic test_axi();
        bit [11:0]   address;
        bit [11:0]   unused[$];
        bit [11:0]   status_registers[$];
        int          outcome;
        int          same_cycle;
        settings_t   settings;

        bready_percent = 60;
        rready_percent = 60;

        note("axi: reset values of every address from 0x000 to 0x3FC and of 32 higher ones");
        for (int word = 0; word < 256; word++) begin
            expect_model(12'(4 * word), "axi reset values");
        end
        for (int index = 0; index < 32; index++) begin
            expect_model(12'h400 + 12'($urandom_range(12'hBFF)), "axi reset values");
        end

        note("axi: byte strobes on every setting register");
        for (int index = 0; index < 23; index++) begin
            address = index < 7 ? TRACK_SEGMENTS + 12'(4 * index) : WEIGHT_INIT + 12'(4 * (index - 7));
            for (int trial = 0; trial < 4; trial++) begin
                write_register(address, $urandom, trial == 0 ? 4'h0 : 4'($urandom));
                expect_model(address, "axi byte strobes");
            end
        end

        note("axi: writes to unused addresses and to status registers are ignored");
        unused = '{12'h00C, 12'h02C, 12'h030, 12'h03C, 12'h0C0, 12'h0FC, 12'h128, 12'h1FC, 12'h200, 12'h3A4, 12'h7FC,
                   12'hFFC};
        status_registers = '{ID, STATUS, WEIGHT, WEIGHT + 12'h14, WEIGHT + 12'h38, SAMPLE_COUNT, SEGMENT_COUNT,
                             ASPERITY_SEGMENTS, DROPOUT_SEGMENTS, TRACK_COUNT, TRACK_DROPS, RUN_DROPS, RECORD_DROPS,
                             LIST_LENGTH, RECORDS_SENT};
        foreach (unused[index]) begin
            write_register(unused[index], $urandom);
        end
        foreach (status_registers[index]) begin
            write_register(status_registers[index], $urandom);
        end
        foreach (unused[index]) begin
            expect_model(unused[index], "axi unused address");
        end
        for (int word = 0; word < 74; word++) begin
            expect_model(12'(4 * word), "axi after ignored writes");
        end

        note("axi: the low two address bits are ignored");
        write_register(SLICER_TARGET + 1, 32'd77);
        expect_value(SLICER_TARGET, 77, "axi address bits");
        write_register(WEIGHT_INIT + 12'h16, 32'h0001_2345);
        expect_model(WEIGHT_INIT + 12'h15, "axi address bits");
        expect_value(WEIGHT_INIT + 12'h14, 32'h0001_2345, "axi address bits");

        note("axi: a write and a read of one register, together and one cycle apart");
        same_cycle = 0;
        for (int trial = 0; trial < 12; trial++) begin
            case (trial % 4)
                0: address = SLICER_TARGET;
                1: address = ASPERITY;
                2: address = WEIGHT_INIT + 12'h0C;
                default: address = TRACK_SEGMENTS;
            endcase
            meeting_trial(address, trial % 3 == 2 ? -1 : trial % 3, outcome);
            if (outcome == 0) begin
                same_cycle++;
            end
        end
        if (same_cycle == 0) begin
            fail("axi: no trial had a write and a read accepted in the same cycle");
        end
        note($sformatf("axi: %0d of 12 trials accepted the write and the read in the same cycle", same_cycle));

        note("axi: settings written half a register at a time, then a scan and every status register");
        settings = base_settings();
        apply_settings(settings);
        write_register(ASPERITY, 32'h0000_0000, 4'b1100);
        write_register(ASPERITY, 32'h0010_0000, 4'b0100);
        write_register(DROPOUT, 32'h0000_0014, 4'b0001);
        expect_model(ASPERITY, "axi half writes");
        expect_model(DROPOUT, "axi half writes");
        restore_weights("axi");
        queue_flagged_track(90, 0, 6, '{1, 4});
        queue_scan_track(91, 0, 6, 20, 20);
        queue_flagged_track(93, 0, 6, '{0, 5});
        run_plan();
        send_command(STOP_COMMAND, "axi stop");
        flush_and_check("axi list");
        checkpoint("axi end");
    endtask

    //------------------------------------------------------------------
    // Run reset_core: core reset alone
    //------------------------------------------------------------------

    // Queue a track of runs that the list keeps apart
    function automatic void queue_runs(bit [19:0] cylinder, int runs);
        for (int index = 0; index < runs; index++) begin
            queue_segment(cylinder, 0, 4 * index, 64);
            add_asperity(0, 64, 60);
        end
    endfunction

    task automatic wait_records(int unsigned count, string label);
        int cycles;
        cycles = 0;
        while (records_received < count) begin
            @(negedge core_clk);
            cycles++;
            if (cycles > 5000) begin
                fail($sformatf("%s: the stream stopped at %0d records", label, records_received));
            end
        end
    endtask

    task automatic test_reset_core();
        settings_t   settings;
        logic [31:0] value;
        bit          aborted;
        bit          read_lost;
        int unsigned records_before;

        settings = base_settings();
        settings.track_segments = 128;
        settings.asperity_count = 16;
        apply_settings(settings);
        ready_mode = READY_RANDOM;
        ready_percent = 30;

        note("reset_core: core reset at minimum length while a scan and a stream run");
        queue_runs(60, 30);
        queue_scan_track(62, 0, 6, 20, 10);
        queue_segment(64, 0, 0);
        queue_segment(64, 0, 1, 700);
        for (int segment = 2; segment < 6; segment++) begin
            queue_segment(64, 0, segment);
            add_random_defect(30, 10);
        end
        queue_scan_track(66, 0, 6, 20, 10);
        records_before = records_received;
        flush_while_scanning(64, 1, 40, "reset_core flush");
        wait_records(records_before + 3, "reset_core");
        pulse_core_reset(CORE_RESET_CYCLES);
        check_cut_list("reset_core mid-stream");
        run_plan();
        send_command(STOP_COMMAND, "reset_core stop");
        flush_and_check("reset_core list after the reset");
        checkpoint("reset_core after a reset in mid-traffic");

        note("reset_core: a setting write and a read presented from inside a core reset to just after it");
        settings.asperity_count = 0;
        apply_settings(settings);
        for (int trial = 0; trial < 10; trial++) begin
            records_before = core_resets_done;
            schedule_core_reset(core_edges_seen + 8, CORE_RESET_CYCLES);
            wait_core(4 + trial);
            fork
                axi_write(ASPERITY, 32'h0010_0018, 4'hF, aborted);
                axi_read(ID, value, read_lost);
            join
            if (aborted || read_lost || value !== 32'h4D44_5331) begin
                fail($sformatf("reset_core: the accesses after the core reset failed, ID read 0x%08h", value));
            end
            model_write(ASPERITY, 32'h0010_0018, 4'hF);
            while (core_resets_done == records_before) begin
                @(negedge core_clk);
            end
            note($sformatf("reset_core: write and read accepted %0d and %0d cycles from the end of the core reset",
                           int'(write_accept_edge) - int'(core_release_edge),
                           int'(read_accept_edge) - int'(core_release_edge)));
            check_cut_list("reset_core");
            flush_and_check("reset_core flush after the reset");
            wait_backend_idle("reset_core");
            queue_flagged_track(20'(70 + 2 * trial), 0, 4, '{1});
            run_plan();
            send_command(STOP_COMMAND, "reset_core stop");
            flush_and_check("reset_core list with the setting written after the reset");
            write_register(ASPERITY, 32'h0000_0018);
        end
        checkpoint("reset_core after the first-cycle accesses");

        note("reset_core: a long core reset with reads, a WEIGHT_INIT write and all three commands during it");
        schedule_core_reset(0, 160);
        for (int poll = 0; poll < 20; poll++) begin
            read_register(STATUS, value);
            if (value == CORE_RESET_STATUS) begin
                break;
            end
        end
        if (value != CORE_RESET_STATUS) begin
            fail($sformatf("reset_core: STATUS reads 0x%0h during a core reset", value));
        end
        expect_value(SAMPLE_COUNT, 0, "reset_core, during the reset");
        expect_value(SEGMENT_COUNT, 0, "reset_core, during the reset");
        expect_value(LIST_LENGTH, 0, "reset_core, during the reset");
        write_register(WEIGHT_INIT + 12'h4, 32'h0000_1000);
        axi_write(COMMAND, STOP_COMMAND | FLUSH_COMMAND | LOAD_COMMAND, 4'hF, aborted);
        expect_value(COMMAND, STOP_COMMAND | FLUSH_COMMAND | LOAD_COMMAND, "reset_core, commands held during the reset");
        expect_value(STATUS, CORE_RESET_STATUS, "reset_core, still in reset");
        records_before = core_resets_done;
        while (core_resets_done == records_before) begin
            @(negedge core_clk);
        end
        model_write(COMMAND, STOP_COMMAND | FLUSH_COMMAND | LOAD_COMMAND, 4'hF);
        check_cut_list("reset_core long reset");
        wait_command_taken(STOP_COMMAND | FLUSH_COMMAND | LOAD_COMMAND, "reset_core, commands after the reset");
        wait_for_lists(lists_received + (received.size() > 0 ? 0 : 1), 2000, "reset_core held flush");
        compare_list("reset_core flush held through the reset");
        checkpoint("reset_core after the long reset");

        note("reset_core: core resets at minimum length after 1 and 9 records of a stream");
        write_register(ASPERITY, 32'h0010_0018);
        for (int trial = 0; trial < 2; trial++) begin
            queue_runs(20'(80 + trial), 30);
            run_plan();
            send_command(STOP_COMMAND, "reset_core stop");
            wait_backend_idle("reset_core");
            records_before = records_received;
            write_command(FLUSH_COMMAND, "reset_core flush");
            wait_records(records_before + 1 + 8 * trial, "reset_core");
            pulse_core_reset(CORE_RESET_CYCLES);
            check_cut_list("reset_core stream");
            wait_backend_idle("reset_core");
            flush_and_check("reset_core first list after the cut one");
        end
        checkpoint("reset_core end");
    endtask

    //------------------------------------------------------------------
    // Run reset_ctrl: control reset alone
    //------------------------------------------------------------------

    bit background_reads = 1'b0;
    bit background_busy = 1'b0;
    int background_lost = 0;

    // Read ID over and over; a control reset may end a read, but never corrupt one
    task automatic read_in_background();
        logic [31:0] value;
        bit          lost;
        background_busy = 1'b1;
        while (background_reads) begin
            axi_read(ID, value, lost);
            if (lost) begin
                background_lost++;
            end else if (value !== 32'h4D44_5331) begin
                fail($sformatf("ID read 0x%08h during traffic", value));
            end
        end
        background_busy = 1'b0;
    endtask

    task automatic start_background_reads();
        background_reads = 1'b1;
        background_lost = 0;
        fork
            read_in_background();
        join_none
    endtask

    task automatic stop_background_reads();
        background_reads = 1'b0;
        while (background_busy) begin
            @(negedge ctrl_clk);
        end
    endtask

    task automatic test_reset_ctrl();
        settings_t   settings;
        logic [31:0] value;
        bit          aborted;
        bit          read_lost;
        int unsigned resets_before;
        int unsigned lists_before;

        settings = base_settings();
        settings.track_segments = 128;
        settings.asperity_count = 20;
        settings.dropout_level = 22;
        apply_settings(settings);
        write_register(WEIGHT_INIT + 12'h8, 32'h0000_0400);
        for (int k = 0; k < 16; k++) begin
            if (k != 2) begin
                write_register(WEIGHT_INIT + 12'(4 * k), k == 0 ? 32'h0003_F000 : 32'(16 * k));
            end
        end
        ready_mode = READY_PATTERN;

        note("reset_ctrl: control reset at minimum length during a scan, a stream and AXI reads");
        queue_runs(100, 20);
        queue_scan_track(102, 0, 6, 20, 10);
        queue_scan_track(104, 0, 6, 20, 10);
        queue_scan_track(106, 0, 6, 20, 10);
        lists_before = lists_received;
        flush_while_scanning(104, 0, 30, "reset_ctrl flush");
        start_background_reads();
        wait_records(records_received + 2, "reset_ctrl");
        resets_before = ctrl_resets_done;
        ctrl_reset_after_read_start = 0;
        while (ctrl_resets_done == resets_before) begin
            @(negedge ctrl_clk);
        end
        wait_core(100);
        stop_background_reads();
        note($sformatf("reset_ctrl: %0d background reads ended by the control reset", background_lost));
        for (bit [11:0] address = TRACK_SEGMENTS; address <= DROPOUT; address += 4) begin
            expect_model(address, "reset_ctrl, settings read their reset values");
        end
        expect_model(WEIGHT_INIT + 12'h8, "reset_ctrl, WEIGHT_INIT reads its reset value");
        run_plan();
        wait_for_lists(lists_before + 1, 5000, "reset_ctrl");
        compare_list("reset_ctrl list streamed through the control reset");
        send_command(STOP_COMMAND, "reset_ctrl stop");
        flush_and_check("reset_ctrl list scanned with the kept settings");
        checkpoint("reset_ctrl after a reset in mid-traffic");

        note("reset_ctrl: LOAD_WEIGHTS takes the WEIGHT_INIT copies that the control reset left in the core");
        send_command(LOAD_COMMAND, "reset_ctrl load");
        checkpoint("reset_ctrl weights from the kept copies");

        note("reset_ctrl: a write and a read presented during a control reset, taken after it");
        for (int trial = 0; trial < 4; trial++) begin
            resets_before = ctrl_resets_done;
            ctrl_reset_request = CTRL_RESET_CYCLES;
            while (!ctrl_in_reset) begin
                @(negedge ctrl_clk);
            end
            repeat (trial) @(negedge ctrl_clk);
            fork
                axi_write(ADAPT_FLOOR, 32'(17 + trial), 4'hF, aborted);
                axi_read(ID, value, read_lost);
            join
            if (aborted || read_lost || value !== 32'h4D44_5331) begin
                fail($sformatf("reset_ctrl: the accesses presented during the reset failed, ID read 0x%08h", value));
            end
            model_write(ADAPT_FLOOR, 32'(17 + trial), 4'hF);
            if (ctrl_resets_done == resets_before) begin
                fail("reset_ctrl: the control reset did not end");
            end
            note($sformatf("reset_ctrl: write and read accepted %0d and %0d core cycles after the control reset ended",
                           int'(write_accept_edge) - int'(ctrl_release_edge),
                           int'(read_accept_edge) - int'(ctrl_release_edge)));
            expect_model(ADAPT_FLOOR, "reset_ctrl, write taken after the reset");
        end

        note("reset_ctrl: a flush pending behind a held stream is discarded by a control reset");
        apply_settings(settings);
        queue_runs(110, 20);
        run_plan();
        send_command(STOP_COMMAND, "reset_ctrl stop");
        wait_backend_idle("reset_ctrl");
        ready_mode = READY_LOW;
        lists_before = lists_received;
        write_command(FLUSH_COMMAND, "reset_ctrl held flush");
        wait_core(40);
        axi_write(COMMAND, FLUSH_COMMAND, 4'hF, aborted);
        expect_value(COMMAND, FLUSH_COMMAND, "reset_ctrl, second flush pending");
        pulse_ctrl_reset(CTRL_RESET_CYCLES);
        expect_value(COMMAND, 0, "reset_ctrl, pending flush discarded");
        ready_mode = READY_PATTERN;
        wait_for_lists(lists_before + 1, 5000, "reset_ctrl");
        compare_list("reset_ctrl held list");
        wait_core(800);
        if (lists_received != lists_before + 1 || received.size() != 0) begin
            fail("reset_ctrl: the flush discarded by the control reset was carried out");
        end
        checkpoint("reset_ctrl after the discarded flush");

        note("reset_ctrl: a core reset now loads the reset values into the core copies");
        pulse_core_reset(CORE_RESET_CYCLES);
        check_cut_list("reset_ctrl");
        wait_backend_idle("reset_ctrl");
        for (int track = 0; track < 2; track++) begin
            for (int segment = 0; segment < 4; segment++) begin
                queue_segment(20'(120 + track), 0, segment);
                if (segment == track + 1) begin
                    add_asperity(4, 250, 90);
                end
            end
        end
        run_plan();
        send_command(STOP_COMMAND, "reset_ctrl stop");
        flush_and_check("reset_ctrl list with reset settings");
        checkpoint("reset_ctrl end");
    endtask

    //------------------------------------------------------------------
    // Run reset_fmt: formatter reset alone
    //------------------------------------------------------------------

    task automatic test_reset_fmt();
        int unsigned resets_before;
        apply_settings(base_settings());
        bus_valid_percent = 50;
        ready_mode = READY_RANDOM;
        ready_percent = 70;

        note("reset_fmt: formatter resets at minimum length while the sector bus and a scan run");
        queue_scan_track(130, 0, 6, 15, 10);
        queue_scan_track(131, 0, 6, 15, 10);
        queue_scan_track(133, 0, 6, 15, 10);
        for (int trial = 0; trial < 8; trial++) begin
            wait_core(300 + $urandom_range(600));
            resets_before = fmt_resets_done;
            fmt_reset_request = FMT_RESET_CYCLES;
            while (fmt_resets_done == resets_before) begin
                @(negedge fmt_clk);
            end
            note($sformatf("reset_fmt: reset %0d done, %0d valid words checked so far", trial, bus_words_checked));
        end
        run_plan();
        send_command(STOP_COMMAND, "reset_fmt stop");
        flush_and_check("reset_fmt list");
        checkpoint("reset_fmt end");
        if (bus_words_checked < 1000) begin
            fail($sformatf("reset_fmt: only %0d valid words were checked", bus_words_checked));
        end
    endtask

    //------------------------------------------------------------------
    // Run reset_all: all resets together, and core resets against transfers
    //------------------------------------------------------------------

    // Queue a band of tracks with random neighbours, head changes and defects
    function automatic void queue_random_band(int tracks, int segments_low, int segments_high);
        int cylinder;
        int head;
        cylinder = 200 + $urandom_range(4000);
        head = $urandom_range(15);
        for (int track = 0; track < tracks; track++) begin
            queue_scan_track(20'(cylinder), 4'(head), segments_low + $urandom_range(segments_high - segments_low),
                             8 + $urandom_range(12), 4 + $urandom_range(8));
            case ($urandom_range(9))
                0: head = $urandom_range(15);
                1: cylinder += 2 + $urandom_range(5);
                2: cylinder -= 1;
                default: cylinder += 1;
            endcase
        end
    endfunction

    // Load random WEIGHT_INIT values near a plain pass-through
    task automatic load_random_weights(string label);
        for (int k = 0; k < 16; k++) begin
            if (k == 0) begin
                write_register(WEIGHT_INIT, 32'h0002_0000 + 32'($urandom_range(32'h40000)));
            end else begin
                write_register(WEIGHT_INIT + 12'(4 * k), 32'(20'($urandom_range(32'h8000) - 32'h4000)));
            end
        end
        send_command(LOAD_COMMAND, label);
    endtask

    // Pull all three reset pins in one step; each domain releases its own pin
    task automatic pulse_all_resets(int core_length);
        int unsigned core_before;
        int unsigned ctrl_before;
        int unsigned fmt_before;
        core_before = core_resets_done;
        ctrl_before = ctrl_resets_done;
        fmt_before = fmt_resets_done;
        @(negedge core_clk);
        core_reset_length = core_length;
        core_low_edges = 0;
        ctrl_reset_length = CTRL_RESET_CYCLES;
        ctrl_low_edges = 0;
        fmt_reset_length = FMT_RESET_CYCLES;
        fmt_low_edges = 0;
        core_rst_n = 1'b0;
        ctrl_rst_n = 1'b0;
        fmt_rst_n = 1'b0;
        while (core_resets_done == core_before || ctrl_resets_done == ctrl_before || fmt_resets_done == fmt_before) begin
            @(negedge core_clk);
        end
    endtask

    task automatic test_reset_all();
        settings_t   settings;
        logic [31:0] value;
        bit          aborted;
        bit          lost;
        bit [31:0]   expected;
        bit [64:0]   record;
        int          markers;
        int unsigned resets_before;

        note("reset_all: random traffic with random settings, then all three resets together at minimum length");
        settings = random_settings();
        apply_settings(settings);
        load_random_weights("reset_all load");
        ready_mode = READY_RANDOM;
        ready_percent = 50 + $urandom_range(40);
        bus_valid_percent = 50;
        queue_random_band(5, 4, settings.track_segments + 2);
        start_background_reads();
        wait_core(2500 + $urandom_range(4000));
        plan.delete();
        item_left = 0;
        pulse_all_resets(CORE_RESET_CYCLES);
        stop_background_reads();
        check_cut_list("reset_all");
        wait_backend_idle("reset_all");
        for (int word = 0; word < 74; word++) begin
            expect_model(12'(4 * word), "reset_all, reset values after all three resets");
        end

        note("reset_all: new settings and traffic after the resets");
        settings = random_settings();
        apply_settings(settings);
        load_random_weights("reset_all load");
        queue_random_band(4, 4, settings.track_segments + 2);
        run_plan();
        send_command(STOP_COMMAND, "reset_all stop");
        flush_and_check("reset_all list after the resets");
        checkpoint("reset_all after the resets");

        note("reset_all: all three resets together with the core pin held past the control reset");
        queue_random_band(2, 4, 6);
        start_background_reads();
        wait_core(1000 + $urandom_range(1000));
        plan.delete();
        item_left = 0;
        pulse_all_resets(16);
        stop_background_reads();
        check_cut_list("reset_all");
        wait_backend_idle("reset_all");
        checkpoint("reset_all, everything at its reset value");
        for (int track = 0; track < 2; track++) begin
            for (int segment = 0; segment < 4; segment++) begin
                queue_segment(20'(150 + track), 0, segment);
                if (segment == 2 - track) begin
                    add_asperity(4, 250, 90);
                end
            end
        end
        run_plan();
        send_command(STOP_COMMAND, "reset_all stop");
        flush_and_check("reset_all list with reset settings");
        checkpoint("reset_all after traffic with reset settings");

        note("reset_all: core resets started in each cycle of a status read");
        apply_settings(base_settings());
        for (int offset = 0; offset < 14; offset++) begin
            queue_segment(160, 0, offset, 24);
            run_plan();
            expected = model.read_register(SAMPLE_COUNT);
            resets_before = core_resets_done;
            reset_after_read_start = offset;
            axi_read(SAMPLE_COUNT, value, lost);
            while (core_resets_done == resets_before) begin
                @(negedge core_clk);
            end
            check_cut_list("reset_all status read");
            if (lost || (value !== expected && value !== 0)) begin
                fail($sformatf("reset_all: SAMPLE_COUNT read 0x%08h with a core reset %0d cycles into the read, expected %0d or 0",
                               value, offset, expected));
            end
            note($sformatf("reset_all: core reset %0d cycles after the read started, SAMPLE_COUNT read %0d", offset, value));
        end

        note("reset_all: core resets started in each cycle of a flush command and its acknowledge");
        for (int offset = 0; offset < 14; offset++) begin
            resets_before = core_resets_done;
            reset_after_write_start = offset;
            axi_write(COMMAND, FLUSH_COMMAND, 4'hF, aborted);
            if (aborted) begin
                fail("reset_all: a core reset ended a write on AXI");
            end
            while (core_resets_done == resets_before) begin
                @(negedge core_clk);
            end
            wait_core(300);
            expect_value(COMMAND, 0, $sformatf("reset_all, flush with a core reset %0d cycles into the write", offset));
            markers = 0;
            while (cut_received.size() > 0 || received.size() > 0) begin
                record = cut_received.size() > 0 ? cut_received.pop_front() : received.pop_front();
                if (record != {1'b1, START_FLAG | EMPTY_FLAG}) begin
                    fail($sformatf("reset_all: %s sent for a flush of an empty list", record_text(record[63:0])));
                end
                markers++;
            end
            cut_expected.delete();
            if (markers > 1) begin
                fail($sformatf("reset_all: one flush sent %0d lists across a core reset", markers));
            end
            note($sformatf("reset_all: core reset %0d cycles after the flush write started, %0d marker sent", offset,
                           markers));
            flush_and_check("reset_all flush after the trial");
        end
        pulse_core_reset(CORE_RESET_CYCLES);
        check_cut_list("reset_all");
        wait_backend_idle("reset_all");
        checkpoint("reset_all end");
    endtask

    //------------------------------------------------------------------
    // Run random: random settings and traffic
    //------------------------------------------------------------------

    task automatic test_random();
        settings_t settings;
        int        band;
        int        tracks;
        int unsigned lists_before;
        int        flushes;

        band = 0;
        while (core_edges_seen < 70000) begin
            settings = random_settings();
            note($sformatf("random: band %0d, N %0d, STEP %0d, ADAPT %0d, T %0d, floor %0d, shifts %0d and %0d, asperity %0d/%0d, dropout %0d/%0d",
                           band, settings.track_segments, settings.step, settings.adapt, settings.slicer_target,
                           settings.adapt_floor, settings.baseline_shift, settings.envelope_shift,
                           settings.asperity_level, settings.asperity_count, settings.dropout_level,
                           settings.dropout_run));
            apply_settings(settings);
            if ($urandom_range(2) == 0) begin
                load_random_weights("random load");
            end
            ready_mode = $urandom_range(1) == 0 ? READY_RANDOM : READY_PATTERN;
            ready_percent = 70 + $urandom_range(30);
            bready_percent = 50 + $urandom_range(50);
            rready_percent = 50 + $urandom_range(50);
            tracks = 2 + $urandom_range(4);
            queue_random_band(tracks, 4, settings.track_segments + 2);
            lists_before = lists_received;
            flushes = 0;
            if ($urandom_range(1) == 0) begin
                wait_inside_segment(plan[plan.size() - 1].cylinder, 1, 10 + $urandom_range(30));
                write_command(FLUSH_COMMAND, "random flush during the scan");
                flushes++;
            end
            run_plan();
            if ($urandom_range(4) != 0) begin
                send_command(STOP_COMMAND, "random stop");
            end
            if ($urandom_range(2) != 0) begin
                write_command(FLUSH_COMMAND, "random flush");
                flushes++;
            end
            wait_for_lists(lists_before + flushes, 20000, "random");
            for (int index = 0; index < flushes; index++) begin
                compare_list($sformatf("random band %0d list %0d", band, index));
            end
            checkpoint($sformatf("random band %0d", band));
            band++;
        end
        send_command(STOP_COMMAND, "random stop");
        flush_and_check("random final list");
        checkpoint("random end");
    endtask

    //------------------------------------------------------------------
    // Main sequence
    //------------------------------------------------------------------

    int selected_test = 0;

    initial begin : main
        read_options();
        void'($urandom(seed));
        model = new(TAPS);
        model_alternative = null;
        current = idle_item(1);
        note($sformatf("test %s, seed %0d, core_clk period %0.4f ns", test_name, seed, core_period_ns));

        // Wait for the first release of every reset, then for the bitmaps to be cleared
        while (core_resets_done == 0 || ctrl_resets_done == 0 || fmt_resets_done == 0) begin
            @(negedge core_clk);
        end
        wait_backend_idle("start");

        case (test_name)
            "workload": selected_test = 1;
            "adapt": selected_test = 2;
            "bands": selected_test = 3;
            "overflow": selected_test = 4;
            "stream": selected_test = 5;
            "axi": selected_test = 6;
            "reset_core": selected_test = 7;
            "reset_ctrl": selected_test = 8;
            "reset_fmt": selected_test = 9;
            "reset_all": selected_test = 10;
            "random": selected_test = 11;
            default: fail($sformatf("unknown test %s", test_name));
        endcase
    end

    // Each run is a process of its own, which keeps the C++ that Verilator emits for each one small
    initial begin : workload_run
        wait (selected_test == 1);
        test_workload();
        finish_run();
    end

    initial begin : adapt_run
        wait (selected_test == 2);
        test_adapt();
        finish_run();
    end

    initial begin : bands_run
        wait (selected_test == 3);
        test_bands();
        finish_run();
    end

    initial begin : overflow_run
        wait (selected_test == 4);
        test_overflow();
        finish_run();
    end

    initial begin : stream_run
        wait (selected_test == 5);
        test_stream();
        finish_run();
    end

    initial begin : axi_run
        wait (selected_test == 6);
        test_axi();
        finish_run();
    end

    initial begin : reset_core_run
        wait (selected_test == 7);
        test_reset_core();
        finish_run();
    end

    initial begin : reset_ctrl_run
        wait (selected_test == 8);
        test_reset_ctrl();
        finish_run();
    end

    initial begin : reset_fmt_run
        wait (selected_test == 9);
        test_reset_fmt();
        finish_run();
    end

    initial begin : reset_all_run
        wait (selected_test == 10);
        test_reset_all();
        finish_run();
    end

    initial begin : random_run
        wait (selected_test == 11);
        test_random();
        finish_run();
    end

endmodule
