// Miss tracker with AR issue order and fill selection
module tl1_miss_tracker (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             lockstep,
  input  logic             stop_misses,

  // Bank miss offers
  input  logic [3:0]       miss_valid,
  input  logic [3:0][33:0] miss_line,
  input  logic [3:0][3:0]  miss_slot,
  output logic [3:0]       miss_grant,

  // AR channel
  output logic             ar_next_valid,
  output logic [3:0]       ar_next_id,
  output logic [33:0]      ar_next_line,
  input  logic             ar_pop,
  input  logic             ar_done,
  input  logic [3:0]       ar_done_id,

  // R beats from the R input register
  input  logic             beat_valid,
  input  logic             beat_fresh,
  input  logic [3:0]       beat_id,
  input  logic             beat_err,
  output logic             beat_unexpected,
  output logic             beat_write_first,
  output logic             beat_write_second,
  output logic [5:0]       beat_row,

  // Staging read and fill
  output logic             crossbar_select,
  output logic             crossbar_read,
  output logic [5:0]       crossbar_row,
  output logic             read_valid,
  output logic [1:0]       read_bank,
  output logic [3:0]       read_slot,
  output logic             read_err,

  output logic             empty
);

  localparam int ENTRIES = 16;

  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] ISSUE = 3'd1;
  localparam logic [2:0] DATA = 3'd2;
  localparam logic [2:0] STAGED = 3'd3;
  localparam logic [2:0] FILL = 3'd4;

  // Entry table
  logic [ENTRIES-1:0][2:0]  entry_state;
  logic [ENTRIES-1:0][2:0]  entry_state_next;
  logic [ENTRIES-1:0][1:0]  entry_bank;
  logic [ENTRIES-1:0][3:0]  entry_slot;
  logic [ENTRIES-1:0][33:0] entry_line;
  logic [ENTRIES-1:0]       entry_beat_seen;
  logic [ENTRIES-1:0]       entry_beats_done;
  logic [ENTRIES-1:0]       entry_err;

  logic             beat_expected_now;
  logic             beat_second_now;
  logic             beat_expected_q;
  logic             beat_second_q;
  logic             beat_expected;
  logic             beat_second;
  logic             beat_accept;
  logic [3:0]       grant_q;
  logic [1:0]       last_grant;
  logic [3:0]       served_banks;
  logic [3:0]       take_onehot;
  logic             take;
  logic [1:0]       take_bank;
  logic [33:0]      take_line;
  logic [3:0]       take_slot;
  logic [ENTRIES-1:0] entry_free;
  logic [ENTRIES-1:0] entry_staged;
  logic [3:0]       alloc_index;
  logic             select_found;
  logic [3:0]       select_index;
  logic [3:0]       crossbar_entry;
  logic [1:0]       crossbar_bank;
  logic [3:0]       crossbar_slot;
  logic             crossbar_err;
  logic [3:0]       read_entry;
  logic             free_after;
  logic [3:0]       offers;
  logic             pick_found;
  logic [1:0]       pick_bank;
  logic [3:0]       pick_onehot;

  // Issue order queue
  logic [ENTRIES-1:0][3:0] order;
  logic [3:0]       order_head;
  logic [3:0]       order_tail;
  logic [4:0]       order_count;

  // Find the bank taken this cycle
  // In lockstep the mirror banks 2 and 3 see the grant too, but only banks 0 and 1 are taken.
  assign served_banks = lockstep ? 4'b0011 : 4'b1111;
  assign take_onehot = grant_q & miss_valid & served_banks;
  assign take = |take_onehot;

  always_comb begin
    take_bank = 2'd0;
    take_line = '0;
    take_slot = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (take_onehot[bank]) begin
        take_bank = 2'(bank);
        take_line = miss_line[bank];
        take_slot = miss_slot[bank];
      end
    end
  end

  // Pick the lowest free entry and the lowest staged one
  always_comb begin
    alloc_index = '0;
    select_found = 1'b0;
    select_index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_free[entry] = entry_state[entry] == FREE;
      entry_staged[entry] = entry_state[entry] == STAGED;
    end
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (entry_free[entry]) begin
        alloc_index = 4'(entry);
      end
      if (entry_staged[entry]) begin
        select_found = 1'b1;
        select_index = 4'(entry);
      end
    end
  end

  assign crossbar_select = select_found;
  assign empty = &entry_free;

  // Judge each R beat as of its handshake
  // The beat is judged in its first cycle in the R input register, where the state is still that of the handshake
  // cycle: an AR taken at the edge before the beat's handshake has moved its entry to DATA, and one taken at the edge
  // after it has not. A beat that waits behind a staging read keeps its verdict, so the entry can move meanwhile.
  assign beat_expected_now = (entry_state[beat_id] == DATA) & ~entry_beats_done[beat_id];
  assign beat_second_now = entry_beat_seen[beat_id];
  assign beat_unexpected = beat_fresh & ~beat_expected_now;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      beat_expected_q <= 1'b0;
      beat_second_q <= 1'b0;
    end else if (beat_fresh) begin
      beat_expected_q <= beat_expected_now;
      beat_second_q <= beat_second_now;
    end
  end

  assign beat_expected = beat_fresh ? beat_expected_now : beat_expected_q;
  assign beat_second = beat_fresh ? beat_second_now : beat_second_q;

  // Write an expected beat as it leaves the register
  assign beat_accept = beat_valid & beat_expected;
  assign beat_write_first = beat_accept & ~beat_second;
  assign beat_write_second = beat_accept & beat_second;
  assign beat_row = {entry_bank[beat_id], entry_slot[beat_id]};

  // Step each entry
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_state_next[entry] = entry_state[entry];
      case (entry_state[entry])
        FREE: begin
          if (take && alloc_index == 4'(entry)) begin
            entry_state_next[entry] = ISSUE;
          end
        end
        ISSUE: begin
          if (ar_done && ar_done_id == 4'(entry)) begin
            entry_state_next[entry] = DATA;
          end
        end
        DATA: begin
          if (beat_write_second && beat_id == 4'(entry)) begin
            entry_state_next[entry] = STAGED;
          end
        end
        STAGED: begin
          if (select_index == 4'(entry)) begin
            entry_state_next[entry] = FILL;
          end
        end
        // FILL
        default: begin
          if (read_valid && read_entry == 4'(entry)) begin
            entry_state_next[entry] = FREE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      entry_state <= '0;
    end else begin
      entry_state <= entry_state_next;
    end
  end

  // Load the entry fields
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      entry_bank <= '0;
      entry_slot <= '0;
      entry_line <= '0;
      entry_beat_seen <= '0;
      entry_beats_done <= '0;
      entry_err <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (take && entry_free[entry] && alloc_index == 4'(entry)) begin
          entry_bank[entry] <= take_bank;
          entry_slot[entry] <= take_slot;
          entry_line[entry] <= take_line;
          entry_beat_seen[entry] <= 1'b0;
          entry_beats_done[entry] <= 1'b0;
          entry_err[entry] <= 1'b0;
        end else begin
          // Count the beats at their handshakes
          if (beat_fresh && beat_expected_now && beat_id == 4'(entry)) begin
            entry_beat_seen[entry] <= 1'b1;
            entry_beats_done[entry] <= entry_beat_seen[entry];
          end
          if (beat_accept && beat_id == 4'(entry)) begin
            entry_err[entry] <= entry_err[entry] | beat_err;
          end
        end
      end
    end
  end

  // Grant one bank for the next cycle, round robin
  // The grant needs an entry that stays free after this cycle's take and fill.
  always_comb begin
    free_after = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      free_after = free_after | (entry_state_next[entry] == FREE);
    end
  end

  assign offers = miss_valid & served_banks & {4{~stop_misses}};

  always_comb begin
    pick_found = 1'b0;
    pick_bank = last_grant;
    for (int step = 4; step >= 1; step--) begin
      if (offers[2'(last_grant + 2'(step))]) begin
        pick_found = 1'b1;
        pick_bank = 2'(last_grant + 2'(step));
      end
    end
    pick_onehot = 4'b0001 << pick_bank;
    if (lockstep) begin
      pick_onehot[3:2] = pick_onehot[1:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      grant_q <= '0;
      last_grant <= 2'd3;
    end else if (pick_found && free_after) begin
      grant_q <= pick_onehot;
      last_grant <= pick_bank;
    end else begin
      grant_q <= '0;
    end
  end

  assign miss_grant = grant_q;

  // Keep the AR issue order
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      order <= '0;
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
    end else begin
      if (take) begin
        order[order_tail] <= alloc_index;
        order_tail <= order_tail + 4'd1;
      end
      if (ar_pop) begin
        order_head <= order_head + 4'd1;
      end
      order_count <= order_count + 5'(take) - 5'(ar_pop);
    end
  end

  assign ar_next_valid = order_count != 5'd0;
  assign ar_next_id = order[order_head];
  assign ar_next_line = entry_line[ar_next_id];

  // Read the staging SRAMs, then load the fill register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      crossbar_read <= 1'b0;
      crossbar_entry <= '0;
      crossbar_bank <= '0;
      crossbar_slot <= '0;
      crossbar_err <= 1'b0;
      read_valid <= 1'b0;
      read_entry <= '0;
      read_bank <= '0;
      read_slot <= '0;
      read_err <= 1'b0;
    end else begin
      crossbar_read <= select_found;
      crossbar_entry <= select_index;
      crossbar_bank <= entry_bank[select_index];
      crossbar_slot <= entry_slot[select_index];
      crossbar_err <= entry_err[select_index];
      read_valid <= crossbar_read;
      read_entry <= crossbar_entry;
      read_bank <= crossbar_bank;
      read_slot <= crossbar_slot;
      read_err <= crossbar_err;
    end
  end

  assign crossbar_row = {crossbar_bank, crossbar_slot};

endmodule
