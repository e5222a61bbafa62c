// Svishtov-TL1 top level
module tl1_top (
  // Clocks and resets
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

  // Request and return port a0
  input  logic         req_a0_valid,
  output logic         req_a0_ready,
  input  logic [35:0]  req_a0_addr,
  input  logic [5:0]   req_a0_id,
  output logic         ret_a0_valid,
  output logic [5:0]   ret_a0_id,
  output logic [127:0] ret_a0_data,
  output logic         ret_a0_err,

  // Request and return port a1
  input  logic         req_a1_valid,
  output logic         req_a1_ready,
  input  logic [35:0]  req_a1_addr,
  input  logic [5:0]   req_a1_id,
  output logic         ret_a1_valid,
  output logic [5:0]   ret_a1_id,
  output logic [127:0] ret_a1_data,
  output logic         ret_a1_err,

  // Request and return port b0
  input  logic         req_b0_valid,
  output logic         req_b0_ready,
  input  logic [35:0]  req_b0_addr,
  input  logic [5:0]   req_b0_id,
  output logic         ret_b0_valid,
  output logic [5:0]   ret_b0_id,
  output logic [127:0] ret_b0_data,
  output logic         ret_b0_err,

  // Request and return port b1
  input  logic         req_b1_valid,
  output logic         req_b1_ready,
  input  logic [35:0]  req_b1_addr,
  input  logic [5:0]   req_b1_id,
  output logic         ret_b1_valid,
  output logic [5:0]   ret_b1_id,
  output logic [127:0] ret_b1_data,
  output logic         ret_b1_err,

  // AXI4 read
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [3:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [3:0]   axi_rid,
  input  logic [1:0]   axi_rresp,
  // The second beat of an ID ends its burst, so rlast is not read.
  // verilator lint_off UNUSEDSIGNAL
  input  logic         axi_rlast,
  // verilator lint_on UNUSEDSIGNAL

  // Register ring
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,

  // Faults
  output logic         fault_lockstep,
  output logic         fault_axi,

  // Scan
  input  logic         scan_en,
  input  logic         test_mode,
  // The top's own chains (20 to 23) are stitched after placement.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [23:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [23:0]  scan_out
);

  import tl1_pkg::*;

  logic core_rst_sync_n;
  logic ring_rst_sync_n;

  // Bank request and return wires, index = bank
  logic [3:0]        bank_req_valid;
  logic [3:0][35:0]  bank_req_addr;
  logic [3:0][5:0]   bank_req_id;
  logic [3:0]        bank_req_ready;
  logic [3:0]        lookup_valid;
  logic [3:0]        lookup_hit;
  logic [3:0][1:0]   lookup_way;
  logic [3:0]        bank_ret_valid;
  logic [3:0][5:0]   bank_ret_id;
  logic [3:0][127:0] bank_ret_data;
  logic [3:0]        bank_ret_err;
  logic [3:0]        miss_valid;
  logic [3:0][33:0]  miss_line;
  logic [3:0][3:0]   miss_slot;
  logic [3:0]        miss_grant;
  logic [3:0]        bank_idle;

  // Fill bus
  logic [3:0]        fill_valid;
  logic [3:0]        fill_slot;
  logic              fill_err;
  logic [511:0]      fill_data;

  // Control
  logic              accept_enable;
  logic              flush_clear;
  logic              stop_misses;
  logic              lockstep;
  logic              flushing;
  logic              switch_refused;
  logic              tracker_empty;
  logic              fill_busy;
  logic              offer_mismatch;
  logic [5:0]        command_pulse;

  // Tracker, AXI and staging wires
  logic              ar_next_valid;
  logic [3:0]        ar_next_id;
  logic [33:0]       ar_next_line;
  logic              ar_pop;
  logic              ar_done;
  logic [3:0]        ar_done_id;
  logic              beat_valid;
  logic              beat_fresh;
  logic [3:0]        beat_id;
  logic              beat_err;
  logic [255:0]      beat_data;
  logic              beat_unexpected;
  logic              beat_write_first;
  logic              beat_write_second;
  logic [5:0]        beat_row;
  logic              crossbar_select;
  logic              crossbar_read;
  logic [5:0]        crossbar_row;
  logic              read_valid;
  logic [1:0]        read_bank;
  logic [3:0]        read_slot;
  logic              read_err;

  // Ring side wires
  logic              command_send;
  logic [5:0]        command;
  logic              command_busy;
  logic              ring_mode;
  logic              ring_flushing;
  logic              ring_switch_refused;
  logic              ring_fault_lockstep;
  logic              ring_fault_axi;

  // Synchronize the resets
  tl1_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  tl1_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_sync_n)
  );

  // Port a0 registers
  tl1_port_regs u_port_a0 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .accept_enable  (accept_enable),
    .req_valid      (req_a0_valid),
    .req_ready      (req_a0_ready),
    .req_addr       (req_a0_addr),
    .req_id         (req_a0_id),
    .ret_valid      (ret_a0_valid),
    .ret_id         (ret_a0_id),
    .ret_data       (ret_a0_data),
    .ret_err        (ret_a0_err),
    .bank_req_ready (bank_req_ready[0]),
    .bank_req_valid (bank_req_valid[0]),
    .bank_req_addr  (bank_req_addr[0]),
    .bank_req_id    (bank_req_id[0]),
    .bank_ret_valid (bank_ret_valid[0]),
    .bank_ret_id    (bank_ret_id[0]),
    .bank_ret_data  (bank_ret_data[0]),
    .bank_ret_err   (bank_ret_err[0])
  );

  // Port a1 registers
  tl1_port_regs u_port_a1 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .accept_enable  (accept_enable),
    .req_valid      (req_a1_valid),
    .req_ready      (req_a1_ready),
    .req_addr       (req_a1_addr),
    .req_id         (req_a1_id),
    .ret_valid      (ret_a1_valid),
    .ret_id         (ret_a1_id),
    .ret_data       (ret_a1_data),
    .ret_err        (ret_a1_err),
    .bank_req_ready (bank_req_ready[1]),
    .bank_req_valid (bank_req_valid[1]),
    .bank_req_addr  (bank_req_addr[1]),
    .bank_req_id    (bank_req_id[1]),
    .bank_ret_valid (bank_ret_valid[1]),
    .bank_ret_id    (bank_ret_id[1]),
    .bank_ret_data  (bank_ret_data[1]),
    .bank_ret_err   (bank_ret_err[1])
  );

  // Port b0 registers
  tl1_port_regs u_port_b0 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .accept_enable  (accept_enable),
    .req_valid      (req_b0_valid),
    .req_ready      (req_b0_ready),
    .req_addr       (req_b0_addr),
    .req_id         (req_b0_id),
    .ret_valid      (ret_b0_valid),
    .ret_id         (ret_b0_id),
    .ret_data       (ret_b0_data),
    .ret_err        (ret_b0_err),
    .bank_req_ready (bank_req_ready[2]),
    .bank_req_valid (bank_req_valid[2]),
    .bank_req_addr  (bank_req_addr[2]),
    .bank_req_id    (bank_req_id[2]),
    .bank_ret_valid (bank_ret_valid[2]),
    .bank_ret_id    (bank_ret_id[2]),
    .bank_ret_data  (bank_ret_data[2]),
    .bank_ret_err   (bank_ret_err[2])
  );

  // Port b1 registers
  tl1_port_regs u_port_b1 (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .accept_enable  (accept_enable),
    .req_valid      (req_b1_valid),
    .req_ready      (req_b1_ready),
    .req_addr       (req_b1_addr),
    .req_id         (req_b1_id),
    .ret_valid      (ret_b1_valid),
    .ret_id         (ret_b1_id),
    .ret_data       (ret_b1_data),
    .ret_err        (ret_b1_err),
    .bank_req_ready (bank_req_ready[3]),
    .bank_req_valid (bank_req_valid[3]),
    .bank_req_addr  (bank_req_addr[3]),
    .bank_req_id    (bank_req_id[3]),
    .bank_ret_valid (bank_ret_valid[3]),
    .bank_ret_id    (bank_ret_id[3]),
    .bank_ret_data  (bank_ret_data[3]),
    .bank_ret_err   (bank_ret_err[3])
  );

  // Bank 0
  tl1_bank u_bank0 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .flush_clear  (flush_clear),
    .req_valid    (bank_req_valid[0]),
    .req_addr     (bank_req_addr[0]),
    .req_id       (bank_req_id[0]),
    .req_ready    (bank_req_ready[0]),
    .lookup_valid (lookup_valid[0]),
    .lookup_hit   (lookup_hit[0]),
    .lookup_way   (lookup_way[0]),
    .ret_valid    (bank_ret_valid[0]),
    .ret_id       (bank_ret_id[0]),
    .ret_data     (bank_ret_data[0]),
    .ret_err      (bank_ret_err[0]),
    .miss_valid   (miss_valid[0]),
    .miss_line    (miss_line[0]),
    .miss_slot    (miss_slot[0]),
    .miss_grant   (miss_grant[0]),
    .fill_valid   (fill_valid[0]),
    .fill_slot    (fill_slot),
    .fill_err     (fill_err),
    .fill_data    (fill_data),
    .idle         (bank_idle[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4:0]),
    .scan_out     (scan_out[4:0])
  );

  // Bank 1
  tl1_bank u_bank1 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .flush_clear  (flush_clear),
    .req_valid    (bank_req_valid[1]),
    .req_addr     (bank_req_addr[1]),
    .req_id       (bank_req_id[1]),
    .req_ready    (bank_req_ready[1]),
    .lookup_valid (lookup_valid[1]),
    .lookup_hit   (lookup_hit[1]),
    .lookup_way   (lookup_way[1]),
    .ret_valid    (bank_ret_valid[1]),
    .ret_id       (bank_ret_id[1]),
    .ret_data     (bank_ret_data[1]),
    .ret_err      (bank_ret_err[1]),
    .miss_valid   (miss_valid[1]),
    .miss_line    (miss_line[1]),
    .miss_slot    (miss_slot[1]),
    .miss_grant   (miss_grant[1]),
    .fill_valid   (fill_valid[1]),
    .fill_slot    (fill_slot),
    .fill_err     (fill_err),
    .fill_data    (fill_data),
    .idle         (bank_idle[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[9:5]),
    .scan_out     (scan_out[9:5])
  );

  // Bank 2
  tl1_bank u_bank2 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .flush_clear  (flush_clear),
    .req_valid    (bank_req_valid[2]),
    .req_addr     (bank_req_addr[2]),
    .req_id       (bank_req_id[2]),
    .req_ready    (bank_req_ready[2]),
    .lookup_valid (lookup_valid[2]),
    .lookup_hit   (lookup_hit[2]),
    .lookup_way   (lookup_way[2]),
    .ret_valid    (bank_ret_valid[2]),
    .ret_id       (bank_ret_id[2]),
    .ret_data     (bank_ret_data[2]),
    .ret_err      (bank_ret_err[2]),
    .miss_valid   (miss_valid[2]),
    .miss_line    (miss_line[2]),
    .miss_slot    (miss_slot[2]),
    .miss_grant   (miss_grant[2]),
    .fill_valid   (fill_valid[2]),
    .fill_slot    (fill_slot),
    .fill_err     (fill_err),
    .fill_data    (fill_data),
    .idle         (bank_idle[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[14:10]),
    .scan_out     (scan_out[14:10])
  );

  // Bank 3
  tl1_bank u_bank3 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .flush_clear  (flush_clear),
    .req_valid    (bank_req_valid[3]),
    .req_addr     (bank_req_addr[3]),
    .req_id       (bank_req_id[3]),
    .req_ready    (bank_req_ready[3]),
    .lookup_valid (lookup_valid[3]),
    .lookup_hit   (lookup_hit[3]),
    .lookup_way   (lookup_way[3]),
    .ret_valid    (bank_ret_valid[3]),
    .ret_id       (bank_ret_id[3]),
    .ret_data     (bank_ret_data[3]),
    .ret_err      (bank_ret_err[3]),
    .miss_valid   (miss_valid[3]),
    .miss_line    (miss_line[3]),
    .miss_slot    (miss_slot[3]),
    .miss_grant   (miss_grant[3]),
    .fill_valid   (fill_valid[3]),
    .fill_slot    (fill_slot),
    .fill_err     (fill_err),
    .fill_data    (fill_data),
    .idle         (bank_idle[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:15]),
    .scan_out     (scan_out[19:15])
  );

  // Tie the top's own chains until stitching
  assign scan_out[23:20] = 4'b0000;

  // Lockstep comparators
  tl1_lockstep_compare u_lockstep_compare (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_sync_n),
    .lockstep       (lockstep),
    .fault_clear    (command_pulse[CMD_CLEAR_LOCKSTEP] | command_pulse[CMD_CLEAR_BOTH]),
    .flush_clear    (flush_clear),
    .req_valid      (bank_req_valid),
    .req_addr       (bank_req_addr),
    .req_id         (bank_req_id),
    .lookup_valid   (lookup_valid),
    .lookup_hit     (lookup_hit),
    .lookup_way     (lookup_way),
    .miss_valid     (miss_valid),
    .miss_line      (miss_line),
    .miss_slot      (miss_slot),
    .ret_valid      (bank_ret_valid),
    .ret_id         (bank_ret_id),
    .ret_data       (bank_ret_data),
    .ret_err        (bank_ret_err),
    .fault_lockstep (fault_lockstep),
    .offer_mismatch (offer_mismatch)
  );

  // Miss tracker
  tl1_miss_tracker u_miss_tracker (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .lockstep          (lockstep),
    .stop_misses       (stop_misses),
    .miss_valid        (miss_valid),
    .miss_line         (miss_line),
    .miss_slot         (miss_slot),
    .miss_grant        (miss_grant),
    .ar_next_valid     (ar_next_valid),
    .ar_next_id        (ar_next_id),
    .ar_next_line      (ar_next_line),
    .ar_pop            (ar_pop),
    .ar_done           (ar_done),
    .ar_done_id        (ar_done_id),
    .beat_valid        (beat_valid),
    .beat_fresh        (beat_fresh),
    .beat_id           (beat_id),
    .beat_err          (beat_err),
    .beat_unexpected   (beat_unexpected),
    .beat_write_first  (beat_write_first),
    .beat_write_second (beat_write_second),
    .beat_row          (beat_row),
    .crossbar_select   (crossbar_select),
    .crossbar_read     (crossbar_read),
    .crossbar_row      (crossbar_row),
    .read_valid        (read_valid),
    .read_bank         (read_bank),
    .read_slot         (read_slot),
    .read_err          (read_err),
    .empty             (tracker_empty)
  );

  // AXI4 read master
  tl1_axi_read u_axi_read (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_sync_n),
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
    .ar_next_valid   (ar_next_valid),
    .ar_next_id      (ar_next_id),
    .ar_next_line    (ar_next_line),
    .ar_pop          (ar_pop),
    .ar_done         (ar_done),
    .ar_done_id      (ar_done_id),
    .crossbar_select (crossbar_select),
    .crossbar_read   (crossbar_read),
    .beat_valid      (beat_valid),
    .beat_fresh      (beat_fresh),
    .beat_id         (beat_id),
    .beat_err        (beat_err),
    .beat_data       (beat_data),
    .beat_unexpected (beat_unexpected),
    .fault_clear     (command_pulse[CMD_CLEAR_AXI] | command_pulse[CMD_CLEAR_BOTH]),
    .fault_axi       (fault_axi)
  );

  // Staging SRAMs and fill crossbar
  tl1_fill_stage u_fill_stage (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .lockstep          (lockstep),
    .beat_write_first  (beat_write_first),
    .beat_write_second (beat_write_second),
    .beat_row          (beat_row),
    .beat_data         (beat_data),
    .crossbar_read     (crossbar_read),
    .crossbar_row      (crossbar_row),
    .read_valid        (read_valid),
    .read_bank         (read_bank),
    .read_slot         (read_slot),
    .read_err          (read_err),
    .fill_valid        (fill_valid),
    .fill_slot         (fill_slot),
    .fill_err          (fill_err),
    .fill_data         (fill_data)
  );

  assign fill_busy = crossbar_read | read_valid | (|fill_valid);

  // Flush sequencer
  tl1_flush_seq u_flush_seq (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_sync_n),
    .command_set_split    (command_pulse[CMD_SET_SPLIT]),
    .command_set_lockstep (command_pulse[CMD_SET_LOCKSTEP]),
    .command_flush        (command_pulse[CMD_FLUSH]),
    .request_valid        ({req_b1_valid, req_b0_valid, req_a1_valid, req_a0_valid}),
    .lockstep_fault       (fault_lockstep),
    .offer_mismatch       (offer_mismatch),
    .bank_idle            (bank_idle),
    .tracker_empty        (tracker_empty),
    .fill_busy            (fill_busy),
    .accept_enable        (accept_enable),
    .flush_clear          (flush_clear),
    .stop_misses          (stop_misses),
    .lockstep             (lockstep),
    .flushing             (flushing),
    .switch_refused       (switch_refused)
  );

  // Command handshake and status synchronizers
  tl1_command_cdc u_command_cdc (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_sync_n),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_sync_n),
    .command_send        (command_send),
    .command             (command),
    .command_busy        (command_busy),
    .ring_mode           (ring_mode),
    .ring_flushing       (ring_flushing),
    .ring_switch_refused (ring_switch_refused),
    .ring_fault_lockstep (ring_fault_lockstep),
    .ring_fault_axi      (ring_fault_axi),
    .command_pulse       (command_pulse),
    .core_mode           (lockstep),
    .core_flushing       (flushing),
    .core_switch_refused (switch_refused),
    .core_fault_lockstep (fault_lockstep),
    .core_fault_axi      (fault_axi)
  );

  // Register ring node
  tl1_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .command_send   (command_send),
    .command        (command),
    .command_busy   (command_busy),
    .core_mode      (ring_mode),
    .flushing       (ring_flushing),
    .switch_refused (ring_switch_refused),
    .fault_lockstep (ring_fault_lockstep),
    .fault_axi      (ring_fault_axi)
  );

endmodule
