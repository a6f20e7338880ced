// Merge sorter and record stream

module mds_merge (
    input  logic        clk,
    input  logic        rst,
    input  logic        gate_rst,
    input  logic        scan_en,
    input  logic        merge_start,
    input  logic [7:0]  run_count,
    output logic        merge_done,
    output logic        stage_read_enable,
    output logic [6:0]  stage_read_address,
    input  logic [63:0] stage_read_data,
    input  logic        flush_start,
    output logic        flush_done,
    output logic [63:0] rec_data,
    output logic        rec_last,
    output logic        rec_valid,
    input  logic        rec_ready,
    output logic        streaming,
    output logic [31:0] record_drops,
    output logic [31:0] records_sent,
    output logic [8:0]  list_length
);

    // A slot is taken at issue and freed four edges later at the earliest,
    // so four slots keep one record a cycle from either source
    localparam int SLOTS = 4;

    typedef enum logic [1:0] {
        STATE_IDLE,
        STATE_MERGE,
        STATE_STREAM
    } state_t;

    state_t      state;
    logic        current;
    logic        merge_begin;
    logic        stream_begin;
    logic        task_begin;
    logic        marker;
    logic [9:0]  merge_total;
    logic [8:0]  merged_length;
    logic [7:0]  merge_excess;
    logic [32:0] record_drops_sum;

    logic        list0_enable;
    logic        list0_write;
    logic [7:0]  list0_address;
    logic [63:0] list0_read_data;
    logic        list1_enable;
    logic        list1_write;
    logic [7:0]  list1_address;
    logic [63:0] list1_read_data;
    logic [63:0] list_write_data;
    logic [63:0] list_read_data;

    logic [8:0]  list_issue_left;
    logic [7:0]  list_address;
    logic [2:0]  list_issue_pointer;
    logic [2:0]  list_write_pointer;
    logic [2:0]  list_read_pointer;
    logic        list_room;
    logic        list_issue;
    logic        list_issued;
    logic        list_issued_first;
    logic        list_issued_last;
    logic        list_arrive;
    logic        list_arrive_first;
    logic        list_arrive_last;
    logic [63:0] list_slot [SLOTS];
    logic        slot_first [SLOTS];
    logic        slot_last [SLOTS];
    logic        slot_empty [SLOTS];
    logic        list_avail;
    logic [63:0] list_head;

    logic [7:0]  stage_issue_left;
    logic [2:0]  stage_issue_pointer;
    logic [2:0]  stage_write_pointer;
    logic [2:0]  stage_read_pointer;
    logic        stage_room;
    logic        stage_issue;
    logic        stage_arrive;
    logic [63:0] stage_slot [SLOTS];
    logic        stage_avail;
    logic [63:0] stage_head;

    logic        merging;
    logic        list_in_order;
    logic        take_list;
    logic        take_stage;
    logic        out_write;
    logic [8:0]  list_take_left;
    logic        list_exhausted;
    logic [7:0]  stage_take_left;
    logic        stage_exhausted;
    logic [8:0]  out_left;
    logic        out_finished;
    logic [7:0]  out_address;

    logic        out_load;
    (* keep *)
    logic        out_hold;
    (* keep *)
    logic        load_valid;
    (* keep *)
    logic        load_last;
    (* keep *)
    logic        load_toggle;
    (* keep *)
    logic [63:0] load_data;
    (* keep *)
    logic        held_valid;
    (* keep *)
    logic        held_last;
    (* keep *)
    logic        held_toggle;
    (* keep *)
    logic [63:0] held_data;
    logic [63:0] list_record;
    logic        load_new;
    logic        load_same;
    logic        stream_avail;
    logic        sent_toggle;
    logic        sent_toggle_seen;
    logic        last_seen;
    logic        transferred;

    logic        write_data_clk;

    // Start a merge or a stream
    assign merge_begin = state == STATE_IDLE && merge_start && run_count != 8'd0;
    assign stream_begin = state == STATE_IDLE && flush_start;
    assign task_begin = merge_begin || stream_begin;
    assign marker = stream_begin && list_length == 9'd0;
    assign merge_total = 10'(list_length) + 10'(run_count);

    // Stop the drop count at all ones
    assign record_drops_sum = {1'b0, record_drops} + {25'd0, merge_excess};

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= STATE_IDLE;
            current <= 1'b0;
            list_length <= 9'd0;
            merge_done <= 1'b0;
            flush_done <= 1'b0;
            streaming <= 1'b0;
            record_drops <= 32'd0;
        end else begin
            merge_done <= 1'b0;
            flush_done <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (merge_start && run_count == 8'd0) begin
                        merge_done <= 1'b1;
                    end else if (merge_begin) begin
                        state <= STATE_MERGE;
                    end else if (stream_begin) begin
                        state <= STATE_STREAM;
                        streaming <= 1'b1;
                    end
                end
                STATE_MERGE: begin
                    if (out_finished) begin
                        state <= STATE_IDLE;
                        merge_done <= 1'b1;
                        current <= !current;
                        list_length <= merged_length;
                        record_drops <= record_drops_sum[32] ? 32'hFFFF_FFFF : record_drops_sum[31:0];
                    end
                end
                STATE_STREAM: begin
                    if (transferred && last_seen) begin
                        state <= STATE_IDLE;
                        flush_done <= 1'b1;
                        streaming <= 1'b0;
                        list_length <= 9'd0;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // Size the merged list
    always_ff @(posedge clk) begin
        if (merge_begin) begin
            if (merge_total > 10'd256) begin
                merged_length <= 9'd256;
                merge_excess <= 8'(merge_total - 10'd256);
            end else begin
                merged_length <= merge_total[8:0];
                merge_excess <= 8'd0;
            end
        end
    end

    // Read the current list into its slots
    assign list_room = list_issue_pointer - list_read_pointer != 3'(SLOTS);
    assign list_issue = ((state == STATE_MERGE && !out_finished) || state == STATE_STREAM)
                      && list_issue_left != 9'd0 && list_room;

    always_ff @(posedge clk) begin
        if (rst) begin
            list_issue_left <= 9'd0;
            list_address <= 8'd0;
            list_issue_pointer <= 3'd0;
            list_write_pointer <= 3'd0;
            list_issued <= 1'b0;
            list_arrive <= 1'b0;
        end else begin
            list_issued <= list_issue;
            list_arrive <= list_issued;
            if (task_begin) begin
                list_issue_left <= list_length;
                list_address <= 8'd0;
                list_issue_pointer <= {2'd0, marker};
                list_write_pointer <= {2'd0, marker};
            end else begin
                if (list_issue) begin
                    list_issue_left <= list_issue_left - 9'd1;
                    list_address <= list_address + 8'd1;
                    list_issue_pointer <= list_issue_pointer + 3'd1;
                end
                if (list_arrive) begin
                    list_write_pointer <= list_write_pointer + 3'd1;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        list_issued_first <= list_address == 8'd0;
        list_issued_last <= list_issue_left == 9'd1;
        list_arrive_first <= list_issued_first;
        list_arrive_last <= list_issued_last;
    end

    // Mark the first and last record of a stream, or the marker of an empty list
    always_ff @(posedge clk) begin
        if (rst) begin
            for (int slot = 0; slot < SLOTS; slot++) begin
                slot_first[slot] <= 1'b0;
                slot_last[slot] <= 1'b0;
                slot_empty[slot] <= 1'b0;
            end
        end else if (marker) begin
            slot_first[0] <= 1'b1;
            slot_last[0] <= 1'b1;
            slot_empty[0] <= 1'b1;
        end else if (list_arrive) begin
            slot_first[list_write_pointer[1:0]] <= list_arrive_first;
            slot_last[list_write_pointer[1:0]] <= list_arrive_last;
            slot_empty[list_write_pointer[1:0]] <= 1'b0;
        end
    end

    assign list_read_data = current ? list1_read_data : list0_read_data;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_list_slot
        logic        slot_clk;
        logic [63:0] slot_data;

        mds_clock_gate u_gate (
            .clk        (clk),
            .enable     ((list_arrive && list_write_pointer[1:0] == 2'(slot)) || gate_rst),
            .test_enable(scan_en),
            .gated_clk  (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            slot_data <= list_read_data;
        end

        assign list_slot[slot] = slot_data;
    end

    // Read the staged runs into their slots
    assign stage_room = stage_issue_pointer - stage_read_pointer != 3'(SLOTS);
    assign stage_issue = state == STATE_MERGE && !out_finished && stage_issue_left != 8'd0 && stage_room;

    always_ff @(posedge clk) begin
        if (rst) begin
            stage_issue_left <= 8'd0;
            stage_issue_pointer <= 3'd0;
            stage_write_pointer <= 3'd0;
            stage_read_enable <= 1'b0;
            stage_read_address <= 7'd0;
            stage_arrive <= 1'b0;
        end else begin
            stage_read_enable <= stage_issue;
            stage_arrive <= stage_read_enable;
            if (merge_begin) begin
                stage_issue_left <= run_count;
                stage_issue_pointer <= 3'd0;
                stage_write_pointer <= 3'd0;
            end else begin
                if (stage_issue) begin
                    stage_issue_left <= stage_issue_left - 8'd1;
                    stage_issue_pointer <= stage_issue_pointer + 3'd1;
                end
                if (stage_arrive) begin
                    stage_write_pointer <= stage_write_pointer + 3'd1;
                end
            end
            if (merge_begin) begin
                stage_read_address <= 7'd0;
            end else if (stage_read_enable) begin
                stage_read_address <= stage_read_address + 7'd1;
            end
        end
    end

    for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_stage_slot
        logic        slot_clk;
        logic [63:0] slot_data;

        mds_clock_gate u_gate (
            .clk        (clk),
            .enable     ((stage_arrive && stage_write_pointer[1:0] == 2'(slot)) || gate_rst),
            .test_enable(scan_en),
            .gated_clk  (slot_clk)
        );

        always_ff @(posedge slot_clk) begin
            slot_data <= stage_read_data;
        end

        assign stage_slot[slot] = slot_data;
    end

    // Take the lower key, the list record first on equal keys
    assign list_avail = list_write_pointer != list_read_pointer;
    assign stage_avail = stage_write_pointer != stage_read_pointer;
    assign list_head = list_slot[list_read_pointer[1:0]];
    assign stage_head = stage_slot[stage_read_pointer[1:0]];
    assign list_in_order = list_head[61:23] <= stage_head[61:23];
    assign merging = state == STATE_MERGE && !out_finished;
    assign take_list = merging && list_avail && (stage_exhausted || (stage_avail && list_in_order));
    assign take_stage = merging && stage_avail && (list_exhausted || (list_avail && !list_in_order));
    assign out_write = take_list || take_stage;

    always_ff @(posedge clk) begin
        if (rst) begin
            list_take_left <= 9'd0;
            list_exhausted <= 1'b1;
            stage_take_left <= 8'd0;
            stage_exhausted <= 1'b1;
            out_left <= 9'd0;
            out_finished <= 1'b0;
            out_address <= 8'd0;
        end else if (merge_begin) begin
            list_take_left <= list_length;
            list_exhausted <= list_length == 9'd0;
            stage_take_left <= run_count;
            stage_exhausted <= 1'b0;
            out_left <= merge_total > 10'd256 ? 9'd256 : merge_total[8:0];
            out_finished <= 1'b0;
            out_address <= 8'd0;
        end else begin
            if (take_list) begin
                list_take_left <= list_take_left - 9'd1;
                list_exhausted <= list_take_left == 9'd1;
            end
            if (take_stage) begin
                stage_take_left <= stage_take_left - 8'd1;
                stage_exhausted <= stage_take_left == 8'd1;
            end
            if (out_write) begin
                out_left <= out_left - 9'd1;
                out_finished <= out_left == 9'd1;
                out_address <= out_address + 8'd1;
            end
        end
    end

    // Advance the read pointers. In a stream the list pointer belongs to the output register set.
    always_ff @(posedge clk) begin
        if (rst || task_begin) begin
            list_read_pointer <= 3'd0;
            stage_read_pointer <= 3'd0;
        end else begin
            if (state == STATE_STREAM ? out_load && stream_avail : take_list) begin
                list_read_pointer <= list_read_pointer + 3'd1;
            end
            if (take_stage) begin
                stage_read_pointer <= stage_read_pointer + 3'd1;
            end
        end
    end

    // Drive the list SRAMs, reads from the current one and writes to the other
    always_ff @(posedge clk) begin
        if (rst) begin
            list0_enable <= 1'b0;
            list0_write <= 1'b0;
            list0_address <= 8'd0;
            list1_enable <= 1'b0;
            list1_write <= 1'b0;
            list1_address <= 8'd0;
        end else begin
            list0_enable <= current ? out_write : list_issue;
            list0_write <= current && out_write;
            list0_address <= current ? out_address : list_address;
            list1_enable <= current ? list_issue : out_write;
            list1_write <= !current && out_write;
            list1_address <= current ? list_address : out_address;
        end
    end

    mds_clock_gate u_write_data_gate (
        .clk        (clk),
        .enable     (state == STATE_MERGE || gate_rst),
        .test_enable(scan_en),
        .gated_clk  (write_data_clk)
    );

    always_ff @(posedge write_data_clk) begin
        list_write_data <= take_list ? list_head : stage_head;
    end

    mds_sram_256x64 u_list0 (
        .clk       (clk),
        .scan_en   (scan_en),
        .enable    (list0_enable),
        .write     (list0_write),
        .address   (list0_address),
        .write_data(list_write_data),
        .read_data (list0_read_data)
    );

    mds_sram_256x64 u_list1 (
        .clk       (clk),
        .scan_en   (scan_en),
        .enable    (list1_enable),
        .write     (list1_write),
        .address   (list1_address),
        .write_data(list_write_data),
        .read_data (list1_read_data)
    );

    // Load the output register. rec_ready reaches only the load enable of
    // this register set, which also holds the stream read pointer and a
    // toggle that flips on every transfer.
    assign out_hold = rec_valid && !rec_ready;
    assign out_load = !out_hold;
    assign stream_avail = state == STATE_STREAM && list_avail;

    // Form the loaded and the held value from registers alone
    // Both values and the hold select are kept as nets, and both values are
    // written with AND and OR rather than as multiplexers of the register
    // outputs. Synthesis then infers no load enable, so rec_ready passes one
    // gate, the fanout buffers and the last multiplexer. Inferred as one
    // enable with the record selection and the reset, it had passed eight
    // gate levels.
    assign list_record = slot_empty[list_read_pointer[1:0]] ? {2'b11, 62'd0}
                       : {slot_first[list_read_pointer[1:0]], 1'b0, list_head[61:0]};
    assign load_new = stream_avail && !rst;
    assign load_same = !stream_avail && !rst;
    assign load_valid = load_new;
    assign load_last = load_new && slot_last[list_read_pointer[1:0]];
    assign load_toggle = !rst && (sent_toggle ^ rec_valid);
    assign load_data = (list_record & {64{load_new}}) | (rec_data & {64{load_same}});
    assign held_valid = !rst && rec_valid;
    assign held_last = !rst && rec_last;
    assign held_toggle = !rst && sent_toggle;
    assign held_data = rec_data & {64{!rst}};

    always_ff @(posedge clk) begin
        rec_valid <= out_hold ? held_valid : load_valid;
        rec_last <= out_hold ? held_last : load_last;
        sent_toggle <= out_hold ? held_toggle : load_toggle;
        rec_data <= out_hold ? held_data : load_data;
    end

    // Count transfers one cycle later from the toggle
    assign transferred = sent_toggle != sent_toggle_seen;

    always_ff @(posedge clk) begin
        if (rst) begin
            sent_toggle_seen <= 1'b0;
            last_seen <= 1'b0;
            records_sent <= 32'd0;
        end else begin
            sent_toggle_seen <= sent_toggle;
            last_seen <= rec_last;
            if (transferred) begin
                records_sent <= records_sent + 32'd1;
            end
        end
    end

endmodule
