// Adaptive equalizer

module mds_equalizer #(
    parameter int TAPS = 9
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         gate_rst,
    input  logic         scan_en,
    input  logic [7:0]   rc_sample0,
    input  logic [7:0]   rc_sample1,
    input  logic         rc_read_gate,
    input  logic [19:0]  rc_cylinder,
    input  logic [3:0]   rc_head,
    input  logic [14:0]  rc_segment,
    input  logic         cmd_stop,
    input  logic         cmd_flush,
    input  logic         cmd_load,
    input  logic [3:0]   eq_step,
    input  logic         eq_adapt,
    input  logic [10:0]  slicer_target,
    input  logic [319:0] weight_init,
    input  logic         adapt_hold,
    output logic         out_valid,
    output logic         out_stop,
    output logic         out_flush,
    output logic         marker_busy,
    output logic [11:0]  out_z0,
    output logic [11:0]  out_z1,
    output logic [19:0]  out_cylinder,
    output logic [3:0]   out_head,
    output logic [14:0]  out_segment,
    output logic [319:0] weights
);

    // A pair taken at edge t is filtered with the weights after edge t, and its
    // update lands at edge t + 7. The registers of stage s load at edge t + s.

    localparam int HISTORY = TAPS + 9;
    localparam int WINDOW = TAPS + 1;
    localparam int LANE_ROWS = 2 * TAPS + 1;

    // Every product carries a bias of 85 * 2^12 (see the multiplier); this row removes
    // the lane total modulo 2^24.
    localparam logic [23:0] LANE_BIAS = 24'(16777216 - TAPS * 348160);

    logic [6:0]  valid;
    logic [4:0]  stop;
    logic [4:0]  flush;
    logic [5:1]  stage_clk;
    logic [7:0]  sample0;
    logic [7:0]  sample1;
    logic [38:0] tag0;
    logic [38:0] tag1;
    logic [38:0] tag2;
    logic [38:0] tag3;
    logic [38:0] tag4;
    logic [7:0]  history [HISTORY];
    logic [19:0] weight [TAPS];
    logic [TAPS-1:0][11:0] operand;
    logic [19:0] product_sum_next [2][TAPS];
    logic [19:0] product_carry_next [2][TAPS];
    logic [19:0] product_sum [2][TAPS];
    logic [19:0] product_carry [2][TAPS];
    logic [23:0] tree_next [2][3];
    logic [23:0] tree [2][3];
    logic [11:0] z_next [2];
    logic [11:0] z [2];
    logic [1:0]  slice_positive;
    logic [1:0]  slice_negative;
    logic [2:0]  pending_count;
    logic [4:0]  pending_select;
    logic [3:0][1:0] error_positive;
    logic [3:0][1:0] error_negative;
    logic [3:0][4:0] window_select;
    logic [7:0]  window [WINDOW];
    logic        weight_update;

    // Input register, t
    always_ff @(posedge clk) begin
        sample0 <= rc_sample0;
        sample1 <= rc_sample1;
        tag0 <= {rc_cylinder, rc_head, rc_segment};
    end

    // Move valid and marker bits every cycle
    always_ff @(posedge clk) begin
        if (rst) begin
            valid <= '0;
            stop <= '0;
            flush <= '0;
        end else begin
            valid <= {valid[5:0], rc_read_gate};
            stop <= {stop[3:0], cmd_stop};
            flush <= {flush[3:0], cmd_flush};
        end
    end

    // Gate each stage on its incoming valid bit
    for (genvar stage = 1; stage <= 5; stage++) begin : g_stage_gate
        mds_clock_gate u_gate (
            .clk        (clk),
            .enable     (valid[stage - 1] | gate_rst),
            .test_enable(scan_en),
            .gated_clk  (stage_clk[stage])
        );
    end

    // Shift the pair into the history, newest sample at index 0, t + 1
    always_ff @(posedge stage_clk[1]) begin
        if (rst) begin
            for (int index = 0; index < HISTORY; index++) begin
                history[index] <= '0;
            end
        end else begin
            history[0] <= sample1;
            history[1] <= sample0;
            for (int index = 2; index < HISTORY; index++) begin
                history[index] <= history[index - 2];
            end
        end
    end

    // Capture the multiplier operands wm = w >> 8 as they stand after edge t, t + 1
    always_ff @(posedge stage_clk[1]) begin
        for (int tap = 0; tap < TAPS; tap++) begin
            operand[tap] <= weight[tap][19:8];
        end
        tag1 <= tag0;
    end

    // Multiply; lane 0 takes x(2m - k) and lane 1 takes x(2m + 1 - k)
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane_multiply
        for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
            mds_eq_multiplier u_multiplier (
                .sample       (history[tap + 1 - lane]),
                .weight       (operand[tap]),
                .product_sum  (product_sum_next[lane][tap]),
                .product_carry(product_carry_next[lane][tap])
            );
        end
    end

    // Booth products as sum and carry rows, t + 2
    always_ff @(posedge stage_clk[2]) begin
        for (int lane = 0; lane < 2; lane++) begin
            for (int tap = 0; tap < TAPS; tap++) begin
                product_sum[lane][tap] <= product_sum_next[lane][tap];
                product_carry[lane][tap] <= product_carry_next[lane][tap];
            end
        end
        tag2 <= tag1;
    end

    // Add the products of each lane over the taps
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane_tree
        logic [23:0] rows [LANE_ROWS];
        logic [23:0] tree_rows [3];

        for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
            assign rows[2 * tap] = {4'd0, product_sum[lane][tap]};
            assign rows[2 * tap + 1] = {4'd0, product_carry[lane][tap]};
        end
        assign rows[2 * TAPS] = LANE_BIAS;

        mds_eq_csa_tree #(
            .ROWS (LANE_ROWS),
            .KEEP (3),
            .WIDTH(24)
        ) u_tree (
            .rows_in (rows),
            .rows_out(tree_rows)
        );

        for (genvar row = 0; row < 3; row++) begin : g_row
            assign tree_next[lane][row] = tree_rows[row];
        end
    end

    // Three rows per lane, t + 3
    always_ff @(posedge stage_clk[3]) begin
        for (int lane = 0; lane < 2; lane++) begin
            for (int row = 0; row < 3; row++) begin
                tree[lane][row] <= tree_next[lane][row];
            end
        end
        tag3 <= tag2;
    end

    // Finish y and saturate y >> 10 to z
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane_output
        logic [23:0] tree_rows [3];
        logic [23:0] pair [2];
        logic [13:0] y_shifted;

        for (genvar row = 0; row < 3; row++) begin : g_row
            assign tree_rows[row] = tree[lane][row];
        end

        mds_eq_csa_tree #(
            .ROWS (3),
            .KEEP (2),
            .WIDTH(24)
        ) u_tree (
            .rows_in (tree_rows),
            .rows_out(pair)
        );

        mds_eq_adder #(
            .WIDTH(24),
            .DROP (10)
        ) u_adder (
            .a       (pair[0]),
            .b       (pair[1]),
            .carry_in(1'b0),
            .sum     (y_shifted)
        );

        always_comb begin
            if (y_shifted[13:11] == 3'b000 || y_shifted[13:11] == 3'b111) begin
                z_next[lane] = y_shifted[11:0];
            end else begin
                z_next[lane] = {y_shifted[13], {11{!y_shifted[13]}}};
            end
        end
    end

    // Register z rather than y, so the tracker loops start from a register at t + 4
    always_ff @(posedge stage_clk[4]) begin
        for (int lane = 0; lane < 2; lane++) begin
            z[lane] <= z_next[lane];
        end
        tag4 <= tag3;
    end

    assign out_valid = valid[4];
    assign out_stop = stop[4];
    assign out_flush = flush[4];
    assign marker_busy = |{stop, flush};
    assign out_z0 = z[0];
    assign out_z1 = z[1];
    assign {out_cylinder, out_head, out_segment} = tag4;

    // Slice both lanes
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane_slicer
        mds_eq_slicer u_slicer (
            .sample        (z[lane]),
            .target        (slicer_target),
            .error_positive(slice_positive[lane]),
            .error_negative(slice_negative[lane])
        );
    end

    // The history keeps shifting while a pair waits for its update terms, two samples
    // for every later pair taken at t + 1 to t + 4. Count those pairs now, while they
    // sit in stages 0 to 3, to find the window of the pair at t + 5.
    assign pending_count = 3'(valid[0]) + 3'(valid[1]) + 3'(valid[2]) + 3'(valid[3]);
    assign pending_select = 5'd1 << pending_count;

    // Keep four copies of the error signs and the history offset to split their
    // fanout over the update cells; the keep attribute stops synthesis merging them.
    // They load at t + 5.
    (* keep *)
    always_ff @(posedge stage_clk[5]) begin
        for (int copy = 0; copy < 4; copy++) begin
            error_positive[copy] <= slice_positive;
            error_negative[copy] <= slice_negative;
            window_select[copy] <= pending_select;
        end
    end

    // Pick the window of the pair at the update stage out of the history
    for (genvar index = 0; index < WINDOW; index++) begin : g_window
        localparam int COPY = ((index < TAPS) ? index : TAPS - 1) * 4 / TAPS;

        always_comb begin
            window[index] = '0;
            for (int offset = 0; offset < 5; offset++) begin
                window[index] = window[index] | ({8{window_select[COPY][offset]}} & history[2 * offset + index]);
            end
        end
    end

    // Update each weight; the terms load at t + 6 and the weights at t + 7
    assign weight_update = valid[6] & eq_adapt & !adapt_hold;

    for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap_update
        localparam int COPY = tap * 4 / TAPS;

        mds_eq_update_cell u_update (
            .clk           (clk),
            .rst           (rst),
            .gate_rst      (gate_rst),
            .scan_en       (scan_en),
            .term_load     (valid[5]),
            .weight_load   (cmd_load),
            .weight_update (weight_update),
            .sample_early  (window[tap + 1]),
            .sample_late   (window[tap]),
            .error_positive(error_positive[COPY]),
            .error_negative(error_negative[COPY]),
            .step          (eq_step),
            .weight_init   (weight_init[20 * tap +: 20]),
            .weight        (weight[tap])
        );
    end

    // Show the live weights, unused slots read zero
    for (genvar slot = 0; slot < 16; slot++) begin : g_slot
        if (slot < TAPS) begin : g_used
            assign weights[20 * slot +: 20] = weight[slot];
        end else begin : g_unused
            assign weights[20 * slot +: 20] = '0;
        end
    end

endmodule
