// Unsigned less-than comparator

module mds_eq_compare #(
    parameter int WIDTH = 20
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    output logic             less
);

    // a < b exactly when a + ~b + 1 carries out of the top bit. Position 0 holds
    // the carry in, and each level merges pairs of positions.
    localparam int POSITIONS = WIDTH + 1;
    localparam int LEVELS = $clog2(POSITIONS);

    logic [LEVELS:0][POSITIONS-1:0]   group_generate;
    logic [LEVELS-1:0][POSITIONS-1:0] group_propagate;

    assign group_generate[0] = {a & ~b, 1'b1};
    assign group_propagate[0] = {a ~^ b, 1'b0};

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int COUNT = (POSITIONS + (1 << level) - 1) >> level;

        for (genvar index = 0; index < POSITIONS; index++) begin : g_index
            if (2 * index + 1 < COUNT) begin : g_merge
                assign group_generate[level + 1][index] = group_generate[level][2 * index + 1] | (group_propagate[level][2 * index + 1] & group_generate[level][2 * index]);
            end else if (2 * index < COUNT) begin : g_pass
                assign group_generate[level + 1][index] = group_generate[level][2 * index];
            end else begin : g_unused
                assign group_generate[level + 1][index] = 1'b0;
            end

            if (level + 1 < LEVELS) begin : g_span
                if (2 * index + 1 < COUNT) begin : g_merge
                    assign group_propagate[level + 1][index] = group_propagate[level][2 * index + 1] & group_propagate[level][2 * index];
                end else if (2 * index < COUNT) begin : g_pass
                    assign group_propagate[level + 1][index] = group_propagate[level][2 * index];
                end else begin : g_unused
                    assign group_propagate[level + 1][index] = 1'b0;
                end
            end
        end
    end

    assign less = !group_generate[LEVELS][0];

endmodule
