// SRAM wrapper, fakeram_256x64

module mds_sram_256x64 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0] address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    // Clock gate, open only in the cycles of an access
    // The macro's model charges an energy on every clock edge, whatever
    // ce_in is, so the gate passes an edge only where ce_in is high. The
    // macro does nothing on an edge without ce_in, and its read data is
    // read only in the cycle after a read, so the ports see no change.
    // Scan shift opens the gate, as it opens every other clock gate.
    logic gated_clk;

    mds_clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (enable),
        .test_enable(scan_en),
        .gated_clk  (gated_clk)
    );

    fakeram_256x64 u_sram (
        .clk    (gated_clk),
        .ce_in  (enable),
        .we_in  (write),
        .addr_in(address),
        .wd_in  (write_data),
        .rd_out (read_data)
    );

endmodule
