// Segment classifier

module mds_classifier (
    input  logic        clk,
    input  logic        rst,
    input  logic        gate_rst,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic        in_stop,
    input  logic        in_flush,
    input  logic [11:0] in_baseline,
    input  logic [10:0] in_envelope,
    input  logic [19:0] in_cylinder,
    input  logic [3:0]  in_head,
    input  logic [14:0] in_segment,
    input  logic [10:0] asperity_level,
    input  logic [8:0]  asperity_count,
    input  logic [10:0] dropout_level,
    input  logic [8:0]  dropout_run,
    output logic        seg_valid,
    output logic [19:0] seg_cylinder,
    output logic [3:0]  seg_head,
    output logic [14:0] seg_index,
    output logic        seg_flag,
    output logic        seg_track_end,
    output logic        seg_band_end,
    output logic        mark_flush,
    output logic        marker_busy,
    output logic        track_open,
    output logic [31:0] sample_count,
    output logic [31:0] segment_count,
    output logic [31:0] asperity_segments,
    output logic [31:0] dropout_segments
);

    localparam logic [8:0] COUNT_LIMIT = 9'd511;

    // Stage 1, pair tests and segment decisions
    logic        pair_valid;
    logic        flush_marker;
    logic        pair_opens;
    logic        pair_closes;
    logic        stop_closes;
    logic        segment_open;
    logic        closes_track;
    logic        pair_hit;
    logic        pair_low;
    logic [19:0] pair_cylinder;
    logic [3:0]  pair_head;
    logic [14:0] pair_segment;

    logic        tags_equal;
    logic        starts_track;
    logic        opens;
    logic        closes;
    logic        stop_close;
    logic        segment_open_next;
    logic [11:0] magnitude;
    logic        hit;
    logic        low;
    logic        stage1_clk;

    // Stage 2, open segment and its counts
    logic [19:0] open_cylinder;
    logic [3:0]  open_head;
    logic [14:0] open_segment;
    logic [8:0]  hit_count;
    logic [8:0]  low_run;
    logic        dropout_seen;

    logic [8:0]  base_hits;
    logic [8:0]  base_run;
    logic        base_seen;
    logic [8:0]  pair_hits;
    logic [8:0]  pair_run;
    logic        pair_seen;
    logic [19:0] after_cylinder;
    logic [3:0]  after_head;
    logic [14:0] after_segment;
    logic [8:0]  after_hits;
    logic        after_seen;
    logic        close_asperity;
    logic        close_dropout;
    logic        stop_asperity;
    logic        stop_dropout;
    logic        stage2_clk;

    // Output register and the spare event
    logic        spare_valid;
    logic        spare_flush;
    logic [19:0] spare_cylinder;
    logic [3:0]  spare_head;
    logic [14:0] spare_segment;
    logic        spare_asperity;
    logic        spare_dropout;
    logic        event_asperity;
    logic        event_dropout;

    logic        out_loads;
    logic        spare_loads;
    logic        event_clk;
    logic        count_clk;

    // Compare the pair with the last pair taken
    always_comb begin
        tags_equal = in_cylinder == pair_cylinder && in_head == pair_head && in_segment == pair_segment;
        starts_track = in_cylinder != pair_cylinder || in_head != pair_head || in_segment < pair_segment;
        opens = in_valid && (!segment_open || !tags_equal);
        closes = in_valid && segment_open && !tags_equal;
        stop_close = in_stop && (segment_open || in_valid);
        segment_open_next = (segment_open || in_valid) && !in_stop;
    end

    // Test the pair against both thresholds
    always_comb begin
        magnitude = in_baseline[11] ? 12'd0 - in_baseline : in_baseline;
        hit = magnitude >= {1'b0, asperity_level};
        low = in_envelope < dropout_level;
    end

    // Move the slot markers every cycle
    always_ff @(posedge clk) begin
        if (rst) begin
            pair_valid <= 1'b0;
            flush_marker <= 1'b0;
            pair_opens <= 1'b0;
            pair_closes <= 1'b0;
            stop_closes <= 1'b0;
        end else begin
            pair_valid <= in_valid;
            flush_marker <= in_flush;
            pair_opens <= opens;
            pair_closes <= closes;
            stop_closes <= stop_close;
        end
    end

    // Gate stage 1 on a pair or a stop
    mds_clock_gate u_stage1_gate (
        .clk        (clk),
        .enable     (in_valid || in_stop || gate_rst),
        .test_enable(scan_en),
        .gated_clk  (stage1_clk)
    );

    // Register the pair and the open state
    always_ff @(posedge stage1_clk) begin
        if (rst) begin
            segment_open <= 1'b0;
        end else begin
            segment_open <= segment_open_next;
        end

        pair_hit <= hit;
        pair_low <= low;
        closes_track <= starts_track;

        if (in_valid) begin
            pair_cylinder <= in_cylinder;
            pair_head <= in_head;
            pair_segment <= in_segment;
        end
    end

    // Restart the counts when the pair opens a segment
    always_comb begin
        base_hits = pair_opens ? 9'd0 : hit_count;
        base_run = pair_opens ? 9'd0 : low_run;
        base_seen = pair_opens ? 1'b0 : dropout_seen;
    end

    // Account the pair, saturating both counts
    always_comb begin
        pair_hits = base_hits;
        if (pair_hit && base_hits != COUNT_LIMIT) begin
            pair_hits = base_hits + 9'd1;
        end

        pair_run = 9'd0;
        if (pair_low) begin
            pair_run = base_run == COUNT_LIMIT ? COUNT_LIMIT : base_run + 9'd1;
        end

        pair_seen = base_seen || (dropout_run != 9'd0 && pair_run >= dropout_run);
    end

    // Select the open segment after the slot
    always_comb begin
        after_cylinder = pair_valid ? pair_cylinder : open_cylinder;
        after_head = pair_valid ? pair_head : open_head;
        after_segment = pair_valid ? pair_segment : open_segment;
        after_hits = pair_valid ? pair_hits : hit_count;
        after_seen = pair_valid ? pair_seen : dropout_seen;
    end

    // Classify the segment closed by the pair and the one closed by the stop
    always_comb begin
        close_asperity = asperity_count != 9'd0 && hit_count >= asperity_count;
        close_dropout = dropout_seen;
        stop_asperity = asperity_count != 9'd0 && after_hits >= asperity_count;
        stop_dropout = after_seen;
    end

    // Gate stage 2 on a pair
    mds_clock_gate u_stage2_gate (
        .clk        (clk),
        .enable     (pair_valid || gate_rst),
        .test_enable(scan_en),
        .gated_clk  (stage2_clk)
    );

    // Update the open segment and the sample count
    always_ff @(posedge stage2_clk) begin
        if (rst) begin
            sample_count <= 32'd0;
        end else begin
            sample_count <= sample_count + 32'd2;
        end

        open_cylinder <= pair_cylinder;
        open_head <= pair_head;
        open_segment <= pair_segment;
        hit_count <= pair_hits;
        low_run <= pair_run;
        dropout_seen <= pair_seen;
    end

    // Order the events of a slot
    // Only a slot with a stop closes two segments, and it leaves no segment open, so the next
    // slot closes at most one. One spare event is therefore enough to emit one event a cycle.
    always_comb begin
        out_loads = spare_valid || pair_closes || stop_closes;
        spare_loads = stop_closes && (spare_valid || pair_closes);
    end

    // Move the event valid and flush bits every cycle
    always_ff @(posedge clk) begin
        if (rst) begin
            seg_valid <= 1'b0;
            mark_flush <= 1'b0;
            spare_valid <= 1'b0;
            spare_flush <= 1'b0;
        end else begin
            seg_valid <= out_loads;
            mark_flush <= (spare_valid && spare_flush) || (flush_marker && !spare_loads);
            spare_valid <= spare_loads;
            spare_flush <= flush_marker && spare_loads;
        end
    end

    // Show a stop or flush until the bitmap has taken its band end or flush mark
    assign marker_busy = flush_marker | stop_closes | spare_valid | mark_flush | (seg_valid & seg_band_end);

    // Gate the event fields on a pending event
    mds_clock_gate u_event_gate (
        .clk        (clk),
        .enable     (spare_valid || pair_closes || stop_closes || gate_rst),
        .test_enable(scan_en),
        .gated_clk  (event_clk)
    );

    // Load the oldest event into the output register
    always_ff @(posedge event_clk) begin
        if (rst) begin
            seg_flag <= 1'b0;
            seg_track_end <= 1'b0;
            seg_band_end <= 1'b0;
            event_asperity <= 1'b0;
            event_dropout <= 1'b0;
        end else if (spare_valid) begin
            seg_cylinder <= spare_cylinder;
            seg_head <= spare_head;
            seg_index <= spare_segment;
            seg_flag <= spare_asperity || spare_dropout;
            seg_track_end <= 1'b1;
            seg_band_end <= 1'b1;
            event_asperity <= spare_asperity;
            event_dropout <= spare_dropout;
        end else if (pair_closes) begin
            seg_cylinder <= open_cylinder;
            seg_head <= open_head;
            seg_index <= open_segment;
            seg_flag <= close_asperity || close_dropout;
            seg_track_end <= closes_track;
            seg_band_end <= 1'b0;
            event_asperity <= close_asperity;
            event_dropout <= close_dropout;
        end else if (stop_closes) begin
            seg_cylinder <= after_cylinder;
            seg_head <= after_head;
            seg_index <= after_segment;
            seg_flag <= stop_asperity || stop_dropout;
            seg_track_end <= 1'b1;
            seg_band_end <= 1'b1;
            event_asperity <= stop_asperity;
            event_dropout <= stop_dropout;
        end
    end

    // Hold the stop event behind the event closed by the same slot
    always_ff @(posedge event_clk) begin
        if (spare_loads) begin
            spare_cylinder <= after_cylinder;
            spare_head <= after_head;
            spare_segment <= after_segment;
            spare_asperity <= stop_asperity;
            spare_dropout <= stop_dropout;
        end
    end

    // Keep the track open until its last event has been handed over
    always_ff @(posedge clk) begin
        if (rst) begin
            track_open <= 1'b0;
        end else begin
            track_open <= segment_open_next || stop_close || stop_closes || spare_valid;
        end
    end

    // Gate the segment counters on an event
    mds_clock_gate u_count_gate (
        .clk        (clk),
        .enable     (seg_valid || gate_rst),
        .test_enable(scan_en),
        .gated_clk  (count_clk)
    );

    // Count closed segments and their flags
    always_ff @(posedge count_clk) begin
        if (rst) begin
            segment_count <= 32'd0;
            asperity_segments <= 32'd0;
            dropout_segments <= 32'd0;
        end else begin
            segment_count <= segment_count + 32'd1;
            asperity_segments <= asperity_segments + {31'd0, event_asperity};
            dropout_segments <= dropout_segments + {31'd0, event_dropout};
        end
    end

endmodule
