module ctx_sched #(
  parameter int NUM_LANES = 4,
  parameter int LANE_BITS = 2,
  parameter int CTX_BITS  = 494
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_mode,

  input  logic                               header_valid,
  input  logic [7:0]                         header_ctx,
  output logic                               header_pop,

  output logic                               assign_valid,
  output logic [LANE_BITS-1:0]               assign_lane,
  output logic                               assign_swap,
  input  logic                               assign_space,

  input  logic [NUM_LANES-1:0]               lane_active_valid,
  input  logic [NUM_LANES-1:0]               lane_active_idle,
  input  logic [NUM_LANES-1:0][7:0]          lane_active_ctx,
  input  logic [NUM_LANES-1:0][CTX_BITS-1:0] lane_active_data,
  input  logic [NUM_LANES-1:0][1:0]          lane_shadow_state,
  input  logic [NUM_LANES-1:0][7:0]          lane_shadow_ctx,
  input  logic [NUM_LANES-1:0][CTX_BITS-1:0] lane_shadow_data,
  output logic [NUM_LANES-1:0]               lane_reserve,
  output logic [7:0]                         reserve_ctx,
  output logic [NUM_LANES-1:0]               lane_fetch_load,
  output logic [CTX_BITS-1:0]                fetch_data,
  output logic [NUM_LANES-1:0]               lane_save_take,
  output logic [NUM_LANES-1:0]               lane_active_take,

  output logic                               init_done,
  output logic                               fetch_done
);

  localparam logic [1:0] SHADOW_EMPTY   = 2'd0;
  localparam logic [1:0] SHADOW_LOADING = 2'd1;
  localparam logic [1:0] SHADOW_READY   = 2'd2;
  localparam logic [1:0] SHADOW_OUT     = 2'd3;

  localparam int STATE_BITS = 110;

  // context initialisation
  logic       init_busy;
  logic [7:0] init_ctx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_busy <= 1'b1;
      init_done <= 1'b0;
      init_ctx <= 8'd0;
    end else if (init_busy) begin
      init_ctx <= init_ctx + 8'd1;
      if (init_ctx == 8'd255) begin
        init_busy <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // header register, cycle 0
  logic       header_held;
  logic [7:0] ctx;
  logic       waiting;
  logic       header_taken;
  logic       waiting_next;

  assign header_pop = init_done && header_valid && (!header_held || header_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_held <= 1'b0;
      waiting <= 1'b0;
    end else if (header_pop) begin
      header_held <= 1'b1;
      waiting <= 1'b0;
    end else if (header_taken) begin
      header_held <= 1'b0;
      waiting <= 1'b0;
    end else if (header_held) begin
      waiting <= waiting_next;
    end
  end

  always_ff @(posedge clk) begin
    if (header_pop)
      ctx <= header_ctx;
  end

  // save bus and save register
  logic [NUM_LANES-1:0] grant;
  logic                 grant_forward;
  logic                 grant_active;
  logic [NUM_LANES-1:0] lane_out;
  logic                 bus_valid;
  logic [7:0]           bus_ctx;
  logic [CTX_BITS-1:0]  bus_data;
  logic                 save_valid;
  logic [7:0]           save_ctx;
  logic [CTX_BITS-1:0]  save_data;
  logic                 save_cancel;
  logic                 save_write;
  logic                 save_accept;
  logic                 read_issue;

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++)
      lane_out[lane] = lane_shadow_state[lane] == SHADOW_OUT;
  end

  always_comb begin
    bus_ctx = 8'd0;
    bus_data = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (grant[lane]) begin
        bus_ctx = bus_ctx | lane_shadow_ctx[lane];
        bus_data = bus_data | (grant_active ? lane_active_data[lane] : lane_shadow_data[lane]);
      end
    end
  end

  assign bus_valid = |(grant & lane_out);
  assign read_issue = init_done && header_held && !waiting;
  assign save_write = save_valid && !save_cancel && !read_issue;
  assign save_accept = bus_valid && !grant_forward && (!save_valid || save_write || save_cancel);
  assign lane_save_take = (grant & lane_out) & {NUM_LANES{(grant_forward && !grant_active) || save_accept}};
  assign lane_active_take = grant & {NUM_LANES{grant_forward && grant_active}};

  always_ff @(posedge clk) begin
    if (!rst_n)
      save_valid <= 1'b0;
    else if (save_accept)
      save_valid <= 1'b1;
    else if (save_write || save_cancel)
      save_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (save_accept) begin
      save_ctx <= bus_ctx;
      save_data <= bus_data;
    end
  end

  // lookup, cycle 1
  logic [NUM_LANES-1:0]      last_valid;
  logic [NUM_LANES-1:0][7:0] last_ctx;
  logic [NUM_LANES-1:0]      continue_hit;
  logic [NUM_LANES-1:0]      busy_hit;
  logic [NUM_LANES-1:0]      out_hit;
  logic [NUM_LANES-1:0]      idle_hit;
  logic [NUM_LANES-1:0]      lane_free;
  logic [NUM_LANES-1:0]      choice;
  logic [LANE_BITS-1:0]      choice_index;
  logic [LANE_BITS-1:0]      continue_index;
  logic [LANE_BITS-1:0]      chosen_last;
  logic                      bus_hit;
  logic                      save_hit;
  logic                      lookup;
  logic                      take_continue;
  logic                      take_fetch;
  logic                      from_bus;
  logic                      from_save;
  logic                      from_bank;
  logic                      resolved;

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      continue_hit[lane] = last_valid[lane] && last_ctx[lane] == ctx;
      idle_hit[lane] = lane_active_valid[lane] && lane_active_ctx[lane] == ctx
                    && lane_active_idle[lane] && lane_shadow_state[lane] == SHADOW_LOADING;
      busy_hit[lane] = (lane_active_valid[lane] && lane_active_ctx[lane] == ctx && !idle_hit[lane])
                    || ((lane_shadow_state[lane] == SHADOW_LOADING || lane_shadow_state[lane] == SHADOW_READY)
                        && lane_shadow_ctx[lane] == ctx);
      out_hit[lane] = lane_out[lane] && !lane_save_take[lane] && lane_shadow_ctx[lane] == ctx;
      lane_free[lane] = lane_shadow_state[lane] == SHADOW_EMPTY
                     && !(lane_active_valid[lane] && lane_active_ctx[lane] == ctx);
    end
  end

  assign bus_hit = save_accept && bus_ctx == ctx;
  assign save_hit = save_valid && !save_cancel && save_ctx == ctx;

  // round-robin lane choice after the last chosen lane
  always_comb begin
    choice = '0;
    choice_index = chosen_last;
    for (int step = NUM_LANES; step >= 1; step--) begin
      if (lane_free[(int'(chosen_last) + step) % NUM_LANES]) begin
        choice = '0;
        choice[(int'(chosen_last) + step) % NUM_LANES] = 1'b1;
        choice_index = LANE_BITS'((int'(chosen_last) + step) % NUM_LANES);
      end
    end
  end

  always_comb begin
    continue_index = '0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (continue_hit[lane])
        continue_index = LANE_BITS'(lane);
    end
  end

  assign lookup = init_done && header_held && assign_space;
  assign from_bus = !bus_hit && (|out_hit || |idle_hit);
  assign from_save = bus_hit || (!from_bus && save_hit && !save_write);
  assign from_bank = !bus_hit && !from_bus && !save_hit && read_issue;
  assign resolved = from_bus || from_save || from_bank;
  assign take_continue = lookup && |continue_hit;
  assign take_fetch = lookup && !(|continue_hit) && !(|busy_hit) && |lane_free && resolved;
  assign header_taken = take_continue || take_fetch;

  // A header whose context sits in the banks, or in the save register while
  // it is written, issues its read in the next cycle.
  assign waiting_next = !(!(|continue_hit) && !(|busy_hit) && !bus_hit && !from_bus
                          && !(save_hit && !save_write) && !read_issue && |lane_free && assign_space);

  assign assign_valid = header_taken;
  assign assign_lane = take_continue ? continue_index : choice_index;
  assign assign_swap = !take_continue;
  assign lane_reserve = take_fetch ? choice : '0;
  assign reserve_ctx = ctx;
  assign fetch_done = take_fetch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= '0;
      chosen_last <= LANE_BITS'(NUM_LANES - 1);
    end else if (take_fetch) begin
      last_valid <= last_valid | choice;
      chosen_last <= choice_index;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (take_fetch && choice[lane])
        last_ctx[lane] <= ctx;
    end
  end

  // save bus grant
  logic [NUM_LANES-1:0] save_candidates;
  logic [NUM_LANES-1:0] save_pick;
  logic [LANE_BITS-1:0] save_pick_index;
  logic [LANE_BITS-1:0] saved_last;

  assign save_candidates = lane_out & ~lane_save_take;

  always_comb begin
    save_pick = '0;
    save_pick_index = saved_last;
    for (int step = NUM_LANES; step >= 1; step--) begin
      if (save_candidates[(int'(saved_last) + step) % NUM_LANES]) begin
        save_pick = '0;
        save_pick[(int'(saved_last) + step) % NUM_LANES] = 1'b1;
        save_pick_index = LANE_BITS'((int'(saved_last) + step) % NUM_LANES);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      grant_forward <= 1'b0;
      grant_active <= 1'b0;
      saved_last <= LANE_BITS'(NUM_LANES - 1);
    end else if (take_fetch && from_bus) begin
      grant <= out_hit | idle_hit;
      grant_forward <= 1'b1;
      grant_active <= |idle_hit;
    end else begin
      grant <= save_pick;
      grant_forward <= 1'b0;
      grant_active <= 1'b0;
      if (|save_pick)
        saved_last <= save_pick_index;
    end
  end

  // fetch pipeline, cycles 2 and 3
  logic                 fetch_1;
  logic [NUM_LANES-1:0] fetch_1_lane;
  logic [3:0]           source_bank;
  logic                 source_save;
  logic                 source_bus;
  logic                 fetch_2;
  logic [NUM_LANES-1:0] fetch_2_lane;
  logic [CTX_BITS-1:0]  forward;
  logic [3:0][255:0]    bank_rdata;
  logic [7:0][63:0]     history_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_1 <= 1'b0;
      fetch_2 <= 1'b0;
      save_cancel <= 1'b0;
    end else begin
      fetch_1 <= take_fetch;
      fetch_2 <= fetch_1;
      save_cancel <= take_fetch && from_save;
    end
  end

  always_ff @(posedge clk) begin
    if (take_fetch) begin
      fetch_1_lane <= choice;
      for (int bank = 0; bank < 4; bank++)
        source_bank[bank] <= from_bank && ctx[1:0] == 2'(bank);
      source_save <= from_save;
      source_bus <= from_bus;
    end
    if (fetch_1) begin
      fetch_2_lane <= fetch_1_lane;
      fetch_data <= forward;
    end
  end

  // forward mux
  always_comb begin
    forward = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (source_bank[bank])
        forward[STATE_BITS-1:0] = forward[STATE_BITS-1:0] | bank_rdata[bank][STATE_BITS-1:0];
    end
    if (|source_bank) begin
      for (int entry = 0; entry < 8; entry++)
        forward[STATE_BITS + 48 * entry +: 48] = history_rdata[entry][47:0];
    end
    if (source_save)
      forward = forward | save_data;
    if (source_bus)
      forward = forward | bus_data;
  end

  assign lane_fetch_load = fetch_2 ? fetch_2_lane : '0;

  // state banks and history store
  logic [3:0]   bank_enable;
  logic         bank_we;
  logic [5:0]   bank_address;
  logic [255:0] bank_wdata;
  logic         history_enable;
  logic [7:0]   history_address;
  logic [3:0]   bank_clk;
  logic         history_clk;
  logic [1:0]   access_bank;

  assign access_bank = init_busy ? init_ctx[1:0] : read_issue ? ctx[1:0] : save_ctx[1:0];
  assign history_enable = init_busy || read_issue || save_write;
  assign bank_we = !read_issue;
  assign history_address = init_busy ? init_ctx : read_issue ? ctx : save_ctx;
  assign bank_address = history_address[7:2];
  assign bank_wdata = init_busy ? 256'd0 : {{(256 - STATE_BITS){1'b0}}, save_data[STATE_BITS-1:0]};

  always_comb begin
    for (int bank = 0; bank < 4; bank++)
      bank_enable[bank] = history_enable && access_bank == 2'(bank);
  end

  clock_gate u_bank_gate_0 (.clk(clk), .enable(bank_enable[0]), .test_enable(test_mode), .gated_clk(bank_clk[0]));
  clock_gate u_bank_gate_1 (.clk(clk), .enable(bank_enable[1]), .test_enable(test_mode), .gated_clk(bank_clk[1]));
  clock_gate u_bank_gate_2 (.clk(clk), .enable(bank_enable[2]), .test_enable(test_mode), .gated_clk(bank_clk[2]));
  clock_gate u_bank_gate_3 (.clk(clk), .enable(bank_enable[3]), .test_enable(test_mode), .gated_clk(bank_clk[3]));
  clock_gate u_history_gate (.clk(clk), .enable(history_enable), .test_enable(test_mode), .gated_clk(history_clk));

  sram_64x256 u_bank_0 (.clk(bank_clk[0]), .ce(bank_enable[0]), .we(bank_we), .addr(bank_address), .wdata(bank_wdata), .rdata(bank_rdata[0]));
  sram_64x256 u_bank_1 (.clk(bank_clk[1]), .ce(bank_enable[1]), .we(bank_we), .addr(bank_address), .wdata(bank_wdata), .rdata(bank_rdata[1]));
  sram_64x256 u_bank_2 (.clk(bank_clk[2]), .ce(bank_enable[2]), .we(bank_we), .addr(bank_address), .wdata(bank_wdata), .rdata(bank_rdata[2]));
  sram_64x256 u_bank_3 (.clk(bank_clk[3]), .ce(bank_enable[3]), .we(bank_we), .addr(bank_address), .wdata(bank_wdata), .rdata(bank_rdata[3]));

  logic [7:0][63:0] history_wdata;

  always_comb begin
    for (int entry = 0; entry < 8; entry++)
      history_wdata[entry] = init_busy ? 64'd0 : {16'd0, save_data[STATE_BITS + 48 * entry +: 48]};
  end

  sram_256x64 u_hist_0 (.clk(history_clk), .ce(history_enable), .we(bank_we), .addr(history_address), .wdata(history_wdata[0]), .rdata(history_rdata[0]));
  sram_256x64 u_hist_1 (.clk(history_clk), .ce(history_enable), .we(bank_we), .addr(history_address), .wdata(history_wdata[1]), .rdata(history_rdata[1]));
  sram_256x64 u_hist_2 (.clk(history_clk), .ce(history_enable), .we(bank_we), .addr(history_address), .wdata(history_wdata[2]), .rdata(history_rdata[2]));
  sram_256x64 u_hist_3 (.clk(history_clk), .ce(history_enable), .we(bank_we), .addr(history_address), .wdata(history_wdata[3]), .rdata(history_rdata[3]));
  sram_256x64 u_hist_4 (.clk(history_clk), .ce(history_enable), .we(bank_we), .addr(history_address), .wdata(history_wdata[4]), .rdata(history_rdata[4]));
  sram_256x64 u_hist_5 (.clk(history_clk), .ce(history_enable), .we(bank_we), .addr(history_address), .wdata(history_wdata[5]), .rdata(history_rdata[5]));
  sram_256x64 u_hist_6 (.clk(history_clk), .ce(history_enable), .we(bank_we), .addr(history_address), .wdata(history_wdata[6]), .rdata(history_rdata[6]));
  sram_256x64 u_hist_7 (.clk(history_clk), .ce(history_enable), .we(bank_we), .addr(history_address), .wdata(history_wdata[7]), .rdata(history_rdata[7]));

  // five-cycle bound and single ownership
  logic [2*NUM_LANES+1:0]      place_valid;
  logic [2*NUM_LANES+1:0][7:0] place_ctx;

  always_comb begin
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      place_valid[2*lane] = lane_active_valid[lane];
      place_ctx[2*lane] = lane_active_ctx[lane];
      place_valid[2*lane+1] = lane_shadow_state[lane] == SHADOW_READY || lane_shadow_state[lane] == SHADOW_OUT;
      place_ctx[2*lane+1] = lane_shadow_ctx[lane];
    end
    place_valid[2*NUM_LANES] = save_valid;
    place_ctx[2*NUM_LANES] = save_ctx;
    place_valid[2*NUM_LANES+1] = fetch_2;
    place_ctx[2*NUM_LANES+1] = 8'd0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (fetch_2_lane[lane])
        place_ctx[2*NUM_LANES+1] = place_ctx[2*NUM_LANES+1] | lane_shadow_ctx[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (fetch_1 && fetch_1_lane[lane])
          assert (lane_shadow_state[lane] == SHADOW_LOADING);
        if (fetch_2 && fetch_2_lane[lane])
          assert (lane_shadow_state[lane] == SHADOW_LOADING);
      end
      for (int first = 0; first < 2 * NUM_LANES + 2; first++) begin
        for (int second = first + 1; second < 2 * NUM_LANES + 2; second++)
          assert (!(place_valid[first] && place_valid[second] && place_ctx[first] == place_ctx[second]));
      end
      assert (!(take_fetch && !(|lane_reserve)));
      assert (!(read_issue && init_busy));
    end
  end

endmodule
