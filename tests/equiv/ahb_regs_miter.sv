module ahb_regs_miter #(
  parameter int WINDOW = 1
) (
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        rx_in_reset,
  input  logic        core_in_reset,
  input  logic        rx_reset_seen,
  input  logic        core_reset_seen,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  input  logic        locked,
  input  logic        init_done,
  input  logic        drop_flag,
  input  logic        loss_flag,
  input  logic        rx_acknowledge,
  input  logic        rx_ready,
  input  logic [31:0] rx_rdata,
  input  logic        core_acknowledge,
  input  logic        core_ready,
  input  logic [31:0] core_rdata
);

  logic        original_hreadyout;
  logic [31:0] original_hrdata;
  logic        original_hresp;
  logic        original_irq;
  logic        original_rx_request;
  logic        original_rx_write;
  logic [7:0]  original_rx_addr;
  logic [1:0]  original_rx_wdata;
  logic        original_core_request;
  logic        original_core_write;
  logic [7:0]  original_core_addr;
  logic [31:0] original_core_wdata;
  logic        mutant_hreadyout;
  logic [31:0] mutant_hrdata;
  logic        mutant_hresp;
  logic        mutant_irq;
  logic        mutant_rx_request;
  logic        mutant_rx_write;
  logic [7:0]  mutant_rx_addr;
  logic [1:0]  mutant_rx_wdata;
  logic        mutant_core_request;
  logic        mutant_core_write;
  logic [7:0]  mutant_core_addr;
  logic [31:0] mutant_core_wdata;

  ahb_regs original (
    .hclk             (hclk),
    .rst_n            (rst_n),
    .rx_in_reset      (rx_in_reset),
    .core_in_reset    (core_in_reset),
    .rx_reset_seen    (rx_reset_seen),
    .core_reset_seen  (core_reset_seen),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (original_hreadyout),
    .hrdata           (original_hrdata),
    .hresp            (original_hresp),
    .irq              (original_irq),
    .locked           (locked),
    .init_done        (init_done),
    .drop_flag        (drop_flag),
    .loss_flag        (loss_flag),
    .rx_request       (original_rx_request),
    .rx_acknowledge   (rx_acknowledge),
    .rx_ready         (rx_ready),
    .rx_rdata         (rx_rdata),
    .rx_write         (original_rx_write),
    .rx_addr          (original_rx_addr),
    .rx_wdata         (original_rx_wdata),
    .core_request     (original_core_request),
    .core_acknowledge (core_acknowledge),
    .core_ready       (core_ready),
    .core_rdata       (core_rdata),
    .core_write       (original_core_write),
    .core_addr        (original_core_addr),
    .core_wdata       (original_core_wdata)
  );

  ahb_regs_mutant mutant (
    .hclk             (hclk),
    .rst_n            (rst_n),
    .rx_in_reset      (rx_in_reset),
    .core_in_reset    (core_in_reset),
    .rx_reset_seen    (rx_reset_seen),
    .core_reset_seen  (core_reset_seen),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (mutant_hreadyout),
    .hrdata           (mutant_hrdata),
    .hresp            (mutant_hresp),
    .irq              (mutant_irq),
    .locked           (locked),
    .init_done        (init_done),
    .drop_flag        (drop_flag),
    .loss_flag        (loss_flag),
    .rx_request       (mutant_rx_request),
    .rx_acknowledge   (rx_acknowledge),
    .rx_ready         (rx_ready),
    .rx_rdata         (rx_rdata),
    .rx_write         (mutant_rx_write),
    .rx_addr          (mutant_rx_addr),
    .rx_wdata         (mutant_rx_wdata),
    .core_request     (mutant_core_request),
    .core_acknowledge (core_acknowledge),
    .core_ready       (core_ready),
    .core_rdata       (core_rdata),
    .core_write       (mutant_core_write),
    .core_addr        (mutant_core_addr),
    .core_wdata       (mutant_core_wdata)
  );

  // every reset in the first cycle, as at power-up
  logic started = 1'b0;

  always_ff @(posedge hclk)
    started <= 1'b1;

  always_comb
    if (!started) begin
      assume (!rst_n);
      assume (rx_in_reset);
      assume (core_in_reset);
    end

  // same state before the reset, also in the registers that it does not clear
  always_comb
    if (!started) begin
      assume (mutant.state == original.state);
      assume (mutant.addr_q == original.addr_q);
      assume (mutant.write_q == original.write_q);
      assume (mutant.to_core == original.to_core);
      assume (mutant.started == original.started);
      assume (mutant.wait_cycles == original.wait_cycles);
      assume (mutant.rx_request == original.rx_request);
      assume (mutant.core_request == original.core_request);
      assume (mutant.rx_write == original.rx_write);
      assume (mutant.rx_addr == original.rx_addr);
      assume (mutant.rx_wdata == original.rx_wdata);
      assume (mutant.core_write == original.core_write);
      assume (mutant.core_addr == original.core_addr);
      assume (mutant.core_wdata == original.core_wdata);
      assume (mutant.far_rdata == original.far_rdata);
      assume (mutant.irq_status == original.irq_status);
      assume (mutant.irq_enable == original.irq_enable);
      assume (mutant.scratch == original.scratch);
      assume (mutant.drop_last == original.drop_last);
      assume (mutant.loss_last == original.loss_last);
      assume (mutant.u_sync.stage_1 == original.u_sync.stage_1);
      assume (mutant.u_sync.stage_2 == original.u_sync.stage_2);
    end

  // AHB-Lite master: hwdata holds while the data phase is extended. The proof
  // passes without it, and the counterexamples of the companions keep to it.
  logic        extended;
  logic [31:0] hwdata_before;

  always_ff @(posedge hclk) begin
    extended <= !original_hreadyout;
    hwdata_before <= hwdata;
  end

  always_comb
    if (started && extended)
      hwdata_held: assume (hwdata == hwdata_before);

  // The far side takes the core fields only while its synchronised request is
  // high, at most three clk_core edges after core_request falls. The fields are
  // compared while core_request is high and for WINDOW cycles after it falls.
  // One cycle covers clk_core at 750 MHz or faster, eight cycles 100 MHz. A
  // request from before the first edge is not counted, since the far side is
  // then in reset.
  logic [WINDOW-1:0] request_history = '0;
  logic              observed;

  always_ff @(posedge hclk)
    request_history <= (request_history << 1) | WINDOW'(started && original_core_request);

  assign observed = original_core_request || request_history != '0;

  // outputs
  always_comb begin
    hreadyout_match:    assert (mutant_hreadyout == original_hreadyout);
    hrdata_match:       assert (mutant_hrdata == original_hrdata);
    hresp_match:        assert (mutant_hresp == original_hresp);
    irq_match:          assert (mutant_irq == original_irq);
    rx_request_match:   assert (mutant_rx_request == original_rx_request);
    rx_fields_match:    assert (
        mutant_rx_write == original_rx_write
        && mutant_rx_addr == original_rx_addr
        && mutant_rx_wdata == original_rx_wdata);
    core_request_match: assert (mutant_core_request == original_core_request);
    if (observed)
      core_fields_match: assert (
          mutant_core_write == original_core_write
          && mutant_core_addr == original_core_addr
          && mutant_core_wdata == original_core_wdata);
  end

endmodule
