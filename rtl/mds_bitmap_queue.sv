// Bitmap task queue

module mds_bitmap_queue (
    input  logic             clk,
    input  logic             rst,
    input  logic             gate_rst,
    input  logic             scan_en,
    input  logic [2:0]       push,
    input  logic [2:0][12:0] push_entry,
    input  logic [3:0][19:0] bitmap_cylinder,
    input  logic [3:0][3:0]  bitmap_head,
    output logic             task_valid,
    output logic             task_flush,
    output logic [1:0]       task_center,
    output logic             task_prev_valid,
    output logic [1:0]       task_prev,
    output logic             task_next_valid,
    output logic [1:0]       task_next,
    output logic [19:0]      task_cylinder,
    output logic [3:0]       task_head,
    input  logic             task_ready,
    input  logic             task_done,
    output logic             release_valid,
    output logic [3:0]       release_mask,
    output logic             pending
);

    // Every dilation holds its centre bitmap until it has run, so at most four dilations
    // are queued or running, and the core takes a flush only after the previous one has
    // finished. Five entries therefore never overflow.
    localparam logic [2:0] DEPTH = 3'd5;

    // Entry layout: flush, centre, prev valid, prev, next valid, next, free mask
    logic [2:0]       request;
    logic [2:0][12:0] request_entry;
    logic [12:0]      entry [5];
    logic [2:0]       read_pointer;
    logic [2:0]       write_pointer;
    logic [2:0]       count;
    logic             outstanding;
    logic [3:0]       task_free;

    logic [2:0]       position [3];
    logic [1:0]       request_count;
    logic             offer;
    logic [12:0]      head_entry;
    logic             request_clk;
    logic             storage_clk;
    logic             task_clk;

    // Step a pointer around the five entries
    function automatic logic [2:0] advance(input logic [2:0] pointer, input logic [1:0] step);
        logic [3:0] sum;
        sum = {1'b0, pointer} + {2'b00, step};
        if (sum >= {1'b0, DEPTH}) begin
            sum = sum - {1'b0, DEPTH};
        end
        return sum[2:0];
    endfunction

    // Register the requests of one event
    always_ff @(posedge clk) begin
        if (rst) begin
            request <= 3'b000;
        end else begin
            request <= push;
        end
    end

    mds_clock_gate u_request_gate (
        .clk        (clk),
        .enable     (push != 3'b000 || gate_rst),
        .test_enable(scan_en),
        .gated_clk  (request_clk)
    );

    always_ff @(posedge request_clk) begin
        request_entry <= push_entry;
    end

    // Place the requests in order behind the queued tasks
    always_comb begin
        position[0] = write_pointer;
        position[1] = advance(write_pointer, {1'b0, request[0]});
        position[2] = advance(write_pointer, {1'b0, request[0]} + {1'b0, request[1]});
        request_count = {1'b0, request[0]} + {1'b0, request[1]} + {1'b0, request[2]};
        offer = !task_valid && !outstanding && count != 3'd0;
        head_entry = entry[read_pointer];
    end

    // Gate the entries on a request
    mds_clock_gate u_storage_gate (
        .clk        (clk),
        .enable     (request != 3'b000 || gate_rst),
        .test_enable(scan_en),
        .gated_clk  (storage_clk)
    );

    // Write the requests
    always_ff @(posedge storage_clk) begin
        for (int slot = 0; slot < 5; slot++) begin
            if (request[0] && position[0] == 3'(slot)) begin
                entry[slot] <= request_entry[0];
            end else if (request[1] && position[1] == 3'(slot)) begin
                entry[slot] <= request_entry[1];
            end else if (request[2] && position[2] == 3'(slot)) begin
                entry[slot] <= request_entry[2];
            end
        end
    end

    // Track the pointers and the handshake
    always_ff @(posedge clk) begin
        if (rst) begin
            read_pointer <= 3'd0;
            write_pointer <= 3'd0;
            count <= 3'd0;
            task_valid <= 1'b0;
            outstanding <= 1'b0;
        end else begin
            write_pointer <= advance(write_pointer, request_count);
            count <= count + {1'b0, request_count} - {2'b00, offer};

            if (offer) begin
                read_pointer <= advance(read_pointer, 2'd1);
                task_valid <= 1'b1;
            end else if (task_valid && task_ready) begin
                task_valid <= 1'b0;
                outstanding <= 1'b1;
            end else if (outstanding && task_done) begin
                outstanding <= 1'b0;
            end
        end
    end

    // Gate the task register on an offer
    mds_clock_gate u_task_gate (
        .clk        (clk),
        .enable     (offer || gate_rst),
        .test_enable(scan_en),
        .gated_clk  (task_clk)
    );

    // Offer the oldest task with the tags of its centre track
    always_ff @(posedge task_clk) begin
        if (rst) begin
            task_flush <= 1'b0;
            task_center <= 2'd0;
            task_prev_valid <= 1'b0;
            task_prev <= 2'd0;
            task_next_valid <= 1'b0;
            task_next <= 2'd0;
            task_cylinder <= 20'd0;
            task_head <= 4'd0;
            task_free <= 4'd0;
        end else begin
            task_flush <= head_entry[12];
            task_center <= head_entry[11:10];
            task_prev_valid <= head_entry[9];
            task_prev <= head_entry[8:7];
            task_next_valid <= head_entry[6];
            task_next <= head_entry[5:4];
            task_cylinder <= bitmap_cylinder[head_entry[11:10]];
            task_head <= bitmap_head[head_entry[11:10]];
            task_free <= head_entry[3:0];
        end
    end

    // Free the bitmaps of the finished task
    always_comb begin
        release_valid = outstanding && task_done;
        release_mask = task_free;
        pending = request != 3'b000 || count != 3'd0 || task_valid || outstanding;
    end

endmodule
