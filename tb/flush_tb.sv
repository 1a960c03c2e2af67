`timescale 1ns / 1ps

module flush_tb;

  `include "flush_chains.svh"

  localparam real SCAN_PERIOD = 10.0;
  localparam real STROBE_LEAD = 1.0;
  localparam real TEST_MODE_SETTLE = 20.0;
  localparam int PATTERN = 32;
  localparam int SHIFTS = 2 * MAX_LENGTH + CHAINS + PATTERN + 1;
  localparam int MAX_MESSAGES = 4;

  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  logic observed [0:CHAINS-1][0:SHIFTS-1];

  // functional clocks and inputs held low
  flagtail_tsd dut (
    .clk_rx        (1'b0),
    .rx_rst_n      (1'b0),
    .rx_data       ('0),
    .rx_valid      (1'b0),
    .rx_sync       (1'b0),
    .clk_core      (1'b0),
    .core_rst_n    (1'b0),
    .m_axis_tdata  (),
    .m_axis_tvalid (),
    .m_axis_tlast  (),
    .m_axis_tready (1'b0),
    .hclk          (1'b0),
    .hresetn       (1'b0),
    .hsel          (1'b0),
    .haddr         ('0),
    .htrans        ('0),
    .hwrite        (1'b0),
    .hsize         ('0),
    .hwdata        ('0),
    .hready        (1'b0),
    .hreadyout     (),
    .hrdata        (),
    .hresp         (),
    .irq           (),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Zeros for the longest chain, one marker, then 0011 repeated. The marker comes one
  // shift later on each chain, so no two chains carry the same stream.
  function automatic logic stream(input int chain, input int shift);
    int offset;
    offset = shift - MAX_LENGTH - chain;
    if (offset < 0 || offset > PATTERN)
      stream = 1'b0;
    else if (offset == 0)
      stream = 1'b1;
    else
      stream = (offset - 1) % 4 >= 2;
  endfunction

  function automatic int mismatches(input int chain, input int length, input logic inverted);
    mismatches = 0;
    for (int shift = length; shift < SHIFTS; shift++)
      if (observed[chain][shift] !== (stream(chain, shift - length) ^ inverted))
        mismatches++;
  endfunction

  function automatic bit follows(input int chain, input int length, input logic inverted);
    for (int shift = length; shift < SHIFTS; shift++)
      if (observed[chain][shift] !== (stream(chain, shift - length) ^ inverted))
        return 1'b0;
    return 1'b1;
  endfunction

  // the length and polarity that explain what scan_out gave, if any
  task automatic explain(input int chain);
    for (int length = 1; length <= MAX_LENGTH + CHAINS; length++)
      for (int inverted = 0; inverted < 2; inverted++)
        if (follows(chain, length, inverted)) begin
          if (inverted)
            $display("  scan_out[%0d] gives scan_in[%0d] inverted after %0d shifts", chain, chain, length);
          else
            $display("  scan_out[%0d] gives scan_in[%0d] after %0d shifts", chain, chain, length);
          return;
        end
    $display("  scan_out[%0d] matches no chain of up to %0d flops", chain, MAX_LENGTH + CHAINS);
  endtask

  initial begin
    int failed;
    int length;
    int errors;
    int shown;

    // shift mode, with scan_clk low while scan_en and test_mode rise
    #(SCAN_PERIOD);
    scan_en = 1'b1;
    #(SCAN_PERIOD);
    test_mode = 1'b1;
    #(TEST_MODE_SETTLE);

    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream(chain, shift);
      #(SCAN_PERIOD / 2.0 - STROBE_LEAD);
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain][shift] = scan_out[chain];
      #(STROBE_LEAD);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
    end

    // each chain from its own length on, with no inversion overall
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = chain_length(chain);
      errors = length > 0 && length <= MAX_LENGTH ? mismatches(chain, length, 1'b0) : SHIFTS;
      $display("chain %0d %s %0d %s", chain, chain_clock(chain), length, errors == 0 ? "pass" : "FAIL");
      if (errors != 0) begin
        failed++;
        shown = 0;
        for (int shift = length; shift < SHIFTS && shown < MAX_MESSAGES; shift++)
          if (observed[chain][shift] !== stream(chain, shift - length)) begin
            $display("  shift %0d: scan_out[%0d] %b, expected %b", shift, chain, observed[chain][shift],
                     stream(chain, shift - length));
            shown++;
          end
        $display("  %0d of %0d shifts wrong", errors, SHIFTS - length);
        explain(chain);
      end
    end

    if (failed == 0) begin
      $display("FLUSH PASS");
      $finish(0);
    end
    $display("FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
    $fatal(1);
  end

endmodule
