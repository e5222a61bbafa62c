// Cache bank partition
module tl1_bank
  import tl1_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         flush_clear,
  input  logic         req_valid,
  input  logic [35:0]  req_addr,
  input  logic [5:0]   req_id,
  output logic         req_ready,
  output logic         lookup_valid,
  output logic         lookup_hit,
  output logic [1:0]   lookup_way,
  output logic         ret_valid,
  output logic [5:0]   ret_id,
  output logic [127:0] ret_data,
  output logic         ret_err,
  output logic         miss_valid,
  output logic [33:0]  miss_line,
  output logic [3:0]   miss_slot,
  input  logic         miss_grant,
  input  logic         fill_valid,
  input  logic [3:0]   fill_slot,
  input  logic         fill_err,
  input  logic [511:0] fill_data,
  output logic         idle,
  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  logic clear;

  // Lookup to slot table
  logic                             skid_empty_next;
  logic                             slot_available;
  logic [SLOT_WIDTH-1:0]            free_slot;
  logic [WAYS-1:0][SLOT_WIDTH-1:0]  way_slot;
  logic                             s2_advance;
  logic                             allocate;
  logic [SET_WIDTH-1:0]             s2_set;
  logic [TAG_WIDTH-1:0]             s2_tag;
  logic [1:0]                       victim_way;
  logic                             slots_busy_next;

  // Stage S3 to queue
  logic                             s3_valid;
  logic                             s3_present;
  logic [ID_WIDTH-1:0]              s3_id;
  logic [SLOT_WIDTH-1:0]            s3_slot;
  logic [1:0]                       s3_chunk;
  logic [WAYS-1:0]                  s3_select;

  // Fill input register
  logic                             fill_line_valid;
  logic [SLOT_WIDTH-1:0]            fill_line_slot;
  logic                             fill_line_err;
  logic [LINE_WIDTH-1:0]            fill_line_data;
  logic [SET_WIDTH-1:0]             fill_line_set;
  logic [1:0]                       fill_line_way;
  logic [SET_WIDTH-1:0]             fill_set;
  logic [1:0]                       fill_way;

  // SRAM ports
  logic [WAYS-1:0]                  tag_enable;
  logic [WAYS-1:0]                  tag_write;
  logic [SET_WIDTH-1:0]             tag_address;
  logic [TAG_WIDTH-1:0]             tag_write_data;
  logic [WAYS-1:0][TAG_WIDTH-1:0]   tag_read_data;
  logic                             data_read;
  logic [SET_WIDTH+1:0]             data_read_address;
  logic [WAYS-1:0]                  data_enable;
  logic [WAYS-1:0]                  data_write;
  logic [WAYS-1:0][SET_WIDTH+1:0]   data_address;
  logic [WAYS-1:0][CHUNK_WIDTH-1:0] data_write_data;
  logic [WAYS-1:0][CHUNK_WIDTH-1:0] data_read_data;

  // Combine reset and flush
  assign clear = !core_rst_n || flush_clear;

  // Stitch the scan chains after placement
  assign scan_out = '0;

  tl1_bank_lookup u_lookup (
    .clk               (core_clk),
    .clear             (clear),
    .req_valid         (req_valid),
    .req_addr          (req_addr),
    .req_id            (req_id),
    .skid_empty_next   (skid_empty_next),
    .tag_enable        (tag_enable),
    .tag_write         (tag_write),
    .tag_address       (tag_address),
    .tag_write_data    (tag_write_data),
    .tag_read_data     (tag_read_data),
    .data_read         (data_read),
    .data_read_address (data_read_address),
    .fill_line_valid   (fill_line_valid),
    .fill_line_err     (fill_line_err),
    .fill_line_set     (fill_line_set),
    .fill_line_way     (fill_line_way),
    .slot_available    (slot_available),
    .free_slot         (free_slot),
    .way_slot          (way_slot),
    .s2_advance        (s2_advance),
    .allocate          (allocate),
    .s2_set            (s2_set),
    .s2_tag            (s2_tag),
    .victim_way        (victim_way),
    .s3_valid          (s3_valid),
    .s3_present        (s3_present),
    .s3_hit            (lookup_hit),
    .s3_way            (lookup_way),
    .s3_id             (s3_id),
    .s3_slot           (s3_slot),
    .s3_chunk          (s3_chunk),
    .s3_select         (s3_select)
  );

  assign lookup_valid = s3_valid;

  tl1_bank_slots u_slots (
    .clk             (core_clk),
    .clear           (clear),
    .test_enable     (scan_en),
    .s2_advance      (s2_advance),
    .allocate        (allocate),
    .s2_set          (s2_set),
    .s2_tag          (s2_tag),
    .victim_way      (victim_way),
    .slot_available  (slot_available),
    .free_slot       (free_slot),
    .way_slot        (way_slot),
    .fill_slot       (fill_slot),
    .fill_set        (fill_set),
    .fill_way        (fill_way),
    .fill_line_valid (fill_line_valid),
    .fill_line_slot  (fill_line_slot),
    .miss_valid      (miss_valid),
    .miss_line       (miss_line),
    .miss_slot       (miss_slot),
    .miss_grant      (miss_grant),
    .busy_next       (slots_busy_next)
  );

  tl1_bank_fill u_fill (
    .clk               (core_clk),
    .clear             (clear),
    .test_enable       (scan_en),
    .fill_valid        (fill_valid),
    .fill_slot         (fill_slot),
    .fill_err          (fill_err),
    .fill_data         (fill_data),
    .fill_set          (fill_set),
    .fill_way          (fill_way),
    .fill_line_valid   (fill_line_valid),
    .fill_line_slot    (fill_line_slot),
    .fill_line_err     (fill_line_err),
    .fill_line_set     (fill_line_set),
    .fill_line_way     (fill_line_way),
    .fill_line_data    (fill_line_data),
    .data_read         (data_read),
    .data_read_address (data_read_address),
    .data_enable       (data_enable),
    .data_write        (data_write),
    .data_address      (data_address),
    .data_write_data   (data_write_data)
  );

  tl1_bank_queue u_queue (
    .clk             (core_clk),
    .clear           (clear),
    .test_enable     (scan_en),
    .req_valid       (req_valid),
    .skid_empty_next (skid_empty_next),
    .slots_busy_next (slots_busy_next),
    .req_ready       (req_ready),
    .idle            (idle),
    .s3_valid        (s3_valid),
    .s3_present      (s3_present),
    .s3_id           (s3_id),
    .s3_slot         (s3_slot),
    .s3_chunk        (s3_chunk),
    .s3_select       (s3_select),
    .data_read_data  (data_read_data),
    .fill_line_valid (fill_line_valid),
    .fill_line_slot  (fill_line_slot),
    .fill_line_err   (fill_line_err),
    .fill_line_data  (fill_line_data),
    .ret_valid       (ret_valid),
    .ret_id          (ret_id),
    .ret_data        (ret_data),
    .ret_err         (ret_err)
  );

  // Tag and data SRAMs, one of each a way
  for (genvar sram = 0; sram < WAYS; sram++) begin : g_sram
    tl1_sram_tag u_tag (
      .clk          (core_clk),
      .enable       (tag_enable[sram]),
      .write_enable (tag_write[sram]),
      .address      (tag_address),
      .write_data   (tag_write_data),
      .read_data    (tag_read_data[sram])
    );

    tl1_sram_data u_data (
      .clk          (core_clk),
      .enable       (data_enable[sram]),
      .write_enable (data_write[sram]),
      .address      (data_address[sram]),
      .write_data   (data_write_data[sram]),
      .read_data    (data_read_data[sram])
    );
  end

endmodule
