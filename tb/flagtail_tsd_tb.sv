`timescale 1ns/1ps

module flagtail_tsd_tb;

  localparam int MAX_LINES = 8192;
  localparam int MAX_BEATS = 4096;
  localparam int MAX_CANDIDATES = 8192;
  localparam int MAX_RECEIVED = 16384;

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
  real rx_period = RX_PERIOD;
  bit rx_clock_on = 1'b1;
  bit core_clock_on = 1'b1;
  bit hclk_on = 1'b1;

  // a far clock gives no rising edge once its enable is low, and stops low. after a restart its next rising edge comes
  // half a period after the enable rises (core_low for clk_core), so the first cycle is whole and the phase free
  always begin
    #(core_low) clk_core = core_clock_on;
    #(core_high) clk_core = 1'b0;
    if (!core_clock_on)
      wait (core_clock_on);
  end

  always begin
    #(rx_period / 2.0);
    clk_rx = rx_clock_on ? ~clk_rx : 1'b0;
    if (!clk_rx && !rx_clock_on)
      wait (rx_clock_on);
  end

  // hclk stops low. its next rising edge comes 2 ns after hclk_on rises, so the first cycle is whole and the phase free
  always begin
    #2.0 hclk = ~hclk;
    if (!hclk && !hclk_on)
      wait (hclk_on);
  end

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
  int words_sent = 0;
  realtime word_time = 0.0;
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
    word_time = $realtime;
    words_sent++;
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

  // the first word written after a hunt carries a loss mark, so a short address in it is unsynced
  localparam logic [7:0] HUNT_OTHER = 8'h5E;
  localparam logic [47:0] HUNT_KEPT = 48'h1111_4000_0000;
  localparam logic [47:0] HUNT_LOST = 48'h2222_0000_0000;
  localparam logic [23:0] HUNT_LOW = 24'h12_3456;
  localparam logic [47:0] HUNT_JOINED = {HUNT_KEPT[47:24], HUNT_LOW};

  function automatic logic [63:0] short_address(input int context_id, input logic [1:0] size, input logic [23:0] low);
    return make_packet(context_id, 4'd3, {2'b00, size, 24'd0, low});
  endfunction

  task automatic check_address(input int context_id, input logic [3:0] flags, input logic [47:0] address,
                               input string after);
    int slot;
    logic [63:0] value;
    slot = find_record(context_id, 4'd1);
    if (slot < 0) begin
      fail($sformatf("no address record of context %0d after %s", context_id, after));
      return;
    end
    value = record_of(received_data[slot / 4], slot % 4);
    if (value !== {8'(context_id), 4'd1, flags, address})
      fail($sformatf("short address of context %0d after %s gave %016h, expected flags %04b and value %012h",
                     context_id, after, value, flags, address));
  endtask

  task automatic run_hunt_mark();
    states_clear();
    clear_received();
    word_gap = 0;

    // a reserved type, then a full address hunted through before the pattern
    start_stream();
    put(make_packet(8'h31, 4'd2, {4'd0, HUNT_KEPT}));
    put(make_packet(HUNT_OTHER, 4'd6, 52'h77), NEVER);
    put(make_packet(8'h6D, 4'd9, 52'h3333_3333_3333));
    put(make_packet(8'h31, 4'd2, {4'd0, HUNT_LOST}), NEVER);
    put(SYNC_PACKET);
    states_unsync();
    put(short_address(8'h31, 2'd1, HUNT_LOW));
    end_stream(100);
    wait_quiet(200);
    check_address(8'h31, 4'b0101, HUNT_JOINED, "a loss of alignment");
    reg_check(ALIGN_LOSS, 32'd1);

    // rx_sync on the word of the lost address
    start_stream();
    states_unsync();
    put(make_packet(8'h32, 4'd2, {4'd0, HUNT_KEPT}));
    put(make_packet(HUNT_OTHER, 4'd6, 52'h77), NEVER);
    sync_next = 1'b1;
    put(make_packet(8'h32, 4'd2, {4'd0, HUNT_LOST}), NEVER);
    put(SYNC_PACKET);
    states_unsync();
    put(short_address(8'h32, 2'd1, HUNT_LOW));
    end_stream(100);
    wait_quiet(200);
    check_address(8'h32, 4'b0101, HUNT_JOINED, "rx_sync");

    // resync written while the stream is idle
    start_stream();
    states_unsync();
    put(make_packet(8'h33, 4'd2, {4'd0, HUNT_KEPT}));
    put(make_packet(HUNT_OTHER, 4'd6, 52'h77));
    end_stream(60);
    reg_write(RX_CTRL, 32'h3);
    put(make_packet(8'h33, 4'd2, {4'd0, HUNT_LOST}), NEVER);
    put(SYNC_PACKET);
    states_unsync();
    put(short_address(8'h33, 2'd1, HUNT_LOW));
    end_stream(100);
    wait_quiet(200);
    check_address(8'h33, 4'b0101, HUNT_JOINED, "a resync");

    // a loss in the high half. the word written in the same cycle holds only packets from before it, so its short
    // address is still synced
    put(64'h0);
    start_stream();
    states_unsync();
    put(make_packet(8'h34, 4'd2, {4'd0, HUNT_KEPT}));
    put(make_packet(HUNT_OTHER, 4'd6, 52'h77));
    put(short_address(8'h34, 2'd0, 24'h00_BEEF));
    put(make_packet(8'h6D, 4'd9, 52'h3333_3333_3333));
    put(make_packet(8'h34, 4'd2, {4'd0, HUNT_LOST}), NEVER);
    put(SYNC_PACKET);
    states_unsync();
    put(short_address(8'h34, 2'd1, HUNT_LOW));
    end_stream(100);
    wait_quiet(200);
    check_address(8'h34, 4'b0101, HUNT_JOINED, "a loss in the high half");

    check_lossy(0, received, 1'b1, expected_total);
    reg_check(ALIGN_LOSS, 32'd2);
    reg_check(RX_DROPS, 32'd0);
    reg_check(PKTS_IN, nonpad_in(0, received));
  endtask

  // PAD packets of any context and payload, or SYNC packets, in every clk_rx cycle after a burst
  localparam int FILL_WORDS = 100;

  task automatic run_pad_fill();
    realtime entered;
    realtime latency;
    realtime worst;
    int first;
    int context_id;
    bit pending;
    logic [63:0] fill;
    string filler;
    states_clear();
    clear_received();
    word_gap = 0;
    worst = 0.0;
    start_stream();

    for (int pass = 0; pass < 2; pass++)
      for (int size = 1; size <= 9; size++) begin
        filler = pass ? "SYNC" : "PAD";
        first = received;
        context_id = 16 + int'(next_random() % 8);
        for (int p = 0; p < size; p++) begin
          if (next_random() % 3 == 0)
            context_id = 16 + int'(next_random() % 8);
          put(random_packet(context_id));
        end
        pending = low_waiting;
        entered = word_time + RX_PERIOD;

        for (int p = 0; p < 2 * FILL_WORDS; p++) begin
          if (pass == 0)
            fill = make_packet(int'(next_random() % 256), 4'd0, {next_random()[19:0], next_random()});
          else
            fill = SYNC_PACKET;
          put(fill);
          if (p == 0 && pending)
            entered = word_time + RX_PERIOD;
        end
        send_idle(60);
        wait_quiet(100);

        if (received == first || !received_last[received - 1]) begin
          fail($sformatf("no last beat for a burst of %0d packets followed by %s packets", size, filler));
          continue;
        end
        latency = received_time[received - 1] - entered;
        if (latency > worst)
          worst = latency;
        if (latency > 64.0 * core_period)
          fail($sformatf("last beat of a burst of %0d packets and %s fill sent %.1f core cycles after its last packet",
                         size, filler, latency / core_period));
      end

    check_lossy(0, received, 1'b1, expected_total);
    reg_check(RX_DROPS, 32'd0);
    reg_check(PKTS_IN, nonpad_in(0, received));
    $display("%s: last beat of a burst at most %.1f core cycles after its last packet", test_name, worst / core_period);
  endtask

  // short reset pulses in traffic. every packet is a full address with a tag of its own, so that a record sent twice
  // or out of order shows at once
  localparam int TAGS = 65536;
  localparam logic [15:0] TAG_BASE = 16'hC35A;

  logic [7:0] tag_context [TAGS];
  realtime tag_time [TAGS];
  bit tag_required [TAGS];
  int tags_sent = 0;
  int tag_next = 0;
  int tag_run_left = 0;
  int tag_run_context = -1;

  // no zero byte, so the traffic never holds the SYNC pattern
  function automatic logic [47:0] tag_address(input int tag);
    return {TAG_BASE, 2'b01, 6'(tag >> 18), 2'b01, 6'(tag >> 12), 2'b01, 6'(tag >> 6), 2'b01, 6'(tag)};
  endfunction

  function automatic int address_tag(input logic [47:0] address);
    return int'({address[29:24], address[21:16], address[13:8], address[5:0]});
  endfunction

  // runs of 1 to 6 packets. idle_per_five of every five words are followed by an idle cycle, so the default gives
  // about 0.7 words a clk_rx cycle. with sync_every set, every so many packets is a SYNC packet, which neither ends
  // nor joins a run and lets the aligner lock again within two words of an rx reset
  task automatic tagged_traffic(input int words, input int idle_per_five = 2, input int sync_every = 0);
    int next_context;
    bit sync;
    for (int p = 0; p < 2 * words; p++) begin
      sync = sync_every > 0 && p % sync_every == 0;
      if (!sync && tag_run_left == 0) begin
        do
          next_context = int'(next_random() % 256);
        while (next_context == tag_run_context);
        tag_run_context = next_context;
        tag_run_left = 1 + int'(next_random() % 6);
      end
      if (low_waiting)
        word_gap = (next_random() % 5 < 32'(5 - idle_per_five)) ? 0 : 1;
      if (sync) begin
        put(SYNC_PACKET);
        continue;
      end
      tag_run_left--;
      tag_context[tags_sent] = 8'(tag_run_context);
      tag_time[tags_sent] = $realtime;
      tag_required[tags_sent] = 1'b0;
      put(make_packet(tag_run_context, 4'd2, {4'd0, tag_address(tags_sent)}), NEVER);
      tags_sent++;
    end
    word_gap = 0;
  endtask

  // every record must be the next tag or a later one, and no required tag may be skipped. checking stops at the
  // first fault of a stream
  task automatic check_tags(input int first_beat, input int last_beat);
    check_stream(first_beat, last_beat);
    tag_next = tags_sent;
  endtask

  task automatic check_stream(input int first_beat, input int last_beat);
    logic [63:0] value;
    int tag;
    for (int b = first_beat; b < last_beat; b++)
      for (int k = 0; k < 4; k++) begin
        value = record_of(received_data[b], k);
        if (value == 64'h0)
          continue;
        tag = address_tag(value[47:0]);
        if (value[55:32] != {8'h10, TAG_BASE} || tag >= tags_sent || value[47:0] != tag_address(tag)
            || value[63:56] != tag_context[tag]) begin
          fail($sformatf("egress beat %0d slot %0d holds %016h, which no packet gave", b, k, value));
          return;
        end
        if (tag < tag_next) begin
          fail($sformatf("record of packet %0d sent again or out of order at egress beat %0d, after packet %0d", tag, b,
                         tag_next - 1));
          return;
        end
        for (int t = tag_next; t < tag; t++)
          if (tag_required[t]) begin
            fail($sformatf("record of packet %0d lost, egress beat %0d holds packet %0d", t, b, tag));
            return;
          end
        tag_next = tag + 1;
      end
    for (int t = tag_next; t < tags_sent; t++)
      if (tag_required[t]) begin
        fail($sformatf("record of packet %0d never sent", t));
        return;
      end
  endtask

  int base_packets = 0;
  int base_records = 0;
  int base_beats = 0;
  int base_words = 0;
  int base_drops = 0;
  int pulses_acted [2] = '{0, 0};

  task automatic pulse_counters();
    read_counter(PKTS_IN, base_packets);
    read_counter(RECORDS_OUT, base_records);
    read_counter(BEATS_OUT, base_beats);
    read_counter(RX_WORDS, base_words);
    read_counter(RX_DROPS, base_drops);
  endtask

  // reads around a pulse, with the hclk edges that take their address phase and end their data phase
  localparam real HCLK_PERIOD = 4.0;
  localparam int MAX_LOGGED = 256;

  // a far handshake starts at the third hclk edge after its address phase at the earliest
  localparam int START_EDGES = 3;

  logic [11:0] logged_address [MAX_LOGGED];
  logic [31:0] logged_data [MAX_LOGGED];
  bit logged_error [MAX_LOGGED];
  realtime logged_taken [MAX_LOGGED];
  realtime logged_ended [MAX_LOGGED];
  int logged_words [MAX_LOGGED];
  int logged = 0;

  realtime rx_edge = 0.0;
  realtime core_edge = 0.0;
  realtime hclk_edge = 0.0;

  always @(posedge clk_rx)
    rx_edge = $realtime;

  always @(posedge clk_core)
    core_edge = $realtime;

  always @(posedge hclk)
    hclk_edge = $realtime;

  // first edge after a time, from the last recorded one. an edge at that very time may not be recorded yet
  function automatic realtime edge_after(input realtime last, input real period, input realtime from);
    return last + period * ($floor((from - last) / period + 1.0e-6) + 1.0);
  endfunction

  // second rising edge of the domain's clock at or after a fall of its pin now, where the domain enters reset
  function automatic realtime reset_entry(input bit core);
    realtime last;
    real period;
    last = core ? core_edge : rx_edge;
    period = core ? core_period : RX_PERIOD;
    return (last == $realtime) ? last + period : last + 2.0 * period;
  endfunction

  // the pulse falls after the tenth rx edge from now and the next edge of its own clock. the first read waits for
  // the latest hclk edge from which its handshake still starts a cycle of that clock before the pulse can take
  // effect, so that the request often reaches the far domain in its reset
  task automatic wait_first_read(input bit core);
    realtime tenth;
    realtime pulse_edge;
    realtime latest;
    realtime taken;
    real period;
    period = core ? core_period : RX_PERIOD;
    tenth = edge_after(rx_edge, RX_PERIOD, $realtime) + 9.0 * RX_PERIOD;
    pulse_edge = core ? edge_after(core_edge, period, tenth) : tenth + RX_PERIOD;
    latest = pulse_edge + period - START_EDGES * HCLK_PERIOD;

    taken = edge_after(hclk_edge, HCLK_PERIOD, $realtime);
    while (taken + HCLK_PERIOD <= latest)
      taken += HCLK_PERIOD;
    if (taken - HCLK_PERIOD > $realtime)
      #(taken - HCLK_PERIOD - $realtime);
  endtask

  int pulses_in_flight = 0;
  int pairs_in_flight = 0;
  int pulses_status_late = 0;
  int pairs_status_late = 0;
  int pulses_read_late = 0;
  int flight_refused = 0;
  int flight_before = 0;
  int flight_after = 0;

  // logged reads against the reset state of one pulsed domain. entry is the earliest at which its first pulse can
  // take effect, entered a time by which a reset that acted has surely taken effect, rose the rise of its last
  // pulse, and words_from the words sent when its first pulse fell
  task automatic check_window(input bit core, input bit acted, input realtime entry, input realtime entered,
                              input realtime rose, input int prior, input int words_from, input string setting,
                              output bit seen, output bit in_flight, output bit status_late, output bit read_late);
    real period;
    realtime bound;
    string pin;
    int value;
    int most_after;
    period = core ? core_period : RX_PERIOD;
    pin = core ? "core_rst_n" : "rx_rst_n";

    // the STATUS bit follows the pin within two cycles of the domain's clock and three hclk cycles
    bound = rose + 2.0 * period + 3.0 * HCLK_PERIOD;
    seen = 1'b0;
    in_flight = 1'b0;
    status_late = 1'b0;
    read_late = 1'b0;
    for (int r = 0; r < logged; r++) begin
      if (logged_address[r] == STATUS) begin
        seen |= logged_data[r][core];
        if (logged_taken[r] > bound) begin
          status_late = 1'b1;
          if (logged_data[r][core])
            fail($sformatf("%s: STATUS reads 0x%08h at %.3f ns, %.3f ns after the last %s pulse rose", setting,
                           logged_data[r], logged_taken[r], logged_taken[r] - rose, pin));
        end
      end
      else if (logged_address[r][11:8] == (core ? 4'h2 : 4'h1)) begin
        // OKAY returns the value at the answer. the counters only grow between resets, so a value below the one read
        // before the pulse was counted after a reset, from zero and from words sent since the pulse fell. after a
        // core reset the parser takes nothing for 256 cycles, so PKTS_IN holds 0
        value = int'(logged_data[r]);
        most_after = logged_words[r] - words_from;
        if (core)
          most_after = (logged_ended[r] < entry + 256.0 * core_period) ? 0 : 2 * most_after;
        if (!logged_error[r] && value < prior && !(acted && value <= most_after))
          fail($sformatf("%s: read of 0x%03h taken at %.3f ns ended with OKAY and %0d, below the %0d read before, %s",
                         setting, logged_address[r], logged_taken[r], value, prior,
                         acted ? $sformatf("and above the %0d counted at most after the reset", most_after)
                               : "and the pulse did not act"));

        // handshake started a cycle of the domain's clock before the reset
        if (logged_taken[r] + START_EDGES * HCLK_PERIOD + period <= entry && acted && logged_ended[r] > entered) begin
          in_flight = 1'b1;
          if (logged_error[r])
            flight_refused++;
          else if (value >= prior)
            flight_before++;
          else
            flight_after++;
        end

        // the address phase lies a whole hclk cycle past the bound of STATUS, so the access cannot be refused
        if (logged_taken[r] > bound + HCLK_PERIOD) begin
          read_late = 1'b1;
          if (logged_error[r])
            fail($sformatf("%s: read of 0x%03h taken at %.3f ns, %.3f ns after the last %s pulse rose, got ERROR",
                           setting, logged_address[r], logged_taken[r], logged_taken[r] - rose, pin));
        end
      end
    end
  endtask

  // a pulse acts in each domain of its reset or in none
  task automatic reset_pulse(input bit core, input real length, input real offset);
    realtime start;
    realtime entry;
    realtime settled;
    real period;
    logic [11:0] far;
    bit done;
    bit init_seen;
    bit error_seen;
    bit status_seen;
    bit in_flight;
    bit status_late;
    bit read_late;
    bit acted;
    int prior;
    int first_beat;
    int first_tag;
    int words_before;
    int words_at_pulse;
    int words_after;
    int nonpad_all;
    int nonpad_after;
    int beats_after;
    int packets;
    int records;
    int beats;
    int words;
    int drops;
    int loss;
    int expected;
    string pin;
    string outcome;

    pin = core ? "core_rst_n" : "rx_rst_n";
    far = core ? PKTS_IN : RX_WORDS;
    period = core ? core_period : RX_PERIOD;
    first_beat = received;
    first_tag = tags_sent;
    words_before = words_sent;
    start = 0.0;
    entry = 0.0;
    done = 1'b0;
    init_seen = 1'b0;
    error_seen = 1'b0;
    logged = 0;

    start_stream();
    fork
      tagged_traffic(40);
      read_counter(far, prior);
    join
    fork
      begin
        tagged_traffic(30);
        end_stream(40);
      end
      begin
        repeat (10) @(posedge clk_rx);
        if (core)
          @(posedge clk_core);
        else
          @(posedge clk_rx);
        #(offset);
        start = $realtime;
        entry = reset_entry(core);
        words_at_pulse = words_sent;
        if (core)
          core_rst_n <= 1'b0;
        else
          rx_rst_n <= 1'b0;
        #(length);
        if (core)
          core_rst_n <= 1'b1;
        else
          rx_rst_n <= 1'b1;
        done = 1'b1;
      end
      // the first read is in flight as the pulse takes effect. STATUS is then read until a far access can no longer
      // be refused, the two in turn until 80 ns and STATUS alone until well after the context initialisation
      begin
        wait_first_read(core);
        logged_reads(far, 1);
        while (!done || $realtime < start + length + 2.0 * period + 4.0 * HCLK_PERIOD)
          logged_reads(STATUS, 2);
        while ($realtime < start + 80.0) begin
          logged_reads(far, 1);
          logged_reads(STATUS, 4);
        end
        while ($realtime < start + 400.0)
          logged_reads(STATUS, 4);
      end
    join
    wait_init();
    wait_quiet(150);

    for (int r = 0; r < logged; r++)
      if (logged_address[r] == STATUS)
        init_seen |= !logged_data[r][3];
      else
        error_seen |= logged_error[r];

    read_counter(PKTS_IN, packets);
    read_counter(RECORDS_OUT, records);
    read_counter(BEATS_OUT, beats);
    read_counter(RX_WORDS, words);
    read_counter(RX_DROPS, drops);
    read_counter(ALIGN_LOSS, loss);
    settled = start + length + 4.0 * core_period;
    words_after = words_sent - words_at_pulse;
    nonpad_all = nonpad_in(first_beat, received);
    nonpad_after = 0;
    beats_after = 0;
    for (int b = first_beat; b < received; b++)
      if (received_time[b] > settled) begin
        beats_after++;
        nonpad_after += nonpad_in(b, b + 1);
      end

    // a core pulse that acted holds STATUS bit 3 low for the initialisation, an rx pulse restarts RX_WORDS
    acted = core ? init_seen : words != base_words + words_sent - words_before;
    outcome = acted ? "acted" : "did not act";
    if (core) begin
      expected = acted ? nonpad_after : base_packets + nonpad_all;
      if (packets != expected)
        fail($sformatf("%s pulse of %.2f ns %s: PKTS_IN %0d, expected %0d", pin, length, outcome, packets, expected));
      expected = acted ? nonpad_after : base_records + nonpad_all;
      if (records != expected)
        fail($sformatf("%s pulse of %.2f ns %s: RECORDS_OUT %0d, expected %0d", pin, length, outcome, records,
                       expected));
      expected = acted ? beats_after : base_beats + received - first_beat;
      if (beats != expected)
        fail($sformatf("%s pulse of %.2f ns: BEATS_OUT %0d, expected %0d", pin, length, beats, expected));
      if (words != base_words + words_sent - words_before)
        fail($sformatf("%s pulse of %.2f ns changed RX_WORDS", pin, length));
      if (acted && drops - base_drops > words_after)
        fail($sformatf("%s pulse of %.2f ns: %0d words dropped, %0d sent after it", pin, length, drops - base_drops,
                       words_after));
    end
    else begin
      if (packets != base_packets + nonpad_all || records != base_records + nonpad_all)
        fail($sformatf("%s pulse of %.2f ns: PKTS_IN %0d and RECORDS_OUT %0d, expected %0d and %0d", pin, length,
                       packets, records, base_packets + nonpad_all, base_records + nonpad_all));
      if (init_seen)
        fail($sformatf("%s pulse of %.2f ns started the context initialisation", pin, length));
      if (acted && (words > words_after || drops > words_after || loss != 0))
        fail($sformatf("%s pulse of %.2f ns: RX_WORDS %0d, RX_DROPS %0d and ALIGN_LOSS %0d after it, %0d words sent",
                       pin, length, words, drops, loss, words_after));
    end
    check_window(core, acted, entry, entry, start + length, prior, words_at_pulse,
                 $sformatf("%s pulse of %.2f ns", pin, length), status_seen, in_flight, status_late, read_late);
    if (!acted && error_seen)
      fail($sformatf("%s pulse of %.2f ns did not act but an access to its domain got ERROR", pin, length));
    if (!acted && status_seen)
      fail($sformatf("%s pulse of %.2f ns did not act but STATUS bit %0d was read as 1", pin, length, core));
    if (!acted && drops != base_drops)
      fail($sformatf("%s pulse of %.2f ns did not act but %0d words were dropped", pin, length, drops - base_drops));

    // longer than a period of the clock that samples the pin, so it spans a rising edge
    if (!acted && length >= (core ? 1.0 : 1.4))
      fail($sformatf("%s pulse of %.2f ns did not act", pin, length));

    // records sent well before the pulse are kept, and every record is kept from a pulse that did not act
    for (int t = first_tag; t < tags_sent; t++)
      tag_required[t] = !acted || tag_time[t] < start - 100.0;
    check_tags(first_beat, received);
    pulses_acted[core] += acted;
    pulses_in_flight += in_flight;
    pulses_status_late += acted && status_late;
    pulses_read_late += acted && read_late;
    $display("%s: %s low %.2f ns at %.3f ns %s, %0d of %0d records delivered", test_name, pin, length, start, outcome,
             nonpad_all, tags_sent - first_tag);
    pulse_counters();
  endtask

  task automatic reset_low(input bit core, input real length);
    if (core)
      core_rst_n <= 1'b0;
    else
      rx_rst_n <= 1'b0;
    #(length);
    if (core)
      core_rst_n <= 1'b1;
    else
      rx_rst_n <= 1'b1;
  endtask

  // two pulses in dense traffic, the second falling gap cycles of the first pin's clock after the first rises. the
  // pair is judged as one, so a domain that either pulse acted in must show it in its counters
  int pairs_acted = 0;

  task automatic reset_pair(input bit first_core, input bit second_core, input real first_length,
                            input real second_length, input int gap, input real offset, input int idle_per_five);
    bit core [2];
    real length [2];
    realtime start [2];
    realtime entry [2];
    realtime entered;
    int words_at_pulse [2];
    logic [11:0] far;
    bit done;
    bit rx_seen;
    bit core_seen;
    bit init_seen;
    bit error_seen;
    bit rx_in_flight;
    bit core_in_flight;
    bit rx_status_late;
    bit core_status_late;
    bit read_late;
    bit has_rx;
    bit has_core;
    bit rx_acted;
    bit core_acted;
    int first_rx;
    int last_rx;
    int first_core_pulse;
    int last_core_pulse;
    int first_beat;
    int first_tag;
    int words_before;
    int rx_words_after;
    int core_words_after;
    int nonpad_all;
    int nonpad_after;
    int beats_after;
    int packets;
    int records;
    int beats;
    int words;
    int drops;
    int loss;
    int expected;
    int prior;
    realtime settled;
    string pin [2];
    string unit;
    string pair;
    string outcome;

    core = '{first_core, second_core};
    length = '{first_length, second_length};
    has_core = first_core || second_core;
    has_rx = !first_core || !second_core;
    first_rx = first_core ? 1 : 0;
    last_rx = second_core ? 0 : 1;
    first_core_pulse = first_core ? 0 : 1;
    last_core_pulse = second_core ? 1 : 0;
    for (int p = 0; p < 2; p++)
      pin[p] = core[p] ? "core_rst_n" : "rx_rst_n";
    unit = (gap == 1) ? "cycle" : "cycles";
    pair = $sformatf("%s %.2f ns and %s %.2f ns %0d %s apart", pin[0], first_length, pin[1], second_length, gap,
                     unit);
    first_beat = received;
    first_tag = tags_sent;
    words_before = words_sent;
    far = first_core ? PKTS_IN : RX_WORDS;
    start = '{0.0, 0.0};
    entry = '{0.0, 0.0};
    done = 1'b0;
    rx_seen = 1'b0;
    core_seen = 1'b0;
    init_seen = 1'b0;
    error_seen = 1'b0;
    rx_in_flight = 1'b0;
    core_in_flight = 1'b0;
    rx_status_late = 1'b0;
    core_status_late = 1'b0;
    logged = 0;

    // the lead traffic runs long enough that some records are sent more than 100 ns before the pair
    start_stream();
    fork
      tagged_traffic(80, idle_per_five, 4);
      read_counter(far, prior);
    join
    fork
      begin
        tagged_traffic(50, idle_per_five, 4);
        end_stream(40);
      end
      begin
        repeat (10) @(posedge clk_rx);
        if (first_core)
          @(posedge clk_core);
        else
          @(posedge clk_rx);
        #(offset);
        for (int p = 0; p < 2; p++) begin
          if (p == 1)
            #(gap * (first_core ? core_period : RX_PERIOD));
          start[p] = $realtime;
          entry[p] = reset_entry(core[p]);
          words_at_pulse[p] = words_sent;
          reset_low(core[p], length[p]);
        end
        done = 1'b1;
      end
      // a read of the first pin's domain in flight at the first pulse, then STATUS back to back
      begin
        wait_first_read(first_core);
        logged_reads(far, 1);
        while (!done || $realtime < start[1] + 120.0)
          logged_reads(STATUS, 4);
      end
    join
    wait_init();
    wait_quiet(150);

    for (int r = 0; r < logged; r++)
      if (logged_address[r] == STATUS)
        init_seen |= !logged_data[r][3];
      else
        error_seen |= logged_error[r];

    read_counter(PKTS_IN, packets);
    read_counter(RECORDS_OUT, records);
    read_counter(BEATS_OUT, beats);
    read_counter(RX_WORDS, words);
    read_counter(RX_DROPS, drops);
    read_counter(ALIGN_LOSS, loss);
    rx_words_after = words_sent - words_at_pulse[first_rx];
    core_words_after = words_sent - words_at_pulse[first_core_pulse];
    settled = start[last_core_pulse] + length[last_core_pulse] + 4.0 * core_period;
    nonpad_all = nonpad_in(first_beat, received);
    nonpad_after = 0;
    beats_after = 0;
    for (int b = first_beat; b < received; b++)
      if (received_time[b] > settled) begin
        beats_after++;
        nonpad_after += nonpad_in(b, b + 1);
      end

    rx_acted = has_rx && words != base_words + words_sent - words_before;
    core_acted = has_core && init_seen;
    if (rx_acted && core_acted)
      outcome = "acted in rx and core";
    else if (rx_acted)
      outcome = "acted in rx";
    else if (core_acted)
      outcome = "acted in core";
    else
      outcome = "did not act";

    // core domain
    if (!has_core && init_seen)
      fail($sformatf("pair of %s started the context initialisation", pair));
    if (!has_rx && words != base_words + words_sent - words_before)
      fail($sformatf("pair of %s changed RX_WORDS", pair));
    expected = core_acted ? nonpad_after : base_packets + nonpad_all;
    if (packets != expected)
      fail($sformatf("pair of %s %s: PKTS_IN %0d, expected %0d", pair, outcome, packets, expected));
    expected = core_acted ? nonpad_after : base_records + nonpad_all;
    if (records != expected)
      fail($sformatf("pair of %s %s: RECORDS_OUT %0d, expected %0d", pair, outcome, records, expected));
    expected = core_acted ? beats_after : base_beats + received - first_beat;
    if (beats != expected)
      fail($sformatf("pair of %s %s: BEATS_OUT %0d, expected %0d", pair, outcome, beats, expected));

    // rx domain. an rx reset restarts RX_DROPS, and words dropped during a core reset count from there
    if (rx_acted && (words > rx_words_after || drops > rx_words_after || loss != 0))
      fail($sformatf("pair of %s %s: RX_WORDS %0d, RX_DROPS %0d and ALIGN_LOSS %0d, %0d words sent after it",
                     pair, outcome, words, drops, loss, rx_words_after));
    if (!rx_acted && core_acted && drops - base_drops > core_words_after)
      fail($sformatf("pair of %s %s: %0d words dropped, %0d sent after it", pair, outcome, drops - base_drops,
                     core_words_after));
    if (!rx_acted && !core_acted && drops != base_drops)
      fail($sformatf("pair of %s did not act, but %0d words were dropped", pair, drops - base_drops));

    // hclk view. where the first pulse of a domain is long enough to act, the domain has surely entered reset at its
    // entry, and otherwise at that of the last
    if (has_rx) begin
      entered = entry[length[first_rx] >= 1.4 ? first_rx : last_rx];
      check_window(1'b0, rx_acted, entry[first_rx], entered, start[last_rx] + length[last_rx],
                   first_core ? 0 : prior, words_at_pulse[first_rx], {"pair of ", pair}, rx_seen, rx_in_flight,
                   rx_status_late, read_late);
    end
    if (has_core) begin
      entered = entry[length[first_core_pulse] >= 1.0 ? first_core_pulse : last_core_pulse];
      check_window(1'b1, core_acted, entry[first_core_pulse], entered,
                   start[last_core_pulse] + length[last_core_pulse], first_core ? prior : 0,
                   words_at_pulse[first_core_pulse], {"pair of ", pair}, core_seen, core_in_flight, core_status_late,
                   read_late);
    end
    if (!(first_core ? core_acted : rx_acted) && error_seen)
      fail($sformatf("pair of %s %s, but the read of 0x%03h got ERROR", pair, outcome, far));
    if (!rx_acted && rx_seen)
      fail($sformatf("pair of %s %s, but STATUS bit 0 was read as 1", pair, outcome));
    if (!core_acted && core_seen)
      fail($sformatf("pair of %s %s, but STATUS bit 1 was read as 1", pair, outcome));

    for (int p = 0; p < 2; p++)
      if (length[p] >= (core[p] ? 1.0 : 1.4) && !(core[p] ? core_acted : rx_acted))
        fail($sformatf("pair of %s: pulse %0d did not act", pair, p + 1));

    $display("%s: pair of %s at %.3f ns %s, %0d of %0d records delivered", test_name, pair, start[0], outcome,
             nonpad_all, tags_sent - first_tag);
    for (int t = first_tag; t < tags_sent; t++)
      tag_required[t] = !(rx_acted || core_acted) || tag_time[t] < start[0] - 100.0;
    check_tags(first_beat, received);
    pairs_acted += rx_acted || core_acted;
    pairs_in_flight += rx_in_flight || core_in_flight;
    pairs_status_late += (rx_acted || core_acted) && (!rx_acted || rx_status_late)
                         && (!core_acted || core_status_late);
    pulse_counters();
  endtask

  task automatic run_reset_pulses();
    real core_lengths [12] = '{0.25, 0.4, 0.55, 0.7, 0.8, 0.9, 1.0, 1.0, 1.1, 1.2, 1.5, 2.0};
    real rx_lengths [12] = '{0.3, 0.5, 0.7, 0.9, 1.0, 1.2, 1.4, 1.8, 2.5, 2.5, 3.0, 4.0};
    real core_pair_lengths [8] = '{0.3, 0.5, 0.7, 0.9, 1.0, 1.2, 1.5, 2.0};
    real rx_pair_lengths [8] = '{0.3, 0.5, 0.8, 1.1, 1.4, 1.6, 1.8, 2.0};
    bit first_cores [4] = '{1'b0, 1'b1, 1'b0, 1'b1};
    bit second_cores [4] = '{1'b0, 1'b1, 1'b1, 1'b0};
    real phase;
    real first_length;
    real second_length;
    int index;
    int pick;
    int first_beat;
    clear_received();
    pulse_counters();
    for (int i = 0; i < 12; i++) begin
      phase = 0.05 + 0.37 * i;
      phase = phase - $floor(phase);
      reset_pulse(1'b1, core_lengths[i], phase * core_period);
      reset_pulse(1'b0, rx_lengths[i], phase * RX_PERIOD);
    end

    // pairs of pulses, each gap at two phases. in the first pass every pulse is long enough to act
    for (int pass = 0; pass < 2; pass++)
      for (int kind = 0; kind < 4; kind++)
        for (int gap = 1; gap <= 20; gap++) begin
          index = 80 * pass + 20 * kind + gap - 1;
          phase = 0.05 + 0.37 * index;
          phase = phase - $floor(phase);
          pick = 4 * (1 - pass) + gap % 4;
          first_length = first_cores[kind] ? core_pair_lengths[pick] : rx_pair_lengths[pick];
          pick = 4 * (1 - pass) + (gap + 1) % 4;
          second_length = second_cores[kind] ? core_pair_lengths[pick] : rx_pair_lengths[pick];
          reset_pair(first_cores[kind], second_cores[kind], first_length, second_length, gap,
                     phase * (first_cores[kind] ? core_period : RX_PERIOD), index % 3);
        end

    // every record of a last stream is kept
    first_beat = received;
    start_stream();
    tagged_traffic(40);
    end_stream(40);
    wait_quiet(150);
    for (int t = tag_next; t < tags_sent; t++)
      tag_required[t] = 1'b1;
    check_tags(first_beat, received);
    $display("%s: %0d of 12 core_rst_n pulses and %0d of 12 rx_rst_n pulses acted, %0d of 160 pairs acted", test_name,
             pulses_acted[1], pulses_acted[0], pairs_acted);
    $display("%s: of the pulses and pairs that acted, %0d and %0d had a read in flight at the reset, %0d and %0d %s",
             test_name, pulses_in_flight, pairs_in_flight, pulses_status_late, pairs_status_late,
             $sformatf("a STATUS read past its bound, and %0d pulses a far read past it", pulses_read_late));
    $display("%s: reads in flight at a reset that acted: %0d ERROR, %0d OKAY with a value from before it, %0d %s",
             test_name, flight_refused, flight_before, flight_after, "from after");
  endtask

  // pipelined reads of queued_address. each address phase goes out in the cycle in which the data phase before it
  // ends, and is numbered by the rising edge of hclk that takes it, counted from the rise of hresetn
  localparam int MAX_QUEUED = 32;
  localparam real DRIVE_DELAY = 0.2;
  logic [11:0] queued_address [MAX_QUEUED];
  logic [31:0] queued_data [MAX_QUEUED];
  bit queued_error [MAX_QUEUED];
  int queued_waits [MAX_QUEUED];
  int queued_edge [MAX_QUEUED];

  task automatic queued_reads(input int count);
    int current;
    int next;
    int edges;
    bit error_first;
    current = -1;
    next = 0;
    edges = 0;
    error_first = 1'b0;

    // hclk reaches the slave through its clock controller, and under Verilator an address driven at the edge itself
    // can reach the slave's address register in that edge while its decode still sees the old one. the master
    // therefore drives 0.2 ns after each edge
    #(DRIVE_DELAY);
    hsel <= 1'b1;
    htrans <= 2'b10;
    haddr <= queued_address[0];
    hwrite <= 1'b0;
    hsize <= 3'd2;
    while (current >= 0 || next < count) begin
      @(posedge hclk);
      edges = hresetn ? edges + 1 : 0;

      // wait state
      if (!hready) begin
        if (current < 0)
          continue;
        queued_waits[current]++;
        if (error_first && !hresp)
          fail($sformatf("ERROR response withdrawn at 0x%03h", queued_address[current]));
        error_first |= hresp;
        if (queued_waits[current] > 200) begin
          fail($sformatf("no response to the access at 0x%03h", queued_address[current]));
          hsel <= 1'b0;
          htrans <= 2'b00;
          return;
        end
        continue;
      end

      // data phase ends, next address phase taken
      if (current >= 0) begin
        queued_data[current] = hrdata;
        queued_error[current] = hresp;
        if (hresp && !error_first)
          fail($sformatf("one-cycle ERROR response at 0x%03h", queued_address[current]));
      end
      error_first = 1'b0;
      current = (next < count) ? next : -1;
      if (current >= 0) begin
        queued_edge[current] = edges;
        queued_waits[current] = 0;
        next++;
      end
      #(DRIVE_DELAY);
      if (next < count)
        haddr <= queued_address[next];
      else begin
        hsel <= 1'b0;
        htrans <= 2'b00;
      end
    end
  endtask

  function automatic logic [31:0] far_reset_value(input logic [11:0] address);
    return (address == RX_CTRL) ? 32'h1 : 32'h0;
  endfunction

  // transfers before first_taken get OKAY, zero and no wait state. later ones read STATUS with neither domain in
  // reset and every far register at its reset value, since no word is sent
  task automatic check_queued(input int count, input int first_taken, input string setting, inout int taken,
                              inout int worst_waits);
    for (int t = 0; t < count; t++) begin
      if (queued_error[t])
        fail($sformatf("%s: read of 0x%03h at edge %0d got ERROR after %0d wait states", setting, queued_address[t],
                       queued_edge[t], queued_waits[t]));
      else if (queued_edge[t] < first_taken) begin
        if (queued_data[t] != 32'h0 || queued_waits[t] != 0)
          fail($sformatf("%s: read of 0x%03h at edge %0d returned 0x%08h after %0d wait states", setting,
                         queued_address[t], queued_edge[t], queued_data[t], queued_waits[t]));
      end
      else if (queued_address[t] == STATUS) begin
        if (queued_data[t][1:0] != 2'b00)
          fail($sformatf("%s: STATUS reads 0x%08h at edge %0d", setting, queued_data[t], queued_edge[t]));
      end
      else if (queued_data[t] != far_reset_value(queued_address[t]))
        fail($sformatf("%s: 0x%03h reads 0x%08h at edge %0d, expected 0x%08h", setting, queued_address[t],
                       queued_data[t], queued_edge[t], far_reset_value(queued_address[t])));
      if (queued_edge[t] >= first_taken) begin
        taken++;
        if (queued_waits[t] > worst_waits)
          worst_waits = queued_waits[t];
      end
    end
  endtask

  // reads of one address into the log of the reset tests, pipelined as queued_reads issues them. hclk must run
  // throughout, since the edge times are counted back from the last one
  task automatic logged_reads(input logic [11:0] address, input int count);
    int last_edge;
    for (int t = 0; t < count; t++)
      queued_address[t] = address;
    queued_reads(count);
    last_edge = queued_edge[count - 1] + queued_waits[count - 1] + 1;
    for (int t = 0; t < count; t++) begin
      if (logged == MAX_LOGGED) begin
        fail("read log full");
        return;
      end
      logged_address[logged] = address;
      logged_data[logged] = queued_data[t];
      logged_error[logged] = queued_error[t];
      logged_taken[logged] = hclk_edge - HCLK_PERIOD * (last_edge - queued_edge[t]);
      logged_ended[logged] = hclk_edge - HCLK_PERIOD * (last_edge - queued_edge[t] - queued_waits[t] - 1);
      logged_words[logged] = words_sent;
      logged++;
    end
  endtask

  // the rx and core pins are released first, in either order, and hresetn last with reads running across its rise
  task automatic run_hresetn_last();
    logic [11:0] far [8] = '{RX_WORDS, RX_CTRL, ALIGN_LOSS, RX_DROPS, PKTS_IN, BEATS_OUT, RECORDS_OUT, CORE_CTRL};
    bit core_first;
    int lead;
    int count;
    int taken;
    int worst_waits;
    real gap;
    real delay;
    real phase;
    real shortest;
    real longest;
    realtime domains_out;
    realtime released;
    string first_pin;
    string second_pin;
    string setting;
    taken = 0;
    worst_waits = 0;
    shortest = 1.0e9;
    longest = 0.0;

    // lead edges before the rise, even or odd, so that each register is read at edge 3 in one of its two passes
    for (int i = 0; i < 16; i++) begin
      core_first = i < 8;
      first_pin = core_first ? "core_rst_n" : "rx_rst_n";
      second_pin = core_first ? "rx_rst_n" : "core_rst_n";
      lead = core_first ? 2 + i % 2 : 5 - i % 2;
      count = lead + 12;
      for (int t = 0; t < count; t++)
        queued_address[t] = (t % 2 == 0) ? STATUS : far[i % 8];

      // all three resets together
      #(real'(next_random() % 4000) / 1000.0);
      core_rst_n = 1'b0;
      rx_rst_n = 1'b0;
      hresetn = 1'b0;
      #40.0;
      gap = real'(next_random() % 5001) / 1000.0;
      if (core_first) begin
        core_rst_n = 1'b1;
        #(gap);
        rx_rst_n = 1'b1;
      end
      else begin
        rx_rst_n = 1'b1;
        #(gap);
        core_rst_n = 1'b1;
      end
      domains_out = $realtime;

      // hresetn last
      delay = 64.0 + real'(next_random() % 232001) / 1000.0;
      phase = 0.2 + real'(next_random() % 3601) / 1000.0;
      #(delay - 4.0 * (lead + 1));
      @(posedge hclk);
      released = 0.0;
      fork
        queued_reads(count);
        begin
          repeat (lead) @(posedge hclk);
          #(phase);
          hresetn = 1'b1;
          released = $realtime;
        end
      join
      setting = $sformatf("%s first, %s %.3f ns later, hresetn %.3f ns after at %.3f ns", first_pin, second_pin, gap,
                          released - domains_out, released);
      check_queued(count, 3, setting, taken, worst_waits);
      if (released - domains_out < shortest)
        shortest = released - domains_out;
      if (released - domains_out > longest)
        longest = released - domains_out;
      wait_init();
    end
    $display("%s: hresetn released %.1f to %.1f ns after the other pins, %0d reads taken, %0d wait states at most",
             test_name, shortest, longest, taken, worst_waits);
  endtask

  // an access to a far register with a pulse of its domain's reset, falling a quarter cycle after the edges-th edge of
  // that clock after the hclk edge lead edges from now. the address phase is taken at the second edge. the pin is
  // low for 1.5 cycles, so it spans exactly one rising edge
  task automatic pulsed_access(input bit core, input bit write, input logic [11:0] address, input logic [31:0] wdata,
                               input int lead, input int edges, output logic [31:0] data, output bit error,
                               output realtime fell, output realtime ended);
    int cycles;
    fell = 0.0;
    ended = 0.0;
    fork
      begin
        ahb_transfer(write, address, 3'd2, wdata, data, error, cycles);
        ended = $realtime;
      end
      begin
        repeat (lead) @(posedge hclk);
        far_edges(core, edges);
        #(0.25 * far_period(core));
        fell = $realtime;
        reset_low(core, 1.5 * far_period(core));
      end
    join
  endtask

  // an rx or core reset that begins and ends while hclk is stopped, then accesses of its domain about a pulse of
  // one cycle of its clock with hclk running
  task automatic run_hclk_stopped();
    logic [11:0] rx_registers [4] = '{RX_WORDS, RX_CTRL, ALIGN_LOSS, RX_DROPS};
    logic [11:0] core_registers [4] = '{PKTS_IN, BEATS_OUT, RECORDS_OUT, CORE_CTRL};
    logic [11:0] far;
    logic [31:0] data;
    bit core;
    bit error;
    int taken;
    int worst_waits;
    int lead;
    int edges;
    int prior;
    int counted;
    int read_refused;
    int read_before;
    int read_after;
    int write_refused;
    int write_before;
    int write_after;
    real delay;
    real shortest;
    real longest;
    realtime rose;
    realtime fell;
    realtime ended;
    string pin;
    string setting;
    taken = 0;
    worst_waits = 0;
    read_refused = 0;
    read_before = 0;
    read_after = 0;
    write_refused = 0;
    write_before = 0;
    write_after = 0;
    shortest = 1.0e9;
    longest = 0.0;

    for (int i = 0; i < 8; i++) begin
      core = i % 2;
      pin = core ? "core_rst_n" : "rx_rst_n";
      far = core ? core_registers[i / 2] : rx_registers[i / 2];
      for (int t = 0; t < 8; t++)
        queued_address[t] = (t % 2 == 0) ? STATUS : far;

      // reset while hclk is stopped
      #(real'(next_random() % 4000) / 1000.0);
      hclk_on = 1'b0;
      @(negedge hclk);
      #(10.0 + real'(next_random() % 4000) / 1000.0);
      if (core)
        core_rst_n = 1'b0;
      else
        rx_rst_n = 1'b0;
      #40.0;
      if (core)
        core_rst_n = 1'b1;
      else
        rx_rst_n = 1'b1;
      rose = $realtime;

      // restart, first address phase at the first rising edge
      delay = 100.0 + real'(next_random() % 200001) / 1000.0;
      #(delay);
      hclk_on = 1'b1;
      queued_reads(8);
      setting = $sformatf("%s low 40 ns with hclk stopped, hclk restarted %.3f ns later at %.3f ns", pin, delay,
                          rose + delay);
      check_queued(8, 1, setting, taken, worst_waits);
      if (delay < shortest)
        shortest = delay;
      if (delay > longest)
        longest = delay;
      wait_init();
    end

    // one-cycle pulse about a handshake, falling 1 to 4 edges of its clock after the address phase, before the
    // start, or after the hclk edge that comes just before the earliest start. a read gets ERROR or OKAY with the
    // count from before the reset or from after it, which is 0 since no word follows
    for (int k = 0; k < 16; k++) begin
      core = k % 2;
      lead = (k < 8) ? 2 : 1 + START_EDGES;
      edges = 1 + (k / 2) % 4;
      pin = core ? "core_rst_n" : "rx_rst_n";
      far = core ? PKTS_IN : RX_WORDS;
      if (core)
        packets_decoded(prior);
      else begin
        repeat (4)
          send_word(128'h0);
        send_idle(8);
        read_counter(RX_WORDS, prior);
      end
      pulsed_access(core, 1'b0, far, 32'h0, lead, edges, data, error, fell, ended);
      setting = $sformatf("read of 0x%03h with a %s pulse of %.3f ns at %.3f ns, %0d %s after the address phase",
                          far, pin, 1.5 * far_period(core), fell, lead, "hclk edges");
      if (fell >= ended)
        fail($sformatf("%s: the pulse fell after the read had ended at %.3f ns", setting, ended));
      else if (error)
        read_refused++;
      else if (data == prior)
        read_before++;
      else if (data == 32'h0)
        read_after++;
      else
        fail($sformatf("%s: OKAY with %0d, expected %0d from before the reset or 0 from after it", setting, data,
                       prior));
      wait_init();
      read_counter(far, counted);
      if (counted != 0)
        fail($sformatf("%s: 0x%03h reads %0d after the pulse, not its reset value 0", setting, far, counted));
    end

    // the same pulses of rx_rst_n about a write of 0x0 to RX_CTRL. ERROR must leave the reset value
    for (int k = 0; k < 8; k++) begin
      lead = (k < 4) ? 2 : 1 + START_EDGES;
      edges = 1 + k % 4;
      pulsed_access(1'b0, 1'b1, RX_CTRL, 32'h0, lead, edges, data, error, fell, ended);
      setting = $sformatf("write of 0x0 to RX_CTRL with a rx_rst_n pulse of %.3f ns at %.3f ns, %0d %s",
                          1.5 * RX_PERIOD, fell, lead, "hclk edges after the address phase");
      wait_init();
      reg_read(RX_CTRL, data);
      if (fell >= ended)
        fail($sformatf("%s: the pulse fell after the write had ended at %.3f ns", setting, ended));
      else if (error && data != 32'h1)
        fail($sformatf("%s: ERROR, and RX_CTRL reads 0x%08h", setting, data));
      else if (data != 32'h0 && data != 32'h1)
        fail($sformatf("%s: OKAY, and RX_CTRL reads 0x%08h", setting, data));
      else if (error)
        write_refused++;
      else if (data == 32'h0)
        write_after++;
      else
        write_before++;
      if (data != 32'h1)
        reg_write(RX_CTRL, 32'h1);
    end
    $display("%s: hclk restarted %.1f to %.1f ns after a reset, %0d reads, %0d wait states at most", test_name,
             shortest, longest, taken, worst_waits);
    $display("%s: 16 one-cycle resets about a read %0d ERROR, %0d OKAY from before, %0d from after, %s", test_name,
             read_refused, read_before, read_after,
             $sformatf("8 about a write %0d ERROR, %0d OKAY before, %0d after", write_refused, write_before,
                       write_after));
  endtask

  // far clock stop and restart
  function automatic real far_period(input bit core);
    return core ? core_period : rx_period;
  endfunction

  // draws that follow +seed through the sink's LFSR
  function automatic int free_draw(input int range);
    return int'((next_random() ^ 32'(lfsr)) % 32'(range));
  endfunction

  function automatic real free_fraction();
    return 0.05 + 0.9 * real'(free_draw(1000)) / 1000.0;
  endfunction

  task automatic far_clock_stop(input bit core);
    if (core)
      core_clock_on = 1'b0;
    else
      rx_clock_on = 1'b0;
    #(far_period(core));
  endtask

  // the first rising edge comes at first_edge, which must lie at least half a period ahead
  task automatic far_clock_start(input bit core, input realtime first_edge);
    #(first_edge - (core ? core_low : rx_period / 2.0) - $realtime);
    if (core)
      core_clock_on = 1'b1;
    else
      rx_clock_on = 1'b1;
  endtask

  task automatic far_clock_restart(input bit core);
    far_clock_start(core, $realtime + far_period(core) * (0.5 + free_fraction()));
  endtask

  task automatic far_edges(input bit core, input int count);
    repeat (count)
      if (core)
        @(posedge clk_core);
      else
        @(posedge clk_rx);
  endtask

  // first edge at least half a period from now in the series through start + phase periods
  function automatic realtime series_edge(input realtime start, input real phase, input real period);
    realtime target;
    target = start + phase * period;
    return target - period * $floor((target - 0.5 * period - $realtime) / period);
  endfunction

  // an access to a far register whose clock gives exactly edges rising edges after the handshake's start, the first
  // phase periods after it, and then stops
  task automatic stopped_access(input bit core, input bit write, input int edges, input real phase,
                                input logic [11:0] address, input logic [31:0] wdata, input string setting,
                                output logic [31:0] data, output bit error, output int cycles);
    realtime start;
    far_clock_stop(core);
    @(posedge hclk);
    start = $realtime + (2 + START_EDGES) * HCLK_PERIOD;
    fork
      ahb_transfer(write, address, 3'd2, wdata, data, error, cycles);
      begin
        far_clock_start(core, series_edge(start, phase, far_period(core)));
        #(start - $realtime);
        far_edges(core, edges);
        if (core)
          core_clock_on = 1'b0;
        else
          rx_clock_on = 1'b0;
      end
    join
    if (error && (cycles < 64 || cycles > 68))
      fail($sformatf("%s: ERROR after %0d hclk cycles, expected the time-out of 64", setting, cycles));
  endtask

  task automatic stopped_read(input bit core, input int edges, input real phase, input logic [11:0] address,
                              input logic [31:0] value, input string setting, output bit error, output int cycles);
    logic [31:0] data;
    stopped_access(core, 1'b0, edges, phase, address, 32'h0, setting, data, error, cycles);
    if (!error && data != value)
      fail($sformatf("%s: OKAY with 0x%08h, expected 0x%08h", setting, data, value));
  endtask

  task automatic packets_decoded(output int packets);
    read_counter(PKTS_IN, packets);
    if (packets != 0)
      return;
    clear_received();
    start_stream();
    filler_words(40, OPTIONAL);
    end_stream(100);
    wait_quiet(200);
    read_counter(PKTS_IN, packets);
    if (packets == 0)
      fail("PKTS_IN reads 0 after 40 words of traffic");
  endtask

  // a read to a far domain whose clock stops with the request on its way, then an access to the other domain, then
  // the clock runs again. a write to the same domain follows while its clock is still stopped. last, a write is
  // stopped in the same way and other write data goes over the bus before the restart
  task automatic run_stopped_far_clock();
    logic [31:0] data;
    logic [31:0] counted;
    bit error;
    bit after;
    bit ended;
    int cycles;
    int words;
    int packets;
    int timeouts [2] = '{0, 0};
    int answered [2] = '{0, 0};
    int written;
    int refused;
    int carried;
    int delay;
    int fewest;
    int most;
    real phase;
    string unit;
    string setting;
    written = 0;
    refused = 0;
    carried = 0;
    fewest = 1000;
    most = 0;
    word_gap = 0;

    // rx read, core write
    for (int i = 0; i < 16; i++) begin
      phase = free_fraction();
      read_counter(RX_WORDS, words);
      unit = (i % 4 == 1) ? "edge" : "edges";
      setting = $sformatf("read of RX_WORDS, clk_rx stopped %0d %s after the start, first edge %.2f cycles after it",
                          i % 4, unit, phase);
      stopped_read(1'b0, i % 4, phase, RX_WORDS, words, setting, error, cycles);
      setting = $sformatf("%s, ended with %s at %.3f ns", setting, error ? "ERROR" : "OKAY", $realtime);
      timeouts[0] += error;
      answered[0] += !error;
      if (error && cycles < fewest)
        fewest = cycles;
      if (error && cycles > most)
        most = cycles;
      reg_write(CORE_CTRL, 32'h0);
      far_clock_restart(1'b0);
      far_edges(1'b0, 30);
      reg_read(RX_CTRL, data);
      if (data != 32'h1)
        fail($sformatf("%s: RX_CTRL reads 0x%08h after clk_rx ran again", setting, data));
      repeat (4)
        send_word(128'h0);
      send_idle(8);
      reg_read(RX_WORDS, counted);
      if (counted != words + 4)
        fail($sformatf("%s: RX_WORDS reads %0d after 4 more words, %0d before", setting, counted, words));
      if (data != 32'h1)
        reg_write(RX_CTRL, 32'h1);
    end

    // core read, rx write
    for (int i = 0; i < 16; i++) begin
      phase = free_fraction();
      packets_decoded(packets);
      unit = (i % 4 == 1) ? "edge" : "edges";
      setting = $sformatf("read of PKTS_IN, clk_core stopped %0d %s after the start, first edge %.2f cycles after it",
                          i % 4, unit, phase);
      stopped_read(1'b1, i % 4, phase, PKTS_IN, packets, setting, error, cycles);
      setting = $sformatf("%s, ended with %s at %.3f ns", setting, error ? "ERROR" : "OKAY", $realtime);
      timeouts[1] += error;
      answered[1] += !error;
      if (error && cycles < fewest)
        fewest = cycles;
      if (error && cycles > most)
        most = cycles;
      reg_write(RX_CTRL, 32'h1);
      far_clock_restart(1'b1);
      far_edges(1'b1, 30);
      reg_read(PKTS_IN, data);
      if (data != packets)
        fail($sformatf("%s: PKTS_IN reads %0d after clk_core ran again, %0d before", setting, data, packets));
      reg_read(RX_CTRL, data);
      if (data != 32'h1)
        fail($sformatf("%s: RX_CTRL reads 0x%08h after clk_core ran again", setting, data));
    end

    // a write to the stopped domain, which must wait behind the open handshake. clk_rx runs again between 2 and 40
    // cycles into the write's wait, or after the write has ended. a later restart can let the write start and still
    // time out, and the write may then take effect after its ERROR
    for (int i = 0; i < 8; i++) begin
      phase = free_fraction();
      after = i % 2;
      delay = 2 + free_draw(39);
      read_counter(RX_WORDS, words);
      setting = $sformatf("read of RX_WORDS, clk_rx stopped 1 edge after the start, first edge %.2f cycles after it",
                          phase);
      stopped_read(1'b0, 1, phase, RX_WORDS, words, setting, error, cycles);
      if (!error)
        fail($sformatf("%s: OKAY, expected ERROR", setting));
      ended = 1'b0;
      fork
        begin
          ahb_transfer(1'b1, RX_CTRL, 3'd2, 32'h0, data, error, cycles);
          ended = 1'b1;
        end
        begin
          repeat (2) @(posedge hclk);
          if (after)
            wait (ended);
          else
            repeat (delay) @(posedge hclk);
          far_clock_restart(1'b0);
        end
      join
      setting = after ? "after its end" : $sformatf("%0d cycles after its address phase", delay);
      setting = $sformatf("write of 0x0 to RX_CTRL behind a read that timed out, clk_rx restarted %s, %s after %0d %s",
                          setting, error ? "ERROR" : "OKAY", cycles, $sformatf("cycles at %.3f ns", $realtime));
      far_edges(1'b0, 30);
      reg_read(RX_CTRL, data);
      if (data != (error ? 32'h1 : 32'h0))
        fail($sformatf("%s: RX_CTRL reads 0x%08h", setting, data));
      written += !error;
      refused += error;
      if (data != 32'h1)
        reg_write(RX_CTRL, 32'h1);
    end

    // a write of 0x0 to RX_CTRL that times out with clk_rx stopped 0 to 2 edges after its start, then writes of 0x1
    // to CORE_CTRL and 0xFFFFFFFF to SCRATCH. once clk_rx runs, the rx side must take the write's own data, so rx
    // enable is off and further words are not counted
    for (int i = 0; i < 12; i++) begin
      phase = free_fraction();
      read_counter(RX_WORDS, words);
      unit = (i % 3 == 1) ? "edge" : "edges";
      setting = $sformatf("write of RX_CTRL, clk_rx stopped %0d %s after the start, first edge %.2f cycles after it",
                          i % 3, unit, phase);
      stopped_access(1'b0, 1'b1, i % 3, phase, RX_CTRL, 32'h0, setting, data, error, cycles);
      if (!error)
        fail($sformatf("%s: OKAY, expected ERROR", setting));
      setting = $sformatf("%s, ended with %s at %.3f ns", setting, error ? "ERROR" : "OKAY", $realtime);
      reg_write(CORE_CTRL, 32'h1);
      reg_write(SCRATCH, 32'hFFFF_FFFF);
      far_clock_restart(1'b0);
      far_edges(1'b0, 30);
      reg_read(RX_CTRL, data);
      if (data != 32'h0)
        fail($sformatf("%s: RX_CTRL reads 0x%08h after clk_rx ran again", setting, data));
      repeat (4)
        send_word(128'h0);
      send_idle(8);
      reg_read(RX_WORDS, counted);
      if (counted != words)
        fail($sformatf("%s: RX_WORDS reads %0d after 4 more words, %0d before", setting, counted, words));
      carried += (data == 32'h0 && counted == words);
      reg_write(RX_CTRL, 32'h1);
    end
    $display("%s: 16 rx reads %0d ERROR %0d OKAY, 16 core reads %0d ERROR %0d OKAY, ERROR after %0d to %0d %s %s",
             test_name, timeouts[0], answered[0], timeouts[1], answered[1], fewest, most,
             $sformatf("cycles, 8 rx writes behind a timed-out read %0d OKAY %0d ERROR,", written, refused),
             $sformatf("12 timed-out rx writes %0d carried out as themselves", carried));
  endtask

  // a read with a write queued behind it, whose address phase goes out in the cycle in which the read's data phase
  // ends. the master drives 0.2 ns after each edge, as queued_reads does
  task automatic data_phase(output bit error);
    int waits;
    waits = 0;
    do begin
      @(posedge hclk);
      waits++;
    end while (!hready && waits < 200);
    if (!hready)
      fail("no response to a queued access");
    error = hresp;
  endtask

  task automatic read_then_write(input logic [11:0] read_address, input logic [11:0] write_address,
                                 input logic [31:0] wdata, output logic [31:0] rdata, output bit read_error,
                                 output bit write_error);
    bit unused;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel <= 1'b1;
    htrans <= 2'b10;
    haddr <= read_address;
    hwrite <= 1'b0;
    hsize <= 3'd2;
    data_phase(unused);
    #(DRIVE_DELAY);
    haddr <= write_address;
    hwrite <= 1'b1;
    data_phase(read_error);
    rdata = hrdata;
    #(DRIVE_DELAY);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwdata <= wdata;
    data_phase(write_error);
  endtask

  // a write with nothing queued behind it, driven as in read_then_write
  task automatic lone_write(input logic [11:0] address, input logic [31:0] wdata, output bit error, output int cycles);
    bit unused;
    realtime taken;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel <= 1'b1;
    htrans <= 2'b10;
    haddr <= address;
    hwrite <= 1'b1;
    hsize <= 3'd2;
    data_phase(unused);
    taken = $realtime;
    #(DRIVE_DELAY);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwdata <= wdata;
    data_phase(error);
    cycles = int'(($realtime - taken) / HCLK_PERIOD);
  endtask

  // clk_rx at 20 ns with a pulse of rx_rst_n that spans one of its rising edges, placed from one clk_rx cycle before to
  // one after the handshake start of a read, then of a write. a last sweep moves the pulse's end from three clk_rx
  // cycles before a write's start to one after it
  localparam real SLOW_RX_PERIOD = 20.0;
  localparam int SLOW_OFFSETS = 24;
  localparam int SLOW_ENDS = 40;

  // clk_rx restarts with a rising edge at sampled, the only one that sees rx_rst_n low
  task automatic slow_pulse(input realtime sampled, input realtime fell, input realtime rose);
    fork
      far_clock_start(1'b0, series_edge(sampled, 0.0, SLOW_RX_PERIOD));
      begin
        #(fell - $realtime);
        rx_rst_n = 1'b0;
        #(rose - $realtime);
        rx_rst_n = 1'b1;
      end
    join
  endtask

  // writes of 0x0 to RX_CTRL, none queued behind. offsets run from first to last about the handshake start and place
  // the clk_rx edge inside the pulse, or with at_end set the rise of rx_rst_n. a write whose reset ended before its
  // start cannot have been answered before that reset, so OKAY must leave RX_CTRL at 0x0 there
  task automatic pulsed_writes(input int count, input real first, input real last, input bit at_end);
    logic [31:0] data;
    bit error;
    int cycles;
    int kept;
    int written;
    int undone;
    int taken;
    int fewest;
    int most;
    real offset;
    real lead;
    realtime start;
    realtime sampled;
    realtime fell;
    realtime rose;
    string setting;
    string placed;
    kept = 0;
    written = 0;
    undone = 0;
    taken = 0;
    fewest = 1000;
    most = 0;

    for (int i = 0; i < count; i++) begin
      offset = first + (last - first) * (i + real'(free_draw(1000)) / 1000.0) / count;
      lead = 3.0 + 5.0 * real'(free_draw(1000)) / 1000.0;

      // address phase at the 21st hclk edge from here
      far_clock_stop(1'b0);
      @(posedge hclk);
      start = $realtime + (21 + START_EDGES) * HCLK_PERIOD;
      sampled = at_end ? start + offset - 11.0 + lead : start + offset;
      fell = sampled - lead;
      rose = fell + 11.0;
      fork
        begin
          repeat (19) @(posedge hclk);
          lone_write(RX_CTRL, 32'h0, error, cycles);
        end
        slow_pulse(sampled, fell, rose);
      join
      setting = $sformatf("write of 0x0 to RX_CTRL, handshake start at %.3f ns, rx_rst_n low from %.3f to %.3f ns",
                          start, fell, rose);
      setting = $sformatf("%s around the clk_rx edge %.3f ns from the start", setting, sampled - start);
      setting = $sformatf("%s, %s after %0d hclk cycles", setting, error ? "ERROR" : "OKAY", cycles);

      far_edges(1'b0, 20);
      reg_read(RX_CTRL, data);
      if (data != 32'h0 && data != 32'h1)
        fail($sformatf("%s: RX_CTRL reads 0x%08h", setting, data));
      else if (error && data == 32'h0)
        fail($sformatf("%s: RX_CTRL reads 0x0, the write was carried out after the reset", setting));
      else if (!error && data == 32'h1 && rose < start)
        fail($sformatf("%s: RX_CTRL reads 0x1, although the reset ended before the start", setting));
      if (error && cycles < fewest)
        fewest = cycles;
      if (error && cycles > most)
        most = cycles;
      if (error && data == 32'h1)
        kept++;
      else if (error)
        written++;
      else if (data == 32'h0)
        taken++;
      else
        undone++;
      if (data != 32'h1)
        reg_write(RX_CTRL, 32'h1);
    end
    placed = at_end ? "ending" : "sampled";
    $display("%s: %0d rx_rst_n pulses %s from %.1f to %.1f ns about a write's start, %0d ERROR %s, %0d OKAY %s",
             test_name, count, placed, first, last, kept + written,
             $sformatf("after %0d to %0d cycles (RX_CTRL 0x1 %0d, 0x0 %0d)", fewest, most, kept, written),
             taken + undone, $sformatf("(RX_CTRL 0x0 %0d after the reset, 0x1 %0d before it)", taken, undone));
  endtask

  task automatic run_far_reset_slow();
    logic [31:0] data;
    bit read_error;
    bit write_error;
    int words;
    int errors;
    int kept;
    int cleared;
    real offset;
    real lead;
    realtime start;
    realtime sampled;
    realtime fell;
    realtime rose;
    string setting;
    errors = 0;
    kept = 0;
    cleared = 0;
    word_gap = 0;
    far_clock_stop(1'b0);
    rx_period = SLOW_RX_PERIOD;
    far_clock_restart(1'b0);
    far_edges(1'b0, 8);

    for (int i = 0; i < SLOW_OFFSETS; i++) begin
      offset = SLOW_RX_PERIOD * (2.0 * (i + real'(free_draw(1000)) / 1000.0) / SLOW_OFFSETS - 1.0);
      lead = 3.0 + 5.0 * real'(free_draw(1000)) / 1000.0;
      repeat (2)
        send_word(128'h0);
      send_idle(2);
      read_counter(RX_WORDS, words);

      // address phase at the 21st hclk edge from here
      far_clock_stop(1'b0);
      @(posedge hclk);
      start = $realtime + (21 + START_EDGES) * HCLK_PERIOD;
      sampled = start + offset;
      fell = sampled - lead;
      rose = fell + 11.0;
      fork
        begin
          repeat (19) @(posedge hclk);
          read_then_write(RX_WORDS, CORE_CTRL, 32'h0, data, read_error, write_error);
        end
        slow_pulse(sampled, fell, rose);
      join
      setting = $sformatf("read of RX_WORDS, handshake start at %.3f ns, rx_rst_n low from %.3f to %.3f ns %s", start,
                          fell, rose, $sformatf("around the clk_rx edge %.3f ns from the start", offset));
      if (read_error)
        errors++;
      else if (data == words)
        kept++;
      else if (data == 32'h0)
        cleared++;
      else
        fail($sformatf("%s: OKAY with %0d, expected %0d or 0", setting, data, words));
      if (write_error)
        fail($sformatf("%s: write of 0x0 to CORE_CTRL queued behind it got ERROR", setting));
      far_edges(1'b0, 20);
      reg_read(RX_CTRL, data);
      if (data != 32'h1) begin
        fail($sformatf("%s, read %s: RX_CTRL reads 0x%08h", setting, read_error ? "ERROR" : "OKAY", data));
        reg_write(RX_CTRL, 32'h1);
      end
    end

    $display("%s: %0d rx_rst_n pulses from %.1f to %.1f ns about the read's start, %0d ERROR, %0d OKAY %s",
             test_name, SLOW_OFFSETS, -SLOW_RX_PERIOD, SLOW_RX_PERIOD, errors, kept + cleared,
             $sformatf("(%0d before the reset, %0d after it)", kept, cleared));

    // the same pulses about a write, then pulses that end before it
    pulsed_writes(SLOW_OFFSETS, -SLOW_RX_PERIOD, SLOW_RX_PERIOD, 1'b0);
    pulsed_writes(SLOW_ENDS, -3.0 * SLOW_RX_PERIOD, SLOW_RX_PERIOD, 1'b1);

    far_clock_stop(1'b0);
    rx_period = RX_PERIOD;
    far_clock_restart(1'b0);
    far_edges(1'b0, 8);
  endtask

  // hresetn abandons a read of RX_WORDS or a write of 0x0 to RX_CTRL whose request waits in the first stage of the
  // stopped clk_rx domain. the master then drives all ones on hwdata, and writes them to CORE_CTRL from the third
  // edge after hresetn rises. the write is left open and must be carried out with its own data once clk_rx runs
  task automatic run_hresetn_abandon();
    logic [31:0] data;
    logic [31:0] other;
    logic [11:0] address;
    bit write;
    bit error;
    bit write_error;
    int cycles;
    int words;
    int delay;
    int shortest;
    int longest;
    real phase;
    real fall;
    realtime start;
    realtime rose;
    string setting;
    shortest = 64;
    longest = 0;

    for (int i = 0; i < 16; i++) begin
      write = i >= 8;
      address = write ? RX_CTRL : RX_WORDS;
      other = write ? 32'hFFFF_FFFF : 32'h0;
      phase = free_fraction();
      delay = 4 + free_draw(44);
      fall = 0.2 + real'(free_draw(3601)) / 1000.0;
      read_counter(RX_WORDS, words);
      far_clock_stop(1'b0);
      @(posedge hclk);
      start = $realtime + (2 + START_EDGES) * HCLK_PERIOD;
      rose = 0.0;
      fork
        ahb_transfer(write, address, 3'd2, 32'h0, data, error, cycles);
        begin
          far_clock_start(1'b0, series_edge(start, phase, rx_period));
          #(start - $realtime);
          far_edges(1'b0, 1);
          rx_clock_on = 1'b0;
        end

        // the next address phase at the third edge after hresetn rises
        begin
          #(start + 1.0 - $realtime);
          repeat (delay) @(posedge hclk);
          #(fall);
          hresetn = 1'b0;
          hwdata = other;
          #40.0;
          hresetn = 1'b1;
          rose = $realtime;
          repeat (2) @(posedge hclk);
          ahb_transfer(1'b1, CORE_CTRL, 3'd2, other, data, write_error, cycles, 1'b1);
        end
      join
      setting = $sformatf("%s, clk_rx stopped 1 edge after the start at %.3f ns %s",
                          write ? "write of 0x0 to RX_CTRL" : "read of RX_WORDS", start,
                          $sformatf("(first edge %.2f cycles after it), hresetn low 40 ns to %.3f ns", phase, rose));
      if (write_error)
        fail($sformatf("%s: write of 0x%08h to CORE_CTRL from the third edge got ERROR", setting, other));
      far_clock_restart(1'b0);
      far_edges(1'b0, 30);
      reg_read(RX_CTRL, data);
      if (data != (write ? 32'h0 : 32'h1))
        fail($sformatf("%s: RX_CTRL reads 0x%08h after clk_rx ran again", setting, data));
      if (write) begin
        repeat (4)
          send_word(128'h0);
        send_idle(8);
      end
      reg_check(RX_WORDS, words);
      if (data != 32'h1)
        reg_write(RX_CTRL, 32'h1);
      if (delay < shortest)
        shortest = delay;
      if (delay > longest)
        longest = delay;
    end
    $display("%s: 8 reads of RX_WORDS and 8 writes of RX_CTRL abandoned by hresetn %0d to %0d cycles after %s",
             test_name, shortest, longest, "their start, clk_rx stopped");
  endtask

  // a write cut by hresetn in its data phase. from the fall the master drives its own reset value on hwdata, so the
  // write may take effect only with the data taken before it. hresetn falls 0.3 to 7.9 ns after the address phase,
  // then 8.3 to 26.3 ns after it, by when the write has ended
  localparam int CUT_EARLY = 32;
  localparam int CUT_LATE = 16;

  function automatic real cut_fall(input int index);
    return (index < CUT_EARLY) ? 0.3 + 7.6 * index / (CUT_EARLY - 1) : 8.3 + 1.2 * (index - CUT_EARLY);
  endfunction

  task automatic cut_write(input logic [11:0] address, input logic [31:0] wdata, input logic [31:0] reset_data,
                           input real fall, output realtime taken);
    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel <= 1'b1;
    htrans <= 2'b10;
    haddr <= address;
    hwrite <= 1'b1;
    hsize <= 3'd2;
    do
      @(posedge hclk);
    while (!hready);
    taken = $realtime;
    #(DRIVE_DELAY);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwdata <= wdata;
    #(fall - DRIVE_DELAY);
    hresetn = 1'b0;
    hwdata = reset_data;
    #40.0;
    hresetn = 1'b1;
    repeat (3) @(posedge hclk);
  endtask

  task automatic core_counts(output int counts [4]);
    read_counter(PKTS_IN, counts[0]);
    read_counter(RECORDS_OUT, counts[1]);
    read_counter(FETCHES, counts[2]);
    read_counter(BEATS_OUT, counts[3]);
  endtask

  task automatic run_hresetn_data();
    logic [31:0] data;
    int words;
    int counted;
    int packets;
    int expected_counts [4];
    int counts [4];
    int kept [2][2] = '{'{0, 0}, '{0, 0}};
    bit late;
    bit changed;
    real fall;
    realtime taken;
    string setting;
    word_gap = 0;

    // RX_CTRL at 0x1, a write of 0x1 and the reset value 0x0
    for (int i = 0; i < CUT_EARLY + CUT_LATE; i++) begin
      fall = cut_fall(i);
      late = i >= CUT_EARLY;
      read_counter(RX_WORDS, words);
      cut_write(RX_CTRL, 32'h1, 32'h0, fall, taken);
      setting = $sformatf("write of 0x1 to RX_CTRL taken at %.3f ns, hresetn falling %.3f ns after it, hwdata 0x0",
                          taken, fall);
      reg_read(RX_CTRL, data);
      repeat (2)
        send_word(128'h0);
      send_idle(8);
      read_counter(RX_WORDS, counted);
      if (data != 32'h1 || counted != words + 2)
        fail($sformatf("%s: RX_CTRL reads 0x%08h, and RX_WORDS grew by %0d with 2 more words", setting, data,
                       counted - words));
      else
        kept[0][late]++;
      if (data != 32'h1)
        reg_write(RX_CTRL, 32'h1);
    end

    // CORE_CTRL, a write of 0x0 and a reset value whose bit 0 clears the counters
    packets_decoded(packets);
    core_counts(expected_counts);
    for (int i = 0; i < CUT_EARLY + CUT_LATE; i++) begin
      fall = cut_fall(i);
      late = i >= CUT_EARLY;
      cut_write(CORE_CTRL, 32'h0, 32'hFFFF_FFFF, fall, taken);
      setting = $sformatf("write of 0x0 to CORE_CTRL taken at %.3f ns, hresetn falling %.3f ns after it, %s", taken,
                          fall, "hwdata 0xFFFFFFFF");
      core_counts(counts);
      changed = 1'b0;
      for (int c = 0; c < 4; c++)
        changed |= counts[c] != expected_counts[c];
      if (changed) begin
        fail($sformatf("%s: PKTS_IN, RECORDS_OUT, FETCHES and BEATS_OUT read %0d %0d %0d %0d, before %0d %0d %0d %0d",
                       setting, counts[0], counts[1], counts[2], counts[3], expected_counts[0], expected_counts[1],
                       expected_counts[2], expected_counts[3]));
        packets_decoded(packets);
        core_counts(expected_counts);
      end
      else
        kept[1][late]++;
    end
    $display("%s: RX_CTRL kept at 0x1 after %0d of %0d falls %.1f to %.1f ns after the address phase, %0d of %0d %s",
             test_name, kept[0][0], CUT_EARLY, cut_fall(0), cut_fall(CUT_EARLY - 1), kept[0][1], CUT_LATE,
             $sformatf("from %.1f to %.1f ns", cut_fall(CUT_EARLY), cut_fall(CUT_EARLY + CUT_LATE - 1)));
    $display("%s: core counters kept after %0d of %0d early and %0d of %0d late falls in a write of 0x0 to CORE_CTRL",
             test_name, kept[1][0], CUT_EARLY, kept[1][1], CUT_LATE);
  endtask

  // a resync written in the idle gap after a stream. with the pattern at byte 8 the stream's last packet is held
  // without its partner, and the resync must drop it before the 32-cycle flush. the next stream has its pattern at
  // byte 0 of the first word after the gap, with rx_sync high only where no resync was written
  localparam int GAP_IDLE = 48;
  localparam int GAP_WRITE_LIMIT = 12;
  localparam logic [39:0] GAP_BASE = 40'h61_7A00_C0DE;
  localparam logic [39:0] GAP_OTHER = 40'h61_7A33_0F00;

  task automatic gap_counts(output int counts [6]);
    read_counter(RX_WORDS, counts[0]);
    read_counter(RX_DROPS, counts[1]);
    read_counter(ALIGN_LOSS, counts[2]);
    read_counter(PKTS_IN, counts[3]);
    read_counter(RECORDS_OUT, counts[4]);
    read_counter(BEATS_OUT, counts[5]);
  endtask

  function automatic string gap_count_name(input int index);
    case (index)
      0: return "RX_WORDS";
      1: return "RX_DROPS";
      2: return "ALIGN_LOSS";
      3: return "PKTS_IN";
      4: return "RECORDS_OUT";
      default: return "BEATS_OUT";
    endcase
  endfunction

  // the case's records in order, each one once
  task automatic gap_records(input int first_beat, input int first_candidate, input string setting);
    int next;
    bit later;
    logic [63:0] value;
    next = first_candidate;
    for (int b = first_beat; b < received; b++)
      for (int k = 0; k < 4; k++) begin
        value = record_of(received_data[b], k);
        if (value == 64'h0)
          continue;
        if (next < expected_total && value == candidates[next][63:0]) begin
          next++;
          continue;
        end
        later = 1'b0;
        for (int c = next; c < expected_total; c++)
          later |= candidates[c][63:0] == value;
        if (later)
          fail($sformatf("%s: record %016h missing before %016h at egress beat %0d slot %0d", setting,
                         candidates[next][63:0], value, b, k));
        else
          fail($sformatf("%s: extra record %016h at egress beat %0d slot %0d", setting, value, b, k));
        return;
      end
    if (next < expected_total)
      fail($sformatf("%s: record %016h never sent", setting, candidates[next][63:0]));
  endtask

  task automatic gap_case(input bit hold, input bit resync, input int words, input int lead, input int context_id);
    string setting;
    int first_beat;
    int first_candidate;
    int count;
    int first_word;
    int start_counts [6];
    int end_counts [6];
    int expected_counts [6];
    realtime last_word;
    realtime written;
    setting = $sformatf("%s, %s, clk_rx %.2f ns", hold ? string'("packet held") : string'("no packet held"),
                        resync ? string'("resync in the gap") : string'("no resync"), rx_period);
    first_beat = received;
    first_candidate = expected_total;
    first_word = words_sent;
    gap_counts(start_counts);

    // first stream
    sync_next = 1'b1;
    if (hold)
      put(64'h0);
    put(SYNC_PACKET);
    states_unsync();
    count = hold ? 2 * words : 2 * words + 1;
    put(make_packet(context_id, 4'd2, {4'd0, GAP_BASE, 8'(context_id)}));
    for (int p = 1; p < count - 1; p++)
      if (p % 2)
        put(make_packet(context_id, 4'd6, {20'd0, 32'(p * 4099)}));
      else
        put(make_packet(context_id, 4'd5, {14'd0, 6'(p + 7), 32'hC3A5_96E1 ^ 32'(p)}));
    put(make_packet(context_id, 4'd6, {20'd0, 32'h0100_0000 + 32'(context_id)}), (hold && resync) ? NEVER : REQUIRED);

    // gap, with the resync written lead cycles after the last word
    last_word = word_time;
    written = 0.0;
    fork
      send_idle(GAP_IDLE);
      if (resync) begin
        repeat (lead) @(posedge clk_rx);
        reg_write(RX_CTRL, 32'h3);
        written = $realtime;
      end
    join
    if (resync) begin
      $display("%s: %s: resync write ended %.1f clk_rx cycles after the last word", test_name, setting,
               (written - last_word) / rx_period);
      if (rx_period > RX_PERIOD && written - last_word > GAP_WRITE_LIMIT * rx_period)
        fail($sformatf("%s: resync write ended %.1f clk_rx cycles after the last word, limit %0d", setting,
                       (written - last_word) / rx_period, GAP_WRITE_LIMIT));
    end

    // second stream
    sync_next = !resync;
    put(SYNC_PACKET);
    states_unsync();
    put(make_packet(context_id, 4'd6, {20'd0, 32'h0000_0300}));
    put(make_packet(context_id, 4'd2, {4'd0, GAP_OTHER, 8'(context_id)}));
    put(make_packet(context_id, 4'd4, 52'd1));
    end_stream(GAP_IDLE);
    wait_quiet(200);

    gap_records(first_beat, first_candidate, setting);
    gap_counts(end_counts);
    expected_counts = '{words_sent - first_word, 0, 0, expected_total - first_candidate,
                        expected_total - first_candidate, received - first_beat};
    for (int i = 0; i < 6; i++)
      if (end_counts[i] - start_counts[i] != expected_counts[i])
        fail($sformatf("%s: %s rose by %0d, expected %0d", setting, gap_count_name(i),
                       end_counts[i] - start_counts[i], expected_counts[i]));
  endtask

  // at rated clocks the write ends about 27 clk_rx cycles after the last word, so it is carried out inside the
  // 32-cycle window, and one that came late would show as the held packet's record. with clk_rx at 20 ns it ends
  // within six cycles, and the two idle cycles ahead of it keep the resync clear of the last word
  task automatic run_resync_gap();
    states_clear();
    clear_received();
    word_gap = 0;

    // rated clocks
    gap_case(1'b1, 1'b0, 1, 0, 8'h70);
    gap_case(1'b1, 1'b1, 1, 0, 8'h71);
    gap_case(1'b1, 1'b1, 3, 0, 8'h72);
    gap_case(1'b0, 1'b1, 1, 0, 8'h73);
    gap_case(1'b0, 1'b1, 3, 0, 8'h74);

    // clk_rx slowed
    far_clock_stop(1'b0);
    rx_period = SLOW_RX_PERIOD;
    far_clock_restart(1'b0);
    far_edges(1'b0, 8);
    gap_case(1'b1, 1'b1, 2, 2, 8'h75);
    gap_case(1'b0, 1'b1, 2, 2, 8'h76);
    far_clock_stop(1'b0);
    rx_period = RX_PERIOD;
    far_clock_restart(1'b0);
    far_edges(1'b0, 8);

    check_lossy(0, received, 1'b1, expected_total);
  endtask

  // watchdog
  initial begin
    #400us;
    fail("watchdog");
    finish_run();
  end

  initial begin
    real period;
    logic [31:0] drops;
    string tests;
    int first;
    int next;

    tests = test_name;
    void'($value$plusargs("test=%s", tests));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period) && period > 0.1) begin
      core_period = period;
      core_high = $floor(period * 500.0) / 1000.0;
      core_low = period - core_high;
    end
    lfsr = 16'hACE1 ^ 16'(seed * 40503);
    if (lfsr == 16'h0)
      lfsr = 16'h1;

    // a list separated by commas runs its tests in turn, each from a reset of every domain
    for (first = 0; first < tests.len(); first = next + 1) begin
      next = first;
      while (next < tests.len() && tests[next] != ",")
        next++;
      test_name = tests.substr(first, next - 1);
      case_name = (test_name == "random") ? $sformatf("random_%0d", seed) : test_name;

      // the directed tests keep their own expected records
      if (test_name != "reset_pulses" && test_name != "hunt_mark" && test_name != "pad_fill"
          && test_name != "hresetn_last" && test_name != "hclk_stopped" && test_name != "stopped_far_clock"
          && test_name != "far_reset_slow" && test_name != "hresetn_abandon"
          && test_name != "hresetn_data" && test_name != "resync_gap") begin
        meta[15] = '0;
        $readmemh({"tests/cases/", case_name, "/meta.hex"}, meta);
        $readmemh({"tests/cases/", case_name, "/ingress.hex"}, ingress);
        $readmemh({"tests/cases/", case_name, "/egress.hex"}, expected);
        $readmemh({"tests/cases/", case_name, "/candidates.hex"}, candidates);
        if (meta[15] !== MAGIC) begin
          fail({"no case files for ", case_name});
          finish_run();
        end
      end

      // reset every domain with its clock running
      monitor_on = 1'b0;
      hold_check_on = 1'b0;
      ready_mode = READY_HOLD;
      core_rst_n = 1'b0;
      rx_rst_n = 1'b0;
      hresetn = 1'b0;
      #50.0;
      core_rst_n = 1'b1;
      rx_rst_n = 1'b1;
      hresetn = 1'b1;
      repeat (8) @(posedge hclk);
      wait_init();
      line_pointer = 0;
      received = 0;
      monitor_on = 1'b1;
      hold_check_on = 1'b1;
      ready_mode = READY_ALWAYS;
      repeat (4) @(posedge clk_core);

      run_test();
    end
    finish_run();
  end

  task automatic run_test();
    case (test_name)
      "workload": begin
        run_stream(1'b1, 1'b1);
        check_counters();
      end
      "rotation": begin
        run_stream(1'b0, 1'b1);
        check_counters();
      end
      "bursts": begin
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
      "reset_pulses": run_reset_pulses();
      "hunt_mark": run_hunt_mark();
      "pad_fill": run_pad_fill();
      "hresetn_last": run_hresetn_last();
      "hclk_stopped": run_hclk_stopped();
      "stopped_far_clock": run_stopped_far_clock();
      "far_reset_slow": run_far_reset_slow();
      "hresetn_abandon": run_hresetn_abandon();
      "hresetn_data": run_hresetn_data();
      "resync_gap": run_resync_gap();
      default: fail({"unknown test ", test_name});
    endcase
  endtask

endmodule
