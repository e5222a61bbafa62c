// Queue pointer range
module queue_pointers
  import tl1_pkg::*;
(
  input  logic                             clk,
  input  logic                             clear,
  input  logic                             test_enable,
  input  logic                             req_valid,
  input  logic                             skid_empty_next,
  input  logic                             slots_busy_next,
  input  logic                             s3_valid,
  input  logic                             s3_present,
  input  logic [ID_WIDTH-1:0]              s3_id,
  input  logic [SLOT_WIDTH-1:0]            s3_slot,
  input  logic [1:0]                       s3_chunk,
  input  logic [WAYS-1:0]                  s3_select,
  input  logic [WAYS-1:0][CHUNK_WIDTH-1:0] data_read_data,
  input  logic                             fill_line_valid,
  input  logic [SLOT_WIDTH-1:0]            fill_line_slot,
  input  logic                             fill_line_err,
  input  logic [LINE_WIDTH-1:0]            fill_line_data
);

  logic                   req_ready;
  logic                   idle;
  logic                   ret_valid;
  logic [ID_WIDTH-1:0]    ret_id;
  logic [CHUNK_WIDTH-1:0] ret_data;
  logic                   ret_err;
  logic                   started = 1'b0;

  tl1_bank_queue u_queue (.*);

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Start from reset, which holds the bank's clear high at the first edge
  always_comb begin
    if (!started) begin
      assume (clear);
    end
  end

  // Keep both pointers on the entries, after reset and after every later clear
  always_comb begin
    if (started) begin
      head_in_range: assert (u_queue.head <= QUEUE_DEPTH - 1);
      tail_in_range: assert (u_queue.tail <= QUEUE_DEPTH - 1);
    end
  end

endmodule
