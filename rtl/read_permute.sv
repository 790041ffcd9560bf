// Read permutation for one side of the butterfly array.
// We take the word of the even or odd bank group and give every butterfly unit the
// two rows of its pair. Below stage 6 both rows lie in one word, rows i and i + 2^c.
// From stage 6 up the partners lie in two words read on consecutive cycles, so we hold
// the first word and the upper part of the second until the array has taken every
// beat of the pair.
module read_permute #(
  parameter int P = 32
) (
  input  logic           clk,
  input  logic           reset,
  input  logic           test_enable,

  input  logic [383:0]   even_data,
  input  logic [383:0]   odd_data,

  input  logic           read_valid,
  input  logic           read_odd,
  input  logic           beat_valid,
  input  logic           beat_cross,
  input  logic [2:0]     beat_stage,
  input  logic [1:0]     beat_sub,
  input  logic           beat_zero,

  output logic [6*P-1:0] low_data,
  output logic [6*P-1:0] high_data
);

  localparam int HALVES = 32 / P;
  localparam int QUARTERS = 64 / P;
  localparam int GROUPS = P / 4;
  localparam int COPIES = 8;
  localparam int SLICE = 384 / COPIES;

  logic [383:0]        side_data;
  logic [6*HALVES-1:0] within_select;
  logic [QUARTERS-1:0] cross_select;
  logic                first_load;
  logic                second_load;
  logic                permute_load;
  logic [383:0]        hold_first;
  logic [383:6*P]      hold_second;
  logic                first_clock;
  logic                second_clock;
  logic [GROUPS-1:0]   permute_clock;

  function automatic int insert_zero(input int value, input int position);
    insert_zero = ((value >> position) << (position + 1)) | (value & ((1 << position) - 1));
  endfunction

  // Group of the data register in use, one register copy for each 48-bit slice of the word.
  // A single register selected all 384 bits through a buffer tree across the side (13 buffers,
  // about 450 ps, on the worst setup path at SS in the release 1.0 sign-off), so each slice has
  // a copy that placement can put beside its multiplexers. The keep attribute stops synthesis
  // from merging the equal registers.
  for (genvar s = 0; s < COPIES; s++) begin : slice
    logic side_odd;

    (* keep *) always_ff @(posedge clk) begin
      if (reset) begin
        side_odd <= 1'b0;
      end else if (read_valid) begin
        side_odd <= read_odd;
      end
    end

    assign side_data[SLICE*s +: SLICE] = side_odd ? odd_data[SLICE*s +: SLICE] : even_data[SLICE*s +: SLICE];
  end

  // lane selects, decoded one cycle ahead
  always_ff @(posedge clk) begin
    if (reset) begin
      within_select <= '0;
      cross_select <= '0;
      second_load <= 1'b0;
      permute_load <= 1'b0;
    end else begin
      for (int h = 0; h < HALVES; h++) begin
        for (int c = 0; c < 6; c++) begin
          within_select[6*h+c] <= beat_valid && !beat_cross && !beat_zero && beat_stage == 3'(c) && beat_sub == 2'(h);
        end
      end
      for (int q = 0; q < QUARTERS; q++) begin
        cross_select[q] <= beat_valid && beat_cross && !beat_zero && beat_sub == 2'(q);
      end
      second_load <= first_load;
      permute_load <= beat_valid;
    end
  end

  // words of a cross-word pair
  assign first_load = beat_valid && beat_cross && beat_sub == 2'd0;

  clock_gate first_gate (
    .clk(clk),
    .enable(first_load || reset),
    .test_enable(test_enable),
    .gated_clk(first_clock)
  );

  clock_gate second_gate (
    .clk(clk),
    .enable(second_load || reset),
    .test_enable(test_enable),
    .gated_clk(second_clock)
  );

  always_ff @(posedge first_clock) begin
    hold_first <= side_data;
  end

  always_ff @(posedge second_clock) begin
    hold_second <= side_data[383:6*P];
  end

  // butterfly input registers
  for (genvar g = 0; g < GROUPS; g++) begin : group
    clock_gate permute_gate (
      .clk(clk),
      .enable(permute_load || reset),
      .test_enable(test_enable),
      .gated_clk(permute_clock[g])
    );
  end

  for (genvar k = 0; k < P; k++) begin : unit
    logic [5:0] low_next;
    logic [5:0] high_next;
    logic [5:0] high_direct;
    logic [5:0] low_register;
    logic [5:0] high_register;

    assign high_direct = {6{cross_select[0]}} & side_data[6*k +: 6];

    always_comb begin
      low_next = '0;
      high_next = '0;
      for (int h = 0; h < HALVES; h++) begin
        for (int c = 0; c < 6; c++) begin
          low_next |= {6{within_select[6*h+c]}} & side_data[6*insert_zero(k + P*h, c) +: 6];
          high_next |= {6{within_select[6*h+c]}} & side_data[6*(insert_zero(k + P*h, c) + (1 << c)) +: 6];
        end
      end
      for (int q = 0; q < QUARTERS; q++) begin
        low_next |= {6{cross_select[q]}} & hold_first[6*(P*q+k) +: 6];
      end
      high_next |= high_direct;
      for (int q = 1; q < QUARTERS; q++) begin
        high_next |= {6{cross_select[q]}} & hold_second[6*(P*q+k) +: 6];
      end
    end

    always_ff @(posedge permute_clock[k/4]) begin
      low_register <= low_next;
      high_register <= high_next;
    end

    assign low_data[6*k +: 6] = low_register;
    assign high_data[6*k +: 6] = high_register;
  end

endmodule
