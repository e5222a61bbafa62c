// Ring to core command handshake and status synchronizers
module tl1_command_cdc (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       core_clk,
  input  logic       core_rst_n,

  // Ring side
  input  logic       command_send,
  input  logic [5:0] command,
  output logic       command_busy,
  output logic       ring_mode,
  output logic       ring_flushing,
  output logic       ring_switch_refused,
  output logic       ring_fault_lockstep,
  output logic       ring_fault_axi,

  // Core side
  output logic [5:0] command_pulse,
  input  logic       core_mode,
  input  logic       core_flushing,
  input  logic       core_switch_refused,
  input  logic       core_fault_lockstep,
  input  logic       core_fault_axi
);

  logic [5:0] request;
  logic [5:0] request_masked;
  logic [5:0] request_core;
  logic [5:0] request_seen;
  logic       acknowledge;
  logic       acknowledge_ring;
  logic [5:0] status_masked;

  // Raise the command, drop it on acknowledge
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= '0;
    end else if (acknowledge_ring) begin
      request <= '0;
    end else if (command_send) begin
      request <= command;
    end
  end

  assign command_busy = (|request) | acknowledge_ring;

  // Hold the request bits low while the ring domain is in reset
  // The ring registers clear only on a ring edge, so without this mask a core that leaves reset first could
  // synchronize their power-up value and act on a command that was never sent.
  assign request_masked = request & {6{ring_rst_n}};

  // Bring the request bits into the core domain
  tl1_sync #(
    .WIDTH (6)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (request_masked),
    .q     (request_core)
  );

  // Act once on a rising bit, acknowledge until the vector is zero
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_seen <= '0;
      acknowledge <= 1'b0;
    end else begin
      request_seen <= request_core;
      acknowledge <= |request_core;
    end
  end

  assign command_pulse = request_core & ~request_seen;

  // Hold the status levels low while the core domain is in reset, for the same reason
  assign status_masked = {acknowledge, core_mode, core_flushing, core_switch_refused, core_fault_lockstep,
    core_fault_axi} & {6{core_rst_n}};

  // Bring the status levels into the ring domain
  tl1_sync #(
    .WIDTH (6)
  ) u_status_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status_masked),
    .q     ({acknowledge_ring, ring_mode, ring_flushing, ring_switch_refused, ring_fault_lockstep, ring_fault_axi})
  );

endmodule
