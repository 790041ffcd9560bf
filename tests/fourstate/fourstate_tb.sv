// Four-state check that the control outputs of polar_decoder are known after reset
`timescale 1ns/1ps

module fourstate_tb;

  logic core_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic apb_presetn = 1'b1;
  logic in_valid = 1'b0;
  logic in_first = 1'b0;
  logic [191:0] in_data = '0;
  logic out_ready = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire in_ready;
  wire out_valid;
  wire [63:0] out_data;
  wire out_last;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [8:0] scan_out;

  polar_decoder dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_first(in_first),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(9'b0),
    .scan_out(scan_out)
  );

  always #0.4545 core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #2.5 apb_pclk = ~apb_pclk;
  end

  bit skip_reset;
  bit checking = 1'b0;
  int unknown_count = 0;
  int beats = 0;
  int lasts = 0;

  // Control outputs at every edge once both resets have been applied. The XOR
  // reduction stands in for $isunknown, which Icarus gets wrong on a concatenation.
  always @(posedge core_clk)
    if (checking) begin
      if ((^{in_ready, out_valid, out_last}) === 1'bx) begin
        unknown_count++;
        if (unknown_count <= 5)
          $display("%0.3f ns: in_ready %b out_valid %b out_last %b", $realtime, in_ready,
                   out_valid, out_last);
      end
      if (out_valid === 1'b1 && out_ready) begin
        beats++;
        if (out_last === 1'b1)
          lasts++;
      end
    end

  always @(posedge apb_pclk)
    if (checking && (^{apb_pready, apb_pslverr}) === 1'bx) begin
      unknown_count++;
      if (unknown_count <= 5)
        $display("%0.3f ns: apb_pready %b apb_pslverr %b", $realtime, apb_pready, apb_pslverr);
    end

  task automatic core_beat(input logic first, input logic [191:0] data);
    @(posedge core_clk);
    #0.1;
    in_valid = 1'b1;
    in_first = first;
    in_data = data;
    do
      @(posedge core_clk);
    while (in_ready !== 1'b1);
    #0.1;
    in_valid = 1'b0;
    in_first = 1'b0;
  endtask

  task automatic apb_transfer(input logic write, input logic [11:0] address,
                              input logic [31:0] data);
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    do
      @(posedge apb_pclk);
    while (apb_pready !== 1'b1);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    if (!skip_reset) begin
      core_rst_n = 1'b0;
      apb_presetn = 1'b0;
    end
    #60;
    checking = 1'b1;
    #3.1 apb_presetn = 1'b1;
    #7.7 core_rst_n = 1'b1;

    fork
      begin
        apb_transfer(1'b1, 12'h000, 32'h0000_0602);
        apb_transfer(1'b0, 12'h004, 32'h0);
        apb_transfer(1'b0, 12'h010, 32'h0);
      end
      begin
        // one N = 32 code word with all bits at 0 sent clean
        #200;
        out_ready = 1'b1;
        core_beat(1'b1, 192'h5);
        core_beat(1'b0, 192'hFFFF_0000);
        core_beat(1'b0, {32{6'd20}});
      end
      #3000;
    join_any
    #3000;

    if (unknown_count != 0)
      $fatal(1, "FOURSTATE FAIL: %0d unknown control output samples", unknown_count);
    if (beats != 9 || lasts != 1)
      $fatal(1, "FOURSTATE FAIL: %0d output beats and %0d status beats, expected 9 and 1",
             beats, lasts);
    $display("FOURSTATE PASS");
    $finish;
  end

endmodule
