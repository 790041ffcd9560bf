// Stage scheduler.
// We decode the loaded slots in order, each iteration a left sweep from stage n-1
// down to 0 and a right sweep back up. A stage issues one array beat a cycle with
// the bank reads behind it and then waits for its last write, except the two
// decision stages, which store nothing. Each beat carries its control down a token
// pipeline to the permutations, butterflies, bank writes and decision captures, and
// the early-stop check of an iteration overlaps the start of the next one.
module stage_scheduler #(
  parameter int P = 32
) (
  input  logic        clk,
  input  logic        reset,

  output logic [1:0]  slot_free,
  input  logic        load_done,
  input  logic        load_slot,
  input  logic [3:0]  load_log2n,
  input  logic [7:0]  load_tag,
  input  logic        load_error,

  input  logic [5:0]  cfg_iter_cap,
  input  logic [2:0]  cfg_norm,
  input  logic        cfg_es_en,

  output logic        result_valid,
  input  logic        result_ready,
  output logic [19:0] result_status,
  output logic [7:0]  result_words,

  output logic [3:0]  access_enable,
  output logic [3:0]  access_write,
  output logic [31:0] access_address,

  output logic        left_read_valid,
  output logic        left_read_odd,
  output logic        right_read_valid,
  output logic        right_read_odd,
  output logic        beat_valid,
  output logic        beat_cross,
  output logic [2:0]  beat_stage,
  output logic [1:0]  beat_sub,
  output logic        beat_zero,

  output logic        array_first_enable,
  output logic        array_second_enable,
  output logic        array_third_enable,
  output logic        array_left,
  output logic [2:0]  array_norm,
  output logic        array_decide,

  output logic        write_beat_valid,
  output logic        write_cross,
  output logic [2:0]  write_stage,
  output logic [1:0]  write_sub,

  output logic        capture_u,
  output logic        capture_x,
  output logic        capture_check,
  output logic        capture_last,
  output logic [2:0]  capture_word,
  output logic [3:0]  decision_log2n,
  input  logic        check_done,
  input  logic        check_pass
);

  localparam int HALVES = 32 / P;
  localparam int HALF_BITS = (P == 32) ? 0 : 1;
  localparam int QUARTERS = 64 / P;
  localparam int QUARTER_BITS = (P == 32) ? 1 : 2;
  localparam int DEPTH = 9;

  // slots
  logic [1:0] slot_loaded;
  logic [1:0] slot_error;
  logic [3:0] slot_log2n [2];
  logic [7:0] slot_tag [2];
  logic       decode_slot;

  // code word being decoded
  logic       busy;
  logic       word_slot;
  logic [3:0] word_log2n;
  logic [3:0] stage_top;
  logic [2:0] word_max;
  logic [4:0] last_within;
  logic [4:0] last_cross;
  logic [7:0] word_tag;
  logic [5:0] word_cap;
  logic [2:0] word_norm;
  logic       word_check;
  logic [5:0] iteration;
  logic       sweep_left;
  logic [3:0] stage;
  logic       issuing;
  logic [4:0] count;
  logic [3:0] tail;

  // pending check and its code word
  logic       check_pending;
  logic       check_final;
  logic [5:0] check_iteration;
  logic       record_slot;
  logic [3:0] record_log2n;
  logic [7:0] record_tag;
  logic       result_slot;

  // stage parameters
  logic [3:0] physical;
  logic [3:0] physical_next;
  logic [2:0] start_max;
  logic [4:0] slot_offset;
  logic [4:0] left_base;
  logic [4:0] right_base;
  logic [4:0] write_base;
  logic [1:0] write_group;
  logic       cross_word;
  logic [1:0] distance;
  logic       decide_u;
  logic       decide_x;
  logic       store;
  logic       zero;
  logic [4:0] issue_last;
  logic [3:0] tail_length;

  // beat of the current count
  logic [4:0] beat_count;
  logic [2:0] within_word;
  logic [1:0] within_sub;
  logic [1:0] read_pair;
  logic [1:0] cross_position;
  logic [1:0] cross_pair;
  logic [1:0] cross_sub;
  logic [2:0] read_first;
  logic [2:0] read_second;
  logic [2:0] cross_first;
  logic [2:0] cross_second;
  logic       cross_last;
  logic       next_read;
  logic [2:0] next_read_word;
  logic       next_beat;
  logic [1:0] next_sub;
  logic       next_complete;
  logic       next_last;
  logic [2:0] next_word_first;
  logic [2:0] next_word_second;

  // sequencing
  logic       stall;
  logic       abandon;
  logic       issue_now;
  logic       stage_end;
  logic       iteration_end;
  logic       finish;
  logic       start;
  logic       produce_plain;
  logic       produce_final;
  logic       produce_error;

  // Token d is in place for the edge d - 1 after the macros sample the read, so
  // token 0 feeds the bank access registers.
  logic [7:0] left_address;
  logic [7:0] right_address;
  logic       token_beat [DEPTH];
  logic       token_cross [DEPTH];
  logic       token_complete [DEPTH];
  logic       token_last [DEPTH];
  logic       token_store [DEPTH];
  logic       token_decide_u [DEPTH];
  logic       token_decide_x [DEPTH];
  logic       token_check [DEPTH];
  logic [1:0] token_group [DEPTH];
  logic [7:0] token_address_first [DEPTH];
  logic [7:0] token_address_second [DEPTH];
  logic [2:0] token_word_first [DEPTH];
  logic [2:0] token_word_second [DEPTH];
  logic [2:0] token_stage [DEPTH];
  logic [1:0] token_sub [DEPTH];
  logic       token_left [DEPTH];
  logic [2:0] token_norm [DEPTH];
  logic       token_zero [DEPTH];
  logic       token_read_left [DEPTH];
  logic       token_read_right [DEPTH];
  logic       token_left_odd [DEPTH];
  logic       token_right_odd [DEPTH];

  // write event, registered one edge ahead of the macro write
  logic       event_valid;
  logic       event_u;
  logic       event_x;
  logic       event_check;
  logic       event_last;
  logic [2:0] event_word;
  logic       event_valid_next;
  logic       event_store_next;
  logic [1:0] event_group_next;
  logic [7:0] event_address_next;
  logic       event_u_next;
  logic       event_x_next;
  logic       event_check_next;
  logic       event_last_next;
  logic [2:0] event_word_next;

  function automatic logic [2:0] pair_first(input logic [1:0] pair, input logic [1:0] span);
    case (span)
      2'd0: pair_first = {pair, 1'b0};
      2'd1: pair_first = {pair[1], 1'b0, pair[0]};
      default: pair_first = {1'b0, pair};
    endcase
  endfunction

  function automatic logic [2:0] pair_second(input logic [1:0] pair, input logic [1:0] span);
    pair_second = pair_first(pair, span) | (3'd1 << span);
  endfunction

  function automatic logic [7:0] word_mask(input logic [3:0] log2n);
    case (log2n)
      4'd9: word_mask = 8'hFF;
      4'd8: word_mask = 8'h0F;
      4'd7: word_mask = 8'h03;
      default: word_mask = 8'h01;
    endcase
  endfunction

  // stage parameters
  assign physical_next = physical + 4'd1;
  assign slot_offset = word_slot ? 5'd5 : 5'd0;
  assign left_base = slot_offset + {2'd0, physical_next[3:1]};
  assign right_base = slot_offset + {2'd0, physical[3:1]};
  assign write_base = sweep_left ? right_base : left_base;
  assign write_group = sweep_left ? {1'b0, physical[0]} : {1'b1, physical_next[0]};
  assign cross_word = stage >= 4'd6;
  assign distance = 2'(stage - 4'd6);
  assign decide_u = sweep_left && stage == 4'd0;
  assign decide_x = !sweep_left && stage == stage_top;
  assign store = !decide_u && !decide_x;
  assign zero = sweep_left && iteration == 6'd1 && stage != 4'd0;

  // last word index of a column, from the length of the slot to start
  always_comb begin
    case (slot_log2n[decode_slot])
      4'd9: start_max = 3'd7;
      4'd8: start_max = 3'd3;
      4'd7: start_max = 3'd1;
      default: start_max = 3'd0;
    endcase
  end

  assign issue_last = cross_word ? last_cross : last_within;

  // After a cross-word decision stage we keep one idle cycle, because a
  // within-word stage would otherwise load the word register while it still
  // holds the second word of the last pair.
  always_comb begin
    if (!store) begin
      tail_length = {3'd0, cross_word};
    end else if (cross_word && P == 32) begin
      tail_length = 4'd8;
    end else begin
      tail_length = 4'd7;
    end
  end

  // beat of the current count
  // Below stage 6 a word is read on its first beat. From stage 6 up the two words
  // of a pair are read on the first two counts of the pair, and the beats run one
  // count behind the reads.
  assign within_word = 3'(count >> HALF_BITS);
  assign within_sub = 2'(count & 5'(HALVES - 1));
  assign read_pair = 2'(count >> QUARTER_BITS);
  assign cross_position = 2'(count & 5'(QUARTERS - 1));
  assign beat_count = count - 5'd1;
  assign cross_pair = 2'(beat_count >> QUARTER_BITS);
  assign cross_sub = 2'(beat_count & 5'(QUARTERS - 1));

  assign read_first = pair_first(read_pair, distance);
  assign read_second = pair_second(read_pair, distance);
  assign cross_first = pair_first(cross_pair, distance);
  assign cross_second = pair_second(cross_pair, distance);
  assign cross_last = cross_pair == word_max[2:1];

  always_comb begin
    if (cross_word) begin
      next_read = cross_position < 2'd2 && count != issue_last;
      next_read_word = cross_position == 2'd1 || cross_position == 2'd3 ? read_second : read_first;
      next_beat = count != 5'd0;
      next_sub = cross_sub;
      next_complete = cross_sub == 2'(QUARTERS - 1);
      next_last = cross_last;
      next_word_first = cross_first;
      next_word_second = cross_second;
    end else begin
      next_read = within_sub == 2'd0;
      next_read_word = within_word;
      next_beat = 1'b1;
      next_sub = within_sub;
      next_complete = within_sub == 2'(HALVES - 1);
      next_last = within_word == word_max;
      next_word_first = within_word;
      next_word_second = within_word;
    end
  end

  // sequencing
  // Left stage 0 overwrites the u register, so it waits until the previous result
  // has been taken and no check still reads the encoded word.
  assign stall = issuing && count == 5'd0 && sweep_left && stage == 4'd0 && (result_valid || check_pending);
  assign abandon = check_done && check_pending && !check_final && check_pass;
  assign issue_now = busy && issuing && !stall && !abandon;
  assign stage_end = busy && !abandon && ((issue_now && count == issue_last && tail_length == 4'd0) || (!issuing && tail == 4'd0));
  assign iteration_end = stage_end && !sweep_left && stage == stage_top;
  assign finish = iteration_end && iteration == word_cap;
  assign start = !busy && slot_loaded[decode_slot] && !slot_error[decode_slot];
  assign produce_plain = finish && !word_check;
  assign produce_final = check_done && check_pending && check_final;
  assign produce_error = !busy && slot_loaded[decode_slot] && slot_error[decode_slot] && !result_valid && !check_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      decode_slot <= 1'b0;
      issuing <= 1'b0;
      count <= '0;
      tail <= '0;
      iteration <= '0;
      sweep_left <= 1'b0;
      stage <= '0;
      word_slot <= 1'b0;
      word_log2n <= 4'd5;
      stage_top <= 4'd4;
      word_max <= '0;
      last_within <= '0;
      last_cross <= '0;
      physical <= '0;
      word_tag <= '0;
      word_cap <= '0;
      word_norm <= '0;
      word_check <= 1'b0;
      decision_log2n <= 4'd5;
    end else begin
      if (start) begin
        busy <= 1'b1;
        decode_slot <= !decode_slot;
        word_slot <= decode_slot;
        word_log2n <= slot_log2n[decode_slot];
        stage_top <= slot_log2n[decode_slot] - 4'd1;
        word_max <= start_max;
        last_within <= 5'(({2'd0, start_max} + 5'd1) * 5'(HALVES)) - 5'd1;
        last_cross <= 5'(({2'd0, start_max} + 5'd1) * 5'(HALVES));
        physical <= 4'd8;
        word_tag <= slot_tag[decode_slot];
        word_cap <= cfg_iter_cap == 6'd0 ? 6'd1 : cfg_iter_cap;
        word_norm <= cfg_norm;
        word_check <= cfg_es_en;
        iteration <= 6'd1;
        sweep_left <= 1'b1;
        stage <= slot_log2n[decode_slot] - 4'd1;
        issuing <= 1'b1;
        count <= '0;
      end else if (produce_error) begin
        decode_slot <= !decode_slot;
      end

      if (abandon || finish) begin
        busy <= 1'b0;
      end

      if (issue_now && sweep_left && stage == 4'd0 && count == 5'd0) begin
        decision_log2n <= word_log2n;
      end

      // counts and tail
      if (issue_now) begin
        if (count != issue_last) begin
          count <= count + 5'd1;
        end else if (tail_length != 4'd0) begin
          issuing <= 1'b0;
          tail <= tail_length - 4'd1;
        end
      end else if (busy && !issuing && tail != 4'd0) begin
        tail <= tail - 4'd1;
      end

      // next stage
      if (stage_end) begin
        issuing <= 1'b1;
        count <= '0;
        if (sweep_left) begin
          if (stage != 4'd0) begin
            stage <= stage - 4'd1;
            physical <= physical - 4'd1;
          end else begin
            sweep_left <= 1'b0;
          end
        end else if (stage != stage_top) begin
          stage <= stage + 4'd1;
          physical <= physical_next;
        end else if (iteration != word_cap) begin
          iteration <= iteration + 6'd1;
          sweep_left <= 1'b1;
          stage <= stage_top;
        end
      end
    end
  end

  // slots
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_loaded <= '0;
      slot_free <= 2'b11;
    end else begin
      if (load_done) begin
        slot_loaded[load_slot] <= 1'b1;
        slot_free[load_slot] <= 1'b0;
      end
      if (start || produce_error) begin
        slot_loaded[decode_slot] <= 1'b0;
      end
      if (result_valid && result_ready) begin
        slot_free[result_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_done) begin
      slot_log2n[load_slot] <= load_log2n;
      slot_tag[load_slot] <= load_tag;
      slot_error[load_slot] <= load_error;
    end
  end

  // check record and result
  always_ff @(posedge clk) begin
    if (reset) begin
      check_pending <= 1'b0;
      check_final <= 1'b0;
      check_iteration <= '0;
      record_slot <= 1'b0;
      record_log2n <= '0;
      record_tag <= '0;
      result_valid <= 1'b0;
      result_status <= '0;
      result_words <= '0;
      result_slot <= 1'b0;
    end else begin
      if (check_done) begin
        check_pending <= 1'b0;
      end
      if (iteration_end && word_check) begin
        check_pending <= 1'b1;
        check_final <= finish;
        check_iteration <= iteration;
        record_slot <= word_slot;
        record_log2n <= word_log2n;
        record_tag <= word_tag;
      end

      if (result_valid && result_ready) begin
        result_valid <= 1'b0;
      end
      if (produce_plain) begin
        result_valid <= 1'b1;
        result_status <= {1'b0, 1'b0, iteration, word_log2n, word_tag};
        result_words <= word_mask(word_log2n);
        result_slot <= word_slot;
      end else if (produce_final || abandon) begin
        result_valid <= 1'b1;
        result_status <= {1'b0, check_pass, check_iteration, record_log2n, record_tag};
        result_words <= word_mask(record_log2n);
        result_slot <= record_slot;
      end else if (produce_error) begin
        result_valid <= 1'b1;
        result_status <= {1'b1, 1'b0, 6'd0, slot_log2n[decode_slot], slot_tag[decode_slot]};
        result_words <= '0;
        result_slot <= decode_slot;
      end
    end
  end

  // token pipeline
  always_ff @(posedge clk) begin
    if (reset || abandon) begin
      for (int d = 0; d < DEPTH; d++) begin
        token_beat[d] <= 1'b0;
        token_read_left[d] <= 1'b0;
        token_read_right[d] <= 1'b0;
      end
    end else begin
      token_beat[0] <= issue_now && next_beat;
      token_read_left[0] <= issue_now && next_read;
      token_read_right[0] <= issue_now && next_read && !zero;
      for (int d = 1; d < DEPTH; d++) begin
        token_beat[d] <= token_beat[d-1];
        token_read_left[d] <= token_read_left[d-1];
        token_read_right[d] <= token_read_right[d-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    left_address <= {left_base, next_read_word};
    right_address <= {right_base, next_read_word};
    token_cross[0] <= cross_word;
    token_complete[0] <= next_complete;
    token_last[0] <= next_last;
    token_store[0] <= store;
    token_decide_u[0] <= decide_u;
    token_decide_x[0] <= decide_x;
    token_check[0] <= word_check;
    token_group[0] <= write_group;
    token_address_first[0] <= {write_base, next_word_first};
    token_address_second[0] <= {write_base, next_word_second};
    token_word_first[0] <= next_word_first;
    token_word_second[0] <= next_word_second;
    token_stage[0] <= stage[2:0];
    token_sub[0] <= next_sub;
    token_left[0] <= sweep_left;
    token_norm[0] <= word_norm;
    token_zero[0] <= zero;
    token_left_odd[0] <= physical_next[0];
    token_right_odd[0] <= physical[0];
    for (int d = 1; d < DEPTH; d++) begin
      token_cross[d] <= token_cross[d-1];
      token_complete[d] <= token_complete[d-1];
      token_last[d] <= token_last[d-1];
      token_store[d] <= token_store[d-1];
      token_decide_u[d] <= token_decide_u[d-1];
      token_decide_x[d] <= token_decide_x[d-1];
      token_check[d] <= token_check[d-1];
      token_group[d] <= token_group[d-1];
      token_address_first[d] <= token_address_first[d-1];
      token_address_second[d] <= token_address_second[d-1];
      token_word_first[d] <= token_word_first[d-1];
      token_word_second[d] <= token_word_second[d-1];
      token_stage[d] <= token_stage[d-1];
      token_sub[d] <= token_sub[d-1];
      token_left[d] <= token_left[d-1];
      token_norm[d] <= token_norm[d-1];
      token_zero[d] <= token_zero[d-1];
      token_left_odd[d] <= token_left_odd[d-1];
      token_right_odd[d] <= token_right_odd[d-1];
    end
  end

  // unit controls
  assign left_read_valid = token_read_left[2];
  assign left_read_odd = token_left_odd[2];
  assign right_read_valid = token_read_right[2];
  assign right_read_odd = token_right_odd[2];
  assign beat_valid = token_beat[2];
  assign beat_cross = token_cross[2];
  assign beat_stage = token_stage[2];
  assign beat_sub = token_sub[2];
  assign beat_zero = token_zero[2];

  assign array_first_enable = token_beat[4];
  assign array_second_enable = token_beat[5];
  assign array_third_enable = token_beat[6];
  assign array_left = token_left[4];
  assign array_norm = token_norm[4];
  assign array_decide = token_decide_u[4] || token_decide_x[4];

  assign write_beat_valid = token_beat[6];
  assign write_cross = token_cross[6];
  assign write_stage = token_stage[6];
  assign write_sub = token_sub[6];

  // write events
  // A word below stage 6 is written after its last beat. From stage 6 up the first
  // word of a pair follows the last beat and the second word comes one cycle later,
  // and at P = 16 the first word leaves one edge early through the bypass.
  if (P == 32) begin : wide_events
    logic first;
    logic second;

    assign first = token_beat[7] && token_complete[7];
    assign second = token_beat[8] && token_cross[8] && token_complete[8];

    always_comb begin
      event_valid_next = first || second;
      if (first) begin
        event_store_next = token_store[7];
        event_group_next = token_group[7];
        event_address_next = token_address_first[7];
        event_u_next = token_decide_u[7];
        event_x_next = token_decide_x[7];
        event_check_next = token_check[7];
        event_last_next = token_last[7] && !token_cross[7];
        event_word_next = token_word_first[7];
      end else begin
        event_store_next = token_store[8];
        event_group_next = token_group[8];
        event_address_next = token_address_second[8];
        event_u_next = token_decide_u[8];
        event_x_next = token_decide_x[8];
        event_check_next = token_check[8];
        event_last_next = token_last[8];
        event_word_next = token_word_second[8];
      end
    end
  end else begin : narrow_events
    logic first_within;
    logic first_cross;
    logic second;

    assign first_within = token_beat[7] && !token_cross[7] && token_complete[7];
    assign first_cross = token_beat[6] && token_cross[6] && token_complete[6];
    assign second = token_beat[7] && token_cross[7] && token_complete[7];

    always_comb begin
      event_valid_next = first_within || first_cross || second;
      if (first_cross) begin
        event_store_next = token_store[6];
        event_group_next = token_group[6];
        event_address_next = token_address_first[6];
        event_u_next = token_decide_u[6];
        event_x_next = token_decide_x[6];
        event_check_next = token_check[6];
        event_last_next = 1'b0;
        event_word_next = token_word_first[6];
      end else begin
        event_store_next = token_store[7];
        event_group_next = token_group[7];
        event_address_next = second ? token_address_second[7] : token_address_first[7];
        event_u_next = token_decide_u[7];
        event_x_next = token_decide_x[7];
        event_check_next = token_check[7];
        event_last_next = token_last[7];
        event_word_next = second ? token_word_second[7] : token_word_first[7];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || abandon) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= event_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    event_u <= event_u_next;
    event_x <= event_x_next;
    event_check <= event_check_next;
    event_last <= event_last_next;
    event_word <= event_word_next;
  end

  assign capture_u = event_valid && event_u;
  assign capture_x = event_valid && event_x && event_check;
  assign capture_check = event_check;
  assign capture_last = event_last;
  assign capture_word = event_word;

  // bank access for the next edge: reads of token 0 and the coming write
  for (genvar g = 0; g < 4; g++) begin : group
    logic read_left;
    logic read_right;
    logic write;

    assign read_left = token_read_left[0] && {1'b0, token_left_odd[0]} == 2'(g);
    assign read_right = token_read_right[0] && {1'b1, token_right_odd[0]} == 2'(g);
    assign write = event_valid_next && event_store_next && event_group_next == 2'(g);
    assign access_enable[g] = read_left || read_right || write;
    assign access_write[g] = write;
    assign access_address[8*g +: 8] = write ? event_address_next : read_left ? left_address : right_address;
  end

endmodule
