module reg_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  output logic        acknowledge,
  output logic [31:0] rdata_out,
  output logic        reg_valid,
  input  logic [31:0] reg_rdata
);

  logic request_sync;
  logic request_last;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // only a rising request is served, so one that was raised before or during
  // a reset of this domain is never carried out after it
  always_ff @(posedge clk) begin
    request_last <= request_sync;
  end

  assign reg_valid = request_sync & ~request_last & rst_n;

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
