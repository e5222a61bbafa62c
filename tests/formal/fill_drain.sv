// Flush drain terms of the fill path
module fill_drain (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             lockstep,
  input  logic             stop_misses,
  input  logic [3:0]       miss_valid,
  input  logic [3:0][33:0] miss_line,
  input  logic [3:0][3:0]  miss_slot,
  input  logic             ar_pop,
  input  logic             ar_done,
  input  logic [3:0]       ar_done_id,
  input  logic             beat_valid,
  input  logic             beat_fresh,
  input  logic [3:0]       beat_id,
  input  logic             beat_err,
  input  logic [3:0]       fill_valid
);

  localparam logic [2:0] FILL = 3'd4;

  logic [3:0]  miss_grant;
  logic        ar_next_valid;
  logic [3:0]  ar_next_id;
  logic [33:0] ar_next_line;
  logic        beat_unexpected;
  logic        beat_write_first;
  logic        beat_write_second;
  logic [5:0]  beat_row;
  logic        crossbar_select;
  logic        crossbar_read;
  logic [5:0]  crossbar_row;
  logic        read_valid;
  logic [1:0]  read_bank;
  logic [3:0]  read_slot;
  logic        read_err;
  logic        empty;
  logic        fill_busy;
  logic        fill_busy_mutant;
  logic        started = 1'b0;

  tl1_miss_tracker u_tracker (.*);

  // Form the flush's fill term as the top does, and as the mutant does
  assign fill_busy = crossbar_read | read_valid | (|fill_valid);
  assign fill_busy_mutant = |fill_valid;

  always_ff @(posedge core_clk) begin
    started <= 1'b1;
  end

  // Start from reset, which the synchronized core reset holds low at the first edge
  always_comb begin
    if (!started) begin
      assume (!core_rst_n);
    end
  end

  // Give the flush the same drain condition with either fill term
  always_comb begin
    if (started) begin
      drain_equal: assert ((empty & ~fill_busy) == (empty & ~fill_busy_mutant));
    end
  end

  // Keep the entry of each staging read and fill read in its fill state, and the two entries apart
  always_comb begin
    if (started) begin
      staging_read_in_fill: assert (!crossbar_read || u_tracker.entry_state[u_tracker.crossbar_entry] == FILL);
      fill_read_in_fill: assert (!read_valid || u_tracker.entry_state[u_tracker.read_entry] == FILL);
      reads_apart: assert (!(crossbar_read && read_valid) || u_tracker.crossbar_entry != u_tracker.read_entry);
    end
  end

endmodule
