`timescale 1ns/100fs

// handshake loops without reset, each as request, request synchroniser,
// acknowledge flops and acknowledge synchroniser
`define WRITE_LOOP {dut.u_fifo.u_write_handshake.request, \
                    dut.u_fifo.u_write_handshake.u_request_sync.stage_1, \
                    dut.u_fifo.u_write_handshake.u_request_sync.stage_2, \
                    dut.u_fifo.u_write_handshake.acknowledge_early, \
                    dut.u_fifo.u_write_handshake.acknowledge, \
                    dut.u_fifo.u_write_handshake.u_acknowledge_sync.stage_1, \
                    dut.u_fifo.u_write_handshake.u_acknowledge_sync.stage_2}

`define READ_LOOP {dut.u_fifo.u_read_handshake.request, \
                   dut.u_fifo.u_read_handshake.u_request_sync.stage_1, \
                   dut.u_fifo.u_read_handshake.u_request_sync.stage_2, \
                   dut.u_fifo.u_read_handshake.acknowledge_early, \
                   dut.u_fifo.u_read_handshake.acknowledge, \
                   dut.u_fifo.u_read_handshake.u_acknowledge_sync.stage_1, \
                   dut.u_fifo.u_read_handshake.u_acknowledge_sync.stage_2}

`define RX_LOOP {dut.u_ahb.rx_request, \
                 dut.u_rx_bridge.u_request_sync.stage_1, \
                 dut.u_rx_bridge.u_request_sync.stage_2, \
                 dut.u_rx_bridge.acknowledge, \
                 dut.u_ahb.u_sync.stage_1[4], \
                 dut.u_ahb.u_sync.stage_2[4]}

