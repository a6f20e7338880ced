// Track bitmap ring

module mds_bitmap (
    input  logic         clk,
    input  logic         rst,
    input  logic         gate_rst,
    input  logic         scan_en,
    input  logic         seg_valid,
    input  logic [19:0]  seg_cylinder,
    input  logic [3:0]   seg_head,
    input  logic [14:0]  seg_index,
    input  logic         seg_flag,
    input  logic         seg_track_end,
    input  logic         seg_band_end,
    input  logic         mark_flush,
    input  logic [15:0]  track_segments,
    output logic         task_valid,
    output logic         task_flush,
    output logic [1:0]   task_center,
    output logic         task_prev_valid,
    output logic [1:0]   task_prev,
    output logic         task_next_valid,
    output logic [1:0]   task_next,
    output logic [19:0]  task_cylinder,
    output logic [3:0]   task_head,
    input  logic         task_ready,
    input  logic         task_done,
    input  logic         read_enable,
    input  logic [7:0]   read_address,
    input  logic [3:0]   read_select,
    output logic [127:0] channel0,
    output logic [127:0] channel1,
    output logic         busy,
    output logic [31:0]  track_count,
    output logic [31:0]  track_drops
);

    localparam logic [1:0] BITMAP_CLEAN = 2'd0;
    localparam logic [1:0] BITMAP_WRITING = 2'd1;
    localparam logic [1:0] BITMAP_FULL = 2'd2;
    localparam logic [1:0] BITMAP_CLEARING = 2'd3;

    localparam logic [1:0] TRACK_IDLE = 2'd0;
    localparam logic [1:0] TRACK_STORE = 2'd1;
    localparam logic [1:0] TRACK_DROP = 2'd2;

    // Ring, clearing state and the tags of each stored track
    logic [1:0]       bitmap_state [4];
    logic [3:0][19:0] bitmap_cylinder;
    logic [3:0][3:0]  bitmap_head;
    logic [7:0]       clear_address [4];
    logic [3:0]       clearing;
    logic             clear_clk;

    // Track being stored or dropped
    logic [1:0]   track_state;
    logic [1:0]   track_bitmap;
    logic [1:0]   last_taken;
    logic         track_flagged;

    // Last two stored tracks of the band
    logic         recent_valid;
    logic [1:0]   recent_bitmap;
    logic [19:0]  recent_cylinder;
    logic [3:0]   recent_head;
    logic         older_valid;
    logic [1:0]   older_bitmap;
    logic         older_adjacent;

    logic [1:0]   candidate;
    logic         candidate_clean;
    logic         track_starts;
    logic         take;
    logic         drop;
    logic         stored;
    logic [1:0]   target;
    logic         track_ends;
    logic         band_ends;
    logic         in_range;
    logic         store_flag;
    logic         adjacent;
    logic [3:0]   recent_free;
    logic [3:0]   older_free;
    logic [3:0]   target_free;
    logic         event_clk;
    logic         track_stored;
    logic         track_dropped;
    logic         count_clk;

    // Task requests
    logic [2:0]       push;
    logic [2:0][12:0] push_entry;
    logic             release_valid;
    logic [3:0]       release_mask;
    logic             queue_pending;

    // Word buffer
    logic         write_pending;
    logic [1:0]   write_bitmap;
    logic [14:0]  write_index;
    logic         write_fresh;
    logic [127:0] buffer;
    logic [7:0]   buffer_word;
    logic [127:0] buffer_next;
    logic [3:0]   store_select;
    logic         buffer_clk;

    // Read port and channels
    logic         request_enable;
    logic [7:0]   request_address;
    logic [3:0]   request_select;
    logic [3:0]   select_delayed;
    logic         request_clk;
    logic         channel_clk;

    // SRAM ports
    logic [3:0]   sram_enable;
    logic [3:0]   sram_write;
    logic [7:0]   sram_address [4];
    logic [127:0] sram_write_data [4];
    logic [127:0] sram_read_data [4];

    // Decide whether the event starts, continues or drops a track
    always_comb begin
        candidate = last_taken + 2'd1;
        candidate_clean = bitmap_state[candidate] == BITMAP_CLEAN;
        track_starts = seg_valid && track_state == TRACK_IDLE;
        take = track_starts && candidate_clean;
        drop = track_starts && !candidate_clean;
        stored = seg_valid && (track_state == TRACK_STORE || take);
        target = track_state == TRACK_STORE ? track_bitmap : candidate;
        track_ends = seg_valid && seg_track_end;
        band_ends = track_ends && seg_band_end;
        in_range = {1'b0, seg_index} < track_segments;
        store_flag = stored && seg_flag && in_range;
    end

    // Test the track against the last stored one, with no wrap of the cylinder
    always_comb begin
        adjacent = recent_valid && seg_head == recent_head
                && ({1'b0, recent_cylinder} + 21'd1 == {1'b0, seg_cylinder}
                    || {1'b0, seg_cylinder} + 21'd1 == {1'b0, recent_cylinder});
    end

    // Build the masks of bitmaps freed by each task
    always_comb begin
        recent_free = recent_valid ? 4'b0001 << recent_bitmap : 4'b0000;
        older_free = older_valid ? 4'b0001 << older_bitmap : 4'b0000;
        target_free = 4'b0001 << target;
    end

    // Request the dilations of a closed track and the flush, in this order
    // A band that ends on a dropped track still dilates its last stored track, with no next.
    always_comb begin
        push[0] = recent_valid && track_ends && (stored || seg_band_end);
        push_entry[0] = {1'b0,
                         recent_bitmap,
                         older_valid && older_adjacent,
                         older_bitmap,
                         stored && adjacent,
                         target,
                         older_free | (stored ? 4'b0000 : recent_free)};

        push[1] = stored && band_ends;
        push_entry[1] = {1'b0,
                         target,
                         adjacent,
                         recent_bitmap,
                         1'b0,
                         2'd0,
                         recent_free | target_free};

        push[2] = mark_flush;
        push_entry[2] = {1'b1, 12'd0};
    end

    // Gate the track bookkeeping on an event
    mds_clock_gate u_event_gate (
        .clk        (clk),
        .enable     (seg_valid || gate_rst),
        .test_enable(scan_en),
        .gated_clk  (event_clk)
    );

    // Follow the track and the band
    always_ff @(posedge event_clk) begin
        if (rst) begin
            track_state <= TRACK_IDLE;
            track_bitmap <= 2'd0;
            last_taken <= 2'd3;
            recent_valid <= 1'b0;
            recent_bitmap <= 2'd0;
            older_valid <= 1'b0;
            older_bitmap <= 2'd0;
            older_adjacent <= 1'b0;
        end else begin
            if (track_ends) begin
                track_state <= TRACK_IDLE;
            end else if (take) begin
                track_state <= TRACK_STORE;
            end else if (drop) begin
                track_state <= TRACK_DROP;
            end

            if (take) begin
                last_taken <= candidate;
            end

            if (band_ends) begin
                recent_valid <= 1'b0;
                older_valid <= 1'b0;
            end else if (stored && track_ends) begin
                recent_valid <= 1'b1;
                older_valid <= recent_valid;
            end

            if (take) begin
                track_bitmap <= candidate;
            end

            if (stored && track_ends) begin
                recent_bitmap <= target;
                older_bitmap <= recent_bitmap;
                older_adjacent <= adjacent;
            end
        end

        if (take) begin
            bitmap_cylinder[candidate] <= seg_cylinder;
            bitmap_head[candidate] <= seg_head;
        end

        if (stored && track_ends) begin
            recent_cylinder <= seg_cylinder;
            recent_head <= seg_head;
        end

        if (take) begin
            track_flagged <= store_flag;
        end else if (store_flag) begin
            track_flagged <= 1'b1;
        end

        write_bitmap <= target;
        write_index <= seg_index;
        write_fresh <= take || !track_flagged;
    end

    // Note each stored and each dropped track
    always_ff @(posedge clk) begin
        if (rst) begin
            track_stored <= 1'b0;
            track_dropped <= 1'b0;
        end else begin
            track_stored <= take;
            track_dropped <= drop;
        end
    end

    // Gate the track counters on a stored or dropped track
    mds_clock_gate u_count_gate (
        .clk        (clk),
        .enable     (track_stored || track_dropped || gate_rst),
        .test_enable(scan_en),
        .gated_clk  (count_clk)
    );

    // Count them one cycle later, off the event path
    always_ff @(posedge count_clk) begin
        if (rst) begin
            track_count <= 32'd0;
            track_drops <= 32'd0;
        end else begin
            track_count <= track_count + {31'd0, track_stored};
            track_drops <= track_drops + {31'd0, track_dropped && track_drops != 32'hFFFF_FFFF};
        end
    end

    // Move the bitmaps through their states
    // A task is done only after its merge or stream, long after its last read, so a clear
    // never meets a read of the same bitmap.
    always_ff @(posedge clk) begin
        for (int index = 0; index < 4; index++) begin
            if (rst) begin
                bitmap_state[index] <= BITMAP_CLEARING;
            end else if (take && candidate == 2'(index)) begin
                bitmap_state[index] <= track_ends ? BITMAP_FULL : BITMAP_WRITING;
            end else if (stored && track_ends && target == 2'(index)) begin
                bitmap_state[index] <= BITMAP_FULL;
            end else if (release_valid && release_mask[index]) begin
                bitmap_state[index] <= BITMAP_CLEARING;
            end else if (clearing[index] && clear_address[index] == 8'd255) begin
                bitmap_state[index] <= BITMAP_CLEAN;
            end
        end
    end

    // Find the bitmaps being cleared
    always_comb begin
        for (int index = 0; index < 4; index++) begin
            clearing[index] = bitmap_state[index] == BITMAP_CLEARING;
        end
    end

    // Gate the clear addresses while any bitmap clears
    mds_clock_gate u_clear_gate (
        .clk        (clk),
        .enable     (clearing != 4'b0000 || gate_rst),
        .test_enable(scan_en),
        .gated_clk  (clear_clk)
    );

    // Step each clear address, which wraps back to 0 after the 256th word
    always_ff @(posedge clear_clk) begin
        for (int index = 0; index < 4; index++) begin
            if (rst) begin
                clear_address[index] <= 8'd0;
            end else if (clearing[index]) begin
                clear_address[index] <= clear_address[index] + 8'd1;
            end
        end
    end

    // Queue the tasks and offer them one at a time
    mds_bitmap_queue u_queue (
        .clk            (clk),
        .rst            (rst),
        .gate_rst       (gate_rst),
        .scan_en        (scan_en),
        .push           (push),
        .push_entry     (push_entry),
        .bitmap_cylinder(bitmap_cylinder),
        .bitmap_head    (bitmap_head),
        .task_valid     (task_valid),
        .task_flush     (task_flush),
        .task_center    (task_center),
        .task_prev_valid(task_prev_valid),
        .task_prev      (task_prev),
        .task_next_valid(task_next_valid),
        .task_next      (task_next),
        .task_cylinder  (task_cylinder),
        .task_head      (task_head),
        .task_ready     (task_ready),
        .task_done      (task_done),
        .release_valid  (release_valid),
        .release_mask   (release_mask),
        .pending        (queue_pending)
    );

    // Pass each stored flag to the word buffer one cycle later
    always_ff @(posedge clk) begin
        if (rst) begin
            write_pending <= 1'b0;
        end else begin
            write_pending <= store_flag;
        end
    end

    // Add the flag to the buffer, starting afresh on a new word or track
    always_comb begin
        if (write_fresh || write_index[14:7] != buffer_word) begin
            buffer_next = 128'd0;
        end else begin
            buffer_next = buffer;
        end
        buffer_next[write_index[6:0]] = 1'b1;
    end

    // Gate the word buffer on a stored flag
    mds_clock_gate u_buffer_gate (
        .clk        (clk),
        .enable     (write_pending || gate_rst),
        .test_enable(scan_en),
        .gated_clk  (buffer_clk)
    );

    // Keep the word written last, which is also the write data
    always_ff @(posedge buffer_clk) begin
        buffer <= buffer_next;
        buffer_word <= write_index[14:7];
    end

    // Select the bitmap that stores the buffer in the next cycle
    always_ff @(posedge clk) begin
        if (rst) begin
            store_select <= 4'b0000;
        end else begin
            store_select <= write_pending ? 4'b0001 << write_bitmap : 4'b0000;
        end
    end

    // Register the read request next to the bitmaps
    always_ff @(posedge clk) begin
        if (rst) begin
            request_enable <= 1'b0;
            select_delayed <= 4'b0000;
        end else begin
            request_enable <= read_enable;
            select_delayed <= request_enable ? request_select : 4'b0000;
        end
    end

    // Gate the request address and select on a read
    mds_clock_gate u_request_gate (
        .clk        (clk),
        .enable     (read_enable || gate_rst),
        .test_enable(scan_en),
        .gated_clk  (request_clk)
    );

    always_ff @(posedge request_clk) begin
        request_address <= read_address;
        request_select <= read_select;
    end

    // Drive each bitmap from its clear, the word buffer or the read port
    // Every stored flag writes its whole word, so the last word of a track is in its bitmap
    // two cycles after the track end reaches this unit. Its dilation is offered in the same
    // cycle at the earliest, and its first read reaches the bitmap two cycles after that.
    always_comb begin
        for (int index = 0; index < 4; index++) begin
            sram_enable[index] = 1'b0;
            sram_write[index] = 1'b0;
            sram_address[index] = request_address;
            sram_write_data[index] = buffer & {128{store_select[index]}};

            if (clearing[index]) begin
                sram_enable[index] = 1'b1;
                sram_write[index] = 1'b1;
                sram_address[index] = clear_address[index];
            end else if (store_select[index]) begin
                sram_enable[index] = 1'b1;
                sram_write[index] = 1'b1;
                sram_address[index] = buffer_word;
            end else if (request_enable && request_select[index]) begin
                sram_enable[index] = 1'b1;
            end
        end
    end

    mds_sram_256x128 u_bitmap0 (
        .clk       (clk),
        .scan_en   (scan_en),
        .enable    (sram_enable[0]),
        .write     (sram_write[0]),
        .address   (sram_address[0]),
        .write_data(sram_write_data[0]),
        .read_data (sram_read_data[0])
    );

    mds_sram_256x128 u_bitmap1 (
        .clk       (clk),
        .scan_en   (scan_en),
        .enable    (sram_enable[1]),
        .write     (sram_write[1]),
        .address   (sram_address[1]),
        .write_data(sram_write_data[1]),
        .read_data (sram_read_data[1])
    );

    mds_sram_256x128 u_bitmap2 (
        .clk       (clk),
        .scan_en   (scan_en),
        .enable    (sram_enable[2]),
        .write     (sram_write[2]),
        .address   (sram_address[2]),
        .write_data(sram_write_data[2]),
        .read_data (sram_read_data[2])
    );

    mds_sram_256x128 u_bitmap3 (
        .clk       (clk),
        .scan_en   (scan_en),
        .enable    (sram_enable[3]),
        .write     (sram_write[3]),
        .address   (sram_address[3]),
        .write_data(sram_write_data[3]),
        .read_data (sram_read_data[3])
    );

    // Gate the channels on a read in flight
    mds_clock_gate u_channel_gate (
        .clk        (clk),
        .enable     (select_delayed != 4'b0000 || gate_rst),
        .test_enable(scan_en),
        .gated_clk  (channel_clk)
    );

    // Merge each pair of words under the delayed select
    // Read data is unknown after a cycle without enable, so only selected words pass the AND.
    always_ff @(posedge channel_clk) begin
        channel0 <= (sram_read_data[0] & {128{select_delayed[0]}}) | (sram_read_data[1] & {128{select_delayed[1]}});
        channel1 <= (sram_read_data[2] & {128{select_delayed[2]}}) | (sram_read_data[3] & {128{select_delayed[3]}});
    end

    // Report work queued, running or clearing, and a band end or flush arriving
    always_ff @(posedge clk) begin
        if (rst) begin
            busy <= 1'b1;
        end else begin
            busy <= queue_pending || clearing != 4'b0000 || (seg_valid && seg_band_end) || mark_flush;
        end
    end

endmodule
