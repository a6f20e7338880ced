// Tap weight update cell

module mds_eq_update_cell (
    input  logic        clk,
    input  logic        rst,
    input  logic        gate_rst,
    input  logic        scan_en,
    input  logic        term_load,
    input  logic        weight_load,
    input  logic        weight_update,
    input  logic [7:0]  sample_early,
    input  logic [7:0]  sample_late,
    input  logic [1:0]  error_positive,
    input  logic [1:0]  error_negative,
    input  logic [3:0]  step,
    input  logic [19:0] weight_init,
    output logic [19:0] weight
);

    logic [8:0]  term_early;
    logic [8:0]  term_late;
    logic [9:0]  term_sum;
    logic [14:0] extended;
    logic [14:0] step_mask;
    logic [14:0] half_mask;
    logic [9:0]  floor_next;
    logic        round_next;
    logic        term_clk;
    logic [9:0]  term_floor;
    logic        term_round;
    logic [20:0] weight_sum;
    logic [19:0] weight_next;
    logic        weight_clk;

    // Multiply each sample by its error sign; a negated term takes its +1 in the sum
    assign term_early = ({9{error_positive[0] | error_negative[0]}} & {sample_early[7], sample_early}) ^ {9{error_negative[0]}};
    assign term_late = ({9{error_positive[1] | error_negative[1]}} & {sample_late[7], sample_late}) ^ {9{error_negative[1]}};
    assign term_sum = {term_early[8], term_early} + {term_late[8], term_late} + 10'(error_negative[0]) + 10'(error_negative[1]);

    // Divide by 2^step as a floor and a rounding bit. Halves round away from zero, so
    // the bit is set when the first bit below the point is set, unless the term is
    // negative and exactly half.
    assign extended = {{5{term_sum[9]}}, term_sum};
    assign step_mask = ~(15'h7FFF << step);
    assign half_mask = step_mask & ~(step_mask >> 1);
    assign floor_next = $signed(term_sum) >>> step;
    assign round_next = (|(extended & half_mask)) & ((|(extended & (step_mask >> 1))) | !term_sum[9]);

    // Register the update term, t + 6
    mds_clock_gate u_term_gate (
        .clk        (clk),
        .enable     (term_load | gate_rst),
        .test_enable(scan_en),
        .gated_clk  (term_clk)
    );

    always_ff @(posedge term_clk) begin
        term_floor <= floor_next;
        term_round <= round_next;
    end

    // Add the term with its rounding bit as carry in
    mds_eq_adder #(
        .WIDTH(21)
    ) u_adder (
        .a       ({weight[19], weight}),
        .b       ({{11{term_floor[9]}}, term_floor}),
        .carry_in(term_round),
        .sum     (weight_sum)
    );

    // Saturate to the 20-bit range
    always_comb begin
        if (weight_sum[20] != weight_sum[19]) begin
            weight_next = {weight_sum[20], {19{!weight_sum[20]}}};
        end else begin
            weight_next = weight_sum[19:0];
        end
    end

    // Accumulate, or load the initial weight
    mds_clock_gate u_weight_gate (
        .clk        (clk),
        .enable     (weight_update | weight_load | gate_rst),
        .test_enable(scan_en),
        .gated_clk  (weight_clk)
    );

    always_ff @(posedge weight_clk) begin
        if (rst || weight_load) begin
            weight <= weight_init;
        end else begin
            weight <= weight_next;
        end
    end

endmodule
