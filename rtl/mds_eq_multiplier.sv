// Booth multiplier, carry-save result

module mds_eq_multiplier (
    input  logic [7:0]  sample,
    input  logic [11:0] weight,
    output logic [19:0] product_sum,
    output logic [19:0] product_carry
);

    // The two rows add up to sample * weight + 85 * 2^12, which lies in 0 to 2^20 - 1.
    // Each partial product has its sign bit inverted and owes -2^12 at its own weight,
    // so no row needs sign extension and the lane sum removes the bias.

    logic [8:0]  recoded;
    logic [3:0]  negative;
    logic [19:0] rows [5];
    logic [19:0] reduced [2];

    assign recoded = {sample, 1'b0};

    // Select one partial product per radix-4 digit
    for (genvar digit = 0; digit < 4; digit++) begin : g_digit
        logic [2:0]  triplet;
        logic        one;
        logic        two;
        logic [12:0] magnitude;
        logic [12:0] partial;

        assign triplet = recoded[2 * digit +: 3];
        assign one = triplet[1] ^ triplet[0];
        assign two = (triplet[2] & !triplet[1] & !triplet[0]) | (!triplet[2] & triplet[1] & triplet[0]);
        assign negative[digit] = triplet[2];
        assign magnitude = ({13{one}} & {weight[11], weight}) | ({13{two}} & {weight, 1'b0});
        assign partial = magnitude ^ {13{negative[digit]}};
        assign rows[digit] = {7'd0, !partial[12], partial[11:0]} << (2 * digit);
    end

    // Add one for each negated partial product
    assign rows[4] = {13'd0, negative[3], 1'b0, negative[2], 1'b0, negative[1], 1'b0, negative[0]};

    // Reduce five rows to two
    mds_eq_csa_tree #(
        .ROWS (5),
        .KEEP (2),
        .WIDTH(20)
    ) u_tree (
        .rows_in (rows),
        .rows_out(reduced)
    );

    assign product_sum = reduced[0];
    assign product_carry = reduced[1];

endmodule
