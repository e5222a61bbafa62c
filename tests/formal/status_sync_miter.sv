// Ring side of the command crossing against its surviving mutant
module status_sync_miter (
  input  logic        ring_clk,
  input  logic        core_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_sync_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  input  logic        core_mode,
  input  logic        core_flushing,
  input  logic        core_switch_refused,
  input  logic        core_fault_lockstep,
  input  logic        core_fault_axi
);

  logic [1:0] ring_edges = '0;
  logic       core_edge = 1'b0;

  // Drive both copies from the same pins and core levels
  status_ring_side #(.MUTANT (1'b0)) u_original (.*);
  status_ring_side #(.MUTANT (1'b1)) u_mutant (.*);

  // Start from both resets, held over two ring edges and one core edge
  always_ff @(posedge ring_clk) begin
    if (ring_edges != 2'd2) begin
      ring_edges <= ring_edges + 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    core_edge <= 1'b1;
  end

  always_comb begin
    if (ring_edges != 2'd2) begin
      assume (!ring_rst_n);
    end
    if (!core_edge) begin
      assume (!core_rst_sync_n);
    end
  end

  // Compare the ring output and the commands that reach the core in every step
  always_comb begin
    if (ring_edges == 2'd2 && core_edge) begin
      ring_out_valid_equal: assert (u_original.ring_out_valid == u_mutant.ring_out_valid);
      ring_out_data_equal: assert (u_original.ring_out_data == u_mutant.ring_out_data);
      command_pulse_equal: assert (u_original.command_pulse == u_mutant.command_pulse);
    end
  end

endmodule

// Ring reset synchronizer, command crossing and ring node, wired as the top wires them in functional mode
module status_ring_side #(
  parameter bit MUTANT = 1'b0
) (
  input  logic        ring_clk,
  input  logic        core_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_sync_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  input  logic        core_mode,
  input  logic        core_flushing,
  input  logic        core_switch_refused,
  input  logic        core_fault_lockstep,
  input  logic        core_fault_axi
);

  logic        ring_rst_sync_n;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic        command_send;
  logic [5:0]  command;
  logic        command_busy;
  logic        ring_mode;
  logic        ring_flushing;
  logic        ring_switch_refused;
  logic        ring_fault_lockstep;
  logic        ring_fault_axi;
  logic [5:0]  command_pulse;

  tl1_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (1'b0),
    .rst_n_out (ring_rst_sync_n)
  );

  if (MUTANT) begin : g_mutant
    tl1_command_cdc_mutant u_command_cdc (
      .ring_clk, .ring_rst_n (ring_rst_sync_n), .core_clk, .core_rst_n (core_rst_sync_n),
      .command_send, .command, .command_busy, .ring_mode, .ring_flushing, .ring_switch_refused,
      .ring_fault_lockstep, .ring_fault_axi, .command_pulse,
      .core_mode, .core_flushing, .core_switch_refused, .core_fault_lockstep, .core_fault_axi
    );
  end else begin : g_original
    tl1_command_cdc u_command_cdc (
      .ring_clk, .ring_rst_n (ring_rst_sync_n), .core_clk, .core_rst_n (core_rst_sync_n),
      .command_send, .command, .command_busy, .ring_mode, .ring_flushing, .ring_switch_refused,
      .ring_fault_lockstep, .ring_fault_axi, .command_pulse,
      .core_mode, .core_flushing, .core_switch_refused, .core_fault_lockstep, .core_fault_axi
    );
  end

  tl1_ring_node u_ring_node (
    .ring_clk, .ring_rst_n (ring_rst_sync_n), .ring_in_valid, .ring_in_data, .ring_out_valid, .ring_out_data,
    .command_send, .command, .command_busy,
    .core_mode (ring_mode), .flushing (ring_flushing), .switch_refused (ring_switch_refused),
    .fault_lockstep (ring_fault_lockstep), .fault_axi (ring_fault_axi)
  );

endmodule
