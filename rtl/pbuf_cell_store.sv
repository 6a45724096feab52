// =============================================================================
// pbuf_cell_store.sv -- cell macros of both halves and the overflow store
// =============================================================================

module pbuf_cell_store
  import pbuf_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    phase,

  // Writes from the A2 and hold stages
  input  logic                    a2_valid,
  input  logic [ID_WIDTH-1:0]     a2_id,
  input  logic [DATA_WIDTH-1:0]   a2_data,
  input  logic                    hold_valid,
  input  logic [INDEX_WIDTH-1:0]  hold_index,
  input  logic [DATA_WIDTH-1:0]   hold_data,

  // Read in R1
  input  logic                    read_valid,
  input  logic [INDEX_WIDTH-1:0]  read_index,
  input  logic [SLICES-1:0]       read_slice_bank,
  input  logic [SLICES-1:0]       read_slice_overflow,

  // Read data in R2
  output logic [DATA_WIDTH-1:0]   half0_data,
  output logic [DATA_WIDTH-1:0]   half1_data,
  output logic [DATA_WIDTH-1:0]   overflow_data
);

  // Half write
  // The half written in a cycle is the one named by the phase. A cell in
  // the hold stage always belongs to it, and the A2 cell then goes to the
  // other half or to the overflow store.
  logic                   half_write;
  logic [INDEX_WIDTH-1:0] half_write_index;
  logic [DATA_WIDTH-1:0]  half_write_data;

  assign half_write       = hold_valid || (a2_valid && !a2_id[ID_OVERFLOW] && a2_id[ID_HALF] == phase);
  assign half_write_index = hold_valid ? hold_index : a2_id[INDEX_WIDTH-1:0];
  assign half_write_data  = hold_valid ? hold_data : a2_data;

  // Half read
  // Each slice takes the bank and store of the read from its own copy.
  logic [SLICES-1:0]      half_read;
  logic [INDEX_WIDTH-1:0] half_read_index;

  assign half_read       = {SLICES{read_valid}} & ~read_slice_overflow;
  assign half_read_index = read_index;

  // Half macros
  logic [DATA_WIDTH-1:0] half_data [2];

  assign half0_data = half_data[0];
  assign half1_data = half_data[1];

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic                 writing;
    logic [SLICES-1:0]    access;
    logic [SLICES-1:0]    bank_select;
    logic [ROW_WIDTH-1:0] row;

    assign writing     = phase == 1'(half);
    assign access      = writing ? {SLICES{half_write}} : half_read;
    assign bank_select = writing ? {SLICES{half_write_index[ID_BANK]}} : read_slice_bank;
    assign row         = writing ? half_write_index[ROW_WIDTH-1:0] : half_read_index[ROW_WIDTH-1:0];

    // Bank of the read, for R2
    // One copy is kept for every 64 data bits.
    (* keep *) logic [SELECT_COPIES-1:0] read_bank;

    always_ff @(posedge clk)
      read_bank <= {SELECT_COPIES{half_read_index[ID_BANK]}};

    logic [DATA_WIDTH-1:0] bank_data [BANKS];

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
      for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
        localparam int LOW = slice * SLICE_WIDTH;

        pbuf_sram_256x256 cells (
          .clk       (clk),
          .test_mode (scan_en),
          .ce        (access[slice] && bank_select[slice] == 1'(bank)),
          .we        (writing),
          .addr      (row),
          .wdata     (half_write_data[LOW +: SLICE_WIDTH]),
          .rdata     (bank_data[bank][LOW +: SLICE_WIDTH])
        );
      end
    end

    always_comb
      for (int copy = 0; copy < SELECT_COPIES; copy++)
        half_data[half][copy * SELECT_WIDTH +: SELECT_WIDTH] = read_bank[copy]
                                                             ? bank_data[1][copy * SELECT_WIDTH +: SELECT_WIDTH]
                                                             : bank_data[0][copy * SELECT_WIDTH +: SELECT_WIDTH];
  end

  // Overflow macros
  // A write and a read never meet here, because overflow heads are not
  // picked for a slot in which an arrival may be written.
  logic                      overflow_write;
  logic [SLICES-1:0]         overflow_access;
  logic [OVERFLOW_WIDTH-1:0] overflow_index;

  assign overflow_write  = a2_valid && a2_id[ID_OVERFLOW];
  assign overflow_access = {SLICES{overflow_write}} | ({SLICES{read_valid}} & read_slice_overflow);
  assign overflow_index  = overflow_write ? a2_id[OVERFLOW_WIDTH-1:0] : read_index[OVERFLOW_WIDTH-1:0];

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_overflow_slice
    localparam int LOW = slice * SLICE_WIDTH;

    pbuf_sram_64x256 cells (
      .clk       (clk),
      .test_mode (scan_en),
      .ce        (overflow_access[slice]),
      .we        (overflow_write),
      .addr      (overflow_index),
      .wdata     (a2_data[LOW +: SLICE_WIDTH]),
      .rdata     (overflow_data[LOW +: SLICE_WIDTH])
    );
  end

endmodule
