// Reset synchronizer
module tl1_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] stages;
  logic       functional_mode;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Let scan control the reset in test mode
  // The bypass is built from kit cells so that synthesis cannot merge the raw reset into the functional term,
  // which would let the pin reach every register around the synchronizer while test_mode is held low.
  INVx1_ASAP7_75t_R u_mode_inverter (
    .A(test_mode),
    .Y(functional_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(test_mode),
    .A2(rst_n_in),
    .B1(functional_mode),
    .B2(stages[1]),
    .Y(rst_n_out)
  );

endmodule
