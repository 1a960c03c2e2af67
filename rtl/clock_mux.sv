module clock_mux (
  input  logic clk_0,
  input  logic clk_1,
  output logic clk_out
);

  // both legs are gated low when closed, so an or joins them
  OR2x2_ASAP7_75t_R u_or (
    .A (clk_0),
    .B (clk_1),
    .Y (clk_out)
  );

endmodule
