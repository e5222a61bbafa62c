// Clock gate cell for the proofs
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  // Leave the gated clock free rather than model the cell
  // It loads only queue entry data and return data, which no proof here reads.
  (* anyseq *) logic free_clock;

  assign GCLK = free_clock;

endmodule
