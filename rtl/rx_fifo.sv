module rx_fifo (
  input  logic         clk_rx,
  input  logic         rx_rst_n,
  input  logic         write_valid,
  input  logic [127:0] write_data,
  input  logic         write_mark,
  output logic         drop,
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         test_mode,
  output logic         fifo_valid,
  input  logic         fifo_ready,
  output logic [127:0] fifo_data,
  output logic         fifo_loss
);

  logic       write_reset;
  logic       read_reset;
  logic       write_busy;
  logic       read_busy;
  logic       read_request_rx;
  logic       write_request_core;
  logic [7:0] write_pointer;
  logic [7:0] write_gray;
  logic [7:0] read_pointer;
  logic [7:0] read_gray;
  logic [7:0] release_pointer;
  logic [7:0] release_gray;
  logic [7:0] release_gray_rx;
  logic [7:0] write_gray_core;

  // Either reset holds both sides. Each side's reset is handed to the other
  // side by handshake, and a side leaves reset only once the other side has
  // acknowledged, so its pointers never start against stale ones. Words
  // written while the read side is still in reset start at address 0 and are
  // kept.
  reset_handshake u_write_handshake (
    .src_clk   (clk_rx),
    .src_reset (~rx_rst_n),
    .src_busy  (write_busy),
    .dst_clk   (clk_core),
    .dst_reset (write_request_core)
  );

  reset_handshake u_read_handshake (
    .src_clk   (clk_core),
    .src_reset (~core_rst_n),
    .src_busy  (read_busy),
    .dst_clk   (clk_rx),
    .dst_reset (read_request_rx)
  );

  assign write_reset = ~rx_rst_n | ((write_busy | read_request_rx) & ~test_mode);
  assign read_reset = ~core_rst_n | ((read_busy | write_request_core) & ~test_mode);

  // write side
  logic         full;
  logic         write_enable;
  logic         loss_pending;
  logic [127:0] loss_marks;
  logic [7:0]   write_pointer_next;

  // a slot is free only once its word has left the prefetch queue, so the
  // fifo holds exactly 128 words
  sync_2ff #(.WIDTH(8)) u_release_gray_sync (
    .clk (clk_rx),
    .d   (release_gray),
    .q   (release_gray_rx)
  );

  assign full = write_gray == {~release_gray_rx[7:6], release_gray_rx[5:0]};
  assign write_enable = write_valid & ~write_reset & ~full;
  assign drop = write_valid & (write_reset | full);
  assign write_pointer_next = write_pointer + 8'd1;

  always_ff @(posedge clk_rx) begin
    if (write_reset) begin
      write_pointer <= 8'd0;
      write_gray    <= 8'd0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // An rx reset empties the FIFO and the aligner, so the first word after it is marked
  // as well. The mark also survives a core reset.
  always_ff @(posedge clk_rx) begin
    if (!rx_rst_n)
      loss_pending <= 1'b1;
    else if (drop)
      loss_pending <= 1'b1;
    else if (write_enable)
      loss_pending <= 1'b0;
  end

  always_ff @(posedge clk_rx) begin
    if (write_enable)
      loss_marks[write_pointer[6:0]] <= loss_pending | write_mark;
  end

  // storage
  logic        read_enable;
  logic [63:0] read_low;
  logic [63:0] read_high;

  fifo_ram_128x64 u_ram_lo (
    .wclk  (clk_rx),
    .wen   (write_enable),
    .waddr (write_pointer[6:0]),
    .wdata (write_data[63:0]),
    .rclk  (clk_core),
    .ren   (read_enable),
    .raddr (read_pointer[6:0]),
    .rdata (read_low)
  );

  fifo_ram_128x64 u_ram_hi (
    .wclk  (clk_rx),
    .wen   (write_enable),
    .waddr (write_pointer[6:0]),
    .wdata (write_data[127:64]),
    .rclk  (clk_core),
    .ren   (read_enable),
    .raddr (read_pointer[6:0]),
    .rdata (read_high)
  );

  // read side
  logic       empty;
  logic       read_pending;
  logic       read_loss;
  logic [1:0] queue_count;
  logic [7:0] read_pointer_next;

  sync_2ff #(.WIDTH(8)) u_write_gray_sync (
    .clk (clk_core),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  // reads are issued from registered state only, so the queue holds three
  // words to keep one word a cycle flowing with a read in flight
  assign empty = read_gray == write_gray_core;
  assign read_enable = ~read_reset & ~empty & ({1'b0, queue_count} + {2'b00, read_pending} <= 3'd2);
  assign read_pointer_next = read_pointer + 8'd1;

  always_ff @(posedge clk_core) begin
    if (read_reset) begin
      read_pointer <= 8'd0;
      read_gray    <= 8'd0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
      if (read_enable) begin
        read_pointer <= read_pointer_next;
        read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_enable)
      read_loss <= loss_marks[read_pointer[6:0]];
  end

  // prefetch queue, head in entry 0
  logic [128:0] queue [3];
  logic [128:0] arriving;
  logic         pop;
  logic [1:0]   fill;
  logic [7:0]   release_pointer_next;

  assign arriving = {read_loss, read_high, read_low};
  assign pop = fifo_valid & fifo_ready;
  assign fill = queue_count - {1'b0, pop};

  assign release_pointer_next = release_pointer + 8'd1;

  always_ff @(posedge clk_core) begin
    if (read_reset) begin
      release_pointer <= 8'd0;
      release_gray    <= 8'd0;
    end else if (pop) begin
      release_pointer <= release_pointer_next;
      release_gray    <= release_pointer_next ^ (release_pointer_next >> 1);
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_reset)
      queue_count <= 2'd0;
    else
      queue_count <= fill + {1'b0, read_pending};
  end

  always_ff @(posedge clk_core) begin
    if (read_pending && fill == 2'd0)
      queue[0] <= arriving;
    else if (pop)
      queue[0] <= queue[1];
  end

  always_ff @(posedge clk_core) begin
    if (read_pending && fill == 2'd1)
      queue[1] <= arriving;
    else if (pop)
      queue[1] <= queue[2];
  end

  always_ff @(posedge clk_core) begin
    if (read_pending && fill == 2'd2)
      queue[2] <= arriving;
  end

  assign fifo_valid = queue_count != 2'd0;
  assign fifo_data = queue[0][127:0];
  assign fifo_loss = queue[0][128];

endmodule
