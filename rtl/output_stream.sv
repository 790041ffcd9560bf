// Output buffer and 64-bit output stream.
// A decoded code word is taken whole into the buffer when it is empty, then
// sent as eight data beats and a status beat with out_last. The buffer is
// free again once its status beat has moved to the output register, so the
// next word can enter while that beat waits for out_ready.
module output_stream (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         result_valid,
  output logic         result_ready,
  input  logic [511:0] result_bits,
  input  logic [19:0]  result_status,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,
  output logic         out_last
);

  logic         full;
  logic         capture;
  logic [511:0] buffer;
  logic [19:0]  status;
  logic         buffer_enable;
  logic         buffer_clock;
  logic [3:0]   beat;
  logic         valid_register;
  logic         advance;
  logic         load;
  logic [63:0]  next_data;
  logic         output_enable;
  logic         output_clock;

  assign result_ready = !full;
  assign capture = result_valid && !full;

  // buffer
  assign buffer_enable = capture || reset;

  clock_gate buffer_gate (
    .clk(clk),
    .enable(buffer_enable),
    .test_enable(test_enable),
    .gated_clk(buffer_clock)
  );

  always_ff @(posedge buffer_clock) begin
    buffer <= result_bits;
    status <= result_status;
  end

  // beat sequence
  assign advance = !valid_register || out_ready;
  assign load = advance && full;

  always_ff @(posedge clk) begin
    if (reset) begin
      full <= 1'b0;
      beat <= 4'd0;
      valid_register <= 1'b0;
      out_last <= 1'b0;
    end else begin
      if (capture) begin
        full <= 1'b1;
      end else if (load && beat == 4'd8) begin
        full <= 1'b0;
      end
      if (load) begin
        beat <= (beat == 4'd8) ? 4'd0 : beat + 4'd1;
        out_last <= (beat == 4'd8);
      end
      if (advance) begin
        valid_register <= full;
      end
    end
  end

  assign out_valid = valid_register && !reset;

  // output register
  always_comb begin
    if (beat == 4'd8) begin
      next_data = {44'h000_0000_0000, status};
    end else begin
      next_data = buffer[64*beat +: 64];
    end
  end

  assign output_enable = load || reset;

  clock_gate output_gate (
    .clk(clk),
    .enable(output_enable),
    .test_enable(test_enable),
    .gated_clk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (reset) begin
      out_data <= 64'h0000_0000_0000_0000;
    end else begin
      out_data <= next_data;
    end
  end

endmodule
