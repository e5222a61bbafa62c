// Tag SRAM model, 64 words of 28 bits
module fakeram7_64x28 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);

  input clk;
  input ce_in;
  input we_in;
  input [5:0] addr_in;
  input [27:0] wd_in;
  output reg [27:0] rd_out;

  reg [27:0] mem [0:63];

  // Write replaces the word
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

  // Drive read data only after a read edge
  always @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {28{1'bx}};
    end
  end

endmodule
