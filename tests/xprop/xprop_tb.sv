// Reset and unknown-state testbench
`timescale 1ns/1ps

module xprop_tb;

  localparam realtime CORE_PERIOD = 1.041666ns;
  localparam realtime RING_PERIOD = 10ns;
  localparam int RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 50;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // Idle inputs
  logic         req_valid = 1'b0;
  logic [35:0]  req_addr = '0;
  logic [5:0]   req_id = '0;
  logic         axi_arready = 1'b0;
  logic         axi_rvalid = 1'b0;
  logic [255:0] axi_rdata = '0;
  logic [3:0]   axi_rid = '0;
  logic [1:0]   axi_rresp = '0;
  logic         axi_rlast = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [23:0]  scan_in = '0;

  // Outputs, index 0 a0, 1 a1, 2 b0, 3 b1
  wire [3:0]        req_ready;
  wire [3:0]        ret_valid;
  wire [3:0][5:0]   ret_id;
  wire [3:0][127:0] ret_data;
  wire [3:0]        ret_err;
  wire              axi_arvalid;
  wire [39:0]       axi_araddr;
  wire [3:0]        axi_arid;
  wire [7:0]        axi_arlen;
  wire [2:0]        axi_arsize;
  wire [1:0]        axi_arburst;
  wire              axi_rready;
  wire              ring_out_valid;
  wire [31:0]       ring_out_data;
  wire              fault_lockstep;
  wire              fault_axi;
  wire [23:0]       scan_out;

  tl1_top dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .req_a0_valid   (req_valid),
    .req_a0_ready   (req_ready[0]),
    .req_a0_addr    (req_addr),
    .req_a0_id      (req_id),
    .ret_a0_valid   (ret_valid[0]),
    .ret_a0_id      (ret_id[0]),
    .ret_a0_data    (ret_data[0]),
    .ret_a0_err     (ret_err[0]),
    .req_a1_valid   (req_valid),
    .req_a1_ready   (req_ready[1]),
    .req_a1_addr    (req_addr),
    .req_a1_id      (req_id),
    .ret_a1_valid   (ret_valid[1]),
    .ret_a1_id      (ret_id[1]),
    .ret_a1_data    (ret_data[1]),
    .ret_a1_err     (ret_err[1]),
    .req_b0_valid   (req_valid),
    .req_b0_ready   (req_ready[2]),
    .req_b0_addr    (req_addr),
    .req_b0_id      (req_id),
    .ret_b0_valid   (ret_valid[2]),
    .ret_b0_id      (ret_id[2]),
    .ret_b0_data    (ret_data[2]),
    .ret_b0_err     (ret_err[2]),
    .req_b1_valid   (req_valid),
    .req_b1_ready   (req_ready[3]),
    .req_b1_addr    (req_addr),
    .req_b1_id      (req_id),
    .ret_b1_valid   (ret_valid[3]),
    .ret_b1_id      (ret_id[3]),
    .ret_b1_data    (ret_data[3]),
    .ret_b1_err     (ret_err[3]),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arid       (axi_arid),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rid        (axi_rid),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .fault_lockstep (fault_lockstep),
    .fault_axi      (fault_axi),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run the clocks out of phase, as unrelated clocks
  // The first ring edge comes 5.2 ns after the resets are asserted, or 9.7 ns with +ring_late. The later edge is
  // still inside the ring reset's minimum length but comes after the core has left its own reset.
  initial begin
    #0.3ns;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    if ($test$plusargs("ring_late")) begin
      #4.7ns;
    end else begin
      #0.2ns;
    end
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  int errors = 0;
  bit core_checking = 1'b0;
  bit ring_checking = 1'b0;
  int unknown_count [string];
  realtime unknown_first [string];
  realtime unknown_last [string];

  // Count each unknown value by name, and report the first twenty
  function automatic void record_unknown(string name);
    errors++;
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      unknown_first[name] = $realtime;
    end
    unknown_count[name]++;
    unknown_last[name] = $realtime;
  endfunction

  // Report an unknown control output, or payload that is unknown while its valid is high
  task automatic expect_known(string name, logic [255:0] value, int width);
    logic [255:0] mask;
    mask = (width == 256) ? '1 : ((256'd1 << width) - 1);
    if ($isunknown(value & mask)) begin
      record_unknown(name);
      if (errors <= 20) begin
        $error("xprop: %s is unknown at %0t: %0h", name, $realtime, value & mask);
      end
    end
  endtask

  // Report unknown control state inside the design
  task automatic expect_state(string name, bit unknown);
    if (unknown) begin
      record_unknown(name);
      if (errors <= 20) begin
        $error("xprop: %s is unknown at %0t", name, $realtime);
      end
    end
  endtask

`ifdef XPROP_STATE
  // Check the valids, pointers and state machines by name as well
  // Idle inputs can keep a register that lacks its reset away from the outputs for the whole run, so the control
  // state is read directly. The netlists keep other names, so this part runs on the RTL only.
  `define EXPECT_STATE(path) expect_state(`"path`", $isunknown(dut.path));
  `define BANK_STATE(bank) \
    `EXPECT_STATE(bank.u_lookup.valid) \
    `EXPECT_STATE(bank.u_lookup.pending) \
    `EXPECT_STATE(bank.u_lookup.plru) \
    `EXPECT_STATE(bank.u_lookup.skid_valid) \
    `EXPECT_STATE(bank.u_lookup.s2_valid) \
    `EXPECT_STATE(bank.u_lookup.s2_fresh) \
    `EXPECT_STATE(bank.u_lookup.s3_valid) \
    `EXPECT_STATE(bank.u_lookup.s3_allocate) \
    `EXPECT_STATE(bank.u_lookup.s3_present) \
    `EXPECT_STATE(bank.u_lookup.s3_hit) \
    `EXPECT_STATE(bank.u_slots.to_send) \
    `EXPECT_STATE(bank.u_slots.sent) \
    `EXPECT_STATE(bank.u_slots.miss_valid) \
    `EXPECT_STATE(bank.u_fill.fill_line_valid) \
    `EXPECT_STATE(bank.u_queue.entry_used) \
    `EXPECT_STATE(bank.u_queue.entry_present) \
    `EXPECT_STATE(bank.u_queue.head) \
    `EXPECT_STATE(bank.u_queue.tail) \
    `EXPECT_STATE(bank.u_queue.count) \
    `EXPECT_STATE(bank.u_queue.ret_valid) \
    `EXPECT_STATE(bank.u_queue.req_ready) \
    `EXPECT_STATE(bank.u_queue.idle)

  task automatic check_core_state();
    `BANK_STATE(u_bank0)
    `BANK_STATE(u_bank1)
    `BANK_STATE(u_bank2)
    `BANK_STATE(u_bank3)
    `EXPECT_STATE(u_miss_tracker.entry_state)
    `EXPECT_STATE(u_miss_tracker.grant_q)
    `EXPECT_STATE(u_miss_tracker.last_grant)
    `EXPECT_STATE(u_miss_tracker.order_head)
    `EXPECT_STATE(u_miss_tracker.order_tail)
    `EXPECT_STATE(u_miss_tracker.order_count)
    `EXPECT_STATE(u_miss_tracker.crossbar_read)
    `EXPECT_STATE(u_miss_tracker.read_valid)
    `EXPECT_STATE(u_fill_stage.fill_valid)
    `EXPECT_STATE(u_axi_read.ar_done)
    `EXPECT_STATE(u_lockstep_compare.control_mismatch_q)
    `EXPECT_STATE(u_flush_seq.state)
    `EXPECT_STATE(u_flush_seq.request_seen)
    `EXPECT_STATE(u_flush_seq.pending_flush)
    `EXPECT_STATE(u_flush_seq.pending_switch)
    `EXPECT_STATE(u_flush_seq.active_switch)
    `EXPECT_STATE(u_flush_seq.fault_drain)
    `EXPECT_STATE(u_flush_seq.accept_enable)
    `EXPECT_STATE(u_flush_seq.flush_clear)
    `EXPECT_STATE(u_flush_seq.lockstep)
    `EXPECT_STATE(u_flush_seq.flushing)
    `EXPECT_STATE(u_flush_seq.switch_refused)
    `EXPECT_STATE(u_command_cdc.request_core)
    `EXPECT_STATE(u_command_cdc.request_seen)
    `EXPECT_STATE(u_command_cdc.acknowledge)
