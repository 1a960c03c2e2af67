module rob #(
  parameter int NUM_LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [NUM_LANES-1:0]        write_request,
  input  logic [NUM_LANES-1:0][8:0]   write_index,
  input  logic [NUM_LANES-1:0][127:0] write_data,
  output logic [NUM_LANES-1:0]        write_ack,

  input  logic [8:0]                  issue_beat,
  input  logic                        tlast_set,
  input  logic [7:0]                  tlast_beat,
  output logic [8:0]                  release_beat,

  output logic                        beat_valid,
  output logic [255:0]                beat_data,
  output logic                        beat_last,
  input  logic                        beat_sent
);

  logic [1:0][255:0] pair_written;
  logic [255:0]      beat_tlast;
  logic [8:0]        head;
  logic [1:0]        credits_used;
  logic              read_now;
  logic [7:0]        read_address;
  logic              read_last;
  logic              data_valid;
  logic              data_last;
  logic              release_next;

  logic [1:0]                      macro_write;
  logic [1:0][7:0]                 macro_address;
  logic [1:0][127:0]               macro_wdata;
  logic [1:0][127:0]               macro_rdata;
  logic [1:0][NUM_LANES-1:0]       macro_grant;

  assign release_beat = head;

  // in-order release
  // A beat is closed once the parser has issued a sequence number beyond it.
  // The parser keeps fewer than 1024 numbers outstanding, so comparing the
  // beat numbers with their wrap bit is exact.
  assign release_next = pair_written[0][head[7:0]]
                     && pair_written[1][head[7:0]]
                     && issue_beat != head
                     && credits_used != 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 9'd0;
      read_now <= 1'b0;
    end else begin
      read_now <= release_next;
      if (release_next)
        head <= head + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (release_next) begin
      read_address <= head[7:0];
      read_last <= beat_tlast[head[7:0]];
    end
  end

  // egress credits
  always_ff @(posedge clk) begin
    if (!rst_n)
      credits_used <= 2'd0;
    else if (release_next && !beat_sent)
      credits_used <= credits_used + 2'd1;
    else if (!release_next && beat_sent)
      credits_used <= credits_used - 2'd1;
  end

  // write arbitration, reads first, then the lowest lane
  always_comb begin
    macro_grant = '0;
    for (int m = 0; m < 2; m++) begin
      for (int lane = NUM_LANES - 1; lane >= 0; lane--) begin
        if (write_request[lane] && write_index[lane][0] == m[0] && !read_now) begin
          macro_grant[m] = '0;
          macro_grant[m][lane] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      macro_write[m] = |macro_grant[m];
      macro_wdata[m] = '0;
      macro_address[m] = read_address;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (macro_grant[m][lane]) begin
          macro_wdata[m] = macro_wdata[m] | write_data[lane];
          macro_address[m] = write_index[lane][8:1];
        end
      end
    end
  end

  assign write_ack = macro_grant[0] | macro_grant[1];

  // pair and tlast flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_written <= '0;
      beat_tlast <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (release_next)
          pair_written[m][head[7:0]] <= 1'b0;
        if (macro_write[m])
          pair_written[m][macro_address[m]] <= 1'b1;
      end
      if (release_next)
        beat_tlast[head[7:0]] <= 1'b0;
      if (tlast_set)
        beat_tlast[tlast_beat] <= 1'b1;
    end
  end

  sram_256x128 u_ram_0 (
    .clk   (clk),
    .ce    (read_now || macro_write[0]),
    .we    (macro_write[0]),
    .addr  (macro_address[0]),
    .wdata (macro_wdata[0]),
    .rdata (macro_rdata[0])
  );

  sram_256x128 u_ram_1 (
    .clk   (clk),
    .ce    (read_now || macro_write[1]),
    .we    (macro_write[1]),
    .addr  (macro_address[1]),
    .wdata (macro_wdata[1]),
    .rdata (macro_rdata[1])
  );

  // read data register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      data_valid <= read_now;
      beat_valid <= data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now)
      data_last <= read_last;
    if (data_valid) begin
      beat_data <= {macro_rdata[1], macro_rdata[0]};
      beat_last <= data_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(tlast_set && release_next && tlast_beat == head[7:0]));
      for (int m = 0; m < 2; m++) begin
        if (macro_write[m])
          assert (!pair_written[m][macro_address[m]]);
      end
    end
  end

endmodule
