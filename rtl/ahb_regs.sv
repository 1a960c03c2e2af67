module ahb_regs (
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
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        irq,
  input  logic        locked,
  input  logic        init_done,
  input  logic        drop_flag,
  input  logic        loss_flag,
  output logic        rx_request,
  input  logic        rx_acknowledge,
  input  logic        rx_refused,
  input  logic [31:0] rx_rdata,
  output logic        rx_write,
  output logic [7:0]  rx_addr,
  output logic [1:0]  rx_wdata,
  output logic        core_request,
  input  logic        core_acknowledge,
  input  logic        core_refused,
  input  logic [31:0] core_rdata,
  output logic        core_write,
  output logic [7:0]  core_addr,
  output logic [31:0] core_wdata
);

  localparam logic [31:0] BLOCK_ID = 32'h5453_4401;

  typedef enum logic [2:0] {
    IDLE,
    LOCAL,
    FAR_WAIT,
    FAR_DONE,
    ERROR_1,
    ERROR_2
  } state_t;

  // crossings into hclk
  logic locked_sync;
  logic init_done_sync;
  logic drop_sync;
  logic loss_sync;
  logic rx_ack_sync;
  logic core_ack_sync;

  sync_2ff #(.WIDTH(6)) u_sync (
    .clk (hclk),
    .d   ({core_acknowledge, rx_acknowledge, loss_flag, drop_flag, init_done, locked}),
    .q   ({core_ack_sync, rx_ack_sync, loss_sync, drop_sync, init_done_sync, locked_sync})
  );

  // address phase decode
  logic       access;
  logic       is_local;
  logic       is_rx;
  logic       is_core;
  logic       refused;

  assign access = hsel & hready & (htrans == 2'b10 || htrans == 2'b11);

  always_comb begin
    is_local = 1'b0;
    is_rx = 1'b0;
    is_core = 1'b0;
    case (haddr)
      12'h000, 12'h004, 12'h008, 12'h00C, 12'h010: is_local = 1'b1;
      12'h100, 12'h104, 12'h108, 12'h10C: is_rx = 1'b1;
      12'h200, 12'h204, 12'h208, 12'h20C, 12'h210: is_core = 1'b1;
      default: ;
    endcase
  end

  assign refused = hsize != 3'd2 || !(is_local || is_rx || is_core) || (is_rx && rx_in_reset) || (is_core && core_in_reset);

  // transfer state
  state_t      state;
  logic [7:0]  addr_q;
  logic        write_q;
  logic        to_core;
  logic [31:0] wdata_q;
  logic        started;
  logic [5:0]  wait_cycles;
  logic        far_reset;
  logic        rx_busy;
  logic        core_busy;
  logic        far_busy;
  logic        far_start;
  logic        far_ack;
  logic        far_refused;
  logic        far_timeout;

  // a domain's handshake is busy from its request until its acknowledge has
  // fallen. an access to a busy domain waits, so a request that an access left
  // behind is carried out, if at all, with its own command fields.
  //
  // the write data is taken in the first data-phase cycle and the handshake
  // starts two cycles later at the earliest, while rst_n is high. rst_n then
  // shows hresetn as it was when the data was taken, so a write whose data
  // phase hresetn cut before its data was taken never starts. the start is not
  // made to a domain in reset, nor in the time-out cycle.
  //
  // a started access ends only at its answer or at the time-out. the far
  // bridge answers each request once, and refuses it when its domain is in
  // reset, which ends the access with ERROR and without effect. an access
  // that ends at the time-out leaves its request high, and the far domain may
  // still carry it out.
  assign far_reset = to_core ? core_in_reset : rx_in_reset;
  assign rx_busy = rx_request | rx_ack_sync;
  assign core_busy = core_request | core_ack_sync;
  assign far_busy = to_core ? core_busy : rx_busy;
  assign far_timeout = wait_cycles == 6'd63;
  assign far_start = state == FAR_WAIT && rst_n && !started && !far_busy && !far_reset && !far_timeout && wait_cycles >= 6'd2;
  assign far_ack = started & (to_core ? core_ack_sync : rx_ack_sync);
  assign far_refused = to_core ? core_refused : rx_refused;
  assign hreadyout = state != FAR_WAIT && state != ERROR_1;
  assign hresp = state == ERROR_1 || state == ERROR_2;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        FAR_WAIT: begin
          if (far_ack)
            state <= far_refused ? ERROR_1 : FAR_DONE;
          else if (far_timeout || (!started && far_reset))
            state <= ERROR_1;
        end
        ERROR_1:
          state <= ERROR_2;
        default: begin
          if (!access)
            state <= IDLE;
          else if (refused)
            state <= ERROR_1;
          else if (is_local)
            state <= LOCAL;
          else
            state <= FAR_WAIT;
        end
      endcase
    end
  end

  always_ff @(posedge hclk) begin
    if (hreadyout && access) begin
      addr_q  <= haddr[7:0];
      write_q <= hwrite;
      to_core <= haddr[9];
    end
  end

  always_ff @(posedge hclk) begin
    if (state == FAR_WAIT && wait_cycles == 6'd0)
      wdata_q <= hwdata;
  end

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      started     <= 1'b0;
      wait_cycles <= 6'd0;
    end else if (state == FAR_WAIT) begin
      wait_cycles <= wait_cycles + 6'd1;
      if (far_ack || far_timeout || (!started && far_reset))
        started <= 1'b0;
      else if (far_start)
        started <= 1'b1;
    end else begin
      wait_cycles <= 6'd0;
    end
  end

  // four-phase handshake of each domain. the request rises at the start and
  // falls only at its acknowledge, also after the access has ended at the
  // time-out or been abandoned by hresetn, since the far bridge answers every
  // request
  always_ff @(posedge hclk) begin
    if (rx_ack_sync)
      rx_request <= 1'b0;
    else if (far_start && !to_core)
      rx_request <= 1'b1;
  end

  always_ff @(posedge hclk) begin
    if (core_ack_sync)
      core_request <= 1'b0;
    else if (far_start && to_core)
      core_request <= 1'b1;
  end

  // command fields of each domain, loaded only at that domain's start and held
  // until its next one
  always_ff @(posedge hclk) begin
    if (far_start && !to_core) begin
      rx_write <= write_q;
      rx_addr  <= addr_q;
      rx_wdata <= wdata_q[1:0];
    end
  end

  always_ff @(posedge hclk) begin
    if (far_start && to_core) begin
      core_write <= write_q;
      core_addr  <= addr_q;
      core_wdata <= wdata_q;
    end
  end

  logic [31:0] far_rdata;

  always_ff @(posedge hclk) begin
    if (state == FAR_WAIT && far_ack)
      far_rdata <= to_core ? core_rdata : rx_rdata;
  end

  // hclk registers
  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic [31:0] scratch;
  logic        drop_last;
  logic        loss_last;
  logic [1:0]  irq_events;
  logic        local_write;
  logic [31:0] local_rdata;

  always_ff @(posedge hclk) begin
    drop_last <= drop_sync;
    loss_last <= loss_sync;
  end

  assign irq_events = {loss_sync & ~loss_last, drop_sync & ~drop_last};
  assign local_write = state == LOCAL && write_q;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      irq_status <= 2'd0;
      irq_enable <= 2'd0;
      scratch    <= 32'd0;
    end else begin
      if (local_write && addr_q == 8'h08)
        irq_status <= (irq_status & ~hwdata[1:0]) | irq_events;
      else
        irq_status <= irq_status | irq_events;
      if (local_write && addr_q == 8'h0C)
        irq_enable <= hwdata[1:0];
      if (local_write && addr_q == 8'h10)
        scratch <= hwdata;
    end
  end

  assign irq = |(irq_status & irq_enable);

  always_comb begin
    case (addr_q)
      8'h00:   local_rdata = BLOCK_ID;
      8'h04:   local_rdata = {28'd0, init_done_sync, locked_sync, core_in_reset, rx_in_reset};
      8'h08:   local_rdata = {30'd0, irq_status};
      8'h0C:   local_rdata = {30'd0, irq_enable};
      8'h10:   local_rdata = scratch;
      default: local_rdata = 32'd0;
    endcase
  end

  always_comb begin
    case (state)
      LOCAL:    hrdata = write_q ? 32'd0 : local_rdata;
      FAR_DONE: hrdata = far_rdata;
      default:  hrdata = 32'd0;
    endcase
  end

endmodule
