module rx_fifo_miter #(
  parameter bit WITH_INVARIANT = 1'b1
) (
  input  logic         clk_rx,
  input  logic         rx_rst_n,
  input  logic         write_valid,
  input  logic [127:0] write_data,
  input  logic         write_mark,
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         fifo_ready
);

  logic         original_drop;
  logic         original_fifo_valid;
  logic [127:0] original_fifo_data;
  logic         original_fifo_loss;
  logic         mutant_drop;
  logic         mutant_fifo_valid;
  logic [127:0] mutant_fifo_data;
  logic         mutant_fifo_loss;

  rx_fifo original (
    .clk_rx        (clk_rx),
    .rx_rst_n      (rx_rst_n),
    .write_valid   (write_valid),
    .write_data    (write_data),
    .write_mark    (write_mark),
    .drop          (original_drop),
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .fifo_valid    (original_fifo_valid),
    .fifo_ready    (fifo_ready),
    .fifo_data     (original_fifo_data),
    .fifo_loss     (original_fifo_loss)
  );

  rx_fifo_mutant mutant (
    .clk_rx        (clk_rx),
    .rx_rst_n      (rx_rst_n),
    .write_valid   (write_valid),
    .write_data    (write_data),
    .write_mark    (write_mark),
    .drop          (mutant_drop),
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .test_mode     (test_mode),
    .fifo_valid    (mutant_fifo_valid),
    .fifo_ready    (fifo_ready),
    .fifo_data     (mutant_fifo_data),
    .fifo_loss     (mutant_fifo_loss)
  );

  // reset at the first edge of each clock
  logic rx_started = 1'b0;
  logic core_started = 1'b0;

  always_ff @(posedge clk_rx)
    rx_started <= 1'b1;

  always_ff @(posedge clk_core)
    core_started <= 1'b1;

  always_comb begin
    if (!rx_started)
      assume (!rx_rst_n);
    if (!core_started)
      assume (!core_rst_n);
  end

  // same state before the reset, registers hold it until their own clock rises
  always_comb begin
    if (!rx_started) begin
      assume (mutant.u_write_handshake.pending == original.u_write_handshake.pending);
      assume (mutant.u_write_handshake.request == original.u_write_handshake.request);
      assume (mutant.u_write_handshake.u_acknowledge_sync.stage_1 == original.u_write_handshake.u_acknowledge_sync.stage_1);
      assume (mutant.u_write_handshake.u_acknowledge_sync.stage_2 == original.u_write_handshake.u_acknowledge_sync.stage_2);
      assume (mutant.u_read_handshake.u_request_sync.stage_1 == original.u_read_handshake.u_request_sync.stage_1);
      assume (mutant.u_read_handshake.u_pending_sync.stage_1 == original.u_read_handshake.u_pending_sync.stage_1);
      assume (mutant.u_read_handshake.u_pending_sync.stage_2 == original.u_read_handshake.u_pending_sync.stage_2);
      assume (mutant.u_read_handshake.u_request_sync.stage_2 == original.u_read_handshake.u_request_sync.stage_2);
      assume (mutant.u_read_handshake.acknowledge_early == original.u_read_handshake.acknowledge_early);
      assume (mutant.u_read_handshake.acknowledge == original.u_read_handshake.acknowledge);
      assume (mutant.write_pointer == original.write_pointer);
      assume (mutant.write_gray == original.write_gray);
      assume (mutant.loss_pending == original.loss_pending);
      assume (mutant.loss_marks == original.loss_marks);
      assume (mutant.u_release_gray_sync.stage_1 == original.u_release_gray_sync.stage_1);
      assume (mutant.u_release_gray_sync.stage_2 == original.u_release_gray_sync.stage_2);
    end
    if (!core_started) begin
      assume (mutant.u_read_handshake.pending == original.u_read_handshake.pending);
      assume (mutant.u_read_handshake.request == original.u_read_handshake.request);
      assume (mutant.u_read_handshake.u_acknowledge_sync.stage_1 == original.u_read_handshake.u_acknowledge_sync.stage_1);
      assume (mutant.u_read_handshake.u_acknowledge_sync.stage_2 == original.u_read_handshake.u_acknowledge_sync.stage_2);
      assume (mutant.u_write_handshake.u_request_sync.stage_1 == original.u_write_handshake.u_request_sync.stage_1);
      assume (mutant.u_write_handshake.u_pending_sync.stage_1 == original.u_write_handshake.u_pending_sync.stage_1);
      assume (mutant.u_write_handshake.u_pending_sync.stage_2 == original.u_write_handshake.u_pending_sync.stage_2);
      assume (mutant.u_write_handshake.u_request_sync.stage_2 == original.u_write_handshake.u_request_sync.stage_2);
      assume (mutant.u_write_handshake.acknowledge_early == original.u_write_handshake.acknowledge_early);
      assume (mutant.u_write_handshake.acknowledge == original.u_write_handshake.acknowledge);
      assume (mutant.u_write_gray_sync.stage_1 == original.u_write_gray_sync.stage_1);
      assume (mutant.u_write_gray_sync.stage_2 == original.u_write_gray_sync.stage_2);
      assume (mutant.read_pointer == original.read_pointer);
      assume (mutant.read_gray == original.read_gray);
      assume (mutant.read_pending == original.read_pending);
      assume (mutant.read_loss == original.read_loss);
      assume (mutant.u_ram_lo.u_macro.rdata_out == original.u_ram_lo.u_macro.rdata_out);
      assume (mutant.u_ram_hi.u_macro.rdata_out == original.u_ram_hi.u_macro.rdata_out);
      assume (mutant.release_pointer == original.release_pointer);
      assume (mutant.release_gray == original.release_gray);
      assume (mutant.queue_count == original.queue_count);
      assume (mutant.queue[0] == original.queue[0]);
      assume (mutant.queue[1] == original.queue[1]);
      assume (mutant.queue[2] == original.queue[2]);
    end
  end

  // The macro model stores nothing (fakeregfile_free.sv). Reads of one address
  // in the same cycle get the same word in both copies, which holds for any
  // contents as long as both write alike, as the next two assertions check.
  always_comb begin
    if (mutant.u_ram_lo.u_macro.raddr_in == original.u_ram_lo.u_macro.raddr_in)
      assume (mutant.u_ram_lo.u_macro.word == original.u_ram_lo.u_macro.word);
    if (mutant.u_ram_hi.u_macro.raddr_in == original.u_ram_hi.u_macro.raddr_in)
      assume (mutant.u_ram_hi.u_macro.word == original.u_ram_hi.u_macro.word);
  end

  always_comb begin
    ram_lo_write_match: assert (
        mutant.u_ram_lo.u_macro.wen_in == original.u_ram_lo.u_macro.wen_in
        && (!original.u_ram_lo.u_macro.wen_in
            || (mutant.u_ram_lo.u_macro.waddr_in == original.u_ram_lo.u_macro.waddr_in
                && mutant.u_ram_lo.u_macro.wdata_in == original.u_ram_lo.u_macro.wdata_in
                && mutant.u_ram_lo.u_macro.wmask_in == original.u_ram_lo.u_macro.wmask_in)));
    ram_hi_write_match: assert (
        mutant.u_ram_hi.u_macro.wen_in == original.u_ram_hi.u_macro.wen_in
        && (!original.u_ram_hi.u_macro.wen_in
            || (mutant.u_ram_hi.u_macro.waddr_in == original.u_ram_hi.u_macro.waddr_in
                && mutant.u_ram_hi.u_macro.wdata_in == original.u_ram_hi.u_macro.wdata_in
                && mutant.u_ram_hi.u_macro.wmask_in == original.u_ram_hi.u_macro.wmask_in)));
  end

  // The mutant may read during the read reset, so its RAM read data and
  // read_loss can differ while read_pending is low, and every other register
  // matches. Asserted with the outputs, this is inductive in one step, which
  // pdr on the outputs alone did not find in 10 minutes.
  if (WITH_INVARIANT) begin : invariant
    always_comb begin
      write_side_match: assert (
          mutant.u_write_handshake.pending == original.u_write_handshake.pending
          && mutant.u_write_handshake.request == original.u_write_handshake.request
          && mutant.u_write_handshake.u_acknowledge_sync.stage_1 == original.u_write_handshake.u_acknowledge_sync.stage_1
          && mutant.u_write_handshake.u_acknowledge_sync.stage_2 == original.u_write_handshake.u_acknowledge_sync.stage_2
          && mutant.u_read_handshake.u_request_sync.stage_1 == original.u_read_handshake.u_request_sync.stage_1
          && mutant.u_read_handshake.u_pending_sync.stage_1 == original.u_read_handshake.u_pending_sync.stage_1
          && mutant.u_read_handshake.u_pending_sync.stage_2 == original.u_read_handshake.u_pending_sync.stage_2
          && mutant.u_read_handshake.u_request_sync.stage_2 == original.u_read_handshake.u_request_sync.stage_2
          && mutant.u_read_handshake.acknowledge_early == original.u_read_handshake.acknowledge_early
          && mutant.u_read_handshake.acknowledge == original.u_read_handshake.acknowledge
          && mutant.write_pointer == original.write_pointer
          && mutant.write_gray == original.write_gray
          && mutant.loss_pending == original.loss_pending
          && mutant.loss_marks == original.loss_marks
          && mutant.u_release_gray_sync.stage_1 == original.u_release_gray_sync.stage_1
          && mutant.u_release_gray_sync.stage_2 == original.u_release_gray_sync.stage_2);
      read_side_match: assert (
          mutant.u_read_handshake.pending == original.u_read_handshake.pending
          && mutant.u_read_handshake.request == original.u_read_handshake.request
          && mutant.u_read_handshake.u_acknowledge_sync.stage_1 == original.u_read_handshake.u_acknowledge_sync.stage_1
          && mutant.u_read_handshake.u_acknowledge_sync.stage_2 == original.u_read_handshake.u_acknowledge_sync.stage_2
          && mutant.u_write_handshake.u_request_sync.stage_1 == original.u_write_handshake.u_request_sync.stage_1
          && mutant.u_write_handshake.u_pending_sync.stage_1 == original.u_write_handshake.u_pending_sync.stage_1
          && mutant.u_write_handshake.u_pending_sync.stage_2 == original.u_write_handshake.u_pending_sync.stage_2
          && mutant.u_write_handshake.u_request_sync.stage_2 == original.u_write_handshake.u_request_sync.stage_2
          && mutant.u_write_handshake.acknowledge_early == original.u_write_handshake.acknowledge_early
          && mutant.u_write_handshake.acknowledge == original.u_write_handshake.acknowledge
          && mutant.u_write_gray_sync.stage_1 == original.u_write_gray_sync.stage_1
          && mutant.u_write_gray_sync.stage_2 == original.u_write_gray_sync.stage_2
          && mutant.read_pointer == original.read_pointer
          && mutant.read_gray == original.read_gray
          && mutant.read_pending == original.read_pending
          && mutant.release_pointer == original.release_pointer
          && mutant.release_gray == original.release_gray
          && mutant.queue_count == original.queue_count);
      queue_match: assert (
          mutant.queue[0] == original.queue[0]
          && mutant.queue[1] == original.queue[1]
          && mutant.queue[2] == original.queue[2]);
      read_data_match: assert (
          !original.read_pending
          || (mutant.read_loss == original.read_loss
              && mutant.u_ram_lo.u_macro.rdata_out == original.u_ram_lo.u_macro.rdata_out
              && mutant.u_ram_hi.u_macro.rdata_out == original.u_ram_hi.u_macro.rdata_out));
    end
  end

  // outputs
  always_comb begin
    drop_match:       assert (mutant_drop == original_drop);
    fifo_valid_match: assert (mutant_fifo_valid == original_fifo_valid);
    fifo_data_match:  assert (mutant_fifo_data == original_fifo_data);
    fifo_loss_match:  assert (mutant_fifo_loss == original_fifo_loss);
  end

endmodule
