// Back-end sequencer and dilation

module mds_dilate (
    input  logic         clk,
    input  logic         rst,
    input  logic         gate_rst,
    input  logic         scan_en,
    input  logic         task_valid,
    input  logic         task_flush,
    input  logic [1:0]   task_center,
    input  logic         task_prev_valid,
    input  logic [1:0]   task_prev,
    input  logic         task_next_valid,
    input  logic [1:0]   task_next,
    input  logic [19:0]  task_cylinder,
    input  logic [3:0]   task_head,
    output logic         task_ready,
    output logic         task_done,
    input  logic [15:0]  track_segments,
    output logic         read_enable,
    output logic [7:0]   read_address,
    output logic [3:0]   read_select,
    input  logic [127:0] channel0,
    input  logic [127:0] channel1,
    output logic         track_start,
    output logic [19:0]  track_cylinder,
    output logic [3:0]   track_head,
    output logic         word_valid,
    output logic [127:0] word_data,
    output logic [7:0]   word_index,
    output logic         word_last,
    input  logic         word_ready,
    input  logic         merge_done,
    output logic         flush_start,
    input  logic         flush_done,
    output logic         busy
);

    // A read takes six cycles from issue to acceptance by the encoder, so six
    // credits keep one word a cycle. The held word and the output register
    // take two of them, and the queue holds the rest.
    localparam int CREDITS = 6;
    localparam int QUEUE_DEPTH = 4;

    typedef enum logic [1:0] {
        STATE_IDLE,
        STATE_DILATE,
        STATE_FLUSH
    } state_t;

    state_t       state;
    state_t       state_next;
    logic         task_take;
    logic         task_finish;
    logic [3:0]   select_next;

    logic [14:0]  segments_minus_one;
    logic         no_segments;
    logic [7:0]   last_word;
    logic [6:0]   last_offset;
    logic [127:0] last_mask;

    logic         word_accept;
    logic         issue;
    logic         issue_finished;
    logic [7:0]   issue_address;
    logic [2:0]   outstanding;

    logic [2:0]   return_delay;
    logic         arrival;
    logic [7:0]   arrival_index;
    logic         arrival_last;
    logic [127:0] arrival_word;

    logic         held_valid;
    logic [127:0] held_word;
    logic [7:0]   held_index;
    logic         held_last;
    logic         held_previous;
    logic         next_bit;
    logic         final_push;
    logic         push;
    logic [127:0] dilated;

    logic [127:0] queue_data [QUEUE_DEPTH];
    logic [7:0]   queue_index [QUEUE_DEPTH];
    logic         queue_last [QUEUE_DEPTH];
    logic [1:0]   queue_head;
    logic [1:0]   queue_tail;
    logic [2:0]   queue_count;
    logic         queue_empty;
    logic         queue_write;
    logic         out_free;
    logic         out_from_queue;
    logic         out_bypass;

    logic         held_clk;
    logic         output_clk;

    // Sequence the tasks
    assign task_take = task_valid && task_ready;
    assign task_finish = (state == STATE_DILATE && merge_done) || (state == STATE_FLUSH && flush_done);

    always_comb begin
        state_next = state;
        if (state == STATE_IDLE && task_take && task_flush) begin
            state_next = STATE_FLUSH;
        end else if (state == STATE_IDLE && task_take) begin
            state_next = STATE_DILATE;
        end else if (task_finish) begin
            state_next = STATE_IDLE;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= STATE_IDLE;
            task_ready <= 1'b0;
            task_done <= 1'b0;
            busy <= 1'b0;
            track_start <= 1'b0;
            flush_start <= 1'b0;
        end else begin
            state <= state_next;
            task_ready <= state_next == STATE_IDLE;
            task_done <= task_finish;
            busy <= state_next != STATE_IDLE;
            track_start <= task_take && !task_flush;
            flush_start <= task_take && task_flush;
        end
    end

    // Latch the task
    always_comb begin
        select_next = 4'd1 << task_center;
        if (task_prev_valid) begin
            select_next = select_next | (4'd1 << task_prev);
        end
        if (task_next_valid) begin
            select_next = select_next | (4'd1 << task_next);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            track_cylinder <= 20'd0;
            track_head <= 4'd0;
            read_select <= 4'd0;
        end else if (task_take) begin
            track_cylinder <= task_cylinder;
            track_head <= task_head;
            read_select <= select_next;
        end
    end

    // Find the last word and its mask from the segment count. A task with
    // no segments still reads word 0 and masks every bit, so the encoder
    // gets one clear word and starts the merge with no runs.
    assign segments_minus_one = track_segments[14:0] - 15'd1;

    always_ff @(posedge clk) begin
        if (task_take) begin
            no_segments <= track_segments == 16'd0;
            if (track_segments == 16'd0) begin
                last_word <= 8'd0;
                last_offset <= 7'd0;
            end else if (track_segments > 16'd32768) begin
                last_word <= 8'd255;
                last_offset <= 7'd127;
            end else begin
                last_word <= segments_minus_one[14:7];
                last_offset <= segments_minus_one[6:0];
            end
        end
    end

    always_comb begin
        for (int position = 0; position < 128; position++) begin
            last_mask[position] = !no_segments && 7'(position) <= last_offset;
        end
    end

    // Issue word reads while credits remain
    assign word_accept = word_valid && word_ready;
    assign issue = state == STATE_DILATE && !issue_finished && (outstanding != 3'(CREDITS) || word_accept);

    always_ff @(posedge clk) begin
        if (rst) begin
            read_enable <= 1'b0;
            read_address <= 8'd0;
            issue_address <= 8'd0;
            issue_finished <= 1'b0;
            outstanding <= 3'd0;
        end else begin
            read_enable <= issue;
            if (task_take) begin
                issue_address <= 8'd0;
                issue_finished <= 1'b0;
            end else if (issue) begin
                read_address <= issue_address;
                issue_address <= issue_address + 8'd1;
                issue_finished <= issue_address == last_word;
            end
            outstanding <= outstanding + 3'(issue) - 3'(word_accept);
        end
    end

    // Follow each read to the channel registers, three edges later
    always_ff @(posedge clk) begin
        if (rst) begin
            return_delay <= 3'd0;
            arrival_index <= 8'd0;
        end else begin
            return_delay <= {return_delay[1:0], read_enable};
            if (task_take) begin
                arrival_index <= 8'd0;
            end else if (arrival) begin
                arrival_index <= arrival_index + 8'd1;
            end
        end
    end

    assign arrival = return_delay[2];
    assign arrival_last = arrival_index == last_word;

    // Mask the last word before the spread too, because flags at or beyond
    // the segment count must not reach segment N-1
    assign arrival_word = (channel0 | channel1) & (arrival_last ? last_mask : {128{1'b1}});

    // Hold each word until the first bit of the next one arrives
    always_ff @(posedge clk) begin
        if (rst || task_take) begin
            held_valid <= 1'b0;
        end else if (arrival) begin
            held_valid <= 1'b1;
        end else if (final_push) begin
            held_valid <= 1'b0;
        end
    end

    mds_clock_gate u_held_gate (
        .clk        (clk),
        .enable     (arrival || gate_rst),
        .test_enable(scan_en),
        .gated_clk  (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held_word <= arrival_word;
        held_index <= arrival_index;
        held_last <= arrival_last;
        held_previous <= held_valid && held_word[127];
    end

    // Spread each bit to its neighbours and mask the tail
    assign final_push = held_valid && held_last && queue_count != 3'(QUEUE_DEPTH);
    assign push = (arrival && held_valid) || final_push;
    assign next_bit = held_last ? 1'b0 : arrival_word[0];
    assign dilated = (held_word | {held_word[126:0], held_previous} | {next_bit, held_word[127:1]})
                   & (held_last ? last_mask : {128{1'b1}});

    // Queue the dilated words behind the output register
    assign out_free = !word_valid || word_ready;
    assign queue_empty = queue_count == 3'd0;
    assign out_from_queue = out_free && !queue_empty;
    assign out_bypass = out_free && queue_empty && push;
    assign queue_write = push && !out_bypass;

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_head <= 2'd0;
            queue_tail <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (queue_write) begin
                queue_tail <= queue_tail + 2'd1;
            end
            if (out_from_queue) begin
                queue_head <= queue_head + 2'd1;
            end
            queue_count <= queue_count + 3'(queue_write) - 3'(out_from_queue);
        end
    end

    for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : gen_queue
        logic         entry_clk;
        logic [127:0] entry_data;
        logic [7:0]   entry_index;
        logic         entry_last;

        mds_clock_gate u_gate (
            .clk        (clk),
            .enable     ((queue_write && queue_tail == 2'(entry)) || gate_rst),
            .test_enable(scan_en),
            .gated_clk  (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_data <= dilated;
            entry_index <= held_index;
            entry_last <= held_last;
        end

        assign queue_data[entry] = entry_data;
        assign queue_index[entry] = entry_index;
        assign queue_last[entry] = entry_last;
    end

    // Load the output register
    always_ff @(posedge clk) begin
        if (rst) begin
            word_valid <= 1'b0;
        end else if (out_free) begin
            word_valid <= !queue_empty || push;
        end
    end

    mds_clock_gate u_output_gate (
        .clk        (clk),
        .enable     (out_from_queue || out_bypass || gate_rst),
        .test_enable(scan_en),
        .gated_clk  (output_clk)
    );

    always_ff @(posedge output_clk) begin
        if (out_from_queue) begin
            word_data <= queue_data[queue_head];
            word_index <= queue_index[queue_head];
            word_last <= queue_last[queue_head];
        end else begin
            word_data <= dilated;
            word_index <= held_index;
            word_last <= held_last;
        end
    end

endmodule
