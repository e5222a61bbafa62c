// Register ring node
module tl1_ring_node
  import tl1_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // Ring
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,

  // Commands to the core
  output logic        command_send,
  output logic [5:0]  command,
  input  logic        command_busy,

  // Synchronized core status
  input  logic        core_mode,
  input  logic        flushing,
  input  logic        switch_refused,
  input  logic        fault_lockstep,
  input  logic        fault_axi
);

  logic [1:0]  kind;
  logic [5:0]  hop;
  logic [7:0]  address;
  logic [15:0] write_data;
  logic        access;
  logic        local_access;
  logic        local_write;
  logic        command_write;
  logic [15:0] read_value;
  logic [31:0] out_data;
  logic        out_valid_q;
  logic        requested_mode;
  logic        write_refused;

  assign kind = ring_in_data[31:30];
  assign hop = ring_in_data[29:24];
  assign address = ring_in_data[23:16];
  assign write_data = ring_in_data[15:0];

  assign access = ring_in_valid & ((kind == RING_READ) | (kind == RING_WRITE));
  assign local_access = access & (hop == 6'd0);
  assign local_write = local_access & (kind == RING_WRITE);

  // Decode a write into a command
  always_comb begin
    command = '0;
    case (address)
      REG_MODE: begin
        command[CMD_SET_SPLIT] = ~write_data[0];
        command[CMD_SET_LOCKSTEP] = write_data[0];
      end
      REG_FLUSH: begin
        command[CMD_FLUSH] = 1'b1;
      end
      REG_FAULT: begin
        command[CMD_CLEAR_LOCKSTEP] = write_data[1:0] == 2'b01;
        command[CMD_CLEAR_AXI] = write_data[1:0] == 2'b10;
        command[CMD_CLEAR_BOTH] = write_data[1:0] == 2'b11;
      end
      default: begin
        command = '0;
      end
    endcase
  end

  assign command_write = local_write & (|command);
  assign command_send = command_write & ~command_busy;

  // Keep the requested mode and the refusal flag
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      requested_mode <= 1'b0;
      write_refused <= 1'b0;
    end else if (command_write) begin
      write_refused <= command_busy;
      if (address == REG_MODE && !command_busy) begin
        requested_mode <= write_data[0];
      end
    end
  end

  // Read a register as it was before this packet
  always_comb begin
    case (address)
      REG_ID: read_value = BLOCK_ID;
      REG_MODE: read_value = {14'd0, requested_mode, core_mode};
      REG_FLUSH: read_value = {15'd0, flushing};
      REG_FAULT: read_value = {14'd0, fault_axi, fault_lockstep};
      REG_STATUS: read_value = {11'd0, core_mode, flushing, switch_refused, write_refused, command_busy};
      default: read_value = 16'd0;
    endcase
  end

  // Forward, count down the hop, or answer here
  always_comb begin
    if (local_access) begin
      out_data = {RING_RESPONSE, 6'd0, address, read_value};
    end else if (access) begin
      out_data = {kind, hop - 6'd1, address, write_data};
    end else begin
      out_data = ring_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid_q <= 1'b0;
      ring_out_data <= '0;
    end else begin
      out_valid_q <= ring_in_valid;
      ring_out_data <= out_data;
    end
  end

  assign ring_out_valid = out_valid_q & ring_rst_n;

endmodule
