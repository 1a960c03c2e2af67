module rx_regs_miter #(
  parameter bit WITH_ALIGNER = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [1:0]   reg_wdata,
  input  logic         drop,
  input  logic [127:0] rx_data,
  input  logic         rx_valid,
  input  logic         rx_sync,
  input  logic         free_word_taken,
  input  logic [1:0]   free_loss_count
);

  logic [31:0] original_reg_rdata;
  logic        original_rx_enable;
  logic        original_resync;
  logic        original_drop_flag;
  logic        original_loss_flag;
  logic [31:0] mutant_reg_rdata;
  logic        mutant_rx_enable;
  logic        mutant_resync;
  logic        mutant_drop_flag;
  logic        mutant_loss_flag;
  logic        word_taken;
  logic [1:0]  loss_count;

  // One aligner serves both copies and takes rx_enable and resync from the
  // original. That is exact while those two outputs match, which is asserted
  // below. Without it loss_count and word_taken are free.
  if (WITH_ALIGNER) begin : aligned
    rx_align u_align (
      .clk        (clk),
      .rst_n      (rst_n),
      .rx_data    (rx_data),
      .rx_valid   (rx_valid),
      .rx_sync    (rx_sync),
      .rx_enable  (original_rx_enable),
      .resync     (original_resync),
      .out_valid  (),
      .out_data   (),
      .word_taken (word_taken),
      .loss_count (loss_count),
      .locked     ()
    );
  end else begin : free
    assign word_taken = free_word_taken;
    assign loss_count = free_loss_count;
  end

  rx_regs original (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_valid  (reg_valid),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (original_reg_rdata),
    .rx_enable  (original_rx_enable),
    .resync     (original_resync),
    .word_taken (word_taken),
    .drop       (drop),
    .loss_count (loss_count),
    .drop_flag  (original_drop_flag),
    .loss_flag  (original_loss_flag)
  );

  rx_regs_mutant mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_valid  (reg_valid),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (mutant_reg_rdata),
    .rx_enable  (mutant_rx_enable),
    .resync     (mutant_resync),
    .word_taken (word_taken),
    .drop       (drop),
    .loss_count (loss_count),
    .drop_flag  (mutant_drop_flag),
    .loss_flag  (mutant_loss_flag)
  );

  // reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb
    if (!started)
      assume (!rst_n);

  // same state before the reset, the mutant's timer compared as stored
  always_comb
    if (!started) begin
      assume (mutant.rx_enable == original.rx_enable);
      assume (mutant.resync == original.resync);
      assume (mutant.words == original.words);
      assume (mutant.drops == original.drops);
      assume (mutant.losses == original.losses);
      assume (mutant.drop_pending == original.drop_pending);
      assume (mutant.loss_pending == original.loss_pending);
      assume (mutant.drop_timer == original.drop_timer);
      assume (mutant.loss_timer_q == original.loss_timer);
    end

  // outputs
  always_comb begin
    reg_rdata_match: assert (mutant_reg_rdata == original_reg_rdata);
    rx_enable_match: assert (mutant_rx_enable == original_rx_enable);
    resync_match:    assert (mutant_resync == original_resync);
    drop_flag_match: assert (mutant_drop_flag == original_drop_flag);
    loss_flag_match: assert (mutant_loss_flag == original_loss_flag);
  end

endmodule
