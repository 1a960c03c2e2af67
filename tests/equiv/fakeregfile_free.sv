module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  // Nothing is stored, so a read may load any word. The word must be a net:
  // read_slang drives an unassigned variable with x, where sby turns an
  // undriven net into a free input.
  wire [63:0] word;

  always_ff @(posedge rclk)
    if (ren_in)
      rdata_out <= word;

endmodule
