module axis_out (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         beat_last,

  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready
);

  // The reorder buffer sends a beat only against a free place here, so the
  // input has no ready. Capacity is the egress register and two skid entries.
  logic [1:0][256:0] skid;
  logic [1:0]        skid_valid;
  logic              skid_head;
  logic              skid_tail;
  logic              egress_free;
  logic              load_from_skid;
  logic              load_from_input;
  logic              push;

  assign egress_free = !m_axis_tvalid || m_axis_tready;
  assign load_from_skid = egress_free && skid_valid[skid_head];
  assign load_from_input = egress_free && !skid_valid[skid_head] && beat_valid;
  assign push = beat_valid && !load_from_input;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (egress_free) begin
      m_axis_tvalid <= skid_valid[skid_head] || beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load_from_skid) begin
      m_axis_tdata <= skid[skid_head][255:0];
    end else if (load_from_input) begin
      m_axis_tdata <= beat_data;
    end
  end

  // tlast is a control output, so it leaves reset known even before the first beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
    end else if (load_from_skid) begin
      m_axis_tlast <= skid[skid_head][256];
    end else if (load_from_input) begin
      m_axis_tlast <= beat_last;
    end
  end

  // skid buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 2'b00;
      skid_head <= 1'b0;
      skid_tail <= 1'b0;
    end else begin
      if (load_from_skid) begin
        skid_valid[skid_head] <= 1'b0;
        skid_head <= !skid_head;
      end
      if (push) begin
        skid_valid[skid_tail] <= 1'b1;
        skid_tail <= !skid_tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      skid[skid_tail] <= {beat_last, beat_data};
  end

  always_ff @(posedge clk) begin
    if (rst_n)
      assert (!(push && skid_valid[skid_tail] && !(load_from_skid && skid_head == skid_tail)));
  end

endmodule
