module reg_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  output logic        acknowledge,
  output logic        refused,
  output logic [31:0] rdata_out,
  output logic        reg_valid,
  input  logic [31:0] reg_rdata
);

  logic request_sync;
  logic answer;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // the acknowledge follows the request and has no reset, so every high
  // request is answered exactly once, at the edge where it is first seen,
  // whatever the resets of either side do. the answer carries the access out
  // when this domain is out of reset and refuses it when it is in reset.
  // refused and rdata_out are held from the answer until the next one, so hclk
  // takes them while it sees the acknowledge high.
  assign answer = request_sync & ~acknowledge;
  assign reg_valid = answer & rst_n;

  always_ff @(posedge clk) begin
    acknowledge <= request_sync;
  end

  always_ff @(posedge clk) begin
    if (answer) begin
      refused   <= ~rst_n;
      rdata_out <= reg_rdata;
    end
  end

endmodule
