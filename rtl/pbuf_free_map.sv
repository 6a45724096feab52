// =============================================================================
// pbuf_free_map.sv -- free bitmap, count and first-free index
// =============================================================================

module pbuf_free_map #(
  parameter int CELLS       = 512,
  parameter int INDEX_WIDTH = 9,
  parameter int COUNT_WIDTH = 10,
  parameter bit SPACED      = 1'b1,
  parameter int GROUP_WIDTH = 4
) (
  input  logic                   clk,
  input  logic [1:0]             rst,

  // Allocation in A1
  input  logic                   allocate,

  // Release in R1
  input  logic                   release_valid,
  input  logic [INDEX_WIDTH-1:0] release_index,

  output logic [COUNT_WIDTH-1:0] free_count,
  output logic                   free_zero,
  output logic                   free_zero_kept,
  output logic [INDEX_WIDTH-1:0] first_free
);

  // Lowest set bit
  // The tree pairs neighbours level by level, so the depth grows with the
  // index width rather than with the number of bits.
  function automatic logic [INDEX_WIDTH-1:0] lowest_index(input logic [CELLS-1:0] bits, input int width);
    logic [CELLS-1:0]                  any;
    logic [CELLS-1:0][INDEX_WIDTH-1:0] index;

    any   = bits;
    index = '0;
    for (int level = 0; level < width; level++)
      for (int node = 0; node < (1 << (width - level - 1)); node++) begin
        index[node] = any[2 * node] ? index[2 * node] : (index[2 * node + 1] | INDEX_WIDTH'(1 << level));
        any[node]   = any[2 * node] | any[2 * node + 1];
      end

    return index[0];
  endfunction

  // Free state
  // An allocated cell leaves the bitmap one cycle after its allocation,
  // which keeps the late allocate signal off the 512 bitmap flops. The
  // cleared register names it in the meantime.
  logic [CELLS-1:0]       bitmap;
  logic                   released;
  logic [INDEX_WIDTH-1:0] released_index;
  logic                   cleared;
  logic [INDEX_WIDTH-1:0] cleared_index;

  // Decoded indexes
  logic [CELLS-1:0]       first_free_bit;
  logic [CELLS-1:0]       release_bit;
  logic [CELLS-1:0]       clear_bit;
  logic [CELLS-1:0]       candidates;

  assign first_free_bit = CELLS'(1) << first_free;
  assign release_bit    = release_valid ? CELLS'(1) << release_index : '0;
  assign clear_bit      = cleared ? CELLS'(1) << cleared_index : '0;
  assign candidates     = bitmap & ~first_free_bit & ~clear_bit;

  // Next count
  logic [COUNT_WIDTH-1:0] count_kept;
  logic [COUNT_WIDTH-1:0] count_allocated;
  logic                   zero_kept;
  logic                   zero_allocated;

  assign count_kept      = released ? free_count + COUNT_WIDTH'(1) : free_count;
  assign count_allocated = released ? free_count : free_count - COUNT_WIDTH'(1);
  assign zero_kept       = free_zero && !released;
  assign zero_allocated  = free_count == COUNT_WIDTH'(1) && !released;
  assign free_zero_kept  = zero_kept;

  // Next index
  logic [INDEX_WIDTH-1:0] index_next;

  if (SPACED) begin : g_spaced
    // Two-stage search
    // A half is never allocated in two cycles running, because the turn
    // alternates. The search therefore runs over two cycles: the first
    // registers the lowest candidate of each group, and the second picks a
    // group while the index just allocated may not be used. The index is
    // then some free cell, not always the lowest.
    localparam int GROUP_CELLS = 1 << GROUP_WIDTH;
    localparam int GROUPS      = CELLS / GROUP_CELLS;
    localparam int UPPER_WIDTH = INDEX_WIDTH - GROUP_WIDTH;

    logic [GROUPS-1:0]            group_any;
    logic [GROUP_WIDTH-1:0]       group_index [GROUPS];
    logic [GROUPS-1:0]            group_any_next;
    logic [GROUP_WIDTH-1:0]       group_index_next [GROUPS];

    always_comb
      for (int group = 0; group < GROUPS; group++) begin
        group_any_next[group]   = |candidates[group * GROUP_CELLS +: GROUP_CELLS];
        group_index_next[group] = GROUP_WIDTH'(lowest_index(CELLS'(candidates[group * GROUP_CELLS +: GROUP_CELLS]), GROUP_WIDTH));
      end

    always_ff @(posedge clk) begin
      group_any   <= group_any_next;
      group_index <= group_index_next;
    end

    // Second stage
    logic [UPPER_WIDTH-1:0] found_group;
    logic [INDEX_WIDTH-1:0] found_index;
    logic                   found;

    assign found       = |group_any;
    assign found_group = UPPER_WIDTH'(lowest_index(CELLS'(group_any), UPPER_WIDTH));
    assign found_index = {found_group, group_index[found_group]};

    // Choice
    // After an allocation the search result is used, or the cell released
    // in the last cycle when the search found none. Otherwise the index is
    // kept while the count is not zero.
    always_comb
      if (cleared)
        index_next = found ? found_index : released_index;
      else
        index_next = free_zero ? released_index : first_free;
  end else begin : g_exact
    // One-cycle search
    // This store may be allocated in every cycle, so both outcomes of the
    // allocation are prepared and the late allocate signal selects.
    logic [INDEX_WIDTH-1:0] index_allocated;
    logic [INDEX_WIDTH-1:0] index_kept;
    logic                   released_lower;

    assign index_allocated = lowest_index(candidates, INDEX_WIDTH);
    assign released_lower  = released && (free_zero || released_index < first_free);
    assign index_kept      = released_lower ? released_index : first_free;
    assign index_next      = allocate ? index_allocated : index_kept;
  end

  // Bitmap
  // Each half of the map takes its own reset copy.
  localparam int SPLIT = CELLS / 2;

  always_ff @(posedge clk) begin
    if (rst[0])
      bitmap[SPLIT-1:0] <= '1;
    else
      bitmap[SPLIT-1:0] <= (bitmap[SPLIT-1:0] & ~clear_bit[SPLIT-1:0]) | release_bit[SPLIT-1:0];

    if (rst[1])
      bitmap[CELLS-1:SPLIT] <= '1;
    else
      bitmap[CELLS-1:SPLIT] <= (bitmap[CELLS-1:SPLIT] & ~clear_bit[CELLS-1:SPLIT]) | release_bit[CELLS-1:SPLIT];
  end

  // Count and index
  always_ff @(posedge clk)
    if (rst[0]) begin
      released   <= 1'b0;
      cleared    <= 1'b0;
      free_count <= COUNT_WIDTH'(CELLS);
      free_zero  <= 1'b0;
      first_free <= '0;
    end else begin
      released   <= release_valid;
      cleared    <= allocate;
      free_count <= allocate ? count_allocated : count_kept;
      free_zero  <= allocate ? zero_allocated : zero_kept;
      first_free <= index_next;
    end

  always_ff @(posedge clk) begin
    released_index <= release_index;
    cleared_index  <= first_free;
  end

endmodule
