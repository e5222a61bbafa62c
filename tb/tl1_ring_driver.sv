// Register ring driver and monitor
module tl1_ring_driver (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        ring_in_valid,
  output logic [31:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [31:0] ring_out_data
);
  import tl1_ref_pkg::*;

  localparam logic [1:0] KIND_IDLE = 2'b00;
  localparam logic [1:0] KIND_READ = 2'b01;
  localparam logic [1:0] KIND_WRITE = 2'b10;
  localparam logic [1:0] KIND_RESPONSE = 2'b11;

  // Ring cycles since the ring reset was released
  int unsigned cycles_out_of_reset = 0;
  bit monitor_enable = 0;
  int unsigned packets_checked = 0;
  int unsigned packets_dropped_in_reset = 0;
  event packet_taken;

  // Input packet of the previous ring cycle
  logic previous_valid = 0;
  logic [31:0] previous_data = '0;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  // Expected forwarding of a packet that is not handled here
  function automatic logic [31:0] forwarded(logic [31:0] packet);
    if (packet[31:30] == KIND_READ || packet[31:30] == KIND_WRITE)
      return {packet[31:30], packet[29:24] - 6'd1, packet[23:0]};
    return packet;
  endfunction

  // Capture what the node takes at this edge
  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      cycles_out_of_reset <= 0;
      previous_valid <= 1'b0;
    end else begin
      if (cycles_out_of_reset < 1000)
        cycles_out_of_reset <= cycles_out_of_reset + 1;
      previous_valid <= ring_in_valid;
      previous_data <= ring_in_data;
    end
  end

  // Check each output against the packet taken one ring cycle earlier
  always @(negedge ring_clk) begin
    if (monitor_enable && ring_rst_n) begin
      if (ring_out_valid === 1'b1) begin
        check(previous_valid === 1'b1, "ring: output valid without an input packet");
        if (previous_valid && (previous_data[31:30] == KIND_READ || previous_data[31:30] == KIND_WRITE)
            && previous_data[29:24] == 6'd0) begin
          check(ring_out_data[31:16] === {KIND_RESPONSE, 6'd0, previous_data[23:16]},
                $sformatf("ring: response %h to packet %h", ring_out_data, previous_data));
        end else if (previous_valid) begin
          check(ring_out_data === forwarded(previous_data),
                $sformatf("ring: forwarded %h for packet %h", ring_out_data, previous_data));
        end
        packets_checked++;
      end else begin
        check(ring_out_valid === 1'b0, "ring: ring_out_valid unknown");
        if (previous_valid) begin
          if (cycles_out_of_reset >= 4)
            fail($sformatf("ring: packet %h dropped", previous_data));
          else
            packets_dropped_in_reset++;
        end
      end
    end
  end

  // Send one packet and return what leaves in the next ring cycle
  task automatic exchange(input logic [31:0] packet, output logic out_valid, output logic [31:0] out_data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = packet;
    @(posedge ring_clk);
    -> packet_taken;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    out_valid = ring_out_valid;
    out_data = ring_out_data;
  endtask

  // Read or write a register of this node
  task automatic access(input bit write, input logic [7:0] address, input logic [15:0] data, output logic [15:0] value);
    logic out_valid;
    logic [31:0] out_data;
    exchange({write ? KIND_WRITE : KIND_READ, 6'd0, address, data}, out_valid, out_data);
    check(out_valid === 1'b1, $sformatf("ring: no response to %s of register %h", write ? "write" : "read", address));
    check(out_data[31:16] === {KIND_RESPONSE, 6'd0, address},
          $sformatf("ring: response header %h for register %h", out_data[31:16], address));
    value = out_data[15:0];
  endtask

  task automatic read(input logic [7:0] address, output logic [15:0] value);
    access(0, address, 16'h0, value);
  endtask

  task automatic write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] value;
    access(1, address, data, value);
  endtask

  // Two writes in consecutive ring cycles
  task automatic write_pair(input logic [7:0] address0, input logic [15:0] data0,
                            input logic [7:0] address1, input logic [15:0] data1);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {KIND_WRITE, 6'd0, address0, data0};
    @(negedge ring_clk);
    check(ring_out_valid === 1'b1, "ring: no response to the first of two writes");
    ring_in_data = {KIND_WRITE, 6'd0, address1, data1};
    @(negedge ring_clk);
    check(ring_out_valid === 1'b1, "ring: no response to the second of two writes");
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

endmodule
