module ahb_regs_miter (
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        rx_in_reset,
  input  logic        core_in_reset,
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
  input  logic        rx_refused,
  input  logic [31:0] rx_rdata,
  input  logic        core_acknowledge,
  input  logic        core_refused,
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
    .rx_refused       (rx_refused),
    .rx_rdata         (rx_rdata),
    .rx_write         (original_rx_write),
    .rx_addr          (original_rx_addr),
    .rx_wdata         (original_rx_wdata),
    .core_request     (original_core_request),
    .core_acknowledge (core_acknowledge),
    .core_refused     (core_refused),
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
    .rx_refused       (rx_refused),
    .rx_rdata         (rx_rdata),
    .rx_write         (mutant_rx_write),
    .rx_addr          (mutant_rx_addr),
    .rx_wdata         (mutant_rx_wdata),
    .core_request     (mutant_core_request),
    .core_acknowledge (core_acknowledge),
    .core_refused     (core_refused),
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
      assume (mutant.wdata_q == original.wdata_q);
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

  // the AHB-Lite master holds hwdata while the data phase is extended, so a
  // counterexample is a legal transfer
  logic        extended;
  logic [31:0] hwdata_before;

  always_ff @(posedge hclk) begin
    extended <= !original_hreadyout;
    hwdata_before <= hwdata;
  end

  always_comb
    if (started && extended)
      hwdata_held: assume (hwdata == hwdata_before);

  // a far bridge takes its fields only at its answer, the edge of its clock at
  // which its acknowledge rises, and hclk drops the request at the third hclk
  // edge after that at the earliest. the fields are therefore compared while
  // their request is high, which holds for any ratio of the far clocks to hclk.
  // a request that is high from the first cycle is not compared, since the far
  // side answers it in reset.
  logic rx_power_up_request = 1'b1;
  logic core_power_up_request = 1'b1;

  always_ff @(posedge hclk) begin
    if (!original_rx_request)
      rx_power_up_request <= 1'b0;
    if (!original_core_request)
      core_power_up_request <= 1'b0;
  end

  // outputs
  always_comb begin
    hreadyout_match:    assert (mutant_hreadyout == original_hreadyout);
    hrdata_match:       assert (mutant_hrdata == original_hrdata);
    hresp_match:        assert (mutant_hresp == original_hresp);
    irq_match:          assert (mutant_irq == original_irq);
    rx_request_match:   assert (mutant_rx_request == original_rx_request);
    core_request_match: assert (mutant_core_request == original_core_request);
    if (original_rx_request && !rx_power_up_request)
      rx_fields_match: assert (
          mutant_rx_write == original_rx_write
          && mutant_rx_addr == original_rx_addr
          && mutant_rx_wdata == original_rx_wdata);
    if (original_core_request && !core_power_up_request)
      core_fields_match: assert (
          mutant_core_write == original_core_write
          && mutant_core_addr == original_core_addr
          && mutant_core_wdata == original_core_wdata);
  end

endmodule
