module occ (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic scan_en,
  input  logic test_mode,
  output logic clk_out
);

  logic [1:0] pulse_count;
  logic       scan_en_sync;
  logic       scan_en_last;
  logic       capture_start;
  logic [1:0] pulses_left;
  logic       pulse_enable;
  logic       func_enable;
  logic       scan_enable;
  logic       func_gated;
  logic       scan_gated;

  sync_2ff u_scan_en_sync (
    .clk (func_clk),
    .d   (scan_en),
    .q   (scan_en_sync)
  );

  // capture pulse count, loaded through its scan chain. outside test mode it
  // takes 2 from this controller's own scan_en synchroniser, which is low
  // there. a constant would let synthesis fold the register away, and a
  // shared input would merge the three controllers' counts.
  always_ff @(posedge scan_clk) begin
    if (!test_mode)
      pulse_count <= {~scan_en_sync, scan_en_sync};
  end

  // capture pulse counter on the free-running functional clock
  always_ff @(posedge func_clk) begin
    scan_en_last <= scan_en_sync;
  end

  assign capture_start = test_mode & scan_en_last & ~scan_en_sync;

  always_ff @(posedge func_clk) begin
    if (scan_en_sync || !test_mode)
      pulses_left <= 2'd0;
    else if (capture_start)
      pulses_left <= pulse_count;
    else if (pulses_left != 2'd0)
      pulses_left <= pulses_left - 2'd1;
  end

  assign pulse_enable = pulses_left != 2'd0;

  // leg selects, named for case analysis
  assign func_enable = ~test_mode | pulse_enable;
  assign scan_enable = scan_en & test_mode;

  clock_gate u_func_gate (
    .clk         (func_clk),
    .enable      (func_enable),
    .test_enable (1'b0),
    .gated_clk   (func_gated)
  );

  clock_gate u_scan_gate (
    .clk         (scan_clk),
    .enable      (scan_enable),
    .test_enable (1'b0),
    .gated_clk   (scan_gated)
  );

  clock_mux u_mux (
    .clk_0   (func_gated),
    .clk_1   (scan_gated),
    .clk_out (clk_out)
  );

endmodule