`ifdef XPROP_SELFTEST
    `EXPECT_STATE(u_lockstep_compare.inject_kept)
    `EXPECT_STATE(u_lockstep_compare.marker)
    `EXPECT_STATE(u_lockstep_compare.marker_q)
    `EXPECT_STATE(u_lockstep_compare.difference_q)
    `EXPECT_STATE(u_lockstep_compare.quiet_q)
    `EXPECT_STATE(u_lockstep_compare.control_candidate)
    `EXPECT_STATE(u_lockstep_compare.injected)
`endif
`ifdef XPROP_METAL_FIX
    `EXPECT_STATE(u_lockstep_compare.diverged)
`endif
  endtask

  task automatic check_ring_state();
    `EXPECT_STATE(u_command_cdc.request)
    `EXPECT_STATE(u_command_cdc.acknowledge_ring)
    `EXPECT_STATE(u_ring_node.requested_mode)
    `EXPECT_STATE(u_ring_node.write_refused)
`ifdef XPROP_SELFTEST
    `EXPECT_STATE(u_ring_node.selftest_target)
`endif
  endtask
`endif

`ifdef XPROP_NETLIST_STATE
  // Registers of a netlist checked by their instance names, from a file that make writes
  `include "netlist_state.svh"
`endif

  // Check the core-domain outputs at each falling core edge
  always @(negedge core_clk) begin
    if (core_checking) begin
`ifdef XPROP_STATE
      check_core_state();