`define CORE_LOOP {dut.u_ahb.core_request, \
                   dut.u_core_bridge.u_request_sync.stage_1, \
                   dut.u_core_bridge.u_request_sync.stage_2, \
                   dut.u_core_bridge.acknowledge, \
                   dut.u_ahb.u_sync.stage_1[5], \
                   dut.u_ahb.u_sync.stage_2[5]}

module reset_x_tb;

  localparam real RESET_TIME = 40.0;
  localparam real POWER_UP_TIME = 20.0;
  localparam real SETTLE_TIME = 400.0;
  localparam int CHECK_CYCLES = 128;
  localparam real TIME_LIMIT = 3000.0;
  localparam int OUTPUTS = 5;
  localparam int LOOPS = 4;
  localparam int LOOP_FLOPS = 26;

  // clocks at unrelated phases
  logic clk_core = 1'b0;
  logic clk_rx = 1'b0;
  logic hclk = 1'b0;

  always begin
    #0.4445 clk_core = 1'b1;
    #0.4444 clk_core = 1'b0;
  end

  initial begin
    #0.31;
    forever #0.64 clk_rx = ~clk_rx;
  end

  initial begin
    #1.13;
    forever #2.0 hclk = ~hclk;
  end

  // idle inputs
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic m_axis_tready = 1'b1;
  logic hsel = 1'b0;
  logic [1:0] htrans = 2'b00;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  logic [255:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic irq;
  logic [15:0] scan_out;

  flagtail_tsd dut (
    .clk_rx        (clk_rx),
    .rx_rst_n      (rx_rst_n),
    .rx_data       (128'd0),
    .rx_valid      (1'b0),
    .rx_sync       (1'b0),
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .haddr         (12'd0),
    .htrans        (htrans),
    .hwrite        (1'b0),
    .hsize         (3'd2),
    .hwdata        (32'd0),
    .hready        (1'b1),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .irq           (irq),
    .scan_clk      (1'b0),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // power-up of the handshake loops
  logic [6:0] write_loop;
  logic [6:0] read_loop;
  logic [5:0] rx_loop;
  logic [5:0] core_loop;

  assign write_loop = `WRITE_LOOP;
  assign read_loop = `READ_LOOP;
  assign rx_loop = `RX_LOOP;
  assign core_loop = `CORE_LOOP;

  string case_name = "";
  string pattern_name = "";
  string run_name = "";
  logic [LOOP_FLOPS-1:0] power_up = 'x;

  task automatic choose_pattern();
    int seed;
    logic [63:0] random_state;

    if (pattern_name == "zeros") begin
      power_up = '0;
    end else if (pattern_name == "ones") begin
      power_up = '1;
    end else if ($sscanf(pattern_name, "mixed-%d", seed) == 1 && !$isunknown(seed)
                 && pattern_name == $sformatf("mixed-%0d", seed)) begin
      // two steps of the 64-bit mmix generator, whose high bits are well mixed
      // even for small seeds where the first value of $random is not
      random_state = 64'(seed);
      repeat (2)
        random_state = random_state * 64'd6364136223846793005 + 64'd1442695040888963407;
      power_up = random_state[63:64-LOOP_FLOPS];
    end else begin
      $display("%s: FAIL, loop pattern not given or not known", run_name);
      $fatal(1);
    end
  endtask

  // the loops have no reset, so an x in one is fed back for ever, where a real
  // flop holds 0 or 1. the pattern is loaded halfway through the first reset
  // and not at time 0, because the reset synchronisers and the hclk state
  // around the loops put an x into any pattern until they have taken their
  // reset (the last at the third hclk edge, 11 ns).
  initial begin
    #(POWER_UP_TIME);
    {`WRITE_LOOP, `READ_LOOP, `RX_LOOP, `CORE_LOOP} = power_up;
  end

  // checks
  logic checking = 1'b0;
  logic [OUTPUTS-1:0] unknown = '0;
  int core_cycles = 0;
  int hclk_cycles = 0;

  function automatic string output_name(input int index);
    case (index)
      0: output_name = "hreadyout";
      1: output_name = "hresp";
      2: output_name = "irq";
      3: output_name = "m_axis_tvalid";
      default: output_name = "m_axis_tlast";
    endcase
  endfunction

  task automatic check(input int index, input logic value);
    if ($isunknown(value) && !unknown[index]) begin
      unknown[index] = 1'b1;
      $display("%s: %s is %b at %0.3f ns", run_name, output_name(index), value, $realtime);
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      core_cycles++;
      check(3, m_axis_tvalid);
      check(4, m_axis_tlast);
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      hclk_cycles++;
      check(0, hreadyout);
      check(1, hresp);
      check(2, irq);
    end
  end

  int loops_busy = 0;

  task automatic check_loop(input string name, input logic busy, input string state);
    if (busy) begin
      loops_busy++;
      $display("%s: %s loop is %s at %0.3f ns", run_name, name, state, $realtime);
    end
  endtask

  // a reset alone presumes the other domains hold known state, so every case
  // asserts all three together first
  task automatic assert_reset(input string name);
    core_rst_n = !(name == "core_rst_n" || name == "together");
    rx_rst_n = !(name == "rx_rst_n" || name == "together");
    hresetn = !(name == "hresetn" || name == "together");
    #(RESET_TIME);
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    hresetn = 1'b1;
    #(SETTLE_TIME);
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    if (case_name != "together" && case_name != "core_rst_n" && case_name != "rx_rst_n" && case_name != "hresetn") begin
      $display("reset case not given or not known: '%s'", case_name);
      $fatal(1);
    end
    void'($value$plusargs("loops=%s", pattern_name));
    run_name = {case_name, ", loops ", pattern_name};
    choose_pattern();

    assert_reset("together");
    if (case_name != "together")
      assert_reset(case_name);

    checking = 1'b1;
    repeat (CHECK_CYCLES) @(negedge clk_core);
    checking = 1'b0;

    if (hclk_cycles == 0) begin
      $display("%s: FAIL, no hclk cycle sampled", run_name);
      $fatal(1);
    end

    // every loop back at rest, with its request and acknowledge low
    check_loop("u_write_handshake", write_loop !== '0, $sformatf("%b", write_loop));
    check_loop("u_read_handshake", read_loop !== '0, $sformatf("%b", read_loop));
    check_loop("u_rx_bridge", rx_loop !== '0, $sformatf("%b", rx_loop));
    check_loop("u_core_bridge", core_loop !== '0, $sformatf("%b", core_loop));

    if (unknown != '0)
      $display("%s: FAIL, %0d of %0d control outputs unknown", run_name, $countones(unknown), OUTPUTS);
    if (loops_busy != 0)
      $display("%s: FAIL, %0d of %0d handshake loops not at rest", run_name, loops_busy, LOOPS);
    if (unknown != '0 || loops_busy != 0)
      $fatal(1);
    $display("%s: pass, %0d control outputs known for %0d clk_core and %0d hclk cycles, %0d handshake loops at rest from %0d'h%h",
             run_name, OUTPUTS, core_cycles, hclk_cycles, LOOPS, LOOP_FLOPS, power_up);
    $finish(0);
  end

  initial begin
    #(TIME_LIMIT);
    $display("%s: FAIL, time-out at %0.3f ns", run_name, $realtime);
    $fatal(1);
  end

endmodule
