// =============================================================================
// pbuf_sram_64x256.sv -- wrapper of the 64x256 single-port cell macro
// =============================================================================

module pbuf_sram_64x256 (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // Enables held low in shift
  logic chip_enable;
  logic write_enable;

  assign chip_enable  = ce && !test_mode;
  assign write_enable = we && !test_mode;

  fakeram7_64x256 macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
