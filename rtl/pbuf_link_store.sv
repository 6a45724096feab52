// =============================================================================
// pbuf_link_store.sv -- successor links and end flags of every cell
// =============================================================================

module pbuf_link_store
  import pbuf_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // Old tail entry in A1
  input  logic                write_valid,
  input  logic [ID_WIDTH-1:0] write_id,
  input  logic [ID_WIDTH-1:0] write_successor,
  input  logic                write_eop,

  // Picked cell entry in R1
  input  logic                read_valid,
  input  logic [ID_WIDTH-1:0] read_id,

  // Entry in R2
  output logic [ID_WIDTH-1:0] successor,
  output logic                successor_eop
);

  localparam int LINK_BITS = LINK_EOP + 1;

  // Entry and mask
  logic [LINK_ENTRY-1:0] write_entry;
  logic [LINK_DATA-1:0]  write_data;
  logic [LINK_DATA-1:0]  write_mask;

  assign write_entry = LINK_ENTRY'({write_eop, write_successor});
  assign write_data  = {(LINK_DATA / LINK_ENTRY){write_entry}};
  assign write_mask  = LINK_DATA'({LINK_ENTRY{1'b1}}) << (LINK_ENTRY * write_id[1:0]);

  // Half macros
  logic [LINK_DATA-1:0] half_data [2];

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic write_here;
    logic read_here;

    assign write_here = write_valid && !write_id[ID_OVERFLOW] && write_id[ID_HALF] == 1'(half);
    assign read_here  = read_valid && !read_id[ID_OVERFLOW] && read_id[ID_HALF] == 1'(half);

    pbuf_regfile_128x64 links (
      .clk       (clk),
      .test_mode (scan_en),
      .wen       (write_here),
      .waddr     (write_id[INDEX_WIDTH-1:2]),
      .wmask     (write_mask),
      .wdata     (write_data),
      .ren       (read_here),
      .raddr     (read_id[INDEX_WIDTH-1:2]),
      .rdata     (half_data[half])
    );
  end

  // Overflow links
  // The entry is written one cycle after its request, which keeps the late
  // request off the enables of the link flops. A successor whose link was
  // requested in the cycle of its queue's pick is read in that next cycle,
  // so the pending entry is forwarded to the read.
  logic                      overflow_write;
  logic [OVERFLOW_WIDTH-1:0] overflow_row;
  logic [LINK_BITS-1:0]      overflow_entry;
  logic [LINK_BITS-1:0]      overflow_link [OVERFLOW_CELLS];

  always_ff @(posedge clk)
    if (rst)
      overflow_write <= 1'b0;
    else
      overflow_write <= write_valid && write_id[ID_OVERFLOW];

  always_ff @(posedge clk) begin
    overflow_row   <= write_id[OVERFLOW_WIDTH-1:0];
    overflow_entry <= {write_eop, write_successor};

    if (overflow_write)
      overflow_link[overflow_row] <= overflow_entry;
  end

  // R2 stage
  logic                 r2_overflow;
  logic                 r2_half;
  logic [1:0]           r2_entry;
  logic [LINK_BITS-1:0] r2_overflow_link;
  logic                 overflow_forward;

  assign overflow_forward = overflow_write && overflow_row == read_id[OVERFLOW_WIDTH-1:0];

  always_ff @(posedge clk) begin
    r2_overflow      <= read_id[ID_OVERFLOW];
    r2_half          <= read_id[ID_HALF];
    r2_entry         <= read_id[1:0];
    r2_overflow_link <= overflow_forward ? overflow_entry : overflow_link[read_id[OVERFLOW_WIDTH-1:0]];
  end

  // Entry select
  logic [LINK_DATA-1:0] r2_word;
  logic [LINK_BITS-1:0] r2_half_link;
  logic [LINK_BITS-1:0] r2_link;

  assign r2_word       = r2_half ? half_data[1] : half_data[0];
  assign r2_half_link  = r2_word[LINK_ENTRY * r2_entry +: LINK_BITS];
  assign r2_link       = r2_overflow ? r2_overflow_link : r2_half_link;
  assign successor     = r2_link[ID_WIDTH-1:0];
  assign successor_eop = r2_link[LINK_EOP];

endmodule
