// Scan shift testbench
`timescale 1ns/10ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int MARGIN = 32;
  localparam time PERIOD = 10ns;

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] > result) begin
        result = CHAIN_LENGTH[chain];
      end
    end
    return result;
  endfunction

  localparam int SHIFTS = longest() + MARGIN;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [SHIFTS];

`ifdef SCAN_TOP
  tl1_top dut (
    .core_clk       (clk),
    .ring_clk       (clk),
    .core_rst_n     (1'b1),
    .ring_rst_n     (1'b1),
    .req_a0_valid   (1'b0),
    .req_a0_addr    ('0),
    .req_a0_id      ('0),
    .req_a1_valid   (1'b0),
    .req_a1_addr    ('0),
    .req_a1_id      ('0),
    .req_b0_valid   (1'b0),
    .req_b0_addr    ('0),
    .req_b0_id      ('0),
    .req_b1_valid   (1'b0),
    .req_b1_addr    ('0),
    .req_b1_id      ('0),
    .axi_arready    (1'b0),
    .axi_rvalid     (1'b0),
    .axi_rdata      ('0),
    .axi_rid        ('0),
    .axi_rresp      ('0),
    .axi_rlast      (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  tl1_bank dut (
    .core_clk     (clk),
    .core_rst_n   (1'b1),
    .flush_clear  (1'b0),
    .req_valid    (1'b0),
    .req_addr     ('0),
    .req_id       ('0),
    .miss_grant   (1'b0),
    .fill_valid   (1'b0),
    .fill_slot    ('0),
    .fill_err     (1'b0),
    .fill_data    ('0),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  // Give every chain a pattern of its own
  // A separate generator per chain makes a crossed or swapped pair of chains show up as a mismatch on both.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
      for (int shift = 0; shift < SHIFTS; shift++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[shift][chain] = state[0];
      end
    end
  end

  always #(PERIOD / 2) clk = ~clk;

  // Shift, and check each output against its input delayed by the chain length
  // scan_in changes and scan_out is sampled at the falling edge, half a period away from the shifting edge.
  initial begin
    int errors;
    int checked [CHAINS];
    int first_error [CHAINS];
    logic expected;

    errors = 0;
    $display("scan shift: %0d chains, %0d shifts", CHAINS, SHIFTS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      first_error[chain] = -1;
    end

    for (int shift = 0; shift <= SHIFTS; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= CHAIN_LENGTH[chain]) begin
          expected = pattern[shift - CHAIN_LENGTH[chain]][chain] ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors++;
            if (first_error[chain] < 0) begin
              first_error[chain] = shift;
              $display("scan shift: chain %0d, shift %0d: scan_out %b, expected %b", chain, shift, scan_out[chain],
                       expected);
            end
          end
        end
      end
      if (shift < SHIFTS) begin
        scan_in = pattern[shift];
      end
      if (shift % 200 == 0) begin
        $display("scan shift: %0d of %0d shifts, %0d mismatches", shift, SHIFTS, errors);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %2d, length %4d, %s, %0d bits checked, %s", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverting" : "non-inverting", checked[chain],
               first_error[chain] < 0 ? "pass" : "FAIL");
      if (checked[chain] < 20) begin
        $error("scan shift: chain %0d checked on %0d bits only", chain, checked[chain]);
        errors++;
      end
    end
    if (errors > 0) begin
      $error("scan shift: FAIL, %0d mismatches", errors);
    end else begin
      $display("scan shift: pass");
    end
    $finish;
  end

endmodule
