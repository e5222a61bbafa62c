// Bank fill slot table
module tl1_bank_slots
  import tl1_pkg::*;
(
  input  logic                               clk,
  input  logic                               clear,
  input  logic                               test_enable,

  // Allocation from S2
  input  logic                               s2_advance,
  input  logic                               allocate,
  input  logic [SET_WIDTH-1:0]               s2_set,
  input  logic [TAG_WIDTH-1:0]               s2_tag,
  input  logic [1:0]                         victim_way,
  output logic                               slot_available,
  output logic [SLOT_WIDTH-1:0]              free_slot,
  output logic [WAYS-1:0][SLOT_WIDTH-1:0]    way_slot,

  // Fill pins and fill cycle
  input  logic [SLOT_WIDTH-1:0]              fill_slot,
  output logic [SET_WIDTH-1:0]               fill_set,
  output logic [1:0]                         fill_way,
  input  logic                               fill_line_valid,
  input  logic [SLOT_WIDTH-1:0]              fill_line_slot,

  // Miss offer
  output logic                               miss_valid,
  output logic [LINE_ADDR_WIDTH-1:0]         miss_line,
  output logic [SLOT_WIDTH-1:0]              miss_slot,
  input  logic                               miss_grant,

  output logic                               busy_next
);

  // Slot state, both clear for a free slot
  logic [SLOTS-1:0] to_send;
  logic [SLOTS-1:0] sent;

  // Slot fields, written with the lowest free slot
  logic [SLOTS-1:0][SET_WIDTH-1:0] slot_set;
  logic [SLOTS-1:0][1:0]           slot_way;
  logic [SLOTS-1:0][TAG_WIDTH-1:0] slot_tag;
  logic [SLOTS-1:0]                field_clk;

  logic [SLOTS-1:0] busy;
  logic [SLOTS-1:0] free_onehot;
  logic [SLOTS-1:0] field_load;
  logic [SLOTS-1:0] fill_onehot;
  logic [SLOTS-1:0] take_onehot;
  logic [SLOTS-1:0] candidates;
  logic [SLOTS-1:0] offer_onehot;
  logic             take;
  logic [SLOT_WIDTH-1:0]      offer_slot;
  logic [LINE_ADDR_WIDTH-1:0] offer_line;

  assign busy = to_send | sent;

  // Find the lowest free slot
  always_comb begin
    free_onehot = '0;
    free_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (!busy[slot]) begin
        free_onehot = '0;
        free_onehot[slot] = 1'b1;
        free_slot = SLOT_WIDTH'(slot);
      end
    end
  end

  assign slot_available = !(&busy);

  // Write the fields of the chosen slot
  assign field_load = s2_advance ? free_onehot : '0;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_field
    tl1_clock_gate u_gate (
      .clk         (clk),
      .enable      (field_load[slot]),
      .test_enable (test_enable),
      .gated_clk   (field_clk[slot])
    );

    logic [SET_WIDTH-1:0] set;
    logic [1:0]           way;
    logic [TAG_WIDTH-1:0] tag;

    always_ff @(posedge field_clk[slot]) begin
      set <= s2_set;
      way <= victim_way;
      tag <= s2_tag;
    end

    assign slot_set[slot] = set;
    assign slot_way[slot] = way;
    assign slot_tag[slot] = tag;
  end

  // Find the slot pending on each way of the S2 set
  always_comb begin
    way_slot = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int way = 0; way < WAYS; way++) begin
        if (busy[slot] && slot_set[slot] == s2_set && slot_way[slot] == 2'(way)) begin
          way_slot[way] = way_slot[way] | SLOT_WIDTH'(slot);
        end
      end
    end
  end

  // Look up the line arriving on the fill pins
  assign fill_set = slot_set[fill_slot];
  assign fill_way = slot_way[fill_slot];

  // Decode the fill and the take
  assign take = miss_valid && miss_grant;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      fill_onehot[slot] = fill_line_valid && fill_line_slot == SLOT_WIDTH'(slot);
      take_onehot[slot] = take && miss_slot == SLOT_WIDTH'(slot);
    end
  end

  // Step the slot states
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (clear) begin
        to_send[slot] <= 1'b0;
        sent[slot] <= 1'b0;
      end else if (fill_onehot[slot]) begin
        to_send[slot] <= 1'b0;
        sent[slot] <= 1'b0;
      end else if (take_onehot[slot]) begin
        to_send[slot] <= 1'b0;
        sent[slot] <= 1'b1;
      end else if (allocate && free_onehot[slot]) begin
        to_send[slot] <= 1'b1;
      end
    end
  end

  assign busy_next = |(busy & ~fill_onehot) || allocate;

  // Offer the lowest slot to send, skipping one being taken
  assign candidates = to_send & ~take_onehot;

  always_comb begin
    offer_onehot = '0;
    offer_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (candidates[slot]) begin
        offer_onehot = '0;
        offer_onehot[slot] = 1'b1;
        offer_slot = SLOT_WIDTH'(slot);
      end
    end
  end

  always_comb begin
    offer_line = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      offer_line = offer_line | ({LINE_ADDR_WIDTH{offer_onehot[slot]}} & {slot_tag[slot], slot_set[slot]});
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      miss_valid <= 1'b0;
      miss_line <= '0;
      miss_slot <= '0;
    end else begin
      miss_valid <= |candidates;
      miss_line <= offer_line;
      miss_slot <= offer_slot;
    end
  end

endmodule
