// Sector bus stages

module mds_bus (
    input  logic         fmt_clk,
    input  logic         fmt_rst,
    input  logic         scan_en,
    input  logic [255:0] fmt_in_data,
    input  logic [31:0]  fmt_in_parity,
    input  logic         fmt_in_valid,
    output logic [255:0] fmt_out_data,
    output logic [31:0]  fmt_out_parity,
    output logic         fmt_out_valid
);

    // Eight lanes of four data bytes and their four parity bits, each with its own clock gates
    localparam int LANES = 8;

    logic valid1;
    logic valid2;
    logic load2;

    // Move the valid bits, the only registers that the formatter reset clears
    always_ff @(posedge fmt_clk) begin
        if (fmt_rst) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
        end else begin
            valid1 <= fmt_in_valid;
            valid2 <= valid1;
        end
    end

    // Block the second stage during a reset, so that the outputs keep the last valid word
    assign load2 = valid1 & !fmt_rst;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        logic        stage1_clk;
        logic        stage2_clk;
        logic [31:0] data1;
        logic [3:0]  parity1;
        logic [31:0] data2;
        logic [3:0]  parity2;

        // Load stage 1 on an incoming valid word
        mds_clock_gate u_stage1_gate (
            .clk        (fmt_clk),
            .enable     (fmt_in_valid),
            .test_enable(scan_en),
            .gated_clk  (stage1_clk)
        );

        always_ff @(posedge stage1_clk) begin
            data1   <= fmt_in_data[32*lane +: 32];
            parity1 <= fmt_in_parity[4*lane +: 4];
        end

        // Load stage 2 from a valid stage 1
        mds_clock_gate u_stage2_gate (
            .clk        (fmt_clk),
            .enable     (load2),
            .test_enable(scan_en),
            .gated_clk  (stage2_clk)
        );

        always_ff @(posedge stage2_clk) begin
            data2   <= data1;
            parity2 <= parity1;
        end

        assign fmt_out_data[32*lane +: 32] = data2;
        assign fmt_out_parity[4*lane +: 4] = parity2;
    end

    assign fmt_out_valid = valid2;

endmodule
