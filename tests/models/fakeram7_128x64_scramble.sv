// Simulation model of fakeram7_128x64, read data spoiled after its cycle

module fakeram7_128x64 (
    input  logic        clk,
    input  logic        ce_in,
    input  logic        we_in,
    input  logic [6:0]  addr_in,
    input  logic [63:0] wd_in,
    output logic [63:0] rd_out
);

    logic [63:0] memory [0:127];
    real             period_ns = 1.25;
    bit              unknown = 1'b0;
    int unsigned     edges = 0;
    longint unsigned noise = 64'h9e3779b97f4a7c15;

    // Take the core clock period and the variant
    // The noise is seeded from the instance path and not from $urandom, so
    // that the testbench's own random sequence stays that of sign-off's runs.
    initial begin
        string path;
        void'($value$plusargs("period_ns=%f", period_ns));
        unknown = $test$plusargs("sram_scramble_unknown");
        path = $sformatf("%m");
        for (int index = 0; index < path.len(); index++) begin
            noise = (noise ^ longint'(path[index])) * 64'h100000001b3;
        end
    end

    // Spoil the word unless a later edge has loaded a new one
    // The clock is gated, so no edge marks the end of the cycle in which a
    // unit may take the word. The model waits one and a half core clock
    // periods instead, half a period clear of the taking edge and of the next.
    task automatic spoil(int unsigned loaded);
        logic [63:0] word;
        #(1.5 * period_ns);
        if (edges == loaded) begin
            for (int bit_index = 0; bit_index < 64; bit_index += 32) begin
                noise ^= noise << 13;
                noise ^= noise >> 7;
                noise ^= noise << 17;
                word[bit_index +: 32] = noise[63:32];
            end
            rd_out <= unknown ? 'x : word;
        end
    endtask

    // Write replaces the word, and a read returns the word before the write
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
            rd_out <= memory[addr_in];
        end else begin
            rd_out <= 'x;
        end
        edges++;
        fork
            spoil(edges);
        join_none
    end

endmodule
