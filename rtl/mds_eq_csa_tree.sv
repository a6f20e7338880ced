// Carry-save adder tree

module mds_eq_csa_tree #(
    parameter int ROWS  = 5,
    parameter int KEEP  = 2,
    parameter int WIDTH = 20
) (
    input  logic [WIDTH-1:0] rows_in  [ROWS],
    output logic [WIDTH-1:0] rows_out [KEEP]
);

    localparam int GROUPS = ROWS / 3;
    localparam int REST = ROWS % 3;
    localparam int NEXT_ROWS = 2 * GROUPS + REST;

    // Sums are taken modulo 2^WIDTH, so each carry out of the top bit is dropped
    generate
        if (ROWS <= KEEP) begin : g_done
            for (genvar row = 0; row < KEEP; row++) begin : g_row
                if (row < ROWS) begin : g_pass
                    assign rows_out[row] = rows_in[row];
                end else begin : g_zero
                    assign rows_out[row] = '0;
                end
            end
        end else begin : g_level
            logic [WIDTH-1:0] next_rows [NEXT_ROWS];

            // Compress each group of three rows to a sum and a carry row
            for (genvar group = 0; group < GROUPS; group++) begin : g_group
                logic [WIDTH-1:0] a;
                logic [WIDTH-1:0] b;
                logic [WIDTH-1:0] c;

                assign a = rows_in[3 * group];
                assign b = rows_in[3 * group + 1];
                assign c = rows_in[3 * group + 2];
                assign next_rows[2 * group] = a ^ b ^ c;
                assign next_rows[2 * group + 1] = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
            end

            // Pass the rows left over
            for (genvar row = 0; row < REST; row++) begin : g_rest
                assign next_rows[2 * GROUPS + row] = rows_in[3 * GROUPS + row];
            end

            // Reduce the next level
            mds_eq_csa_tree #(
                .ROWS (NEXT_ROWS),
                .KEEP (KEEP),
                .WIDTH(WIDTH)
            ) u_next (
                .rows_in (next_rows),
                .rows_out(rows_out)
            );
        end
    endgenerate

endmodule
