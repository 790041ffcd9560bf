// Reset synchronizer and delay for one clock domain, bypassed in test mode
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;
  logic released;
  logic delayed;

  // asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // the reset pin drives reset directly in test mode
  assign released = test_mode ? rst_n : second_stage;

  // The two plain flops make reset assert on a clock edge as well, so the
  // registers, the clock-gate enables and the port gating all change together.
  always_ff @(posedge clk) begin
    delayed <= !released;
    reset <= delayed;
  end

endmodule
