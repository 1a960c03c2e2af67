`timescale 1ns/1ps

module flagtail_tsd_tb;

  localparam int MAX_LINES = 8192;
  localparam int MAX_BEATS = 4096;
  localparam int MAX_CANDIDATES = 8192;
  localparam int MAX_RECEIVED = 8192;

  localparam logic [3:0] OP_WORD = 4'd0;
  localparam logic [3:0] OP_IDLE = 4'd1;
  localparam logic [3:0] OP_MARK = 4'd2;

  localparam logic [31:0] SKIP = 32'hFFFF_FFFF;
  localparam logic [31:0] MAGIC = 32'h7E10_A5A5;
  localparam logic [31:0] BLOCK_ID = 32'h5453_4401;
  localparam real RX_PERIOD = 1.28;
  localparam real THROUGHPUT_MIN = 100.0;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] IRQ_STATUS = 12'h008;
  localparam logic [11:0] IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] SCRATCH = 12'h010;
  localparam logic [11:0] RX_CTRL = 12'h100;
  localparam logic [11:0] RX_WORDS = 12'h104;
  localparam logic [11:0] RX_DROPS = 12'h108;
  localparam logic [11:0] ALIGN_LOSS = 12'h10C;
  localparam logic [11:0] CORE_CTRL = 12'h200;
  localparam logic [11:0] PKTS_IN = 12'h204;
  localparam logic [11:0] RECORDS_OUT = 12'h208;
  localparam logic [11:0] FETCHES = 12'h20C;
  localparam logic [11:0] BEATS_OUT = 12'h210;

  // clocks
  real core_period = 0.8889;
  real core_high = 0.444;
  real core_low = 0.445;
  logic clk_core = 1'b0;
  logic clk_rx = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  bit rx_clock_on = 1'b1;

  always begin
    #(core_low) clk_core = 1'b1;
    #(core_high) clk_core = 1'b0;
  end

  always begin
    #(RX_PERIOD / 2.0);
    clk_rx = rx_clock_on ? ~clk_rx : 1'b0;
  end

  always #2.0 hclk = ~hclk;

  // design
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic [127:0] rx_data = '0;
  logic rx_valid = 1'b0;
  logic rx_sync = 1'b0;
  logic [255:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready = 1'b0;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  assign hready = hreadyout;

  flagtail_tsd dut (
    .clk_rx        (clk_rx),
    .rx_rst_n      (rx_rst_n),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid),
    .rx_sync       (rx_sync),
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .irq           (irq),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // case files
  string test_name = "workload";
  string case_name;
  int seed = 1;
  logic [143:0] ingress [MAX_LINES];
  logic [319:0] expected [MAX_BEATS];
  logic [79:0] candidates [MAX_CANDIDATES];
  logic [31:0] meta [16];
  realtime line_time [MAX_LINES];
  int line_pointer = 0;

  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL %s: %s at %0t", test_name, message, $realtime);
  endtask

  task automatic finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  endtask

  // egress monitor
  logic [255:0] received_data [MAX_RECEIVED];
  bit received_last [MAX_RECEIVED];
  realtime received_time [MAX_RECEIVED];
  int received = 0;
  bit monitor_on = 1'b0;
  bit hold_check_on = 1'b0;
  bit expect_tvalid_low = 1'b0;
  bit stalled = 1'b0;
  logic [255:0] stalled_data;
  logic stalled_last;
  longint core_cycle = 0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (monitor_on) begin
      if (m_axis_tvalid && m_axis_tready) begin
        if (received < MAX_RECEIVED) begin
          received_data[received] = m_axis_tdata;
          received_last[received] = m_axis_tlast;
          received_time[received] = $realtime;
        end
        received++;
      end
      if (expect_tvalid_low && m_axis_tvalid)
        fail("m_axis_tvalid high during core reset or initialisation");
      if (hold_check_on && stalled && !(m_axis_tvalid && m_axis_tdata == stalled_data && m_axis_tlast == stalled_last))
        fail("egress beat changed while m_axis_tready was low");
      stalled = m_axis_tvalid && !m_axis_tready;
      stalled_data = m_axis_tdata;
      stalled_last = m_axis_tlast;
    end
  end

  // egress sink
  typedef enum {READY_ALWAYS, READY_HOLD, READY_RANDOM} ready_mode_t;
  ready_mode_t ready_mode = READY_HOLD;
  logic [15:0] lfsr = 16'hACE1;

  always @(posedge clk_core) begin
    lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    case (ready_mode)
      READY_ALWAYS: m_axis_tready <= 1'b1;
      READY_HOLD: m_axis_tready <= 1'b0;
      default: m_axis_tready <= lfsr[1] | lfsr[0];
    endcase
  end

  task automatic wait_quiet(input int cycles);
    int seen;
    int idle;
    seen = received;
    idle = 0;
    while (idle < cycles) begin
      @(posedge clk_core);
      if (received != seen) begin
        seen = received;
        idle = 0;
      end
      else
        idle++;
    end
  endtask

  // ingress player
  task automatic play(output int marker, input bit at_edge = 1'b0, input bit skip_wait = 1'b0);
    logic [143:0] entry;
    bit first;
    first = 1'b1;
    marker = -1;
    forever begin
      entry = ingress[line_pointer];
      if (!(first && at_edge))
        @(posedge clk_rx);
      first = 1'b0;
      line_time[line_pointer] = $realtime;
      line_pointer++;
      case (entry[143:140])
        OP_WORD: begin
          rx_data <= entry[127:0];
          rx_valid <= 1'b1;
          rx_sync <= entry[128];
        end
        OP_IDLE: begin
          rx_valid <= 1'b0;
          rx_sync <= 1'b0;
          repeat (int'(entry[31:0]) - 1) @(posedge clk_rx);
        end
        OP_MARK: begin
          rx_valid <= 1'b0;
          rx_sync <= 1'b0;
          marker = int'(entry[7:0]);
          if (entry[8] && !skip_wait) begin
            repeat (80) @(posedge clk_rx);
            if (ready_mode != READY_HOLD)
              wait_quiet(300);
          end
          return;
        end
        default: begin
          rx_valid <= 1'b0;
          rx_sync <= 1'b0;
          return;
        end
      endcase
    end
  endtask

  // AHB-Lite master
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata, output bit error,
                              output int cycles, input bit at_edge = 1'b0);
    bit error_first;
    if (!at_edge)
      @(posedge hclk);
    hsel <= 1'b1;
    htrans <= 2'b10;
    haddr <= address;
    hwrite <= write;
    hsize <= size;
    do
      @(posedge hclk);
    while (!hready);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwdata <= wdata;
    cycles = 0;
    error = 1'b0;
    error_first = 1'b0;
    forever begin
      @(posedge hclk);
      cycles++;
      if (hresp && !hreadyout)
        error_first = 1'b1;
      if (hreadyout) begin
        error = hresp;
        if (hresp && !error_first)
          fail($sformatf("one-cycle ERROR response at 0x%03h", address));
        break;
      end
      if (error_first && !hresp)
        fail($sformatf("ERROR response withdrawn at 0x%03h", address));
      if (cycles > 200) begin
        fail($sformatf("no response to the access at 0x%03h", address));
        break;
      end
    end
    rdata = hrdata;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int cycles;
    ahb_transfer(1'b0, address, 3'd2, 32'h0, data, error, cycles);
    if (error)
      fail($sformatf("read of 0x%03h got ERROR", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    int cycles;
    ahb_transfer(1'b1, address, 3'd2, data, unused, error, cycles);
    if (error)
      fail($sformatf("write of 0x%03h got ERROR", address));
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] value, input logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", address, data, value, mask));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input int max_cycles = 200);
    logic [31:0] data;
    bit error;
    int cycles;
    ahb_transfer(write, address, size, 32'hDEAD_BEEF, data, error, cycles);
    if (!error)
      fail($sformatf("%s of 0x%03h size %0d got OKAY, expected ERROR", write ? "write" : "read", address, size));
    else if (cycles > max_cycles)
      fail($sformatf("ERROR at 0x%03h after %0d hclk cycles, limit %0d", address, cycles, max_cycles));
  endtask

  task automatic wait_init();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(STATUS, status);
      polls++;
    end while ((status[3] !== 1'b1 || status[1:0] !== 2'b00) && polls < 400);
    if (polls >= 400)
      fail($sformatf("context initialisation not done, STATUS 0x%08h", status));
  endtask

  task automatic read_counter(input logic [11:0] address, output int value);
    logic [31:0] data;
    reg_read(address, data);
    value = int'(data);
  endtask

  // result checks
  function automatic logic [63:0] record_of(input logic [255:0] beat, input int k);
    return beat[64 * k +: 64];
  endfunction

  function automatic int nonpad_in(input int first, input int last);
    int count;
    count = 0;
    for (int b = first; b < last; b++)
      for (int k = 0; k < 4; k++)
        if (record_of(received_data[b], k) != 64'h0)
          count++;
    return count;
  endfunction

  function automatic int nonpad_expected(input int first, input int last);
    int count;
    count = 0;
    for (int b = first; b < last; b++)
      for (int k = 0; k < 4; k++)
        if (record_of(expected[b][255:0], k) != 64'h0)
          count++;
    return count;
  endfunction

  realtime worst_latency = 0.0;

  task automatic compare_beats(input int got_first, input int expected_first, input int count, input string part,
                               input bit deadlines);
    realtime deadline;
    realtime entered;
    int line;
    int extra;
    for (int i = 0; i < count; i++) begin
      if (received_data[got_first + i] !== expected[expected_first + i][255:0]
          || received_last[got_first + i] !== expected[expected_first + i][256]) begin
        fail($sformatf("%s beat %0d (egress beat %0d) mismatch", part, expected_first + i, got_first + i));
        $display("  expected tlast %0d tdata %064h", expected[expected_first + i][256],
                 expected[expected_first + i][255:0]);
        $display("  got      tlast %0d tdata %064h", received_last[got_first + i], received_data[got_first + i]);
        return;
      end
      if (deadlines && expected[expected_first + i][304]) begin
        line = int'(expected[expected_first + i][287:272]);
        extra = int'(expected[expected_first + i][303:288]);
        entered = line_time[line] + RX_PERIOD * (extra + 1);
        deadline = entered + 64.0 * core_period;
        if (received_time[got_first + i] - entered > worst_latency)
          worst_latency = received_time[got_first + i] - entered;
        if (received_time[got_first + i] > deadline) begin
          fail($sformatf("%s beat %0d sent %.1f ns after its burst's last packet entered, more than 64 core cycles",
                         part, expected_first + i, received_time[got_first + i] - entered));
          return;
        end
      end
    end
  endtask

  // records that survive FIFO drops must be an in-order subsequence of the candidates, and the pads and tlast
  // must follow the run and burst rules for the packets that did reach the parser.
  int group_count [4];

  task automatic check_lossy(input int first, input int last, input bit require_closed, input int total);
    int candidate;
    int run_context;
    int run_length;
    int closed_context;
    bit closing;
    bit reported;
    logic [63:0] value;
    candidate = 0;
    run_context = -1;
    run_length = 0;
    closed_context = -1;
    closing = 1'b0;
    reported = 1'b0;
    for (int g = 0; g < 4; g++)
      group_count[g] = 0;

    for (int b = first; b < last && !reported; b++) begin
      for (int k = 0; k < 4 && !reported; k++) begin
        value = record_of(received_data[b], k);
        if (value == 64'h0) begin
          if (run_length % 2 == 1) begin
            closed_context = run_context;
            run_length = 0;
          end
          else
            closing = 1'b1;
          continue;
        end

        while (!reported && candidate < total && candidates[candidate][63:0] != value) begin
          if (candidates[candidate][71:64] == 8'd3) begin
            fail($sformatf("record %016h lost before egress beat %0d, which holds %016h", candidates[candidate][63:0],
                           b, value));
            reported = 1'b1;
          end
          candidate++;
        end
        if (reported)
          break;
        if (candidate >= total) begin
          fail($sformatf("egress beat %0d slot %0d holds %016h, not an in-order surviving record", b, k, value));
          reported = 1'b1;
          break;
        end
        group_count[candidates[candidate][65:64]]++;
        candidate++;

        if (closing) begin
          fail($sformatf("record after rounding pads without tlast at egress beat %0d", b));
          reported = 1'b1;
        end
        else if (run_length > 0 && int'(value[63:56]) == run_context)
          run_length++;
        else begin
          if (run_length % 2 == 1) begin
            fail($sformatf("odd run of context %0d closed without a pad at egress beat %0d", run_context, b));
            reported = 1'b1;
          end
          if (run_length == 0 && int'(value[63:56]) == closed_context) begin
            fail($sformatf("run of context %0d split by a pad at egress beat %0d", closed_context, b));
            reported = 1'b1;
          end
          run_context = int'(value[63:56]);
          run_length = 1;
          closed_context = -1;
        end
      end

      if (reported)
        break;
      if (received_last[b]) begin
        if (run_length % 2 == 1) begin
          fail($sformatf("burst ends on an odd run without a pad at egress beat %0d", b));
          reported = 1'b1;
        end
        run_length = 0;
        closing = 1'b0;
        closed_context = -1;
      end
      else if (closing) begin
        fail($sformatf("rounding pads in egress beat %0d without tlast", b));
        reported = 1'b1;
      end
    end

    if (!reported && require_closed && last > first && !received_last[last - 1])
      fail($sformatf("egress beat %0d before the exact tail has no tlast", last - 1));
    for (int c = candidate; c < total && !reported; c++)
      if (candidates[c][71:64] == 8'd3) begin
        fail($sformatf("record %016h never sent", candidates[c][63:0]));
        reported = 1'b1;
      end
  endtask

  // head exact, lossy middle, tail exact
  task automatic check_output(input bit require_closed = 1'b1, input bit deadlines = 1'b1);
    int head;
    int tail;
    head = int'(meta[0]);
    tail = int'(meta[1]);
    if (received > MAX_RECEIVED) begin
      fail($sformatf("%0d beats received, more than the bench keeps", received));
      return;
    end
    if (meta[2] == 32'd0) begin
      if (received != head + tail)
        fail($sformatf("%0d beats received, %0d expected", received, head + tail));
      compare_beats(0, 0, (received < head + tail) ? received : head + tail, "expected", deadlines);
      return;
    end
    if (received < head + tail) begin
      fail($sformatf("%0d beats received, at least %0d expected", received, head + tail));
      return;
    end
    compare_beats(0, 0, head, "head", deadlines);
    compare_beats(received - tail, head, tail, "tail", deadlines);
    check_lossy(head, received - tail, require_closed, int'(meta[2]));
  endtask

  task automatic wait_output();
    int target;
    int waited;
    target = int'(meta[0]) + int'(meta[1]);
    waited = 0;
    if (meta[2] == 32'd0)
      while (received < target && waited < 20000) begin
        @(posedge clk_core);
        waited++;
      end
    wait_quiet(meta[2] == 32'd0 ? 200 : 400);
  endtask

  task automatic check_counters(input bit exact_drops = 1'b1);
    int value;
    int nonpad;
    nonpad = nonpad_in(0, received);
    if (exact_drops)
      reg_check(RX_DROPS, 32'd0);
    if (meta[4] != SKIP)
      reg_check(RX_WORDS, meta[4]);
    if (meta[5] != SKIP)
      reg_check(ALIGN_LOSS, meta[5]);
    if (meta[6] != SKIP)
      reg_check(PKTS_IN, meta[6]);
    reg_check(PKTS_IN, nonpad);
    reg_check(RECORDS_OUT, nonpad);
    reg_check(BEATS_OUT, received);
    if (meta[11] != SKIP) begin
      read_counter(FETCHES, value);
      if (value < int'(meta[12]) || value > int'(meta[11]))
        fail($sformatf("FETCHES %0d outside %0d (contexts) to %0d (runs)", value, meta[12], meta[11]));
    end
  endtask

  task automatic check_drop_balance(input bit need_drops);
    int drops;
    int nonpad;
    read_counter(RX_DROPS, drops);
    nonpad = nonpad_in(0, received);
    $display("%s: %0d FIFO words dropped, %0d of %0d records delivered", test_name, drops, nonpad, meta[3]);
    if (need_drops && drops == 0)
      fail("RX_DROPS is 0 after overflow");
    if (nonpad != int'(meta[3]) - 2 * drops)
      fail($sformatf("%0d records delivered, %0d packets less two for each of %0d dropped words",
                     nonpad, meta[3], drops));
  endtask

  // the last beat of the stream waits for the burst end, so the window stops one beat before it
  function automatic real throughput();
    int nonpad;
    int last;
    last = received - 1;
    if (last > 0 && received_last[last])
      last--;
    if (last < 1)
      return 0.0;
    nonpad = nonpad_in(0, last + 1);
    return 64.0 * nonpad / (received_time[last] - received_time[0]);
  endfunction

  // directed traffic, with the expected records kept by the bench's own copy of the decode rules
  localparam logic [63:0] SYNC_PACKET = 64'h7E10_0000_0000_00A5;
  localparam logic [7:0] NEVER = 8'd0;
  localparam logic [7:0] OPTIONAL = 8'd2;
  localparam logic [7:0] REQUIRED = 8'd3;

  logic [47:0] state_last [256];
  logic [47:0] state_timestamp [256];
  logic [2:0] state_head [256];
  bit state_synced [256];
  logic [9:0] state_e_total [256];
  logic [47:0] state_history [256][8];

  int expected_total = 0;
  int packets_sent = 0;
  int word_gap = 0;
  logic [63:0] low_packet;
  bit low_waiting = 1'b0;
  bit sync_next = 1'b0;
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [63:0] make_packet(input int context_id, input logic [3:0] kind, input logic [51:0] payload);
    return {8'(context_id), kind, payload};
  endfunction

  function automatic void states_clear();
    for (int c = 0; c < 256; c++) begin
      state_last[c] = '0;
      state_timestamp[c] = '0;
      state_head[c] = '0;
      state_synced[c] = 1'b0;
      state_e_total[c] = '0;
      for (int k = 0; k < 8; k++)
        state_history[c][k] = '0;
    end
  endfunction

  // a loss mark clears synced before the next packet of every context
  function automatic void states_unsync();
    for (int c = 0; c < 256; c++)
      state_synced[c] = 1'b0;
  endfunction

  function automatic logic [63:0] decode(input logic [63:0] packet);
    int c;
    int width;
    int count;
    logic [3:0] kind;
    logic [3:0] flags;
    logic [47:0] value;
    logic [31:0] vector;
    c = int'(packet[63:56]);
    flags = {3'b000, !state_synced[c]};
    value = '0;
    kind = 4'd0;
    case (packet[55:52])
      4'd2: begin
        value = packet[47:0];
        kind = 4'd1;
        flags = 4'd0;
        state_last[c] = value;
        state_synced[c] = 1'b1;
        state_history[c][state_head[c]] = value;
        state_head[c] = state_head[c] + 3'd1;
      end
      4'd3: begin
        width = 16 + 8 * int'(packet[49:48]);
        value = state_last[c];
        for (int b = 0; b < width; b++)
          value[b] = packet[b];
        kind = 4'd1;
        flags[2] = 1'b1;
        state_last[c] = value;
        state_history[c][state_head[c]] = value;
        state_head[c] = state_head[c] + 3'd1;
      end
      4'd4: begin
        value = state_history[c][state_head[c] - 3'd1 - packet[2:0]];
        kind = 4'd1;
        flags[1] = 1'b1;
        state_last[c] = value;
      end
      4'd5: begin
        count = (packet[37:32] > 6'd32) ? 32 : int'(packet[37:32]);
        vector = (count == 32) ? packet[31:0] : packet[31:0] & ((32'd1 << count) - 32'd1);
        state_e_total[c] = state_e_total[c] + 10'($countones(vector));
        value = {state_e_total[c], 6'(count), vector};
        kind = 4'd2;
      end
      4'd6: begin
        value = state_timestamp[c] + {16'd0, packet[31:0]};
        kind = 4'd3;
        state_timestamp[c] = value;
      end
      default: ;
    endcase
    return {packet[63:56], kind, flags, value};
  endfunction

  task automatic send_idle(input int cycles);
    repeat (cycles) begin
      @(posedge clk_rx);
      rx_valid <= 1'b0;
      rx_sync <= 1'b0;
    end
  endtask

  task automatic send_word(input logic [127:0] data);
    @(posedge clk_rx);
    rx_data <= data;
    rx_valid <= 1'b1;
    rx_sync <= sync_next;
    sync_next = 1'b0;
    if (word_gap > 0)
      send_idle(word_gap);
  endtask

  // packets are paired into PHY words, low half first. a NEVER packet must be dropped, so it is not decoded here
  // and its record must not appear
  task automatic put(input logic [63:0] packet, input logic [7:0] group = REQUIRED);
    if (packet[55:52] >= 4'd2 && packet[55:52] <= 4'd6) begin
      packets_sent++;
      if (group != NEVER) begin
        candidates[expected_total] = {8'd0, group, decode(packet)};
        expected_total++;
      end
    end
    if (low_waiting) begin
      low_waiting = 1'b0;
      send_word({packet, low_packet});
    end
    else begin
      low_packet = packet;
      low_waiting = 1'b1;
    end
  endtask

  // new hunt with the pattern at byte 0 of the next word
  task automatic start_stream();
    sync_next = 1'b1;
    put(SYNC_PACKET);
  endtask

  task automatic end_stream(input int idle);
    if (low_waiting)
      put(64'h0);
    send_idle(idle);
  endtask

  task automatic clear_received();
    received = 0;
    expected_total = 0;
    packets_sent = 0;
  endtask

  function automatic int find_record(input int context_id, input logic [3:0] kind);
    for (int b = received - 1; b >= 0; b--)
      for (int k = 3; k >= 0; k--)
        if (record_of(received_data[b], k) != 64'h0 && int'(record_of(received_data[b], k)[63:56]) == context_id
            && record_of(received_data[b], k)[55:52] == kind)
          return 4 * b + k;
    return -1;
  endfunction

  // the last address record of the context must be the short address, unsynced, on the upper bits of full_address
  task automatic check_unsynced_short(input int context_id, input logic [47:0] full_address, input logic [15:0] low,
                                      input string after);
    int slot;
    logic [63:0] value;
    slot = find_record(context_id, 4'd1);
    if (slot < 0) begin
      fail($sformatf("no address record of context %0d after %s", context_id, after));
      return;
    end
    value = record_of(received_data[slot / 4], slot % 4);
    if (value != {8'(context_id), 4'd1, 4'b0101, full_address[47:16], low})
      fail($sformatf("short address of context %0d after %s gave %016h, expected flags 0101 and value %012h",
                     context_id, after, value, {full_address[47:16], low}));
  endtask

  // records a core cycle, the last beat left out
  function automatic real record_rate(input int first, input int last);
    if (last - 1 <= first)
      return 0.0;
    return real'(nonpad_in(first, last - 1)) * core_period / (received_time[last - 1] - received_time[first]);
  endfunction

  // runs
  task automatic play_all();
    int marker;
    do
      play(marker);
    while (marker >= 0);
  endtask

  task automatic run_stream(input bit print_figure, input bit check_rate, input bit deadlines = 1'b1);
    real rate;
    play_all();
    wait_output();
    check_output(1'b1, deadlines);
    rate = throughput();
    if (deadlines)
      $display("%s: last beat of a burst at most %.1f core cycles after its last packet", test_name,
               worst_latency / core_period);
    if (print_figure)
      $display("FIGURE throughput_gbps %.2f", rate);
    else
      $display("%s: throughput %.2f Gb/s", test_name, rate);
    if (check_rate && rate < THROUGHPUT_MIN)
      fail($sformatf("throughput %.2f Gb/s below %.1f", rate, THROUGHPUT_MIN));
  endtask

  task automatic run_short_runs();
    play_all();
    wait_output();
    check_output();
    check_drop_balance(1'b0);
    check_counters(1'b0);
    contexts_check();
  endtask

  task automatic run_overflow();
    int marker;
    int drops;
    play(marker);
    ready_mode = READY_HOLD;
    play(marker);
    repeat (300) @(posedge clk_core);
    read_counter(RX_DROPS, drops);
    if (drops == 0)
      fail("no FIFO drop with the sink stalled");
    reg_check(IRQ_STATUS, 32'h1, 32'h1);
    ready_mode = READY_ALWAYS;
    wait_quiet(300);
    play_all();
    wait_output();
    check_output();
    check_drop_balance(1'b1);
    check_counters(1'b0);
    overflow_loss_check();
  endtask

  task automatic run_rx_reset();
    int marker;
    int issued;
    int again;
    play(marker);
    ready_mode = READY_HOLD;
    play(marker);

    @(posedge clk_rx);
    rx_rst_n <= 1'b0;
    play(marker);
    rx_rst_n <= 1'b1;
    play(marker, 1'b1);

    // the parser is stalled by the full reorder buffer, so PKTS_IN tells which records were issued before the reset
    repeat (100) @(posedge clk_rx);
    read_counter(PKTS_IN, issued);
    read_counter(PKTS_IN, again);
    if (issued != again)
      fail($sformatf("parser not stalled with the sink held: PKTS_IN %0d then %0d", issued, again));
    ready_mode = READY_ALWAYS;
    wait_quiet(300);
    play_all();
    wait_output();
    check_output();
    if (group_count[1] != issued - int'(meta[9]))
      fail($sformatf("%0d records from before the reset delivered, %0d were issued", group_count[1],
                     issued - int'(meta[9])));
    $display("%s: %0d records issued before the reset, %0d of 8 first words after it decoded", test_name,
             issued - int'(meta[9]), group_count[2]);
    reg_check(PKTS_IN, nonpad_in(0, received));
    reg_check(RECORDS_OUT, nonpad_in(0, received));
    reg_check(BEATS_OUT, received);
    rx_reset_loss_check();
  endtask

  task automatic run_core_reset();
    int marker;
    int drops;
    int tail_records;
    play(marker);
    play(marker);

    // core reset in mid-traffic; init takes at least 256 cycles after release, and the traffic stops during reset
    fork
      play(marker, 1'b0, 1'b1);
      begin
        @(posedge clk_core);
        hold_check_on = 1'b0;
        core_rst_n <= 1'b0;
        repeat (4) @(posedge clk_core);
        expect_tvalid_low = 1'b1;
        repeat (20) @(posedge clk_core);
        core_rst_n <= 1'b1;
        repeat (256) @(posedge clk_core);
        expect_tvalid_low = 1'b0;
      end
    join
    wait_init();
    hold_check_on = 1'b1;
    play_all();
    wait_output();
    check_output(1'b0);
    tail_records = nonpad_expected(int'(meta[0]), int'(meta[0]) + int'(meta[1]));
    read_counter(RX_DROPS, drops);
    if (drops == 0)
      fail("no word dropped while the core was in reset");
    reg_check(PKTS_IN, tail_records);
    reg_check(RECORDS_OUT, tail_records);
    reg_check(BEATS_OUT, meta[1]);
    core_reset_loss_check();
  endtask

  task automatic run_realign();
    reg_check(STATUS, 32'h8, 32'hF);
    play_all();
    wait_output();
    check_output();
    check_counters();
    reg_check(STATUS, 32'hC, 32'hF);
    reg_check(IRQ_STATUS, 32'h2, 32'h3);
    reg_write(IRQ_STATUS, 32'h2);
    reg_check(IRQ_STATUS, 32'h0, 32'h3);
  endtask

  function automatic logic [63:0] random_packet(input int context_id);
    logic [51:0] payload;
    payload = {next_random()[19:0], next_random()};
    return make_packet(context_id, 4'(2 + next_random() % 5), payload);
  endfunction

  // packets whose records do not depend on which earlier packets of the context were dropped
  function automatic logic [63:0] keeping_packet(input int context_id);
    case (next_random() % 3)
      0: return make_packet(context_id, 4'd4, 52'(next_random() % 2));
      1: return make_packet(context_id, 4'd6, {next_random()[19:0], 32'd0});
      default: return make_packet(context_id, 4'd5, {14'd0, 6'(next_random() % 41), 32'd0});
    endcase
  endfunction

  // two one-packet runs of different contexts in every word, each a context other than the one before. a long run
  // now and then fills its lane queue, so that the runs behind it are released two at a time
  task automatic paired_runs(input int words);
    int previous;
    int first;
    int second;
    previous = -1;
    for (int w = 0; w < words; w++) begin
      word_gap = (w % 40 < 8) ? 0 : 3;
      if (w % 40 == 0) begin
        do
          first = 200 + int'(next_random() % 8);
        while (first == previous);
        for (int p = 0; p < 16; p++)
          put(random_packet(first));
        previous = first;
      end
      do
        first = 200 + int'(next_random() % 8);
      while (first == previous);
      do
        second = 200 + int'(next_random() % 8);
      while (second == first);
      put(random_packet(first));
      put(random_packet(second));
      previous = second;
    end
  endtask

  // every run of a backlog is fetched and saved once, so the rate is counted in runs a core cycle
  task automatic backlog(input int runs, input int length, input int contexts, input real min_rate, input string name);
    int order [200];
    int swap_with;
    int keep;
    int first;
    int drops_before;
    int drops;
    real rate;
    for (int c = 0; c < 200; c++)
      order[c] = c;

    // a short rotation keeps its natural order, since its rate depends on the order
    if (contexts == 200)
      for (int c = contexts - 1; c > 0; c--) begin
        swap_with = int'(next_random() % 32'(c + 1));
        keep = order[c];
        order[c] = order[swap_with];
        order[swap_with] = keep;
      end

    read_counter(RX_DROPS, drops_before);
    first = received;
    word_gap = 0;
    for (int r = 0; r < runs; r++)
      for (int p = 0; p < length; p++)
        put(keeping_packet(order[r % contexts]), OPTIONAL);
    end_stream(100);
    wait_quiet(300);
    read_counter(RX_DROPS, drops);
    rate = record_rate(first, received) / length;
    $display("%s: backlog of %s, %0d words dropped, %.3f runs a core cycle", test_name, name, drops - drops_before,
             rate);
    if (rate < min_rate)
      fail($sformatf("backlog of %s drained at %.3f runs a core cycle, less than %.3f", name, rate, min_rate));
  endtask

  // directed context traffic from a core reset, so that every context starts at zero
  task automatic contexts_check();
    int drops_before;
    int drops;
    int nonpad;
    hold_check_on = 1'b0;
    core_rst_n <= 1'b0;
    repeat (20) @(posedge clk_core);
    core_rst_n <= 1'b1;
    wait_init();
    hold_check_on = 1'b1;
    states_clear();
    clear_received();
    read_counter(RX_DROPS, drops_before);

    // two runs in every word
    start_stream();
    paired_runs(300);
    end_stream(100);
    wait_quiet(200);
    reg_check(RX_DROPS, drops_before);

    // distinct state in contexts 0 to 199, none of them synced
    word_gap = 1;
    for (int c = 0; c < 200; c++) begin
      for (int k = 0; k < 3; k++)
        put(make_packet(c, 4'd3, {4'b0011, 8'd0, 8'(c), next_random()}));
      put(make_packet(c, 4'd6, {20'd0, next_random()}));
      put(make_packet(c, 4'd5, {14'd0, 6'd32, next_random()}));
    end
    end_stream(100);
    wait_quiet(200);
    reg_check(RX_DROPS, drops_before);

    // backlogs that overflow the FIFO, every run a context that no lane or save register holds. each run takes a
    // fetch and a save from the history store, so 0.375 runs a cycle keeps the store three quarters busy
    backlog(800, 2, 200, 0.375, "two-packet runs over 200 contexts");
    backlog(800, 1, 200, 0.375, "one-packet runs over 200 contexts");

    // eight contexts over four lanes in a fixed rotation, most of them forwarded from the save register or the save
    // bus, so the rate is above the history store's limit
    backlog(300, 1, 8, 0.52, "one-packet runs over 8 contexts");

    // five contexts over four lanes, each run taken from an idle active slot or an out shadow over the save bus, at
    // close to the ingress rate of 0.69 two-packet runs a cycle
    backlog(300, 2, 5, 0.6, "two-packet runs over 5 contexts");
    states_unsync();

    // every context read back after the backlogs
    word_gap = 1;
    for (int c = 0; c < 200; c++) begin
      put(make_packet(c, 4'd4, 52'd2));
      put(make_packet(c, 4'd6, {20'd0, next_random() | 32'd1}));
      put(make_packet(c, 4'd5, {14'd0, 6'd32, next_random()}));
    end
    end_stream(100);
    wait_quiet(300);

    check_lossy(0, received, 1'b1, expected_total);
    read_counter(RX_DROPS, drops);
    drops = drops - drops_before;
    nonpad = nonpad_in(0, received);
    if (drops == 0)
      fail("no FIFO drop in the backlogs");
    if (nonpad != packets_sent - 2 * drops)
      fail($sformatf("%0d records delivered, %0d packets less two for each of %0d dropped words", nonpad,
                     packets_sent, drops));
    reg_check(PKTS_IN, nonpad);
    reg_check(RECORDS_OUT, nonpad);
    reg_check(BEATS_OUT, received);
  endtask

  // full addresses of filler contexts, in runs of four
  int filler_tag = 0;

  task automatic filler_words(input int words, input logic [7:0] group);
    for (int w = 0; w < 2 * words; w++) begin
      put(make_packet(150 + (filler_tag / 4) % 80, 4'd2, {12'hA5F, 8'(filler_tag / 4), 32'(filler_tag)}), group);
      filler_tag++;
    end
  endtask

  // fills the reorder buffer and the FIFO behind a held sink, so that every later word is dropped
  task automatic overflow_fifo();
    int drops_before;
    int drops;
    read_counter(RX_DROPS, drops_before);
    ready_mode = READY_HOLD;
    word_gap = 0;
    filler_words(800, OPTIONAL);
    send_idle(100);
    read_counter(RX_DROPS, drops);
    if (drops == drops_before)
      fail("FIFO not full after 800 words with the sink held");
  endtask

  localparam int LOSS_CONTEXT = 240;
  localparam logic [47:0] KEPT_ADDRESS = 48'h5A17_0000_1111;
  localparam logic [47:0] LOST_ADDRESS = 48'hC3D9_0000_2222;

  // the short address after the loss, alone in its run
  task automatic short_after_loss(input string after);
    ready_mode = READY_ALWAYS;
    wait_quiet(300);
    states_unsync();
    start_stream();
    put(make_packet(LOSS_CONTEXT, 4'd3, {4'b0000, 32'd0, 16'hBEEF}));
    end_stream(100);
    wait_quiet(300);
    check_lossy(0, received, 1'b1, expected_total);
    check_unsynced_short(LOSS_CONTEXT, KEPT_ADDRESS, 16'hBEEF, after);
  endtask

  // a drop during the previous drop pulse must still raise the interrupt. the second word is dropped within the
  // first pulse, and the bit is cleared as soon as that pulse has set it, two hclk cycles ahead of the second
  task automatic drop_pulse_check();
    logic [31:0] unused;
    bit error;
    int cycles;
    int waited;
    send_idle(60);
    reg_write(IRQ_ENABLE, 32'h1);
    reg_write(IRQ_STATUS, 32'h1);
    reg_check(IRQ_STATUS, 32'h0, 32'h1);
    filler_words(1, NEVER);
    send_idle(5);
    filler_words(1, NEVER);
    send_idle(1);
    waited = 0;
    while (irq !== 1'b1 && waited < 40) begin
      @(posedge hclk);
      waited++;
    end
    if (irq !== 1'b1)
      fail("no interrupt from a dropped word");
    ahb_transfer(1'b1, IRQ_STATUS, 3'd2, 32'h1, unused, error, cycles, 1'b1);
    send_idle(60);
    reg_check(IRQ_STATUS, 32'h1, 32'h1);
    reg_write(IRQ_STATUS, 32'h1);
    reg_write(IRQ_ENABLE, 32'h0);
  endtask

  // a context synced before an overflow, its next full address dropped
  task automatic overflow_loss_check();
    states_clear();
    clear_received();
    start_stream();
    put(make_packet(LOSS_CONTEXT, 4'd2, {4'd0, KEPT_ADDRESS}));
    end_stream(100);
    wait_quiet(200);
    overflow_fifo();
    put(make_packet(LOSS_CONTEXT, 4'd2, {4'd0, LOST_ADDRESS}), NEVER);
    filler_words(4, NEVER);
    drop_pulse_check();
    short_after_loss("an overflow");
  endtask

  // core reset in traffic. the FIFO then fills during the context initialisation (178 clk_rx cycles), so of the
  // words sent after the release the 41st is kept and the 150th is dropped
  task automatic core_reset_loss_check();
    states_clear();
    clear_received();
    word_gap = 0;
    start_stream();
    filler_words(60, OPTIONAL);
    hold_check_on = 1'b0;
    core_rst_n <= 1'b0;

    // the words around the reset are lost or, in the last cycles before the release, may be kept
    filler_words(4, OPTIONAL);
    states_clear();
    clear_received();
    filler_words(16, OPTIONAL);
    core_rst_n <= 1'b1;
    filler_words(40, OPTIONAL);
    put(make_packet(LOSS_CONTEXT, 4'd2, {4'd0, KEPT_ADDRESS}));
    filler_words(109, OPTIONAL);
    put(make_packet(LOSS_CONTEXT, 4'd2, {4'd0, LOST_ADDRESS}), NEVER);
    filler_words(10, NEVER);
    send_idle(40);
    wait_init();
    hold_check_on = 1'b1;
    short_after_loss("a core reset");
  endtask

  // rx reset alone after a drop, and the next word written must still carry the loss mark
  task automatic rx_reset_loss_check();
    states_clear();
    clear_received();
    start_stream();
    put(make_packet(LOSS_CONTEXT, 4'd2, {4'd0, KEPT_ADDRESS}));
    end_stream(100);
    wait_quiet(200);
    overflow_fifo();
    put(make_packet(LOSS_CONTEXT, 4'd2, {4'd0, LOST_ADDRESS}), NEVER);
    filler_words(4, NEVER);
    send_idle(20);
    rx_rst_n <= 1'b0;
    send_idle(10);
    rx_rst_n <= 1'b1;
    send_idle(20);
    short_after_loss("a drop and an rx reset");
  endtask

  task automatic first_access_after_hresetn();
    logic [31:0] data;
    bit error;
    int cycles;
    repeat (4) @(posedge hclk);
    hresetn <= 1'b0;
    repeat (4) @(posedge hclk);
    hresetn <= 1'b1;

    // address phase at the first edge after the pin rises: not taken
    ahb_transfer(1'b1, SCRATCH, 3'd2, 32'hDEAD_BEEF, data, error, cycles, 1'b1);
    if (error)
      fail("write inside the hresetn synchroniser window gave ERROR");

    // address phase at the third edge, the first that the slave takes
    ahb_transfer(1'b0, ID, 3'd2, 32'h0, data, error, cycles, 1'b1);
    if (error || data != BLOCK_ID)
      fail($sformatf("read of ID at the third edge after hresetn gave error %0d data 0x%08h", error, data));
    reg_check(SCRATCH, 32'h0);
  endtask

  task automatic run_ahb();
    int marker;
    logic [31:0] data;
    bit error;
    int cycles;

    // hclk registers, sizes and unmapped addresses
    play(marker);
    reg_check(ID, BLOCK_ID);
    reg_check(STATUS, 32'h8, 32'hF);
    reg_write(SCRATCH, 32'hA5A5_5A5A);
    reg_check(SCRATCH, 32'hA5A5_5A5A);
    reg_write(SCRATCH, 32'h5A5A_A5A5);
    reg_check(SCRATCH, 32'h5A5A_A5A5);
    reg_write(IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_check(IRQ_ENABLE, 32'h3);
    reg_check(IRQ_STATUS, 32'h0);
    if (irq !== 1'b0)
      fail("irq high with no event");
    reg_write(IRQ_ENABLE, 32'h0);
    expect_error(1'b0, 12'h014, 3'd2);
    expect_error(1'b1, 12'h018, 3'd2);
    expect_error(1'b0, 12'h0FC, 3'd2);
    expect_error(1'b0, 12'h114, 3'd2);
    expect_error(1'b1, 12'h110, 3'd2);
    expect_error(1'b0, 12'h214, 3'd2);
    expect_error(1'b0, 12'h300, 3'd2);
    expect_error(1'b0, 12'hFFC, 3'd2);
    expect_error(1'b0, SCRATCH, 3'd0);
    expect_error(1'b0, SCRATCH, 3'd1);
    expect_error(1'b1, SCRATCH, 3'd1);
    expect_error(1'b1, SCRATCH, 3'd3);
    reg_check(SCRATCH, 32'h5A5A_A5A5);
    expect_error(1'b1, RX_CTRL, 3'd0);
    expect_error(1'b0, PKTS_IN, 3'd1);
    reg_write(ID, 32'h0);
    reg_check(ID, BLOCK_ID);
    reg_check(RX_CTRL, 32'h1);
    reg_check(CORE_CTRL, 32'h0);
    reg_check(ALIGN_LOSS, 32'h0);
    reg_check(RX_DROPS, 32'h0);
    reg_check(PKTS_IN, 32'h0);

    // words while rx enable is 0 are not taken
    reg_write(RX_CTRL, 32'h0);
    reg_check(RX_CTRL, 32'h0);
    play(marker);
    reg_write(RX_CTRL, 32'h1);
    reg_check(RX_WORDS, 32'h0);
    reg_check(STATUS, 32'h8, 32'hF);

    // hresetn alone in mid-traffic
    reg_write(SCRATCH, 32'h1234_5678);
    reg_write(IRQ_ENABLE, 32'h3);
    fork
      play(marker);
      begin
        #200.0;
        first_access_after_hresetn();
      end
    join
    wait_output();
    check_output();
    reg_check(SCRATCH, 32'h0);
    reg_check(IRQ_ENABLE, 32'h0);
    reg_check(RX_CTRL, 32'h1);
    reg_check(RX_WORDS, meta[13]);
    reg_check(RX_DROPS, 32'h0);
    reg_check(ALIGN_LOSS, 32'h0);
    reg_check(PKTS_IN, meta[6]);
    reg_check(RECORDS_OUT, meta[7]);
    reg_check(BEATS_OUT, meta[8]);
    reg_check(STATUS, 32'hC, 32'hF);
    reg_write(CORE_CTRL, 32'h1);
    reg_check(CORE_CTRL, 32'h0);
    reg_check(PKTS_IN, 32'h0);
    reg_check(RECORDS_OUT, 32'h0);
    reg_check(FETCHES, 32'h0);
    reg_check(BEATS_OUT, 32'h0);
    reg_write(RX_CTRL, 32'h3);
    reg_check(RX_CTRL, 32'h1);
    reg_check(STATUS, 32'h8, 32'hF);
    play(marker);

    // rx domain in reset with clk_rx stopped
    @(posedge clk_rx);
    rx_rst_n <= 1'b0;
    repeat (8) @(posedge clk_rx);
    rx_clock_on = 1'b0;
    repeat (4) @(posedge hclk);
    reg_check(STATUS, 32'h1, 32'h1);
    expect_error(1'b0, RX_WORDS, 3'd2, 2);
    expect_error(1'b1, RX_CTRL, 3'd2, 2);
    expect_error(1'b0, ALIGN_LOSS, 3'd2, 2);
    reg_check(ID, BLOCK_ID);
    rx_clock_on = 1'b1;
    repeat (4) @(posedge clk_rx);
    rx_rst_n <= 1'b1;
    repeat (8) @(posedge clk_rx);
    repeat (4) @(posedge hclk);
    reg_check(STATUS, 32'h0, 32'h1);
    reg_check(RX_CTRL, 32'h1);
    reg_check(RX_WORDS, 32'h0);
    play(marker);

    // core reset at every hclk offset of a write handshake
    hold_check_on = 1'b0;
    for (int offset = 0; offset < 8; offset++) begin
      fork
        begin
          ahb_transfer(1'b1, CORE_CTRL, 3'd2, 32'h1, data, error, cycles);
          if (cycles > 70)
            fail($sformatf("write handshake under core reset took %0d hclk cycles", cycles));
        end
        begin
          @(posedge hclk);
          repeat (offset) @(posedge hclk);
          core_rst_n <= 1'b0;
          repeat (12) @(posedge clk_core);
          core_rst_n <= 1'b1;
        end
      join
      wait_init();
      reg_check(PKTS_IN, 32'h0);
      reg_write(SCRATCH, offset);
      reg_check(SCRATCH, offset);
      reg_check(CORE_CTRL, 32'h0);
    end

    // core domain in reset, and a word dropped meanwhile
    core_rst_n <= 1'b0;
    repeat (4) @(posedge hclk);
    reg_check(STATUS, 32'h2, 32'h2);
    expect_error(1'b0, PKTS_IN, 3'd2, 2);
    expect_error(1'b1, CORE_CTRL, 3'd2, 2);
    play(marker);
    repeat (10) @(posedge clk_rx);
    core_rst_n <= 1'b1;
    wait_init();
    reg_check(RX_DROPS, 32'h1);
    reg_check(RX_WORDS, meta[4]);
    reg_check(STATUS, 32'hC, 32'hF);
    reg_check(PKTS_IN, 32'h0);

    // irq and W1C
    reg_check(IRQ_STATUS, 32'h1, 32'h3);
    if (irq !== 1'b0)
      fail("irq high with IRQ_ENABLE 0");
    reg_write(IRQ_ENABLE, 32'h1);
    repeat (2) @(posedge hclk);
    if (irq !== 1'b1)
      fail("irq low with the FIFO drop bit set and enabled");
    reg_write(IRQ_ENABLE, 32'h2);
    repeat (2) @(posedge hclk);
    if (irq !== 1'b0)
      fail("irq high with the FIFO drop bit masked");
    reg_write(IRQ_STATUS, 32'h0);
    reg_check(IRQ_STATUS, 32'h1, 32'h3);
    reg_write(IRQ_STATUS, 32'h2);
    reg_check(IRQ_STATUS, 32'h1, 32'h3);
    reg_write(IRQ_STATUS, 32'h1);
    reg_check(IRQ_STATUS, 32'h0, 32'h3);
    reg_write(IRQ_ENABLE, 32'h1);
    repeat (2) @(posedge hclk);
    if (irq !== 1'b0)
      fail("irq high after W1C");
    if (received != int'(meta[0]))
      fail($sformatf("%0d beats after the core resets, %0d expected", received, meta[0]));
  endtask

  // watchdog
  initial begin
    #60us;
    fail("watchdog");
    finish_run();
  end

  initial begin
    real period;
    logic [31:0] drops;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period) && period > 0.1) begin
      core_period = period;
      core_high = $floor(period * 500.0) / 1000.0;
      core_low = period - core_high;
    end
    case_name = (test_name == "random") ? $sformatf("random_%0d", seed) : test_name;

    meta[15] = '0;
    $readmemh({"tests/cases/", case_name, "/meta.hex"}, meta);
    $readmemh({"tests/cases/", case_name, "/ingress.hex"}, ingress);
    $readmemh({"tests/cases/", case_name, "/egress.hex"}, expected);
    $readmemh({"tests/cases/", case_name, "/candidates.hex"}, candidates);
    if (meta[15] !== MAGIC) begin
      fail({"no case files for ", case_name});
      finish_run();
    end
    lfsr = 16'hACE1 ^ 16'(seed * 40503);
    if (lfsr == 16'h0)
      lfsr = 16'h1;

    // reset every domain with its clock running
    #50.0;
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (8) @(posedge hclk);
    wait_init();
    monitor_on = 1'b1;
    hold_check_on = 1'b1;
    ready_mode = READY_ALWAYS;
    repeat (4) @(posedge clk_core);

    case (test_name)
      "workload": begin
        run_stream(1'b1, 1'b1);
        check_counters();
      end
      "rotation", "bursts": begin
        run_stream(1'b0, 1'b0);
        check_counters();
      end
      "realign": run_realign();
      "alternate": begin
        run_stream(1'b0, 1'b1);
        check_counters();
      end
      "random": begin
        ready_mode = READY_RANDOM;
        run_stream(1'b0, 1'b0, 1'b0);
        check_counters();
      end
      "short_runs": run_short_runs();
      "rx_reset": run_rx_reset();
      "core_reset": run_core_reset();
      "ahb": run_ahb();
      "overflow": run_overflow();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
