module lane #(
  parameter int ENTRY_BITS = 78,
  parameter int CTX_BITS   = 494
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic                  push_first,
  input  logic                  push_second,
  input  logic [ENTRY_BITS-1:0] push_first_entry,
  input  logic [ENTRY_BITS-1:0] push_second_entry,
  output logic                  space_one,
  output logic                  space_two,

  input  logic                  reserve,
  input  logic [7:0]            reserve_ctx,
  input  logic                  fetch_load,
  input  logic [CTX_BITS-1:0]   fetch_data,
  input  logic                  save_take,
  input  logic                  active_take,
  output logic                  active_valid,
  output logic                  active_idle,
  output logic [7:0]            active_ctx,
  output logic [CTX_BITS-1:0]   active_data,
  output logic [1:0]            shadow_state,
  output logic [7:0]            shadow_ctx,
  output logic [CTX_BITS-1:0]   shadow_data,

  output logic                  write_request,
  output logic [8:0]            write_index,
  output logic [127:0]          write_data,
  input  logic                  write_ack
);

  localparam logic [1:0] SHADOW_EMPTY   = 2'd0;
  localparam logic [1:0] SHADOW_LOADING = 2'd1;
  localparam logic [1:0] SHADOW_READY   = 2'd2;
  localparam logic [1:0] SHADOW_OUT     = 2'd3;

  localparam int QUEUE_DEPTH = 8;

  localparam int LAST_ADDR = 0;
  localparam int TS_ACC    = 48;
  localparam int HEAD      = 96;
  localparam int SYNCED    = 99;
  localparam int E_TOTAL   = 100;
  localparam int HISTORY   = 110;

  logic gated_clk;
  logic clock_enable;

  logic [QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] queue;
  logic [2:0]                             queue_write;
  logic [2:0]                             queue_read;
  logic [3:0]                             queue_count;
  logic [ENTRY_BITS-1:0]                  head_entry;
  logic [ENTRY_BITS-1:0]                  head_stay;
  logic [ENTRY_BITS-1:0]                  head_advance;
  logic                                   head_swapped;

  logic [CTX_BITS-1:0] active;

  logic        record_valid;
  logic [63:0] record;
  logic [9:0]  record_seq;
  logic        record_fill;
  logic        record_pad_pair;

  logic         pair_valid;
  logic [8:0]   pair_index;
  logic [127:0] pair_data;
  logic [63:0]  even_record;
  logic         pad_pending;
  logic [8:0]   pad_index;

  logic queue_has_entry;
  logic needs_swap;
  logic swap;
  logic decode;
  logic record_move;
  logic pair_free;
  logic pair_load;

  // lane clock gate
  // The queue, the head and the slot flags run on the free clock, so the enable is formed
  // from registers and the fetch, and a push into an idle lane opens the gate only in
  // the cycle after it. Late pushes on the enable missed the gate's early clock by 0.2 ns.
  assign clock_enable = !rst_n
                     || fetch_load
                     || queue_count != 4'd0
                     || record_valid
                     || pair_valid
                     || pad_pending;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // lane queue
  assign queue_has_entry = queue_count != 4'd0;
  assign space_one = queue_count <= 4'd7;
  assign space_two = queue_count <= 4'd6;
  assign needs_swap = queue_has_entry && head_entry[74] && !head_swapped;
  assign swap = needs_swap && shadow_state == SHADOW_READY;
  assign active_idle = needs_swap;
  assign active_data = active;
  assign pair_free = !pad_pending && (!pair_valid || write_ack);
  assign record_move = record_valid && (record_seq[0] || record_fill ? pair_free : 1'b1);
  assign decode = queue_has_entry && !needs_swap && (!record_valid || record_move);

  always_ff @(posedge clk) begin
    if (push_first)
      queue[queue_write] <= push_first_entry;
    if (push_second)
      queue[queue_write + 3'd1] <= push_second_entry;
  end

  // The head register holds a copy of queue[queue_read], so the queue's read mux is
  // not in the decode loop. Both possible next heads are formed from registers and the
  // pushes of this cycle, and the late decode only selects between them.
  always_comb begin
    head_stay = queue[queue_read];
    if (push_first && queue_write == queue_read)
      head_stay = push_first_entry;
    head_advance = queue[queue_read + 3'd1];
    if (push_first && queue_write == queue_read + 3'd1)
      head_advance = push_first_entry;
    else if (push_second && queue_write + 3'd1 == queue_read + 3'd1)
      head_advance = push_second_entry;
  end

  always_ff @(posedge clk) begin
    head_entry <= decode ? head_advance : head_stay;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 3'd0;
      queue_read <= 3'd0;
      queue_count <= 4'd0;
      head_swapped <= 1'b0;
    end else begin
      queue_write <= queue_write + {2'd0, push_first} + {2'd0, push_second};
      queue_read <= queue_read + {2'd0, decode};
      queue_count <= queue_count + {3'd0, push_first} + {3'd0, push_second} - {3'd0, decode};
      if (swap)
        head_swapped <= 1'b1;
      else if (decode)
        head_swapped <= 1'b0;
    end
  end

  // decode
  // packet bits 51:50 are never part of a payload
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] packet;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  packet_type;
  logic        synced_now;
  logic [47:0] value;
  logic [3:0]  kind;
  logic        from_history;
  logic        short_address;
  logic [2:0]  history_slot;
  logic [7:0][47:0] history;
  logic [5:0]  atom_count;
  logic [31:0] atom_vector;
  logic [9:0]  e_total_next;
  logic [5:0]  ones;
  logic [CTX_BITS-1:0] active_next;
  logic [47:0] ts_delta;
  logic [47:0] ts_sum;
  logic        ts_carry;
  logic [8:0]  ts_block;
  logic [8:0]  ts_block_carry;

  assign packet = head_entry[63:0];
  assign packet_type = packet[55:52];
  assign synced_now = active[SYNCED] && !head_entry[77];
  assign history_slot = active[HEAD +: 3] - 3'd1 - packet[2:0];
  assign history = active[HISTORY +: 384];
  // the parser has saturated the count, masked the vector and counted the E atoms
  assign atom_count = packet[37:32];
  assign atom_vector = packet[31:0];
  assign ones = packet[43:38];

  assign e_total_next = active[E_TOTAL +: 10] + {4'd0, ones};

  // The timestamp sum is built from 8-bit blocks, each formed for both carries in, and
  // the carry only selects between them. Mapped as one adder it became a ripple chain
  // that did not fit the decode loop.
  assign ts_delta = {16'd0, packet[31:0]};

  always_comb begin
    ts_carry = 1'b0;
    ts_sum = 48'd0;
    for (int block = 0; block < 6; block++) begin
      ts_block = {1'b0, active[TS_ACC + 8 * block +: 8]} + {1'b0, ts_delta[8 * block +: 8]};
      ts_block_carry = {1'b0, active[TS_ACC + 8 * block +: 8]} + {1'b0, ts_delta[8 * block +: 8]} + 9'd1;
      ts_sum[8 * block +: 8] = ts_carry ? ts_block_carry[7:0] : ts_block[7:0];
      ts_carry = ts_carry ? ts_block_carry[8] : ts_block[8];
    end
  end

  always_comb begin
    active_next = active;
    active_next[SYNCED] = synced_now;
    value = 48'd0;
    kind = 4'd0;
    from_history = 1'b0;
    short_address = 1'b0;
    case (packet_type)
      4'd2: begin
        value = packet[47:0];
        kind = 4'd1;
        active_next[LAST_ADDR +: 48] = value;
        active_next[SYNCED] = 1'b1;
        for (int k = 0; k < 8; k++)
          if (active[HEAD +: 3] == 3'(k))
            active_next[HISTORY + 48 * k +: 48] = value;
        active_next[HEAD +: 3] = active[HEAD +: 3] + 3'd1;
      end
      4'd3: begin
        case (packet[49:48])
          2'd0: value = {active[LAST_ADDR + 16 +: 32], packet[15:0]};
          2'd1: value = {active[LAST_ADDR + 24 +: 24], packet[23:0]};
          2'd2: value = {active[LAST_ADDR + 32 +: 16], packet[31:0]};
          default: value = {active[LAST_ADDR + 40 +: 8], packet[39:0]};
        endcase
        kind = 4'd1;
        short_address = 1'b1;
        active_next[LAST_ADDR +: 48] = value;
        for (int k = 0; k < 8; k++)
          if (active[HEAD +: 3] == 3'(k))
            active_next[HISTORY + 48 * k +: 48] = value;
        active_next[HEAD +: 3] = active[HEAD +: 3] + 3'd1;
      end
      4'd4: begin
        value = history[history_slot];
        kind = 4'd1;
        from_history = 1'b1;
        active_next[LAST_ADDR +: 48] = value;
      end
      4'd5: begin
        value = {e_total_next, atom_count, atom_vector};
        kind = 4'd2;
        active_next[E_TOTAL +: 10] = e_total_next;
      end
      4'd6: begin
        value = ts_sum;
        kind = 4'd3;
        active_next[TS_ACC +: 48] = value;
      end
      default: begin
      end
    endcase
  end

  // active and shadow slots
  always_ff @(posedge gated_clk) begin
    if (swap)
      active <= shadow_data;
    else if (decode)
      active <= active_next;
  end

  always_ff @(posedge gated_clk) begin
    if (fetch_load)
      shadow_data <= fetch_data;
    else if (swap)
      shadow_data <= active;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      active_valid <= 1'b0;
    else if (swap)
      active_valid <= 1'b1;
    else if (active_take)
      active_valid <= 1'b0;
  end

  // The shadow tag and state run on the free clock, so a reservation from the
  // scheduler's lookup does not have to open the lane clock gate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_state <= SHADOW_EMPTY;
    end else begin
      case (shadow_state)
        SHADOW_EMPTY:
          if (reserve)
            shadow_state <= SHADOW_LOADING;
        SHADOW_LOADING:
          if (fetch_load)
            shadow_state <= SHADOW_READY;
        SHADOW_READY:
          if (swap)
            shadow_state <= active_valid && !active_take ? SHADOW_OUT : SHADOW_EMPTY;
        default:
          if (save_take)
            shadow_state <= SHADOW_EMPTY;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reserve)
      shadow_ctx <= reserve_ctx;
    else if (swap)
      shadow_ctx <= active_ctx;
  end

  always_ff @(posedge gated_clk) begin
    if (swap)
      active_ctx <= shadow_ctx;
  end

  // record register
  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      record_valid <= 1'b0;
    else if (decode)
      record_valid <= 1'b1;
    else if (record_move)
      record_valid <= 1'b0;
  end

  always_ff @(posedge gated_clk) begin
    if (decode) begin
      record <= {packet[63:56], kind, 1'b0, short_address, from_history, !synced_now && packet_type != 4'd2, value};
      record_seq <= head_entry[73:64];
      record_fill <= head_entry[75];
      record_pad_pair <= head_entry[76];
    end
  end

  // record pairing
  assign pair_load = record_move && (record_seq[0] || record_fill);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pad_pending <= 1'b0;
    end else begin
      if (pair_load)
        pair_valid <= 1'b1;
      else if (write_ack)
        pair_valid <= 1'b0;
      if (pair_load && record_pad_pair)
        pad_pending <= 1'b1;
      else if (write_ack && !pair_valid)
        pad_pending <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (record_move && !record_seq[0] && !record_fill)
      even_record <= record;
    if (pair_load) begin
      pair_index <= record_seq[9:1];
      pair_data <= record_seq[0] ? {record, even_record} : {64'd0, record};
      pad_index <= record_seq[9:1] + 9'd1;
    end
  end

  assign write_request = pair_valid || pad_pending;
  assign write_index = pair_valid ? pair_index : pad_index;
  assign write_data = pair_valid ? pair_data : 128'd0;

  // shadow transitions
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!reserve || shadow_state == SHADOW_EMPTY);
      assert (!fetch_load || shadow_state == SHADOW_LOADING);
      assert (!save_take || shadow_state == SHADOW_OUT);
      assert (!swap || shadow_state == SHADOW_READY);
      assert (!active_take || (active_valid && needs_swap && shadow_state inside {SHADOW_LOADING, SHADOW_READY}));
      assert (!(push_second && !push_first));
      assert (!(push_first && !space_one) && !(push_second && !space_two));
    end
  end

endmodule
