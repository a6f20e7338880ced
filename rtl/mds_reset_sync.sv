// Reset synchronizer

module mds_reset_sync (
    input  logic clk,
    input  logic reset_n,
    output logic reset
);

    logic stage1_n;
    logic stage2_n;

    // Assertion and release both pass two registers, so the clock must run
    always_ff @(posedge clk) begin
        stage1_n <= reset_n;
        stage2_n <= stage1_n;
    end

    assign reset = !stage2_n;

endmodule
