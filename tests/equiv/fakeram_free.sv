module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  // Nothing is stored, so a read may load any word. The word is a net so that
  // sby makes it a free input.
  wire [127:0] word;

  always_ff @(posedge clk)
    if (ce_in)
      rd_out <= word;

endmodule
