module flagtail_tsd #(
  parameter int NUM_LANES = 4
) (
  input  logic         clk_rx,
  input  logic         rx_rst_n,
  input  logic [127:0] rx_data,
  input  logic         rx_valid,
  input  logic         rx_sync,
  input  logic         clk_core,
  input  logic         core_rst_n,
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,
  output logic         irq,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // clock controllers
  logic core_clk;
  logic rx_clk;
  logic reg_clk;

  occ u_occ_core (
    .func_clk  (clk_core),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  occ u_occ_rx (
    .func_clk  (clk_rx),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_out   (rx_clk)
  );

  occ u_occ_hclk (
    .func_clk  (hclk),
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .clk_out   (reg_clk)
  );

  // Each reset pin is sampled in one domain only. The FIFO hands each side's
  // reset to the other side by handshake, so a pulse acts in both or in
  // neither; the register handshakes need no hand-over, since each far bridge
  // refuses the requests that it answers in reset.
  logic rx_rst_n_rx_sync;
  logic core_rst_n_core_sync;
  logic hresetn_sync;
  logic rx_rst_n_rx;
  logic core_rst_n_core;
  logic hresetn_h;

  sync_2ff u_rx_reset_rx (
    .clk (rx_clk),
    .d   (rx_rst_n),
    .q   (rx_rst_n_rx_sync)
  );

  sync_2ff u_core_reset_core (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_core_sync)
  );

  sync_2ff u_hreset_hclk (
    .clk (reg_clk),
    .d   (hresetn),
    .q   (hresetn_sync)
  );

  // present reset state on hclk, for STATUS and the refusal of new accesses
  logic rx_rst_n_h;
  logic core_rst_n_h;

  sync_2ff u_rx_state_hclk (
    .clk (reg_clk),
    .d   (rx_rst_n_rx_sync),
    .q   (rx_rst_n_h)
  );

  sync_2ff u_core_state_hclk (
    .clk (reg_clk),
    .d   (core_rst_n_core_sync),
    .q   (core_rst_n_h)
  );

  // held inactive in test mode
  assign rx_rst_n_rx = rx_rst_n_rx_sync | test_mode;
  assign core_rst_n_core = core_rst_n_core_sync | test_mode;
  assign hresetn_h = hresetn_sync | test_mode;

  // ingress
  logic         rx_enable;
  logic         resync;
  logic         align_valid;
  logic [127:0] align_data;
  logic         align_mark;
  logic         word_taken;
  logic [1:0]   loss_count;
  logic         locked;
  logic         drop;
  logic         drop_flag;
  logic         loss_flag;

  rx_align u_align (
    .clk        (rx_clk),
    .rst_n      (rx_rst_n_rx),
    .rx_data    (rx_data),
    .rx_valid   (rx_valid),
    .rx_sync    (rx_sync),
    .rx_enable  (rx_enable),
    .resync     (resync),
    .out_valid  (align_valid),
    .out_data   (align_data),
    .out_mark   (align_mark),
    .word_taken (word_taken),
    .loss_count (loss_count),
    .locked     (locked)
  );

  // crossing fifo
  logic         fifo_valid;
  logic         fifo_ready;
  logic [127:0] fifo_data;
  logic         fifo_loss;

  rx_fifo u_fifo (
    .clk_rx        (rx_clk),
    .rx_rst_n      (rx_rst_n_rx),
    .write_valid   (align_valid),
    .write_data    (align_data),
    .write_mark    (align_mark),
    .drop          (drop),
    .clk_core      (core_clk),
    .core_rst_n    (core_rst_n_core),
    .test_mode     (test_mode),
    .fifo_valid    (fifo_valid),
    .fifo_ready    (fifo_ready),
    .fifo_data     (fifo_data),
    .fifo_loss     (fifo_loss)
  );

  // register handshakes. each domain's command fields are held by hclk from
  // before its request until its acknowledge, so its far block takes them
  // directly.
  logic        rx_write;
  logic [7:0]  rx_addr;
  logic [1:0]  rx_wdata;
  logic        core_write;
  logic [7:0]  core_addr;
  logic [31:0] core_wdata;
  logic        rx_request;
  logic        rx_acknowledge;
  logic        rx_refused;
  logic [31:0] rx_bridge_rdata;
  logic        rx_reg_valid;
  logic [31:0] rx_reg_rdata;
  logic        core_request;
  logic        core_acknowledge;
  logic        core_refused;
  logic [31:0] core_bridge_rdata;
  logic        core_reg_valid;
  logic [31:0] core_reg_rdata;
  logic        init_done;

  reg_bridge u_rx_bridge (
    .clk         (rx_clk),
    .rst_n       (rx_rst_n_rx),
    .request     (rx_request),
    .acknowledge (rx_acknowledge),
    .refused     (rx_refused),
    .rdata_out   (rx_bridge_rdata),
    .reg_valid   (rx_reg_valid),
    .reg_rdata   (rx_reg_rdata)
  );

  rx_regs u_rx_regs (
    .clk        (rx_clk),
    .rst_n      (rx_rst_n_rx),
    .reg_valid  (rx_reg_valid),
    .reg_write  (rx_write),
    .reg_addr   (rx_addr),
    .reg_wdata  (rx_wdata),
    .reg_rdata  (rx_reg_rdata),
    .rx_enable  (rx_enable),
    .resync     (resync),
    .word_taken (word_taken),
    .drop       (drop),
    .loss_count (loss_count),
    .drop_flag  (drop_flag),
    .loss_flag  (loss_flag)
  );

  reg_bridge u_core_bridge (
    .clk         (core_clk),
    .rst_n       (core_rst_n_core),
    .request     (core_request),
    .acknowledge (core_acknowledge),
    .refused     (core_refused),
    .rdata_out   (core_bridge_rdata),
    .reg_valid   (core_reg_valid),
    .reg_rdata   (core_reg_rdata)
  );

  // decoder
  decode_core #(
    .NUM_LANES (NUM_LANES)
  ) u_core (
    .clk           (core_clk),
    .rst_n         (core_rst_n_core),
    .test_mode     (test_mode),
    .fifo_valid    (fifo_valid),
    .fifo_ready    (fifo_ready),
    .fifo_data     (fifo_data),
    .fifo_loss     (fifo_loss),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .reg_valid     (core_reg_valid),
    .reg_write     (core_write),
    .reg_addr      (core_addr),
    .reg_wdata     (core_wdata),
    .reg_rdata     (core_reg_rdata),
    .init_done     (init_done)
  );

  // register interface
  ahb_regs u_ahb (
    .hclk             (reg_clk),
    .rst_n            (hresetn_h),
    .rx_in_reset      (~rx_rst_n_h & ~test_mode),
    .core_in_reset    (~core_rst_n_h & ~test_mode),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hrdata           (hrdata),
    .hresp            (hresp),
    .irq              (irq),
    .locked           (locked),
    .init_done        (init_done),
    .drop_flag        (drop_flag),
    .loss_flag        (loss_flag),
    .rx_request       (rx_request),
    .rx_acknowledge   (rx_acknowledge),
    .rx_refused       (rx_refused),
    .rx_rdata         (rx_bridge_rdata),
    .rx_write         (rx_write),
    .rx_addr          (rx_addr),
    .rx_wdata         (rx_wdata),
    .core_request     (core_request),
    .core_acknowledge (core_acknowledge),
    .core_refused     (core_refused),
    .core_rdata       (core_bridge_rdata),
    .core_write       (core_write),
    .core_addr        (core_addr),
    .core_wdata       (core_wdata)
  );

  // chains are stitched by the flow
  assign scan_out = 16'd0;

endmodule