`endif
`ifdef XPROP_NETLIST_STATE
      check_netlist_state();
`endif
      for (int port = 0; port < 4; port++) begin
        expect_known($sformatf("req_ready[%0d]", port), req_ready[port], 1);
        expect_known($sformatf("ret_valid[%0d]", port), ret_valid[port], 1);
        expect_known($sformatf("ret_err[%0d]", port), ret_err[port], 1);
        if (ret_valid[port] === 1'b1) begin
          expect_known($sformatf("ret_id[%0d]", port), ret_id[port], 6);
          expect_known($sformatf("ret_data[%0d]", port), ret_data[port], 128);
        end
      end
      expect_known("axi_arvalid", axi_arvalid, 1);
      expect_known("axi_rready", axi_rready, 1);
      expect_known("axi_arlen", axi_arlen, 8);
      expect_known("axi_arsize", axi_arsize, 3);
      expect_known("axi_arburst", axi_arburst, 2);
      if (axi_arvalid === 1'b1) begin
        expect_known("axi_araddr", axi_araddr, 40);
        expect_known("axi_arid", axi_arid, 4);
      end
      expect_known("fault_lockstep", fault_lockstep, 1);
      expect_known("fault_axi", fault_axi, 1);
    end
  end

  // Check the ring outputs at each falling ring edge
  always @(negedge ring_clk) begin
    if (ring_checking) begin
`ifdef XPROP_STATE
      check_ring_state();
`endif
      expect_known("ring_out_valid", ring_out_valid, 1);
      if (ring_out_valid === 1'b1) begin
        expect_known("ring_out_data", ring_out_data, 32);
      end
    end
  end

  // Hold each reset for its minimum length with both clocks running, then release it
  // By default both are asserted together, so the core leaves reset first. With +ring_first the core reset starts
  // late enough that the ring leaves reset first, and the core runs from its unknown start state until then.
  task automatic reset_core();
    core_rst_n = 1'b0;
    $display("xprop: core reset asserted at %0t", $realtime);
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_checking = 1'b1;
    #(CORE_PERIOD / 4);
    core_rst_n = 1'b1;
    $display("xprop: core reset released at %0t", $realtime);
  endtask

  task automatic reset_ring();
    ring_rst_n = 1'b0;
    $display("xprop: ring reset asserted at %0t", $realtime);
    repeat (RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_checking = 1'b1;
    #(RING_PERIOD / 4);
    ring_rst_n = 1'b1;
    $display("xprop: ring reset released at %0t", $realtime);
  endtask

  initial begin
    bit ring_first;
    $timeformat(-9, 3, " ns", 0);
    ring_first = $test$plusargs("ring_first");
    $display("xprop: %s reset released first, first ring edge %s, then %0d cycles of each clock with idle inputs",
             ring_first ? "ring" : "core", $test$plusargs("ring_late") ? "late" : "early", RUN_CYCLES);
    fork
      begin
        if (ring_first) begin
          #(RESET_CYCLES * RING_PERIOD + 5ns);
        end
        reset_core();
        repeat (RUN_CYCLES) @(posedge core_clk);
        $display("xprop: %0d core cycles after release, %0d unknown values so far", RUN_CYCLES, errors);
      end
      begin
        reset_ring();
        repeat (RUN_CYCLES) @(posedge ring_clk);
        $display("xprop: %0d ring cycles after release, %0d unknown values so far", RUN_CYCLES, errors);
      end
    join
    @(negedge core_clk);

    foreach (unknown_count[name]) begin
      $display("xprop: %s unknown in %0d samples from %0t to %0t", name, unknown_count[name], unknown_first[name],
               unknown_last[name]);
    end
    if (errors > 0) begin
      $error("xprop: FAIL, %0d unknown values", errors);
    end else begin
      $display("xprop: pass");
    end
    $finish;
  end

endmodule
