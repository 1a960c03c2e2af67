`timescale 1ps / 1fs

module occ_tb;

  localparam int CONTROLLERS = 3;
  localparam real SCAN_PERIOD = 10000.0;
  localparam real MIN_SHARE = 0.45;
  localparam int SHIFT_PULSES = 8;
  localparam int CAPTURES = 18;
  localparam real CAPTURE_WINDOW = 60000.0;
  localparam real FUNCTIONAL_WINDOW = 200000.0;
  localparam int PHASE_BINS = 8;
  localparam int EARLIEST_PULSE = 3;
  localparam int MAX_MESSAGES = 10;

  // clk_core, clk_rx and hclk controllers
  function automatic real period(input int i);
    case (i)
      0: period = 888.9;
      1: period = 1280.0;
      default: period = 4000.0;
    endcase
  endfunction

  function automatic real offset(input int i);
    case (i)
      0: offset = 137.0;
      1: offset = 411.0;
      default: offset = 1733.0;
    endcase
  endfunction

  function automatic string name(input int i);
    case (i)
      0: name = "clk_core";
      1: name = "clk_rx";
      default: name = "hclk";
    endcase
  endfunction

  // count loaded through the chain before each capture
  function automatic int count_for(input int capture);
    case (capture)
      5: count_for = 3;
      11: count_for = 1;
      default: count_for = 2;
    endcase
  endfunction

  // scan_en falls at a different functional phase in every capture
  function automatic real fall_delay(input int capture);
    fall_delay = 2500.0 + 287.3 * capture;
  endfunction

  // scan_en rise to the first shift pulse
  function automatic real shift_gap(input int capture);
    case (capture % 4)
      0: shift_gap = 5000.0;
      1: shift_gap = 7300.0;
      2: shift_gap = 12100.0;
      default: shift_gap = 30000.0;
    endcase
  endfunction

  typedef enum int { NONE, FUNC, SCAN } source_e;

  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CONTROLLERS-1:0] func_clk = '0;
  wire [CONTROLLERS-1:0] clk_out;

  real func_rise_time [CONTROLLERS];
  real func_fall_time [CONTROLLERS];
  real scan_rise_time = -1.0;
  real scan_fall_time = -1.0;
  real test_mode_fall_time = 0.0;

  real leaf_rise [CONTROLLERS];
  real leaf_fall [CONTROLLERS];

  int func_rises_since_fall [CONTROLLERS];
  int capture_pulses [CONTROLLERS];
  int capture_first_edge [CONTROLLERS];
  real capture_rise [CONTROLLERS][4];
  real capture_fall [CONTROLLERS][4];

  int errors [CONTROLLERS];
  int follow_checks [CONTROLLERS];
  int follow_start [CONTROLLERS];
  int follow_test [CONTROLLERS];
  int shift_checks [CONTROLLERS];
  int first_shift_checks [CONTROLLERS];
  int captures_judged [CONTROLLERS];
  int phase_bins_hit [CONTROLLERS];

  int chain_count = 0;
  event count_shifted;

  function automatic bit near(input real a, input real b);
    near = (a - b < 0.01) && (b - a < 0.01);
  endfunction

  function automatic real source_period(input int i, input source_e source);
    case (source)
      FUNC: source_period = period(i);
      SCAN: source_period = SCAN_PERIOD;
      default: source_period = 0.0;
    endcase
  endfunction

  function automatic string source_name(input source_e source);
    case (source)
      FUNC: source_name = "func_clk";
      SCAN: source_name = "scan_clk";
      default: source_name = "no clock";
    endcase
  endfunction

  task automatic fail(input int i, input string message);
    errors[i]++;
    if (errors[i] <= MAX_MESSAGES)
      $display("%0.1f ps %s: %s", $realtime, name(i), message);
  endtask

  // free-running functional clocks
  for (genvar i = 0; i < CONTROLLERS; i++) begin : clocks
    initial begin
      func_rise_time[i] = -1.0;
      func_fall_time[i] = -1.0;
      func_rises_since_fall[i] = 0;
      #(offset(i));
      forever begin
        func_rise_time[i] = $realtime;
        func_rises_since_fall[i]++;
        func_clk[i] = 1'b1;
        #(period(i) / 2.0);
        func_fall_time[i] = $realtime;
        func_clk[i] = 1'b0;
        #(period(i) / 2.0);
      end
    end
  end

  for (genvar i = 0; i < CONTROLLERS; i++) begin : controllers
    occ u_occ (
      .func_clk  (func_clk[i]),
      .scan_clk  (scan_clk),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .clk_out   (clk_out[i])
    );
  end

  // the count register is stitched into a chain by the flow, so the bench
  // writes the shifted-in value directly at the last shift pulse
  for (genvar i = 0; i < CONTROLLERS; i++) begin : chain
    always @(count_shifted)
      controllers[i].u_occ.pulse_count = chain_count[1:0];
  end

  always @(negedge test_mode) test_mode_fall_time = $realtime;

  // leaf checks
  for (genvar i = 0; i < CONTROLLERS; i++) begin : checks
    source_e high_source = NONE;
    source_e low_source = NONE;

    initial begin
      leaf_rise[i] = -1.0;
      leaf_fall[i] = -1.0;
    end

    always @(clk_out[i]) begin
      if ($realtime > 0.0 && clk_out[i] !== 1'b0 && clk_out[i] !== 1'b1)
        fail(i, "leaf unknown");
    end

    // every rising edge comes from the clock of the current mode, so none
    // appears in shift unless scan_clk rises
    always @(posedge clk_out[i]) begin
      if ($realtime > 0.0) begin
        source_e expected;
        source_e source;
        real low_time;
        real low_limit;

        if (!test_mode)
          expected = FUNC;
        else if (scan_en)
          expected = SCAN;
        else
          expected = FUNC;

        if (expected == FUNC && near($realtime, func_rise_time[i]))
          source = FUNC;
        else if (expected == SCAN && near($realtime, scan_rise_time))
          source = SCAN;
        else if (near($realtime, func_rise_time[i]))
          source = FUNC;
        else if (near($realtime, scan_rise_time))
          source = SCAN;
        else
          source = NONE;

        if (source != expected) begin
          if (expected == SCAN && source == NONE)
            fail(i, "rising edge in shift while scan_clk is idle");
          else
            fail(i, $sformatf("rising edge from %s, expected %s (test_mode %b, scan_en %b)",
                              source_name(source), source_name(expected), test_mode, scan_en));
        end

        low_time = $realtime - leaf_fall[i];
        low_limit = MIN_SHARE * (source_period(i, source) > source_period(i, low_source) ?
                                 source_period(i, source) : source_period(i, low_source));
        if (leaf_fall[i] >= 0.0 && low_time < low_limit)
          fail(i, $sformatf("runt: low for %0.1f ps, limit %0.1f ps", low_time, low_limit));

        if (test_mode && !scan_en && source == FUNC) begin
          if (capture_pulses[i] == 0)
            capture_first_edge[i] = func_rises_since_fall[i];
          if (capture_pulses[i] < 4)
            capture_rise[i][capture_pulses[i]] = $realtime;
          capture_pulses[i]++;
        end

        high_source = source;
        leaf_rise[i] = $realtime;
      end
    end

    // a high phase ends on the clock that started it
    always @(negedge clk_out[i]) begin
      if ($realtime > 0.0) begin
        source_e source;
        real high_time;
        real high_limit;

        if (high_source == FUNC && near($realtime, func_fall_time[i]))
          source = FUNC;
        else if (high_source == SCAN && near($realtime, scan_fall_time))
          source = SCAN;
        else if (near($realtime, func_fall_time[i]))
          source = FUNC;
        else if (near($realtime, scan_fall_time))
          source = SCAN;
        else
          source = NONE;

        if (source != high_source)
          fail(i, $sformatf("falling edge from %s ends a high phase from %s",
                            source_name(source), source_name(high_source)));

        high_time = $realtime - leaf_rise[i];
        high_limit = MIN_SHARE * source_period(i, high_source);
        if (leaf_rise[i] >= 0.0 && high_time < high_limit)
          fail(i, $sformatf("runt: high for %0.1f ps, limit %0.1f ps", high_time, high_limit));

        if (test_mode && !scan_en && high_source == FUNC && capture_pulses[i] >= 1 && capture_pulses[i] <= 4)
          capture_fall[i][capture_pulses[i] - 1] = $realtime;

        low_source = source;
        leaf_fall[i] = $realtime;
      end
    end

    // functional mode: every func_clk edge reaches the leaf at once, from one
    // period after test_mode falls
    always @(func_clk[i]) begin
      real edge_time;
      bit settled;

      edge_time = $realtime;
      settled = !test_mode && edge_time - test_mode_fall_time >= period(i);
      #(period(i) / 4.0);
      if (settled && !test_mode) begin
        follow_checks[i]++;
        if (clk_out[i] !== func_clk[i] ||
            !near(func_clk[i] ? leaf_rise[i] : leaf_fall[i], edge_time))
          fail(i, "leaf does not follow func_clk in functional mode");
      end
    end
  end

  // shift pulses, each checked at every leaf
  task automatic shift(input int pulses, input int count);
    for (int n = 0; n < pulses; n++) begin
      scan_rise_time = $realtime;
      scan_clk = 1'b1;
      if (n == pulses - 1) begin
        chain_count = count;
        -> count_shifted;
      end
      #(SCAN_PERIOD / 2.0);

      for (int i = 0; i < CONTROLLERS; i++) begin
        shift_checks[i]++;
        if (n == 0)
          first_shift_checks[i]++;
        if (clk_out[i] !== 1'b1 || !near(leaf_rise[i], scan_rise_time)) begin
          if (n == 0)
            fail(i, "first shift pulse missing at the leaf");
          else
            fail(i, $sformatf("shift pulse %0d missing at the leaf", n));
        end
      end

      scan_fall_time = $realtime;
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 2.0);

      for (int i = 0; i < CONTROLLERS; i++) begin
        if (clk_out[i] !== 1'b0 || !near(leaf_fall[i], scan_fall_time))
          fail(i, $sformatf("shift pulse %0d did not end with scan_clk", n));
      end
    end
  endtask

  // capture: scan_en falls and rises with scan_clk low
  task automatic capture(input int number);
    real fall_time;
    real phase;

    for (int i = 0; i < CONTROLLERS; i++) begin
      func_rises_since_fall[i] = 0;
      capture_pulses[i] = 0;
      capture_first_edge[i] = 0;
    end
    fall_time = $realtime;
    scan_en = 1'b0;
    #(CAPTURE_WINDOW);

    for (int i = 0; i < CONTROLLERS; i++) begin
      captures_judged[i]++;

      phase = (fall_time - offset(i)) / period(i);
      phase = phase - $floor(phase);
      phase_bins_hit[i] |= 1 << $rtoi(phase * PHASE_BINS);

      if (capture_pulses[i] != chain_count)
        fail(i, $sformatf("capture %0d passed %0d pulses with a count of %0d", number, capture_pulses[i], chain_count));
      if (clk_out[i] !== 1'b0)
        fail(i, $sformatf("capture %0d still high when scan_en rises", number));
      if (capture_pulses[i] > 0 && capture_first_edge[i] < EARLIEST_PULSE)
        fail(i, $sformatf("capture %0d pulsed on functional edge %0d after scan_en fell, ahead of the synchroniser",
                          number, capture_first_edge[i]));

      for (int n = 0; n < capture_pulses[i] && n < 4; n++) begin
        if (!near(capture_fall[i][n] - capture_rise[i][n], period(i) / 2.0))
          fail(i, $sformatf("capture %0d pulse %0d high for %0.1f ps, not one functional high phase", number, n,
                            capture_fall[i][n] - capture_rise[i][n]));
        if (n > 0 && !near(capture_rise[i][n] - capture_rise[i][n - 1], period(i)))
          fail(i, $sformatf("capture %0d pulses %0d and %0d are %0.1f ps apart, not one period", number, n - 1, n,
                            capture_rise[i][n] - capture_rise[i][n - 1]));
      end
    end

    scan_en = 1'b1;
  endtask

  // a hung simulation is a failure
  initial begin
    #20000000;
    $display("OCC FAIL: time-out");
    $fatal(1);
  end

  initial begin
    int total;
    int covered;

    #(FUNCTIONAL_WINDOW);
    for (int i = 0; i < CONTROLLERS; i++)
      follow_start[i] = follow_checks[i];

    // functional to shift: scan_en first, then test_mode, at unrelated phases
    #317.3;
    scan_en = 1'b1;
    #10419.7;
    test_mode = 1'b1;
    for (int i = 0; i < CONTROLLERS; i++)
      follow_test[i] = follow_checks[i];
    #20000.0;

    for (int number = 0; number < CAPTURES; number++) begin
      shift(SHIFT_PULSES, count_for(number));
      #(fall_delay(number));
      capture(number);
      #(shift_gap(number));
    end

    shift(SHIFT_PULSES, 2);
    #20000.0;

    // shift to functional: test_mode first, then scan_en
    #513.3;
    test_mode = 1'b0;
    #7000.0;
    scan_en = 1'b0;
    #(FUNCTIONAL_WINDOW);

    total = 0;
    for (int i = 0; i < CONTROLLERS; i++) begin
      if (follow_start[i] == 0 || follow_checks[i] == follow_test[i])
        fail(i, "functional mode not checked in both windows");
      if (first_shift_checks[i] != CAPTURES + 1 || captures_judged[i] != CAPTURES)
        fail(i, "shift or capture windows not all checked");

      covered = 0;
      for (int bin = 0; bin < PHASE_BINS; bin++)
        covered += (phase_bins_hit[i] >> bin) & 1;
      if (covered != PHASE_BINS)
        fail(i, $sformatf("scan_en fell in only %0d of %0d phase bins", covered, PHASE_BINS));

      $display("%-8s %7.1f ps: %0d captures, scan_en fell in %0d of %0d phase bins, %0d shift pulses, %0d functional edges followed, %0d errors",
               name(i), period(i), captures_judged[i], covered, PHASE_BINS, shift_checks[i], follow_checks[i], errors[i]);
      total += errors[i];
    end

    if (total != 0) begin
      $display("OCC FAIL");
      $fatal(1);
    end
    $display("OCC PASS");
    $finish(0);
  end

endmodule
