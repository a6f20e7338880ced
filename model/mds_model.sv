// Makatite-MDS reference model

package mds_model_pkg;

  localparam int MAX_TAPS = 16;
  localparam int MAX_SEGMENTS = 32768;
  localparam int MAX_RUNS = 128;
  localparam int MAX_RECORDS = 256;
  localparam int HISTORY_SIZE = 32;
  localparam int UPDATE_SLOTS = 8;
  localparam int ADAPT_LATENCY = 7;
  localparam int COUNT_LIMIT = 511;
  localparam int REGISTER_WORDS = 32;

  // Word index of each register, byte offset / 4
  localparam int ID_WORD = 0;
  localparam int COMMAND_WORD = 1;
  localparam int STATUS_WORD = 2;
  localparam int TRACK_SEGMENTS_WORD = 4;
  localparam int EQ_CONTROL_WORD = 5;
  localparam int SLICER_TARGET_WORD = 6;
  localparam int ADAPT_FLOOR_WORD = 7;
  localparam int TRACKER_CONTROL_WORD = 8;
  localparam int ASPERITY_WORD = 9;
  localparam int DROPOUT_WORD = 10;
  localparam int WEIGHT_INIT_WORD = 16;
  localparam int WEIGHT_WORD = 32;
  localparam int COUNTER_WORD = 64;

  localparam bit [31:0] BLOCK_ID = 32'h4D44_5331;
  localparam bit [63:0] RECORD_START = 64'h8000_0000_0000_0000;
  localparam bit [63:0] RECORD_EMPTY = 64'h4000_0000_0000_0000;

  class mds_model;

    int taps;

    // Register file and core copy, by word index
    bit [31:0] register_file[REGISTER_WORDS];
    bit [31:0] core_copy[REGISTER_WORDS];

    // Core settings decoded from the core copy
    int segments_per_track;
    int step;
    bit adapt;
    int slicer_target;
    int adapt_floor;
    int baseline_shift;
    int envelope_shift;
    int asperity_level;
    int asperity_count;
    int dropout_level;
    int dropout_run;

    // Equalizer
    int weights[MAX_TAPS];
    int history[HISTORY_SIZE];
    bit [31:0] sample_index;
    bit [31:0] edge_index;
    bit update_pending[UPDATE_SLOTS];
    int update_value[UPDATE_SLOTS][MAX_TAPS];
    int z_value[2];
    int error_sign[2];

    // Tracker
    int baseline;
    int envelope;
    int baseline_level;
    int envelope_level;

    // Open segment
    bit segment_open;
    bit [19:0] open_cylinder;
    bit [3:0] open_head;
    bit [14:0] open_index;
    int hit_count;
    int low_run;
    bit dropout_reached;
    bit [1:0] closed_flags;

    // Stored tracks, a ring of four like the bitmaps
    bit track_stored;
    int track_slot;
    int next_slot;
    bit [19:0] slot_cylinder[4];
    bit [3:0] slot_head[4];
    int slot_flag_count[4];
    int slot_flags[4][MAX_SEGMENTS];

    // Stored tracks of the band still needed for dilation
    bit previous_valid;
    int previous_slot;
    bit older_valid;
    int older_slot;

    // Staged runs and the defect list
    bit [63:0] staged[MAX_RUNS];
    int staged_count;
    bit [63:0] list[MAX_RECORDS];
    bit [63:0] merged[MAX_RECORDS];
    int list_count;

    // Records flushed but not yet popped, {last, data}
    bit [64:0] expected[$];

    // Status counters
    bit [31:0] sample_count;
    bit [31:0] segment_count;
    bit [31:0] asperity_segments;
    bit [31:0] dropout_segments;
    bit [31:0] track_count;
    bit [31:0] track_drops;
    bit [31:0] run_drops;
    bit [31:0] record_drops;
    bit [31:0] records_sent;

    function new(int taps = 12);
      if (taps < 1 || taps > MAX_TAPS) begin
        $fatal(1, "mds_model: %0d taps is outside 1 to %0d", taps, MAX_TAPS);
      end
      this.taps = taps;
      for (int index = 0; index < REGISTER_WORDS; index++) begin
        register_file[index] = reset_value(index);
      end
      core_reset();
    endfunction

    // Register map

    static function bit [31:0] field_mask(int index);
      if (index >= WEIGHT_INIT_WORD && index < WEIGHT_INIT_WORD + MAX_TAPS) begin
        return 32'h000F_FFFF;
      end
      case (index)
        TRACK_SEGMENTS_WORD: return 32'h0000_FFFF;
        EQ_CONTROL_WORD: return 32'h0000_001F;
        SLICER_TARGET_WORD: return 32'h0000_07FF;
        ADAPT_FLOOR_WORD: return 32'h0000_07FF;
        TRACKER_CONTROL_WORD: return 32'h0000_00FF;
        ASPERITY_WORD: return 32'h01FF_07FF;
        DROPOUT_WORD: return 32'h01FF_07FF;
        default: return 32'h0;
      endcase
    endfunction

    static function bit [31:0] reset_value(int index);
      case (index)
        TRACK_SEGMENTS_WORD: return 32'h0000_8000;
        EQ_CONTROL_WORD: return 32'h0000_001A;
        SLICER_TARGET_WORD: return 32'd64;
        ADAPT_FLOOR_WORD: return 32'd0;
        TRACKER_CONTROL_WORD: return 32'h0000_0068;
        ASPERITY_WORD: return 32'h0010_0028;
        DROPOUT_WORD: return 32'h0020_0008;
        WEIGHT_INIT_WORD: return 32'h0004_0000;
        default: return 32'h0;
      endcase
    endfunction

    function void decode_settings();
      int segments;
      segments = int'(core_copy[TRACK_SEGMENTS_WORD][15:0]);
      segments_per_track = segments > MAX_SEGMENTS ? MAX_SEGMENTS : segments;
      step = int'(core_copy[EQ_CONTROL_WORD][3:0]);
      adapt = core_copy[EQ_CONTROL_WORD][4];
      slicer_target = int'(core_copy[SLICER_TARGET_WORD][10:0]);
      adapt_floor = int'(core_copy[ADAPT_FLOOR_WORD][10:0]);
      baseline_shift = int'(core_copy[TRACKER_CONTROL_WORD][3:0]);
      envelope_shift = int'(core_copy[TRACKER_CONTROL_WORD][7:4]);
      asperity_level = int'(core_copy[ASPERITY_WORD][10:0]);
      asperity_count = int'(core_copy[ASPERITY_WORD][24:16]);
      dropout_level = int'(core_copy[DROPOUT_WORD][10:0]);
      dropout_run = int'(core_copy[DROPOUT_WORD][24:16]);
    endfunction

    function int weight_init(int k);
      return int'(signed'(core_copy[WEIGHT_INIT_WORD + k][19:0]));
    endfunction

    // Carry out one write whose handshake has completed
    // A write withdrawn before its handshake, as a master does in its own
    // reset, changes nothing and must not be passed to the model.
    function void write_register(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
      int index;
      bit [31:0] byte_mask;
      index = int'(address[11:2]);

      // Run commands in stream order when several bits are set together
      if (index == COMMAND_WORD) begin
        if (strobe[0] && data[0]) begin
          stop();
        end
        if (strobe[0] && data[1]) begin
          flush();
        end
        if (strobe[0] && data[2]) begin
          load_weights();
        end
        return;
      end

      // Ignore status and unused addresses
      if (index >= REGISTER_WORDS || field_mask(index) == 0) begin
        return;
      end

      // Merge the strobed bytes, then load the core copy
      byte_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      register_file[index] = ((register_file[index] & ~byte_mask) | (data & byte_mask)) & field_mask(index);
      core_copy[index] = register_file[index];
      decode_settings();
    endfunction

    function bit [31:0] read_register(bit [11:0] address);
      int index;
      int k;
      index = int'(address[11:2]);
      if (index == ID_WORD) begin
        return BLOCK_ID;
      end
      // BACKEND_BUSY and STREAMING follow cycle timing, which the model leaves out.
      // BACKEND_BUSY is set in every read from a STOP or FLUSH write until its
      // dilations, merges and stream have ended, so the model's value holds only
      // with the back end idle.
      if (index == STATUS_WORD) begin
        return {30'b0, segment_open, 1'b0};
      end
      if (index < REGISTER_WORDS) begin
        return register_file[index] & field_mask(index);
      end
      if (index >= WEIGHT_WORD && index < WEIGHT_WORD + MAX_TAPS) begin
        k = index - WEIGHT_WORD;
        return weight(k);
      end
      case (index - COUNTER_WORD)
        0: return sample_count;
        1: return segment_count;
        2: return asperity_segments;
        3: return dropout_segments;
        4: return track_count;
        5: return track_drops;
        6: return run_drops;
        7: return record_drops;
        8: return 32'(list_count);
        9: return records_sent;
        default: return 32'h0;
      endcase
    endfunction

    // Resets

    function void core_reset();
      core_copy = register_file;
      decode_settings();
      for (int k = 0; k < MAX_TAPS; k++) begin
        weights[k] = k < taps ? weight_init(k) : 0;
      end
      for (int index = 0; index < HISTORY_SIZE; index++) begin
        history[index] = 0;
      end
      for (int slot = 0; slot < UPDATE_SLOTS; slot++) begin
        update_pending[slot] = 1'b0;
      end
      sample_index = 0;
      edge_index = 0;
      z_value = '{0, 0};
      error_sign = '{0, 0};
      baseline = 0;
      envelope = 0;
      baseline_level = 0;
      envelope_level = 0;
      segment_open = 1'b0;
      hit_count = 0;
      low_run = 0;
      dropout_reached = 1'b0;
      closed_flags = 2'b00;
      track_stored = 1'b0;
      track_slot = 0;
      next_slot = 0;
      previous_valid = 1'b0;
      older_valid = 1'b0;
      staged_count = 0;
      list_count = 0;

      // Drop records not yet transferred, since a core reset ends the stream
      expected.delete();

      sample_count = 0;
      segment_count = 0;
      asperity_segments = 0;
      dropout_segments = 0;
      track_count = 0;
      track_drops = 0;
      run_drops = 0;
      record_drops = 0;
      records_sent = 0;
    endfunction

    function void ctrl_reset();
      for (int index = 0; index < REGISTER_WORDS; index++) begin
        register_file[index] = reset_value(index);
      end
    endfunction

    // Equalizer arithmetic

    static function int saturate(int value, int low, int high);
      if (value < low) begin
        return low;
      end
      if (value > high) begin
        return high;
      end
      return value;
    endfunction

    static function int round_shift(int value, int shift);
      int magnitude;
      if (shift == 0) begin
        return value;
      end
      magnitude = value < 0 ? -value : value;
      magnitude = (magnitude + (1 << (shift - 1))) >> shift;
      return value < 0 ? -magnitude : magnitude;
    endfunction

    static function int slicer_sign(int z, int target);
      int half;
      int decision;
      int error;
      half = target >>> 1;
      decision = z > half ? 1 : (z < -half ? -1 : 0);
      error = decision * target - z;
      return error > 0 ? 1 : (error < 0 ? -1 : 0);
    endfunction

    function int sample_at(bit [31:0] n);
      return history[n % HISTORY_SIZE];
    endfunction

    function int equalize(bit [31:0] n);
      int sum;
      sum = 0;
      for (int k = 0; k < taps; k++) begin
        sum += (weights[k] >>> 8) * sample_at(n - k);
      end
      return saturate(sum >>> 10, -2048, 2047);
    endfunction

    // Core clock edge

    function void cycle(bit read_gate, bit [7:0] sample0, bit [7:0] sample1, bit [19:0] cylinder, bit [3:0] head, bit [14:0] segment);
      int slot;
      slot = int'(edge_index % UPDATE_SLOTS);

      // Add the update of the pair taken seven edges ago
      if (update_pending[slot]) begin
        for (int k = 0; k < taps; k++) begin
          weights[k] = saturate(weights[k] + update_value[slot][k], -524288, 524287);
        end
        update_pending[slot] = 1'b0;
      end

      if (read_gate) begin
        take_pair(int'(signed'(sample0)), int'(signed'(sample1)), cylinder, head, segment);
      end
      edge_index++;
    endfunction

    function void take_pair(int x0, int x1, bit [19:0] cylinder, bit [3:0] head, bit [14:0] segment);
      bit [31:0] n0;
      bit [31:0] n1;
      int slot;
      int old_level;
      int deviation0;
      int deviation1;
      int deviation;

      // Filter both lanes with the current weights
      n0 = sample_index;
      n1 = sample_index + 1;
      history[n0 % HISTORY_SIZE] = x0;
      history[n1 % HISTORY_SIZE] = x1;
      sample_index += 2;
      z_value[0] = equalize(n0);
      z_value[1] = equalize(n1);
      error_sign[0] = slicer_sign(z_value[0], slicer_target);
      error_sign[1] = slicer_sign(z_value[1], slicer_target);

      // Update the envelope and baseline from the old baseline level
      old_level = baseline >>> 8;
      deviation0 = z_value[0] - old_level;
      deviation1 = z_value[1] - old_level;
      deviation0 = deviation0 < 0 ? -deviation0 : deviation0;
      deviation1 = deviation1 < 0 ? -deviation1 : deviation1;
      deviation = deviation0 > deviation1 ? deviation0 : deviation1;
      deviation = deviation > 2047 ? 2047 : deviation;
      envelope = envelope + (((deviation << 8) - envelope) >>> envelope_shift);
      baseline = baseline + ((((z_value[0] + z_value[1]) << 7) - baseline) >>> baseline_shift);
      baseline_level = baseline >>> 8;
      envelope_level = envelope >>> 8;

      // Schedule the weight update unless adaptation is held
      if (adapt && envelope_level >= adapt_floor) begin
        slot = int'((edge_index + ADAPT_LATENCY) % UPDATE_SLOTS);
        for (int k = 0; k < taps; k++) begin
          update_value[slot][k] = round_shift(error_sign[0] * sample_at(n0 - k) + error_sign[1] * sample_at(n1 - k), step);
        end
        update_pending[slot] = 1'b1;
      end

      sample_count += 2;
      classify(cylinder, head, segment);
    endfunction

    // Classifier

    function void classify(bit [19:0] cylinder, bit [3:0] head, bit [14:0] segment);
      int level_magnitude;
      bit new_track;

      // Close the open segment when the tags change
      if (segment_open && (cylinder != open_cylinder || head != open_head || segment != open_index)) begin
        new_track = cylinder != open_cylinder || head != open_head || segment < open_index;
        close_segment(new_track, 1'b0);
      end

      // Open a segment with this pair's tags
      if (!segment_open) begin
        segment_open = 1'b1;
        open_cylinder = cylinder;
        open_head = head;
        open_index = segment;
        hit_count = 0;
        low_run = 0;
        dropout_reached = 1'b0;
      end

      // Count asperity hits and the low run
      level_magnitude = baseline_level < 0 ? -baseline_level : baseline_level;
      if (level_magnitude >= asperity_level && hit_count < COUNT_LIMIT) begin
        hit_count++;
      end
      if (envelope_level < dropout_level) begin
        low_run = low_run < COUNT_LIMIT ? low_run + 1 : COUNT_LIMIT;
      end
      else begin
        low_run = 0;
      end

      // Test the run against DROPOUT.RUN at each pair, while ASPERITY.COUNT is applied at the close
      if (dropout_run != 0 && low_run >= dropout_run) begin
        dropout_reached = 1'b1;
      end
    endfunction

    function void close_segment(bit track_end, bit band_end);
      bit asperity;
      bit dropout;
      asperity = asperity_count != 0 && hit_count >= asperity_count;
      dropout = dropout_reached;
      closed_flags = {dropout, asperity};
      segment_count++;
      if (asperity) begin
        asperity_segments++;
      end
      if (dropout) begin
        dropout_segments++;
      end

      // Store the track when its first segment closes
      if (!track_stored) begin
        track_stored = 1'b1;
        track_slot = next_slot;
        next_slot = (next_slot + 1) % 4;
        slot_cylinder[track_slot] = open_cylinder;
        slot_head[track_slot] = open_head;
        slot_flag_count[track_slot] = 0;
        track_count++;
      end

      // Keep the flag, discarding segments at or beyond N
      if ((asperity || dropout) && int'(open_index) < segments_per_track) begin
        slot_flags[track_slot][slot_flag_count[track_slot]] = int'(open_index);
        slot_flag_count[track_slot]++;
      end
      segment_open = 1'b0;

      if (track_end) begin
        close_track();
      end
      if (band_end) begin
        end_band();
      end
    endfunction

    function void close_track();
      if (previous_valid) begin
        dilate(previous_slot, older_valid, older_slot, 1'b1, track_slot);
      end
      older_valid = previous_valid;
      older_slot = previous_slot;
      previous_valid = 1'b1;
      previous_slot = track_slot;
      track_stored = 1'b0;
    endfunction

    function void end_band();
      if (previous_valid) begin
        dilate(previous_slot, older_valid, older_slot, 1'b0, 0);
      end
      previous_valid = 1'b0;
      older_valid = 1'b0;
    endfunction

    // Dilation and runs

    function bit neighbours(int first, int second);
      int difference;
      difference = int'(slot_cylinder[first]) - int'(slot_cylinder[second]);
      return slot_head[first] == slot_head[second] && (difference == 1 || difference == -1);
    endfunction

    function void dilate(int center, bit prior_valid, int prior, bit following_valid, int following);
      int slots[3];
      int position[3];
      int length[3];
      int smallest;
      int segment;
      int low;
      int high;
      int run_low;
      int run_high;
      bit run_open;

      // Gather the centre track and its neighbours as sorted flag lists
      slots = '{center, prior, following};
      position = '{0, 0, 0};
      length[0] = slot_flag_count[center];
      length[1] = prior_valid && neighbours(prior, center) ? slot_flag_count[prior] : 0;
      length[2] = following_valid && neighbours(following, center) ? slot_flag_count[following] : 0;
      staged_count = 0;
      run_open = 1'b0;
      run_low = 0;
      run_high = 0;

      // Spread each flag to s-1..s+1 and join touching spans into runs
      forever begin
        smallest = -1;
        for (int list_index = 0; list_index < 3; list_index++) begin
          if (position[list_index] < length[list_index]) begin
            segment = slot_flags[slots[list_index]][position[list_index]];
            if (segment < segments_per_track && (smallest < 0 || segment < slot_flags[slots[smallest]][position[smallest]])) begin
              smallest = list_index;
            end
          end
        end
        if (smallest < 0) begin
          break;
        end
        segment = slot_flags[slots[smallest]][position[smallest]];
        position[smallest]++;
        low = segment > 0 ? segment - 1 : 0;
        high = segment + 1 < segments_per_track ? segment + 1 : segments_per_track - 1;
        if (run_open && low <= run_high + 1) begin
          run_high = high > run_high ? high : run_high;
        end
        else begin
          if (run_open) begin
            stage_run(center, run_low, run_high);
          end
          run_open = 1'b1;
          run_low = low;
          run_high = high;
        end
      end
      if (run_open) begin
        stage_run(center, run_low, run_high);
      end

      merge_runs();
    endfunction

    function void stage_run(int center, int first, int last);
      if (staged_count >= MAX_RUNS) begin
        if (run_drops != 32'hFFFF_FFFF) begin
          run_drops++;
        end
        return;
      end
      staged[staged_count] = {2'b00, slot_cylinder[center], slot_head[center], 15'(first), 16'(last - first + 1), 7'b0};
      staged_count++;
    endfunction

    // Merge into the defect list

    function void merge_runs();
      int list_index;
      int staged_index;
      int count;
      bit take_list;
      bit [63:0] record;
      list_index = 0;
      staged_index = 0;
      count = 0;

      // Keep the listed record first on equal keys, then cut at 256
      while (list_index < list_count || staged_index < staged_count) begin
        take_list = staged_index >= staged_count || (list_index < list_count && list[list_index][61:23] <= staged[staged_index][61:23]);
        if (take_list) begin
          record = list[list_index];
          list_index++;
        end
        else begin
          record = staged[staged_index];
          staged_index++;
        end
        if (count < MAX_RECORDS) begin
          merged[count] = record;
          count++;
        end
        else begin
          if (record_drops != 32'hFFFF_FFFF) begin
            record_drops++;
          end
        end
      end
      list = merged;
      list_count = count;
      staged_count = 0;
    endfunction

    // Commands

    function void stop();
      if (segment_open) begin
        close_segment(1'b1, 1'b1);
      end
    endfunction

    function void flush();
      bit [63:0] data;
      if (list_count == 0) begin
        expected.push_back({1'b1, RECORD_START | RECORD_EMPTY});
        records_sent++;
        return;
      end
      for (int index = 0; index < list_count; index++) begin
        data = index == 0 ? (list[index] | RECORD_START) : list[index];
        expected.push_back({index == list_count - 1, data});
        records_sent++;
      end
      list_count = 0;
    endfunction

    function void load_weights();

      // Leave updates in flight queued, so that they land on the loaded weights
      for (int k = 0; k < taps; k++) begin
        weights[k] = weight_init(k);
      end
    endfunction

    // Record stream

    function int unsigned expected_count();
      return expected.size();
    endfunction

    function void expected_pop(output bit [63:0] data, output bit last);
      bit [64:0] entry;
      if (expected.size() == 0) begin
        $error("mds_model: no record expected on the stream");
        data = 64'h0;
        last = 1'b0;
        return;
      end
      entry = expected.pop_front();
      data = entry[63:0];
      last = entry[64];
    endfunction

    function bit [31:0] weight(int k);
      if (k < 0 || k >= taps) begin
        return 32'h0;
      end
      return 32'(weights[k]);
    endfunction

    // Debug views

    function int last_z(int lane);
      return z_value[lane];
    endfunction

    function int last_error_sign(int lane);
      return error_sign[lane];
    endfunction

    function int last_baseline_level();
      return baseline_level;
    endfunction

    function int last_envelope_level();
      return envelope_level;
    endfunction

    function int baseline_register();
      return baseline;
    endfunction

    function int envelope_register();
      return envelope;
    endfunction

    function bit [1:0] last_segment_flags();
      return closed_flags;
    endfunction

    function int list_length();
      return list_count;
    endfunction

    function bit [63:0] list_record(int index);
      return list[index];
    endfunction

  endclass

endpackage
