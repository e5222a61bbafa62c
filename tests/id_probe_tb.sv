// Block ID and SELFTEST probe
`timescale 1ns/1ps

module id_probe_tb;
  import tl1_ref_pkg::*;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_MODE = 8'h01;
  localparam logic [7:0] REG_FAULT = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_SELFTEST = 8'h05;

  real core_period = 1.041667;
  real ring_period = 10.0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic [3:0] req_ready;
  logic [3:0] ret_valid;
  logic [3:0][5:0] ret_id;
  logic [3:0][127:0] ret_data;
  logic [3:0] ret_err;
  logic axi_arvalid;
  logic [39:0] axi_araddr;
  logic [3:0] axi_arid;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic axi_rready;
  logic ring_in_valid;
  logic [31:0] ring_in_data;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic fault_lockstep;
  logic fault_axi;
  logic [23:0] scan_out;

  // No request and no read data: only the ring is used
  tl1_top dut (
    .core_clk        (core_clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .req_a0_valid    (1'b0),
    .req_a0_ready    (req_ready[0]),
    .req_a0_addr     (36'h0),
    .req_a0_id       (6'h0),
    .req_a1_valid    (1'b0),
    .req_a1_ready    (req_ready[1]),
    .req_a1_addr     (36'h0),
    .req_a1_id       (6'h0),
    .req_b0_valid    (1'b0),
    .req_b0_ready    (req_ready[2]),
    .req_b0_addr     (36'h0),
    .req_b0_id       (6'h0),
    .req_b1_valid    (1'b0),
    .req_b1_ready    (req_ready[3]),
    .req_b1_addr     (36'h0),
    .req_b1_id       (6'h0),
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
    .axi_arready     (1'b1),
    .axi_araddr      (axi_araddr),
    .axi_arid        (axi_arid),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_rvalid      (1'b0),
    .axi_rready      (axi_rready),
    .axi_rdata       (256'h0),
    .axi_rid         (4'h0),
    .axi_rresp       (2'b00),
    .axi_rlast       (1'b0),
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

  tl1_ring_driver ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data)
  );

  initial begin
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

  task automatic expect_register(logic [7:0] register, logic [15:0] mask, logic [15:0] value, string what);
    logic [15:0] data;
    ring.read(register, data);
    check((data & mask) === (value & mask), $sformatf("%s: register %h reads %h, expected %h under mask %h", what, register,
                                                      data, value, mask));
  endtask

  initial begin
    logic [15:0] expected_id;
    int expected_selftest;
    logic [15:0] id;
    logic [15:0] status;
    logic [15:0] probe;
    int polls;
    test_name = "id_probe";
    if (!$value$plusargs("id=%h", expected_id) || !$value$plusargs("selftest=%d", expected_selftest)) begin
      fail("give the expected ID as +id=HEX and the expected probe as +selftest=0 or 1");
      $display("BENCH FAIL id_probe: no expectation given");
      $finish;
    end

    // Reset both domains, then let the status levels cross
    repeat (6) @(posedge ring_clk);
    core_rst_n = 1'b1;
    #(ring_period * 0.3);
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
    ring.monitor_enable = 1;

    // Read the ID and its revision code
    ring.read(REG_ID, id);
    $display("id_probe: ID %h, revision code %0d", id, id[3:0]);
    check(id === expected_id, $sformatf("ID reads %h, expected %h", id, expected_id));

    // Write INJECT of target 1 to address 5 in split mode, where only a block with SELFTEST keeps the target
    ring.write(REG_SELFTEST, 16'h9);
    polls = 0;
    do begin
      ring.read(REG_STATUS, status);
      polls++;
    end while (status[0] !== 1'b0 && polls < 100);
    check(status[0] === 1'b0, $sformatf("STATUS %h, the command still busy after %0d polls", status, polls));
    ring.read(REG_SELFTEST, probe);
    $display("id_probe: address 5 reads %h after the probe, SELFTEST %s", probe, probe[2:0] == 3'h1 ? "present" : "absent");
    check((probe[2:0] == 3'h1) == (expected_selftest != 0),
          $sformatf("address 5 reads %h after the probe, expected SELFTEST %s", probe, expected_selftest != 0 ? "present" : "absent"));
    if (expected_selftest == 0)
      check(probe === 16'h0, $sformatf("address 5 reads %h, expected 0 where no SELFTEST exists", probe));

    // The probe changes nothing else
    expect_register(REG_MODE, 16'h3, 16'h0, "probe");
    expect_register(REG_FAULT, 16'h3, 16'h0, "probe");
    expect_register(REG_STATUS, 16'h1f, 16'h0, "probe");
    check(fault_lockstep === 1'b0 && fault_axi === 1'b0, "a fault pin rose after the probe");
    check(req_ready === 4'b1111, $sformatf("request ready %b after the probe", req_ready));

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL id_probe: %0d failed checks", failures);
    $finish;
  end

  initial begin
    #100us;
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL id_probe: watchdog");
    $finish;
  end

endmodule
