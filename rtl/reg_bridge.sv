module reg_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  output logic        acknowledge,
  output logic        ready,
  output logic [31:0] rdata_out,
  output logic        reg_valid,
  input  logic [31:0] reg_rdata
);

  logic request_sync;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // after a reset of this domain a request is served only once it has been
  // seen low, so a request raised before or during the reset is never carried
  // out after it. hclk drops such a request when the reset is handed over, and
  // starts none while ready is low.
  always_ff @(posedge clk) begin
    if (!rst_n)
      ready <= 1'b0;
    else if (!request_sync)
      ready <= 1'b1;
  end

  // each high request is served once, and the acknowledge stays high until the
  // request falls
  assign reg_valid = request_sync & ready & ~acknowledge & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n)
      acknowledge <= 1'b0;
    else if (reg_valid)
      acknowledge <= 1'b1;
    else if (!request_sync)
      acknowledge <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reg_valid)
      rdata_out <= reg_rdata;
  end

endmodule
