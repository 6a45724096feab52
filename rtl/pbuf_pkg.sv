// =============================================================================
// pbuf_pkg.sv -- sizes and cell id fields of the buffer
// =============================================================================

package pbuf_pkg;

  // Ports and credits
  localparam int PORTS               = 4;
  localparam int PORT_WIDTH          = 2;
  localparam int CLASS_WIDTH         = 4;
  localparam int EGRESS_CREDITS      = 16;
  localparam int CREDIT_WIDTH        = 5;

  // Cells and stores
  localparam int DATA_WIDTH          = 512;
  localparam int SLICE_WIDTH         = 256;
  localparam int SLICES              = 2;
  localparam int BANKS               = 2;
  localparam int HALF_CELLS          = 512;
  localparam int OVERFLOW_CELLS      = 64;
  localparam int INDEX_WIDTH         = 9;
  localparam int OVERFLOW_WIDTH      = 6;
  localparam int ROW_WIDTH           = 8;
  localparam int SELECT_COPIES       = 8;
  localparam int SELECT_WIDTH        = DATA_WIDTH / SELECT_COPIES;

  // Cell id fields
  localparam int ID_WIDTH            = 11;
  localparam int ID_OVERFLOW         = 10;
  localparam int ID_HALF             = 9;
  localparam int ID_BANK             = 8;

  // Link entries, four to a macro word
  localparam int LINK_ENTRY          = 16;
  localparam int LINK_EOP            = 11;
  localparam int LINK_DATA           = 64;

  // Queue state
  // A queue can hold every cell of the block, 1088, so counts and
  // thresholds are 11 bits wide.
  localparam int COUNT_WIDTH         = 11;
  localparam int THRESHOLD_WIDTH     = 11;
  localparam int OCCUPANCY_WIDTH     = 11;
  localparam int FREE_HALF_WIDTH     = 10;
  localparam int FREE_OVERFLOW_WIDTH = 7;
  localparam int OWED_WIDTH          = 10;

endpackage
