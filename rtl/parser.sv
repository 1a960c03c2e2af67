module parser #(
  parameter int NUM_LANES  = 4,
  parameter int LANE_BITS  = 2,
  parameter int ENTRY_BITS = 78
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                init_done,

  input  logic                                fifo_valid,
  output logic                                fifo_ready,
  input  logic [127:0]                        fifo_data,
  input  logic                                fifo_loss,

  output logic                                header_valid,
  output logic [7:0]                          header_ctx,
  input  logic                                header_pop,

  input  logic                                assign_valid,
  input  logic [LANE_BITS-1:0]                assign_lane,
  input  logic                                assign_swap,
  output logic                                assign_space,

  output logic [1:0]                          release_valid,
  output logic [1:0][LANE_BITS-1:0]           release_lane,
  output logic [1:0][ENTRY_BITS-1:0]          release_entry,
  input  logic [NUM_LANES-1:0]                lane_space_one,
  input  logic [NUM_LANES-1:0]                lane_space_two,

  output logic [8:0]                          issue_beat,
  input  logic [8:0]                          release_beat,
  output logic                                tlast_set,
  output logic [7:0]                          tlast_beat,

  output logic [1:0]                          packets_taken
);

  localparam int PACKET_DEPTH = 16;
  localparam int HEADER_DEPTH = 8;
  localparam int ASSIGN_DEPTH = 8;

  localparam int FIRST   = 74;
  localparam int FILL    = 75;
  localparam int PAD     = 76;
  localparam int EPOCH   = 77;

  logic [10:0]           issue_seq;
  logic                  run_valid;
  logic [7:0]            run_ctx;
  logic                  held_valid;
  logic [ENTRY_BITS-1:0] held;
  logic                  burst_open;
  logic [4:0]            idle_count;
  logic [255:0]          seen;
  logic                  room;

  logic [4:0] packet_count;
  logic [3:0] header_count;
  logic [3:0] assign_count;

  logic flush_due;
  logic flush;

  assign flush_due = burst_open && idle_count == 5'd16;
  assign fifo_ready = init_done
                   && room
                   && !flush_due
                   && header_count <= 4'(HEADER_DEPTH - 2)
                   && packet_count <= 5'(PACKET_DEPTH - 2);
  assign flush = flush_due && room && packet_count <= 5'(PACKET_DEPTH - 1);

  // An atom packet leaves the parser with its count saturated at 32, its vector masked to
  // the count and its number of E atoms in bits 43:38, which the packet leaves free. The
  // lane's decode loop then only adds, and the count is formed here from registers.
  function automatic logic [63:0] count_atoms(input logic [63:0] packet);
    logic [5:0]  count;
    logic [31:0] vector;
    logic [5:0]  ones;
    count = packet[37:32] > 6'd32 ? 6'd32 : packet[37:32];
    vector = packet[31:0] & ~(32'hFFFF_FFFF << count);
    ones = 6'd0;
    for (int i = 0; i < 32; i++)
      ones = ones + {5'd0, vector[i]};
    count_atoms = packet;
    if (packet[55:52] == 4'd5) begin
      count_atoms[43:32] = {ones, count};
      count_atoms[31:0] = vector;
    end
  endfunction

  // packets of the word, low half first
  logic        take;
  logic [63:0] packet_0;
  logic [63:0] packet_1;
  logic        valid_0;
  logic        valid_1;
  logic        epoch_0;
  logic        epoch_1;
  logic        new_run_0;
  logic        new_run_1;
  logic        fill_0;
  logic        fill_1;
  logic [10:0] seq_0;
  logic [10:0] seq_1;
  logic [10:0] seq_after_0;
  logic [10:0] seq_after_1;
  logic        run_valid_after_0;
  logic [7:0]  run_ctx_after_0;
  logic        held_valid_after_0;
  logic [ENTRY_BITS-1:0] entry_0;
  logic [ENTRY_BITS-1:0] entry_1;
  logic [ENTRY_BITS-1:0] held_after_0;

  assign take = fifo_valid && fifo_ready;
  assign packet_0 = fifo_data[63:0];
  assign packet_1 = fifo_data[127:64];
  assign valid_0 = take && packet_0[55:52] >= 4'd2 && packet_0[55:52] <= 4'd6;
  assign valid_1 = take && packet_1[55:52] >= 4'd2 && packet_1[55:52] <= 4'd6;
  assign epoch_0 = fifo_loss || !seen[packet_0[63:56]];
  assign epoch_1 = (fifo_loss || !seen[packet_1[63:56]]) && !(valid_0 && packet_0[63:56] == packet_1[63:56]);

  // A run that ends after an even sequence number gets a fill, so the
  // previous packet is held until the next one shows whether its run goes on.
  assign new_run_0 = valid_0 && (!run_valid || run_ctx != packet_0[63:56]);
  assign fill_0 = new_run_0 && held_valid && issue_seq[0];
  assign seq_0 = issue_seq + {10'd0, fill_0};
  assign seq_after_0 = valid_0 ? seq_0 + 11'd1 : issue_seq;
  assign run_valid_after_0 = run_valid || valid_0;
  assign run_ctx_after_0 = valid_0 ? packet_0[63:56] : run_ctx;
  assign held_valid_after_0 = held_valid || valid_0;
  assign entry_0 = {epoch_0, 1'b0, 1'b0, new_run_0, seq_0[9:0], count_atoms(packet_0)};
  assign held_after_0 = valid_0 ? entry_0 : held;

  assign new_run_1 = valid_1 && (!run_valid_after_0 || run_ctx_after_0 != packet_1[63:56]);
  assign fill_1 = new_run_1 && held_valid_after_0 && seq_after_0[0];
  assign seq_1 = seq_after_0 + {10'd0, fill_1};
  assign seq_after_1 = valid_1 ? seq_1 + 11'd1 : seq_after_0;
  assign entry_1 = {epoch_1, 1'b0, 1'b0, new_run_1, seq_1[9:0], count_atoms(packet_1)};

  // burst flush
  logic        flush_fill;
  logic [10:0] flush_seq;
  logic        flush_pad;
  logic [10:0] flush_end;

  assign flush_fill = issue_seq[0];
  assign flush_seq = issue_seq + {10'd0, flush_fill};
  assign flush_pad = flush_seq[1];
  assign flush_end = flush_seq + {9'd0, flush_pad, 1'b0};
  assign tlast_set = flush;
  assign tlast_beat = 8'(flush_end[9:2] - 8'd1);

  // packet queue pushes
  logic                  push_a;
  logic                  push_b;
  logic [ENTRY_BITS-1:0] entry_a;
  logic [ENTRY_BITS-1:0] entry_b;
  logic [ENTRY_BITS-1:0] flush_entry;
  logic [1:0]            push_count;
  logic [ENTRY_BITS-1:0] push_slot_0;
  logic [ENTRY_BITS-1:0] push_slot_1;

  assign push_a = valid_0 && held_valid;
  assign push_b = valid_1 && held_valid_after_0;
  assign entry_a = held | (ENTRY_BITS'(fill_0) << FILL);
  assign entry_b = held_after_0 | (ENTRY_BITS'(fill_1) << FILL);
  assign flush_entry = held | (ENTRY_BITS'(flush_fill) << FILL) | (ENTRY_BITS'(flush_pad) << PAD);
  assign push_count = flush ? 2'd1 : {1'b0, push_a} + {1'b0, push_b};
  assign push_slot_0 = flush ? flush_entry : push_a ? entry_a : entry_b;
  assign push_slot_1 = entry_b;

  // headers
  logic [1:0] header_push_count;
  logic [7:0] header_slot_0;

  assign header_push_count = {1'b0, new_run_0} + {1'b0, new_run_1};
  assign header_slot_0 = new_run_0 ? packet_0[63:56] : packet_1[63:56];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_seq <= 11'd0;
      run_valid <= 1'b0;
      held_valid <= 1'b0;
      burst_open <= 1'b0;
      idle_count <= 5'd0;
      room <= 1'b0;
      seen <= '0;
    end else begin
      room <= (11'(issue_seq - {release_beat, 2'b00}) <= 11'd1012);
      // PAD and SYNC packets keep no burst open
      if (valid_0 || valid_1 || (fifo_valid && !fifo_ready))
        idle_count <= 5'd0;
      else if (idle_count != 5'd16)
        idle_count <= idle_count + 5'd1;
      if (flush) begin
        issue_seq <= flush_end;
        run_valid <= 1'b0;
        held_valid <= 1'b0;
        burst_open <= 1'b0;
      end else begin
        issue_seq <= seq_after_1;
        run_valid <= run_valid_after_0 || valid_1;
        held_valid <= held_valid_after_0 || valid_1;
        if (valid_0 || valid_1)
          burst_open <= 1'b1;
      end
      if (take) begin
        if (fifo_loss)
          seen <= (valid_0 ? 256'd1 << packet_0[63:56] : 256'd0) | (valid_1 ? 256'd1 << packet_1[63:56] : 256'd0);
        else
          seen <= seen | (valid_0 ? 256'd1 << packet_0[63:56] : 256'd0) | (valid_1 ? 256'd1 << packet_1[63:56] : 256'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_1) begin
      held <= entry_1;
      run_ctx <= packet_1[63:56];
    end else if (valid_0) begin
      held <= entry_0;
      run_ctx <= packet_0[63:56];
    end
  end

  assign issue_beat = issue_seq[10:2];
  assign packets_taken = {1'b0, valid_0} + {1'b0, valid_1};

  // header queue
  logic [HEADER_DEPTH-1:0][7:0] header_queue;
  logic [2:0]                   header_write;
  logic [2:0]                   header_read;

  always_ff @(posedge clk) begin
    if (header_push_count != 2'd0)
      header_queue[header_write] <= header_slot_0;
    if (header_push_count == 2'd2)
      header_queue[header_write + 3'd1] <= packet_1[63:56];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_write <= 3'd0;
      header_read <= 3'd0;
      header_count <= 4'd0;
    end else begin
      header_write <= header_write + {1'b0, header_push_count};
      header_read <= header_read + {2'd0, header_pop};
      header_count <= header_count + {2'd0, header_push_count} - {3'd0, header_pop};
    end
  end

  assign header_valid = header_count != 4'd0;
  assign header_ctx = header_queue[header_read];

  // packet queue
  logic [PACKET_DEPTH-1:0][ENTRY_BITS-1:0] packet_queue;
  logic [3:0]                              packet_write;
  logic [3:0]                              packet_read;
  logic [1:0]                              packet_pop;

  always_ff @(posedge clk) begin
    if (push_count != 2'd0)
      packet_queue[packet_write] <= push_slot_0;
    if (push_count == 2'd2)
      packet_queue[packet_write + 4'd1] <= push_slot_1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_write <= 4'd0;
      packet_read <= 4'd0;
      packet_count <= 5'd0;
    end else begin
      packet_write <= packet_write + {2'd0, push_count};
      packet_read <= packet_read + {2'd0, packet_pop};
      packet_count <= packet_count + {3'd0, push_count} - {3'd0, packet_pop};
    end
  end

  // assignment queue
  logic [ASSIGN_DEPTH-1:0][LANE_BITS:0] assign_queue;
  logic [2:0]                           assign_write;
  logic [2:0]                           assign_read;
  logic [1:0]                           assign_pop;

  always_ff @(posedge clk) begin
    if (assign_valid)
      assign_queue[assign_write] <= {assign_swap, assign_lane};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assign_write <= 3'd0;
      assign_read <= 3'd0;
      assign_count <= 4'd0;
    end else begin
      assign_write <= assign_write + {2'd0, assign_valid};
      assign_read <= assign_read + {1'b0, assign_pop};
      assign_count <= assign_count + {3'd0, assign_valid} - {2'd0, assign_pop};
    end
  end

  assign assign_space = assign_count <= 4'(ASSIGN_DEPTH - 1);

  // release to the lane queues, at most two entries a cycle in run order
  logic [ENTRY_BITS-1:0] head_0;
  logic [ENTRY_BITS-1:0] head_1;
  logic [LANE_BITS:0]    assign_0;
  logic [LANE_BITS:0]    assign_1;
  logic [LANE_BITS-1:0]  current_lane;
  logic [LANE_BITS-1:0]  lane_0;
  logic [LANE_BITS-1:0]  lane_1;
  logic                  swap_0;
  logic                  swap_1;
  logic                  release_0;
  logic                  release_1;
  logic [1:0]            assign_needed;

  // The two heads are registers, loaded with the entries that will stand at the read
  // pointer and after it once this cycle's pops and pushes are done, so the queue's
  // read mux is not in the release path to the lanes. They already hold the first two
  // entries, so only the two after them are read from the queue.
  logic [3:0][ENTRY_BITS-1:0] upcoming;

  always_comb begin
    upcoming[0] = head_0;
    upcoming[1] = head_1;
    upcoming[2] = packet_queue[packet_read + 4'd2];
    upcoming[3] = packet_queue[packet_read + 4'd3];
    for (int k = 0; k < 4; k++) begin
      if (push_count != 2'd0 && packet_write == packet_read + 4'(k))
        upcoming[k] = push_slot_0;
      if (push_count == 2'd2 && packet_write + 4'd1 == packet_read + 4'(k))
        upcoming[k] = push_slot_1;
    end
  end

  always_ff @(posedge clk) begin
    head_0 <= upcoming[packet_pop];
    head_1 <= upcoming[packet_pop + 2'd1];
  end
  assign assign_0 = assign_queue[assign_read];
  assign assign_1 = assign_queue[assign_read + 3'd1];

  assign lane_0 = head_0[FIRST] ? assign_0[LANE_BITS-1:0] : current_lane;
  assign swap_0 = head_0[FIRST] && assign_0[LANE_BITS];
  assign lane_1 = !head_1[FIRST] ? lane_0 : head_0[FIRST] ? assign_1[LANE_BITS-1:0] : assign_0[LANE_BITS-1:0];
  assign swap_1 = head_1[FIRST] && (head_0[FIRST] ? assign_1[LANE_BITS] : assign_0[LANE_BITS]);
  assign assign_needed = {1'b0, head_0[FIRST]} + {1'b0, head_1[FIRST]};

  // The space of every lane that the two heads can go to is looked up from registers
  // alone, and the heads' first-of-run bits only select among them at the end.
  logic current_one;
  logic current_two;
  logic assigned_one;
  logic assigned_two;
  logic next_one;
  logic space_0;
  logic space_1;

  assign current_one = lane_space_one[current_lane];
  assign current_two = lane_space_two[current_lane];
  assign assigned_one = lane_space_one[assign_0[LANE_BITS-1:0]];
  assign assigned_two = lane_space_two[assign_0[LANE_BITS-1:0]];
  assign next_one = assign_1[LANE_BITS-1:0] == assign_0[LANE_BITS-1:0] ? assigned_two : lane_space_one[assign_1[LANE_BITS-1:0]];

  always_comb begin
    case ({head_1[FIRST], head_0[FIRST]})
      2'b00: space_1 = current_two;
      2'b01: space_1 = assigned_two;
      2'b10: space_1 = assign_0[LANE_BITS-1:0] == current_lane ? current_two : assigned_one;
      default: space_1 = next_one;
    endcase
  end

  assign space_0 = head_0[FIRST] ? assign_count != 4'd0 && assigned_one : current_one;
  assign release_0 = packet_count != 5'd0 && space_0;
  assign release_1 = release_0
                  && packet_count >= 5'd2
                  && assign_count >= {2'd0, assign_needed}
                  && space_1;

  assign packet_pop = {1'b0, release_0} + {1'b0, release_1};
  assign assign_pop = {1'b0, release_0 && head_0[FIRST]} + {1'b0, release_1 && head_1[FIRST]};

  always_ff @(posedge clk) begin
    if (release_1)
      current_lane <= lane_1;
    else if (release_0)
      current_lane <= lane_0;
  end

  assign release_valid = {release_1, release_0};
  assign release_lane = {lane_1, lane_0};
  assign release_entry[0] = {head_0[EPOCH:FILL], swap_0, head_0[FIRST-1:0]};
  assign release_entry[1] = {head_1[EPOCH:FILL], swap_1, head_1[FIRST-1:0]};

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(header_pop && !header_valid));
      assert (!(assign_valid && !assign_space));
      assert (!(take && flush_due));
    end
  end

endmodule
