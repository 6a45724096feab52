// =============================================================================
// fakeregfile_128x64.sv -- behavioural model of the masked two-port macro
// =============================================================================

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic [63:0] wdata_in,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];
  logic        collision;

  // Masked write
  always_ff @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  // Read data valid only after a read edge
  // A word written on the read edge returns the bits under the write mask as
  // unknown and the others as stored. The check takes wclk and rclk as one
  // clock, as the wrapper connects them.
  assign collision = wen_in && (waddr_in == raddr_in);

  always_ff @(posedge rclk)
    if (!ren_in)
      rdata_out <= 'x;
    else if (collision)
      rdata_out <= (memory[raddr_in] & ~wmask_in) | ({64{1'bx}} & wmask_in);
    else
      rdata_out <= memory[raddr_in];

endmodule
