`timescale 1ps / 1fs

module occ_gate_tb;

  localparam int CONTROLLERS = 3;
  localparam int PROBES = 2 * CONTROLLERS;
  localparam real SCAN_PERIOD = 10000.0;
  localparam real MIN_SHARE = 0.45;
  localparam int COUNT = 2;
  localparam int LOAD_PULSES = 4;
  localparam int SHIFT_PULSES = 8;
  localparam int CAPTURES = 18;
  localparam real CAPTURE_WINDOW = 60000.0;
  localparam real FUNCTIONAL_WINDOW = 200000.0;
  localparam int PHASE_BINS = 8;
  localparam int EARLIEST_PULSE = 3;
  localparam int HISTORY = 8;
  localparam real TOLERANCE = 0.1;
  localparam real MIN_LATENCY = 1.0;
  localparam real MAX_LATENCY = 3000.0;
  localparam int MAX_MESSAGES = 10;

  `include "occ_gate_leaves.svh"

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

  function automatic string probe_name(input int p);
    if (p < CONTROLLERS)
      probe_name = {name(p), " output"};
    else
      probe_name = {name(p % CONTROLLERS), " leaf"};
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
  // Held at 0 through a shift, a chain's end leaves 0 in each count register's bit 0 and 1
  // in its bit 1 (every scan flop feeds the next SI from QN), a count of 2.
  logic [CHAIN_INPUTS-1:0] chain_in = '0;
  wire [CONTROLLERS-1:0] clk_out;
  wire [CONTROLLERS-1:0] leaf_clk;
  wire [PROBES-1:0] probe = {leaf_clk, clk_out};

  occ_gate u_gate (
    .clk_core  (func_clk[0]),
    .clk_rx    (func_clk[1]),
    .hclk      (func_clk[2]),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .chain_in  (chain_in),
    .clk_out   (clk_out),
    .leaf_clk  (leaf_clk)
  );

  string corner;
  string sdf_file;

  initial begin
    int file;

    if (!$value$plusargs("sdf=%s", sdf_file) || !$value$plusargs("corner=%s", corner)) begin
      $display("OCC GATE FAIL: no +sdf= or +corner= given");
      $fatal(1);
    end
    file = $fopen(sdf_file, "r");
    if (file == 0) begin
      $display("OCC GATE FAIL: cannot read %s", sdf_file);
      $fatal(1);
    end
    $fclose(file);
    $sdf_annotate(sdf_file, u_gate);
  end

  // source edges, the latest HISTORY of each kind, with the mode they were sent in
  real func_edge_time [CONTROLLERS][2][HISTORY];
  bit func_edge_capture [CONTROLLERS][2][HISTORY];
  bit func_edge_expected [CONTROLLERS][2][HISTORY];
  bit func_edge_waived [CONTROLLERS][2][HISTORY];
  bit func_edge_followed [CONTROLLERS][2][HISTORY];
  int func_edge_window [CONTROLLERS][2][HISTORY];
  int func_edge_rank [CONTROLLERS][2][HISTORY];
  int func_edges [CONTROLLERS][2];
  real scan_edge_time [2][HISTORY];
  bit scan_edge_expected [2][HISTORY];
  int scan_edges [2];

  real first_func_edge [CONTROLLERS][2];
  int func_rises_since_fall [CONTROLLERS];
  real test_mode_change_time = -1.0e9;
  real test_mode_fall_time = 0.0;
  real shift_start_time = -1.0;
  bit follow_open = 1'b1;

  // path latency of each probe, learnt from the first edge of each source
  real latency [PROBES][3][2];
  bit learnt [PROBES][3][2];

  int errors [PROBES];
  int issued [CONTROLLERS][2];
  int followed [PROBES][2];
  int shift_checks [PROBES];
  int captures_judged [PROBES];
  int count_histogram [PROBES][5];
  int phase_bins_hit [CONTROLLERS];

  real last_rise [PROBES];
  real last_fall [PROBES];
  int capture_pulses [PROBES];
  int capture_first_edge [PROBES];
  real capture_rise [PROBES][4];
  real capture_fall [PROBES][4];

  // narrowest phases by kind, in ps
  real func_high [PROBES];
  real func_low [PROBES];
  real capture_high [PROBES];
  real capture_low [PROBES];
  real scan_high [PROBES];
  real switch_low [PROBES];

  task automatic fail(input int p, input string message);
    errors[p]++;
    if (errors[p] <= MAX_MESSAGES)
      $display("%0.1f ps %s: %s", $realtime, probe_name(p), message);
  endtask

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

  function automatic string edge_name(input int direction);
    if (direction)
      edge_name = "rising";
    else
      edge_name = "falling";
  endfunction

  function automatic real narrower(input real width, input real narrowest);
    narrower = narrowest < 0.0 || width < narrowest ? width : narrowest;
  endfunction

  initial begin
    for (int p = 0; p < PROBES; p++) begin
      last_rise[p] = -1.0;
      last_fall[p] = -1.0;
      func_high[p] = -1.0;
      func_low[p] = -1.0;
      capture_high[p] = -1.0;
      capture_low[p] = -1.0;
      scan_high[p] = -1.0;
      switch_low[p] = -1.0;
    end
  end

  // free-running functional clocks, each edge recorded with the mode it is sent in
  for (genvar i = 0; i < CONTROLLERS; i++) begin : clocks
    task automatic record(input int direction);
      int slot;
      bit followed_mode;

      slot = func_edges[i][direction] % HISTORY;
      if (func_edges[i][direction] == 0)
        first_func_edge[i][direction] = $realtime;
      followed_mode = follow_open && !test_mode && $realtime - test_mode_fall_time >= period(i);
      func_edge_time[i][direction][slot] = $realtime;
      func_edge_capture[i][direction][slot] = test_mode && !scan_en;
      func_edge_expected[i][direction][slot] = !test_mode || !scan_en;
      func_edge_waived[i][direction][slot] = $realtime - test_mode_change_time < period(i);
      func_edge_followed[i][direction][slot] = followed_mode && func_edges[i][direction] > 0;
      func_edge_rank[i][direction][slot] = func_rises_since_fall[i];
      func_edge_window[i][direction][slot] = shift_start_time < 0.0 ? 0 : 1;
      if (followed_mode && func_edges[i][direction] > 0)
        issued[i][shift_start_time < 0.0 ? 0 : 1]++;
      func_edges[i][direction]++;
    endtask

    initial begin
      func_rises_since_fall[i] = 0;
      #(offset(i));
      forever begin
        func_rises_since_fall[i]++;
        func_clk[i] = 1'b1;
        record(1);
        #(period(i) / 2.0);
        func_clk[i] = 1'b0;
        record(0);
        #(period(i) / 2.0);
      end
    end
  end

  task automatic record_scan(input int direction);
    int slot;

    slot = scan_edges[direction] % HISTORY;
    scan_edge_time[direction][slot] = $realtime;
    scan_edge_expected[direction][slot] = test_mode && scan_en;
    scan_edges[direction]++;
  endtask

  always @(test_mode) begin
    test_mode_change_time = $realtime;
    if (!test_mode)
      test_mode_fall_time = $realtime;
  end

  // checks at each controller output and at its leaf
  for (genvar p = 0; p < PROBES; p++) begin : checks
    localparam int i = p % CONTROLLERS;

    source_e high_source = NONE;
    source_e low_source = NONE;
    bit high_capture = 1'b0;
    bit low_capture = 1'b0;

    function automatic int match(input source_e source, input int direction, input real now);
      int edges;
      real gap;

      match = -1;
      edges = source == FUNC ? func_edges[i][direction] : scan_edges[direction];
      if (learnt[p][source][direction]) begin
        for (int n = 0; n < HISTORY && n < edges; n++) begin
          int candidate;

          candidate = (edges - 1 - n) % HISTORY;
          gap = now - latency[p][source][direction] -
                (source == FUNC ? func_edge_time[i][direction][candidate] : scan_edge_time[direction][candidate]);
          if (gap < TOLERANCE && gap > -TOLERANCE)
            match = candidate;
        end
      end
    endfunction

    // The first edge at the probe from each clock sets that path's latency. Every later
    // edge must come exactly one latency after an edge of the clock it is credited to. When
    // edges of both clocks fit, a fall goes to the clock of its high phase and a rise to
    // the clock of the mode that it was sent in.
    task automatic attribute(input int direction, output source_e source, output int slot);
      real now;
      int func_slot;
      int scan_slot;

      now = $realtime;
      if (!learnt[p][FUNC][direction] && func_edges[i][direction] > 0 && shift_start_time < 0.0) begin
        latency[p][FUNC][direction] = now - first_func_edge[i][direction];
        learnt[p][FUNC][direction] = 1'b1;
      end
      func_slot = match(FUNC, direction, now);
      if (func_slot < 0 && !learnt[p][SCAN][direction] && shift_start_time >= 0.0 && test_mode && scan_en) begin
        latency[p][SCAN][direction] = now - scan_edge_time[direction][(scan_edges[direction] - 1) % HISTORY];
        learnt[p][SCAN][direction] = 1'b1;
      end
      scan_slot = match(SCAN, direction, now);

      if (func_slot >= 0 && scan_slot >= 0) begin
        if (direction == 0)
          source = high_source == SCAN ? SCAN : FUNC;
        else
          source = scan_edge_expected[1][scan_slot] ? SCAN : FUNC;
      end else if (func_slot >= 0)
        source = FUNC;
      else if (scan_slot >= 0)
        source = SCAN;
      else
        source = NONE;
      slot = source == FUNC ? func_slot : scan_slot;
    endtask

    // a source edge sent in the other mode must not reach the probe
    task automatic judge_mode(input int direction, input source_e source, input int slot);
      if (source == FUNC && !func_edge_expected[i][direction][slot] && !func_edge_waived[i][direction][slot])
        fail(p, $sformatf("%s edge from func_clk sent in shift", edge_name(direction)));
      if (source == SCAN && !scan_edge_expected[direction][slot])
        fail(p, $sformatf("%s edge from scan_clk sent outside shift (test_mode %b, scan_en %b)",
                          edge_name(direction), test_mode, scan_en));
      if (source == FUNC && func_edge_followed[i][direction][slot])
        followed[p][func_edge_window[i][direction][slot]]++;
    endtask

    // only changes between 0 and 1 count as edges, the first ones leave the unknown start
    logic previous = 1'bx;

    always @(probe[p]) begin
      if (previous === 1'b0 && probe[p] === 1'b1)
        rise();
      else if (previous === 1'b1 && probe[p] === 1'b0)
        fall();
      else if (learnt[p][FUNC][1])
        fail(p, $sformatf("probe goes from %b to %b", previous, probe[p]));
      previous = probe[p];
    end

    task automatic rise();
      source_e source;
      int slot;
      real low_time;
      real low_limit;
      bit capture;

      attribute(1, source, slot);
      if (source == NONE)
        fail(p, "rising edge from no clock");
      else
        judge_mode(1, source, slot);

      capture = source == FUNC && func_edge_capture[i][1][slot];
      low_time = $realtime - last_fall[p];
      low_limit = MIN_SHARE * (source_period(i, source) > source_period(i, low_source) ?
                               source_period(i, source) : source_period(i, low_source));
      if (last_fall[p] >= 0.0) begin
        if (low_time < low_limit)
          fail(p, $sformatf("runt: low for %0.1f ps, limit %0.1f ps", low_time, low_limit));
        if (source != low_source || capture != low_capture)
          switch_low[p] = narrower(low_time, switch_low[p]);
        else if (source == FUNC && capture)
          capture_low[p] = narrower(low_time, capture_low[p]);
        else if (source == FUNC)
          func_low[p] = narrower(low_time, func_low[p]);
      end

      if (capture) begin
        if (capture_pulses[p] == 0)
          capture_first_edge[p] = func_edge_rank[i][1][slot];
        if (capture_pulses[p] < 4)
          capture_rise[p][capture_pulses[p]] = $realtime;
        capture_pulses[p]++;
      end

      high_source = source;
      high_capture = capture;
      last_rise[p] = $realtime;
    endtask

    // a high phase ends on the clock that started it
    task automatic fall();
      source_e source;
      int slot;
      real high_time;
      real high_limit;

      attribute(0, source, slot);
      if (source != high_source)
        fail(p, $sformatf("falling edge from %s ends a high phase from %s",
                          source_name(source), source_name(high_source)));
      else if (source != NONE)
        judge_mode(0, source, slot);

      high_time = $realtime - last_rise[p];
      high_limit = MIN_SHARE * source_period(i, high_source);
      if (last_rise[p] >= 0.0) begin
        if (high_time < high_limit)
          fail(p, $sformatf("runt: high for %0.1f ps, limit %0.1f ps", high_time, high_limit));
        if (high_source == FUNC && high_capture)
          capture_high[p] = narrower(high_time, capture_high[p]);
        else if (high_source == FUNC)
          func_high[p] = narrower(high_time, func_high[p]);
        else if (high_source == SCAN)
          scan_high[p] = narrower(high_time, scan_high[p]);
      end

      if (high_capture && capture_pulses[p] >= 1 && capture_pulses[p] <= 4)
        capture_fall[p][capture_pulses[p] - 1] = $realtime;

      low_source = source;
      low_capture = high_capture;
      last_fall[p] = $realtime;
    endtask
  end

  // shift pulses, each checked at every probe
  task automatic shift(input int pulses);
    real rise_time;
    real fall_time;

    if (shift_start_time < 0.0)
      shift_start_time = $realtime;
    for (int n = 0; n < pulses; n++) begin
      rise_time = $realtime;
      scan_clk = 1'b1;
      record_scan(1);
      #(SCAN_PERIOD / 2.0);

      for (int p = 0; p < PROBES; p++) begin
        shift_checks[p]++;
        if (!learnt[p][SCAN][1] || probe[p] !== 1'b1 || last_rise[p] - rise_time - latency[p][SCAN][1] > TOLERANCE ||
            last_rise[p] - rise_time - latency[p][SCAN][1] < -TOLERANCE)
          fail(p, $sformatf("shift pulse %0d missing", n));
      end

      fall_time = $realtime;
      scan_clk = 1'b0;
      record_scan(0);
      #(SCAN_PERIOD / 2.0);

      for (int p = 0; p < PROBES; p++) begin
        if (!learnt[p][SCAN][0] || probe[p] !== 1'b0 || last_fall[p] - fall_time - latency[p][SCAN][0] > TOLERANCE ||
            last_fall[p] - fall_time - latency[p][SCAN][0] < -TOLERANCE)
          fail(p, $sformatf("shift pulse %0d did not end with scan_clk", n));
      end
    end
  endtask

  // The count registers take 2 at a scan_clk pulse outside test mode with scan_en low,
  // and the functional clocks must pass unchanged meanwhile. Each shift loads them again
  // from chain_in.
  task automatic load_count();
    for (int n = 0; n < LOAD_PULSES; n++) begin
      scan_clk = 1'b1;
      record_scan(1);
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
      record_scan(0);
      #(SCAN_PERIOD / 2.0);
    end
  endtask

  // capture: scan_en falls and rises with scan_clk low
  task automatic capture(input int number);
    real fall_time;
    real phase;
    real high_expected;

    for (int p = 0; p < PROBES; p++) begin
      capture_pulses[p] = 0;
      capture_first_edge[p] = 0;
    end
    for (int i = 0; i < CONTROLLERS; i++)
      func_rises_since_fall[i] = 0;
    fall_time = $realtime;
    scan_en = 1'b0;
    #(CAPTURE_WINDOW);

    for (int i = 0; i < CONTROLLERS; i++) begin
      phase = (fall_time - offset(i)) / period(i);
      phase = phase - $floor(phase);
      phase_bins_hit[i] |= 1 << $rtoi(phase * PHASE_BINS);
    end

    for (int p = 0; p < PROBES; p++) begin
      int i;

      i = p % CONTROLLERS;
      captures_judged[p]++;
      count_histogram[p][capture_pulses[p] < 4 ? capture_pulses[p] : 4]++;
      if (capture_pulses[p] != COUNT)
        fail(p, $sformatf("capture %0d passed %0d pulses, not %0d", number, capture_pulses[p], COUNT));
      if (probe[p] !== 1'b0)
        fail(p, $sformatf("capture %0d still high when scan_en rises", number));
      if (capture_pulses[p] > 0 && capture_first_edge[p] < EARLIEST_PULSE)
        fail(p, $sformatf("capture %0d pulsed on functional edge %0d after scan_en fell, ahead of the synchroniser",
                          number, capture_first_edge[p]));

      // each pulse is one functional high phase as the path delivers it
      high_expected = period(i) / 2.0 + latency[p][FUNC][0] - latency[p][FUNC][1];
      for (int n = 0; n < capture_pulses[p] && n < 4; n++) begin
        real high_time;

        high_time = capture_fall[p][n] - capture_rise[p][n];
        if (high_time - high_expected > TOLERANCE || high_time - high_expected < -TOLERANCE)
          fail(p, $sformatf("capture %0d pulse %0d high for %0.1f ps, not one functional high phase of %0.1f ps",
                            number, n, high_time, high_expected));
        if (n > 0 && (capture_rise[p][n] - capture_rise[p][n - 1] - period(i) > TOLERANCE ||
                      capture_rise[p][n] - capture_rise[p][n - 1] - period(i) < -TOLERANCE))
          fail(p, $sformatf("capture %0d pulses %0d and %0d are %0.1f ps apart, not one period", number, n - 1, n,
                            capture_rise[p][n] - capture_rise[p][n - 1]));
      end
    end

    scan_en = 1'b1;
  endtask

  // a hung simulation is a failure
  initial begin
    #20000000;
    $display("OCC GATE FAIL: time-out");
    $fatal(1);
  end

  initial begin
    int total;
    int covered;

    #(FUNCTIONAL_WINDOW / 2.0);
    load_count();
    #(FUNCTIONAL_WINDOW / 2.0);

    // functional to shift: scan_en first, then test_mode, at unrelated phases
    #317.3;
    scan_en = 1'b1;
    #10419.7;
    test_mode = 1'b1;
    #20000.0;

    for (int number = 0; number < CAPTURES; number++) begin
      shift(SHIFT_PULSES);
      #(fall_delay(number));
      capture(number);
      #(shift_gap(number));
    end

    shift(SHIFT_PULSES);
    #20000.0;

    // shift to functional: test_mode first, then scan_en
    #513.3;
    test_mode = 1'b0;
    #7000.0;
    scan_en = 1'b0;
    #(FUNCTIONAL_WINDOW);
    follow_open = 1'b0;
    #(MAX_LATENCY);

    $display("corner %s, %s", corner, sdf_file);
    total = 0;
    for (int p = 0; p < PROBES; p++) begin
      int i;
      string counts;

      i = p % CONTROLLERS;
      for (int source = FUNC; source <= SCAN; source++)
        for (int direction = 0; direction < 2; direction++)
          if (!learnt[p][source][direction] || latency[p][source][direction] < MIN_LATENCY ||
              latency[p][source][direction] > MAX_LATENCY)
            fail(p, $sformatf("%s %s latency %0.1f ps: the path delays are not applied", source_name(source_e'(source)),
                              direction ? "rise" : "fall", latency[p][source][direction]));
      for (int window = 0; window < 2; window++)
        if (followed[p][window] != issued[i][window] || issued[i][window] == 0)
          fail(p, $sformatf("%0d of %0d functional edges reached the probe in functional window %0d",
                            followed[p][window], issued[i][window], window + 1));
      if (shift_checks[p] != (CAPTURES + 1) * SHIFT_PULSES || captures_judged[p] != CAPTURES)
        fail(p, "shift or capture windows not all checked");

      covered = 0;
      for (int bin = 0; bin < PHASE_BINS; bin++)
        covered += (phase_bins_hit[i] >> bin) & 1;
      if (covered != PHASE_BINS)
        fail(p, $sformatf("scan_en fell in only %0d of %0d phase bins", covered, PHASE_BINS));

      counts = "";
      for (int count = 0; count <= 4; count++) begin
        string part;

        if (count_histogram[p][count] == 0)
          continue;
        part = $sformatf("%0d with %0d", count_histogram[p][count], count);
        if (count == 4)
          part = {part, " or more"};
        if (counts != "")
          counts = {counts, ", "};
        counts = {counts, part};
      end

      if (p < CONTROLLERS)
        $display("%s, %0d errors", probe_name(p), errors[p]);
      else
        $display("%s, %0d errors, %s after %0d buffers", probe_name(p), errors[p], leaf_name(i), leaf_buffers(i));
      $display("  captures        %0d, %s pulses", captures_judged[p], counts);
      $display("  capture pulses  high %0.1f ps (%0.1f%%), low between %0.1f ps (%0.1f%%), period %0.1f ps",
               capture_high[p], 100.0 * capture_high[p] / period(i), capture_low[p], 100.0 * capture_low[p] / period(i),
               period(i));
      $display("  functional      high %0.1f ps (%0.1f%%), low %0.1f ps (%0.1f%%), %0d edges followed",
               func_high[p], 100.0 * func_high[p] / period(i), func_low[p], 100.0 * func_low[p] / period(i),
               followed[p][0] + followed[p][1]);
      $display("  switches        narrowest low %0.1f ps, shift high %0.1f ps, %0d shift pulses",
               switch_low[p], scan_high[p], shift_checks[p]);
      $display("  latency         func_clk rise %0.1f ps, fall %0.1f ps, scan_clk rise %0.1f ps, fall %0.1f ps",
               latency[p][FUNC][1], latency[p][FUNC][0], latency[p][SCAN][1], latency[p][SCAN][0]);
      total += errors[p];
    end

    if (total != 0) begin
      $display("OCC GATE FAIL");
      $fatal(1);
    end
    $display("OCC GATE PASS");
    $finish(0);
  end

endmodule
