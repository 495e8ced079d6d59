module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // a read of the word written at the same edge returns a fixed pattern, so a design that relies on it fails
  always_ff @(posedge rclk)
    if (ren_in)
      rdata_out <= (wen_in && waddr_in == raddr_in) ? 64'hdead_beef_dead_beef : memory[raddr_in];

  always_ff @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

endmodule
