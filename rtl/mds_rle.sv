// Run-length encoder and staging SRAM

module mds_rle (
    input  logic         clk,
    input  logic         rst,
    input  logic         gate_rst,
    input  logic         scan_en,
    input  logic         track_start,
    input  logic [19:0]  track_cylinder,
    input  logic [3:0]   track_head,
    input  logic         word_valid,
    input  logic [127:0] word_data,
    input  logic [7:0]   word_index,
    input  logic         word_last,
    output logic         word_ready,
    output logic         merge_start,
    output logic [7:0]   run_count,
    input  logic         stage_read_enable,
    input  logic [6:0]   stage_read_address,
    output logic [63:0]  stage_read_data,
    output logic [31:0]  run_drops
);

    logic [19:0]  cylinder;
    logic [3:0]   head;

    logic         push;
    logic         load;
    logic [127:0] fifo_data [2];
    logic [7:0]   fifo_index [2];
    logic         fifo_last [2];
    logic         fifo_write_pointer;
    logic         fifo_read_pointer;
    logic [1:0]   fifo_count;
    logic [1:0]   fifo_count_next;
    logic [127:0] head_data;

    logic         carry;
    logic [127:0] incoming_rises;
    logic [127:0] incoming_falls;

    logic         word_busy;
    logic [127:0] rises;
    logic [127:0] falls;
    logic         fall_at_end;
    logic [7:0]   word_base;
    logic         word_final;
    logic         run_open;
    logic [14:0]  run_start;

    logic         rise_any;
    logic         rise_several;
    logic [6:0]   rise_index;
    logic [127:0] rise_lowest;
    logic         inner_fall_any;
    logic         inner_fall_several;
    logic [6:0]   fall_index;
    logic [127:0] fall_lowest;
    logic         fall_any;
    logic         fall_several;
    logic         word_done;

    logic         event_valid;
    logic [14:0]  event_start;
    logic [7:0]   event_base;
    logic [7:0]   event_offset;
    logic         event_track_end;
    logic [15:0]  event_end;
    logic [15:0]  event_length;

    logic         stage_write;
    logic [6:0]   stage_write_address;
    logic [63:0]  stage_write_data;
    logic         stage_track_end;

    logic         edge_clk;
    logic         event_clk;
    logic         write_clk;

    // Latch the track tags
    always_ff @(posedge clk) begin
        if (rst) begin
            cylinder <= 20'd0;
            head <= 4'd0;
        end else if (track_start) begin
            cylinder <= track_cylinder;
            head <= track_head;
        end
    end

    // Take words into a two-entry queue, so that a registered ready keeps one word a cycle
    assign push = word_valid && word_ready;
    assign load = fifo_count != 2'd0 && (!word_busy || word_done);
    assign fifo_count_next = fifo_count + 2'(push) - 2'(load);

    always_ff @(posedge clk) begin
        if (rst) begin
            word_ready <= 1'b0;
            fifo_write_pointer <= 1'b0;
            fifo_read_pointer <= 1'b0;
            fifo_count <= 2'd0;
        end else begin
            word_ready <= fifo_count_next < 2'd2;
            fifo_count <= fifo_count_next;
            if (push) begin
                fifo_write_pointer <= !fifo_write_pointer;
            end
            if (load) begin
                fifo_read_pointer <= !fifo_read_pointer;
            end
        end
    end

    for (genvar entry = 0; entry < 2; entry++) begin : gen_fifo
        logic         entry_clk;
        logic [127:0] entry_data;
        logic [7:0]   entry_index;
        logic         entry_last;

        mds_clock_gate u_gate (
            .clk        (clk),
            .enable     ((push && fifo_write_pointer == 1'(entry)) || gate_rst),
            .test_enable(scan_en),
            .gated_clk  (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_data <= word_data;
            entry_index <= word_index;
            entry_last <= word_last;
        end

        assign fifo_data[entry] = entry_data;
        assign fifo_index[entry] = entry_index;
        assign fifo_last[entry] = entry_last;
    end

    // Mark rising and falling edges against the last bit of the previous word
    assign head_data = fifo_data[fifo_read_pointer];
    assign incoming_rises = head_data & ~{head_data[126:0], carry};
    assign incoming_falls = ~head_data & {head_data[126:0], carry};

    always_ff @(posedge clk) begin
        if (rst || track_start) begin
            carry <= 1'b0;
            word_busy <= 1'b0;
        end else if (load) begin
            carry <= head_data[127];
            word_busy <= 1'b1;
        end else if (word_done) begin
            word_busy <= 1'b0;
        end
    end

    // Find the lowest remaining rise and fall
    mds_rle_find_first u_rise_first (
        .vector (rises),
        .any    (rise_any),
        .several(rise_several),
        .index  (rise_index),
        .lowest (rise_lowest)
    );

    mds_rle_find_first u_fall_first (
        .vector (falls),
        .any    (inner_fall_any),
        .several(inner_fall_several),
        .index  (fall_index),
        .lowest (fall_lowest)
    );

    // End a run still open in the last word at bit 128
    assign fall_any = inner_fall_any || fall_at_end;
    assign fall_several = inner_fall_several || (inner_fall_any && fall_at_end);
    assign word_done = !fall_several && !rise_several;

    // Retire the lowest rise and fall every cycle
    mds_clock_gate u_edge_gate (
        .clk        (clk),
        .enable     (word_busy || fifo_count != 2'd0 || gate_rst),
        .test_enable(scan_en),
        .gated_clk  (edge_clk)
    );

    always_ff @(posedge edge_clk) begin
        if (load) begin
            rises <= incoming_rises;
            falls <= incoming_falls;
            fall_at_end <= fifo_last[fifo_read_pointer] && head_data[127];
            word_base <= fifo_index[fifo_read_pointer];
            word_final <= fifo_last[fifo_read_pointer];
        end else begin
            rises <= rises & ~rise_lowest;
            falls <= falls & ~fall_lowest;
            fall_at_end <= fall_at_end && inner_fall_any;
        end
    end

    // Pair the edges into runs. An open run ends at the lowest fall, and the
    // lowest rise opens the next run. With no run open, the lowest rise and
    // fall make a whole run.
    always_ff @(posedge clk) begin
        if (rst || track_start) begin
            run_open <= 1'b0;
            run_start <= 15'd0;
        end else if (word_busy) begin
            if (fall_any) begin
                run_open <= run_open && rise_any;
            end else begin
                run_open <= run_open || rise_any;
            end
            if (rise_any && run_open == fall_any) begin
                run_start <= {word_base, rise_index};
            end
        end
    end

    // Register each finished run
    always_ff @(posedge clk) begin
        if (rst) begin
            event_valid <= 1'b0;
            event_track_end <= 1'b0;
        end else begin
            event_valid <= word_busy && fall_any;
            event_track_end <= word_busy && word_done && word_final;
        end
    end

    mds_clock_gate u_event_gate (
        .clk        (clk),
        .enable     (word_busy || gate_rst),
        .test_enable(scan_en),
        .gated_clk  (event_clk)
    );

    always_ff @(posedge event_clk) begin
        event_start <= run_open ? run_start : {word_base, rise_index};
        event_base <= word_base;
        event_offset <= inner_fall_any ? {1'b0, fall_index} : 8'd128;
    end

    // Build the record and write it while the staging SRAM has room
    assign event_end = {9'(event_base) + 9'(event_offset[7]), event_offset[6:0]};
    assign event_length = event_end - {1'b0, event_start};

    always_ff @(posedge clk) begin
        if (rst) begin
            stage_write <= 1'b0;
            stage_write_address <= 7'd0;
            stage_track_end <= 1'b0;
            merge_start <= 1'b0;
            run_count <= 8'd0;
            run_drops <= 32'd0;
        end else begin
            stage_write <= event_valid && !run_count[7];
            stage_write_address <= run_count[6:0];
            stage_track_end <= event_track_end;
            merge_start <= stage_track_end;
            if (track_start) begin
                run_count <= 8'd0;
            end else if (event_valid && !run_count[7]) begin
                run_count <= run_count + 8'd1;
            end
            if (event_valid && run_count[7] && run_drops != 32'hFFFF_FFFF) begin
                run_drops <= run_drops + 32'd1;
            end
        end
    end

    mds_clock_gate u_write_gate (
        .clk        (clk),
        .enable     (event_valid || gate_rst),
        .test_enable(scan_en),
        .gated_clk  (write_clk)
    );

    always_ff @(posedge write_clk) begin
        stage_write_data <= {2'b00, cylinder, head, event_start, event_length, 7'd0};
    end

    // Share the SRAM port with the merge, which reads only after merge_start.
    // Tasks run one at a time, so the next track writes only after the merge
    // has finished and the two never meet in one cycle.
    mds_sram_128x64 u_stage (
        .clk       (clk),
        .scan_en   (scan_en),
        .enable    (stage_write || stage_read_enable),
        .write     (stage_write),
        .address   (stage_write ? stage_write_address : stage_read_address),
        .write_data(stage_write_data),
        .read_data (stage_read_data)
    );

endmodule
