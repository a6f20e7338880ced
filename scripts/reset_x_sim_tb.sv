// Four-state reset testbench

`timescale 1ns/1ps

module reset_x_tb;

    localparam int RESET_CYCLES = 4;
    localparam int SETTLE_CYCLES = 2;
    localparam int IDLE_CYCLES = 400;

    logic         core_clk = 1'b0;
    logic         ctrl_clk = 1'b0;
    logic         fmt_clk = 1'b0;
    logic         core_rst_n = 1'b1;
    logic         ctrl_rst_n = 1'b1;
    logic         fmt_rst_n = 1'b1;

    logic [255:0] fmt_out_data;
    logic [31:0]  fmt_out_parity;
    logic         fmt_out_valid;
    logic [63:0]  rec_data;
    logic         rec_last;
    logic         rec_valid;
    logic         s_axi_awready;
    logic         s_axi_wready;
    logic [1:0]   s_axi_bresp;
    logic         s_axi_bvalid;
    logic         s_axi_arready;
    logic [31:0]  s_axi_rdata;
    logic [1:0]   s_axi_rresp;
    logic         s_axi_rvalid;
    logic [15:0]  scan_out;

    logic         core_checked = 1'b0;
    logic         ctrl_checked = 1'b0;
    logic         fmt_checked = 1'b0;
    logic [10:0]  unknown_seen = '0;
    logic [2:0]   phase_done = '0;

    // Run core_clk and ctrl_clk from one process
    // ctrl_clk rises with every second core_clk edge, in the same time step
    // and before any register sees either edge.
    initial begin
        forever begin
            #0.625;
            core_clk = ~core_clk;
            if (core_clk) begin
                ctrl_clk = ~ctrl_clk;
            end
        end
    end

    // Run fmt_clk apart from the other two
    initial begin
        #0.2;
        forever #0.8333 fmt_clk = ~fmt_clk;
    end

    makatite_mds dut (
        .core_clk      (core_clk),
        .ctrl_clk      (ctrl_clk),
        .fmt_clk       (fmt_clk),
        .core_rst_n    (core_rst_n),
        .ctrl_rst_n    (ctrl_rst_n),
        .fmt_rst_n     (fmt_rst_n),
        .rc_sample0    (8'd0),
        .rc_sample1    (8'd0),
        .rc_read_gate  (1'b0),
        .rc_cylinder   (20'd0),
        .rc_head       (4'd0),
        .rc_segment    (15'd0),
        .fmt_in_data   (256'd0),
        .fmt_in_parity (32'd0),
        .fmt_in_valid  (1'b0),
        .fmt_out_data  (fmt_out_data),
        .fmt_out_parity(fmt_out_parity),
        .fmt_out_valid (fmt_out_valid),
        .rec_data      (rec_data),
        .rec_last      (rec_last),
        .rec_valid     (rec_valid),
        .rec_ready     (1'b0),
        .s_axi_awaddr  (12'd0),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (1'b0),
        .s_axi_araddr  (12'd0),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b0),
        .scan_en       (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    // Reset every domain from the unknown start, then each domain alone
    // Each pin falls just after a falling edge and rises four rising edges
    // later, which is the minimum low time.
    initial begin
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        $display("PROGRESS %0.3f ns core_rst_n released", $realtime);
        repeat (SETTLE_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_checked = 1'b1;

        wait (ctrl_checked && fmt_checked);
        repeat (IDLE_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        $display("PROGRESS %0.3f ns core_rst_n pulsed alone", $realtime);
        repeat (IDLE_CYCLES / 4) @(posedge core_clk);
        phase_done[0] = 1'b1;
    end

    initial begin
        @(negedge ctrl_clk);
        ctrl_rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge ctrl_clk);
        @(negedge ctrl_clk);
        ctrl_rst_n = 1'b1;
        $display("PROGRESS %0.3f ns ctrl_rst_n released", $realtime);
        repeat (SETTLE_CYCLES) @(posedge ctrl_clk);
        @(negedge ctrl_clk);
        ctrl_checked = 1'b1;

        wait (phase_done[0]);
        @(negedge ctrl_clk);
        ctrl_rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge ctrl_clk);
        @(negedge ctrl_clk);
        ctrl_rst_n = 1'b1;
        $display("PROGRESS %0.3f ns ctrl_rst_n pulsed alone", $realtime);
        repeat (IDLE_CYCLES / 8) @(posedge ctrl_clk);
        phase_done[1] = 1'b1;
    end

    initial begin
        @(negedge fmt_clk);
        fmt_rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge fmt_clk);
        @(negedge fmt_clk);
        fmt_rst_n = 1'b1;
        $display("PROGRESS %0.3f ns fmt_rst_n released", $realtime);
        repeat (SETTLE_CYCLES) @(posedge fmt_clk);
        @(negedge fmt_clk);
        fmt_checked = 1'b1;

        wait (phase_done[1]);
        @(negedge fmt_clk);
        fmt_rst_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge fmt_clk);
        @(negedge fmt_clk);
        fmt_rst_n = 1'b1;
        $display("PROGRESS %0.3f ns fmt_rst_n pulsed alone", $realtime);
        repeat (IDLE_CYCLES / 4) @(posedge fmt_clk);
        phase_done[2] = 1'b1;
    end

    // Check the control outputs of each domain at every falling edge
    // Icarus 13 misreads $isunknown on a concatenation of 1-bit signals, so
    // each output is reduced on its own.
    task automatic check(input logic value, input int index, input string name);
        if (value === 1'bx && !unknown_seen[index]) begin
            unknown_seen[index] = 1'b1;
            $display("UNKNOWN %s at %0.3f ns", name, $realtime);
        end
    endtask

    always @(negedge core_clk) begin
        if (core_checked) begin
            check(^rec_valid, 0, "rec_valid");
            check(^rec_last, 1, "rec_last");
            check(^scan_out, 2, "scan_out");
        end
    end

    always @(negedge ctrl_clk) begin
        if (ctrl_checked) begin
            check(^s_axi_awready, 3, "s_axi_awready");
            check(^s_axi_wready, 4, "s_axi_wready");
            check(^s_axi_bvalid, 5, "s_axi_bvalid");
            check(^s_axi_arready, 6, "s_axi_arready");
            check(^s_axi_rvalid, 7, "s_axi_rvalid");
            check(^s_axi_bresp, 8, "s_axi_bresp");
            check(^s_axi_rresp, 9, "s_axi_rresp");
        end
    end

    always @(negedge fmt_clk) begin
        if (fmt_checked) begin
            check(^fmt_out_valid, 10, "fmt_out_valid");
        end
    end

    // Report every output once the resets alone are over
    initial begin
        string names [11] = '{"rec_valid", "rec_last", "scan_out", "s_axi_awready", "s_axi_wready",
                              "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid", "s_axi_bresp", "s_axi_rresp",
                              "fmt_out_valid"};

        wait (&phase_done);
        for (int index = 0; index < 11; index++) begin
            $display("RESULT %s %s", names[index], unknown_seen[index] ? "unknown" : "known");
        end
        $display("DONE at %0.3f ns", $realtime);
        $finish;
    end

endmodule
