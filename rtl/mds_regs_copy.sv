// Core copy of a setting

module mds_regs_copy #(
    parameter int WIDTH = 32
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,
    input  logic             load,
    input  logic [WIDTH-1:0] setting,
    output logic [WIDTH-1:0] copy
);

    logic gated_clk;

    // Load on the write strobe and on every cycle of the core reset
    // rst is the clock gates' copy of the core reset.
    mds_clock_gate u_gate (
        .clk        (clk),
        .enable     (load | rst),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
        copy <= setting;
    end

endmodule
