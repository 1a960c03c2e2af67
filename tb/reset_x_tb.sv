`timescale 1ns/100fs

module reset_x_tb;

  localparam real RESET_TIME = 40.0;
  localparam real SETTLE_TIME = 400.0;
  localparam int CHECK_CYCLES = 128;
  localparam real TIME_LIMIT = 3000.0;
  localparam int OUTPUTS = 5;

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

  // checks
  string case_name = "";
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
      $display("%s: %s is %b at %0.3f ns", case_name, output_name(index), value, $realtime);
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

    assert_reset("together");
    if (case_name != "together")
      assert_reset(case_name);

    checking = 1'b1;
    repeat (CHECK_CYCLES) @(negedge clk_core);
    checking = 1'b0;

    if (hclk_cycles == 0) begin
      $display("%s: FAIL, no hclk cycle sampled", case_name);
      $fatal(1);
    end
    if (unknown != '0) begin
      $display("%s: FAIL, %0d of %0d control outputs unknown", case_name, $countones(unknown), OUTPUTS);
      $fatal(1);
    end
    $display("%s: pass, %0d control outputs known for %0d clk_core and %0d hclk cycles", case_name, OUTPUTS,
             core_cycles, hclk_cycles);
    $finish(0);
  end

  initial begin
    #(TIME_LIMIT);
    $display("%s: FAIL, time-out at %0.3f ns", case_name, $realtime);
    $fatal(1);
  end

endmodule
