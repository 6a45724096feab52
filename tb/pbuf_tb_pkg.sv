// ===========================================================================
// pbuf_tb_pkg.sv -- constants, cell record and payload of the bench
// ===========================================================================

`timescale 1ns/1ps

package pbuf_tb_pkg;

  // Sizes of the interface
  localparam int PORTS           = 4;
  localparam int DEFAULT_CLASSES = 6;
  localparam int MAX_CLASSES     = 12;
  localparam int MAX_QUEUES      = PORTS * MAX_CLASSES;
  localparam int HALF_CELLS      = 512;
  localparam int OVF_CELLS       = 64;
  localparam int EGRESS_CREDITS  = 16;
  localparam int RD_LATENCY      = 4;
  localparam int LATENCY_LIMIT   = 5;
  localparam int THRESHOLD_RESET = 2047;

  // Shortest reset pulses, in cycles of their own clocks
  localparam int CORE_RESET_MIN_CYCLES = 3;
  localparam int REG_RESET_MIN_CYCLES  = 3;

  // One active class per port: 781.25 Mcell/s against the 937.5 MHz core
  // clock is 0.8333 cells per cycle, so the figure must reach 0.834
  localparam real ONE_CLASS_TARGET        = 0.834;
  localparam int  ONE_CLASS_BATCHES       = 20;
  localparam int  ONE_CLASS_BATCH_CYCLES  = 1000;
  localparam int  ONE_CLASS_WARMUP_CYCLES = 30000;

  // Bench storage
  localparam int RING_CELLS   = 2048;
  localparam int RING_EVENTS  = 64;
  localparam int DUE_LIST     = 0;
  localparam int FORCE_LIST   = 4;
  localparam int RELEASE_LIST = 8;

  localparam logic [31:0] BLOCK_ID_VALUE = 32'h5042_5546;

  // Store of a cell after halves 0 and 1
  localparam int STORE_OVERFLOW = 2;

  // Register offsets
  localparam logic [11:0] ADDR_BLOCK_ID          = 12'h000;
  localparam logic [11:0] ADDR_BLOCK_CONFIG      = 12'h004;
  localparam logic [11:0] ADDR_ERR_CLASS         = 12'h010;
  localparam logic [11:0] ADDR_ERR_SPACE         = 12'h014;
  localparam logic [11:0] ADDR_ERR_SEQUENCE      = 12'h018;
  localparam logic [11:0] ADDR_ERR_EGRESS_CREDIT = 12'h01C;
  localparam logic [11:0] ADDR_FREE_HALF0        = 12'h020;
  localparam logic [11:0] ADDR_FREE_HALF1        = 12'h024;
  localparam logic [11:0] ADDR_FREE_OVERFLOW     = 12'h028;
  localparam logic [11:0] ADDR_THRESHOLD         = 12'h100;
  localparam logic [11:0] ADDR_OCCUPANCY         = 12'h200;
  localparam logic [11:0] ADDR_ARRIVALS          = 12'h300;
  localparam logic [11:0] ADDR_DROPS             = 12'h400;
  localparam logic [11:0] ADDR_DEPARTURES        = 12'h500;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // A stored cell as the bench sees it
  typedef struct packed {
    logic [31:0] tag;
    logic [1:0]  port;
    logic [3:0]  cls;
    logic        first;
    logic        last;
    logic        reached_empty;
    logic [1:0]  store;
    logic [8:0]  index;
  } cell_t;

  // A cell that the bench sends
  typedef struct packed {
    logic [31:0] tag;
    logic [1:0]  port;
    logic [3:0]  cls;
    logic        first;
    logic        last;
  } sent_t;

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // Payload of a cell, with its tag in bits 31:0
  function automatic logic [511:0] cell_data(logic [31:0] tag);
    logic [511:0] data;
    for (int word = 0; word < 8; word++)
      data[64*word +: 64] = mix64({tag, 32'(word)});
    data[31:0] = tag;
    return data;
  endfunction

endpackage
