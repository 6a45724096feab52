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

  // Release in R2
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
    logic [CELLS-1:0]             any;
    logic [CELLS*INDEX_WIDTH-1:0] index;

    any   = bits;
    index = '0;
    for (int level = 0; level < width; level++)
      for (int node = 0; node < (1 << (width - level - 1)); node++) begin
        if (any[2 * node])
          index[node * INDEX_WIDTH +: INDEX_WIDTH] = index[2 * node * INDEX_WIDTH +: INDEX_WIDTH];
        else
          index[node * INDEX_WIDTH +: INDEX_WIDTH] = index[(2 * node + 1) * INDEX_WIDTH +: INDEX_WIDTH] | INDEX_WIDTH'(1 << level);
        any[node] = any[2 * node] | any[2 * node + 1];
      end

    return index[INDEX_WIDTH-1:0];
  endfunction

  // One-hot decode
  // Each three-bit field is predecoded, and every output is the AND of one
  // line from each field.
  localparam int FIELDS = (INDEX_WIDTH + 2) / 3;

  function automatic logic [CELLS-1:0] decode(input logic [INDEX_WIDTH-1:0] index);
    logic [FIELDS*8-1:0] lines;
    logic [FIELDS*3-1:0] wide;
    logic [FIELDS*3-1:0] address;
    logic [CELLS-1:0]    bits;

    wide  = (FIELDS * 3)'(index);
    lines = '0;
    for (int field = 0; field < FIELDS; field++)
      lines = lines | ((FIELDS * 8)'(1) << (8 * field + int'(3'(wide >> (3 * field)))));

    for (int position = 0; position < CELLS; position++) begin
      address        = (FIELDS * 3)'(position);
      bits[position] = 1'b1;
      for (int field = 0; field < FIELDS; field++)
        bits[position] = bits[position] & lines[8 * field + int'(3'(address >> (3 * field)))];
    end

    return bits;
  endfunction

  // Free state
  // A released cell enters the bitmap and the count at the end of R2. An
  // allocated cell leaves the count at the end of A1 but the bitmap one
  // cycle later, which keeps the late allocate signal off the bitmap flops.
  // The cleared register names it in the meantime.
  logic [CELLS-1:0]       bitmap;
  logic                   cleared;
  logic [INDEX_WIDTH-1:0] cleared_index;

  // Decoded indexes
  logic [CELLS-1:0]       first_free_bit;
  logic [CELLS-1:0]       release_bit;
  logic [CELLS-1:0]       clear_bit;
  logic [CELLS-1:0]       candidates;

  assign first_free_bit = decode(first_free);
  assign release_bit    = release_valid ? decode(release_index) : '0;
  assign clear_bit      = cleared ? decode(cleared_index) : '0;
  assign candidates     = bitmap & ~first_free_bit & ~clear_bit;

  // Next count
  logic [COUNT_WIDTH-1:0] count_kept;
  logic [COUNT_WIDTH-1:0] count_allocated;
  logic                   zero_allocated;

  assign count_kept      = release_valid ? free_count + COUNT_WIDTH'(1) : free_count;
  assign count_allocated = release_valid ? free_count : free_count - COUNT_WIDTH'(1);
  assign free_zero_kept  = free_zero && !release_valid;
  assign zero_allocated  = free_count == COUNT_WIDTH'(1) && !release_valid;

  // Index kept without an allocation
  // The index stays while the count is not zero. An empty store takes the
  // cell released in this cycle.
  logic [INDEX_WIDTH-1:0] index_kept;
  logic [INDEX_WIDTH-1:0] index_next;

  assign index_kept = free_zero ? release_index : first_free;

  if (SPACED) begin : g_spaced
    // Two-stage search
    // A half is never allocated in two cycles running, because the turn
    // alternates. The search therefore runs over two cycles: the first
    // registers the lowest candidate of each group, and the second picks a
    // group while the index just allocated may not be used. The index is
    // some free cell, not always the lowest.
    localparam int GROUP_CELLS = 1 << GROUP_WIDTH;
    localparam int GROUPS      = CELLS / GROUP_CELLS;
    localparam int UPPER_WIDTH = INDEX_WIDTH - GROUP_WIDTH;

    logic [GROUPS-1:0]             group_any;
    logic [GROUPS*GROUP_WIDTH-1:0] group_index;
    logic [GROUPS-1:0]             group_any_next;
    logic [GROUPS*GROUP_WIDTH-1:0] group_index_next;
    logic                          released_last;
    logic [INDEX_WIDTH-1:0]        released_last_index;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      localparam int LOW = group * GROUP_CELLS;

      assign group_any_next[group] = |candidates[LOW +: GROUP_CELLS];
      assign group_index_next[group * GROUP_WIDTH +: GROUP_WIDTH] =
          GROUP_WIDTH'(lowest_index(CELLS'(candidates[LOW +: GROUP_CELLS]), GROUP_WIDTH));
    end

    always_ff @(posedge clk) begin
      group_any           <= group_any_next;
      group_index         <= group_index_next;
      released_last_index <= release_index;
    end

    always_ff @(posedge clk)
      if (rst[0])
        released_last <= 1'b0;
      else
        released_last <= release_valid;

    // Second stage
    logic [UPPER_WIDTH-1:0] found_group;
    logic [INDEX_WIDTH-1:0] found_index;
    logic                   found;

    assign found       = |group_any;
    assign found_group = UPPER_WIDTH'(lowest_index(CELLS'(group_any), UPPER_WIDTH));
    assign found_index = {found_group, GROUP_WIDTH'(group_index >> (GROUP_WIDTH * found_group))};

    // Choice
    // After an allocation the search result is used. A cell released in
    // the search cycle or in this one is missing from it, and is taken when
    // the search found none.
    always_comb
      if (!cleared)
        index_next = index_kept;
      else if (found)
        index_next = found_index;
      else if (released_last)
        index_next = released_last_index;
      else
        index_next = release_index;
  end else begin : g_exact
    // One-cycle search
    // This store may be allocated in every cycle, so both outcomes of the
    // allocation are prepared and the late allocate signal selects.
    logic [INDEX_WIDTH-1:0] index_allocated;

    assign index_allocated = |candidates ? lowest_index(candidates, INDEX_WIDTH) : release_index;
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
      cleared    <= 1'b0;
      free_count <= COUNT_WIDTH'(CELLS);
      free_zero  <= 1'b0;
      first_free <= '0;
    end else begin
      cleared    <= allocate;
      free_count <= allocate ? count_allocated : count_kept;
      free_zero  <= allocate ? zero_allocated : free_zero_kept;
      first_free <= index_next;
    end

  always_ff @(posedge clk)
    cleared_index <= first_free;

endmodule
