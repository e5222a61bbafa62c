// Svishtov-TL1 top-level testbench
`timescale 1ns/1ps

module tl1_top_tb;
  import tl1_ref_pkg::*;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_MODE = 8'h01;
  localparam logic [7:0] REG_FLUSH = 8'h02;
  localparam logic [7:0] REG_FAULT = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h04;
  // Keep equal to the package's queue depth. The package is not imported because netlist runs compile none.
  localparam int QUEUE_DEPTH = 20;

  // Clocks and resets
  real core_period = 1.041667;
  real ring_period = 10.0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  longint unsigned cycle = 0;

  // Request and return ports, index 0 a0, 1 a1, 2 b0, 3 b1
  logic [3:0] req_valid = '0;
  logic [3:0][35:0] req_addr = '0;
  logic [3:0][5:0] req_id = '0;
  logic [3:0] req_ready;
  logic [3:0] ret_valid;
  logic [3:0][5:0] ret_id;
  logic [3:0][127:0] ret_data;
  logic [3:0] ret_err;

  // AXI, ring, fault and scan pins
  logic axi_arvalid;
  logic axi_arready;
  logic [39:0] axi_araddr;
  logic [3:0] axi_arid;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_rvalid;
  logic axi_rready;
  logic [255:0] axi_rdata;
  logic [3:0] axi_rid;
  logic [1:0] axi_rresp;
  logic axi_rlast;
  logic ring_in_valid;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic fault_lockstep;
  logic fault_axi;
  logic [23:0] scan_out;

  tl1_top dut (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .req_a0_valid    (req_valid[0]),
    .req_a0_ready    (req_ready[0]),
    .req_a0_addr     (req_addr[0]),
    .req_a0_id       (req_id[0]),
    .req_a1_valid    (req_valid[1]),
    .req_a1_ready    (req_ready[1]),
    .req_a1_addr     (req_addr[1]),
    .req_a1_id       (req_id[1]),
    .req_b0_valid    (req_valid[2]),
    .req_b0_ready    (req_ready[2]),
    .req_b0_addr     (req_addr[2]),
    .req_b0_id       (req_id[2]),
    .req_b1_valid    (req_valid[3]),
    .req_b1_ready    (req_ready[3]),
    .req_b1_addr     (req_addr[3]),
    .req_b1_id       (req_id[3]),
    .ret_a0_valid    (ret_valid[0]),
    .ret_a0_id       (ret_id[0]),
    .ret_a0_data     (ret_data[0]),
    .ret_a0_err      (ret_err[0]),
    .ret_a1_valid    (ret_valid[1]),
    .ret_a1_id       (ret_id[1]),
    .ret_a1_data     (ret_data[1]),
    .ret_a1_err      (ret_err[1]),
    .ret_b0_valid    (ret_valid[2]),
    .ret_b0_id       (ret_id[2]),
    .ret_b0_data     (ret_data[2]),
    .ret_b0_err      (ret_err[2]),
    .ret_b1_valid    (ret_valid[3]),
    .ret_b1_id       (ret_id[3]),
    .ret_b1_data     (ret_data[3]),
    .ret_b1_err      (ret_err[3]),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_arid        (axi_arid),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rid         (axi_rid),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .fault_lockstep  (fault_lockstep),
    .fault_axi       (fault_axi),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (24'h0),
    .scan_out        (scan_out)
  );

  tl1_axi_l2 l2 (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .arvalid  (axi_arvalid),
    .arready  (axi_arready),
    .araddr   (axi_araddr),
    .arid     (axi_arid),
    .arlen    (axi_arlen),
    .arsize   (axi_arsize),
    .arburst  (axi_arburst),
    .rvalid   (axi_rvalid),
    .rready   (axi_rready),
    .rdata    (axi_rdata),
    .rid      (axi_rid),
    .rresp    (axi_rresp),
    .rlast    (axi_rlast),
    .cycle    (cycle)
  );

  tl1_ring_driver ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data)
  );

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.041667;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(ring_period * 0.37);
    forever begin
      #(ring_period / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // Port drivers and scoreboard

  typedef struct {
    logic [35:0] addr;
    logic [5:0] id;
    int error_expected;
    bit expect_hit;
    longint unsigned not_before;
  } request_t;

  typedef struct {
    logic [35:0] addr;
    logic [5:0] id;
    int error_expected;
    bit expect_hit;
    int unsigned version;
    longint unsigned accept_cycle;
    bit bank_empty;
  } expected_t;

  request_t send_queue [4][$];
  expected_t expected_queue [4][$];
  int unsigned gap_pct [4] = '{0, 0, 0, 0};
  bit pair_gate = 0;
  logic [5:0] next_id [4] = '{6'd0, 6'd0, 6'd0, 6'd0};
  int unsigned accepted_count [4] = '{0, 0, 0, 0};
  int unsigned returned_count [4] = '{0, 0, 0, 0};
  int unsigned returns_total = 0;
  int unsigned errors_returned = 0;
  int max_empty_hit_latency = -1;
  int empty_hits_measured = 0;
  longint unsigned last_accept_cycle [4] = '{0, 0, 0, 0};
  longint unsigned last_return_cycle [4] = '{0, 0, 0, 0};
  logic last_return_err [4] = '{1'b0, 1'b0, 1'b0, 1'b0};

  // Checking state, written by the sequences at the falling edge
  bit armed = 0;
  bit lockstep_mode = 0;
  bit mirror_check = 0;
  bit lockstep_fault_allowed = 0;
  bit axi_fault_allowed = 0;
  bit unique_lines = 0;
  bit port_unchecked [4] = '{0, 0, 0, 0};

  // Fault pin history by cycle
  logic fault_lockstep_history [4096];
  logic fault_axi_history [4096];
  logic [3:0] ready_history [4096];
  logic [3:0] valid_history [4096];
  logic rready_history [4096];

  always @(posedge core_clk) begin
    bit gate [4];
    bit taken [4];
    expected_t entry;
    int latency;

    now_cycle = cycle;
    cycle <= cycle + 1;
    fault_lockstep_history[cycle % 4096] <= fault_lockstep;
    fault_axi_history[cycle % 4096] <= fault_axi;
    ready_history[cycle % 4096] <= req_ready;
    valid_history[cycle % 4096] <= req_valid;
    rready_history[cycle % 4096] <= axi_rready;

    if (!core_rst_n) begin
      // No transfer while the core is in reset
      if (armed) begin
        check(req_ready === 4'b0, $sformatf("request ready %b during core reset", req_ready));
        check(ret_valid === 4'b0, $sformatf("return valid %b during core reset", ret_valid));
        check(axi_arvalid === 1'b0 && axi_rready === 1'b0, "arvalid or rready high during core reset");
      end
      req_valid <= '0;
      for (int p = 0; p < 4; p++) begin
        send_queue[p].delete();
        expected_queue[p].delete();
      end
    end else begin
      if (armed) begin
        check(!$isunknown(req_ready) && !$isunknown(ret_valid), "request ready or return valid unknown");
        check(!$isunknown({fault_lockstep, fault_axi}), "fault pin unknown");
        if (!lockstep_fault_allowed)
          check(fault_lockstep === 1'b0, "fault_lockstep raised");
        if (!axi_fault_allowed)
          check(fault_axi === 1'b0, "fault_axi raised");
      end

      // Check lockstep returns
      for (int pair = 0; pair < 2; pair++) begin
        bit differ;
        differ = ret_valid[pair] != ret_valid[pair + 2];
        if (ret_valid[pair] && ret_valid[pair + 2])
          differ = ret_id[pair] != ret_id[pair + 2] || ret_data[pair] != ret_data[pair + 2] || ret_err[pair] != ret_err[pair + 2];
        if (lockstep_mode && differ)
          check(fault_lockstep === 1'b1, $sformatf("pair %0d returns differ and fault_lockstep is low in that cycle", pair));
        if (mirror_check)
          check(!differ, $sformatf("pair %0d returns differ under mirrored traffic", pair));
      end

      // Take the random gates, shared within a pair when asked
      for (int p = 0; p < 4; p++)
        gate[p] = $urandom_range(99) >= gap_pct[p];
      if (pair_gate) begin
        gate[2] = gate[0];
        gate[3] = gate[1];
      end

      for (int p = 0; p < 4; p++) begin
        // Record an accepted request
        taken[p] = req_valid[p] && req_ready[p];
        if (taken[p]) begin
          request_t request;
          request = send_queue[p].pop_front();
          entry.addr = request.addr;
          entry.id = request.id;
          entry.error_expected = request.error_expected;
          entry.expect_hit = request.expect_hit;
          entry.version = l2.version;
          entry.accept_cycle = cycle;
          entry.bank_empty = expected_queue[p].size() == 0;
          expected_queue[p].push_back(entry);
          accepted_count[p]++;
          last_accept_cycle[p] = cycle;
        end

        // Check a return
        if (ret_valid[p] && !port_unchecked[p]) begin
          returns_total++;
          returned_count[p]++;
          last_return_cycle[p] = cycle;
          last_return_err[p] = ret_err[p];
          if (expected_queue[p].size() == 0) begin
            fail($sformatf("port %0d: return id %0d with no request outstanding", p, ret_id[p]));
          end else begin
            entry = expected_queue[p].pop_front();
            latency = int'(cycle - entry.accept_cycle);
            check(ret_id[p] === entry.id, $sformatf("port %0d: return id %0d, expected %0d (address %h)", p, ret_id[p], entry.id, entry.addr));
            check(!$isunknown(ret_err[p]), $sformatf("port %0d: return error bit unknown", p));
            if (entry.error_expected == 0)
              check(ret_err[p] === 1'b0, $sformatf("port %0d: error bit set on address %h", p, entry.addr));
            if (entry.error_expected == 1)
              check(ret_err[p] === 1'b1, $sformatf("port %0d: error bit clear on address %h", p, entry.addr));
            if (ret_err[p] === 1'b1)
              errors_returned++;
            else
              check(ret_data[p] === chunk_data(line_of(entry.addr), entry.version, entry.addr[1:0]),
                    $sformatf("port %0d: data %h for address %h, expected %h", p, ret_data[p], entry.addr,
                              chunk_data(line_of(entry.addr), entry.version, entry.addr[1:0])));
            if (entry.expect_hit && entry.bank_empty) begin
              empty_hits_measured++;
              if (latency > max_empty_hit_latency)
                max_empty_hit_latency = latency;
            end
          end
        end

        // Drive the next request, holding one that is not taken
        if (req_valid[p] && !taken[p]) begin
          req_valid[p] <= 1'b1;
        end else if (send_queue[p].size() > 0 && gate[p] && send_queue[p][0].not_before <= cycle + 1) begin
          req_valid[p] <= 1'b1;
          req_addr[p] <= send_queue[p][0].addr;
          req_id[p] <= send_queue[p][0].id;
        end else begin
          req_valid[p] <= 1'b0;
        end
      end
    end
  end

  // Check that no line is read twice at a time
  always @(posedge core_clk) begin
    if (core_rst_n && unique_lines && axi_arvalid && axi_arready) begin
      for (int i = 0; i < 16; i++)
        if (l2.busy[i] && l2.reads[l2.record_of[i]].line == axi_araddr[39:6])
          fail($sformatf("line %h read again while its read is outstanding", axi_araddr[39:6]));
    end
  end

  // Sequence tasks, all acting at the falling core clock edge

  task automatic cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  function automatic logic [35:0] address(int tag, int set, int chunk);
    return {tag[27:0], set[5:0], chunk[1:0]};
  endfunction

  function automatic void push(int p, logic [35:0] addr, int error_expected = 0, bit expect_hit = 0,
                               longint unsigned not_before = 0);
    request_t request;
    request.addr = addr;
    request.id = next_id[p];
    request.error_expected = error_expected;
    request.expect_hit = expect_hit;
    request.not_before = not_before;
    next_id[p] = next_id[p] + 6'd1;
    send_queue[p].push_back(request);
  endfunction

  // Same request on both ports of a pair
  function automatic void push_pair(int pair, logic [35:0] addr, int error_expected = 0);
    push(pair, addr, error_expected);
    push(pair + 2, addr, error_expected);
  endfunction

  function automatic bit quiet();
    for (int p = 0; p < 4; p++)
      if (send_queue[p].size() != 0 || expected_queue[p].size() != 0)
        return 0;
    return 1;
  endfunction

  // Wait until every request has returned
  task automatic drain(string what, int limit = 20000);
    int waited;
    waited = 0;
    while (!quiet() && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (!quiet())
      fail($sformatf("%s: requests left after %0d cycles (to send %0d %0d %0d %0d, outstanding %0d %0d %0d %0d, L2 reads %0d)",
                     what, limit, send_queue[0].size(), send_queue[1].size(), send_queue[2].size(), send_queue[3].size(),
                     expected_queue[0].size(), expected_queue[1].size(), expected_queue[2].size(), expected_queue[3].size(),
                     l2.outstanding()));
    for (int p = 0; p < 4; p++) begin
      send_queue[p].delete();
      expected_queue[p].delete();
    end
  endtask

  // Drop requests that the design discards
  // Wait for the reads of held misses to reach L2, and check their count
  task automatic wait_outstanding(int count, int limit, string what);
    int waited;
    waited = 0;
    while (l2.outstanding() < count && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    check(l2.outstanding() == count, $sformatf("%s: %0d reads outstanding, expected %0d", what, l2.outstanding(), count));
  endtask

  task automatic discard_outstanding();
    for (int p = 0; p < 4; p++) begin
      send_queue[p].delete();
      expected_queue[p].delete();
    end
  endtask

  function automatic void set_gaps(int a0, int a1, int b0, int b1);
    gap_pct[0] = a0;
    gap_pct[1] = a1;
    gap_pct[2] = b0;
    gap_pct[3] = b1;
  endfunction

  function automatic void l2_settings(int latency_min, int latency_max, int ar_pct, int r_pct, bit reorder, bit interleave);
    l2.latency_min = latency_min;
    l2.latency_max = latency_max;
    l2.ar_ready_pct = ar_pct;
    l2.r_valid_pct = r_pct;
    l2.reorder = reorder;
    l2.interleave = interleave;
  endfunction

  // Random traffic over a small pool of lines per port
  function automatic void random_traffic(int count, int tag_base, int tags, int set_base, int sets, bit mirrored,
                                         int error_lines = 0);
    for (int i = 0; i < count; i++) begin
      for (int p = 0; p < (mirrored ? 2 : 4); p++) begin
        logic [35:0] addr;
        int error_expected;
        addr = address(tag_base + 64 * p + $urandom_range(tags - 1), set_base + $urandom_range(sets - 1), $urandom_range(3));
        error_expected = 0;
        if (error_lines > 0 && $urandom_range(99) < error_lines) begin
          l2.error_plan[line_of(addr)] = 2'($urandom_range(1, 3));
        end
        if (mirrored)
          push_pair(p, addr, 2);
        else
          push(p, addr, error_lines > 0 ? 2 : 0);
      end
    end
  endfunction

  // Ring tasks

  task automatic reg_read(logic [7:0] register, output logic [15:0] value);
    ring.read(register, value);
  endtask

  task automatic reg_expect(logic [7:0] register, logic [15:0] mask, logic [15:0] value, string what);
    logic [15:0] data;
    ring.read(register, data);
    check((data & mask) === (value & mask), $sformatf("%s: register %h reads %h, expected %h under mask %h", what, register, data, value, mask));
  endtask

  // Wait until no command is in its handshake and no flush runs
  task automatic wait_command_done(string what, int limit = 400, bit flush_too = 1);
    logic [15:0] status;
    int polls;
    polls = 0;
    do begin
      ring.read(REG_STATUS, status);
      polls++;
    end while ((status[0] || (flush_too && status[3])) && polls < limit);
    check(!status[0] && !(flush_too && status[3]), $sformatf("%s: command or flush still busy after %0d polls (STATUS %h)", what, polls, status));
  endtask

  // Let a core status level pass the ring synchronizers
  task automatic ring_settle();
    repeat (4) @(posedge ring_clk);
  endtask

  // Change the mode and check the outcome
  task automatic set_mode(bit mode, bit expect_refused = 0);
    logic [15:0] data;
    bit expected_mode;
    expected_mode = expect_refused ? lockstep_mode : mode;
    if (!mode)
      lockstep_mode = 0;
    ring.write(REG_MODE, {15'b0, mode});
    wait_command_done($sformatf("mode %0d", mode));
    ring.read(REG_MODE, data);
    check(data[1:0] === {mode, expected_mode}, $sformatf("mode %0d: MODE reads %h", mode, data));
    ring.read(REG_STATUS, data);
    check(data[4] === expected_mode && data[2] === expect_refused, $sformatf("mode %0d: STATUS reads %h", mode, data));
    lockstep_mode = expected_mode;
    if (expect_refused)
      $display("[%0d] mode switch refused", cycle);
    else
      $display("[%0d] mode %0d (1 lockstep)", cycle, expected_mode);
  endtask

  // Flush with no traffic, then move the L2 data on so that a stale hit shows
  task automatic flush_quiet();
    ring.write(REG_FLUSH, 16'h1);
    wait_command_done("flush");
    l2.version++;
  endtask

  task automatic clear_faults(logic [1:0] which);
    ring.write(REG_FAULT, {14'b0, which});
    wait_command_done("fault clear");
    cycles(4);
    if (which[0])
      check(fault_lockstep === 1'b0, "fault_lockstep still high after its clear command");
    if (which[1])
      check(fault_axi === 1'b0, "fault_axi still high after its clear command");
  endtask

  // Reset tasks

  // Assert the core reset a fraction into the current cycle
  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    #0.001;
    check(req_ready === 4'b0, $sformatf("request ready %b not low as the core reset is asserted", req_ready));
    check(axi_arvalid === 1'b0, "arvalid not low as the core reset is asserted");
    check(axi_rready === 1'b0, "rready not low as the core reset is asserted");
    check(ret_valid === 4'b0, "return valid not low as the core reset is asserted");
  endtask

  // Pulse the core reset, released in mid-cycle, and count the cache as empty
  task automatic core_reset(int length = 4);
    @(posedge core_clk);
    #(core_period * 0.3);
    core_reset_assert();
    repeat (length) @(posedge core_clk);
    #(core_period * 0.5);
    core_rst_n = 1'b1;
    l2.version++;
    lockstep_mode = 0;
    $display("[%0d] core reset for %0d cycles", cycle, length);
  endtask

  task automatic ring_reset(int length = 4);
    @(posedge ring_clk);
    #(ring_period * 0.3);
    ring_rst_n = 1'b0;
    #0.001;
    check(ring_out_valid === 1'b0, "ring_out_valid not low as the ring reset is asserted");
    repeat (length) @(posedge ring_clk);
    #(ring_period * 0.2);
    ring_rst_n = 1'b1;
    $display("[%0d] ring reset for %0d ring cycles", cycle, length);
  endtask

  // Send one request per port from the first cycle after a reset
  task automatic first_access(string what);
    logic [35:0] addr;
    longint unsigned start;
    @(negedge core_clk);
    start = cycle;
    for (int p = 0; p < 4; p++) begin
      addr = address(28'h0f00 + p, 7 + p, p);
      push(p, addr);
    end
    drain(what, 2000);
    for (int p = 0; p < 4; p++)
      check(last_accept_cycle[p] >= start && last_accept_cycle[p] <= start + 6,
            $sformatf("%s: port %0d took its first request in cycle %0d, %0d cycles after the reset", what, p,
                      last_accept_cycle[p], last_accept_cycle[p] - start));
  endtask

  // Power-on reset of both domains
  task automatic power_on_reset();
    #0.1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    armed = 1;
    repeat (6) @(posedge ring_clk);
    #(core_period * 0.5);
    core_rst_n = 1'b1;
    #(ring_period * 0.3);
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
    ring.monitor_enable = 1;
    cycles(4);
    check(req_ready === 4'b1111, $sformatf("request ready %b after the power-on reset", req_ready));
  endtask

  // Sequential access with the bank model: predicts hit or miss and the line read

  tl1_bank_model bank_model [4];

  // Accept-to-AR latency of a miss alone in the block, from the first one measured
  int isolated_miss_latency = -1;

  // Compare the latency of a miss that met an empty tracker, a free AR channel and no other offer
  // Its path is fixed (port register, S2, allocation, offer register, a grant over the offers of the
  // cycle before, the tracker and the AR register), so the bank granted last must not shorten it.
  function automatic void note_isolated_miss(int p, int read, string what);
    int latency;
    if (l2.ar_ready_pct != 100)
      return;
    latency = int'(l2.reads[read].ar_cycle - last_accept_cycle[p]);
    if (isolated_miss_latency < 0) begin
      isolated_miss_latency = latency;
      $display("[%0d] isolated miss: read address %0d cycles after the request was taken", cycle, latency);
    end else begin
      check(latency == isolated_miss_latency,
            $sformatf("%s: read address %0d cycles after the request on port %0d was taken, the first isolated miss took %0d",
                      what, latency, p, isolated_miss_latency));
    end
  endfunction

  // One request on port p (and its mirror in lockstep), waiting for its return
  task automatic model_access(int p, logic [35:0] addr, bit [1:0] inject = 2'b00, string what = "");
    lookup_result_t result;
    int reads_before;
    int error_expected;
    reads_before = l2.reads.size();
    result = bank_model[p].lookup(addr);
    if (lockstep_mode)
      void'(bank_model[p + 2].lookup(addr));
    check(result.kind != LOOKUP_HELD, $sformatf("%s: model holds the lookup of %h", what, addr));
    error_expected = (result.kind == LOOKUP_MISS && inject != 2'b00) ? 1 : 0;
    if (result.kind == LOOKUP_MISS && inject != 2'b00)
      l2.error_plan[line_of(addr)] = inject;
    push(p, addr, error_expected);
    if (lockstep_mode)
      push(p + 2, addr, error_expected);
    drain(what, 3000);
    if (result.kind == LOOKUP_MISS) begin
      check(l2.reads.size() == reads_before + 1, $sformatf("%s: %0d reads for a predicted miss of %h", what, l2.reads.size() - reads_before, addr));
      if (l2.reads.size() == reads_before + 1) begin
        check(l2.reads[reads_before].line == line_of(addr), $sformatf("%s: read of line %h, expected %h", what, l2.reads[reads_before].line, line_of(addr)));
        note_isolated_miss(p, reads_before, what);
      end
      bank_model[p].fill(result.slot, inject != 2'b00);
      if (lockstep_mode)
        bank_model[p + 2].fill(result.slot, inject != 2'b00);
    end else begin
      check(l2.reads.size() == reads_before, $sformatf("%s: %0d reads for a predicted hit of %h", what, l2.reads.size() - reads_before, addr));
    end
  endtask

  function automatic void clear_models();
    for (int b = 0; b < 4; b++)
      bank_model[b].clear();
  endfunction

  // Every way of a set, then more lines than ways, in the order the model predicts
  task automatic model_set_sweep(int p, int set, int tag_base, int lines);
    for (int i = 0; i < lines; i++)
      model_access(p, address(tag_base + i, set, i % 4), 2'b00, $sformatf("set %0d line %0d", set, i));
    for (int i = lines - 1; i >= 0; i--)
      model_access(p, address(tag_base + i, set, (i + 1) % 4), 2'b00, $sformatf("set %0d line %0d again", set, i));
  endtask

  // Batched access with the bank model: requests go out on all ports at once, and the lines that L2
  // is asked for are compared with the model's misses when the batch has returned. A batch has at
  // most one miss a set, or starts from empty sets, so that the model's victims do not depend on
  // when the fills land.

  localparam int VICTIM_ORDER [4] = '{0, 2, 1, 3};
  bit flush_written = 0;

  int expected_reads [logic [33:0]];
  int model_slots [4][$];
  int reads_checked = 0;

  function automatic lookup_result_t model_push(int p, logic [35:0] addr, string what);
    lookup_result_t result;
    result = bank_model[p].lookup(addr);
    check(result.kind != LOOKUP_HELD, $sformatf("%s: model holds the lookup of %h on port %0d", what, addr, p));
    if (result.kind == LOOKUP_MISS) begin
      if (expected_reads.exists(line_of(addr)))
        expected_reads[line_of(addr)]++;
      else
        expected_reads[line_of(addr)] = 1;
      model_slots[p].push_back(result.slot);
    end
    push(p, addr);
    return result;
  endfunction

  // Mark the model's fill of one slot, landed in the design
  function automatic void model_fill(int p, int slot);
    bank_model[p].fill(slot, 0);
    foreach (model_slots[p][i])
      if (model_slots[p][i] == slot) begin
        model_slots[p].delete(i);
        break;
      end
  endfunction

  // Wait for the batch, then check its reads and land its fills in the model
  task automatic model_settle(string what, int limit = 20000);
    int seen [logic [33:0]];
    logic [33:0] line;
    drain(what, limit);
    for (int i = reads_checked; i < l2.reads.size(); i++) begin
      line = l2.reads[i].line;
      if (seen.exists(line))
        seen[line]++;
      else
        seen[line] = 1;
    end
    reads_checked = l2.reads.size();
    foreach (seen[key])
      check(expected_reads.exists(key) && expected_reads[key] == seen[key],
            $sformatf("%s: line %h read %0d times, the model expects %0d", what, key, seen[key],
                      expected_reads.exists(key) ? expected_reads[key] : 0));
    foreach (expected_reads[key])
      check(seen.exists(key), $sformatf("%s: line %h not read, the model expects a miss", what, key));
    expected_reads.delete();
    for (int p = 0; p < 4; p++) begin
      foreach (model_slots[p][i])
        bank_model[p].fill(model_slots[p][i], 0);
      model_slots[p].delete();
    end
  endtask

  // Every chunk of every valid way of every set, as hits
  task automatic model_all_chunks(string what);
    for (int p = 0; p < 4; p++)
      for (int set = 0; set < 64; set++)
        for (int way = 0; way < 4; way++)
          if (bank_model[p].valid[set][way])
            for (int chunk = 0; chunk < 4; chunk++)
              void'(model_push(p, {bank_model[p].tag[set][way], 6'(set), 2'(chunk)}, what));
    model_settle(what);
  endtask

  // Misses and hits in every set of every bank, a flush, and every line again with complemented data.
  // Reading every chunk of every way in both versions puts each data bit of each SRAM and way
  // position through both values, and the lines that refill a set after the flush find any valid
  // or pending bit that the clear left set.
  task automatic set_sweep();
    localparam int LINES = 5;
    localparam int GROUP = 8;
    logic [27:0] base [4];
    logic [27:0] resident [4][64][4];
    bit held [4][64][4];
    $display("[%0d] set sweep: misses in every set of every bank", cycle);
    l2_settings(2, 10, 100, 100, 1, 1);
    set_gaps(0, 0, 0, 0);
    flush_quiet();
    if (l2.version % 2 == 1)
      l2.version++;
    clear_models();
    reads_checked = l2.reads.size();
    for (int p = 0; p < 4; p++)
      base[p] = 28'h5800 + 28'h40 * p;

    // Bring in more lines than ways, each with a request that finds it pending
    // Every loop stops at the first failure, because later batches would wait on what it left behind.
    for (int level = 0; level < LINES && failures == 0; level++)
      for (int group = 0; group < 64 && failures == 0; group += GROUP) begin
        for (int p = 0; p < 4; p++)
          for (int set = group; set < group + GROUP; set++) begin
            logic [35:0] addr;
            addr = address(base[p] + level, set, $urandom_range(3));
            void'(model_push(p, addr, "set sweep miss"));
            void'(model_push(p, {addr[35:2], addr[1:0] + 2'd1}, "set sweep pending hit"));
          end
        model_settle($sformatf("set sweep line %0d, sets %0d to %0d", level, group, group + GROUP - 1));
      end

    // Request them again in reverse
    for (int level = LINES - 1; level >= 0 && failures == 0; level--)
      for (int group = 0; group < 64 && failures == 0; group += GROUP) begin
        for (int p = 0; p < 4; p++)
          for (int set = group; set < group + GROUP; set++)
            void'(model_push(p, address(base[p] + level, set, $urandom_range(3)), "set sweep again"));
        model_settle($sformatf("set sweep again line %0d, sets %0d to %0d", level, group, group + GROUP - 1));
      end
    if (failures != 0)
      return;
    model_all_chunks("set sweep, every chunk");

    // Flush, then refill each set with its own lines in the order of their ways
    for (int p = 0; p < 4; p++)
      for (int set = 0; set < 64; set++)
        for (int way = 0; way < 4; way++) begin
          held[p][set][way] = bank_model[p].valid[set][way];
          resident[p][set][way] = bank_model[p].tag[set][way];
        end
    $display("[%0d] set sweep: flush, then the same lines with complemented data", cycle);
    flush_quiet();
    clear_models();
    for (int group = 0; group < 64 && failures == 0; group += 3) begin
      for (int p = 0; p < 4; p++)
        for (int set = group; set < group + 3 && set < 64; set++)
          foreach (VICTIM_ORDER[i])
            if (held[p][set][VICTIM_ORDER[i]])
              void'(model_push(p, {resident[p][set][VICTIM_ORDER[i]], 6'(set), 2'($urandom_range(3))}, "set sweep after flush"));
      model_settle($sformatf("set sweep after flush, sets %0d to %0d", group, group + 2));
    end
    if (failures == 0)
      model_all_chunks("set sweep after flush, every chunk");
  endtask

  // Four lines of one set in flight on every port, for every set, filled one at a time. After the
  // first fill every line is requested again, and a line still in flight must not be read twice. Each
  // rotation of the fill order leaves a different way filled last, and the next four misses of the
  // set need every way, so a pending bit left set by a fill holds a lookup and the reads fall short.
  task automatic fill_order_round(int round, int rotation, bit quick);
    logic [35:0] lines [4][4];
    int slots [4][4];
    int waited;
    lookup_result_t result;
    l2.manual = 1;
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 4; i++) begin
        lines[p][i] = address(28'h8000 + 28'h2000 * p + 4 * round + i, (round + 16 * p) % 64, i);
        result = model_push(p, lines[p][i], "fill order miss");
        slots[p][i] = result.slot;
      end
    wait_outstanding(16, 150, $sformatf("fill order round %0d", round));
    if (quick || l2.outstanding() != 16) begin
      l2.manual = 0;
      l2.release_all();
      model_settle($sformatf("fill order round %0d", round), 3000);
      return;
    end

    // Release the first line, then the middle two, then the last
    for (int step = 0; step < 3; step++) begin
      longint unsigned now;
      int first;
      int count;
      first = step == 0 ? 0 : step == 1 ? 1 : 3;
      count = step == 1 ? 2 : 1;
      now = cycle;
      for (int p = 0; p < 4; p++)
        for (int k = 0; k < count; k++)
          l2.schedule(line_of(lines[p][(rotation + first + k) % 4]), now + 2 + 4 * p + 2 * k, now + 3 + 4 * p + 2 * k);
      waited = 0;
      for (int p = 0; p < 4; p++)
        for (int k = 0; k < count; k++)
          while (l2.reads[l2.find_record(line_of(lines[p][(rotation + first + k) % 4]))].beat_cycle[1] == 0 && waited < 200) begin
            @(negedge core_clk);
            waited++;
          end
      check(waited < 200, $sformatf("fill order round %0d: released beats not taken", round));
      cycles(10);
      for (int p = 0; p < 4; p++)
        for (int k = 0; k < count; k++)
          model_fill(p, slots[p][(rotation + first + k) % 4]);
      if (step == 0)
        for (int p = 0; p < 4; p++)
          for (int i = 0; i < 4; i++)
            void'(model_push(p, {lines[p][i][35:2], 2'(i + 1)}, "fill order, line in flight"));
    end
    l2.manual = 0;
    model_settle($sformatf("fill order round %0d", round), 3000);
  endtask

  task automatic fill_order();
    $display("[%0d] fill order: four lines of a set in flight, every set", cycle);
    l2_settings(2, 10, 100, 100, 1, 1);
    set_gaps(0, 0, 0, 0);
    unique_lines = 1;
    flush_quiet();
    clear_models();
    reads_checked = l2.reads.size();
    // Stop at the first failure, because the rounds after it would wait on the lines it left behind
    for (int round = 0; round < 320 && failures == 0; round++)
      fill_order_round(round, round / 64, round >= 256);
    unique_lines = 0;
    $display("[%0d] fill order: done", cycle);
  endtask

  // Flush while fills travel from L2 to their banks, with the beats placed from 1 to 10 cycles after
  // the hold starts. A line filled before the flush sits in way 0 of set 0. Afterwards that line
  // and the line that was moving must both miss and return the new data.
  task automatic flush_during_fill(string what, bit mirrored);
    int ports [$];
    if (mirrored)
      ports = '{1};
    else
      ports = '{0, 1, 2, 3};
    // Stop at the first failure, because each step after it would wait out its drain limit
    for (int offset = 1; offset <= 10 && failures == 0; offset++) begin
      logic [35:0] resident [4];
      logic [35:0] moving [4];
      longint unsigned hold;
      int reads_before;
      int waited;

      // One line resident in set 0, the read of another held
      l2.manual = 0;
      foreach (ports[i]) begin
        resident[ports[i]] = address(28'h7000 + 28'h40 * ports[i] + offset, 0, offset % 4);
        if (mirrored)
          push_pair(ports[i], resident[ports[i]]);
        else
          push(ports[i], resident[ports[i]]);
      end
      drain($sformatf("%s, resident lines", what));
      l2.manual = 1;
      foreach (ports[i]) begin
        moving[ports[i]] = address(28'h7020 + 28'h40 * ports[i] + offset, 9 + ports[i], 1);
        if (mirrored)
          push_pair(ports[i], moving[ports[i]]);
        else
          push(ports[i], moving[ports[i]]);
      end
      wait_outstanding(ports.size(), 200, what);

      // Start the flush and send the beats after the hold starts
      flush_written = 0;
      fork
        begin
          ring.write(REG_FLUSH, 16'h1);
          flush_written = 1;
        end
      join_none
      waited = 0;
      while (req_ready !== 4'b0 && waited < 400) begin
        @(negedge core_clk);
        waited++;
      end
      check(req_ready === 4'b0, $sformatf("%s: ready %b, no hold after the FLUSH write", what, req_ready));
      hold = cycle;
      foreach (ports[i])
        l2.schedule(line_of(moving[ports[i]]), hold + offset, hold + offset + 1);
      wait (flush_written);
      wait_command_done(what);
      l2.manual = 0;
      if (mirrored) begin
        // The clear may discard a request still in its bank
        cycles(10);
        discard_outstanding();
      end else begin
        drain($sformatf("%s, moving lines", what));
      end
      l2.version++;

      // Both lines miss again
      reads_before = l2.reads.size();
      foreach (ports[i]) begin
        if (mirrored) begin
          push_pair(ports[i], {moving[ports[i]][35:2], 2'd2});
          push_pair(ports[i], {resident[ports[i]][35:2], 2'd3});
        end else begin
          push(ports[i], {moving[ports[i]][35:2], 2'd2});
          push(ports[i], {resident[ports[i]][35:2], 2'd3});
        end
      end
      drain($sformatf("%s, lines again", what));
      check(l2.reads.size() == reads_before + 2 * ports.size(),
            $sformatf("%s, beats %0d cycles after the hold: %0d reads after the flush, expected %0d", what, offset,
                      l2.reads.size() - reads_before, 2 * ports.size()));
    end
    $display("[%0d] %s: done", cycle, what);
  endtask

  // Tests

  // Sustained split-mode hits on all four ports
  task automatic test_workload();
    int lines;
    int window;
    longint unsigned window_start;
    int unsigned returns_start;
    real chunks_per_cycle;
    lines = 48;
    window = 2000;

    // Load the lines of every bank
    $display("[%0d] workload: warm-up", cycle);
    l2_settings(4, 24, 100, 100, 1, 1);
    set_gaps(0, 0, 0, 0);
    for (int i = 0; i < lines; i++)
      for (int p = 0; p < 4; p++)
        push(p, address(28'h0100 + 16 * p + i / 64, i % 64, 0));
    drain("workload warm-up");

    // Measure isolated hits
    $display("[%0d] workload: isolated hits", cycle);
    for (int i = 0; i < 8; i++) begin
      for (int p = 0; p < 4; p++)
        push(p, address(28'h0100 + 16 * p, $urandom_range(lines - 1), $urandom_range(3)), 0, 1);
      drain("workload isolated hits");
      cycles($urandom_range(3));
    end

    // Stream hits on every port
    $display("[%0d] workload: streaming hits", cycle);
    for (int i = 0; i < window + 200; i++)
      for (int p = 0; p < 4; p++)
        push(p, address(28'h0100 + 16 * p, $urandom_range(lines - 1), $urandom_range(3)), 0, 1);
    cycles(40);
    window_start = cycle;
    returns_start = returns_total;
    cycles(window);
    chunks_per_cycle = real'(returns_total - returns_start) / real'(window);
    $display("[%0d] workload: %0d returns in %0d cycles from cycle %0d", cycle, returns_total - returns_start, window, window_start);
    drain("workload stream");

    $display("FIGURE split_hit_chunks_per_cycle %.2f", chunks_per_cycle);
    check(chunks_per_cycle >= 3.96, $sformatf("split hit throughput %.2f chunks a cycle, limit 3.96", chunks_per_cycle));
    check(empty_hits_measured > 0, "no hit to an empty bank was measured");
    $display("FIGURE hit_latency_cycles %0d", max_empty_hit_latency);
    check(max_empty_hit_latency <= 6 && max_empty_hit_latency > 0,
          $sformatf("hit latency %0d cycles over %0d hits, limit 6", max_empty_hit_latency, empty_hits_measured));
  endtask

  // A miss that waits for a tracker entry, and the fill that frees one
  // The offer is taken no earlier than the cycle in which the freeing fill is driven, which is four cycles
  // before that fill returns from the head of its queue (fill register, fill cycle, queue entry, bank
  // return register). An isolated miss is taken five cycles after it was accepted, so its latency less
  // five is the delay from a take to the read address.
  task automatic tracker_reuse();
    logic [35:0] waiting;
    logic [35:0] first_line;
    int unsigned returned_before;
    int reads_before;
    int waited;
    int record;
    longint unsigned freed_return;
    int earliest;
    $display("[%0d] misses: an offer waiting for a free tracker entry", cycle);
    check(isolated_miss_latency > 0, "tracker reuse: no isolated miss latency measured before");
    l2_settings(2, 10, 100, 100, 1, 1);
    set_gaps(0, 0, 0, 0);
    l2.manual = 1;

    // Fill the tracker from a0 and a1
    first_line = address(28'h0540, 0, 0);
    for (int i = 0; i < 8; i++) begin
      push(0, address(28'h0550 + i, 8 + i, 1));
      push(1, i == 0 ? first_line : address(28'h0540 + i, 8 + i, 2));
    end
    wait_outstanding(16, 200, "tracker reuse");

    // Free every entry once, each time offering one more miss from b0
    // The heads of a1's queue and then of a0's are released one at a time, so that each freeing fill returns at
    // once and gives the cycle in which it was driven. The waiting misses keep their reads held, so the tracker
    // stays full and the next offer must wait for the next entry.
    for (int k = 0; k < 16; k++) begin
      int port;
      logic [35:0] head;
      port = k < 8 ? 1 : 0;
      if (k == 0)
        head = first_line;
      else if (k < 8)
        head = address(28'h0540 + k, 8 + k, 2);
      else
        head = address(28'h0550 + k - 8, k, 1);
      waiting = address(28'h0560 + k, 32 + k, 3);
      reads_before = l2.reads.size();
      push(2, waiting);
      cycles(30);
      check(l2.reads.size() == reads_before, $sformatf("tracker reuse %0d: a read was sent with every entry in use", k));
      returned_before = returned_count[port];
      l2.schedule(line_of(head), cycle + 2, cycle + 3);
      waited = 0;
      while ((returned_count[port] == returned_before || l2.find_record(line_of(waiting)) < 0) && waited < 200) begin
        @(negedge core_clk);
        waited++;
      end
      record = l2.find_record(line_of(waiting));
      if (returned_count[port] == returned_before || record < 0) begin
        fail($sformatf("tracker reuse %0d: the freed entry was not used again or its line did not return", k));
      end else begin
        freed_return = last_return_cycle[port];
        earliest = int'(freed_return) - 4 + isolated_miss_latency - 5;
        $display("[%0d] tracker reuse %0d: freeing line returned in cycle %0d, waiting read sent in cycle %0d with ID %0d, earliest %0d",
                 cycle, k, freed_return, l2.reads[record].ar_cycle, l2.reads[record].id, earliest);
        check(longint'(l2.reads[record].ar_cycle) >= longint'(earliest),
              $sformatf("tracker reuse %0d: read of the waiting miss sent in cycle %0d with ID %0d, before its entry was free (earliest %0d)",
                        k, l2.reads[record].ar_cycle, l2.reads[record].id, earliest));
      end
    end
    l2.manual = 0;
    l2.release_all();
    drain("tracker reuse");
  endtask

  // Misses waiting in every bank at once
  // The tracker grants round robin over the banks that offer, and it sends the reads in the order it took the
  // offers, so while every bank still waits the reads rotate over the four ports.
  task automatic grant_rotation();
    localparam int MISSES = 3;
    int first_read;
    int left [4];
    int previous;
    string order;
    $display("[%0d] misses: every bank offering at once", cycle);
    l2_settings(2, 10, 100, 100, 1, 1);
    set_gaps(0, 0, 0, 0);
    l2.manual = 1;
    first_read = l2.reads.size();
    for (int i = 0; i < MISSES; i++)
      for (int p = 0; p < 4; p++)
        push(p, address(28'h0580 + 4 * p + i, 48 + i, p));
    wait_outstanding(4 * MISSES, 200, "grant rotation");

    // Name the port of each read and follow the rotation
    foreach (left[p])
      left[p] = MISSES;
    previous = -1;
    order = "";
    for (int r = first_read; r < l2.reads.size(); r++) begin
      int port;
      int expected;
      port = -1;
      for (int p = 0; p < 4; p++)
        for (int i = 0; i < MISSES; i++)
          if (l2.reads[r].line == line_of(address(28'h0580 + 4 * p + i, 48 + i, p)))
            port = p;
      order = {order, $sformatf(" %0d", port)};
      if (port < 0) begin
        fail($sformatf("grant rotation: read of line %h, which no port asked for", l2.reads[r].line));
        continue;
      end
      if (previous >= 0) begin
        expected = previous;
        do
          expected = (expected + 1) % 4;
        while (left[expected] == 0 && expected != previous);
        check(port == expected, $sformatf("grant rotation: read %0d from port %0d after port %0d, expected port %0d",
                                          r - first_read, port, previous, expected));
      end
      left[port]--;
      previous = port;
    end
    $display("[%0d] grant rotation: ports of the reads in order:%s", cycle, order);
    l2.manual = 0;
    l2.release_all();
    drain("grant rotation");
  endtask

  // Every tag bit flipped in turn in every way of every bank, missed, found pending, then hit
  // Set s holds in each way the tag with bit s flipped from a pattern of that way's own, so that each way
  // compares every bit both ways. A tag bit lost in one way's compare makes its line miss again, which the
  // count of its reads shows.
  localparam logic [27:0] TAG_PATTERN [4] = '{28'h0000000, 28'hfffffff, 28'h5555555, 28'haaaaaaa};

  task automatic tag_walk();
    localparam int BATCH = 14;
    $display("[%0d] misses: every tag bit flipped in turn in every way", cycle);
    l2_settings(2, 10, 100, 100, 1, 1);
    set_gaps(0, 0, 0, 0);
    flush_quiet();
    clear_models();
    reads_checked = l2.reads.size();

    // Fill the ways of the sets in the model's victim order, a batch of distinct sets at a time
    foreach (VICTIM_ORDER[level])
      for (int first = 0; first < 28 && failures == 0; first += BATCH) begin
        for (int p = 0; p < 4; p++)
          for (int bit_index = first; bit_index < first + BATCH; bit_index++) begin
            logic [35:0] addr;
            addr = tag_walk_address(p, bit_index, VICTIM_ORDER[level]);
            void'(model_push(p, addr, "tag walk miss"));
            void'(model_push(p, {addr[35:2], addr[1:0] + 2'd1}, "tag walk pending hit"));
          end
        model_settle($sformatf("tag walk, way %0d, bits %0d to %0d", VICTIM_ORDER[level], first, first + BATCH - 1));
      end
    if (failures != 0)
      return;

    // Every line again, as hits
    for (int p = 0; p < 4; p++)
      for (int bit_index = 0; bit_index < 28; bit_index++)
        for (int way = 0; way < 4; way++) begin
          logic [35:0] addr;
          addr = tag_walk_address(p, bit_index, way);
          void'(model_push(p, {addr[35:2], addr[1:0] + 2'd2}, "tag walk hit"));
        end
    model_settle("tag walk hits");
  endtask

  // Line of the walk on port p for a tag bit and the way it is meant for
  function automatic logic [35:0] tag_walk_address(int p, int bit_index, int way);
    return address(TAG_PATTERN[way] ^ (28'd1 << bit_index), (bit_index + 16 * p) % 64, (bit_index + way) % 4);
  endfunction

  // Random misses with random L2 latency and order, then one set overloaded with the tracker full
  task automatic test_misses();
    $display("[%0d] misses: random traffic, reordered and interleaved L2", cycle);
    l2_settings(2, 60, 70, 80, 1, 1);
    set_gaps(20, 50, 0, 70);
    random_traffic(500, 28'h0200, 10, 8, 6, 0);
    drain("misses random");

    // Five and more lines of one set per bank while the tracker is full
    $display("[%0d] misses: one set overloaded, tracker full", cycle);
    l2.manual = 1;
    set_gaps(0, 0, 0, 0);
    for (int p = 0; p < 4; p++) begin
      push(p, address(28'h0300 + p, 40, 0));
      push(p, address(28'h0310 + p, 41, 1));
      for (int i = 0; i < 8; i++)
        push(p, address(28'h0320 + 16 * p + i, 9, i % 4));
      push(p, address(28'h0330 + p, 42, 3));
    end
    cycles(300);
    check(l2.outstanding() == 16, $sformatf("tracker holds %0d reads with 24 misses waiting, expected 16", l2.outstanding()));
    l2.manual = 0;
    l2.release_all();
    drain("misses overloaded set");

    // In-order L2 without interleaving, slow address channel
    $display("[%0d] misses: in-order L2, slow address channel", cycle);
    l2_settings(1, 30, 30, 100, 0, 0);
    set_gaps(0, 30, 60, 10);
    random_traffic(300, 28'h0400, 12, 0, 4, 0);
    drain("misses in order");

    // Sequential misses checked line by line against the model
    $display("[%0d] misses: replacement order against the model", cycle);
    l2_settings(2, 10, 100, 100, 1, 1);
    flush_quiet();
    clear_models();
    for (int p = 0; p < 4; p++)
      model_set_sweep(p, 20 + p, 28'h0500 + 16 * p, 7);

    tracker_reuse();
    grant_rotation();
    set_sweep();
    tag_walk();
  endtask

  // A request for a line whose beats are arriving, at every cycle around its fill
  task automatic test_fill_race();
    int gaps [3] = '{1, 5, 2};
    int iteration;
    iteration = 0;
    l2.manual = 1;
    set_gaps(0, 0, 0, 0);
    foreach (gaps[g]) begin
      for (int offset = -(gaps[g] + 7); offset <= 10; offset++) begin
        logic [35:0] first;
        logic [35:0] second;
        longint unsigned beat0;
        longint unsigned beat1;
        int reads_before;
        int port;
        int record;
        port = (g == 2) ? 3 : 0;
        first = address(28'h0600 + iteration, iteration % 64, 0);
        second = {first[35:2], (g == 2) ? 2'd3 : 2'd1};
        reads_before = l2.reads.size();
        push(port, first);
        while (l2.reads.size() == reads_before)
          @(negedge core_clk);
        beat0 = cycle + 12;
        beat1 = beat0 + gaps[g];
        l2.schedule(line_of(first), beat0, beat1);
        push(port, second, 0, 0, longint'(beat1) + offset);
        drain("fill race", 400);
        record = l2.find_record(line_of(first));
        check(l2.count_reads(line_of(first)) == 1, $sformatf("fill race: line %h read %0d times", line_of(first), l2.count_reads(line_of(first))));
        check(l2.reads[record].beat_cycle[0] == beat0 && l2.reads[record].beat_cycle[1] == beat1,
              $sformatf("fill race: beats taken in cycles %0d %0d, offered in %0d %0d", l2.reads[record].beat_cycle[0],
                        l2.reads[record].beat_cycle[1], beat0, beat1));
        $display("[%0d] fill race: port %0d beat gap %0d, request %0d cycles from beat 1, taken %0d from beat 1, returned %0d after it",
                 cycle, port, gaps[g], offset, longint'(last_accept_cycle[port]) - longint'(beat1),
                 longint'(last_return_cycle[port]) - longint'(beat1));
        iteration++;
      end
    end
    l2.manual = 0;

    fill_order();
  endtask

  function automatic int first_high(longint unsigned from);
    for (int i = 0; i < 4000; i++)
      if (fault_lockstep_history[(from + i) % 4096] === 1'b1)
        return i;
    return -1;
  endfunction

  // Wait until a port has nothing left to send or return
  task automatic port_drain(int p, string what, int limit = 2000);
    int waited;
    waited = 0;
    while ((send_queue[p].size() != 0 || expected_queue[p].size() != 0) && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    check(send_queue[p].size() == 0 && expected_queue[p].size() == 0,
          $sformatf("%s: port %0d has %0d requests left after %0d cycles", what, p,
                    send_queue[p].size() + expected_queue[p].size(), limit));
  endtask

  // After a divergence, b0's own misses hold slots in bank 2 that a0's reads hold in bank 0. The fills
  // of a0's reads land in both banks and free those slots in both, whatever their state in bank 2. Three
  // mirrored misses in flight together then use the same slots in both banks and return on both ports.
  task automatic mirror_slot_reuse();
    $display("[%0d] lockstep: fills that free the slots of b0's own misses", cycle);
    flush_quiet();
    l2_settings(2, 10, 100, 100, 1, 1);
    set_gaps(0, 0, 0, 0);
    pair_gate = 1;

    // Warm three lines in both banks
    for (int i = 0; i < 3; i++)
      push_pair(0, address(28'h0840 + i, 40 + i, 0));
    drain("mirror slots, warm lines");

    // Let a0 miss where b0 hits, with the reads held
    port_unchecked[2] = 1;
    l2.manual = 1;
    for (int i = 0; i < 3; i++) begin
      push(0, address(28'h0850 + i, 44 + i, 1));
      push(2, address(28'h0840 + i, 40 + i, 1));
    end
    wait_outstanding(3, 200, "mirror slots, a0's misses");

    // Let b0 miss where a0 hits; bank 2 allocates slots that bank 0 holds for a0
    for (int i = 0; i < 3; i++) begin
      push(0, address(28'h0840 + i, 40 + i, 2));
      push(2, address(28'h0860 + i, 48 + i, 2));
    end
    cycles(40);
    check(l2.outstanding() == 3, $sformatf("mirror slots: %0d reads outstanding, b0's own misses must not be sent", l2.outstanding()));

    // Land a0's reads, which also serve b0's misses with other lines
    l2.manual = 0;
    l2.release_all();
    port_drain(0, "mirror slots, a0 after the divergence");
    cycles(20);
    discard_outstanding();
    port_unchecked[2] = 0;

    // Send three mirrored misses together
    l2.manual = 1;
    for (int i = 0; i < 3; i++)
      push_pair(0, address(28'h0870 + i, 52 + i, 3));
    wait_outstanding(3, 200, "mirror slots, mirrored misses");
    l2.manual = 0;
    l2.release_all();
    drain("mirror slots, mirrored misses after the slots were freed", 2000);
  endtask

  // Mirrored traffic, divergence, fault clear and the flush after a divergence
  task automatic test_lockstep();
    logic [35:0] warm;
    logic [35:0] cold;
    longint unsigned accept;
    int unsigned taken_before;
    set_mode(1);
    flush_quiet();

    // Mirrored random traffic with misses
    $display("[%0d] lockstep: mirrored traffic", cycle);
    l2_settings(2, 40, 80, 80, 1, 1);
    pair_gate = 1;
    mirror_check = 1;
    unique_lines = 1;
    set_gaps(30, 10, 30, 10);
    random_traffic(400, 28'h0700, 10, 16, 8, 1);
    drain("lockstep mirrored");

    // Replacement order against the model, mirrored
    clear_models();
    flush_quiet();
    model_set_sweep(0, 3, 28'h0780, 6);
    model_set_sweep(1, 4, 28'h0790, 6);
    unique_lines = 0;

    // Different request on b0 than on a0: b0 misses where a0 hits
    $display("[%0d] lockstep: divergence on b0", cycle);
    reg_expect(REG_MODE, 16'h3, 16'h3, "before the divergence");
    mirror_check = 0;
    lockstep_fault_allowed = 1;
    port_unchecked[2] = 1;
    warm = address(28'h0780, 3, 2);
    cold = address(28'h0fff, 3, 2);
    taken_before = accepted_count[2];
    push(0, warm);
    push(2, cold);
    while (accepted_count[2] == taken_before)
      @(negedge core_clk);
    accept = last_accept_cycle[2];
    check(last_accept_cycle[0] == accept, "divergence: a0 and b0 taken in different cycles");
    cycles(6);
    check(fault_lockstep_history[(accept + 1) % 4096] === 1'b0, "divergence: fault_lockstep high before the compare");
    check(fault_lockstep_history[(accept + 2) % 4096] === 1'b1 || fault_lockstep_history[(accept + 3) % 4096] === 1'b1,
          $sformatf("divergence: fault_lockstep not high two or three cycles after the requests were taken (first high %0d cycles after)",
                    first_high(accept)));
    cycles(100);
    check(returned_count[0] > 0 && expected_queue[0].size() == 0, "divergence: the hit on a0 did not return");
    ring_settle();
    reg_expect(REG_FAULT, 16'h3, 16'h1, "divergence");

    // A flush must finish with b0's request still in bank 2
    $display("[%0d] lockstep: flush after divergence", cycle);
    flush_quiet();
    discard_outstanding();
    cycles(50);
    check(fault_lockstep === 1'b1, "fault_lockstep lost by the flush");

    // A mode command must finish as well
    push(0, warm);
    push(2, address(28'h0ffe, 5, 1));
    cycles(60);
    set_mode(1);
    discard_outstanding();
    port_unchecked[2] = 0;
    cycles(50);

    // Flushes in the fault drain with a fill on its way
    flush_during_fill("lockstep: flush during a fill after a divergence", 1);
    mirror_slot_reuse();

    // Clear the fault by command
    clear_faults(2'b01);
    reg_expect(REG_FAULT, 16'h3, 16'h0, "fault clear");
    lockstep_fault_allowed = 0;

    // Mirrored traffic again after the divergence
    flush_quiet();
    mirror_check = 1;
    random_traffic(100, 28'h0800, 6, 30, 4, 1);
    drain("lockstep after clear");
    mirror_check = 0;
    pair_gate = 0;
    set_mode(0);
  endtask

  // Mode changes and flushes with traffic, fills outstanding and requests held
  task automatic test_flush();
    logic [15:0] data;
    int reads_before;

    // Split traffic with misses, different in every bank
    $display("[%0d] flush: split traffic, then lockstep", cycle);
    l2_settings(2, 30, 80, 90, 1, 1);
    set_gaps(10, 20, 30, 40);
    random_traffic(300, 28'h0900, 9, 0, 64, 0);
    drain("flush split traffic");
    set_mode(1);
    l2.version++;

    // Lockstep misses in every set, more lines than ways in some
    $display("[%0d] flush: lockstep misses in every set", cycle);
    pair_gate = 1;
    mirror_check = 1;
    set_gaps(10, 10, 10, 10);
    for (int set = 0; set < 64; set++)
      for (int i = 0; i < ((set % 8 == 0) ? 6 : 1); i++)
        for (int pair = 0; pair < 2; pair++)
          push_pair(pair, address(28'h0a00 + 32 * pair + i, set, $urandom_range(3)));
    random_traffic(200, 28'h0a00, 6, 0, 64, 1);
    drain("flush lockstep every set");
    mirror_check = 0;
    pair_gate = 0;

    // Lockstep to split with a0 streaming: the switch to split is always done
    $display("[%0d] flush: lockstep to split with mirrored streams", cycle);
    set_gaps(0, 0, 0, 0);
    pair_gate = 1;
    for (int i = 0; i < 400; i++)
      push_pair(0, address(28'h0a00, $urandom_range(63), $urandom_range(3)));
    cycles(10);
    set_mode(0);
    drain("flush switch to split");
    pair_gate = 0;

    // Flush with fills outstanding
    $display("[%0d] flush: fills outstanding", cycle);
    l2.version++;
    flush_quiet();
    l2.manual = 1;
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 3; i++)
        push(p, address(28'h0b00 + 16 * p + i, 11 + i, p));
    cycles(60);
    reads_before = l2.reads.size();
    ring.write(REG_FLUSH, 16'h1);
    cycles(80);
    reg_expect(REG_FLUSH, 16'h1, 16'h1, "flush with fills outstanding");
    reg_expect(REG_STATUS, 16'h8, 16'h8, "flush with fills outstanding");
    check(req_ready === 4'b0, $sformatf("ready %b while a flush waits for fills", req_ready));
    l2.manual = 0;
    l2.release_all();
    wait_command_done("flush with fills");
    drain("flush with fills");
    l2.version++;

    // The same lines must miss again after the flush
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 3; i++)
        push(p, address(28'h0b00 + 16 * p + i, 11 + i, 3 - p));
    drain("flush lines again");
    check(l2.reads.size() == reads_before + 12, $sformatf("%0d reads after the flush, expected 12", l2.reads.size() - reads_before));

    // Flushes with a fill on its way
    flush_during_fill("flush: flush during a fill", 0);

    // Mode write while a flush waits for fills
    $display("[%0d] flush: mode write during a flush", cycle);
    l2.manual = 1;
    for (int p = 0; p < 4; p++)
      push(p, address(28'h0c00 + p, 17, 0));
    cycles(60);
    ring.write(REG_FLUSH, 16'h1);
    wait_command_done("flush before mode write", 8, 0);
    ring.read(REG_STATUS, data);
    check(data[3] === 1'b1, $sformatf("flush not in progress while fills are held (STATUS %h)", data));
    ring.write(REG_MODE, 16'h1);
    cycles(100);
    l2.manual = 0;
    l2.release_all();
    drain("flush mode write");
    wait_command_done("mode write during a flush");
    reg_expect(REG_MODE, 16'h3, 16'h3, "mode write during a flush");
    lockstep_mode = 1;
    set_mode(0);
    l2.version++;
    flush_quiet();

    // FLUSH write while a switch to lockstep waits for fills
    // The running flush completes as it started, so the switch is made, and the FLUSH runs after it.
    $display("[%0d] flush: FLUSH write during a switch to lockstep", cycle);
    l2.manual = 1;
    for (int p = 0; p < 4; p++)
      push(p, address(28'h0c10 + p, 18, 0));
    cycles(60);
    ring.write(REG_MODE, 16'h1);
    wait_command_done("switch before FLUSH write", 8, 0);
    ring.read(REG_STATUS, data);
    check(data[3] === 1'b1 && data[4] === 1'b0, $sformatf("switch not waiting while fills are held (STATUS %h)", data));
    ring.write(REG_FLUSH, 16'h1);
    cycles(100);
    l2.manual = 0;
    l2.release_all();
    drain("FLUSH write during a switch");
    wait_command_done("FLUSH write during a switch");
    reg_expect(REG_MODE, 16'h3, 16'h3, "FLUSH write during a switch to lockstep");
    reg_expect(REG_STATUS, 16'h4, 16'h0, "FLUSH write during a switch to lockstep");
    lockstep_mode = 1;
    set_mode(0);
    l2.version++;
    flush_quiet();

    // R5: a request held on a0 refuses the switch to lockstep
    $display("[%0d] flush: switch to lockstep with a0 valid", cycle);
    for (int i = 0; i < 400; i++)
      push(0, address(28'h0d00, $urandom_range(63), $urandom_range(3)));
    cycles(10);
    set_mode(1, 1);
    reg_expect(REG_FAULT, 16'h3, 16'h0, "switch refused");
    drain("switch refused");
    set_mode(1);
    reg_expect(REG_STATUS, 16'h4, 16'h0, "switch after a refusal");
    set_mode(0);

    // Flushes after a cleared lockstep fault
    flush_after_cleared_divergence(0);
    flush_after_cleared_divergence(1);
    flush_after_id_difference();
    flush_with_fault_set();
  endtask

  // Write FLUSH or MODE and wait for the hold of the request ports to start
  task automatic start_hold(logic [7:0] register, logic [15:0] value, string what, output longint unsigned start);
    int waited;
    flush_written = 0;
    fork
      begin
        ring.write(register, value);
        flush_written = 1;
      end
    join_none
    waited = 0;
    while (req_ready === 4'b1111 && waited < 400) begin
      @(negedge core_clk);
      waited++;
    end
    check(req_ready !== 4'b1111, $sformatf("%s: no hold within %0d cycles of the write", what, waited));
    start = cycle;
  endtask

  // Cycles from the start of the hold until every port is ready again, or -1 after limit cycles
  task automatic hold_length(longint unsigned start, int limit, output int length);
    while (req_ready !== 4'b1111 && cycle - start < limit)
      @(negedge core_clk);
    length = req_ready === 4'b1111 ? int'(cycle - start) : -1;
    wait (flush_written);
  endtask

  // Switch to lockstep with both ports of a pair on the same next ID, quiet and with L2 answering at once
  // Earlier steps sent on a0 alone, so b0's and b1's next IDs are aligned to a0's and a1's first.
  task automatic lockstep_flush_start();
    next_id[2] = next_id[0];
    next_id[3] = next_id[1];
    set_mode(1);
    flush_quiet();
    l2_settings(2, 8, 100, 100, 1, 1);
    set_gaps(0, 0, 0, 0);
  endtask

  // Wait up to 30 cycles for fault_lockstep, which cause should raise
  task automatic wait_lockstep_fault(string what, string cause);
    int waited;
    waited = 0;
    while (fault_lockstep !== 1'b1 && waited < 30) begin
      @(negedge core_clk);
      waited++;
    end
    check(fault_lockstep === 1'b1, $sformatf("%s: fault_lockstep not raised by %s", what, cause));
  endtask

  // Write FLUSH while L2 holds the reads, check the ports held, then let L2 answer and wait for the release
  task automatic flush_held_reads(string what, output int hold);
    longint unsigned start;
    start_hold(REG_FLUSH, 16'h1, what, start);
    cycles(30);
    check(req_ready === 4'b0000, $sformatf("%s: ready %b while the reads are held", what, req_ready));
    l2.manual = 0;
    l2.release_all();
    hold_length(start, 400, hold);
    check(hold > 0, $sformatf("%s: request ports still held 400 cycles after the hold started", what));
  endtask

  // A FLUSH, or a SET_SPLIT, after a divergence of pair 0's miss offers whose fault was cleared
  // b0 alone misses on C while a0 is idle, and bank 2 keeps C in a slot that no fill names, so C never
  // returns. The flush must discard it as it does while the lockstep fault is set.
  task automatic flush_after_cleared_divergence(bit by_mode);
    localparam int HOLD_LIMIT = 300;
    string what;
    logic [27:0] base;
    logic [35:0] line_a;
    logic [35:0] line_b;
    logic [35:0] line_c;
    logic [35:0] line_d;
    int unsigned b0_returns;
    longint unsigned start;
    int hold;
    int waited;
    what = by_mode ? "SET_SPLIT after a cleared divergence" : "FLUSH after a cleared divergence";
    $display("[%0d] flush: %s", cycle, what);
    base = by_mode ? 28'h0d90 : 28'h0d80;
    line_a = address(base, 20, 0);
    line_b = address(base + 1, 21, 1);
    line_c = address(base + 2, 22, 2);
    line_d = address(base + 3, 23, 3);

    lockstep_flush_start();

    // Mirrored misses on A and B, held by L2
    l2.manual = 1;
    push_pair(0, line_a);
    push_pair(0, line_b);
    wait_outstanding(2, 100, what);

    // b0 alone misses on C
    lockstep_fault_allowed = 1;
    push(2, line_c);
    wait_lockstep_fault(what, "b0's own miss");

    // A returns on both ports, then a0 alone misses on D
    l2.schedule(line_of(line_a), cycle + 2, cycle + 3);
    waited = 0;
    while ((expected_queue[0].size() > 1 || expected_queue[2].size() > 2) && waited < 100) begin
      @(negedge core_clk);
      waited++;
    end
    check(expected_queue[0].size() == 1 && expected_queue[2].size() == 2, $sformatf("%s: A did not return on a0 and b0", what));
    push(0, line_d);
    wait_outstanding(2, 100, what);

    // B returns on both ports and D on a0
    l2.schedule(line_of(line_b), cycle + 2, cycle + 3);
    l2.schedule(line_of(line_d), cycle + 4, cycle + 5);
    port_drain(0, what, 200);
    cycles(20);
    l2.manual = 0;
    check(expected_queue[2].size() == 1 && expected_queue[2][0].addr == line_c,
          $sformatf("%s: b0 waits for %0d requests, expected C alone", what, expected_queue[2].size()));

    // Clear the fault, then flush
    clear_faults(2'b01);
    reg_expect(REG_FAULT, 16'h1, 16'h0, what);
    lockstep_fault_allowed = 0;
    b0_returns = returned_count[2];
    start_hold(by_mode ? REG_MODE : REG_FLUSH, by_mode ? 16'h0 : 16'h1, what, start);
    hold_length(start, HOLD_LIMIT, hold);
    if (hold < 0) begin
      fail($sformatf("%s: request ports still held %0d cycles after the hold started (ready %b)", what, HOLD_LIMIT, req_ready));

      // Leave the stuck hold with a core reset, so that the steps after it still run
      core_reset(4);
      discard_outstanding();
      return;
    end
    $display("[%0d] %s: ports held for %0d cycles", cycle, what, hold);
    if (by_mode)
      lockstep_mode = 0;
    wait_command_done(what);
    reg_expect(REG_FLUSH, 16'h1, 16'h0, what);
    reg_expect(REG_MODE, 16'h3, by_mode ? 16'h0 : 16'h3, what);
    check(returned_count[2] == b0_returns, $sformatf("%s: C returned on b0", what));
    discard_outstanding();
    l2.version++;

    // One request on each port
    if (by_mode) begin
      for (int p = 0; p < 4; p++)
        push(p, address(base + 4 + p, 24 + p, p));
    end else begin
      push_pair(0, address(base + 4, 24, 0));
      push_pair(1, address(base + 5, 25, 1));
    end
    drain(what, 500);
  endtask

  // A flush after returns that differed in ID only, whose fault was cleared, waits for every request taken
  task automatic flush_after_id_difference();
    string what;
    logic [35:0] line;
    int hold;
    int waited;
    what = "FLUSH after an ID difference";
    $display("[%0d] flush: %s", cycle, what);
    lockstep_flush_start();

    // Same line on a0 and b0 under different IDs
    lockstep_fault_allowed = 1;
    line = address(28'h0da0, 26, 1);
    next_id[2] = next_id[0] + 6'd9;
    push(0, line);
    push(2, line);
    drain(what, 300);
    check(fault_lockstep === 1'b1, $sformatf("%s: fault_lockstep not raised by requests with different IDs", what));
    next_id[2] = next_id[0];
    clear_faults(2'b01);
    reg_expect(REG_FAULT, 16'h1, 16'h0, what);
    lockstep_fault_allowed = 0;

    // Mirrored misses held by L2, and hits behind them
    mirror_check = 1;
    pair_gate = 1;
    l2.manual = 1;
    for (int i = 0; i < 3; i++) begin
      push_pair(0, address(28'h0da1 + i, 27 + i, i));
      push_pair(1, address(28'h0da8 + i, 27 + i, i));
    end
    push_pair(0, {line[35:2], 2'd2});
    push_pair(0, {line[35:2], 2'd3});
    wait_outstanding(6, 200, what);
    waited = 0;
    while ((send_queue[0].size() + send_queue[1].size() + send_queue[2].size() + send_queue[3].size()) != 0 && waited < 100) begin
      @(negedge core_clk);
      waited++;
    end

    // Flush with the reads held, then answer them
    flush_held_reads(what, hold);
    check(quiet(), $sformatf("%s: %0d %0d %0d %0d requests not returned as the ports were released", what,
                             expected_queue[0].size(), expected_queue[1].size(), expected_queue[2].size(), expected_queue[3].size()));
    $display("[%0d] %s: ports held for %0d cycles", cycle, what, hold);
    wait_command_done(what);
    drain(what, 300);
    mirror_check = 0;
    pair_gate = 0;
    l2.version++;
    set_mode(0);
  endtask

  // A FLUSH while the fault of an ID difference is set discards the requests in the banks, although their offers agree
  task automatic flush_with_fault_set();
    string what;
    logic [35:0] line;
    int unsigned a0_returns;
    int unsigned b0_returns;
    int hold;
    what = "FLUSH with the fault of an ID difference set";
    $display("[%0d] flush: %s", cycle, what);
    lockstep_flush_start();

    // Same missing line on a0 and b0 under different IDs, its read held by L2
    lockstep_fault_allowed = 1;
    line = address(28'h0db0, 30, 2);
    l2.manual = 1;
    next_id[2] = next_id[0] + 6'd9;
    push(0, line);
    push(2, line);
    wait_outstanding(1, 100, what);
    wait_lockstep_fault(what, "requests with different IDs");
    next_id[2] = next_id[0];
    a0_returns = returned_count[0];
    b0_returns = returned_count[2];

    // Flush with the fault set, then answer the read
    flush_held_reads(what, hold);
    $display("[%0d] %s: ports held for %0d cycles", cycle, what, hold);
    wait_command_done(what);
    check(returned_count[0] == a0_returns && returned_count[2] == b0_returns,
          $sformatf("%s: %0d returns on a0 and %0d on b0 of the requests that the flush discards", what,
                    returned_count[0] - a0_returns, returned_count[2] - b0_returns));
    discard_outstanding();
    clear_faults(2'b01);
    reg_expect(REG_FAULT, 16'h1, 16'h0, what);
    lockstep_fault_allowed = 0;
    l2.version++;
    set_mode(0);
  endtask

  // A failing line on a0 and a second request for it a given number of cycles from the failing beat
  // A request served by the failed fill returns the error bit, and one that arrives later misses and reads the
  // line again, which L2 then answers without error. So the error bit of the second request tells whether a
  // second read of its line must follow.
  task automatic error_fill_race_step(int offset, int iteration, output bit served);
    logic [35:0] first;
    logic [35:0] second;
    longint unsigned beat1;
    int reads_before;
    int expected_reads;
    first = address(28'h0ea0 + iteration, 48 + iteration % 16, 0);
    second = {first[35:2], 2'd1};
    reads_before = l2.reads.size();
    l2.manual = 1;
    l2.error_plan[line_of(first)] = 2'b10;
    push(0, first, 1);
    while (l2.reads.size() == reads_before)
      @(negedge core_clk);

    // Place the failing beats, and let a second read of the line answer at once
    beat1 = cycle + 13;
    l2.schedule(line_of(first), beat1 - 1, beat1);
    l2.manual = 0;
    push(0, second, 2, 0, longint'(beat1) + offset);
    drain("error fill race", 400);
    served = last_return_err[0] === 1'b1;
    expected_reads = served ? 1 : 2;
    check(l2.count_reads(line_of(first)) == expected_reads,
          $sformatf("error fill race: request %0d cycles from the failing beat returned error bit %b, and its line was read %0d times",
                    offset, last_return_err[0], l2.count_reads(line_of(first))));
  endtask

  // A request for a failing line at every cycle around its fill, then at the last cycle that the fill still
  // serves with the queue entry of that request in every place
  // The last request served is the one whose entry is written in the fill cycle itself. A lone miss before each
  // round makes three entries a round, a number prime to the queue depth, so its entry visits every place.
  task automatic error_fill_race();
    int iteration;
    int last_served;
    bit served;
    int served_count;
    int rounds;
    iteration = 0;
    last_served = -100;
    $display("[%0d] axi_error: a request around the fill of a failing line", cycle);
    l2_settings(2, 8, 100, 100, 1, 1);
    set_gaps(0, 0, 0, 0);
    axi_fault_allowed = 1;
    for (int offset = -8; offset <= 10 && failures == 0; offset++) begin
      error_fill_race_step(offset, iteration, served);
      $display("[%0d] error fill race: request %0d cycles from the failing beat, error bit %b", cycle, offset, served);
      if (served) begin
        check(last_served == offset - 1 || last_served == -100,
              $sformatf("error fill race: request %0d cycles from the failing beat served, but not the one before it", offset));
        last_served = offset;
      end
      iteration++;
    end
    check(last_served > -8 && last_served < 10, $sformatf("error fill race: no turn from served to missed (last served %0d)", last_served));

    // Repeat the last served request with its queue entry in each place
    if (QUEUE_DEPTH % 3 == 0)
      fail($sformatf("error fill race: three entries a round do not visit every place of %0d", QUEUE_DEPTH));
    served_count = 0;
    rounds = 0;
    for (int round = 0; round < QUEUE_DEPTH && failures == 0; round++) begin
      push(0, address(28'h0ee0 + round, 32 + round % 16, 3));
      drain("error fill race, lone miss");
      error_fill_race_step(last_served, iteration, served);
      served_count += served;
      rounds++;
      iteration++;
    end
    $display("[%0d] error fill race: %0d of %0d rounds %0d cycles from the failing beat served by the fill", cycle,
             served_count, rounds, last_served);
    check(served_count == rounds, $sformatf("error fill race: %0d of %0d rounds at %0d cycles served by the fill",
                                            served_count, rounds, last_served));
    clear_faults(2'b10);
    axi_fault_allowed = 0;
  endtask

  // Cycles from the handshake of a second beat to the low rready of its staging read
  int staging_delay = -1;

  task automatic measure_staging_delay();
    logic [35:0] addr;
    longint unsigned second;
    int record;
    addr = address(28'h0c80, 40, 0);
    l2.manual = 1;
    push(1, addr);
    wait_outstanding(1, 100, "staging delay");
    l2.schedule(line_of(addr), cycle + 2, cycle + 3);
    drain("staging delay", 300);
    l2.manual = 0;
    record = l2.find_record(line_of(addr));
    second = l2.reads[record].beat_cycle[1];
    staging_delay = -1;
    for (int d = 1; d <= 8 && staging_delay < 0; d++)
      if (rready_history[(second + d) % 4096] === 1'b0)
        staging_delay = d;
    $display("[%0d] axi_error: rready low %0d cycles after a second beat", cycle, staging_delay);
    check(staging_delay > 0, "staging delay: rready not low within 8 cycles of a second beat");
  endtask

  // Beats of three held reads that make the crossbar read the staging SRAMs in cycles m + 1 to m + staging
  // The first beats go out interleaved ahead of the second beats. A second beat that must not stage in that
  // window goes out after it, one a cycle.
  function automatic void place_staging_reads(logic [35:0] lines [3], int staging, longint unsigned m);
    int after;
    after = 0;
    for (int j = 0; j < 3; j++) begin
      longint unsigned second;
      if (j < staging) begin
        second = m + 1 + j - staging_delay;
      end else begin
        second = m + staging + 1 + after;
        after++;
      end
      l2.schedule(line_of(lines[j]), m - staging_delay - 4 + j, second);
    end
  endfunction

  // Hold three reads on a1, b0 and b1, then wait for a0's read address with arready low
  task automatic hold_reads_and_address(logic [27:0] tag_base, logic [35:0] waiting, string what,
                                        output logic [35:0] others [3], output int id);
    int waited;
    l2.manual = 1;
    for (int j = 0; j < 3; j++) begin
      others[j] = address(tag_base + j, 41 + j, j);
      push(j + 1, others[j]);
    end
    wait_outstanding(3, 100, what);
    l2.ar_hold = 1;
    push(0, waiting);
    waited = 0;
    while (axi_arvalid !== 1'b1 && waited < 100) begin
      @(negedge core_clk);
      waited++;
    end
    check(axi_arvalid === 1'b1, $sformatf("%s: no read address for a0's miss", what));
    id = axi_arid;
    check(!l2.busy[id], $sformatf("%s: read address on ID %0d, whose read is outstanding", what, id));
  endtask

  // Let everything go and wait for every return
  task automatic release_reads(string what);
    l2.ar_hold = 0;
    l2.manual = 0;
    l2.release_all();
    drain(what, 2000);
  endtask

  // When fault_axi rose after cycle m, as far as it is recorded
  function automatic string axi_fault_rise(longint unsigned m);
    for (longint unsigned c = m; c < cycle && c < m + 4000; c++)
      if (fault_axi_history[c % 4096] === 1'b1)
        return $sformatf("high %0d cycles after", c - m);
    return $sformatf("still low %0d cycles after", cycle - 1 - m);
  endfunction

  // Check the pin after an unexpected beat in cycle m
  task automatic check_stray_fault(longint unsigned m, string what);
    check(fault_axi_history[m % 4096] === 1'b0, $sformatf("%s: fault_axi already high in the cycle of the beat", what));
    check(fault_axi_history[(m + 1) % 4096] === 1'b1 || fault_axi_history[(m + 2) % 4096] === 1'b1,
          $sformatf("%s: fault_axi not high one or two cycles after the beat in cycle %0d (%s it)",
                    what, m, axi_fault_rise(m)));
  endtask

  task automatic clear_axi_fault(string what);
    clear_faults(2'b10);
    reg_expect(REG_FAULT, 16'h2, 16'h0, what);
  endtask

  // A stray beat in cycle m on the ID of a0's waiting read address, the staging SRAMs read in the cycles
  // right after it, and the read address taken at the end of m + 1
  task automatic stray_beat_behind_address(int staging);
    string what;
    logic [35:0] others [3];
    logic [35:0] stray_line;
    logic [35:0] later [4];
    longint unsigned m;
    int id;
    int record;
    int waited;
    what = $sformatf("stray beat with %0d staging reads behind it", staging);
    $display("[%0d] axi_error: %s", cycle, what);
    axi_fault_allowed = 1;
    stray_line = address(28'h0ca0 + staging, 44, 0);
    hold_reads_and_address(28'h0c90 + 4 * staging, stray_line, what, others, id);

    // Place the stray beat, the staging reads and the address handshake
    m = cycle + staging_delay + 12;
    place_staging_reads(others, staging, m);
    l2.stray_cycle = 0;
    l2.place_stray(id, m);
    l2.ar_open_cycle = m + 1;
    while (cycle <= m + 3)
      @(negedge core_clk);
    l2.ar_hold = 0;
    record = l2.find_record(line_of(stray_line));
    if (record < 0 || l2.stray_cycle != m || l2.reads[record].ar_cycle != m + 1) begin
      fail($sformatf("%s: stray beat taken in cycle %0d and read address in %0d, planned %0d and %0d", what,
                     l2.stray_cycle, record < 0 ? 0 : l2.reads[record].ar_cycle, m, m + 1));
      release_reads(what);
      clear_axi_fault(what);
      return;
    end
    $display("[%0d] %s: beat on ID %0d in cycle %0d, address taken in %0d, fault_axi %s the beat",
             cycle, what, id, m, m + 1, axi_fault_rise(m));
    for (int i = 1; i <= 2; i++)
      check(rready_history[(m + i) % 4096] === (i > staging),
            $sformatf("%s: rready %b in cycle m + %0d", what, rready_history[(m + i) % 4096], i));
    check_stray_fault(m, what);

    // Send the first beat of a0's line and hold its second
    l2.schedule(line_of(stray_line), m + 6, 64'hffff_ffff_ffff);
    waited = 0;
    while (l2.reads[record].beat_cycle[0] == 0 && waited < 100) begin
      @(negedge core_clk);
      waited++;
    end
    check(l2.reads[record].beat_cycle[0] != 0, $sformatf("%s: first beat of a0's line not taken", what));
    for (int p = 1; p < 4; p++)
      port_drain(p, what, 200);

    // Misses made while a0's line waits for its second beat may not take its ID
    for (int j = 0; j < 4; j++) begin
      later[j] = address(28'h0cb0 + 4 * staging + j, 48 + j, j);
      push(1 + j % 3, later[j]);
    end
    wait_outstanding(5, 200, what);

    // Send the second beat and the new reads
    l2.schedule(line_of(stray_line), cycle + 2, cycle + 2);
    release_reads(what);
    for (int r = record + 1; r < l2.reads.size(); r++)
      check(l2.reads[r].id != id || (l2.reads[record].beat_cycle[1] != 0 && l2.reads[r].ar_cycle > l2.reads[record].beat_cycle[1]),
            $sformatf("%s: ID %0d used again in cycle %0d, before the second beat of line %h (cycle %0d)", what, id,
                      l2.reads[r].ar_cycle, line_of(stray_line), l2.reads[record].beat_cycle[1]));
    clear_axi_fault(what);
  endtask

  // a0's first beat in the cycle after its read address is taken, with 0 or 2 staging reads behind it
  task automatic beat_after_address(int staging);
    string what;
    logic [35:0] others [3];
    logic [35:0] line;
    longint unsigned m;
    int id;
    int record;
    what = $sformatf("first beat right after its read address, %0d staging reads behind it", staging);
    $display("[%0d] axi_error: %s", cycle, what);
    axi_fault_allowed = 0;
    line = address(28'h0cd0 + staging, 45, 1);
    hold_reads_and_address(28'h0cc0 + 4 * staging, line, what, others, id);
    m = cycle + staging_delay + 12;
    place_staging_reads(others, staging, m);
    l2.beat_delay[line_of(line)] = '{first: 1, second: 8};
    l2.ar_open_cycle = m - 1;
    while (cycle <= m + 3)
      @(negedge core_clk);
    l2.ar_hold = 0;
    record = l2.find_record(line_of(line));
    check(record >= 0 && l2.reads[record].ar_cycle == m - 1 && l2.reads[record].beat_cycle[0] == m,
          $sformatf("%s: read address and first beat not taken in cycles %0d and %0d", what, m - 1, m));
    for (int i = 1; i <= staging; i++)
      check(rready_history[(m + i) % 4096] === 1'b0, $sformatf("%s: rready high in cycle m + %0d", what, i));
    release_reads(what);
  endtask

  // A beat on an ID in the cycle after the second beat of its read
  task automatic beat_behind_second_beat();
    string what;
    logic [35:0] line;
    longint unsigned second;
    int record;
    what = "beat right behind the second beat of its ID";
    $display("[%0d] axi_error: %s", cycle, what);
    axi_fault_allowed = 1;
    line = address(28'h0ce0, 46, 2);
    l2.manual = 1;
    push(3, line);
    wait_outstanding(1, 100, what);
    record = l2.find_record(line_of(line));
    second = cycle + 5;
    l2.schedule(line_of(line), second - 1, second);
    l2.stray_cycle = 0;
    l2.place_stray(l2.reads[record].id, second + 1);
    while (cycle <= second + 3)
      @(negedge core_clk);
    release_reads(what);
    check(l2.reads[record].beat_cycle[1] == second && l2.stray_cycle == second + 1,
          $sformatf("%s: second beat in cycle %0d and the beat behind it in %0d, planned %0d and %0d", what,
                    l2.reads[record].beat_cycle[1], l2.stray_cycle, second, second + 1));
    $display("[%0d] %s: second beat in cycle %0d, fault_axi %s the beat behind it", cycle, what,
             second, axi_fault_rise(second + 1));
    check_stray_fault(second + 1, what);
    clear_axi_fault(what);
  endtask

  // Beats that meet a read address, a second beat or the staging reads
  task automatic stray_beats();
    bit fault_allowed;
    fault_allowed = axi_fault_allowed;
    l2_settings(2, 8, 100, 100, 1, 1);
    set_gaps(0, 0, 0, 0);
    measure_staging_delay();
    if (staging_delay <= 0)
      return;
    for (int staging = 2; staging >= 0; staging--)
      stray_beat_behind_address(staging);
    beat_after_address(0);
    beat_after_address(2);
    beat_behind_second_beat();
    axi_fault_allowed = fault_allowed;
  endtask

  // Expect the error bit on every request of a line that has not returned yet
  function automatic void expect_line_error(logic [33:0] line);
    for (int p = 0; p < 4; p++) begin
      foreach (send_queue[p][i])
        if (line_of(send_queue[p][i].addr) == line)
          send_queue[p][i].error_expected = 1;
      foreach (expected_queue[p][i])
        if (line_of(expected_queue[p][i].addr) == line)
          expected_queue[p][i].error_expected = 1;
    end
  endfunction

  // An error on the read of an ID with bit 2 set while the read on that ID minus 4 waits for its data
  // The specification leaves the entry of a miss free, so misses are held one at a time until two of their
  // IDs form such a pair, and only then is the line to fail chosen. Sixteen held reads use every ID, so the
  // search ends by then.
  task automatic error_above_waiting_id(bit [1:0] plan);
    string what;
    logic [35:0] lines [16];
    int ids [16];
    int count;
    int failing;
    int waiting;
    int record;
    int waiting_record;
    int waited;
    bit fault_allowed;
    what = $sformatf("error on beats %b of an ID with bit 2 set", plan);
    $display("[%0d] axi_error: %s", cycle, what);
    fault_allowed = axi_fault_allowed;
    axi_fault_allowed = 1;
    l2.manual = 1;

    // Hold misses, two requests a line, until a pair of IDs is outstanding
    count = 0;
    failing = -1;
    waiting = -1;
    while (failing < 0 && count < 16) begin
      lines[count] = address(28'h0d40 + 16 * plan + count, 48 + count, 0);
      push(count % 4, lines[count]);
      push(count % 4, {lines[count][35:2], 2'd3});
      wait_outstanding(count + 1, 100, what);
      record = l2.find_record(line_of(lines[count]));
      ids[count] = record < 0 ? -1 : l2.reads[record].id;
      count++;
      for (int j = 0; j < count; j++)
        for (int k = 0; k < count; k++)
          if (failing < 0 && ids[j] >= 0 && ids[j][2] && ids[k] == ids[j] - 4) begin
            failing = j;
            waiting = k;
          end
    end
    if (failing < 0) begin
      fail($sformatf("%s: no ID with bit 2 set beside that ID minus 4 among %0d held reads", what, count));
      release_reads(what);
      clear_axi_fault(what);
      axi_fault_allowed = fault_allowed;
      return;
    end
    $display("[%0d] %s: line %h on ID %0d fails, line %h on ID %0d waits, %0d reads held", cycle, what,
             line_of(lines[failing]), ids[failing], line_of(lines[waiting]), ids[waiting], count);

    // Answer the failing line first, then the others
    l2.fail_held(line_of(lines[failing]), plan);
    expect_line_error(line_of(lines[failing]));
    record = l2.find_record(line_of(lines[failing]));
    l2.schedule(line_of(lines[failing]), cycle + 2, cycle + 3);
    waited = 0;
    while (l2.reads[record].beat_cycle[1] == 0 && waited < 100) begin
      @(negedge core_clk);
      waited++;
    end
    check(l2.reads[record].beat_cycle[1] != 0, $sformatf("%s: second beat of the failing line not taken", what));
    release_reads(what);

    // Check the order of the beats and one read a line
    waiting_record = l2.find_record(line_of(lines[waiting]));
    check(l2.reads[waiting_record].beat_cycle[0] > l2.reads[record].beat_cycle[1],
          $sformatf("%s: line on ID %0d answered in cycle %0d, before the failing line was done in %0d", what,
                    ids[waiting], l2.reads[waiting_record].beat_cycle[0], l2.reads[record].beat_cycle[1]));
    for (int j = 0; j < count; j++)
      check(l2.count_reads(line_of(lines[j])) == 1,
            $sformatf("%s: line %h read %0d times", what, line_of(lines[j]), l2.count_reads(line_of(lines[j]))));
    ring_settle();
    reg_expect(REG_FAULT, 16'h2, 16'h2, what);
    clear_axi_fault(what);
    axi_fault_allowed = fault_allowed;
  endtask

  // Error responses on each beat, the line retried, and the fault pin timing
  task automatic test_axi_error();
    bit [1:0] plans [3] = '{2'b01, 2'b10, 2'b11};
    l2_settings(2, 8, 100, 100, 1, 1);
    clear_models();
    set_gaps(0, 0, 0, 0);

    foreach (plans[k]) begin
      logic [35:0] addr;
      int record;
      longint unsigned failing;
      $display("[%0d] axi_error: error on beats %b", cycle, plans[k]);
      addr = address(28'h0e00 + k, 5 + k, 0);
      axi_fault_allowed = 1;

      // Send two requests that wait on the failing line
      void'(bank_model[0].lookup(addr));
      l2.error_plan[line_of(addr)] = plans[k];
      push(0, addr, 1);
      push(0, {addr[35:2], 2'd3}, 1);
      drain("error line");
      record = l2.find_record(line_of(addr));
      failing = plans[k][0] ? l2.reads[record].beat_cycle[0] : l2.reads[record].beat_cycle[1];
      check(fault_axi_history[failing % 4096] === 1'b0, $sformatf("fault_axi high in the cycle of the failing beat (%0d)", failing));
      check(fault_axi_history[(failing + 1) % 4096] === 1'b1, $sformatf("fault_axi low in the cycle after the failing beat (%0d)", failing + 1));
      bank_model[0].fill(0, 1);
      ring_settle();
      reg_expect(REG_FAULT, 16'h3, 16'h2, "AXI error");
      clear_faults(2'b10);
      reg_expect(REG_FAULT, 16'h3, 16'h0, "AXI error cleared");
      axi_fault_allowed = 0;

      // The line is read again and returns good data
      model_access(0, {addr[35:2], 2'd2}, 2'b00, "retry after error");
    end

    // R1: an errored fill evicts a valid line of a full set, and the other three ways stay valid
    // Repeat it on b0 with lines of its own, to cover a bank of the second pair.
    axi_fault_allowed = 1;
    for (int p = 1; p <= 2; p++) begin
      logic [27:0] base;
      base = p == 1 ? 28'h0e10 : 28'h0e60;
      $display("[%0d] axi_error: errored fill into a full set on port %0d", cycle, p);
      for (int i = 0; i < 4; i++)
        model_access(p, address(base + i, 30, i), 2'b00, "fill the set");
      model_access(p, address(base + 28'h10, 30, 1), 2'b01, "errored fill into the full set");

      // Read the kept lines first, because the refill of the failed line takes way 2 next
      for (int i = 3; i >= 0; i--)
        model_access(p, address(base + i, 30, i), 2'b00, "old lines after the errored fill");
      model_access(p, address(base + 28'h10, 30, 2), 2'b00, "failed line again");
      for (int i = 0; i < 4; i++)
        model_access(p, address(base + i, 30, 3 - i), 2'b00, "old lines of the set");

      // Move the victim to other ways: each round fails a fill into the full set, reads every line the set
      // should still hold, and fetches the failed line again, which leaves another way least recently used.
      for (int j = 0; j < 4; j++) begin
        model_access(p, address(base + 28'h20 + j, 30, j), 2'b10, "errored fill, victim moved");
        for (int i = 0; i < 4; i++)
          model_access(p, address(base + i, 30, i), 2'b00, "old lines after an errored fill");
        model_access(p, address(base + 28'h10, 30, 0), 2'b00, "old failed line after an errored fill");
        model_access(p, address(base + 28'h20 + j, 30, 3), 2'b00, "failed line fetched again");
      end
    end

    // R2: an errored fill in every set of every bank leaves the set's other ways valid
    // After a flush a set takes its ways in the order 0, 2, 1, 3, so a fifth line fails into way 0 while ways
    // 1 to 3 hold lines, and each of those must still hit. Batches on all four ports take 16 sets at a time,
    // since a bank has 16 fill slots.
    $display("[%0d] axi_error: an errored fill in every set of every bank", cycle);
    flush_quiet();
    clear_models();
    reads_checked = l2.reads.size();
    for (int group = 0; group < 64; group += 16) begin
      for (int k = 0; k < 4; k++) begin
        for (int set = group; set < group + 16; set++)
          for (int p = 0; p < 4; p++)
            void'(model_push(p, address(28'h0f00 + k, set, k), "fill every set"));
        model_settle("fill every set");
      end
      for (int set = group; set < group + 16; set++)
        for (int p = 0; p < 4; p++)
          model_access(p, address(28'h0f10, set, 0), 2'b01, "errored fill in every set");
      reads_checked = l2.reads.size();
      for (int k = 1; k < 4; k++) begin
        for (int set = group; set < group + 16; set++)
          for (int p = 0; p < 4; p++)
            void'(model_push(p, address(28'h0f00 + k, set, 3 - k), "other ways after an errored fill"));
        model_settle("other ways after an errored fill");
      end
    end
    clear_faults(2'b10);

    // Errors never block a set
    $display("[%0d] axi_error: five errored lines in one set", cycle);
    for (int i = 0; i < 5; i++)
      model_access(2, address(28'h0e30 + i, 31, i % 4), 2'b11, "errored line");
    for (int i = 0; i < 6; i++)
      model_access(2, address(28'h0e40 + i, 31, i % 4), 2'b00, "good line after errors");
    clear_faults(2'b10);

    // A beat with no read waiting for it is dropped and raises the fault
    $display("[%0d] axi_error: beat with an unknown ID", cycle);
    cycles(10);
    l2.stray_id = 9;
    cycles(10);
    check(l2.stray_cycle != 0, "unknown-ID beat not taken");
    check(fault_axi_history[(l2.stray_cycle + 1) % 4096] === 1'b1 || fault_axi_history[(l2.stray_cycle + 2) % 4096] === 1'b1,
          "fault_axi not high one or two cycles after a beat with an unknown ID");
    ring_settle();
    reg_expect(REG_FAULT, 16'h3, 16'h2, "unknown ID");
    clear_faults(2'b10);
    model_access(3, address(28'h0e50, 32, 0), 2'b00, "after an unknown ID");

    // Errors on an ID with bit 2 set beside a waiting read
    error_above_waiting_id(2'b01);
    error_above_waiting_id(2'b10);

    // Stray beats
    stray_beats();

    // Random errors under load: only requests to a failing line may carry the error bit
    $display("[%0d] axi_error: random errors under load", cycle);
    l2_settings(2, 40, 80, 80, 1, 1);
    set_gaps(10, 10, 10, 10);
    for (int i = 0; i < 200; i++) begin
      for (int p = 0; p < 4; p++) begin
        logic [35:0] addr;
        bit failing;
        failing = $urandom_range(99) < 15;
        addr = address((failing ? 28'h0f80 : 28'h0f40) + 8 * p + $urandom_range(7), $urandom_range(3), $urandom_range(3));
        if (failing && $urandom_range(3) == 0)
          l2.error_plan[line_of(addr)] = 2'($urandom_range(1, 3));
        push(p, addr, failing ? 2 : 0);
      end
    end
    drain("random errors");
    $display("[%0d] axi_error: %0d returns carried the error bit", cycle, errors_returned);
    clear_faults(2'b10);
    axi_fault_allowed = 0;
    error_fill_race();
  endtask

  // A miss alone in each queue entry in turn, with hits behind it that must wait for it
  // A round takes one entry for the miss and one for each hit, and their number is prime to the queue depth,
  // so the lone miss visits every entry whatever entry the queue starts from.
  task automatic queue_sweep();
    logic [35:0] warm [4];
    int hits;
    $display("[%0d] backpressure: a miss alone in every queue entry", cycle);
    l2_settings(2, 8, 100, 100, 1, 1);
    set_gaps(0, 0, 0, 0);
    hits = 1;
    while (greatest_divisor(hits + 1, QUEUE_DEPTH) != 1)
      hits++;
    for (int p = 0; p < 4; p++) begin
      warm[p] = address(28'h1010 + p, 3, 0);
      push(p, warm[p]);
    end
    drain("queue sweep warm-up");
    for (int round = 0; round < QUEUE_DEPTH && failures == 0; round++) begin
      for (int p = 0; p < 4; p++) begin
        push(p, address(28'h1020 + 32 * p + round, 32 + round, round % 4));
        for (int h = 0; h < hits; h++)
          push(p, {warm[p][35:2], 2'(h + round)}, 0, 1);
      end
      drain($sformatf("queue sweep round %0d", round));
    end
    $display("[%0d] queue sweep: %0d rounds of a miss and %0d hits", cycle, QUEUE_DEPTH, hits);
  endtask

  function automatic int greatest_divisor(int a, int b);
    while (b != 0) begin
      int rest;
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  // Full queue behind a miss, and stalls on both AXI channels
  task automatic test_backpressure();
    logic [35:0] warm;
    logic [35:0] miss;
    int accepted_before;
    int returned_other;
    l2_settings(2, 8, 100, 100, 1, 1);
    set_gaps(0, 0, 0, 0);
    warm = address(28'h1000, 1, 0);
    push(0, warm);
    push(1, address(28'h1001, 1, 0));
    drain("backpressure warm-up");

    // Hits queue up behind a miss at the head of a0 while a1 keeps streaming
    $display("[%0d] backpressure: queue full behind a miss", cycle);
    l2.manual = 1;
    miss = address(28'h1002, 2, 1);
    accepted_before = accepted_count[0];
    push(0, miss);
    for (int i = 0; i < 3 * QUEUE_DEPTH; i++) begin
      push(0, {warm[35:2], 2'(i)}, 0, 1);
      push(1, address(28'h1001, 1, i % 4), 0, 1);
    end
    cycles(80);
    returned_other = returned_count[1];
    check(accepted_count[0] - accepted_before <= QUEUE_DEPTH,
          $sformatf("a0 took %0d requests behind a blocked miss, queue depth %0d", accepted_count[0] - accepted_before, QUEUE_DEPTH));
    $display("[%0d] backpressure: a0 took %0d requests behind the miss (queue depth %0d)", cycle, accepted_count[0] - accepted_before, QUEUE_DEPTH);
    check(req_ready[0] === 1'b0, "a0 ready high with its queue full");
    check(expected_queue[0].size() == accepted_count[0] - accepted_before, "a0 returned behind a blocked miss");
    cycles(20);
    check(returned_count[1] > returned_other || expected_queue[1].size() == 0, "a1 stalled by a0's blocked miss");
    l2.manual = 0;
    l2.release_all();
    drain("queue full behind a miss");
    queue_sweep();

    // Address channel stalls
    $display("[%0d] backpressure: arready stalls", cycle);
    l2_settings(1, 10, 5, 100, 1, 1);
    set_gaps(0, 20, 40, 0);
    random_traffic(200, 28'h1100, 16, 0, 16, 0);
    drain("arready stalls", 60000);

    // Read data stalls
    $display("[%0d] backpressure: rvalid stalls", cycle);
    l2_settings(1, 10, 100, 8, 1, 1);
    random_traffic(200, 28'h1200, 16, 16, 16, 0);
    drain("rvalid stalls", 60000);

    // Long latency with both channels stalling: tracker full
    $display("[%0d] backpressure: long latency, tracker full", cycle);
    l2_settings(100, 300, 50, 50, 1, 1);
    set_gaps(0, 0, 0, 0);
    random_traffic(150, 28'h1300, 20, 32, 32, 0);
    drain("tracker full", 60000);
  endtask

  // Every register, forwarding, responses, unknown addresses and busy refusal
  task automatic test_ring();
    logic valid;
    logic [31:0] out;
    logic [15:0] data;
    logic [7:0] unknown [4] = '{8'h05, 8'h10, 8'h80, 8'hff};

    // Reset values
    $display("[%0d] ring: reset values", cycle);
    reg_expect(REG_ID, 16'hffff, 16'h7c11, "ID");
    reg_expect(REG_MODE, 16'h0003, 16'h0000, "MODE after reset");
    reg_expect(REG_FLUSH, 16'h0001, 16'h0000, "FLUSH after reset");
    reg_expect(REG_FAULT, 16'h0003, 16'h0000, "FAULT after reset");
    reg_expect(REG_STATUS, 16'h001f, 16'h0000, "STATUS after reset");

    // Unknown addresses read 0 and ignore writes
    foreach (unknown[i]) begin
      ring.access(1, unknown[i], 16'hffff, data);
      check(data === 16'h0, $sformatf("write to unknown register %h answered %h", unknown[i], data));
      reg_expect(unknown[i], 16'hffff, 16'h0, "unknown register");
    end
    reg_expect(REG_STATUS, 16'h001f, 16'h0000, "STATUS after unknown writes");
    reg_expect(REG_MODE, 16'h0003, 16'h0000, "MODE after unknown writes");

    // Packets for other nodes are forwarded with one hop less
    $display("[%0d] ring: forwarding", cycle);
    for (int hop = 1; hop < 64; hop += 9) begin
      ring.exchange({2'b01, 6'(hop), REG_ID, 16'h1234}, valid, out);
      check(valid && out === {2'b01, 6'(hop - 1), REG_ID, 16'h1234}, $sformatf("read with hop %0d left as %h", hop, out));
      ring.exchange({2'b10, 6'(hop), REG_MODE, 16'h0001}, valid, out);
      check(valid && out === {2'b10, 6'(hop - 1), REG_MODE, 16'h0001}, $sformatf("write with hop %0d left as %h", hop, out));
      ring.exchange({2'b00, 6'(hop), 24'habcdef}, valid, out);
      check(valid && out === {2'b00, 6'(hop), 24'habcdef}, $sformatf("idle packet left as %h", out));
      ring.exchange({2'b11, 6'(hop), REG_MODE, 16'h5a5a}, valid, out);
      check(valid && out === {2'b11, 6'(hop), REG_MODE, 16'h5a5a}, $sformatf("response packet left as %h", out));
    end
    ring.exchange({2'b10, 6'd1, REG_FLUSH, 16'h0001}, valid, out);
    reg_expect(REG_STATUS, 16'h001f, 16'h0000, "STATUS after forwarded writes");
    reg_expect(REG_MODE, 16'h0003, 16'h0000, "MODE after forwarded writes");

    // MODE write answers the value before the write
    $display("[%0d] ring: MODE and STATUS", cycle);
    ring.access(1, REG_MODE, 16'h0001, data);
    check(data[1:0] === 2'b00, $sformatf("MODE write answered %h", data));
    wait_command_done("MODE write");
    reg_expect(REG_MODE, 16'h0003, 16'h0003, "MODE lockstep");
    reg_expect(REG_STATUS, 16'h001f, 16'h0010, "STATUS lockstep");
    lockstep_mode = 1;
    ring.access(1, REG_MODE, 16'h0000, data);
    check(data[1:0] === 2'b11, $sformatf("MODE write answered %h in lockstep", data));
    wait_command_done("MODE write split");
    reg_expect(REG_MODE, 16'h0003, 16'h0000, "MODE split");
    lockstep_mode = 0;

    // FLUSH in progress while a fill is held
    $display("[%0d] ring: FLUSH", cycle);
    l2.manual = 1;
    push(0, address(28'h1400, 2, 0));
    cycles(40);
    ring.write(REG_FLUSH, 16'h0);
    wait_command_done("FLUSH handshake", 8, 0);
    reg_expect(REG_FLUSH, 16'h0001, 16'h0001, "FLUSH in progress");
    reg_expect(REG_STATUS, 16'h0009, 16'h0008, "STATUS flush in progress");
    l2.manual = 0;
    l2.release_all();
    wait_command_done("FLUSH");
    drain("FLUSH");
    reg_expect(REG_FLUSH, 16'h0001, 16'h0000, "FLUSH done");
    l2.version++;

    // FAULT: a write of 0 sends nothing, each bit clears its own fault
    $display("[%0d] ring: FAULT", cycle);
    ring.access(1, REG_FAULT, 16'h0000, data);
    reg_expect(REG_STATUS, 16'h0001, 16'h0000, "FAULT write of 0");
    set_mode(1);
    lockstep_fault_allowed = 1;
    axi_fault_allowed = 1;
    for (int round = 0; round < 3; round++) begin
      push(0, address(28'h1500, 3, 0));
      push(2, address(28'h1500, 3, 0));
      drain("FAULT lines");
      push(0, address(28'h1500, 3, 1));
      push(2, address(28'h1500, 3, 2));
      drain("FAULT divergence");
      l2.stray_id = 3;
      cycles(20);
      check(fault_lockstep === 1'b1 && fault_axi === 1'b1, "FAULT: both faults not raised");
      cycles(40);
      reg_expect(REG_FAULT, 16'h0003, 16'h0003, "FAULT both set");
      ring.access(1, REG_FAULT, 16'(round + 1), data);
      check(data[1:0] === 2'b11, $sformatf("FAULT write answered %h", data));
      wait_command_done("FAULT clear");
      cycles(4);
      check(fault_lockstep === !(round == 0 || round == 2), $sformatf("FAULT write %0d: fault_lockstep %b", round + 1, fault_lockstep));
      check(fault_axi === !(round == 1 || round == 2), $sformatf("FAULT write %0d: fault_axi %b", round + 1, fault_axi));
      reg_expect(REG_FAULT, 16'h0003, {14'b0, !(round == 1 || round == 2), !(round == 0 || round == 2)}, "FAULT after clear");
      clear_faults(2'b11);
    end
    lockstep_fault_allowed = 0;
    axi_fault_allowed = 0;
    flush_quiet();
    set_mode(0);

    // A command write while the handshake is busy is refused
    $display("[%0d] ring: busy refusal", cycle);
    ring.write_pair(REG_FAULT, 16'h0002, REG_MODE, 16'h0001);
    ring.read(REG_STATUS, data);
    check(data[1] === 1'b1, $sformatf("second write not refused (STATUS %h)", data));
    wait_command_done("busy refusal");
    reg_expect(REG_STATUS, 16'h0013, 16'h0002, "STATUS after refusal");
    reg_expect(REG_MODE, 16'h0001, 16'h0000, "MODE after refused write");

    // Writes that are not commands leave the refusal bit as it is
    ring.write(REG_FAULT, 16'h0000);
    ring.write(REG_ID, 16'hffff);
    ring.write(REG_STATUS, 16'hffff);
    ring.write(8'h05, 16'hffff);
    reg_expect(REG_STATUS, 16'h0003, 16'h0002, "refusal bit after writes that are not commands");
    ring.write(REG_FLUSH, 16'h0001);
    wait_command_done("write after refusal");
    reg_expect(REG_STATUS, 16'h0002, 16'h0000, "refusal bit after an accepted write");

    // A write that is not a command is not refused while the handshake is busy
    foreach (unknown[i]) begin
      ring.write_pair(REG_FAULT, 16'h0002, i == 0 ? REG_FAULT : unknown[i], 16'h0000);
      ring.read(REG_STATUS, data);
      check(data[1] === 1'b0, $sformatf("write of 0 to register %h refused while busy (STATUS %h)",
                                        i == 0 ? REG_FAULT : unknown[i], data));
      wait_command_done("write behind a command");
    end

    check(ring.packets_checked > 40, "ring monitor saw too few packets");
  endtask

  // Sweep the core reset over a SET_LOCKSTEP command transfer
  task automatic core_reset_command_sweep(int points, int step);
    int done_count;
    done_count = 0;
    for (int k = 0; k < points; k += step) begin
      realtime taken;
      realtime released;
      logic [15:0] data;
      fork
        ring.write(REG_MODE, 16'h1);
        begin
          @(ring.packet_taken);
          taken = $realtime;
          #(core_period * (k + 0.3));
          core_reset_assert();
          repeat (4) @(posedge core_clk);
          #(core_period * 0.5);
          core_rst_n = 1'b1;
          released = $realtime;
        end
      join
      wait_command_done($sformatf("core reset %0d cycles into a command", k));
      cycles(8);
      ring.read(REG_MODE, data);
      check(data[1] === 1'b1, $sformatf("core reset sweep %0d: last requested mode lost (MODE %h)", k, data));
      if (released - taken < 1.8 * ring_period)
        check(data[0] === 1'b1, $sformatf("core reset sweep %0d: command still raised at the release was not executed", k));
      reg_expect(REG_FAULT, 16'h3, 16'h0, "core reset sweep");
      reg_expect(REG_STATUS, 16'h7, 16'h0, "core reset sweep");
      done_count += data[0];
      lockstep_mode = data[0];
      if (data[0])
        set_mode(0);
      else begin
        ring.write(REG_MODE, 16'h0);
        wait_command_done("core reset sweep restore");
      end
    end
    $display("[%0d] core reset sweep: command done in %0d of %0d points", cycle, done_count, (points + step - 1) / step);
  endtask

  task automatic test_reset_core();
    logic [15:0] data;

    // Mid-traffic, with misses outstanding
    $display("[%0d] reset_core: mid-traffic", cycle);
    l2_settings(2, 40, 80, 80, 1, 1);
    set_gaps(10, 10, 10, 10);
    random_traffic(400, 28'h2000, 8, 0, 16, 0);
    cycles(500);
    core_reset(4);
    first_access("first access after core reset");
    reg_expect(REG_MODE, 16'h1, 16'h0, "after core reset");
    reg_expect(REG_FAULT, 16'h3, 16'h0, "after core reset");

    // Reset edge during a request handshake on each port, then all four
    $display("[%0d] reset_core: during request handshakes", cycle);
    set_gaps(0, 0, 0, 0);
    for (int p = 0; p <= 4; p++) begin
      for (int i = 0; i < 50; i++)
        for (int q = 0; q < 4; q++)
          if (q == p || p == 4)
            push(q, address(28'h2100, i, 0));
      do @(negedge core_clk); while (!((p == 4) ? (&(req_valid & req_ready)) : (req_valid[p] && req_ready[p])));
      #(core_period * 0.2);
      core_reset_assert();
      repeat (4) @(posedge core_clk);
      #(core_period * 0.5);
      core_rst_n = 1'b1;
      l2.version++;
      first_access($sformatf("first access after reset in handshake %0d", p));
    end

    // Reset edge during an AR handshake and an R handshake
    $display("[%0d] reset_core: during AXI handshakes", cycle);
    for (int channel = 0; channel < 2; channel++) begin
      l2_settings(1, 3, 100, 100, 1, 1);
      random_traffic(30, 28'h2200 + channel * 256, 30, 0, 64, 0);
      do @(negedge core_clk); while (!(channel == 0 ? (axi_arvalid && axi_arready) : (axi_rvalid && axi_rready)));
      #(core_period * 0.2);
      core_reset_assert();
      repeat (4) @(posedge core_clk);
      #(core_period * 0.5);
      core_rst_n = 1'b1;
      l2.version++;
      first_access($sformatf("first access after reset in AXI handshake %0d", channel));
    end

    // R4: a core reset alone while the core is in lockstep
    $display("[%0d] reset_core: core reset in lockstep", cycle);
    set_mode(1);
    l2_settings(2, 20, 100, 100, 1, 1);
    pair_gate = 1;
    random_traffic(100, 28'h2300, 8, 0, 8, 1);
    cycles(100);
    core_reset(4);
    pair_gate = 0;
    cycles(60);
    ring.read(REG_MODE, data);
    check(data[1:0] === 2'b10, $sformatf("MODE %h after a core reset in lockstep, expected split with lockstep requested", data));
    reg_expect(REG_STATUS, 16'h1f, 16'h0, "STATUS after core reset in lockstep");
    reg_expect(REG_FAULT, 16'h3, 16'h0, "FAULT after core reset in lockstep");
    random_traffic(200, 28'h2400, 8, 0, 8, 0);
    drain("split traffic after core reset in lockstep");
    set_mode(1);
    set_mode(0);

    // Sweep over a command transfer
    $display("[%0d] reset_core: sweep over a command transfer", cycle);
    core_reset_command_sweep(72, 1);

    // Long and repeated resets
    core_reset(40);
    first_access("first access after long core reset");
  endtask

  // Sweep the ring reset over a CLEAR_AXI command transfer with both faults set
  task automatic ring_reset_command_sweep(int points, int step);
    int done_count;
    logic valid;
    logic [31:0] out;
    done_count = 0;
    for (int k = 0; k < points; k += step) begin
      realtime taken;
      fork
        ring.exchange({2'b10, 6'd0, REG_FAULT, 16'h0002}, valid, out);
        begin
          @(ring.packet_taken);
          taken = $realtime;
          #(core_period * (k + 0.3));
          ring_rst_n = 1'b0;
          #0.001;
          check(ring_out_valid === 1'b0, "ring_out_valid not low as the ring reset is asserted");
        end
      join
      repeat (4) @(posedge ring_clk);
      #(ring_period * 0.2);
      ring_rst_n = 1'b1;
      repeat (4) @(posedge ring_clk);
      cycles(20);
      check(fault_lockstep === 1'b1, $sformatf("ring reset sweep %0d: lockstep fault cleared by a CLEAR_AXI command", k));
      if (k >= 16)
        check(fault_axi === 1'b0, $sformatf("ring reset sweep %0d: CLEAR_AXI taken by the core was not done", k));
      done_count += !fault_axi;
      wait_command_done($sformatf("ring reset %0d cycles into a command", k));
      reg_expect(REG_MODE, 16'h1, 16'h1, "ring reset sweep");

      // The next command works
      clear_faults(2'b10);
      l2.stray_id = 1;
      cycles(10);
    end
    $display("[%0d] ring reset sweep: command done in %0d of %0d points", cycle, done_count, (points + step - 1) / step);
  endtask

  task automatic test_reset_ring();
    logic valid;
    logic [31:0] out;
    logic [15:0] data;

    // Ring reset alone with the core in lockstep, a fault set and traffic running
    $display("[%0d] reset_ring: mid-traffic, core state kept", cycle);
    set_mode(1);
    flush_quiet();
    axi_fault_allowed = 1;
    l2.stray_id = 2;
    cycles(10);
    l2_settings(2, 30, 90, 90, 1, 1);
    pair_gate = 1;
    mirror_check = 1;
    set_gaps(20, 20, 20, 20);
    random_traffic(300, 28'h3000, 8, 0, 16, 1);
    cycles(200);
    fork
      ring.exchange({2'b01, 6'd0, REG_ID, 16'h0}, valid, out);
      begin
        @(ring.packet_taken);
        #(ring_period * 0.2);
        check(ring_out_valid === 1'b1, "no response before the ring reset");
        #(ring_period * 0.1);
        ring_rst_n = 1'b0;
        #0.001;
        check(ring_out_valid === 1'b0, "ring_out_valid not low as the ring reset is asserted during a response");
      end
    join
    repeat (4) @(posedge ring_clk);
    #(ring_period * 0.2);
    ring_rst_n = 1'b1;
    drain("traffic across a ring reset");
    check(fault_axi === 1'b1, "fault_axi lost by a ring reset");
    repeat (4) @(posedge ring_clk);
    reg_expect(REG_MODE, 16'h3, 16'h1, "MODE after ring reset");
    reg_expect(REG_FAULT, 16'h3, 16'h2, "FAULT after ring reset");
    reg_expect(REG_STATUS, 16'h1f, 16'h10, "STATUS after ring reset");
    mirror_check = 0;
    pair_gate = 0;

    // Ring reset in the cycle of an input packet and of its response
    $display("[%0d] reset_ring: during ring packets", cycle);
    for (int phase = 0; phase < 2; phase++) begin
      @(negedge ring_clk);
      ring.ring_in_valid = 1'b1;
      ring.ring_in_data = {2'b01, 6'd0, REG_ID, 16'h0};
      if (phase == 0) begin
        @(posedge ring_clk);
        #(ring_period * 0.3);
        ring.ring_in_valid = 1'b0;
      end else begin
        #(ring_period * 0.3);
      end
      check(phase == 1 || ring_out_valid === 1'b1, "no response before the ring reset");
      ring_rst_n = 1'b0;
      #0.001;
      check(ring_out_valid === 1'b0, "ring_out_valid not low as the ring reset is asserted");
      ring.ring_in_valid = 1'b0;
      repeat (4) @(posedge ring_clk);
      #(ring_period * 0.2);
      ring_rst_n = 1'b1;

      // Packets from the first ring cycle after the release
      for (int i = 0; i < 6; i++) begin
        ring.exchange({2'b01, 6'd0, REG_ID, 16'h0}, valid, out);
        if (i >= 3)
          check(valid && out === {2'b11, 6'd0, REG_ID, 16'h7c11}, $sformatf("read %0d after ring reset answered %b %h", i, valid, out));
      end
      $display("[%0d] reset_ring: %0d packets dropped while the node left reset", cycle, ring.packets_dropped_in_reset);
    end

    // Sweep over a command transfer
    $display("[%0d] reset_ring: sweep over a command transfer", cycle);
    lockstep_fault_allowed = 1;
    push(0, address(28'h3100, 1, 0));
    push(2, address(28'h3100, 1, 0));
    drain("sweep line");
    push(0, address(28'h3100, 1, 1));
    push(2, address(28'h3100, 1, 2));
    drain("sweep divergence");
    ring_reset_command_sweep(64, 3);

    // Minimum-length ring reset and the first access after it
    ring_reset(4);
    ring.exchange({2'b01, 6'd0, REG_STATUS, 16'h0}, valid, out);
    repeat (3) @(posedge ring_clk);
    reg_expect(REG_MODE, 16'h1, 16'h1, "MODE after minimum ring reset");
    clear_faults(2'b11);
    lockstep_fault_allowed = 0;
    axi_fault_allowed = 0;
    flush_quiet();
    set_mode(0);
  endtask

  task automatic test_reset_both();
    logic [15:0] data;
    logic valid;
    logic [31:0] out;

    // Both resets together at their minimum lengths, in mid-traffic with faults set
    $display("[%0d] reset_both: together in mid-traffic", cycle);
    set_mode(1);
    axi_fault_allowed = 1;
    l2.stray_id = 4;
    l2_settings(2, 30, 90, 90, 1, 1);
    pair_gate = 1;
    random_traffic(300, 28'h4000, 8, 0, 16, 1);
    cycles(300);
    fork
      core_reset(4);
      ring_reset(4);
    join
    pair_gate = 0;
    axi_fault_allowed = 0;
    cycles(4);
    first_access("first access after both resets");
    repeat (4) @(posedge ring_clk);
    reg_expect(REG_MODE, 16'h3, 16'h0, "MODE after both resets");
    reg_expect(REG_FAULT, 16'h3, 16'h0, "FAULT after both resets");
    reg_expect(REG_STATUS, 16'h1f, 16'h0, "STATUS after both resets");

    // Both asserted during handshakes on all request ports and a ring packet
    $display("[%0d] reset_both: during handshakes", cycle);
    for (int i = 0; i < 60; i++)
      for (int p = 0; p < 4; p++)
        push(p, address(28'h4100, i, p));
    fork
      ring.exchange({2'b01, 6'd0, REG_ID, 16'h0}, valid, out);
      begin
        @(ring.packet_taken);
        @(negedge core_clk);
        while (!(&(req_valid & req_ready)))
          @(negedge core_clk);
        ring_rst_n = 1'b0;
        core_reset_assert();
        check(ring_out_valid === 1'b0, "ring_out_valid not low as both resets are asserted");
      end
    join
    repeat (4) @(posedge ring_clk);
    core_rst_n = 1'b1;
    #(ring_period * 0.2);
    ring_rst_n = 1'b1;
    l2.version++;
    first_access("first access after both resets in handshakes");

    // Core reset inside a ring reset, and ring reset inside a core reset
    $display("[%0d] reset_both: overlapping", cycle);
    set_mode(1);
    fork
      ring_reset(6);
      begin
        cycles(12);
        core_reset(4);
      end
    join
    first_access("first access after nested resets");
    repeat (4) @(posedge ring_clk);
    reg_expect(REG_MODE, 16'h3, 16'h0, "MODE after nested resets");
    set_mode(1);
    fork
      core_reset(60);
      begin
        cycles(10);
        ring_reset(4);
      end
    join
    first_access("first access after nested resets");
    repeat (4) @(posedge ring_clk);
    reg_expect(REG_MODE, 16'h3, 16'h0, "MODE after nested resets");
    set_mode(0);
  endtask

  // Run selection

  initial begin
    int seed;
    int unsigned limit_us;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int b = 0; b < 4; b++)
      bank_model[b] = new();
    $display("[0] test %s seed %0d core period %.6f ns", test_name, seed, core_period);

    power_on_reset();
    case (test_name)
      "workload": test_workload();
      "misses": test_misses();
      "fill_race": test_fill_race();
      "lockstep": test_lockstep();
      "flush": test_flush();
      "axi_error": test_axi_error();
      "backpressure": test_backpressure();
      "ring": test_ring();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    cycles(20);
    check(quiet(), "requests left at the end of the run");
    $display("[%0d] %0d requests taken, %0d returns checked, %0d L2 reads", cycle,
             accepted_count[0] + accepted_count[1] + accepted_count[2] + accepted_count[3], returns_total, l2.reads.size());
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failed checks", test_name, failures);
    $finish;
  end

  // Watchdog
  initial begin
    #2ms;
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL %s: watchdog", test_name);
    $finish;
  end

endmodule
