// Message-passing engine: banks, permutations, butterfly array, scheduler and early stop
module decoder_core #(
  parameter int P = 32
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         chan_valid,
  output logic         chan_ready,
  input  logic [7:0]   chan_address,
  input  logic [383:0] chan_data,

  input  logic         prior_valid,
  output logic         prior_ready,
  input  logic         prior_odd,
  input  logic [7:0]   prior_address,
  input  logic [383:0] prior_data,

  output logic [1:0]   slot_free,
  input  logic         load_done,
  input  logic         load_slot,
  input  logic [3:0]   load_log2n,
  input  logic [7:0]   load_tag,
  input  logic         load_error,

  input  logic [5:0]   cfg_iter_cap,
  input  logic [2:0]   cfg_norm,
  input  logic         cfg_es_en,

  output logic         result_valid,
  input  logic         result_ready,
  output logic [511:0] result_bits,
  output logic [19:0]  result_status
);

  logic [3:0]     access_enable;
  logic [3:0]     access_write;
  logic [31:0]    access_address;
  logic [383:0]   write_data;
  logic [63:0]    decision_bits;
  logic [383:0]   read_data [4];
  logic           prior_even_ready;
  logic           prior_odd_ready;

  logic           left_read_valid;
  logic           left_read_odd;
  logic           right_read_valid;
  logic           right_read_odd;
  logic           beat_valid;
  logic           beat_cross;
  logic [2:0]     beat_stage;
  logic [1:0]     beat_sub;
  logic           beat_zero;

  logic           array_first_enable;
  logic           array_second_enable;
  logic           array_third_enable;
  logic           array_left;
  logic [2:0]     array_norm;
  logic           array_decide;
  logic [6*P-1:0] left_low;
  logic [6*P-1:0] left_high;
  logic [6*P-1:0] right_low;
  logic [6*P-1:0] right_high;
  logic [6*P-1:0] result_low;
  logic [6*P-1:0] result_high;

  logic           write_beat_valid;
  logic           write_cross;
  logic [2:0]     write_stage;
  logic [1:0]     write_sub;

  logic           capture_u;
  logic           capture_x;
  logic           capture_check;
  logic           capture_last;
  logic [2:0]     capture_word;
  logic [3:0]     decision_log2n;
  logic [7:0]     result_words;
  logic           check_done;
  logic           check_pass;

  stage_scheduler #(
    .P(P)
  ) scheduler (
    .clk(clk),
    .reset(reset),
    .slot_free(slot_free),
    .load_done(load_done),
    .load_slot(load_slot),
    .load_log2n(load_log2n),
    .load_tag(load_tag),
    .load_error(load_error),
    .cfg_iter_cap(cfg_iter_cap),
    .cfg_norm(cfg_norm),
    .cfg_es_en(cfg_es_en),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_status(result_status),
    .result_words(result_words),
    .access_enable(access_enable),
    .access_write(access_write),
    .access_address(access_address),
    .left_read_valid(left_read_valid),
    .left_read_odd(left_read_odd),
    .right_read_valid(right_read_valid),
    .right_read_odd(right_read_odd),
    .beat_valid(beat_valid),
    .beat_cross(beat_cross),
    .beat_stage(beat_stage),
    .beat_sub(beat_sub),
    .beat_zero(beat_zero),
    .array_first_enable(array_first_enable),
    .array_second_enable(array_second_enable),
    .array_third_enable(array_third_enable),
    .array_left(array_left),
    .array_norm(array_norm),
    .array_decide(array_decide),
    .write_beat_valid(write_beat_valid),
    .write_cross(write_cross),
    .write_stage(write_stage),
    .write_sub(write_sub),
    .capture_u(capture_u),
    .capture_x(capture_x),
    .capture_check(capture_check),
    .capture_last(capture_last),
    .capture_word(capture_word),
    .decision_log2n(decision_log2n),
    .check_done(check_done),
    .check_pass(check_pass)
  );

  // bank groups: l_even, l_odd (channel), r_even and r_odd (prior)
  message_bank left_even (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .access_enable(access_enable[0]),
    .access_write(access_write[0]),
    .access_address(access_address[7:0]),
    .write_data(write_data),
    .load_valid(1'b0),
    .load_ready(),
    .load_address(8'd0),
    .load_data(384'd0),
    .read_data(read_data[0])
  );

  message_bank left_odd (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .access_enable(access_enable[1]),
    .access_write(access_write[1]),
    .access_address(access_address[15:8]),
    .write_data(write_data),
    .load_valid(chan_valid),
    .load_ready(chan_ready),
    .load_address(chan_address),
    .load_data(chan_data),
    .read_data(read_data[1])
  );

  message_bank right_even (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .access_enable(access_enable[2]),
    .access_write(access_write[2]),
    .access_address(access_address[23:16]),
    .write_data(write_data),
    .load_valid(prior_valid && !prior_odd),
    .load_ready(prior_even_ready),
    .load_address(prior_address),
    .load_data(prior_data),
    .read_data(read_data[2])
  );

  message_bank right_odd (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .access_enable(access_enable[3]),
    .access_write(access_write[3]),
    .access_address(access_address[31:24]),
    .write_data(write_data),
    .load_valid(prior_valid && prior_odd),
    .load_ready(prior_odd_ready),
    .load_address(prior_address),
    .load_data(prior_data),
    .read_data(read_data[3])
  );

  assign prior_ready = prior_odd ? prior_odd_ready : prior_even_ready;

  // array inputs
  read_permute #(
    .P(P)
  ) left_side (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .even_data(read_data[0]),
    .odd_data(read_data[1]),
    .read_valid(left_read_valid),
    .read_odd(left_read_odd),
    .beat_valid(beat_valid),
    .beat_cross(beat_cross),
    .beat_stage(beat_stage),
    .beat_sub(beat_sub),
    .beat_zero(1'b0),
    .low_data(left_low),
    .high_data(left_high)
  );

  read_permute #(
    .P(P)
  ) right_side (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .even_data(read_data[2]),
    .odd_data(read_data[3]),
    .read_valid(right_read_valid),
    .read_odd(right_read_odd),
    .beat_valid(beat_valid),
    .beat_cross(beat_cross),
    .beat_stage(beat_stage),
    .beat_sub(beat_sub),
    .beat_zero(beat_zero),
    .low_data(right_low),
    .high_data(right_high)
  );

  // butterfly array
  for (genvar k = 0; k < P; k++) begin : array
    butterfly_unit unit (
      .clk(clk),
      .reset(reset),
      .test_enable(test_enable),
      .first_enable(array_first_enable),
      .second_enable(array_second_enable),
      .third_enable(array_third_enable),
      .direction_left(array_left),
      .norm(array_norm),
      .decide(array_decide),
      .left_low(left_low[6*k +: 6]),
      .left_high(left_high[6*k +: 6]),
      .right_low(right_low[6*k +: 6]),
      .right_high(right_high[6*k +: 6]),
      .result_low(result_low[6*k +: 6]),
      .result_high(result_high[6*k +: 6])
    );
  end

  write_permute #(
    .P(P)
  ) writer (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .low_result(result_low),
    .high_result(result_high),
    .beat_valid(write_beat_valid),
    .beat_cross(write_cross),
    .beat_stage(write_stage),
    .beat_sub(write_sub),
    .write_data(write_data)
  );

  // decisions ride in the sign bits of the write data
  for (genvar l = 0; l < 64; l++) begin : lane
    assign decision_bits[l] = write_data[6*l+5];
  end

  early_stop stop_unit (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .decision_bits(decision_bits),
    .capture_u(capture_u),
    .capture_x(capture_x),
    .capture_check(capture_check),
    .capture_last(capture_last),
    .capture_word(capture_word),
    .decision_log2n(decision_log2n),
    .result_words(result_words),
    .result_bits(result_bits),
    .check_done(check_done),
    .check_pass(check_pass)
  );

endmodule
