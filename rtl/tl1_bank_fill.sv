// Bank fill input and data SRAM port
module tl1_bank_fill
  import tl1_pkg::*;
(
  input  logic                                clk,
  input  logic                                clear,
  input  logic                                test_enable,

  // Fill bus pins
  input  logic                                fill_valid,
  input  logic [SLOT_WIDTH-1:0]               fill_slot,
  input  logic                                fill_err,
  input  logic [LINE_WIDTH-1:0]               fill_data,
  input  logic [SET_WIDTH-1:0]                fill_set,
  input  logic [1:0]                          fill_way,

  // Fill input register
  output logic                                fill_line_valid,
  output logic [SLOT_WIDTH-1:0]               fill_line_slot,
  output logic                                fill_line_err,
  output logic [SET_WIDTH-1:0]                fill_line_set,
  output logic [1:0]                          fill_line_way,
  output logic [LINE_WIDTH-1:0]               fill_line_data,

  // Lookup read
  input  logic                                data_read,
  input  logic [SET_WIDTH+1:0]                data_read_address,

  // Data SRAMs
  output logic [WAYS-1:0]                     data_enable,
  output logic [WAYS-1:0]                     data_write,
  output logic [WAYS-1:0][SET_WIDTH+1:0]      data_address,
  output logic [WAYS-1:0][CHUNK_WIDTH-1:0]    data_write_data
);

  logic [WAYS-1:0] data_clk;
  logic [1:0]      write_chunk [WAYS];

  // Register the fill controls with the set and way of the slot
  always_ff @(posedge clk) begin
    if (clear) begin
      fill_line_valid <= 1'b0;
      fill_line_slot <= '0;
      fill_line_err <= 1'b0;
      fill_line_set <= '0;
      fill_line_way <= '0;
    end else begin
      fill_line_valid <= fill_valid;
      fill_line_slot <= fill_slot;
      fill_line_err <= fill_err;
      if (fill_valid) begin
        fill_line_set <= fill_set;
        fill_line_way <= fill_way;
      end
    end
  end

  // Register the line, one clock gate a chunk
  for (genvar chunk = 0; chunk < WAYS; chunk++) begin : g_line
    tl1_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_valid),
      .test_enable (test_enable),
      .gated_clk   (data_clk[chunk])
    );

    logic [CHUNK_WIDTH-1:0] data;

    always_ff @(posedge data_clk[chunk]) begin
      data <= fill_data[CHUNK_WIDTH*chunk +: CHUNK_WIDTH];
    end

    assign fill_line_data[CHUNK_WIDTH*chunk +: CHUNK_WIDTH] = data;
  end

  // Write the whole line or read for S2
  always_comb begin
    for (int sram = 0; sram < WAYS; sram++) begin
      write_chunk[sram] = 2'(sram) - fill_line_way;
      data_enable[sram] = fill_line_valid || data_read;
      data_write[sram] = fill_line_valid;
      data_address[sram] = fill_line_valid ? {fill_line_set, write_chunk[sram]} : data_read_address;
      data_write_data[sram] = fill_line_data[CHUNK_WIDTH*write_chunk[sram] +: CHUNK_WIDTH];
    end
  end

endmodule
