// Polar decoder top: stream loader, decoder core, output stream and APB control
module polar_decoder (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_first,
  input  logic [191:0] in_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,
  output logic         out_last,

  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int P = 32;

  // the chains are stitched after placement
  assign scan_out = 9'd0;

  // resets
  logic core_reset;
  logic apb_reset;

  reset_sync core_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(scan_mode),
    .reset(core_reset)
  );

  reset_sync apb_reset_sync (
    .clk(apb_pclk),
    .rst_n(apb_presetn),
    .test_mode(scan_mode),
    .reset(apb_reset)
  );

  // loader to core
  logic         chan_valid;
  logic         chan_ready;
  logic [7:0]   chan_address;
  logic [383:0] chan_data;
  logic         prior_valid;
  logic         prior_ready;
  logic         prior_odd;
  logic [7:0]   prior_address;
  logic [383:0] prior_data;
  logic [1:0]   slot_free;
  logic         load_done;
  logic         load_slot;
  logic [3:0]   load_log2n;
  logic [7:0]   load_tag;
  logic         load_error;

  // core to output
  logic         result_valid;
  logic         result_ready;
  logic [511:0] result_bits;
  logic [19:0]  result_status;

  // configuration and status
  logic [5:0]   config_iter_cap;
  logic [2:0]   config_norm;
  logic         config_es_en;
  logic         config_write;
  logic [19:0]  latest_status;
  logic [15:0]  latest_count;
  logic [5:0]   cfg_iter_cap;
  logic [2:0]   cfg_norm;
  logic         cfg_es_en;
  logic         have_config;

  stream_loader loader (
    .clk(core_clk),
    .reset(core_reset),
    .test_enable(scan_en),
    .have_config(have_config),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_first(in_first),
    .in_data(in_data),
    .chan_valid(chan_valid),
    .chan_ready(chan_ready),
    .chan_address(chan_address),
    .chan_data(chan_data),
    .prior_valid(prior_valid),
    .prior_ready(prior_ready),
    .prior_odd(prior_odd),
    .prior_address(prior_address),
    .prior_data(prior_data),
    .slot_free(slot_free),
    .load_done(load_done),
    .load_slot(load_slot),
    .load_log2n(load_log2n),
    .load_tag(load_tag),
    .load_error(load_error)
  );

  decoder_core #(
    .P(P)
  ) core (
    .clk(core_clk),
    .reset(core_reset),
    .test_enable(scan_en),
    .chan_valid(chan_valid),
    .chan_ready(chan_ready),
    .chan_address(chan_address),
    .chan_data(chan_data),
    .prior_valid(prior_valid),
    .prior_ready(prior_ready),
    .prior_odd(prior_odd),
    .prior_address(prior_address),
    .prior_data(prior_data),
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
    .result_bits(result_bits),
    .result_status(result_status)
  );

  output_stream output_buffer (
    .clk(core_clk),
    .reset(core_reset),
    .test_enable(scan_en),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_bits(result_bits),
    .result_status(result_status),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_last(out_last)
  );

  apb_registers #(
    .P(P)
  ) registers (
    .clk(apb_pclk),
    .reset(apb_reset),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .iter_cap(config_iter_cap),
    .norm(config_norm),
    .es_en(config_es_en),
    .config_write(config_write),
    .latest_status(latest_status),
    .latest_count(latest_count)
  );

  config_sync crossing (
    .apb_clk(apb_pclk),
    .apb_reset(apb_reset),
    .config_write(config_write),
    .config_iter_cap(config_iter_cap),
    .config_norm(config_norm),
    .config_es_en(config_es_en),
    .latest_status(latest_status),
    .latest_count(latest_count),
    .core_clk(core_clk),
    .core_reset(core_reset),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_status(result_status),
    .cfg_iter_cap(cfg_iter_cap),
    .cfg_norm(cfg_norm),
    .cfg_es_en(cfg_es_en),
    .have_config(have_config)
  );

endmodule
