// Decision registers and early-stop check.
// We capture the u decisions of left stage 0 word by word, and with early stop on we
// also keep them re-encoded: the six stages inside a word are applied on capture, and
// the three stages across words in one step once the last word is in. The x decisions
// of right stage n-1 are then compared word by word with the encoded word, and the
// check passes when no lane below N differs.
module early_stop (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic [63:0]  decision_bits,
  input  logic         capture_u,
  input  logic         capture_x,
  input  logic         capture_check,
  input  logic         capture_last,
  input  logic [2:0]   capture_word,
  input  logic [3:0]   decision_log2n,

  input  logic [7:0]   result_words,
  output logic [511:0] result_bits,

  output logic         check_done,
  output logic         check_pass
);

  logic         decision_clock;
  logic [63:0]  decision;
  logic         take_u;
  logic         take_x;
  logic         take_check;
  logic         take_last;
  logic [7:0]   take_word;
  logic         narrow;
  logic [7:0]   word_valid;
  logic         encode_step;
  logic         mismatch_seen;

  logic [63:0]  decision_masked;
  logic [63:0]  word_encoded;
  logic [511:0] encoded;
  logic [511:0] column_encoded;
  logic [63:0]  selected;
  logic         mismatch;

  logic [7:0]   u_clock;
  logic [7:0]   encoded_clock;

  // decision word at the write edge
  clock_gate decision_gate (
    .clk(clk),
    .enable(capture_u || capture_x || reset),
    .test_enable(test_enable),
    .gated_clk(decision_clock)
  );

  always_ff @(posedge decision_clock) begin
    decision <= decision_bits;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      take_u <= 1'b0;
      take_x <= 1'b0;
      take_check <= 1'b0;
      take_last <= 1'b0;
      take_word <= '0;
      narrow <= 1'b0;
      word_valid <= '0;
    end else begin
      take_u <= capture_u;
      take_x <= capture_x;
      take_check <= capture_check;
      take_last <= capture_last;
      take_word <= 8'd1 << capture_word;
      narrow <= decision_log2n == 4'd5;
      case (decision_log2n)
        4'd9: word_valid <= 8'hFF;
        4'd8: word_valid <= 8'h0F;
        4'd7: word_valid <= 8'h03;
        default: word_valid <= 8'h01;
      endcase
    end
  end

  // rows at and above N = 32 stay zero
  assign decision_masked = {decision[63:32] & {32{!narrow}}, decision[31:0]};

  // encoder stages inside a word
  always_comb begin
    word_encoded = decision_masked;
    for (int c = 0; c < 6; c++) begin
      for (int i = 0; i < 64; i++) begin
        if (((i >> c) & 1) == 0) begin
          word_encoded[i] = word_encoded[i] ^ word_encoded[i + (1 << c)];
        end
      end
    end
  end

  // encoder stages across words
  always_comb begin
    column_encoded = encoded;
    for (int w = 0; w < 8; w++) begin
      column_encoded[64*w +: 64] = encoded[64*w +: 64] & {64{word_valid[w]}};
    end
    for (int c = 0; c < 3; c++) begin
      for (int w = 0; w < 8; w++) begin
        if (((w >> c) & 1) == 0) begin
          column_encoded[64*w +: 64] = column_encoded[64*w +: 64] ^ column_encoded[64*(w + (1 << c)) +: 64];
        end
      end
    end
  end

  // u and encoded words
  for (genvar w = 0; w < 8; w++) begin : word
    clock_gate u_gate (
      .clk(clk),
      .enable((take_u && take_word[w]) || reset),
      .test_enable(test_enable),
      .gated_clk(u_clock[w])
    );

    clock_gate encoded_gate (
      .clk(clk),
      .enable((take_u && take_check && take_word[w]) || encode_step || reset),
      .test_enable(test_enable),
      .gated_clk(encoded_clock[w])
    );

    logic [63:0] decided;
    logic [63:0] encoded_word;

    always_ff @(posedge u_clock[w]) begin
      decided <= decision_masked;
    end

    always_ff @(posedge encoded_clock[w]) begin
      encoded_word <= encode_step ? column_encoded[64*w +: 64] : word_encoded;
    end

    assign result_bits[64*w +: 64] = decided & {64{result_words[w]}};
    assign encoded[64*w +: 64] = encoded_word;
  end

  // compare with x
  always_comb begin
    selected = '0;
    for (int w = 0; w < 8; w++) begin
      selected |= encoded[64*w +: 64] & {64{take_word[w]}};
    end
  end

  assign mismatch = |((selected ^ decision) & {{32{!narrow}}, 32'hFFFF_FFFF});

  always_ff @(posedge clk) begin
    if (reset) begin
      encode_step <= 1'b0;
      mismatch_seen <= 1'b0;
      check_done <= 1'b0;
    end else begin
      encode_step <= take_u && take_check && take_last;
      if (encode_step) begin
        mismatch_seen <= 1'b0;
      end else if (take_x && mismatch) begin
        mismatch_seen <= 1'b1;
      end
      check_done <= take_x && take_last;
    end
  end

  assign check_pass = !mismatch_seen;

endmodule
