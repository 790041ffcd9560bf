// Input stream parser and message bank loader.
// Beats enter a two-entry buffer whose free space sets in_ready a cycle
// ahead. The parser turns the descriptor into the slot's load parameters,
// each mask beat into up to three prior words, and each pair of LLR beats
// into one channel word, and offers every word to the core as a bank write.
// When the last write of a code word has been granted it pulses load_done.
module stream_loader (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         have_config,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_first,
  input  logic [191:0] in_data,

  output logic         chan_valid,
  input  logic         chan_ready,
  output logic [7:0]   chan_address,
  output logic [383:0] chan_data,

  output logic         prior_valid,
  input  logic         prior_ready,
  output logic         prior_odd,
  output logic [7:0]   prior_address,
  output logic [383:0] prior_data,

  input  logic [1:0]   slot_free,
  output logic         load_done,
  output logic         load_slot,
  output logic [3:0]   load_log2n,
  output logic [7:0]   load_tag,
  output logic         load_error
);

  localparam logic [2:0] Idle = 3'd0;
  localparam logic [2:0] Mask = 3'd1;
  localparam logic [2:0] Llr = 3'd2;
  localparam logic [2:0] Skip = 3'd3;
  localparam logic [2:0] Finish = 3'd4;
  localparam logic [2:0] Done = 3'd5;

  // input buffer
  logic [191:0] entry_data_0;
  logic [191:0] entry_data_1;
  logic         entry_first_0;
  logic         entry_first_1;
  logic         entry_enable_0;
  logic         entry_enable_1;
  logic         entry_clock_0;
  logic         entry_clock_1;
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   occupancy;
  logic [1:0]   occupancy_next;
  logic         ready_register;
  logic         push;
  logic         pop;
  logic         head_valid;
  logic         head_first;
  logic [191:0] head_data;

  assign in_ready = ready_register && !reset;
  assign push = in_valid && in_ready;
  assign entry_enable_0 = (push && !write_pointer) || reset;
  assign entry_enable_1 = (push && write_pointer) || reset;

  clock_gate entry_gate_0 (
    .clk(clk),
    .enable(entry_enable_0),
    .test_enable(test_enable),
    .gated_clk(entry_clock_0)
  );

  always_ff @(posedge entry_clock_0) begin
    entry_data_0 <= in_data;
    entry_first_0 <= in_first;
  end

  clock_gate entry_gate_1 (
    .clk(clk),
    .enable(entry_enable_1),
    .test_enable(test_enable),
    .gated_clk(entry_clock_1)
  );

  always_ff @(posedge entry_clock_1) begin
    entry_data_1 <= in_data;
    entry_first_1 <= in_first;
  end

  assign occupancy_next = occupancy + {1'b0, push} - {1'b0, pop};

  // A beat may arrive at the next edge whether or not the parser takes one,
  // so in_ready needs a free entry after this edge.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      occupancy <= 2'd0;
      ready_register <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
      occupancy <= occupancy_next;
      ready_register <= have_config && occupancy_next != 2'd2;
    end
  end

  assign head_valid = occupancy != 2'd0;
  assign head_data = read_pointer ? entry_data_1 : entry_data_0;

  // The head's in_first bit has a register of its own, so the parser decision
  // does not wait for the wide head select and its 190 loads.
  logic first_next_0;
  logic first_next_1;

  assign first_next_0 = (push && !write_pointer) ? in_first : entry_first_0;
  assign first_next_1 = (push && write_pointer) ? in_first : entry_first_1;

  always_ff @(posedge clk) begin
    if (read_pointer ^ pop) begin
      head_first <= first_next_1;
    end else begin
      head_first <= first_next_0;
    end
  end

  // head beat fields
  logic [191:0] head_clamped;
  logic [3:0]   head_log2n;
  logic         head_length_ok;

  for (genvar lane = 0; lane < 32; lane++) begin : clamp
    assign head_clamped[6*lane +: 6] = (head_data[6*lane +: 6] == 6'b100000) ? 6'b100001 : head_data[6*lane +: 6];
  end

  assign head_log2n = head_data[3:0];
  assign head_length_ok = head_log2n >= 4'd5 && head_log2n <= 4'd9;

  // load parameters of the head descriptor
  logic [2:0] start_last_word;
  logic [3:0] start_last_beat;
  logic [1:0] start_prior_pair;
  logic       start_prior_odd;

  always_comb begin
    case (head_log2n)
      4'd5: begin
        start_last_word = 3'd0;
        start_last_beat = 4'd0;
        start_prior_pair = 2'd2;
        start_prior_odd = 1'b0;
      end
      4'd6: begin
        start_last_word = 3'd0;
        start_last_beat = 4'd1;
        start_prior_pair = 2'd1;
        start_prior_odd = 1'b1;
      end
      4'd7: begin
        start_last_word = 3'd1;
        start_last_beat = 4'd3;
        start_prior_pair = 2'd1;
        start_prior_odd = 1'b0;
      end
      4'd8: begin
        start_last_word = 3'd3;
        start_last_beat = 4'd7;
        start_prior_pair = 2'd0;
        start_prior_odd = 1'b1;
      end
      default: begin
        start_last_word = 3'd7;
        start_last_beat = 4'd15;
        start_prior_pair = 2'd0;
        start_prior_odd = 1'b0;
      end
    endcase
  end

  // parser state
  logic [2:0] state;
  logic       slot;
  logic       single_beat;
  logic [2:0] last_word;
  logic [3:0] last_beat;
  logic [4:0] prior_base;
  logic       prior_base_odd;
  logic [2:0] word_index;
  logic [1:0] mask_index;
  logic [4:0] beat_count;

  logic       chan_free;
  logic       prior_free;
  logic       start;
  logic       emit_prior;
  logic       take_lower;
  logic       emit_chan;
  logic       skip_beat;
  logic       last_prior;
  logic       last_chan;
  logic       odd_beat;

  assign chan_free = !chan_valid || chan_ready;
  assign prior_free = !prior_valid || prior_ready;
  assign last_prior = word_index == last_word;
  assign last_chan = beat_count[3:0] == last_beat;
  assign odd_beat = beat_count[0];

  // A descriptor is taken only when its slot is free. One that arrives in the
  // middle of a code word restarts the load in the same slot, and writes
  // already offered for the dropped word land in that slot harmlessly.
  always_comb begin
    start = 1'b0;
    emit_prior = 1'b0;
    take_lower = 1'b0;
    emit_chan = 1'b0;
    skip_beat = 1'b0;
    if (head_valid && state != Finish && state != Done) begin
      if (head_first) begin
        start = slot_free[slot];
      end else begin
        case (state)
          Mask: emit_prior = prior_free;
          Llr: begin
            if (single_beat || odd_beat) begin
              emit_chan = chan_free;
            end else begin
              take_lower = 1'b1;
            end
          end
          default: skip_beat = 1'b1;
        endcase
      end
    end
  end

  assign pop = start || (emit_prior && (last_prior || mask_index == 2'd2)) || take_lower || emit_chan || skip_beat;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= Idle;
      slot <= 1'b0;
      load_done <= 1'b0;
      load_log2n <= 4'd0;
      load_tag <= 8'd0;
      load_error <= 1'b0;
      single_beat <= 1'b0;
      last_word <= 3'd0;
      last_beat <= 4'd0;
      prior_base <= 5'd0;
      prior_base_odd <= 1'b0;
      word_index <= 3'd0;
      mask_index <= 2'd0;
      beat_count <= 5'd0;
    end else begin
      if (start) begin
        state <= head_length_ok ? Mask : Skip;
        load_log2n <= head_log2n;
        load_tag <= head_data[15:8];
        load_error <= !head_length_ok;
        single_beat <= head_log2n == 4'd5;
        last_word <= start_last_word;
        last_beat <= start_last_beat;
        prior_base <= (slot ? 5'd5 : 5'd0) + {3'd0, start_prior_pair};
        prior_base_odd <= start_prior_odd;
        word_index <= 3'd0;
        mask_index <= 2'd0;
        beat_count <= 5'd0;
      end

      // mask beats
      if (emit_prior) begin
        word_index <= word_index + 3'd1;
        mask_index <= (mask_index == 2'd2) ? 2'd0 : mask_index + 2'd1;
        if (last_prior) begin
          state <= Llr;
        end
      end

      // LLR beats
      if (take_lower || emit_chan) begin
        beat_count <= beat_count + 5'd1;
      end
      if (emit_chan && last_chan) begin
        state <= Finish;
      end

      // beats of a length error, and beats outside a code word
      if (skip_beat && state == Skip) begin
        beat_count <= beat_count + 5'd1;
        if (beat_count == 5'd18) begin
          state <= Finish;
        end
      end

      // the load is done once every write has been granted
      load_done <= 1'b0;
      if (state == Finish && !chan_valid && !prior_valid) begin
        load_done <= 1'b1;
        state <= Done;
      end
      if (state == Done) begin
        slot <= !slot;
        state <= Idle;
      end
    end
  end

  assign load_slot = slot;

  // prior words
  logic [63:0] mask_word;
  logic [63:0] prior_mask;

  always_comb begin
    mask_word = head_data[64*mask_index +: 64];
    if (single_beat) begin
      mask_word[63:32] = 32'h0000_0000;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      prior_valid <= 1'b0;
    end else if (prior_free) begin
      prior_valid <= emit_prior;
    end
  end

  // The word register loads whenever it is free, emitting or not, so the
  // parser decision stays off the enables of its 73 flops. prior_valid marks
  // a loaded word.
  always_ff @(posedge clk) begin
    if (prior_free) begin
      prior_odd <= prior_base_odd;
      prior_address <= {prior_base, word_index};
      prior_mask <= mask_word;
    end
  end

  // a frozen bit reads +31, any other bit 0
  for (genvar lane = 0; lane < 64; lane++) begin : prior_lane
    assign prior_data[6*lane +: 6] = {1'b0, {5{prior_mask[lane]}}};
  end

  // channel words
  logic [191:0] lower_half;
  logic         lower_enable;
  logic         lower_clock;
  logic         chan_enable;
  logic         chan_clock;

  assign lower_enable = take_lower || reset;

  clock_gate lower_gate (
    .clk(clk),
    .enable(lower_enable),
    .test_enable(test_enable),
    .gated_clk(lower_clock)
  );

  always_ff @(posedge lower_clock) begin
    lower_half <= head_clamped;
  end

  assign chan_enable = emit_chan || reset;

  clock_gate chan_gate (
    .clk(clk),
    .enable(chan_enable),
    .test_enable(test_enable),
    .gated_clk(chan_clock)
  );

  // N = 32 fills the lower half of the word and leaves the upper lanes zero
  always_ff @(posedge chan_clock) begin
    if (single_beat) begin
      chan_data <= {192'd0, head_clamped};
    end else begin
      chan_data <= {head_clamped, lower_half};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      chan_valid <= 1'b0;
      chan_address <= 8'd0;
    end else begin
      if (emit_chan) begin
        chan_valid <= 1'b1;
        chan_address <= {slot ? 5'd9 : 5'd4, beat_count[3:1]};
      end else if (chan_ready) begin
        chan_valid <= 1'b0;
      end
    end
  end

endmodule
