// Scan shift through all nine chains of the polar_decoder netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int MAX_CYCLES = 8192;

  logic clock = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  // shift mode: both clocks at 100 MHz, test mode and shift enable held high
  always #5 clock = !clock;

  polar_decoder dut (
    .core_clk(clock),
    .core_rst_n(1'b1),
    .in_valid(1'b0),
    .in_ready(),
    .in_first(1'b0),
    .in_data(192'd0),
    .out_valid(),
    .out_ready(1'b0),
    .out_data(),
    .out_last(),
    .apb_pclk(clock),
    .apb_presetn(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  int invert [CHAINS];
  int first_known [CHAINS];
  int compared [CHAINS];
  int errors [CHAINS];
  logic pattern [CHAINS][MAX_CYCLES];
  int bits;
  int cycles;
  int failed;

  initial begin
    string name;
    int value;
    logic [31:0] state;

    // chain lengths and inversions from the run script
    if (!$value$plusargs("bits=%d", bits)) $fatal(1, "SCAN SHIFT FAIL: no +bits");
    cycles = 0;
    for (int k = 0; k < CHAINS; k++) begin
      name = $sformatf("length%0d=%%d", k);
      if (!$value$plusargs(name, value)) $fatal(1, "SCAN SHIFT FAIL: no +length%0d", k);
      length[k] = value;
      name = $sformatf("invert%0d=%%d", k);
      if (!$value$plusargs(name, value)) $fatal(1, "SCAN SHIFT FAIL: no +invert%0d", k);
      invert[k] = value;
      if (length[k] + bits > cycles) cycles = length[k] + bits;
      first_known[k] = -1;
      compared[k] = 0;
      errors[k] = 0;
    end
    if (cycles >= MAX_CYCLES) $fatal(1, "SCAN SHIFT FAIL: %0d cycles exceed %0d", cycles, MAX_CYCLES);

    // pseudo-random pattern, one xorshift stream for each chain
    for (int k = 0; k < CHAINS; k++) begin
      state = 32'h1234_5678 ^ (32'h9e37_79b9 * (k + 1));
      for (int t = 0; t < cycles; t++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[k][t] = state[0];
      end
    end

    // Chain k shows its first known bit after exactly length[k] edges, and from then on
    // scan_out[k] is the bit shifted in length[k] edges earlier, inverted if the chain inverts.
    // Each sample is taken at the falling edge, after t rising edges.
    #1;
    for (int t = 0; t <= cycles; t++) begin
      if (t > 0) @(negedge clock);
      for (int k = 0; k < CHAINS; k++) begin
        if (!$isunknown(scan_out[k]) && first_known[k] < 0) first_known[k] = t;
        if (t >= length[k]) begin
          compared[k]++;
          if (scan_out[k] !== (pattern[k][t - length[k]] ^ invert[k][0])) begin
            if (errors[k] < 5)
              $display("chain %0d: edge %0d reads %b, expected %b", k, t, scan_out[k], pattern[k][t - length[k]] ^ invert[k][0]);
            errors[k]++;
          end
        end
      end
      if (t < cycles)
        for (int k = 0; k < CHAINS; k++) scan_in[k] = pattern[k][t];
    end

    // verdict
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d flops, first known bit after %0d edges, %0d bits compared, %0d wrong",
               k, length[k], first_known[k], compared[k], errors[k]);
      if (first_known[k] != length[k] || errors[k] != 0 || compared[k] < bits) failed++;
    end
    if (failed) $display("SCAN SHIFT FAIL: %0d chains", failed);
    else $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
