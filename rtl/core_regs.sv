module core_regs (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  // CORE_CTRL defines bit 0 only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  reg_rdata,

  input  logic [1:0]   packets_taken,
  input  logic         fetch_done,
  input  logic         beat_sent,
  input  logic [255:0] beat_data
);

  logic [31:0] packets_in;
  logic [31:0] records_out;
  logic [31:0] fetches;
  logic [31:0] beats_out;
  logic        clear;
  logic [2:0]  records_in_beat;
  logic        beat_counted;
  logic [2:0]  records_counted;
  logic [1:0]  packets_counted;
  logic        fetch_counted;

  assign clear = reg_valid && reg_write && reg_addr == 8'h00 && reg_wdata[0];

  // non-pad records of the beat
  always_comb begin
    records_in_beat = 3'd0;
    for (int k = 0; k < 4; k++) begin
      if (beat_data[64*k+52 +: 4] != 4'd0)
        records_in_beat = records_in_beat + 3'd1;
    end
  end

  // Events are counted a cycle after they happen, which keeps the 32-bit adders off the
  // m_axis_tready input path and the scheduler's lookup.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_counted <= 1'b0;
      records_counted <= 3'd0;
      packets_counted <= 2'd0;
      fetch_counted <= 1'b0;
    end else begin
      beat_counted <= beat_sent;
      records_counted <= records_in_beat;
      packets_counted <= packets_taken;
      fetch_counted <= fetch_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      packets_in <= 32'd0;
      records_out <= 32'd0;
      fetches <= 32'd0;
      beats_out <= 32'd0;
    end else begin
      packets_in <= packets_in + {30'd0, packets_counted};
      if (fetch_counted)
        fetches <= fetches + 32'd1;
      if (beat_counted) begin
        records_out <= records_out + {29'd0, records_counted};
        beats_out <= beats_out + 32'd1;
      end
    end
  end

  always_comb begin
    case (reg_addr)
      8'h04:   reg_rdata = packets_in;
      8'h08:   reg_rdata = records_out;
      8'h0C:   reg_rdata = fetches;
      8'h10:   reg_rdata = beats_out;
      default: reg_rdata = 32'd0;
    endcase
  end

endmodule
