// Slicer and error sign

module mds_eq_slicer (
    input  logic [11:0] sample,
    input  logic [10:0] target,
    output logic        error_positive,
    output logic        error_negative
);

    logic signed [12:0] level;
    logic signed [12:0] target_level;
    logic signed [12:0] half_level;
    logic               above;
    logic               below;

    assign level = {sample[11], sample};
    assign target_level = {2'b00, target};
    assign half_level = {3'b000, target[10:1]};

    // Decide the symbol
    assign above = level > half_level;
    assign below = level < -half_level;

    // Take the sign of the symbol level minus the sample
    always_comb begin
        if (above) begin
            error_positive = level < target_level;
            error_negative = level > target_level;
        end else if (below) begin
            error_positive = level < -target_level;
            error_negative = level > -target_level;
        end else begin
            error_positive = level < 13'sd0;
            error_negative = level > 13'sd0;
        end
    end

endmodule
