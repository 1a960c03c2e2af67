module parser_outstanding (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 init_done,
  input  logic                 fifo_valid,
  input  logic [127:0]         fifo_data,
  input  logic                 fifo_loss,
  input  logic                 header_pop,
  input  logic                 assign_valid,
  input  logic [1:0]           assign_lane,
  input  logic                 assign_swap,
  input  logic [3:0]           lane_space_one,
  input  logic [3:0]           lane_space_two,
  input  logic [8:0]           release_beat
);

  logic [8:0] issue_beat;

  parser #(
    .NUM_LANES  (4),
    .LANE_BITS  (2),
    .ENTRY_BITS (78)
  ) u_parser (
    .clk            (clk),
    .rst_n          (rst_n),
    .init_done      (init_done),
    .fifo_valid     (fifo_valid),
    .fifo_ready     (),
    .fifo_data      (fifo_data),
    .fifo_loss      (fifo_loss),
    .header_valid   (),
    .header_ctx     (),
    .header_pop     (header_pop),
    .assign_valid   (assign_valid),
    .assign_lane    (assign_lane),
    .assign_swap    (assign_swap),
    .assign_space   (),
    .release_valid  (),
    .release_lane   (),
    .release_entry  (),
    .lane_space_one (lane_space_one),
    .lane_space_two (lane_space_two),
    .issue_beat     (issue_beat),
    .release_beat   (release_beat),
    .tlast_set      (),
    .tlast_beat     (),
    .packets_taken  ()
  );

  // reset at the first edge
  logic       started = 1'b0;
  logic       reset_before;
  logic [8:0] release_before;
  logic [8:0] issue_before;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    reset_before <= !rst_n;
    release_before <= release_beat;
    issue_before <= issue_beat;
  end

  always_comb begin
    if (!started)
      reset_first: assume (!rst_n);
  end

  // The reorder buffer's head (rob.sv) is reset with the parser, and it moves on
  // by one beat at a time, only past a beat whose sequence numbers have all been
  // issued (release_next needs issue_beat != head).
  always_comb begin
    if (started) begin
      if (reset_before)
        release_reset: assume (release_beat == 9'd0);
      else
        release_step: assume (
            release_beat == release_before
            || (release_beat == release_before + 9'd1 && release_before != issue_before));
    end
  end

  logic [10:0] outstanding;

  assign outstanding = u_parser.issue_seq - {release_beat, 2'b00};

  // The room flag lags the count by a cycle, so two words of up to four sequence
  // numbers each can follow the last count at or below 1012.
  always_comb begin
    if (started) begin
      outstanding_bound: assert (outstanding <= 11'd1020);
      room_bound: assert (!u_parser.room || outstanding <= 11'd1016);
    end
  end

endmodule
