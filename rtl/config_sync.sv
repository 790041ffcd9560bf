// Configuration and status crossings between the APB and core clocks.
// Each direction is a four-phase handshake of request and acknowledge levels
// around a holding word that has no reset and stays unchanged until the
// acknowledge returns, so the receiver never captures a mixture of two words.
// The core raises its need level from reset until it first holds a
// configuration, and that level keeps the APB side sending.
module config_sync (
  input  logic        apb_clk,
  input  logic        apb_reset,
  input  logic        config_write,
  input  logic [5:0]  config_iter_cap,
  input  logic [2:0]  config_norm,
  input  logic        config_es_en,
  output logic [19:0] latest_status,
  output logic [15:0] latest_count,

  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        result_valid,
  input  logic        result_ready,
  input  logic [19:0] result_status,
  output logic [5:0]  cfg_iter_cap,
  output logic [2:0]  cfg_norm,
  output logic        cfg_es_en,
  output logic        have_config
);

  // APB to core: configuration
  logic       config_pending;
  logic       config_request;
  logic       config_request_synced;
  logic       config_acknowledge;
  logic       config_acknowledge_synced;
  logic       config_need;
  logic       config_need_synced;
  logic       config_send;
  logic       config_capture;
  logic       config_request_seen_low;
  logic [9:0] config_holding;

  bit_sync config_request_sync (
    .clk(core_clk),
    .d(config_request),
    .q(config_request_synced)
  );

  bit_sync config_acknowledge_sync (
    .clk(apb_clk),
    .d(config_acknowledge),
    .q(config_acknowledge_synced)
  );

  bit_sync config_need_sync (
    .clk(apb_clk),
    .d(config_need),
    .q(config_need_synced)
  );

  assign config_send = config_pending && !config_request && !config_acknowledge_synced;

  // The pending flag resets to 1 so that the end of an APB reset sends the
  // reset value of CONFIG.
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      config_pending <= 1'b1;
      config_request <= 1'b0;
    end else begin
      if (config_write || config_need_synced) begin
        config_pending <= 1'b1;
      end else if (config_send) begin
        config_pending <= 1'b0;
      end
      if (config_send) begin
        config_request <= 1'b1;
      end else if (config_acknowledge_synced) begin
        config_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge apb_clk) begin
    if (config_send) begin
      config_holding <= {config_es_en, config_norm, config_iter_cap};
    end
  end

  // A request that is already high when the core leaves reset may have waited
  // through the whole reset and carry a word older than a later CONFIG write.
  // It is acknowledged without a capture, and the need level then brings a
  // fresh word, so in_ready never opens on a stale configuration.
  assign config_capture = config_request_synced && !config_acknowledge && config_request_seen_low;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      config_acknowledge <= 1'b0;
      config_request_seen_low <= 1'b0;
      config_need <= 1'b1;
      cfg_iter_cap <= 6'd8;
      cfg_norm <= 3'd6;
      cfg_es_en <= 1'b1;
    end else begin
      if (!config_request_synced) begin
        config_request_seen_low <= 1'b1;
      end
      config_acknowledge <= config_request_synced;
      if (config_capture) begin
        config_need <= 1'b0;
        cfg_iter_cap <= config_holding[5:0];
        cfg_norm <= config_holding[8:6];
        cfg_es_en <= config_holding[9];
      end
    end
  end

  assign have_config = !config_need;

  // core to APB: status and completion count
  logic        completed;
  logic [19:0] newest_status;
  logic [15:0] newest_count;
  logic        status_pending;
  logic        status_request;
  logic        status_request_synced;
  logic        status_acknowledge;
  logic        status_acknowledge_synced;
  logic [5:0]  settle_count;
  logic        status_send;
  logic        status_capture;
  logic [35:0] status_holding;

  bit_sync status_request_sync (
    .clk(apb_clk),
    .d(status_request),
    .q(status_request_synced)
  );

  bit_sync status_acknowledge_sync (
    .clk(core_clk),
    .d(status_acknowledge),
    .q(status_acknowledge_synced)
  );

  assign completed = result_valid && result_ready;

  // After a core reset the APB side may still capture and acknowledge a
  // request from before the reset. The first transfer waits 32 cycles for
  // that to pass, so the holding word cannot change under the capture.
  assign status_send = status_pending && !status_request && !status_acknowledge_synced && settle_count[5];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      newest_status <= 20'h00000;
      newest_count <= 16'h0000;
      status_pending <= 1'b0;
      status_request <= 1'b0;
      settle_count <= 6'd0;
    end else begin
      if (!settle_count[5]) begin
        settle_count <= settle_count + 6'd1;
      end
      if (completed) begin
        newest_status <= result_status;
        newest_count <= newest_count + 16'd1;
      end
      if (completed) begin
        status_pending <= 1'b1;
      end else if (status_send) begin
        status_pending <= 1'b0;
      end
      if (status_send) begin
        status_request <= 1'b1;
      end else if (status_acknowledge_synced) begin
        status_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (status_send) begin
      status_holding <= {newest_count, newest_status};
    end
  end

  assign status_capture = status_request_synced && !status_acknowledge;

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      status_acknowledge <= 1'b0;
      latest_status <= 20'h00000;
      latest_count <= 16'h0000;
    end else begin
      status_acknowledge <= status_request_synced;
      if (status_capture) begin
        latest_status <= status_holding[19:0];
        latest_count <= status_holding[35:20];
      end
    end
  end

endmodule
