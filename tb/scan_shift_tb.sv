// =============================================================================
// scan_shift_tb.sv -- scan shift of the pbuf netlist
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // ---------------------------------------------------------------------------
  // Ports of the block
  // ---------------------------------------------------------------------------

  logic         core_clk;
  logic         reg_clk;
  logic         core_rst_n;
  logic         reg_rst_n;
  logic         wr_valid;
  logic [1:0]   wr_port;
  logic [3:0]   wr_class;
  logic         wr_sop;
  logic         wr_eop;
  logic [511:0] wr_data;
  logic         wr_credit;
  logic         rd_valid;
  logic [1:0]   rd_port;
  logic [3:0]   rd_class;
  logic         rd_sop;
  logic         rd_eop;
  logic [511:0] rd_data;
  logic [3:0]   eg_credit;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  pbuf dut (.*);

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  // scripts/scan_shift.py writes the pattern file, one scan_in word a line,
  // and a second top module (scan_shift_macros) that watches the macro
  // enables. Each SHIFT line is scan_out after that many rising edges, which
  // the script compares with the pattern.
  localparam real HALF_PERIOD_NS = 5.0;
  localparam int  MAX_CYCLES     = 8192;

  logic [15:0] pattern [MAX_CYCLES];
  string       pattern_file;
  int          cycles;

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("SHIFT FAIL: +patterns and +cycles are required");
      $fatal(1);
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("SHIFT FAIL: +cycles=%0d is outside 1 to %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);

    // Functional inputs held, both clocks on one 100 MHz waveform
    core_clk       = 1'b0;
    reg_clk        = 1'b0;
    core_rst_n     = 1'b0;
    reg_rst_n      = 1'b0;
    wr_valid       = 1'b0;
    wr_port        = '0;
    wr_class       = '0;
    wr_sop         = 1'b0;
    wr_eop         = 1'b0;
    wr_data        = '0;
    eg_credit      = '0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_bready  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = '0;
    s_axil_rready  = 1'b0;
    scan_en        = 1'b1;
    scan_in        = pattern[0];

    // scan_in changes and scan_out is sampled at the falling edge, half a
    // period away from every rising edge.
    #(HALF_PERIOD_NS);
    $display("SHIFT 0 %b", scan_out);
    for (int edge_count = 1; edge_count < cycles; edge_count++) begin
      #(HALF_PERIOD_NS);
      core_clk = 1'b1;
      reg_clk  = 1'b1;
      #(HALF_PERIOD_NS);
      core_clk = 1'b0;
      reg_clk  = 1'b0;
      $display("SHIFT %0d %b", edge_count, scan_out);
      scan_in = pattern[edge_count];
    end
    $display("SHIFT DONE %0d", cycles);
    $finish;
  end

endmodule
