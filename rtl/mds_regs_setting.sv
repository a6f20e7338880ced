// Setting register

module mds_regs_setting #(
    parameter logic [31:0] RESET_VALUE = 32'h0000_0000,
    parameter logic [31:0] FIELD_MASK  = 32'hFFFF_FFFF
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        write,
    input  logic [3:0]  byte_enable,
    input  logic [31:0] write_data,
    output logic [31:0] value,
    output logic        write_strobe
);

    logic        gated_clk;
    logic [31:0] stored;

    // Clock the register only on a write or a reset
    mds_clock_gate u_gate (
        .clk        (clk),
        .enable     (write | rst),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
    );

    // Write the enabled bytes
    always_ff @(posedge gated_clk) begin
        if (rst) begin
            stored <= RESET_VALUE;
        end else begin
            for (int b = 0; b < 4; b++) begin
                if (byte_enable[b]) begin
                    stored[8*b +: 8] <= write_data[8*b +: 8];
                end
            end
        end
    end

    // Keep only the field bits, so that unused bits read 0 and their registers are removed
    assign value = stored & FIELD_MASK;

    // Mark the write for one cycle
    always_ff @(posedge clk) begin
        write_strobe <= write & !rst;
    end

endmodule
