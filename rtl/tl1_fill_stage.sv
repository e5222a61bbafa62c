// Fill staging SRAMs and fill crossbar
module tl1_fill_stage (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         lockstep,

  // Beat writes
  input  logic         beat_write_first,
  input  logic         beat_write_second,
  input  logic [5:0]   beat_row,
  input  logic [255:0] beat_data,

  // Line reads
  input  logic         crossbar_read,
  input  logic [5:0]   crossbar_row,
  input  logic         read_valid,
  input  logic [1:0]   read_bank,
  input  logic [3:0]   read_slot,
  input  logic         read_err,

  // Fill bus
  output logic [3:0]   fill_valid,
  output logic [3:0]   fill_slot,
  output logic         fill_err,
  output logic [511:0] fill_data
);

  logic [5:0]   stage_address;
  logic [255:0] first_beat;
  logic [255:0] second_beat;
  logic [3:0]   target_banks;

  // Share one row address between the crossbar read and the beat write
  assign stage_address = crossbar_read ? crossbar_row : beat_row;

  // Beat 0 in the first SRAM, beat 1 in the second
  tl1_sram_stage u_stage_first (
    .clk          (core_clk),
    .chip_enable  (crossbar_read | beat_write_first),
    .write_enable (beat_write_first),
    .address      (stage_address),
    .write_data   (beat_data),
    .read_data    (first_beat)
  );

  tl1_sram_stage u_stage_second (
    .clk          (core_clk),
    .chip_enable  (crossbar_read | beat_write_second),
    .write_enable (beat_write_second),
    .address      (stage_address),
    .write_data   (beat_data),
    .read_data    (second_beat)
  );

  // Send the line to its bank, and to the mirror in lockstep
  assign target_banks = {lockstep & (read_bank == 2'd1), lockstep & (read_bank == 2'd0),
                         read_bank == 2'd1, read_bank == 2'd0}
                      | {read_bank == 2'd3, read_bank == 2'd2, 2'b00};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fill_valid <= '0;
      fill_slot <= '0;
      fill_err <= 1'b0;
      fill_data <= '0;
    end else begin
      fill_valid <= {4{read_valid}} & target_banks;
      fill_slot <= read_slot;
      fill_err <= read_err;
      fill_data <= {second_beat, first_beat};
    end
  end

endmodule
