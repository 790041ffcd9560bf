// One bank group of three macros, with loader arbitration and the read data register
module message_bank (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,

  input  logic         access_enable,
  input  logic         access_write,
  input  logic [7:0]   access_address,
  input  logic [383:0] write_data,

  input  logic         load_valid,
  output logic         load_ready,
  input  logic [7:0]   load_address,
  input  logic [383:0] load_data,

  output logic [383:0] read_data
);

  logic         decoder_enable;
  logic         decoder_write;
  logic [7:0]   decoder_address;
  logic         read_pending;
  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_address;
  logic [383:0] macro_write_data;
  logic [383:0] macro_read_data;
  logic [2:0]   data_clock;

  // decoder access, registered beside the macros
  always_ff @(posedge clk) begin
    if (reset) begin
      decoder_enable <= 1'b0;
      decoder_write <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      decoder_enable <= access_enable;
      decoder_write <= access_write;
      read_pending <= decoder_enable && !decoder_write;
    end
  end

  always_ff @(posedge clk) begin
    decoder_address <= access_address;
  end

  // the decoder wins, the loader takes free cycles
  assign load_ready = !decoder_enable;
  assign macro_enable = decoder_enable || load_valid;
  assign macro_write = decoder_enable ? decoder_write : 1'b1;
  assign macro_address = decoder_enable ? decoder_address : load_address;
  assign macro_write_data = decoder_enable ? write_data : load_data;

  for (genvar m = 0; m < 3; m++) begin : macro
    sram_256x128 memory (
      .clk(clk),
      .enable(macro_enable),
      .write(macro_write),
      .address(macro_address),
      .write_data(macro_write_data[128*m +: 128]),
      .read_data(macro_read_data[128*m +: 128])
    );

    clock_gate data_gate (
      .clk(clk),
      .enable(read_pending || reset),
      .test_enable(test_enable),
      .gated_clk(data_clock[m])
    );

    logic [127:0] data_register;

    always_ff @(posedge data_clock[m]) begin
      data_register <= macro_read_data[128*m +: 128];
    end

    assign read_data[128*m +: 128] = data_register;
  end

endmodule
