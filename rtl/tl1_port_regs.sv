// Request and return port registers of one bank
module tl1_port_regs (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         accept_enable,

  // Request port
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [35:0]  req_addr,
  input  logic [5:0]   req_id,

  // Return port
  output logic         ret_valid,
  output logic [5:0]   ret_id,
  output logic [127:0] ret_data,
  output logic         ret_err,

  // Bank side
  input  logic         bank_req_ready,
  output logic         bank_req_valid,
  output logic [35:0]  bank_req_addr,
  output logic [5:0]   bank_req_id,
  input  logic         bank_ret_valid,
  input  logic [5:0]   bank_ret_id,
  input  logic [127:0] bank_ret_data,
  input  logic         bank_ret_err
);

  logic ret_valid_q;

  // Gate ready with the flush hold and the reset
  assign req_ready = bank_req_ready & accept_enable & core_rst_n;

  // Capture the request (e0)
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bank_req_valid <= 1'b0;
      bank_req_addr <= '0;
      bank_req_id <= '0;
    end else begin
      bank_req_valid <= req_valid & req_ready;
      bank_req_addr <= req_addr;
      bank_req_id <= req_id;
    end
  end

  // Capture the return (e4)
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ret_valid_q <= 1'b0;
      ret_id <= '0;
      ret_data <= '0;
      ret_err <= 1'b0;
    end else begin
      ret_valid_q <= bank_ret_valid;
      ret_id <= bank_ret_id;
      ret_data <= bank_ret_data;
      ret_err <= bank_ret_err;
    end
  end

  assign ret_valid = ret_valid_q & core_rst_n;

endmodule
