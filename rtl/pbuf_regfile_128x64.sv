// =============================================================================
// pbuf_regfile_128x64.sv -- wrapper of the masked two-port link macro
// =============================================================================

module pbuf_regfile_128x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wmask,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  // Enables held low in shift
  logic write_enable;
  logic read_enable;

  assign write_enable = wen && !test_mode;
  assign read_enable  = ren && !test_mode;

  fakeregfile_128x64 macro (
    .wclk      (clk),
    .rclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (waddr),
    .wmask_in  (wmask),
    .wdata_in  (wdata),
    .ren_in    (read_enable),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
