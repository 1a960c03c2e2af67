module reset_handshake (
  input  logic src_clk,
  input  logic src_reset,
  output logic src_busy,
  input  logic dst_clk,
  output logic dst_reset
);

  logic request;
  logic pending;
  logic acknowledge_seen;
  logic request_seen;
  logic pending_seen;
  logic acknowledge_early;
  logic acknowledge;

  // Four-phase request, raised only while the acknowledge of the last one is
  // low, so a reset of one source cycle is never lost in the other domain.
  always_ff @(posedge src_clk) begin
    if (src_reset)
      pending <= 1'b1;
    else if (request && acknowledge_seen)
      pending <= 1'b0;
  end

  always_ff @(posedge src_clk) begin
    if (request)
      request <= src_reset | ~acknowledge_seen;
    else
      request <= (src_reset | pending) & ~acknowledge_seen;
  end

  assign src_busy = src_reset | pending | (request & ~acknowledge_seen);

  sync_2ff u_request_sync (
    .clk (dst_clk),
    .d   (request),
    .q   (request_seen)
  );

  // A reset that comes while the last acknowledge is still high must reach
  // the far side at once, not when its request can rise, so the far side
  // also stays in reset while pending is seen.
  sync_2ff u_pending_sync (
    .clk (dst_clk),
    .d   (pending),
    .q   (pending_seen)
  );

  // The acknowledge trails the far side's reset by one cycle, so pointers that
  // the reset cleared have settled wherever the acknowledge is seen. It
  // follows the request and has no reset: a reset of the far side alone does
  // not clear it, so it never rises twice for one request.
  always_ff @(posedge dst_clk) begin
    acknowledge_early <= request_seen;
    acknowledge       <= acknowledge_early;
  end

  sync_2ff u_acknowledge_sync (
    .clk (src_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  assign dst_reset = request_seen | pending_seen;

endmodule
