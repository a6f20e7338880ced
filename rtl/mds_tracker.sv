// Baseline and envelope tracker

module mds_tracker (
    input  logic        clk,
    input  logic        rst,
    input  logic        gate_rst,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic        in_stop,
    input  logic        in_flush,
    input  logic [11:0] in_z0,
    input  logic [11:0] in_z1,
    input  logic [19:0] in_cylinder,
    input  logic [3:0]  in_head,
    input  logic [14:0] in_segment,
    input  logic [3:0]  baseline_shift,
    input  logic [3:0]  envelope_shift,
    input  logic [10:0] adapt_floor,
    output logic        out_valid,
    output logic        out_stop,
    output logic        out_flush,
    output logic        marker_busy,
    output logic [11:0] out_baseline,
    output logic [10:0] out_envelope,
    output logic [19:0] out_cylinder,
    output logic [3:0]  out_head,
    output logic [14:0] out_segment,
    output logic        adapt_hold
);

    // Edges count from the pair's capture at t; the equalizer presents it after t + 4.

    logic        valid1;
    logic        stop1;
    logic        flush1;
    logic        baseline_clk;
    logic        envelope_clk;
    logic [19:0] baseline;
    logic [10:0] peak;
    logic [38:0] tag1;
    logic [18:0] envelope;
    logic [12:0] z_sum;
    logic [19:0] target;
    logic [19:0] baseline_mask;
    logic [19:0] target_floor;
    logic [19:0] baseline_floor;
    logic        baseline_borrow;
    logic [19:0] baseline_rest;
    logic [19:0] baseline_next;
    logic [11:0] level;
    logic [11:0] forward0;
    logic [11:0] forward1;
    logic [11:0] backward0;
    logic [11:0] backward1;
    logic        below0;
    logic        below1;
    logic [11:0] magnitude0;
    logic [11:0] magnitude1;
    logic        order_negative;
    logic [13:0] spread_rows [3];
    logic [13:0] spread_pair [2];
    logic        spread_negative;
    logic [11:0] larger;
    logic [18:0] goal;
    logic [18:0] envelope_mask;
    logic [18:0] goal_floor;
    logic [18:0] envelope_floor;
    logic        envelope_borrow;
    logic [18:0] envelope_rows [3];
    logic [18:0] envelope_pair [2];
    logic [18:0] envelope_next;

    // Move valid and marker bits every cycle, t + 5 and t + 6
    always_ff @(posedge clk) begin
        if (rst) begin
            valid1 <= 1'b0;
            stop1 <= 1'b0;
            flush1 <= 1'b0;
            out_valid <= 1'b0;
            out_stop <= 1'b0;
            out_flush <= 1'b0;
        end else begin
            valid1 <= in_valid;
            stop1 <= in_stop;
            flush1 <= in_flush;
            out_valid <= valid1;
            out_stop <= stop1;
            out_flush <= flush1;
        end
    end

    assign marker_busy = stop1 | flush1 | out_stop | out_flush;

    // Gate each stage on its incoming valid bit
    mds_clock_gate u_baseline_gate (
        .clk        (clk),
        .enable     (in_valid | gate_rst),
        .test_enable(scan_en),
        .gated_clk  (baseline_clk)
    );

    mds_clock_gate u_envelope_gate (
        .clk        (clk),
        .enable     (valid1 | gate_rst),
        .test_enable(scan_en),
        .gated_clk  (envelope_clk)
    );

    // Both estimators close in one cycle. To keep the subtraction out of the loop,
    // each computes X + ((T - X) >>> k) as X - floor(X / 2^k) + floor(T / 2^k) - borrow,
    // where the borrow is set when the low k bits of T are below those of X.

    // Step the baseline B toward (z0 + z1) << 7
    mds_eq_adder #(
        .WIDTH(13)
    ) u_z_sum (
        .a       ({in_z0[11], in_z0}),
        .b       ({in_z1[11], in_z1}),
        .carry_in(1'b0),
        .sum     (z_sum)
    );

    assign target = {z_sum, 7'd0};
    assign baseline_mask = ~(20'hFFFFF << baseline_shift);
    assign target_floor = $signed(target) >>> baseline_shift;
    assign baseline_floor = $signed(baseline) >>> baseline_shift;

    mds_eq_compare #(
        .WIDTH(20)
    ) u_baseline_borrow (
        .a   (target & baseline_mask),
        .b   (baseline & baseline_mask),
        .less(baseline_borrow)
    );

    // Form B - floor(B / 2^k) - 1 while z0 + z1 is still being added
    mds_eq_adder #(
        .WIDTH(20)
    ) u_baseline_rest (
        .a       (baseline),
        .b       (~baseline_floor),
        .carry_in(1'b0),
        .sum     (baseline_rest)
    );

    mds_eq_adder #(
        .WIDTH(20)
    ) u_baseline_sum (
        .a       (baseline_rest),
        .b       (target_floor),
        .carry_in(!baseline_borrow),
        .sum     (baseline_next)
    );

    // Measure g against the old baseline level b
    assign level = baseline[19:8];

    // Subtract both ways
    mds_eq_adder #(
        .WIDTH(12)
    ) u_forward0 (
        .a       (in_z0),
        .b       (~level),
        .carry_in(1'b1),
        .sum     (forward0)
    );

    mds_eq_adder #(
        .WIDTH(12)
    ) u_backward0 (
        .a       (level),
        .b       (~in_z0),
        .carry_in(1'b1),
        .sum     (backward0)
    );

    mds_eq_adder #(
        .WIDTH(12)
    ) u_forward1 (
        .a       (in_z1),
        .b       (~level),
        .carry_in(1'b1),
        .sum     (forward1)
    );

    mds_eq_adder #(
        .WIDTH(12)
    ) u_backward1 (
        .a       (level),
        .b       (~in_z1),
        .carry_in(1'b1),
        .sum     (backward1)
    );

    // Compare as signed values by flipping the sign bits
    mds_eq_compare #(
        .WIDTH(12)
    ) u_below0 (
        .a   ({!in_z0[11], in_z0[10:0]}),
        .b   ({!level[11], level[10:0]}),
        .less(below0)
    );

    mds_eq_compare #(
        .WIDTH(12)
    ) u_below1 (
        .a   ({!in_z1[11], in_z1[10:0]}),
        .b   ({!level[11], level[10:0]}),
        .less(below1)
    );

    // Keep the difference that is not negative
    assign magnitude0 = below0 ? backward0 : forward0;
    assign magnitude1 = below1 ? backward1 : forward1;

    // Pick the larger distance without comparing the distances: |z0 - b| >= |z1 - b|
    // exactly when z0 - z1 and z0 + z1 - 2b do not have opposite signs.
    mds_eq_compare #(
        .WIDTH(12)
    ) u_order (
        .a   ({!in_z0[11], in_z0[10:0]}),
        .b   ({!in_z1[11], in_z1[10:0]}),
        .less(order_negative)
    );

    assign spread_rows[0] = {{2{in_z0[11]}}, in_z0};
    assign spread_rows[1] = {{2{in_z1[11]}}, in_z1};
    assign spread_rows[2] = ~{level[11], level, 1'b0};

    mds_eq_csa_tree #(
        .ROWS (3),
        .KEEP (2),
        .WIDTH(14)
    ) u_spread_tree (
        .rows_in (spread_rows),
        .rows_out(spread_pair)
    );

    mds_eq_adder #(
        .WIDTH(14),
        .DROP (13)
    ) u_spread_sign (
        .a       (spread_pair[0]),
        .b       (spread_pair[1]),
        .carry_in(1'b1),
        .sum     (spread_negative)
    );

    assign larger = (order_negative == spread_negative) ? magnitude0 : magnitude1;

    // Baseline, t + 5
    always_ff @(posedge baseline_clk) begin
        if (rst) begin
            baseline <= '0;
        end else begin
            baseline <= baseline_next;
        end
    end

    // Limit g to 2047, t + 5
    always_ff @(posedge baseline_clk) begin
        peak <= larger[11] ? 11'd2047 : larger[10:0];
        tag1 <= {in_cylinder, in_head, in_segment};
    end

    // Step the envelope E toward g << 8
    assign goal = {peak, 8'd0};
    assign envelope_mask = ~(19'h7FFFF << envelope_shift);
    assign goal_floor = goal >> envelope_shift;
    assign envelope_floor = envelope >> envelope_shift;

    mds_eq_compare #(
        .WIDTH(19)
    ) u_envelope_borrow (
        .a   (goal & envelope_mask),
        .b   (envelope & envelope_mask),
        .less(envelope_borrow)
    );

    assign envelope_rows[0] = envelope;
    assign envelope_rows[1] = ~envelope_floor;
    assign envelope_rows[2] = goal_floor;

    mds_eq_csa_tree #(
        .ROWS (3),
        .KEEP (2),
        .WIDTH(19)
    ) u_envelope_tree (
        .rows_in (envelope_rows),
        .rows_out(envelope_pair)
    );

    mds_eq_adder #(
        .WIDTH(19)
    ) u_envelope_sum (
        .a       (envelope_pair[0]),
        .b       (envelope_pair[1]),
        .carry_in(!envelope_borrow),
        .sum     (envelope_next)
    );

    // Envelope, t + 6
    always_ff @(posedge envelope_clk) begin
        if (rst) begin
            envelope <= '0;
        end else begin
            envelope <= envelope_next;
        end
    end

    // Output the levels after the pair with its side band, t + 6
    always_ff @(posedge envelope_clk) begin
        out_baseline <= baseline[19:8];
        {out_cylinder, out_head, out_segment} <= tag1;
    end

    assign out_envelope = envelope[18:8];

    // Compare the new envelope in the cycle before t + 7, where the equalizer
    // accumulates the same pair's update
    assign adapt_hold = envelope[18:8] < adapt_floor;

endmodule
