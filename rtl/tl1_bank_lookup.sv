// Bank lookup pipeline
module tl1_bank_lookup
  import tl1_pkg::*;
(
  input  logic                                clk,
  input  logic                                clear,

  // Request from the port register
  input  logic                                req_valid,
  input  logic [ADDR_WIDTH-1:0]               req_addr,
  input  logic [ID_WIDTH-1:0]                 req_id,
  output logic                                skid_empty_next,

  // Tag SRAMs
  output logic [WAYS-1:0]                     tag_enable,
  output logic [WAYS-1:0]                     tag_write,
  output logic [SET_WIDTH-1:0]                tag_address,
  output logic [TAG_WIDTH-1:0]                tag_write_data,
  input  logic [WAYS-1:0][TAG_WIDTH-1:0]      tag_read_data,

  // Data SRAM read
  output logic                                data_read,
  output logic [SET_WIDTH+1:0]                data_read_address,

  // Fill cycle
  input  logic                                fill_line_valid,
  input  logic                                fill_line_err,
  input  logic [SET_WIDTH-1:0]                fill_line_set,
  input  logic [1:0]                          fill_line_way,

  // Slot table
  input  logic                                slot_available,
  input  logic [SLOT_WIDTH-1:0]               free_slot,
  input  logic [WAYS-1:0][SLOT_WIDTH-1:0]     way_slot,
  output logic                                s2_advance,
  output logic                                allocate,
  output logic [SET_WIDTH-1:0]                s2_set,
  output logic [TAG_WIDTH-1:0]                s2_tag,
  output logic [1:0]                          victim_way,

  // Stage S3
  output logic                                s3_valid,
  output logic                                s3_present,
  output logic                                s3_hit,
  output logic [1:0]                          s3_way,
  output logic [ID_WIDTH-1:0]                 s3_id,
  output logic [SLOT_WIDTH-1:0]               s3_slot,
  output logic [1:0]                          s3_chunk,
  output logic [WAYS-1:0]                     s3_select
);

  // Line state flops
  logic [SETS-1:0][WAYS-1:0] valid;
  logic [SETS-1:0][WAYS-1:0] pending;
  logic [SETS-1:0][2:0]      plru;

  // Input skid, head in entry 0
  logic [1:0]                 skid_valid;
  logic [1:0][ADDR_WIDTH-1:0] skid_addr;
  logic [1:0][ID_WIDTH-1:0]   skid_id;
  logic [1:0]                 skid_valid_next;
  logic [1:0][ADDR_WIDTH-1:0] skid_addr_next;
  logic [1:0][ID_WIDTH-1:0]   skid_id_next;

  // Stage S2
  logic                  s2_valid;
  logic                  s2_fresh;
  logic [ADDR_WIDTH-1:0] s2_addr;
  logic [ID_WIDTH-1:0]   s2_id;
  logic [1:0]            s2_chunk;
  logic                  s2_hold;

  // Stage S3 fields not driven out
  logic                  s3_allocate;
  logic [SET_WIDTH-1:0]  s3_set;
  logic [TAG_WIDTH-1:0]  s3_tag;

  logic                  tag_writing;
  logic                  tag_reading;
  logic                  skid_pop;
  logic                  skid_push;
  logic                  port_to_s2;

  logic [WAYS-1:0]       valid_row;
  logic [WAYS-1:0]       pending_row;
  logic [2:0]            plru_row;
  logic                  all_pending;
  logic                  same_set_write;

  logic [WAYS-1:0]       victim_onehot;
  logic                  victim_right;
  logic [WAYS-1:0]       tag_match;
  logic [WAYS-1:0]       hit_valid;
  logic [WAYS-1:0]       hit_ways;
  logic                  hit;
  logic [1:0]            hit_way;
  logic [1:0]            result_way;
  logic [SLOT_WIDTH-1:0] hit_slot;
  logic [SLOT_WIDTH-1:0] result_slot;
  logic [WAYS-1:0]       select_next;
  logic [2:0]            plru_touched;
  logic [WAYS-1:0]       valid_allocated;
  logic [WAYS-1:0]       pending_allocated;
  logic [SETS-1:0]       s2_row;
  logic [SETS-1:0]       fill_row;
  logic [WAYS-1:0]       fill_way_onehot;

  // Split the S2 address
  assign s2_chunk = s2_addr[1:0];
  assign s2_set = s2_addr[SET_WIDTH+1:2];
  assign s2_tag = s2_addr[ADDR_WIDTH-1:SET_WIDTH+2];

  // Read the state of the S2 set
  assign valid_row = valid[s2_set];
  assign pending_row = pending[s2_set];
  assign plru_row = plru[s2_set];
  assign all_pending = &pending_row;
  assign same_set_write = s3_allocate && s3_set == s2_set;

  // Hold S2 on early conditions only
  assign s2_hold = s2_valid && (!s2_fresh || fill_line_valid || !slot_available || all_pending || same_set_write);
  assign s2_advance = s2_valid && !s2_hold;

  // Steer the incoming request
  assign tag_writing = s3_allocate;
  assign skid_pop = skid_valid[0] && !tag_writing && !s2_hold;
  assign port_to_s2 = req_valid && !skid_valid[0] && !tag_writing && !s2_hold;
  assign skid_push = req_valid && !port_to_s2;

  // Shift the skid and append the port request
  always_comb begin
    skid_valid_next = skid_valid;
    skid_addr_next = skid_addr;
    skid_id_next = skid_id;
    if (skid_pop) begin
      skid_valid_next[0] = skid_valid[1];
      skid_addr_next[0] = skid_addr[1];
      skid_id_next[0] = skid_id[1];
      skid_valid_next[1] = 1'b0;
    end
    if (skid_push) begin
      if (!skid_valid_next[0]) begin
        skid_valid_next[0] = 1'b1;
        skid_addr_next[0] = req_addr;
        skid_id_next[0] = req_id;
      end else begin
        skid_valid_next[1] = 1'b1;
        skid_addr_next[1] = req_addr;
        skid_id_next[1] = req_id;
      end
    end
  end

  assign skid_empty_next = !skid_valid_next[0];

  always_ff @(posedge clk) begin
    if (clear) begin
      skid_valid <= '0;
      skid_addr <= '0;
      skid_id <= '0;
    end else begin
      skid_valid <= skid_valid_next;
      skid_addr <= skid_addr_next;
      skid_id <= skid_id_next;
    end
  end

  // Pick the tag SRAM address by priority
  always_comb begin
    if (tag_writing) begin
      tag_address = s3_set;
    end else if (s2_hold) begin
      tag_address = s2_set;
    end else if (skid_valid[0]) begin
      tag_address = skid_addr[0][SET_WIDTH+1:2];
    end else begin
      tag_address = req_addr[SET_WIDTH+1:2];
    end
  end

  // Enable one tag SRAM for a write, all for a read
  assign tag_reading = s2_hold || skid_valid[0] || req_valid;
  assign tag_write_data = s3_tag;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      tag_write[way] = tag_writing && s3_way == 2'(way);
      tag_enable[way] = tag_writing ? tag_write[way] : tag_reading;
    end
  end

  // Load stage S2
  always_ff @(posedge clk) begin
    if (clear) begin
      s2_valid <= 1'b0;
      s2_fresh <= 1'b0;
      s2_addr <= '0;
      s2_id <= '0;
    end else if (s2_hold) begin
      s2_fresh <= !tag_writing;
    end else begin
      s2_valid <= skid_pop || port_to_s2;
      s2_fresh <= 1'b1;
      if (skid_pop) begin
        s2_addr <= skid_addr[0];
        s2_id <= skid_id[0];
      end else if (port_to_s2) begin
        s2_addr <= req_addr;
        s2_id <= req_id;
      end
    end
  end

  // Choose the victim among ways not pending
  always_comb begin
    victim_right = (plru_row[0] && (!pending_row[2] || !pending_row[3])) || (pending_row[0] && pending_row[1]);
    victim_onehot = '0;
    if (victim_right) begin
      if (plru_row[2] ? !pending_row[3] : pending_row[2]) begin
        victim_onehot[3] = 1'b1;
      end else begin
        victim_onehot[2] = 1'b1;
      end
    end else begin
      if (plru_row[1] ? !pending_row[1] : pending_row[0]) begin
        victim_onehot[1] = 1'b1;
      end else begin
        victim_onehot[0] = 1'b1;
      end
    end
  end

  assign victim_way = {victim_onehot[2] || victim_onehot[3], victim_onehot[1] || victim_onehot[3]};

  // Compare the tags
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      tag_match[way] = tag_read_data[way] == s2_tag;
    end
  end

  assign hit_valid = tag_match & valid_row;
  assign hit_ways = tag_match & (valid_row | pending_row);
  assign hit = |hit_ways;
  assign hit_way = {hit_ways[2] || hit_ways[3], hit_ways[1] || hit_ways[3]};
  assign result_way = hit ? hit_way : victim_way;
  assign allocate = s2_advance && !hit;

  // Select the slot a pending hit waits on
  always_comb begin
    hit_slot = '0;
    for (int way = 0; way < WAYS; way++) begin
      hit_slot = hit_slot | ({SLOT_WIDTH{hit_ways[way]}} & way_slot[way]);
    end
  end

  assign result_slot = hit ? hit_slot : free_slot;

  // Rotate the hit way to its data SRAM
  always_comb begin
    for (int sram = 0; sram < WAYS; sram++) begin
      select_next[sram] = hit_valid[2'(sram) - s2_chunk];
    end
  end

  // Load stage S3
  always_ff @(posedge clk) begin
    if (clear) begin
      s3_valid <= 1'b0;
      s3_allocate <= 1'b0;
      s3_present <= 1'b0;
      s3_hit <= 1'b0;
      s3_way <= '0;
      s3_id <= '0;
      s3_slot <= '0;
      s3_chunk <= '0;
      s3_select <= '0;
      s3_set <= '0;
      s3_tag <= '0;
    end else begin
      s3_valid <= s2_advance;
      s3_allocate <= allocate;
      if (s2_advance) begin
        s3_present <= |hit_valid;
        s3_hit <= hit;
        s3_way <= result_way;
        s3_id <= s2_id;
        s3_slot <= result_slot;
        s3_chunk <= s2_chunk;
        s3_select <= select_next;
        s3_set <= s2_set;
        s3_tag <= s2_tag;
      end
    end
  end

  // Read the data SRAMs when S2 advances
  assign data_read = s2_advance;
  assign data_read_address = {s2_set, s2_chunk};

  // Touch the result way in the pseudo-LRU tree
  always_comb begin
    plru_touched = plru_row;
    plru_touched[0] = !result_way[1];
    if (result_way[1]) begin
      plru_touched[2] = !result_way[0];
    end else begin
      plru_touched[1] = !result_way[0];
    end
  end

  // Turn the victim into a pending line
  assign valid_allocated = valid_row & ~(allocate ? victim_onehot : '0);
  assign pending_allocated = pending_row | (allocate ? victim_onehot : '0);

  // Decode the updated set and way
  always_comb begin
    for (int set = 0; set < SETS; set++) begin
      s2_row[set] = s2_advance && s2_set == SET_WIDTH'(set);
      fill_row[set] = fill_line_valid && fill_line_set == SET_WIDTH'(set);
    end
    for (int way = 0; way < WAYS; way++) begin
      fill_way_onehot[way] = fill_line_way == 2'(way);
    end
  end

  // Update the line state
  always_ff @(posedge clk) begin
    for (int set = 0; set < SETS; set++) begin
      if (clear) begin
        valid[set] <= '0;
        pending[set] <= '0;
        plru[set] <= '0;
      end else if (fill_row[set]) begin
        valid[set] <= fill_line_err ? valid[set] & ~fill_way_onehot : valid[set] | fill_way_onehot;
        pending[set] <= pending[set] & ~fill_way_onehot;
      end else if (s2_row[set]) begin
        valid[set] <= valid_allocated;
        pending[set] <= pending_allocated;
        plru[set] <= plru_touched;
      end
    end
  end

endmodule
