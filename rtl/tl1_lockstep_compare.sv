// Lockstep comparators of the mirrored bank pairs
module tl1_lockstep_compare (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  lockstep,
  input  logic                  fault_clear,
  input  logic                  flush_clear,

  // Port registers
  input  logic [3:0]            req_valid,
  input  logic [3:0][35:0]      req_addr,
  input  logic [3:0][5:0]       req_id,

  // Lookup results
  input  logic [3:0]            lookup_valid,
  input  logic [3:0]            lookup_hit,
  input  logic [3:0][1:0]       lookup_way,

  // Miss offers
  input  logic [3:0]            miss_valid,
  input  logic [3:0][33:0]      miss_line,
  input  logic [3:0][3:0]       miss_slot,

  // Bank return registers
  input  logic [3:0]            ret_valid,
  input  logic [3:0][5:0]       ret_id,
  input  logic [3:0][127:0]     ret_data,
  input  logic [3:0]            ret_err,

  output logic                  fault_lockstep,
  output logic                  offer_mismatch
);

  logic [1:0] request_differs;
  logic [1:0] lookup_differs;
  logic [1:0] miss_differs;
  logic [1:0] return_differs;
  logic       control_mismatch_q;
  logic       return_mismatch;

  // Compare bank p with bank p + 2
  // The payload counts only while valid, because an idle port register or offer holds stale bits.
  for (genvar pair = 0; pair < 2; pair++) begin : gen_pair
    localparam int A = pair;
    localparam int B = pair + 2;

    assign request_differs[pair] = (req_valid[A] != req_valid[B])
                                 | (req_valid[A] & ({req_addr[A], req_id[A]} != {req_addr[B], req_id[B]}));

    assign lookup_differs[pair] = (lookup_valid[A] != lookup_valid[B])
                                | (lookup_valid[A] & ({lookup_hit[A], lookup_way[A]} != {lookup_hit[B], lookup_way[B]}));

    assign miss_differs[pair] = (miss_valid[A] != miss_valid[B])
                              | (miss_valid[A] & ({miss_line[A], miss_slot[A]} != {miss_line[B], miss_slot[B]}));

    assign return_differs[pair] = (ret_valid[A] != ret_valid[B])
                                | (ret_valid[A] & ({ret_id[A], ret_data[A], ret_err[A]} != {ret_id[B], ret_data[B], ret_err[B]}));
  end

  assign return_mismatch = lockstep & (|return_differs);

  // Register the early compares once more
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      control_mismatch_q <= 1'b0;
    end else begin
      control_mismatch_q <= lockstep & (|{request_differs, lookup_differs, miss_differs});
    end
  end

  // Hold the fault until cleared
  // A new mismatch wins over a clear in the same cycle, so that no fault is lost.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fault_lockstep <= 1'b0;
    end else begin
      fault_lockstep <= (fault_lockstep & ~fault_clear) | control_mismatch_q | return_mismatch;
    end
  end

  // Note a difference of the miss offers until a flush clears the banks
  // The tracker grants the mirror bank with its pair, so a mirror bank whose offer differs keeps a slot that no fill
  // names, and its requests never drain. A fault clear leaves this note, so that the next flush still discards.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      offer_mismatch <= 1'b0;
    end else begin
      offer_mismatch <= (offer_mismatch | (lockstep & (|miss_differs))) & ~flush_clear;
    end
  end

endmodule
