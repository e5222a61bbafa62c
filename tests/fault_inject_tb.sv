// Lockstep fault injection testbench
`timescale 1ns/1ps

module fault_inject_tb;
  import tl1_ref_pkg::*;

  localparam logic [7:0] REG_MODE = 8'h01;
  localparam logic [7:0] REG_FAULT = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam real CORE_PERIOD = 1.041667;
  localparam real RING_PERIOD = 10.0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  longint unsigned cycle = 0;
  bit compare_off = 0;

  logic [3:0] req_valid = '0;
  logic [3:0][35:0] req_addr = '0;
  logic [3:0][5:0] req_id = '0;
  logic [3:0] req_ready;
  logic [3:0] ret_valid;
  logic [3:0][5:0] ret_id;
  logic [3:0][127:0] ret_data;
  logic [3:0] ret_err;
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
    .core_clk(core_clk), .ring_clk(ring_clk), .core_rst_n(core_rst_n), .ring_rst_n(ring_rst_n),
    .req_a0_valid(req_valid[0]), .req_a0_ready(req_ready[0]), .req_a0_addr(req_addr[0]), .req_a0_id(req_id[0]),
    .req_a1_valid(req_valid[1]), .req_a1_ready(req_ready[1]), .req_a1_addr(req_addr[1]), .req_a1_id(req_id[1]),
    .req_b0_valid(req_valid[2]), .req_b0_ready(req_ready[2]), .req_b0_addr(req_addr[2]), .req_b0_id(req_id[2]),
    .req_b1_valid(req_valid[3]), .req_b1_ready(req_ready[3]), .req_b1_addr(req_addr[3]), .req_b1_id(req_id[3]),
    .ret_a0_valid(ret_valid[0]), .ret_a0_id(ret_id[0]), .ret_a0_data(ret_data[0]), .ret_a0_err(ret_err[0]),
    .ret_a1_valid(ret_valid[1]), .ret_a1_id(ret_id[1]), .ret_a1_data(ret_data[1]), .ret_a1_err(ret_err[1]),
    .ret_b0_valid(ret_valid[2]), .ret_b0_id(ret_id[2]), .ret_b0_data(ret_data[2]), .ret_b0_err(ret_err[2]),
    .ret_b1_valid(ret_valid[3]), .ret_b1_id(ret_id[3]), .ret_b1_data(ret_data[3]), .ret_b1_err(ret_err[3]),
    .axi_arvalid(axi_arvalid), .axi_arready(axi_arready), .axi_araddr(axi_araddr), .axi_arid(axi_arid),
    .axi_arlen(axi_arlen), .axi_arsize(axi_arsize), .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid), .axi_rready(axi_rready), .axi_rdata(axi_rdata), .axi_rid(axi_rid),
    .axi_rresp(axi_rresp), .axi_rlast(axi_rlast),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .fault_lockstep(fault_lockstep), .fault_axi(fault_axi),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(24'h0), .scan_out(scan_out)
  );

  tl1_axi_l2 l2 (
    .clk(core_clk), .rst_n(core_rst_n),
    .arvalid(axi_arvalid), .arready(axi_arready), .araddr(axi_araddr), .arid(axi_arid),
    .arlen(axi_arlen), .arsize(axi_arsize), .arburst(axi_arburst),
    .rvalid(axi_rvalid), .rready(axi_rready), .rdata(axi_rdata), .rid(axi_rid), .rresp(axi_rresp), .rlast(axi_rlast),
    .cycle(cycle)
  );

  tl1_ring_driver ring (
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data)
  );

  // Clocks
  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  initial begin
    #(RING_PERIOD * 0.37);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Cycle count and per-cycle records of the pins
  logic fault_history [1024];
  logic [1:0] returns_differ_history [1024];

  always @(posedge core_clk) begin
    now_cycle = cycle;
    cycle <= cycle + 1;
    fault_history[cycle % 1024] <= fault_lockstep;
    returns_differ_history[cycle % 1024] <= {returns_differ(1), returns_differ(0)};
  end

  // Returns of a pair differ in valid, or in payload while valid
  function automatic bit returns_differ(int pair);
    if (ret_valid[pair] !== ret_valid[pair + 2])
      return 1;
    return ret_valid[pair] && {ret_id[pair], ret_data[pair], ret_err[pair]} !== {ret_id[pair + 2], ret_data[pair + 2], ret_err[pair + 2]};
  endfunction

  // Send one request on both ports of a pair in the same cycle and wait for both returns
  task automatic mirrored_request(int pair, logic [35:0] addr, logic [5:0] id);
    int returned;
    @(posedge core_clk);
    req_valid[pair] <= 1'b1;
    req_valid[pair + 2] <= 1'b1;
    req_addr[pair] <= addr;
    req_addr[pair + 2] <= addr;
    req_id[pair] <= id;
    req_id[pair + 2] <= id;
    do @(negedge core_clk); while (!(req_valid[pair] && req_ready[pair]));
    check(req_ready[pair + 2] === 1'b1, "mirrored ports taken in different cycles");
    @(posedge core_clk);
    req_valid[pair] <= 1'b0;
    req_valid[pair + 2] <= 1'b0;
    returned = 0;
    for (int i = 0; i < 400 && returned == 0; i++) begin
      @(negedge core_clk);
      if (ret_valid[pair]) begin
        returned = 1;
        check(ret_id[pair] === id && ret_data[pair] === chunk_data(line_of(addr), l2.version, addr[1:0]),
              $sformatf("pair %0d: wrong return for %h", pair, addr));
      end
    end
    check(returned == 1, $sformatf("pair %0d: no return for %h", pair, addr));
  endtask

  task automatic wait_command_done();
    logic [15:0] status;
    int polls;
    polls = 0;
    do begin
      ring.read(REG_STATUS, status);
      polls++;
    end while ((status[0] || status[3]) && polls < 200);
    check(!status[0] && !status[3], $sformatf("command still busy (STATUS %h)", status));
  endtask

  // Read the fault register after the synchronizers, clear by command and read again
  task automatic fault_read_and_clear(string what);
    logic [15:0] data;
    repeat (4) @(posedge ring_clk);
    ring.read(REG_FAULT, data);
    check(data[1:0] === 2'b01, $sformatf("%s: FAULT reads %h, expected 0001", what, data));
    ring.write(REG_FAULT, 16'h1);
    wait_command_done();
    ring.read(REG_FAULT, data);
    check(data[1:0] === 2'b00, $sformatf("%s: FAULT reads %h after the clear", what, data));
    check(fault_lockstep === 1'b0, $sformatf("%s: fault_lockstep high after the clear", what));
  endtask

  function automatic int first_high(longint unsigned from, int span);
    for (int i = 0; i < span; i++)
      if (fault_history[(from + i) % 1024] === 1'b1)
        return i;
    return -1;
  endfunction

  initial begin
    logic [15:0] data;
    longint unsigned forced;
    int rise;
    test_name = "fault_inject";
    compare_off = $test$plusargs("compare_off");
    if (compare_off)
      $display("[0] fault injection with the lockstep compare forced off");
    else
      $display("[0] fault injection");
    if (compare_off) begin
      force dut.u_lockstep_compare.control_mismatch_q = 1'b0;
      force dut.u_lockstep_compare.return_mismatch = 1'b0;
    end

    // Reset and switch to lockstep
    #0.1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    ring.write(REG_MODE, 16'h1);
    wait_command_done();
    ring.read(REG_MODE, data);
    check(data[0] === 1'b1, "lockstep not entered");
    l2.latency_min = 4;
    l2.latency_max = 8;

    // Load a line in both pairs
    mirrored_request(0, 36'h000_0010, 6'd1);
    mirrored_request(1, 36'h000_0020, 6'd2);
    repeat (20) @(posedge core_clk);
    check(fault_lockstep === 1'b0, "fault_lockstep high on mirrored traffic");

    // A miss offer on bank 2 alone, with no traffic
    $display("[%0d] miss offer on bank 2 alone", cycle);
    @(negedge core_clk);
    forced = cycle;
    force dut.u_bank2.miss_valid = 1'b1;
    @(negedge core_clk);
    release dut.u_bank2.miss_valid;
    repeat (8) @(posedge core_clk);
    rise = first_high(forced, 8);
    check(rise == 2 || rise == 3, $sformatf("miss offer on bank 2 alone: fault_lockstep first high %0d cycles after", rise));
    fault_read_and_clear("miss offer alone");

    // A different line in bank 2's offer while both banks offer a real miss
    $display("[%0d] different line in a real miss offer", cycle);
    l2.manual = 1;
    fork
      mirrored_request(0, 36'h000_1234, 6'd3);
      begin
        do @(negedge core_clk); while (dut.u_bank0.miss_valid !== 1'b1);
        forced = cycle;
        force dut.u_bank2.miss_line = ~dut.u_bank0.miss_line;
        @(negedge core_clk);
        release dut.u_bank2.miss_line;
        repeat (8) @(posedge core_clk);
        rise = first_high(forced, 8);
        check(rise == 2 || rise == 3, $sformatf("different miss line: fault_lockstep first high %0d cycles after", rise));
        l2.manual = 0;
        l2.release_all();
      end
    join
    fault_read_and_clear("different miss line");

    // One return of bank 2 changed for one cycle: the fault must be on the pin in the cycle the ports differ
    $display("[%0d] one return of bank 2 changed for one cycle", cycle);
    fork
      mirrored_request(0, 36'h000_0011, 6'd4);
      begin
        do @(negedge core_clk); while (dut.u_bank2.ret_valid !== 1'b1);
        forced = cycle;
        force dut.u_bank2.ret_data = ~dut.u_bank0.ret_data;
        @(negedge core_clk);
        release dut.u_bank2.ret_data;
        repeat (4) @(posedge core_clk);
        check(returns_differ_history[(forced + 1) % 1024][0] === 1'b1, "changed return did not reach the ports in the next cycle");
        check(returns_differ_history[(forced + 2) % 1024][0] === 1'b0, "ports differ for more than one cycle");
        check(fault_history[forced % 1024] === 1'b0, "fault_lockstep high before the changed return");
        check(fault_history[(forced + 1) % 1024] === 1'b1, "fault_lockstep not high in the cycle the returns differ on the ports");
      end
    join
    fault_read_and_clear("changed return");

    // A return id of bank 3 changed for one cycle on the other pair
    $display("[%0d] one return id of bank 3 changed for one cycle", cycle);
    fork
      mirrored_request(1, 36'h000_0022, 6'd5);
      begin
        do @(negedge core_clk); while (dut.u_bank3.ret_valid !== 1'b1);
        forced = cycle;
        force dut.u_bank3.ret_id = ~dut.u_bank1.ret_id;
        @(negedge core_clk);
        release dut.u_bank3.ret_id;
        repeat (4) @(posedge core_clk);
        check(returns_differ_history[(forced + 1) % 1024][1] === 1'b1, "changed return id did not reach the ports");
        check(fault_history[(forced + 1) % 1024] === 1'b1, "fault_lockstep not high in the cycle the return ids differ");
      end
    join
    fault_read_and_clear("changed return id");

    // Mirrored traffic afterwards raises nothing
    mirrored_request(0, 36'h000_0013, 6'd6);
    mirrored_request(1, 36'h000_0040, 6'd7);
    repeat (20) @(posedge core_clk);
    check(fault_lockstep === 1'b0, "fault_lockstep high on mirrored traffic after the clears");

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL fault_inject: %0d failed checks", failures);
      $fatal(1, "fault injection failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200us;
    $display("BENCH FAIL fault_inject: watchdog");
    $fatal(1, "fault injection watchdog");
  end

endmodule
