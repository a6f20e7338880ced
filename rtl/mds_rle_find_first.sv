// Lowest set bit of a 128-bit word

module mds_rle_find_first (
    input  logic [127:0] vector,
    output logic         any,
    output logic         several,
    output logic [6:0]   index,
    output logic [127:0] lowest
);

    logic [15:0] group_lowest [8];
    logic [3:0]  group_index [8];
    logic [7:0]  group_any;
    logic [7:0]  group_several;
    logic [7:0]  group_chain;
    logic [7:0]  group_before;
    logic [7:0]  group_first;
    logic [2:0]  group_number;
    logic [3:0]  bit_index;

    // OR each bit with every bit below it, in four levels
    function automatic logic [15:0] prefix_or(input logic [15:0] bits);
        logic [15:0] result;
        result = bits;
        for (int level = 0; level < 4; level++) begin
            result = result | (result << (1 << level));
        end
        return result;
    endfunction

    // Encode a one-hot word
    function automatic logic [3:0] encode(input logic [15:0] one_hot);
        logic [3:0] result;
        result = 4'd0;
        for (int position = 0; position < 16; position++) begin
            result = result | (one_hot[position] ? 4'(position) : 4'd0);
        end
        return result;
    endfunction

    // Find the lowest bit inside each 16-bit group
    for (genvar group = 0; group < 8; group++) begin : gen_group
        logic [15:0] bits;
        logic [15:0] prefix;
        logic [15:0] below;

        assign bits = vector[16 * group +: 16];
        assign prefix = prefix_or(bits);
        assign below = {prefix[14:0], 1'b0};
        assign group_lowest[group] = bits & ~below;
        assign group_index[group] = encode(group_lowest[group]);
        assign group_any[group] = prefix[15];
        assign group_several[group] = |(bits & below);
        assign lowest[16 * group +: 16] = group_first[group] ? group_lowest[group] : 16'd0;
    end

    // Pick the lowest group that holds a bit
    assign group_chain = 8'(prefix_or({8'd0, group_any}));
    assign group_before = {group_chain[6:0], 1'b0};
    assign group_first = group_any & ~group_before;
    assign any = group_chain[7];
    assign several = (|group_several) || (|(group_any & group_before));

    always_comb begin
        group_number = 3'd0;
        bit_index = 4'd0;
        for (int group = 0; group < 8; group++) begin
            group_number = group_number | (group_first[group] ? 3'(group) : 3'd0);
            bit_index = bit_index | (group_first[group] ? group_index[group] : 4'd0);
        end
    end

    assign index = {group_number, bit_index};

endmodule
