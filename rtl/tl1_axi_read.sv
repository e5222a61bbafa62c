// AXI4 read master
module tl1_axi_read (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // AR channel
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [3:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,

  // R channel
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [3:0]   axi_rid,
  input  logic [1:0]   axi_rresp,

  // Tracker side
  input  logic         ar_next_valid,
  input  logic [3:0]   ar_next_id,
  input  logic [33:0]  ar_next_line,
  output logic         ar_pop,
  output logic         ar_done,
  output logic [3:0]   ar_done_id,
  input  logic         crossbar_select,
  input  logic         crossbar_read,
  output logic         beat_valid,
  output logic         beat_fresh,
  output logic [3:0]   beat_id,
  output logic         beat_err,
  output logic [255:0] beat_data,
  input  logic         beat_unexpected,

  // Sticky AXI fault
  input  logic         fault_clear,
  output logic         fault_axi
);

  logic        arvalid_q;
  logic [33:0] ar_line_q;
  logic        rready_q;
  logic        r_valid_q;
  logic        r_hold;
  logic        r_take;
  logic        r_error;

  // Issue the next AR when the register is empty or accepted
  assign ar_pop = ar_next_valid & (~arvalid_q | axi_arready);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      arvalid_q <= 1'b0;
      axi_arid <= '0;
      ar_line_q <= '0;
      ar_done <= 1'b0;
      ar_done_id <= '0;
    end else begin
      if (ar_pop) begin
        arvalid_q <= 1'b1;
        axi_arid <= ar_next_id;
        ar_line_q <= ar_next_line;
      end else if (axi_arready) begin
        arvalid_q <= 1'b0;
      end
      ar_done <= arvalid_q & axi_arready;
      ar_done_id <= axi_arid;
    end
  end

  assign axi_arvalid = arvalid_q & core_rst_n;
  assign axi_araddr = {ar_line_q, 6'b0};
  assign axi_arlen = 8'd1;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'b01;

  // Drop rready in every cycle that reads the staging SRAMs
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rready_q <= 1'b0;
    end else begin
      rready_q <= ~crossbar_select;
    end
  end

  assign axi_rready = rready_q & core_rst_n;
  assign r_take = axi_rvalid & axi_rready;
  assign r_error = axi_rresp != 2'b00;

  // Capture the R beat
  // A beat waits here while the staging SRAMs are read, and rready is low in that cycle.
  assign r_hold = r_valid_q & crossbar_read;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      r_valid_q <= 1'b0;
      beat_id <= '0;
      beat_err <= 1'b0;
      beat_data <= '0;
    end else if (!r_hold) begin
      r_valid_q <= r_take;
      beat_id <= axi_rid;
      beat_err <= r_error;
      beat_data <= axi_rdata;
    end
  end

  assign beat_valid = r_valid_q & ~crossbar_read;

  // Mark the first cycle of each beat in the register
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      beat_fresh <= 1'b0;
    end else begin
      beat_fresh <= r_take;
    end
  end

  // Set the fault on an error response or an unexpected beat
  // The tracker judges a beat in the cycle after its handshake, whether or not the beat is held.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fault_axi <= 1'b0;
    end else begin
      fault_axi <= (fault_axi & ~fault_clear) | (r_take & r_error) | beat_unexpected;
    end
  end

endmodule
