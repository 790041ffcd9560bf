// APB3 slave for the control and status registers.
// Every transfer is decoded in its setup phase: the read data, the error flag
// and apb_pready are registered there, so the access phase completes at once.
// While the APB side is in reset apb_pready stays low, and a transfer whose
// setup phase fell in reset is decoded in its access phase once reset ends.
module apb_registers #(
  parameter int P = 32
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic [5:0]  iter_cap,
  output logic [2:0]  norm,
  output logic        es_en,
  output logic        config_write,

  input  logic [19:0] latest_status,
  input  logic [15:0] latest_count
);

  localparam logic [11:0] ConfigAddress = 12'h000;
  localparam logic [11:0] StatusAddress = 12'h004;
  localparam logic [11:0] CountAddress = 12'h008;
  localparam logic [11:0] ParamsAddress = 12'h00C;
  localparam logic [5:0] Units = P[5:0];
  localparam logic [31:0] ParamsValue = {16'h0000, 4'd5, 4'd9, 2'b00, Units};

  logic        ready_register;
  logic        decode;
  logic        complete;
  logic        mapped;
  logic        read_only;
  logic        error;
  logic [31:0] read_value;

  // transfer phases
  assign decode = apb_psel && !(apb_penable && ready_register);
  assign complete = apb_psel && apb_penable && apb_pready;
  assign apb_pready = ready_register && !reset;

  // address decode
  always_comb begin
    mapped = 1'b1;
    read_only = 1'b1;
    read_value = 32'h0000_0000;
    case (apb_paddr)
      ConfigAddress: begin
        read_only = 1'b0;
        read_value = {15'h0000, es_en, 5'h00, norm, 2'b00, iter_cap};
      end
      StatusAddress: read_value = {12'h000, latest_status};
      CountAddress: read_value = {16'h0000, latest_count};
      ParamsAddress: read_value = ParamsValue;
      default: mapped = 1'b0;
    endcase
  end

  assign error = !mapped || (apb_pwrite && read_only);

  // response registers
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_register <= 1'b0;
      apb_prdata <= 32'h0000_0000;
      apb_pslverr <= 1'b0;
    end else begin
      ready_register <= decode;
      if (decode) begin
        apb_prdata <= (apb_pwrite || error) ? 32'h0000_0000 : read_value;
        apb_pslverr <= error;
      end
    end
  end

  // CONFIG
  always_ff @(posedge clk) begin
    if (reset) begin
      iter_cap <= 6'd8;
      norm <= 3'd6;
      es_en <= 1'b1;
      config_write <= 1'b0;
    end else begin
      config_write <= complete && apb_pwrite && (apb_paddr == ConfigAddress);
      if (complete && apb_pwrite && (apb_paddr == ConfigAddress)) begin
        iter_cap <= apb_pwdata[5:0];
        norm <= apb_pwdata[10:8];
        es_en <= apb_pwdata[16];
      end
    end
  end

endmodule
