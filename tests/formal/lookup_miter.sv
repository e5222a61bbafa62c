// Lookup against its mutant
module lookup_miter
  import tl1_pkg::*;
#(
  // Compare the hit bit in every cycle, to see the mutant differ
  parameter bit EVERY_CYCLE = 1'b0
)
(
  input  logic                                   clk,
  input  logic                                   clear,
  input  logic                                   req_valid,
  input  logic [ADDR_WIDTH-1:0]                  req_addr,
  input  logic [ID_WIDTH-1:0]                    req_id,
  input  logic [WAYS-1:0][TAG_WIDTH-1:0]         tag_read_data,
  input  logic                                   fill_line_valid,
  input  logic                                   fill_line_err,
  input  logic [SET_WIDTH-1:0]                   fill_line_set,
  input  logic [1:0]                             fill_line_way,
  input  logic                                   slot_available,
  input  logic [SLOT_WIDTH-1:0]                  free_slot,
  input  logic [WAYS-1:0][SLOT_WIDTH-1:0]        way_slot
);

  logic started = 1'b0;

  // Drive both copies from the same inputs and read their outputs by name
  tl1_bank_lookup u_original (
    .clk, .clear, .req_valid, .req_addr, .req_id, .skid_empty_next (),
    .tag_enable (), .tag_write (), .tag_address (), .tag_write_data (), .tag_read_data,
    .data_read (), .data_read_address (),
    .fill_line_valid, .fill_line_err, .fill_line_set, .fill_line_way,
    .slot_available, .free_slot, .way_slot, .s2_advance (), .allocate (), .s2_set (), .s2_tag (), .victim_way (),
    .s3_valid (), .s3_present (), .s3_hit (), .s3_way (), .s3_id (), .s3_slot (), .s3_chunk (), .s3_select ()
  );

  tl1_bank_lookup_mutant u_mutant (
    .clk, .clear, .req_valid, .req_addr, .req_id, .skid_empty_next (),
    .tag_enable (), .tag_write (), .tag_address (), .tag_write_data (), .tag_read_data,
    .data_read (), .data_read_address (),
    .fill_line_valid, .fill_line_err, .fill_line_set, .fill_line_way,
    .slot_available, .free_slot, .way_slot, .s2_advance (), .allocate (), .s2_set (), .s2_tag (), .victim_way (),
    .s3_valid (), .s3_present (), .s3_hit (), .s3_way (), .s3_id (), .s3_slot (), .s3_chunk (), .s3_select ()
  );

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Start from reset, which holds the bank's clear high at the first edge
  always_comb begin
    if (!started) begin
      assume (clear);
    end
  end

  // Compare the hit bit only while S3 is valid, which is when the lockstep comparator reads it
  always_comb begin
    if (started) begin
      hit_equal: assert (!(EVERY_CYCLE || u_original.s3_valid) || u_original.s3_hit == u_mutant.s3_hit);
    end
  end

  // Compare every other output in every cycle
  always_comb begin
    if (started) begin
      skid_empty_next: assert (u_original.skid_empty_next == u_mutant.skid_empty_next);
      tag_enable: assert (u_original.tag_enable == u_mutant.tag_enable);
      tag_write: assert (u_original.tag_write == u_mutant.tag_write);
      tag_address: assert (u_original.tag_address == u_mutant.tag_address);
      tag_write_data: assert (u_original.tag_write_data == u_mutant.tag_write_data);
      data_read: assert (u_original.data_read == u_mutant.data_read);
      data_read_address: assert (u_original.data_read_address == u_mutant.data_read_address);
      s2_advance: assert (u_original.s2_advance == u_mutant.s2_advance);
      allocate: assert (u_original.allocate == u_mutant.allocate);
      s2_set: assert (u_original.s2_set == u_mutant.s2_set);
      s2_tag: assert (u_original.s2_tag == u_mutant.s2_tag);
      victim_way: assert (u_original.victim_way == u_mutant.victim_way);
      s3_valid: assert (u_original.s3_valid == u_mutant.s3_valid);
      s3_present: assert (u_original.s3_present == u_mutant.s3_present);
      s3_way: assert (u_original.s3_way == u_mutant.s3_way);
      s3_id: assert (u_original.s3_id == u_mutant.s3_id);
      s3_slot: assert (u_original.s3_slot == u_mutant.s3_slot);
      s3_chunk: assert (u_original.s3_chunk == u_mutant.s3_chunk);
      s3_select: assert (u_original.s3_select == u_mutant.s3_select);
    end
  end

  // Hold every other register equal too, which makes the comparison inductive
  // A skid entry is compared only while it is valid, since nothing reads the address or ID of an empty entry, and
  // entry 1 is valid only behind entry 0.
  always_comb begin
    if (started) begin
      line_state_equal: assert (u_original.valid == u_mutant.valid && u_original.pending == u_mutant.pending
                                && u_original.plru == u_mutant.plru);
      skid_equal: assert (u_original.skid_valid == u_mutant.skid_valid
                          && (!u_original.skid_valid[1] || u_original.skid_valid[0])
                          && (!u_original.skid_valid[0] || u_original.skid_addr[0] == u_mutant.skid_addr[0]
                              && u_original.skid_id[0] == u_mutant.skid_id[0])
                          && (!u_original.skid_valid[1] || u_original.skid_addr[1] == u_mutant.skid_addr[1]
                              && u_original.skid_id[1] == u_mutant.skid_id[1]));
      s2_equal: assert (u_original.s2_valid == u_mutant.s2_valid && u_original.s2_fresh == u_mutant.s2_fresh
                        && u_original.s2_addr == u_mutant.s2_addr && u_original.s2_id == u_mutant.s2_id);
      s3_equal: assert (u_original.s3_allocate == u_mutant.s3_allocate && u_original.s3_set == u_mutant.s3_set
                        && u_original.s3_tag == u_mutant.s3_tag);
    end
  end

endmodule
