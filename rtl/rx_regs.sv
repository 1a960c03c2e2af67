module rx_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [1:0]  reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        rx_enable,
  output logic        resync,
  input  logic        word_taken,
  input  logic        drop,
  input  logic [1:0]  loss_count,
  output logic        drop_flag,
  output logic        loss_flag
);

  localparam logic [7:0] RX_CTRL    = 8'h00;
  localparam logic [7:0] RX_WORDS   = 8'h04;
  localparam logic [7:0] RX_DROPS   = 8'h08;
  localparam logic [7:0] ALIGN_LOSS = 8'h0C;

  logic [31:0] words;
  logic [31:0] drops;
  logic [31:0] losses;
  logic        write_ctrl;

  assign write_ctrl = reg_valid & reg_write & (reg_addr == RX_CTRL);

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_enable <= 1'b1;
      resync    <= 1'b0;
    end else begin
      resync <= write_ctrl & reg_wdata[1];
      if (write_ctrl)
        rx_enable <= reg_wdata[0];
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words  <= 32'd0;
      drops  <= 32'd0;
      losses <= 32'd0;
    end else begin
      if (word_taken)
        words <= words + 32'd1;
      if (drop)
        drops <= drops + 32'd1;
      losses <= losses + {30'd0, loss_count};
    end
  end

  always_comb begin
    case (reg_addr)
      RX_CTRL:    reg_rdata = {31'd0, rx_enable};
      RX_WORDS:   reg_rdata = words;
      RX_DROPS:   reg_rdata = drops;
      ALIGN_LOSS: reg_rdata = losses;
      default:    reg_rdata = 32'd0;
    endcase
  end

  // each burst of interrupt events gives a high of 8 cycles and then a low
  // of at least 8, so hclk samples every edge
  logic       drop_pending;
  logic       loss_pending;
  logic [3:0] drop_timer;
  logic [3:0] loss_timer;
  logic       drop_start;
  logic       loss_start;

  assign drop_start = drop_pending & (drop_timer == 4'd0);
  assign loss_start = loss_pending & (loss_timer == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_pending <= 1'b0;
      loss_pending <= 1'b0;
      drop_timer   <= 4'd0;
      loss_timer   <= 4'd0;
    end else begin
      drop_pending <= (drop_pending & ~drop_start) | drop;
      loss_pending <= (loss_pending & ~loss_start) | (loss_count != 2'd0);
      if (drop_start)
        drop_timer <= 4'd15;
      else if (drop_timer != 4'd0)
        drop_timer <= drop_timer - 4'd1;
      if (loss_start)
        loss_timer <= 4'd15;
      else if (loss_timer != 4'd0)
        loss_timer <= loss_timer - 4'd1;
    end
  end

  assign drop_flag = drop_timer[3];
  assign loss_flag = loss_timer[3];

endmodule
