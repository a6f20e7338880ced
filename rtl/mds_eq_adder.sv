// Parallel-prefix adder

module mds_eq_adder #(
    parameter int WIDTH = 20,
    parameter int DROP  = 0
) (
    input  logic [WIDTH-1:0]    a,
    input  logic [WIDTH-1:0]    b,
    input  logic                carry_in,
    output logic [WIDTH-1:DROP] sum
);

    // Kogge-Stone carry tree. Position i holds bit i - 1 and position 0 the carry in,
    // so generate_bits[LEVELS][i] is the carry into bit i.
    localparam int LEVELS = $clog2(WIDTH);

    logic [WIDTH-1:0]             half_sum;
    logic [LEVELS:0][WIDTH-1:0]   generate_bits;
    logic [LEVELS-1:0][WIDTH-1:0] propagate_bits;

    assign half_sum = a ^ b;
    assign generate_bits[0] = {a[WIDTH-2:0] & b[WIDTH-2:0], carry_in};
    assign propagate_bits[0] = {half_sum[WIDTH-2:0], 1'b0};

    // Combine spans of 2^level positions
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        for (genvar index = 0; index < WIDTH; index++) begin : g_index
            if (index >= (1 << level)) begin : g_combine
                assign generate_bits[level + 1][index] = generate_bits[level][index] | (propagate_bits[level][index] & generate_bits[level][index - (1 << level)]);
            end else begin : g_pass
                assign generate_bits[level + 1][index] = generate_bits[level][index];
            end

            if (level + 1 < LEVELS) begin : g_span
                if (index >= (1 << level)) begin : g_combine
                    assign propagate_bits[level + 1][index] = propagate_bits[level][index] & propagate_bits[level][index - (1 << level)];
                end else begin : g_pass
                    assign propagate_bits[level + 1][index] = propagate_bits[level][index];
                end
            end
        end
    end

    // Form only the sum bits from DROP up
    assign sum = half_sum[WIDTH-1:DROP] ^ generate_bits[LEVELS][WIDTH-1:DROP];

endmodule
