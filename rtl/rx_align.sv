module rx_align (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] rx_data,
  input  logic         rx_valid,
  input  logic         rx_sync,
  input  logic         rx_enable,
  input  logic         resync,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_mark,
  output logic         word_taken,
  output logic [1:0]   loss_count,
  output logic         locked
);

  localparam logic [63:0] SYNC_PACKET = 64'h7E10_0000_0000_00A5;

  // input register at the pins
  logic [127:0] data_in;
  logic         valid_in;
  logic         sync_in;

  always_ff @(posedge clk) begin
    data_in  <= rx_data;
    valid_in <= rx_valid;
    sync_in  <= rx_sync;
  end

  // start i of the window is byte 9+i of the last two words, so the 16
  // starts are the packets that end in the newest word
  logic         taken;
  logic [55:0]  previous_tail;
  logic [183:0] window;
  logic [15:0]  window_match;
  logic [15:0]  window_bad;

  assign taken = valid_in & rx_enable & rst_n;
  assign word_taken = taken;
  assign window = {data_in, previous_tail};

  always_ff @(posedge clk) begin
    if (taken)
      previous_tail <= data_in[127:72];
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [63:0] packet;
      packet = window[i*8 +: 64];
      window_match[i] = packet == SYNC_PACKET;
      window_bad[i] = packet[55:52] >= 4'd7 || (packet[55:52] == 4'd1 && packet != SYNC_PACKET);
    end
  end

  // match stage
  logic [183:0] bytes_q;
  logic [15:0]  match_q;
  logic [15:0]  bad_q;
  logic         valid_q;
  logic         sync_q;

  always_ff @(posedge clk) begin
    bytes_q <= window;
    match_q <= window_match;
    bad_q   <= window_bad;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      sync_q  <= 1'b0;
    end else begin
      valid_q <= taken;
      sync_q  <= taken & sync_in;
    end
  end

  // scan state
  logic [2:0]  phase;
  logic        held_valid;
  logic [63:0] held_packet;
  logic        restart_pending;
  logic [5:0]  idle_cycles;

  // locked packets of this word
  logic [63:0] packet_a;
  logic [63:0] packet_b;
  logic        bad_a;
  logic        bad_b;
  logic        restart;
  logic        follow;
  logic        hunt;
  logic [4:0]  hunt_from;

  assign packet_a = bytes_q[{2'b00, phase, 3'b000} +: 64];
  assign packet_b = bytes_q[{2'b01, phase, 3'b000} +: 64];
  assign bad_a = bad_q[{1'b0, phase}];
  assign bad_b = bad_q[{1'b1, phase}];
  assign restart = sync_q | restart_pending | resync;
  assign follow = locked & ~restart;
  assign hunt = ~follow | bad_a | bad_b;

  always_comb begin
    if (restart)
      hunt_from = 5'd7;
    else if (!locked)
      hunt_from = 5'd0;
    else if (bad_a)
      hunt_from = {2'b00, phase} + 5'd1;
    else
      hunt_from = {2'b01, phase} + 5'd1;
  end

  // first sync at or after hunt_from
  logic [15:0] first_mask;
  logic        first_found;
  logic [3:0]  first_index;

  assign first_mask = match_q & (16'hFFFF << hunt_from);

  always_comb begin
    first_found = 1'b0;
    first_index = 4'd0;
    for (int i = 15; i >= 0; i--) begin
      if (first_mask[i]) begin
        first_found = 1'b1;
        first_index = 4'(i);
      end
    end
  end

  // a sync in the low half has its partner in this word. a bad partner
  // means a second loss and a second hunt from the byte after the sync.
  logic [63:0] partner;
  logic        partner_bad;
  logic        partner_loss;
  logic [15:0] second_mask;
  logic        second_found;
  logic [2:0]  second_phase;

  assign partner = bytes_q[{2'b01, first_index[2:0], 3'b000} +: 64];
  assign partner_bad = bad_q[{1'b1, first_index[2:0]}];
  assign partner_loss = hunt & first_found & ~first_index[3] & partner_bad;
  assign second_mask = match_q & (16'hFFFF << ({1'b0, first_index} + 5'd9));

  always_comb begin
    second_found = 1'b0;
    second_phase = 3'd0;
    for (int i = 15; i >= 8; i--) begin
      if (second_mask[i]) begin
        second_found = 1'b1;
        second_phase = 3'(i);
      end
    end
  end

  // pairing and next state
  logic         write;
  logic [127:0] write_data;
  logic         flush;
  logic         locked_next;
  logic [2:0]   phase_next;
  logic         held_valid_next;
  logic [63:0]  held_packet_next;
  logic         first_loss;
  logic         found_word;
  logic         hunt_pending;
  logic         mark;

  assign flush = ~valid_q & held_valid & (idle_cycles == 6'd31);
  assign first_loss = valid_q & locked & (bad_a | bad_b);

  // The first word written after a hunt is marked as a loss, since the
  // packets hunted through may have changed a context's upper address bits.
  // A word in the hunt's own cycle that holds only packets from before the
  // bad one is not marked.
  assign found_word = valid_q & hunt & first_found & ~first_index[3] & ~partner_bad;
  assign mark = write & (hunt_pending | found_word);

  always_comb begin
    write = 1'b0;
    write_data = {packet_b, packet_a};
    locked_next = locked;
    phase_next = phase;
    held_valid_next = held_valid;
    held_packet_next = held_packet;
    if (valid_q) begin
      if (!hunt) begin
        write = 1'b1;
        held_valid_next = held_valid;
        held_packet_next = packet_b;
        if (held_valid)
          write_data = {packet_a, held_packet};
      end else begin
        held_valid_next = 1'b0;
        held_packet_next = SYNC_PACKET;
        if (follow && !bad_a && held_valid) begin
          write = 1'b1;
          write_data = {packet_a, held_packet};
        end
        if (first_found && !first_index[3] && !partner_bad) begin
          write = 1'b1;
          write_data = {partner, SYNC_PACKET};
          locked_next = 1'b1;
          phase_next = first_index[2:0];
        end else if (first_found && first_index[3]) begin
          held_valid_next = 1'b1;
          locked_next = 1'b1;
          phase_next = first_index[2:0];
        end else if (partner_loss && second_found) begin
          held_valid_next = 1'b1;
          locked_next = 1'b1;
          phase_next = second_phase;
        end else begin
          locked_next = 1'b0;
        end
      end
    end else if (resync) begin
      locked_next = 1'b0;
      held_valid_next = 1'b0;
    end else if (flush) begin
      write = 1'b1;
      write_data = {64'd0, held_packet};
      held_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked          <= 1'b0;
      phase           <= 3'd0;
      held_valid      <= 1'b0;
      restart_pending <= 1'b1;
      hunt_pending    <= 1'b0;
      idle_cycles     <= 6'd0;
    end else begin
      locked          <= locked_next;
      phase           <= phase_next;
      held_valid      <= held_valid_next;
      restart_pending <= (restart_pending | resync) & ~valid_q;
      if (valid_q && hunt && !found_word)
        hunt_pending <= 1'b1;
      else if (write)
        hunt_pending <= 1'b0;
      if (valid_q)
        idle_cycles <= 6'd0;
      else if (idle_cycles != 6'd32)
        idle_cycles <= idle_cycles + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    held_packet <= held_packet_next;
    out_data    <= write_data;
    out_mark    <= mark;
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      loss_count <= 2'd0;
    end else begin
      out_valid  <= write;
      loss_count <= {1'b0, first_loss} + {1'b0, valid_q & partner_loss};
    end
  end

endmodule
