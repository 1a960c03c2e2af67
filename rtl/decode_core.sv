module decode_core #(
  parameter int NUM_LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         fifo_valid,
  output logic         fifo_ready,
  input  logic [127:0] fifo_data,
  input  logic         fifo_loss,

  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  output logic         init_done
);

  localparam int LANE_BITS  = NUM_LANES > 4 ? 3 : NUM_LANES > 2 ? 2 : 1;
  localparam int ENTRY_BITS = 78;
  localparam int CTX_BITS   = 494;

  logic                           header_valid;
  logic [7:0]                     header_ctx;
  logic                           header_pop;
  logic                           assign_valid;
  logic [LANE_BITS-1:0]           assign_lane;
  logic                           assign_swap;
  logic                           assign_space;
  logic [1:0]                     release_valid;
  logic [1:0][LANE_BITS-1:0]      release_lane;
  logic [1:0][ENTRY_BITS-1:0]     release_entry;
  logic [NUM_LANES-1:0]           lane_space_one;
  logic [NUM_LANES-1:0]           lane_space_two;
  logic [8:0]                     issue_beat;
  logic [8:0]                     release_beat;
  logic                           tlast_set;
  logic [7:0]                     tlast_beat;
  logic [1:0]                     packets_taken;
  logic                           fetch_done;

  logic [NUM_LANES-1:0]               lane_active_valid;
  logic [NUM_LANES-1:0]               lane_active_idle;
  logic [NUM_LANES-1:0][CTX_BITS-1:0] lane_active_data;
  logic [NUM_LANES-1:0]               lane_active_take;
  logic [NUM_LANES-1:0][7:0]          lane_active_ctx;
  logic [NUM_LANES-1:0][1:0]          lane_shadow_state;
  logic [NUM_LANES-1:0][7:0]          lane_shadow_ctx;
  logic [NUM_LANES-1:0][CTX_BITS-1:0] lane_shadow_data;
  logic [NUM_LANES-1:0]               lane_reserve;
  logic [7:0]                         reserve_ctx;
  logic [NUM_LANES-1:0]               lane_fetch_load;
  logic [CTX_BITS-1:0]                fetch_data;
  logic [NUM_LANES-1:0]               lane_save_take;

  logic [NUM_LANES-1:0]        write_request;
  logic [NUM_LANES-1:0][8:0]   write_index;
  logic [NUM_LANES-1:0][127:0] write_data;
  logic [NUM_LANES-1:0]        write_ack;

  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_last;

  parser #(
    .NUM_LANES  (NUM_LANES),
    .LANE_BITS  (LANE_BITS),
    .ENTRY_BITS (ENTRY_BITS)
  ) u_parser (
    .clk            (clk),
    .rst_n          (rst_n),
    .init_done      (init_done),
    .fifo_valid     (fifo_valid),
    .fifo_ready     (fifo_ready),
    .fifo_data      (fifo_data),
    .fifo_loss      (fifo_loss),
    .header_valid   (header_valid),
    .header_ctx     (header_ctx),
    .header_pop     (header_pop),
    .assign_valid   (assign_valid),
    .assign_lane    (assign_lane),
    .assign_swap    (assign_swap),
    .assign_space   (assign_space),
    .release_valid  (release_valid),
    .release_lane   (release_lane),
    .release_entry  (release_entry),
    .lane_space_one (lane_space_one),
    .lane_space_two (lane_space_two),
    .issue_beat     (issue_beat),
    .release_beat   (release_beat),
    .tlast_set      (tlast_set),
    .tlast_beat     (tlast_beat),
    .packets_taken  (packets_taken)
  );

  ctx_sched #(
    .NUM_LANES (NUM_LANES),
    .LANE_BITS (LANE_BITS),
    .CTX_BITS  (CTX_BITS)
  ) u_sched (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .header_valid      (header_valid),
    .header_ctx        (header_ctx),
    .header_pop        (header_pop),
    .assign_valid      (assign_valid),
    .assign_lane       (assign_lane),
    .assign_swap       (assign_swap),
    .assign_space      (assign_space),
    .lane_active_valid (lane_active_valid),
    .lane_active_idle  (lane_active_idle),
    .lane_active_ctx   (lane_active_ctx),
    .lane_active_data  (lane_active_data),
    .lane_shadow_state (lane_shadow_state),
    .lane_shadow_ctx   (lane_shadow_ctx),
    .lane_shadow_data  (lane_shadow_data),
    .lane_reserve      (lane_reserve),
    .reserve_ctx       (reserve_ctx),
    .lane_fetch_load   (lane_fetch_load),
    .fetch_data        (fetch_data),
    .lane_save_take    (lane_save_take),
    .lane_active_take  (lane_active_take),
    .init_done         (init_done),
    .fetch_done        (fetch_done)
  );

  for (genvar index = 0; index < NUM_LANES; index++) begin : g_lane
    logic                  mine_0;
    logic                  mine_1;

    assign mine_0 = release_valid[0] && release_lane[0] == LANE_BITS'(index);
    assign mine_1 = release_valid[1] && release_lane[1] == LANE_BITS'(index);

    lane #(
      .ENTRY_BITS (ENTRY_BITS),
      .CTX_BITS   (CTX_BITS)
    ) u_lane (
      .clk               (clk),
      .rst_n             (rst_n),
      .test_mode         (test_mode),
      .push_first        (mine_0 || mine_1),
      .push_second       (mine_0 && mine_1),
      .push_first_entry  (mine_0 ? release_entry[0] : release_entry[1]),
      .push_second_entry (release_entry[1]),
      .space_one         (lane_space_one[index]),
      .space_two         (lane_space_two[index]),
      .reserve           (lane_reserve[index]),
      .reserve_ctx       (reserve_ctx),
      .fetch_load        (lane_fetch_load[index]),
      .fetch_data        (fetch_data),
      .save_take         (lane_save_take[index]),
      .active_take       (lane_active_take[index]),
      .active_valid      (lane_active_valid[index]),
      .active_idle       (lane_active_idle[index]),
      .active_ctx        (lane_active_ctx[index]),
      .active_data       (lane_active_data[index]),
      .shadow_state      (lane_shadow_state[index]),
      .shadow_ctx        (lane_shadow_ctx[index]),
      .shadow_data       (lane_shadow_data[index]),
      .write_request     (write_request[index]),
      .write_index       (write_index[index]),
      .write_data        (write_data[index]),
      .write_ack         (write_ack[index])
    );
  end

  rob #(
    .NUM_LANES (NUM_LANES)
  ) u_rob (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_request (write_request),
    .write_index   (write_index),
    .write_data    (write_data),
    .write_ack     (write_ack),
    .issue_beat    (issue_beat),
    .tlast_set     (tlast_set),
    .tlast_beat    (tlast_beat),
    .release_beat  (release_beat),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_sent     (m_axis_tvalid && m_axis_tready)
  );

  axis_out u_axis_out (
    .clk           (clk),
    .rst_n         (rst_n),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  core_regs u_regs (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .packets_taken (packets_taken),
    .fetch_done    (fetch_done),
    .beat_sent     (m_axis_tvalid && m_axis_tready),
    .beat_data     (m_axis_tdata)
  );

endmodule
