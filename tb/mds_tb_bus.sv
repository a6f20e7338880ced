// Sector bus driver and checker

`timescale 1ns/1ps

module mds_tb_bus (
    input  logic         fmt_clk,
    input  logic         fmt_rst_n,
    input  int           valid_percent,
    output logic [255:0] fmt_in_data,
    output logic [31:0]  fmt_in_parity,
    output logic         fmt_in_valid,
    input  logic [255:0] fmt_out_data,
    input  logic [31:0]  fmt_out_parity,
    input  logic         fmt_out_valid,
    output int unsigned  words_checked,
    output logic         failed
);

    // Pin value at each of the last five edges, [0] the latest
    // Starts high, so that checking waits for a low pin to pass the synchronizer
    logic [4:0] pin_history = 5'b11111;

    // Input taken at the edge before the latest one
    logic         previous_valid = 1'b0;
    logic [255:0] previous_data = '0;
    logic [31:0]  previous_parity = '0;

    // Reset delay of two or three cycles, each tracked separately
    bit delay2_matches = 1'b1;
    bit delay3_matches = 1'b1;

    bit           checking = 1'b0;
    int           quiet_edges = 0;
    logic [255:0] last_data;
    logic [31:0]  last_parity;

    always @(posedge fmt_clk) begin
        pin_history <= {pin_history[3:0], fmt_rst_n};
    end

    // Stop the run on a mismatch
    function automatic void fail(string message);
        if (!failed) begin
            failed = 1'b1;
            $display("%0t ns: FAIL sector bus: %s", $realtime, message);
            $display("BENCH FAIL");
        end
        $finish;
    endfunction

    // Expected output valid after the latest edge for a reset delay
    function automatic bit expected_valid(int delay);
        bit reset_latest;
        bit reset_before;
        reset_latest = !pin_history[delay];
        reset_before = !pin_history[delay + 1];
        return previous_valid && !reset_before && !reset_latest;
    endfunction

    // Check the outputs after each edge, then drive the next word
    always @(negedge fmt_clk) begin : drive_and_check
        bit around_reset;
        bit force_valid;
        bit valid;

        around_reset = pin_history != 5'b11111;
        if (!fmt_rst_n || around_reset) begin
            quiet_edges = 0;
        end else if (quiet_edges < 8) begin
            quiet_edges++;
        end

        // Start once a reset has cleared both valid bits
        if (!checking && !pin_history[2] && !pin_history[3]) begin
            checking = 1'b1;
            last_data = fmt_out_data;
            last_parity = fmt_out_parity;
        end

        if (checking) begin
            // Compare valid with both reset delays
            if (fmt_out_valid !== expected_valid(2)) begin
                delay2_matches = 1'b0;
            end
            if (fmt_out_valid !== expected_valid(3)) begin
                delay3_matches = 1'b0;
            end
            if (!delay2_matches && !delay3_matches) begin
                fail($sformatf("fmt_out_valid is %b, expected %b (the input valid two cycles earlier, cleared by reset)",
                               fmt_out_valid, previous_valid));
            end

            // Compare data when valid, and the hold when idle
            if (fmt_out_valid === 1'b1) begin
                if (fmt_out_data !== previous_data || fmt_out_parity !== previous_parity) begin
                    fail("fmt_out_data or fmt_out_parity is not the input of two cycles earlier");
                end
                words_checked++;
            end else if (quiet_edges >= 6) begin
                if (fmt_out_data !== last_data || fmt_out_parity !== last_parity) begin
                    fail("fmt_out_data or fmt_out_parity changed while fmt_out_valid is low");
                end
            end
            last_data = fmt_out_data;
            last_parity = fmt_out_parity;
        end

        // Keep the word that the edge just passed took
        previous_valid = fmt_in_valid;
        previous_data = fmt_in_data;
        previous_parity = fmt_in_parity;

        // Keep valid high around a reset so that the first cycle after it carries a word
        force_valid = !fmt_rst_n || !pin_history[0] || !pin_history[1] || !pin_history[2] || !pin_history[3];
        valid = force_valid || (valid_percent > 0 && $urandom_range(99) < valid_percent);
        fmt_in_valid = valid;
        if (valid || $urandom_range(3) == 0) begin
            for (int word = 0; word < 8; word++) begin
                fmt_in_data[32 * word +: 32] = $urandom;
            end
            fmt_in_parity = $urandom;
        end
    end

    initial begin
        failed = 1'b0;
        words_checked = 0;
        fmt_in_valid = 1'b0;
        fmt_in_data = '0;
        fmt_in_parity = '0;
    end

endmodule
