module rob_miter #(
  parameter bit WITH_INVARIANT = 1'b1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [3:0]          write_request,
  input  logic [3:0][8:0]     write_index,
  input  logic [3:0][127:0]   write_data,
  input  logic [8:0]          issue_beat,
  input  logic                tlast_set,
  input  logic [7:0]          tlast_beat,
  input  logic                beat_sent
);

  logic [3:0]   original_write_ack;
  logic [8:0]   original_release_beat;
  logic         original_beat_valid;
  logic [255:0] original_beat_data;
  logic         original_beat_last;
  logic [3:0]   mutant_write_ack;
  logic [8:0]   mutant_release_beat;
  logic         mutant_beat_valid;
  logic [255:0] mutant_beat_data;
  logic         mutant_beat_last;

  rob #(
    .NUM_LANES (4)
  ) original (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_request (write_request),
    .write_index   (write_index),
    .write_data    (write_data),
    .write_ack     (original_write_ack),
    .issue_beat    (issue_beat),
    .tlast_set     (tlast_set),
    .tlast_beat    (tlast_beat),
    .release_beat  (original_release_beat),
    .beat_valid    (original_beat_valid),
    .beat_data     (original_beat_data),
    .beat_last     (original_beat_last),
    .beat_sent     (beat_sent)
  );

  rob_mutant #(
    .NUM_LANES (4)
  ) mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .write_request (write_request),
    .write_index   (write_index),
    .write_data    (write_data),
    .write_ack     (mutant_write_ack),
    .issue_beat    (issue_beat),
    .tlast_set     (tlast_set),
    .tlast_beat    (tlast_beat),
    .release_beat  (mutant_release_beat),
    .beat_valid    (mutant_beat_valid),
    .beat_data     (mutant_beat_data),
    .beat_last     (mutant_beat_last),
    .beat_sent     (beat_sent)
  );

  // Reset at the first edge, from the same register state in both copies, so the
  // registers without a reset (read_address, read_last, data_last and the beat
  // outputs) agree. The macro contents are not assumed alike.
  logic started = 1'b0;

  always_ff @(posedge clk)
    started <= 1'b1;

  always_comb begin
    if (!started) begin
      reset_first: assume (!rst_n);
      same_start: assume (
          mutant.head == original.head
          && mutant.read_now == original.read_now
          && mutant.read_address == original.read_address
          && mutant.read_last == original.read_last
          && mutant.credits_used == original.credits_used
          && mutant.pair_written == original.pair_written
          && mutant.beat_tlast == original.beat_tlast
          && mutant.data_valid == original.data_valid
          && mutant.data_last == original.data_last
          && mutant.beat_valid == original.beat_valid
          && mutant.beat_data == original.beat_data
          && mutant.beat_last == original.beat_last
          && mutant.u_ram_0.u_macro.rd_out == original.u_ram_0.u_macro.rd_out
          && mutant.u_ram_1.u_macro.rd_out == original.u_ram_1.u_macro.rd_out);
    end
  end

  // A pair flag is set from the pair's write until its beat is released, and no
  // write may find it set. A lane writes each pair once, since its request drops
  // at the acknowledge (pair_valid and pad_pending in lane.sv). The parser issues
  // no sequence number of a slot's next beat before the slot is released, because
  // it keeps at most 1020 outstanding (proved in parser_outstanding.sv). Nothing is
  // assumed during a reset, when a lane may still hold a request from before it,
  // as in rob.sv's own assertion.
  always_comb begin
    if (rst_n) begin
      pair_written_once_0: assume (
          !(original.macro_write[0] && original.pair_written[0][original.macro_address[0]]));
      pair_written_once_1: assume (
          !(original.macro_write[1] && original.pair_written[1][original.macro_address[1]]));
    end
  end

  // macro pins of both copies
  logic [1:0]        original_write;
  logic [1:0][7:0]   original_address;
  logic [1:0][127:0] original_wdata;
  logic [1:0][127:0] original_word;
  logic [1:0][127:0] original_rdata;
  logic [1:0]        mutant_write;
  logic [1:0][7:0]   mutant_address;
  logic [1:0][127:0] mutant_wdata;
  logic [1:0][127:0] mutant_word;
  logic [1:0][127:0] mutant_rdata;

  assign original_write[0]   = original.u_ram_0.u_macro.ce_in && original.u_ram_0.u_macro.we_in;
  assign original_address[0] = original.u_ram_0.u_macro.addr_in;
  assign original_wdata[0]   = original.u_ram_0.u_macro.wd_in;
  assign original_word[0]    = original.u_ram_0.u_macro.word;
  assign original_rdata[0]   = original.u_ram_0.u_macro.rd_out;
  assign original_write[1]   = original.u_ram_1.u_macro.ce_in && original.u_ram_1.u_macro.we_in;
  assign original_address[1] = original.u_ram_1.u_macro.addr_in;
  assign original_wdata[1]   = original.u_ram_1.u_macro.wd_in;
  assign original_word[1]    = original.u_ram_1.u_macro.word;
  assign original_rdata[1]   = original.u_ram_1.u_macro.rd_out;

  assign mutant_write[0]   = mutant.u_ram_0.u_macro.ce_in && mutant.u_ram_0.u_macro.we_in;
  assign mutant_address[0] = mutant.u_ram_0.u_macro.addr_in;
  assign mutant_wdata[0]   = mutant.u_ram_0.u_macro.wd_in;
  assign mutant_word[0]    = mutant.u_ram_0.u_macro.word;
  assign mutant_rdata[0]   = mutant.u_ram_0.u_macro.rd_out;
  assign mutant_write[1]   = mutant.u_ram_1.u_macro.ce_in && mutant.u_ram_1.u_macro.we_in;
  assign mutant_address[1] = mutant.u_ram_1.u_macro.addr_in;
  assign mutant_wdata[1]   = mutant.u_ram_1.u_macro.wd_in;
  assign mutant_word[1]    = mutant.u_ram_1.u_macro.word;
  assign mutant_rdata[1]   = mutant.u_ram_1.u_macro.rd_out;

  // Address a of macro m may hold different words in the two copies while
  // word_differs[m][a] is set. It is set after a cycle in which the copies write
  // it differently (only one writes it, or the data differ) and cleared after
  // one in which both write it with the same data. Nothing is known at the start.
  logic [1:0][255:0] word_differs = '1;
  logic [1:0]        write_same;

  always_comb
    for (int m = 0; m < 2; m++)
      write_same[m] = original_write[m] && mutant_write[m]
                   && original_address[m] == mutant_address[m]
                   && original_wdata[m] == mutant_wdata[m];

  always_ff @(posedge clk)
    for (int m = 0; m < 2; m++) begin
      if (original_write[m])
        word_differs[m][original_address[m]] <= !write_same[m];
      if (mutant_write[m])
        word_differs[m][mutant_address[m]] <= !write_same[m];
    end

  // The stand-in macros store nothing (fakeram_free.sv). Where word_differs is
  // clear the real macros hold the same word, so both copies read the same word
  // there. The kit's model reads before it writes, so a read is tied by the flags
  // from before the write of its own cycle.
  always_comb begin
    if (original_address[0] == mutant_address[0] && !word_differs[0][original_address[0]])
      same_word_0: assume (mutant_word[0] == original_word[0]);
    if (original_address[1] == mutant_address[1] && !word_differs[1][original_address[1]])
      same_word_1: assume (mutant_word[1] == original_word[1]);
  end

  // Every register matches, and so do the macro read data whenever the read data
  // register takes them. A word may differ only where the pair flag of its slot
  // and macro is clear, and never at the beat being read. With the outputs this
  // is inductive in one step.
  if (WITH_INVARIANT) begin : invariant
    always_comb begin
      state_match: assert (
          mutant.head == original.head
          && mutant.read_now == original.read_now
          && mutant.read_address == original.read_address
          && mutant.read_last == original.read_last
          && mutant.credits_used == original.credits_used
          && mutant.pair_written == original.pair_written
          && mutant.beat_tlast == original.beat_tlast
          && mutant.data_valid == original.data_valid
          && mutant.data_last == original.data_last
          && mutant.beat_valid == original.beat_valid
          && mutant.beat_data == original.beat_data
          && mutant.beat_last == original.beat_last);
      if (started) begin
        read_data_match: assert (!original.data_valid || mutant_rdata == original_rdata);
        differs_unwritten: assert ((word_differs[0] & original.pair_written[0]) == '0
                                   && (word_differs[1] & original.pair_written[1]) == '0);
        read_released: assert (
            !original.read_now
            || (original.read_address == original.head[7:0] - 8'd1
                && !original.pair_written[0][original.read_address]
                && !original.pair_written[1][original.read_address]
                && !word_differs[0][original.read_address]
                && !word_differs[1][original.read_address]));
      end
    end
  end

  // outputs
  always_comb begin
    write_ack_match:    assert (mutant_write_ack == original_write_ack);
    release_beat_match: assert (mutant_release_beat == original_release_beat);
    beat_valid_match:   assert (mutant_beat_valid == original_beat_valid);
    beat_data_match:    assert (mutant_beat_data == original_beat_data);
    beat_last_match:    assert (mutant_beat_last == original_beat_last);
  end

endmodule
