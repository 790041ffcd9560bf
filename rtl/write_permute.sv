// Write permutation and write data register.
// We put the butterfly results back in lane order in a word register beside the
// macros, which drives the write data of every bank group. From stage 6 up each
// beat carries parts of two words, so we collect both words of the pair and write
// them on consecutive cycles. At P = 16 the last quarter of the first word goes
// straight from the array to the macros, which keeps that loop at ten edges.
module write_permute #(
  parameter int P = 32
) (
  input  logic           clk,
  input  logic           reset,
  input  logic           test_enable,

  input  logic [6*P-1:0] low_result,
  input  logic [6*P-1:0] high_result,

  input  logic           beat_valid,
  input  logic           beat_cross,
  input  logic [2:0]     beat_stage,
  input  logic [1:0]     beat_sub,

  output logic [383:0]   write_data
);

  localparam int HALVES = 32 / P;
  localparam int QUARTERS = 64 / P;

  logic [6*HALVES-1:0] within_select;
  logic [QUARTERS-1:0] cross_select;
  logic                transfer_select;
  logic [3:0]          word_load;
  logic [3:0]          word_clock;
  logic [383:0]        word_next;
  logic [383:0]        word;

  function automatic int remove_bit(input int value, input int position);
    remove_bit = ((value >> (position + 1)) << position) | (value & ((1 << position) - 1));
  endfunction

  // selects, decoded one cycle ahead
  always_ff @(posedge clk) begin
    if (reset) begin
      within_select <= '0;
      cross_select <= '0;
    end else begin
      for (int h = 0; h < HALVES; h++) begin
        for (int c = 0; c < 6; c++) begin
          within_select[6*h+c] <= beat_valid && !beat_cross && beat_stage == 3'(c) && beat_sub == 2'(h);
        end
      end
      for (int q = 0; q < QUARTERS; q++) begin
        cross_select[q] <= beat_valid && beat_cross && beat_sub == 2'(q);
      end
    end
  end

  // word register, gated by quarters
  for (genvar r = 0; r < 4; r++) begin : quarter
    clock_gate word_gate (
      .clk(clk),
      .enable(word_load[r] || reset),
      .test_enable(test_enable),
      .gated_clk(word_clock[r])
    );

    logic [95:0] word_register;

    always_ff @(posedge word_clock[r]) begin
      word_register <= word_next[96*r +: 96];
    end

    assign word[96*r +: 96] = word_register;
  end

  if (P == 32) begin : wide
    logic [191:0] first_low;
    logic [191:0] second_low;
    logic [191:0] second_high;
    logic         pair_clock;
    logic         upper_clock;

    // The first beat of a pair arrives while the word register still holds the
    // second word of the previous pair, so both of its halves wait here.
    clock_gate pair_gate (
      .clk(clk),
      .enable(cross_select[0] || reset),
      .test_enable(test_enable),
      .gated_clk(pair_clock)
    );

    clock_gate upper_gate (
      .clk(clk),
      .enable(cross_select[1] || reset),
      .test_enable(test_enable),
      .gated_clk(upper_clock)
    );

    always_ff @(posedge pair_clock) begin
      first_low <= low_result;
      second_low <= high_result;
    end

    always_ff @(posedge upper_clock) begin
      second_high <= high_result;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        transfer_select <= 1'b0;
      end else begin
        transfer_select <= cross_select[1];
      end
    end

    assign word_load = {4{(|within_select) || cross_select[1] || transfer_select}};

    for (genvar l = 0; l < 64; l++) begin : lane
      logic [5:0] within_next;
      logic [5:0] pair_next;

      always_comb begin
        within_next = '0;
        for (int c = 0; c < 6; c++) begin
          if (((l >> c) & 1) == 1) begin
            within_next |= {6{within_select[c]}} & high_result[6*remove_bit(l, c) +: 6];
          end else begin
            within_next |= {6{within_select[c]}} & low_result[6*remove_bit(l, c) +: 6];
          end
        end
      end

      if (l < 32) begin : lower
        assign pair_next = ({6{cross_select[1]}} & first_low[6*l +: 6]) | ({6{transfer_select}} & second_low[6*l +: 6]);
      end else begin : upper
        assign pair_next = ({6{cross_select[1]}} & low_result[6*(l-32) +: 6]) | ({6{transfer_select}} & second_high[6*(l-32) +: 6]);
      end

      assign word_next[6*l +: 6] = within_next | pair_next;
    end

    assign write_data = word;
  end else begin : narrow
    logic [287:0] second_word;
    logic [2:0]   second_clock;

    for (genvar q = 0; q < 3; q++) begin : partner
      clock_gate second_gate (
        .clk(clk),
        .enable(cross_select[q] || reset),
        .test_enable(test_enable),
        .gated_clk(second_clock[q])
      );

      logic [95:0] second_register;

      always_ff @(posedge second_clock[q]) begin
        second_register <= high_result;
      end

      assign second_word[96*q +: 96] = second_register;
    end

    // the last quarter completes the pair
    assign transfer_select = cross_select[3];

    // A quarter of the word takes within-word results in one of the two beats of
    // the word, which depends on the stage.
    for (genvar r = 0; r < 4; r++) begin : load
      logic [5:0] within_load;

      for (genvar c = 0; c < 6; c++) begin : stage
        assign within_load[c] = within_select[6*(remove_bit(16*r, c) / 16) + c];
      end

      if (r < 3) begin : pair
        assign word_load[r] = (|within_load) || cross_select[r] || transfer_select;
      end else begin : last
        assign word_load[r] = (|within_load) || transfer_select;
      end
    end

    for (genvar l = 0; l < 64; l++) begin : lane
      logic [5:0] within_next;
      logic [5:0] pair_next;

      always_comb begin
        within_next = '0;
        for (int c = 0; c < 6; c++) begin
          if (((l >> c) & 1) == 1) begin
            within_next |= {6{within_select[6*(remove_bit(l, c) / 16) + c]}} & high_result[6*(remove_bit(l, c) % 16) +: 6];
          end else begin
            within_next |= {6{within_select[6*(remove_bit(l, c) / 16) + c]}} & low_result[6*(remove_bit(l, c) % 16) +: 6];
          end
        end
      end

      if (l < 48) begin : lower
        assign pair_next = ({6{cross_select[l/16]}} & low_result[6*(l%16) +: 6]) | ({6{transfer_select}} & second_word[6*l +: 6]);
      end else begin : upper
        assign pair_next = {6{transfer_select}} & high_result[6*(l-48) +: 6];
      end

      assign word_next[6*l +: 6] = within_next | pair_next;
    end

    // first word of a pair leaves with its last quarter taken from the array
    assign write_data[287:0] = word[287:0];
    assign write_data[383:288] = transfer_select ? low_result : word[383:288];
  end

endmodule
