// Bank return queue and credits
module tl1_bank_queue
  import tl1_pkg::*;
(
  input  logic                                clk,
  input  logic                                clear,
  input  logic                                test_enable,

  // Credits and idle
  input  logic                                req_valid,
  input  logic                                skid_empty_next,
  input  logic                                slots_busy_next,
  output logic                                req_ready,
  output logic                                idle,

  // Stage S3
  input  logic                                s3_valid,
  input  logic                                s3_present,
  input  logic [ID_WIDTH-1:0]                 s3_id,
  input  logic [SLOT_WIDTH-1:0]               s3_slot,
  input  logic [1:0]                          s3_chunk,
  input  logic [WAYS-1:0]                     s3_select,
  input  logic [WAYS-1:0][CHUNK_WIDTH-1:0]    data_read_data,

  // Fill cycle
  input  logic                                fill_line_valid,
  input  logic [SLOT_WIDTH-1:0]               fill_line_slot,
  input  logic                                fill_line_err,
  input  logic [LINE_WIDTH-1:0]               fill_line_data,

  // Return register
  output logic                                ret_valid,
  output logic [ID_WIDTH-1:0]                 ret_id,
  output logic [CHUNK_WIDTH-1:0]              ret_data,
  output logic                                ret_err
);

  localparam int INDEX_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(QUEUE_DEPTH - 1);

  // Queue entries
  logic [QUEUE_DEPTH-1:0]                  entry_used;
  logic [QUEUE_DEPTH-1:0]                  entry_present;
  logic [QUEUE_DEPTH-1:0]                  entry_err;
  logic [QUEUE_DEPTH-1:0][ID_WIDTH-1:0]    entry_id;
  logic [QUEUE_DEPTH-1:0][SLOT_WIDTH-1:0]  entry_slot;
  logic [QUEUE_DEPTH-1:0][1:0]             entry_chunk;
  logic [QUEUE_DEPTH-1:0][CHUNK_WIDTH-1:0] entry_data;
  logic [QUEUE_DEPTH-1:0]                  entry_clk;
  logic [QUEUE_DEPTH-1:0]                  entry_write;
  logic [QUEUE_DEPTH-1:0]                  entry_serve;
  logic [QUEUE_DEPTH-1:0]                  entry_leave;
  logic [INDEX_WIDTH-1:0]                  head;
  logic [INDEX_WIDTH-1:0]                  tail;

  logic [CHUNK_WIDTH-1:0] s3_data;
  logic [CHUNK_WIDTH-1:0] s3_entry_data;
  logic                   s3_served;
  logic                   queue_empty;
  logic                   bypass;
  logic                   tail_write;
  logic                   head_leave;
  logic                   ret_load;
  logic                   ret_clk;
  logic [CHUNK_WIDTH-1:0] ret_data_next;

  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] count_next;
  logic [COUNT_WIDTH:0]   count_ahead;

  // Rotate the data SRAM outputs to the hit chunk
  always_comb begin
    s3_data = '0;
    for (int sram = 0; sram < WAYS; sram++) begin
      s3_data = s3_data | ({CHUNK_WIDTH{s3_select[sram]}} & data_read_data[sram]);
    end
  end

  // Serve S3 from a fill in the same cycle
  assign s3_served = fill_line_valid && !s3_present && s3_slot == fill_line_slot;
  assign s3_entry_data = s3_served ? fill_line_data[CHUNK_WIDTH*s3_chunk +: CHUNK_WIDTH] : s3_data;

  // Route S3 to the return register or the tail
  assign queue_empty = !(|entry_used);
  assign bypass = s3_valid && s3_present && queue_empty;
  assign tail_write = s3_valid && !bypass;
  assign head_leave = entry_used[head] && entry_present[head];
  assign ret_load = bypass || head_leave;

  // Decode the entry actions
  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      entry_write[entry] = tail_write && tail == INDEX_WIDTH'(entry);
      entry_serve[entry] = fill_line_valid && entry_used[entry] && !entry_present[entry] && entry_slot[entry] == fill_line_slot;
      entry_leave[entry] = head_leave && head == INDEX_WIDTH'(entry);
    end
  end

  // Step the entry controls
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (clear) begin
        entry_used[entry] <= 1'b0;
        entry_present[entry] <= 1'b0;
        entry_err[entry] <= 1'b0;
        entry_id[entry] <= '0;
        entry_slot[entry] <= '0;
        entry_chunk[entry] <= '0;
      end else if (entry_write[entry]) begin
        entry_used[entry] <= 1'b1;
        entry_present[entry] <= s3_present || s3_served;
        entry_err[entry] <= s3_served && fill_line_err;
        entry_id[entry] <= s3_id;
        entry_slot[entry] <= s3_slot;
        entry_chunk[entry] <= s3_chunk;
      end else if (entry_serve[entry]) begin
        entry_present[entry] <= 1'b1;
        entry_err[entry] <= fill_line_err;
      end else if (entry_leave[entry]) begin
        entry_used[entry] <= 1'b0;
        entry_present[entry] <= 1'b0;
      end
    end
  end

  // Write entry data through one clock gate an entry
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    tl1_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[entry] || entry_serve[entry]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[entry])
    );

    logic [CHUNK_WIDTH-1:0] data;

    always_ff @(posedge entry_clk[entry]) begin
      if (entry_write[entry]) begin
        data <= s3_entry_data;
      end else begin
        data <= fill_line_data[CHUNK_WIDTH*entry_chunk[entry] +: CHUNK_WIDTH];
      end
    end

    assign entry_data[entry] = data;
  end

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (clear) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (head_leave) begin
        head <= head == LAST_INDEX ? '0 : head + 1'b1;
      end
      if (tail_write) begin
        tail <= tail == LAST_INDEX ? '0 : tail + 1'b1;
      end
    end
  end

  // Load the return register
  assign ret_data_next = bypass ? s3_data : entry_data[head];

  always_ff @(posedge clk) begin
    if (clear) begin
      ret_valid <= 1'b0;
      ret_id <= '0;
      ret_err <= 1'b0;
    end else begin
      ret_valid <= ret_load;
      if (ret_load) begin
        ret_id <= bypass ? s3_id : entry_id[head];
        ret_err <= bypass ? 1'b0 : entry_err[head];
      end
    end
  end

  tl1_clock_gate u_ret_gate (
    .clk         (clk),
    .enable      (ret_load || clear),
    .test_enable (test_enable),
    .gated_clk   (ret_clk)
  );

  always_ff @(posedge ret_clk) begin
    if (clear) begin
      ret_data <= '0;
    end else begin
      ret_data <= ret_data_next;
    end
  end

  // Count requests from the skid to the queue
  assign count_next = count + COUNT_WIDTH'(req_valid) - COUNT_WIDTH'(ret_load);

  always_ff @(posedge clk) begin
    if (clear) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // Grant a credit if one more request still fits
  assign count_ahead = {1'b0, count_next} + (COUNT_WIDTH + 1)'(req_ready) + 1'b1;

  always_ff @(posedge clk) begin
    if (clear) begin
      req_ready <= 1'b0;
      idle <= 1'b1;
    end else begin
      req_ready <= skid_empty_next && count_ahead <= (COUNT_WIDTH + 1)'(QUEUE_DEPTH);
      idle <= count_next == '0 && !ret_load && !slots_busy_next;
    end
  end

endmodule
