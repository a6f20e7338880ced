// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int PORTS = 16;
    localparam int MAX_CYCLES = 4096;

    logic             core_clk = 1'b0;
    logic             ctrl_clk = 1'b0;
    logic             fmt_clk = 1'b0;
    logic [PORTS-1:0] scan_in = '0;
    wire  [PORTS-1:0] scan_out;

    int               chains = 0;
    int               input_port [PORTS];
    int               output_port [PORTS];
    int               domain [PORTS];
    int               cycles [PORTS];
    logic [63:0]      pattern;
    int               pattern_bits;
    logic             plan_read = 1'b0;
    logic [PORTS-1:0] chain_done = '0;

    // Run the three clocks at 10 ns, 2 ns apart
    // A flop clocked later than the flop before it in its chain then takes
    // that flop's new value in the same cycle, which shortens the chain.
    initial begin
        forever #5 core_clk = ~core_clk;
    end
    initial begin
        #2;
        forever #5 ctrl_clk = ~ctrl_clk;
    end
    initial begin
        #4;
        forever #5 fmt_clk = ~fmt_clk;
    end

    makatite_mds dut (
        .core_clk      (core_clk),
        .ctrl_clk      (ctrl_clk),
        .fmt_clk       (fmt_clk),
        .core_rst_n    (1'b1),
        .ctrl_rst_n    (1'b1),
        .fmt_rst_n     (1'b1),
        .rc_sample0    (8'd0),
        .rc_sample1    (8'd0),
        .rc_read_gate  (1'b0),
        .rc_cylinder   (20'd0),
        .rc_head       (4'd0),
        .rc_segment    (15'd0),
        .fmt_in_data   (256'd0),
        .fmt_in_parity (32'd0),
        .fmt_in_valid  (1'b0),
        .fmt_out_data  (),
        .fmt_out_parity(),
        .fmt_out_valid (),
        .rec_data      (),
        .rec_last      (),
        .rec_valid     (),
        .rec_ready     (1'b0),
        .s_axi_awaddr  (12'd0),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (),
        .s_axi_bresp   (),
        .s_axi_bvalid  (),
        .s_axi_bready  (1'b0),
        .s_axi_araddr  (12'd0),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (),
        .s_axi_rdata   (),
        .s_axi_rresp   (),
        .s_axi_rvalid  (),
        .s_axi_rready  (1'b0),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Read the chain plan and the pattern
    initial begin
        string plan_file;
        int    file;
        int    fields;

        if (!$value$plusargs("plan=%s", plan_file) || !$value$plusargs("pattern=%b", pattern)
                || !$value$plusargs("pattern_bits=%d", pattern_bits)) begin
            $display("ERROR plusargs plan, pattern and pattern_bits are needed");
            $finish;
        end
        file = $fopen(plan_file, "r");
        if (file == 0) begin
            $display("ERROR cannot open %s", plan_file);
            $finish;
        end
        while (chains < PORTS) begin
            fields = $fscanf(file, "%d %d %d %d\n", input_port[chains], output_port[chains], domain[chains],
                             cycles[chains]);
            if (fields != 4) begin
                break;
            end
            if (cycles[chains] > MAX_CYCLES) begin
                $display("ERROR chain on scan_out[%0d] needs %0d cycles, more than %0d", output_port[chains],
                         cycles[chains], MAX_CYCLES);
                $finish;
            end
            chains++;
        end
        $fclose(file);
        for (int row = chains; row < PORTS; row++) begin
            chain_done[row] = 1'b1;
        end
        $display("PLAN %0d chains", chains);
        plan_read = 1'b1;
    end

    // Shift every chain on its own clock and record scan_out
    // The input changes and the output is sampled at the falling edge, half a
    // cycle away from the shifting edge.
    for (genvar row = 0; row < PORTS; row++) begin : g_chain
        logic shift_clock;
        logic trace [1:MAX_CYCLES];

        assign shift_clock = domain[row] == 0 ? core_clk : domain[row] == 1 ? ctrl_clk : fmt_clk;

        initial begin
            wait (plan_read);
            if (row < chains) begin
                scan_in[input_port[row]] = pattern[0];
                for (int cycle = 1; cycle <= cycles[row]; cycle++) begin
                    @(posedge shift_clock);
                    @(negedge shift_clock);
                    trace[cycle] = scan_out[output_port[row]];
                    scan_in[input_port[row]] = cycle < pattern_bits ? pattern[cycle] : 1'b0;
                end
                $write("TRACE %0d ", output_port[row]);
                for (int cycle = 1; cycle <= cycles[row]; cycle++) begin
                    $write("%b", trace[cycle]);
                end
                $write("\n");
                chain_done[row] = 1'b1;
            end
        end
    end

    // Stop when every chain has shifted
    initial begin
        wait (plan_read);
        wait (&chain_done);
        $display("DONE at %0d ns", $time);
        $finish;
    end

endmodule
