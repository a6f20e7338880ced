// Control registers

module mds_regs #(
    parameter int TAPS = 9
) (
    input  logic         ctrl_clk,
    input  logic         ctrl_rst,
    input  logic         core_clk,
    input  logic         core_rst,
    input  logic         core_gate_rst,
    input  logic         scan_en,

    // AXI4-Lite slave
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]  s_axi_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    output logic [1:0]   s_axi_bresp,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0]  s_axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,

    // Core copies of the settings
    output logic [15:0]  track_segments,
    output logic [3:0]   eq_step,
    output logic         eq_adapt,
    output logic [10:0]  slicer_target,
    output logic [10:0]  adapt_floor,
    output logic [3:0]   baseline_shift,
    output logic [3:0]   envelope_shift,
    output logic [10:0]  asperity_level,
    output logic [8:0]   asperity_count,
    output logic [10:0]  dropout_level,
    output logic [8:0]   dropout_run,
    output logic [319:0] weight_init,

    // Commands
    output logic         cmd_stop,
    output logic         cmd_flush,
    output logic         cmd_load,
    input  logic         flush_done,

    // Status sources
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [319:0] weights,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0]  sample_count,
    input  logic [31:0]  segment_count,
    input  logic [31:0]  asperity_segments,
    input  logic [31:0]  dropout_segments,
    input  logic [31:0]  track_count,
    input  logic [31:0]  track_drops,
    input  logic [31:0]  run_drops,
    input  logic [31:0]  record_drops,
    input  logic [31:0]  records_sent,
    input  logic [8:0]   list_length,
    input  logic         track_open,
    input  logic         backend_busy,
    input  logic         streaming
);

    localparam logic [31:0] BLOCK_ID = 32'h4D44_5331;

    localparam int STOP  = 0;
    localparam int FLUSH = 1;
    localparam int LOAD  = 2;

    // Port input registers
    logic [11:2] write_address;
    logic        write_address_valid;
    logic [31:0] write_data;
    logic [3:0]  write_byte_enable;
    logic        write_data_valid;
    logic [11:2] read_address;
    logic        read_address_valid;

    // Write channel
    logic        write_accept;
    logic        write_handshake;
    logic        write_response;

    // Read channel
    logic        read_accept;
    logic        read_handshake;
    logic        read_busy;
    logic        read_due;
    logic [11:6] read_group;
    logic        read_response;
    logic [31:0] read_data;
    logic [31:0] read_select;
    logic        read_data_clk;

    // Register file
    logic [31:0] track_segments_setting;
    logic [31:0] eq_control_setting;
    logic [31:0] slicer_target_setting;
    logic [31:0] adapt_floor_setting;
    logic [31:0] tracker_control_setting;
    logic [31:0] asperity_setting;
    logic [31:0] dropout_setting;
    logic [31:0] weight_init_setting [16];
    logic        track_segments_strobe;
    logic        eq_control_strobe;
    logic        slicer_target_strobe;
    logic        adapt_floor_strobe;
    logic        tracker_control_strobe;
    logic        asperity_strobe;
    logic        dropout_strobe;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [15:0] weight_init_strobe;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [4:0]  eq_control_copy;
    logic [7:0]  tracker_control_copy;
    logic [19:0] asperity_copy;
    logic [19:0] dropout_copy;

    // Commands
    logic [2:0]  command_set;
    logic [2:0]  command_pending;
    logic [2:0]  command_acknowledge;
    logic [2:0]  command_take;
    logic [2:0]  command_pulse;
    logic        flush_outstanding;
    logic        command_busy;

    // Status read-back
    logic [3:0]  read_index;
    logic        read_weight;
    logic [3:0]  status_bits;
    logic [19:0] init_field [16];
    logic [19:0] weight_field [16];
    logic [31:0] control_select;
    logic [19:0] weight_select;
    logic [31:0] counter_select;
    logic        snapshot_clk;
    logic [31:0] control_snapshot;
    logic [19:0] weight_snapshot;
    logic [31:0] counter_snapshot;
    logic [11:0] weight_extension;

    // Register the port inputs, dropping the low two address bits.
    // AXI holds address and data while valid is high, so these registers carry the accepted
    // transfer in the cycle that the ready register is high.
    always_ff @(posedge ctrl_clk) begin
        write_address       <= s_axi_awaddr[11:2];
        write_address_valid <= s_axi_awvalid;
        write_data          <= s_axi_wdata;
        write_byte_enable   <= s_axi_wstrb;
        write_data_valid    <= s_axi_wvalid;
        read_address        <= s_axi_araddr[11:2];
        read_address_valid  <= s_axi_arvalid;
    end

    // Raise awready and wready together for one cycle while no response waits.
    // The registered valid bits still show the accepted write one cycle after the handshake,
    // and the write response, set at the handshake, masks them.
    always_ff @(posedge ctrl_clk) begin
        if (ctrl_rst) begin
            write_accept <= 1'b0;
        end else begin
            write_accept <= write_address_valid & write_data_valid & !write_accept & !write_response;
        end
    end

    assign s_axi_awready = write_accept;
    assign s_axi_wready  = write_accept;

    // Carry out a write only if both valids are still high at the ready edge
    // A master drops its valids without a handshake only when it is reset,
    // and the synchronized control reset comes up to four cycles later.
    assign write_handshake = write_accept & s_axi_awvalid & s_axi_wvalid;

    // Hold the write response until bready, which loads the register directly
    always_ff @(posedge ctrl_clk) begin
        if (ctrl_rst) begin
            write_response <= 1'b0;
        end else if (s_axi_bready | !write_response) begin
            write_response <= write_handshake;
        end
    end

    assign s_axi_bvalid = write_response;
    assign s_axi_bresp  = 2'b00;

    // Raise arready for one cycle while no read is in flight, which also masks the stale valid bit
    always_ff @(posedge ctrl_clk) begin
        if (ctrl_rst) begin
            read_accept <= 1'b0;
        end else begin
            read_accept <= read_address_valid & !read_accept & !read_busy;
        end
    end

    assign s_axi_arready = read_accept;

    // Answer a read only if arvalid is still high at the ready edge
    assign read_handshake = read_accept & s_axi_arvalid;

    // Track the read from acceptance to the data transfer
    always_ff @(posedge ctrl_clk) begin
        if (ctrl_rst) begin
            read_busy <= 1'b0;
            read_due  <= 1'b0;
        end else begin
            if (read_handshake) begin
                read_busy <= 1'b1;
            end else if (read_response & s_axi_rready) begin
                read_busy <= 1'b0;
            end
            read_due <= read_handshake;
        end
    end

    // Keep the group bits of the accepted address for the final select
    always_ff @(posedge ctrl_clk) begin
        if (read_handshake) begin
            read_group <= read_address[11:6];
        end
    end

    // Write the setting registers
    mds_regs_setting #(
        .RESET_VALUE(32'h0000_8000),
        .FIELD_MASK (32'h0000_FFFF)
    ) u_track_segments (
        .clk         (ctrl_clk),
        .rst         (ctrl_rst),
        .scan_en     (scan_en),
        .write       (write_handshake && write_address == 10'h004),
        .byte_enable (write_byte_enable),
        .write_data  (write_data),
        .value       (track_segments_setting),
        .write_strobe(track_segments_strobe)
    );

    mds_regs_setting #(
        .RESET_VALUE(32'h0000_001A),
        .FIELD_MASK (32'h0000_001F)
    ) u_eq_control (
        .clk         (ctrl_clk),
        .rst         (ctrl_rst),
        .scan_en     (scan_en),
        .write       (write_handshake && write_address == 10'h005),
        .byte_enable (write_byte_enable),
        .write_data  (write_data),
        .value       (eq_control_setting),
        .write_strobe(eq_control_strobe)
    );

    mds_regs_setting #(
        .RESET_VALUE(32'h0000_0040),
        .FIELD_MASK (32'h0000_07FF)
    ) u_slicer_target (
        .clk         (ctrl_clk),
        .rst         (ctrl_rst),
        .scan_en     (scan_en),
        .write       (write_handshake && write_address == 10'h006),
        .byte_enable (write_byte_enable),
        .write_data  (write_data),
        .value       (slicer_target_setting),
        .write_strobe(slicer_target_strobe)
    );

    mds_regs_setting #(
        .RESET_VALUE(32'h0000_0000),
        .FIELD_MASK (32'h0000_07FF)
    ) u_adapt_floor (
        .clk         (ctrl_clk),
        .rst         (ctrl_rst),
        .scan_en     (scan_en),
        .write       (write_handshake && write_address == 10'h007),
        .byte_enable (write_byte_enable),
        .write_data  (write_data),
        .value       (adapt_floor_setting),
        .write_strobe(adapt_floor_strobe)
    );

    mds_regs_setting #(
        .RESET_VALUE(32'h0000_0068),
        .FIELD_MASK (32'h0000_00FF)
    ) u_tracker_control (
        .clk         (ctrl_clk),
        .rst         (ctrl_rst),
        .scan_en     (scan_en),
        .write       (write_handshake && write_address == 10'h008),
        .byte_enable (write_byte_enable),
        .write_data  (write_data),
        .value       (tracker_control_setting),
        .write_strobe(tracker_control_strobe)
    );

    mds_regs_setting #(
        .RESET_VALUE(32'h0010_0028),
        .FIELD_MASK (32'h01FF_07FF)
    ) u_asperity (
        .clk         (ctrl_clk),
        .rst         (ctrl_rst),
        .scan_en     (scan_en),
        .write       (write_handshake && write_address == 10'h009),
        .byte_enable (write_byte_enable),
        .write_data  (write_data),
        .value       (asperity_setting),
        .write_strobe(asperity_strobe)
    );

    mds_regs_setting #(
        .RESET_VALUE(32'h0020_0008),
        .FIELD_MASK (32'h01FF_07FF)
    ) u_dropout (
        .clk         (ctrl_clk),
        .rst         (ctrl_rst),
        .scan_en     (scan_en),
        .write       (write_handshake && write_address == 10'h00A),
        .byte_enable (write_byte_enable),
        .write_data  (write_data),
        .value       (dropout_setting),
        .write_strobe(dropout_strobe)
    );

    // Weight initial values, all 16 kept whatever the tap count
    for (genvar k = 0; k < 16; k++) begin : g_weight_init
        mds_regs_setting #(
            .RESET_VALUE(k == 0 ? 32'h0004_0000 : 32'h0000_0000),
            .FIELD_MASK (32'h000F_FFFF)
        ) u_weight_init (
            .clk         (ctrl_clk),
            .rst         (ctrl_rst),
            .scan_en     (scan_en),
            .write       (write_handshake && write_address == 10'(16 + k)),
            .byte_enable (write_byte_enable),
            .write_data  (write_data),
            .value       (weight_init_setting[k]),
            .write_strobe(weight_init_strobe[k])
        );

        assign init_field[k] = weight_init_setting[k][19:0];
    end

    // Copy the settings into the core domain
    mds_regs_copy #(
        .WIDTH(16)
    ) u_track_segments_copy (
        .clk    (core_clk),
        .rst    (core_gate_rst),
        .scan_en(scan_en),
        .load   (track_segments_strobe),
        .setting(track_segments_setting[15:0]),
        .copy   (track_segments)
    );

    mds_regs_copy #(
        .WIDTH(5)
    ) u_eq_control_copy (
        .clk    (core_clk),
        .rst    (core_gate_rst),
        .scan_en(scan_en),
        .load   (eq_control_strobe),
        .setting(eq_control_setting[4:0]),
        .copy   (eq_control_copy)
    );

    assign eq_step  = eq_control_copy[3:0];
    assign eq_adapt = eq_control_copy[4];

    mds_regs_copy #(
        .WIDTH(11)
    ) u_slicer_target_copy (
        .clk    (core_clk),
        .rst    (core_gate_rst),
        .scan_en(scan_en),
        .load   (slicer_target_strobe),
        .setting(slicer_target_setting[10:0]),
        .copy   (slicer_target)
    );

    mds_regs_copy #(
        .WIDTH(11)
    ) u_adapt_floor_copy (
        .clk    (core_clk),
        .rst    (core_gate_rst),
        .scan_en(scan_en),
        .load   (adapt_floor_strobe),
        .setting(adapt_floor_setting[10:0]),
        .copy   (adapt_floor)
    );

    mds_regs_copy #(
        .WIDTH(8)
    ) u_tracker_control_copy (
        .clk    (core_clk),
        .rst    (core_gate_rst),
        .scan_en(scan_en),
        .load   (tracker_control_strobe),
        .setting(tracker_control_setting[7:0]),
        .copy   (tracker_control_copy)
    );

    assign baseline_shift = tracker_control_copy[3:0];
    assign envelope_shift = tracker_control_copy[7:4];

    mds_regs_copy #(
        .WIDTH(20)
    ) u_asperity_copy (
        .clk    (core_clk),
        .rst    (core_gate_rst),
        .scan_en(scan_en),
        .load   (asperity_strobe),
        .setting({asperity_setting[24:16], asperity_setting[10:0]}),
        .copy   (asperity_copy)
    );

    assign asperity_count = asperity_copy[19:11];
    assign asperity_level = asperity_copy[10:0];

    mds_regs_copy #(
        .WIDTH(20)
    ) u_dropout_copy (
        .clk    (core_clk),
        .rst    (core_gate_rst),
        .scan_en(scan_en),
        .load   (dropout_strobe),
        .setting({dropout_setting[24:16], dropout_setting[10:0]}),
        .copy   (dropout_copy)
    );

    assign dropout_run   = dropout_copy[19:11];
    assign dropout_level = dropout_copy[10:0];

    // Copy only the taps that the equalizer has
    for (genvar k = 0; k < 16; k++) begin : g_weight_init_copy
        if (k < TAPS) begin : g_tap
            mds_regs_copy #(
                .WIDTH(20)
            ) u_weight_init_copy (
                .clk    (core_clk),
                .rst    (core_gate_rst),
                .scan_en(scan_en),
                .load   (weight_init_strobe[k]),
                .setting(init_field[k]),
                .copy   (weight_init[20*k +: 20])
            );
        end else begin : g_no_tap
            assign weight_init[20*k +: 20] = 20'd0;
        end
    end

    // Set pending commands from a COMMAND write with byte 0 enabled
    assign command_set = (write_handshake && write_address == 10'h001 && write_byte_enable[0]) ? write_data[2:0] : 3'b000;

    // Clear a pending command once the core acknowledges it
    always_ff @(posedge ctrl_clk) begin
        if (ctrl_rst) begin
            command_pending <= 3'b000;
        end else begin
            command_pending <= command_set | (command_pending & ~command_acknowledge);
        end
    end

    // Take a command in the core, a flush only when no earlier flush is outstanding.
    // The pending bits and the control reset are read on core_clk without a synchronizer,
    // because ctrl_clk is derived from core_clk and these paths are timed at 1.25 ns.
    assign command_take[STOP]  = command_pending[STOP] & !command_acknowledge[STOP] & !core_rst & !ctrl_rst;
    assign command_take[FLUSH] = command_pending[FLUSH] & !command_acknowledge[FLUSH] & !core_rst & !ctrl_rst & !flush_outstanding;
    assign command_take[LOAD]  = command_pending[LOAD] & !command_acknowledge[LOAD] & !core_rst & !ctrl_rst;

    // Acknowledge until pending falls, so that a command spanning two core cycles is taken once.
    // The acknowledge has no reset because a core reset must not let a taken command be taken again.
    always_ff @(posedge core_clk) begin
        command_acknowledge <= command_pending & (command_acknowledge | command_take);
        command_pulse       <= command_take;
    end

    assign cmd_stop  = command_pulse[STOP];
    assign cmd_flush = command_pulse[FLUSH];
    assign cmd_load  = command_pulse[LOAD];

    // Mark a flush outstanding until the stream has ended
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            flush_outstanding <= 1'b0;
        end else if (command_take[FLUSH]) begin
            flush_outstanding <= 1'b1;
        end else if (flush_done) begin
            flush_outstanding <= 1'b0;
        end
    end

    // Count a stop or flush as back-end work from its write until it enters the equalizer
    assign command_busy = |{command_pending[FLUSH:STOP], command_pulse[FLUSH:STOP]};

    // Show the reset values of the status registers while the core is in reset
    assign status_bits = core_rst ? 4'b0001 : {streaming, backend_busy | command_busy, track_open, 1'b0};

    for (genvar k = 0; k < 16; k++) begin : g_weight_field
        if (k < TAPS) begin : g_tap
            assign weight_field[k] = core_rst ? init_field[k] : weights[20*k +: 20];
        end else begin : g_no_tap
            assign weight_field[k] = 20'd0;
        end
    end

    assign read_index  = read_address[5:2];
    assign read_weight = read_address[7];

    // Select within the control group, 0x000 to 0x03C
    always_comb begin
        case (read_index)
            4'h0:    control_select = BLOCK_ID;
            4'h1:    control_select = {29'd0, command_pending};
            4'h2:    control_select = {28'd0, status_bits};
            4'h4:    control_select = track_segments_setting;
            4'h5:    control_select = eq_control_setting;
            4'h6:    control_select = slicer_target_setting;
            4'h7:    control_select = adapt_floor_setting;
            4'h8:    control_select = tracker_control_setting;
            4'h9:    control_select = asperity_setting;
            4'hA:    control_select = dropout_setting;
            default: control_select = 32'd0;
        endcase
    end

    // Select within the weight group, WEIGHT_INIT at 0x040 and WEIGHT at 0x080
    always_comb begin
        if (read_weight) begin
            weight_select = weight_field[read_index];
        end else begin
            weight_select = init_field[read_index];
        end
    end

    // Select within the counter group, 0x100 to 0x13C
    always_comb begin
        case (read_index)
            4'h0:    counter_select = sample_count;
            4'h1:    counter_select = segment_count;
            4'h2:    counter_select = asperity_segments;
            4'h3:    counter_select = dropout_segments;
            4'h4:    counter_select = track_count;
            4'h5:    counter_select = track_drops;
            4'h6:    counter_select = run_drops;
            4'h7:    counter_select = record_drops;
            4'h8:    counter_select = {23'd0, list_length};
            4'h9:    counter_select = records_sent;
            default: counter_select = 32'd0;
        endcase
        if (core_rst) begin
            counter_select = 32'd0;
        end
    end

    // Take the group snapshots in the core domain while arready is high.
    // The last load is at the edge that accepts the read, so a read sees the registers
    // as they stood before any write accepted at that edge.
    mds_clock_gate u_snapshot_gate (
        .clk        (core_clk),
        .enable     (read_accept),
        .test_enable(scan_en),
        .gated_clk  (snapshot_clk)
    );

    always_ff @(posedge snapshot_clk) begin
        control_snapshot <= control_select;
        weight_snapshot  <= weight_select;
        counter_snapshot <= counter_select;
    end

    // Select the group, sign-extending WEIGHT but not WEIGHT_INIT
    assign weight_extension = {12{weight_snapshot[19]}};

    always_comb begin
        case (read_group)
            6'h00:   read_select = control_snapshot;
            6'h01:   read_select = {12'd0, weight_snapshot};
            6'h02:   read_select = {weight_extension, weight_snapshot};
            6'h04:   read_select = counter_snapshot;
            default: read_select = 32'd0;
        endcase
    end

    // Load the read data one cycle after acceptance
    mds_clock_gate u_read_data_gate (
        .clk        (ctrl_clk),
        .enable     (read_due | ctrl_rst),
        .test_enable(scan_en),
        .gated_clk  (read_data_clk)
    );

    always_ff @(posedge read_data_clk) begin
        if (ctrl_rst) begin
            read_data <= 32'd0;
        end else begin
            read_data <= read_select;
        end
    end

    assign s_axi_rdata = read_data;
    assign s_axi_rresp = 2'b00;

    // Hold the read response until rready, which loads the register directly
    always_ff @(posedge ctrl_clk) begin
        if (ctrl_rst) begin
            read_response <= 1'b0;
        end else if (s_axi_rready | !read_response) begin
            read_response <= read_due;
        end
    end

    assign s_axi_rvalid = read_response;

endmodule
