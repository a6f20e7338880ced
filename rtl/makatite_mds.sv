// Makatite-MDS top level

module makatite_mds #(
    parameter int TAPS = 9
) (
    // Clocks and resets
    input  logic         core_clk,
    input  logic         ctrl_clk,
    input  logic         fmt_clk,
    input  logic         core_rst_n,
    input  logic         ctrl_rst_n,
    input  logic         fmt_rst_n,

    // Read channel
    input  logic [7:0]   rc_sample0,
    input  logic [7:0]   rc_sample1,
    input  logic         rc_read_gate,
    input  logic [19:0]  rc_cylinder,
    input  logic [3:0]   rc_head,
    input  logic [14:0]  rc_segment,

    // Sector bus
    input  logic [255:0] fmt_in_data,
    input  logic [31:0]  fmt_in_parity,
    input  logic         fmt_in_valid,
    output logic [255:0] fmt_out_data,
    output logic [31:0]  fmt_out_parity,
    output logic         fmt_out_valid,

    // Record stream
    output logic [63:0]  rec_data,
    output logic         rec_last,
    output logic         rec_valid,
    input  logic         rec_ready,

    // AXI4-Lite slave
    input  logic [11:0]  s_axi_awaddr,
    input  logic         s_axi_awvalid,
    output logic         s_axi_awready,
    input  logic [31:0]  s_axi_wdata,
    input  logic [3:0]   s_axi_wstrb,
    input  logic         s_axi_wvalid,
    output logic         s_axi_wready,
    output logic [1:0]   s_axi_bresp,
    output logic         s_axi_bvalid,
    input  logic         s_axi_bready,
    input  logic [11:0]  s_axi_araddr,
    input  logic         s_axi_arvalid,
    output logic         s_axi_arready,
    output logic [31:0]  s_axi_rdata,
    output logic [1:0]   s_axi_rresp,
    output logic         s_axi_rvalid,
    input  logic         s_axi_rready,

    // Scan
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]  scan_out
);

    // Synchronized resets
    logic         core_reset_synchronized;
    logic         core_reset_extended;
    logic         core_rst;
    logic         gate_reset_extended;
    logic         core_gate_rst;
    logic         ctrl_rst;
    logic         fmt_rst;

    // Settings and commands
    logic [15:0]  track_segments;
    logic [3:0]   eq_step;
    logic         eq_adapt;
    logic [10:0]  slicer_target;
    logic [10:0]  adapt_floor;
    logic [3:0]   baseline_shift;
    logic [3:0]   envelope_shift;
    logic [10:0]  asperity_level;
    logic [8:0]   asperity_count;
    logic [10:0]  dropout_level;
    logic [8:0]   dropout_run;
    logic [319:0] weight_init;
    logic         cmd_stop;
    logic         cmd_flush;
    logic         cmd_load;

    // Equalizer to tracker
    logic         equalizer_valid;
    logic         equalizer_stop;
    logic         equalizer_flush;
    logic [11:0]  equalizer_z0;
    logic [11:0]  equalizer_z1;
    logic [19:0]  equalizer_cylinder;
    logic [3:0]   equalizer_head;
    logic [14:0]  equalizer_segment;
    logic [319:0] weights;
    logic         adapt_hold;
    logic         equalizer_markers;

    // Tracker to classifier
    logic         tracker_valid;
    logic         tracker_stop;
    logic         tracker_flush;
    logic [11:0]  tracker_baseline;
    logic [10:0]  tracker_envelope;
    logic [19:0]  tracker_cylinder;
    logic [3:0]   tracker_head;
    logic [14:0]  tracker_segment;
    logic         tracker_markers;

    // Classifier to bitmap
    logic         seg_valid;
    logic [19:0]  seg_cylinder;
    logic [3:0]   seg_head;
    logic [14:0]  seg_index;
    logic         seg_flag;
    logic         seg_track_end;
    logic         seg_band_end;
    logic         mark_flush;
    logic         classifier_markers;
    logic         track_open;
    logic [31:0]  sample_count;
    logic [31:0]  segment_count;
    logic [31:0]  asperity_segments;
    logic [31:0]  dropout_segments;

    // Bitmap and dilation
    logic         task_valid;
    logic         task_flush;
    logic [1:0]   task_center;
    logic         task_prev_valid;
    logic [1:0]   task_prev;
    logic         task_next_valid;
    logic [1:0]   task_next;
    logic [19:0]  task_cylinder;
    logic [3:0]   task_head;
    logic         task_ready;
    logic         task_done;
    logic         read_enable;
    logic [7:0]   read_address;
    logic [3:0]   read_select;
    logic [127:0] channel0;
    logic [127:0] channel1;
    logic         bitmap_busy;
    logic [31:0]  track_count;
    logic [31:0]  track_drops;

    // Dilation to encoder and merge
    logic         track_start;
    logic [19:0]  track_cylinder;
    logic [3:0]   track_head;
    logic         word_valid;
    logic [127:0] word_data;
    logic [7:0]   word_index;
    logic         word_last;
    logic         word_ready;
    logic         flush_start;
    logic         flush_done;
    logic         dilate_busy;

    // Encoder and merge
    logic         merge_start;
    logic [7:0]   run_count;
    logic         merge_done;
    logic         stage_read_enable;
    logic [6:0]   stage_read_address;
    logic [63:0]  stage_read_data;
    logic [31:0]  run_drops;
    logic         streaming;
    logic [31:0]  record_drops;
    logic [31:0]  records_sent;
    logic [8:0]   list_length;
    logic         backend_busy;

    // Synchronize the resets
    mds_reset_sync u_core_reset (
        .clk    (core_clk),
        .reset_n(core_rst_n),
        .reset  (core_reset_synchronized)
    );

    mds_reset_sync u_ctrl_reset (
        .clk    (ctrl_clk),
        .reset_n(ctrl_rst_n),
        .reset  (ctrl_rst)
    );

    mds_reset_sync u_fmt_reset (
        .clk    (fmt_clk),
        .reset_n(fmt_rst_n),
        .reset  (fmt_rst)
    );

    // Hold the core in reset until an overlapping control reset ends
    // The core copies of the settings load from the register file only while
    // the core is in reset, so a core reset that ended first would keep the
    // register file's values from before the control reset.
    always_ff @(posedge core_clk) begin
        core_reset_extended <= (core_reset_synchronized || core_reset_extended) && ctrl_rst;
    end

    assign core_rst = core_reset_synchronized || core_reset_extended;

    // Reset the clock gates from a copy of the extension
    // The gates are clocked some 100 ps ahead of the registers, so their
    // reset term comes from a register and net of their own, which the flow
    // clocks with the gates. The registers' reset then stays on the register
    // tree and carries no hold delay to the gates. Both copies hold the same
    // value from the first cycle of any core reset.
    always_ff @(posedge core_clk) begin
        gate_reset_extended <= (core_reset_synchronized || gate_reset_extended) && ctrl_rst;
    end

    assign core_gate_rst = core_reset_synchronized || gate_reset_extended;

    // Sample pipeline
    mds_equalizer #(
        .TAPS(TAPS)
    ) u_equalizer (
        .clk          (core_clk),
        .rst          (core_rst),
        .gate_rst     (core_gate_rst),
        .scan_en      (scan_en),
        .rc_sample0   (rc_sample0),
        .rc_sample1   (rc_sample1),
        .rc_read_gate (rc_read_gate),
        .rc_cylinder  (rc_cylinder),
        .rc_head      (rc_head),
        .rc_segment   (rc_segment),
        .cmd_stop     (cmd_stop),
        .cmd_flush    (cmd_flush),
        .cmd_load     (cmd_load),
        .eq_step      (eq_step),
        .eq_adapt     (eq_adapt),
        .slicer_target(slicer_target),
        .weight_init  (weight_init),
        .adapt_hold   (adapt_hold),
        .out_valid    (equalizer_valid),
        .out_stop     (equalizer_stop),
        .out_flush    (equalizer_flush),
        .marker_busy  (equalizer_markers),
        .out_z0       (equalizer_z0),
        .out_z1       (equalizer_z1),
        .out_cylinder (equalizer_cylinder),
        .out_head     (equalizer_head),
        .out_segment  (equalizer_segment),
        .weights      (weights)
    );

    mds_tracker u_tracker (
        .clk           (core_clk),
        .rst           (core_rst),
        .gate_rst      (core_gate_rst),
        .scan_en       (scan_en),
        .in_valid      (equalizer_valid),
        .in_stop       (equalizer_stop),
        .in_flush      (equalizer_flush),
        .in_z0         (equalizer_z0),
        .in_z1         (equalizer_z1),
        .in_cylinder   (equalizer_cylinder),
        .in_head       (equalizer_head),
        .in_segment    (equalizer_segment),
        .baseline_shift(baseline_shift),
        .envelope_shift(envelope_shift),
        .adapt_floor   (adapt_floor),
        .out_valid     (tracker_valid),
        .out_stop      (tracker_stop),
        .out_flush     (tracker_flush),
        .marker_busy   (tracker_markers),
        .out_baseline  (tracker_baseline),
        .out_envelope  (tracker_envelope),
        .out_cylinder  (tracker_cylinder),
        .out_head      (tracker_head),
        .out_segment   (tracker_segment),
        .adapt_hold    (adapt_hold)
    );

    mds_classifier u_classifier (
        .clk              (core_clk),
        .rst              (core_rst),
        .gate_rst         (core_gate_rst),
        .scan_en          (scan_en),
        .in_valid         (tracker_valid),
        .in_stop          (tracker_stop),
        .in_flush         (tracker_flush),
        .in_baseline      (tracker_baseline),
        .in_envelope      (tracker_envelope),
        .in_cylinder      (tracker_cylinder),
        .in_head          (tracker_head),
        .in_segment       (tracker_segment),
        .asperity_level   (asperity_level),
        .asperity_count   (asperity_count),
        .dropout_level    (dropout_level),
        .dropout_run      (dropout_run),
        .seg_valid        (seg_valid),
        .seg_cylinder     (seg_cylinder),
        .seg_head         (seg_head),
        .seg_index        (seg_index),
        .seg_flag         (seg_flag),
        .seg_track_end    (seg_track_end),
        .seg_band_end     (seg_band_end),
        .mark_flush       (mark_flush),
        .marker_busy      (classifier_markers),
        .track_open       (track_open),
        .sample_count     (sample_count),
        .segment_count    (segment_count),
        .asperity_segments(asperity_segments),
        .dropout_segments (dropout_segments)
    );

    // Back end
    mds_bitmap u_bitmap (
        .clk            (core_clk),
        .rst            (core_rst),
        .gate_rst       (core_gate_rst),
        .scan_en        (scan_en),
        .seg_valid      (seg_valid),
        .seg_cylinder   (seg_cylinder),
        .seg_head       (seg_head),
        .seg_index      (seg_index),
        .seg_flag       (seg_flag),
        .seg_track_end  (seg_track_end),
        .seg_band_end   (seg_band_end),
        .mark_flush     (mark_flush),
        .track_segments (track_segments),
        .task_valid     (task_valid),
        .task_flush     (task_flush),
        .task_center    (task_center),
        .task_prev_valid(task_prev_valid),
        .task_prev      (task_prev),
        .task_next_valid(task_next_valid),
        .task_next      (task_next),
        .task_cylinder  (task_cylinder),
        .task_head      (task_head),
        .task_ready     (task_ready),
        .task_done      (task_done),
        .read_enable    (read_enable),
        .read_address   (read_address),
        .read_select    (read_select),
        .channel0       (channel0),
        .channel1       (channel1),
        .busy           (bitmap_busy),
        .track_count    (track_count),
        .track_drops    (track_drops)
    );

    mds_dilate u_dilate (
        .clk            (core_clk),
        .rst            (core_rst),
        .gate_rst       (core_gate_rst),
        .scan_en        (scan_en),
        .task_valid     (task_valid),
        .task_flush     (task_flush),
        .task_center    (task_center),
        .task_prev_valid(task_prev_valid),
        .task_prev      (task_prev),
        .task_next_valid(task_next_valid),
        .task_next      (task_next),
        .task_cylinder  (task_cylinder),
        .task_head      (task_head),
        .task_ready     (task_ready),
        .task_done      (task_done),
        .track_segments (track_segments),
        .read_enable    (read_enable),
        .read_address   (read_address),
        .read_select    (read_select),
        .channel0       (channel0),
        .channel1       (channel1),
        .track_start    (track_start),
        .track_cylinder (track_cylinder),
        .track_head     (track_head),
        .word_valid     (word_valid),
        .word_data      (word_data),
        .word_index     (word_index),
        .word_last      (word_last),
        .word_ready     (word_ready),
        .merge_done     (merge_done),
        .flush_start    (flush_start),
        .flush_done     (flush_done),
        .busy           (dilate_busy)
    );

    mds_rle u_rle (
        .clk               (core_clk),
        .rst               (core_rst),
        .gate_rst          (core_gate_rst),
        .scan_en           (scan_en),
        .track_start       (track_start),
        .track_cylinder    (track_cylinder),
        .track_head        (track_head),
        .word_valid        (word_valid),
        .word_data         (word_data),
        .word_index        (word_index),
        .word_last         (word_last),
        .word_ready        (word_ready),
        .merge_start       (merge_start),
        .run_count         (run_count),
        .stage_read_enable (stage_read_enable),
        .stage_read_address(stage_read_address),
        .stage_read_data   (stage_read_data),
        .run_drops         (run_drops)
    );

    mds_merge u_merge (
        .clk               (core_clk),
        .rst               (core_rst),
        .gate_rst          (core_gate_rst),
        .scan_en           (scan_en),
        .merge_start       (merge_start),
        .run_count         (run_count),
        .merge_done        (merge_done),
        .stage_read_enable (stage_read_enable),
        .stage_read_address(stage_read_address),
        .stage_read_data   (stage_read_data),
        .flush_start       (flush_start),
        .flush_done        (flush_done),
        .rec_data          (rec_data),
        .rec_last          (rec_last),
        .rec_valid         (rec_valid),
        .rec_ready         (rec_ready),
        .streaming         (streaming),
        .record_drops      (record_drops),
        .records_sent      (records_sent),
        .list_length       (list_length)
    );

    // Combine the back-end busy states and the stop and flush markers for STATUS
    assign backend_busy = bitmap_busy | dilate_busy | streaming | equalizer_markers | tracker_markers | classifier_markers;

    // Control
    mds_regs #(
        .TAPS(TAPS)
    ) u_regs (
        .ctrl_clk         (ctrl_clk),
        .ctrl_rst         (ctrl_rst),
        .core_clk         (core_clk),
        .core_rst         (core_rst),
        .core_gate_rst    (core_gate_rst),
        .scan_en          (scan_en),
        .s_axi_awaddr     (s_axi_awaddr),
        .s_axi_awvalid    (s_axi_awvalid),
        .s_axi_awready    (s_axi_awready),
        .s_axi_wdata      (s_axi_wdata),
        .s_axi_wstrb      (s_axi_wstrb),
        .s_axi_wvalid     (s_axi_wvalid),
        .s_axi_wready     (s_axi_wready),
        .s_axi_bresp      (s_axi_bresp),
        .s_axi_bvalid     (s_axi_bvalid),
        .s_axi_bready     (s_axi_bready),
        .s_axi_araddr     (s_axi_araddr),
        .s_axi_arvalid    (s_axi_arvalid),
        .s_axi_arready    (s_axi_arready),
        .s_axi_rdata      (s_axi_rdata),
        .s_axi_rresp      (s_axi_rresp),
        .s_axi_rvalid     (s_axi_rvalid),
        .s_axi_rready     (s_axi_rready),
        .track_segments   (track_segments),
        .eq_step          (eq_step),
        .eq_adapt         (eq_adapt),
        .slicer_target    (slicer_target),
        .adapt_floor      (adapt_floor),
        .baseline_shift   (baseline_shift),
        .envelope_shift   (envelope_shift),
        .asperity_level   (asperity_level),
        .asperity_count   (asperity_count),
        .dropout_level    (dropout_level),
        .dropout_run      (dropout_run),
        .weight_init      (weight_init),
        .cmd_stop         (cmd_stop),
        .cmd_flush        (cmd_flush),
        .cmd_load         (cmd_load),
        .flush_done       (flush_done),
        .weights          (weights),
        .sample_count     (sample_count),
        .segment_count    (segment_count),
        .asperity_segments(asperity_segments),
        .dropout_segments (dropout_segments),
        .track_count      (track_count),
        .track_drops      (track_drops),
        .run_drops        (run_drops),
        .record_drops     (record_drops),
        .records_sent     (records_sent),
        .list_length      (list_length),
        .track_open       (track_open),
        .backend_busy     (backend_busy),
        .streaming        (streaming)
    );

    // Sector bus
    mds_bus u_bus (
        .fmt_clk       (fmt_clk),
        .fmt_rst       (fmt_rst),
        .scan_en       (scan_en),
        .fmt_in_data   (fmt_in_data),
        .fmt_in_parity (fmt_in_parity),
        .fmt_in_valid  (fmt_in_valid),
        .fmt_out_data  (fmt_out_data),
        .fmt_out_parity(fmt_out_parity),
        .fmt_out_valid (fmt_out_valid)
    );

    // Tie the scan outputs low until the chains are stitched
    assign scan_out = 16'd0;

endmodule
