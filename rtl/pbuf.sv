// =============================================================================
// pbuf.sv -- shared cell buffer of one switch tile
// =============================================================================

module pbuf
  import pbuf_pkg::*;
#(
  parameter  int CLASSES     = 6,
  localparam int QUEUES      = PORTS * CLASSES,
  localparam int QUEUE_WIDTH = $clog2(QUEUES)
) (
  input  logic                   core_clk,
  input  logic                   reg_clk,
  input  logic                   core_rst_n,
  input  logic                   reg_rst_n,

  // Write port
  input  logic                   wr_valid,
  input  logic [PORT_WIDTH-1:0]  wr_port,
  input  logic [CLASS_WIDTH-1:0] wr_class,
  input  logic                   wr_sop,
  input  logic                   wr_eop,
  input  logic [DATA_WIDTH-1:0]  wr_data,
  output logic                   wr_credit,

  // Read port
  output logic                   rd_valid,
  output logic [PORT_WIDTH-1:0]  rd_port,
  output logic [CLASS_WIDTH-1:0] rd_class,
  output logic                   rd_sop,
  output logic                   rd_eop,
  output logic [DATA_WIDTH-1:0]  rd_data,
  input  logic [PORTS-1:0]       eg_credit,

  // Registers
  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [11:0]            s_axil_awaddr,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  output logic [1:0]             s_axil_bresp,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  input  logic [11:0]            s_axil_araddr,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,

  // Test
  // Scan chains are stitched after synthesis, so scan_in has no reader here.
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]            scan_out
);

  assign scan_out = '0;

  // Reset copies
  localparam int RESET_WRITE     = 0;
  localparam int RESET_QUEUES    = 1;
  localparam int RESET_HALF0     = 3;
  localparam int RESET_HALF1     = 5;
  localparam int RESET_OVERFLOW  = 7;
  localparam int RESET_SELECTOR  = 8;
  localparam int RESET_READ      = 9;
  localparam int RESET_COUNTERS  = 10;
  localparam int RESET_LINKS     = 11;
  localparam int CORE_RESETS     = 12;

  logic [CORE_RESETS-1:0] core_rst;
  logic                   reg_rst;

  pbuf_reset #(
    .COPIES (CORE_RESETS)
  ) core_reset (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .rst       (core_rst)
  );

  pbuf_reset #(
    .COPIES (1)
  ) register_reset (
    .clk       (reg_clk),
    .rst_pin_n (reg_rst_n),
    .rst       (reg_rst)
  );

  // Unit connections
  logic                             phase;
  logic [QUEUES*THRESHOLD_WIDTH-1:0] threshold;
  logic [QUEUES*OCCUPANCY_WIDTH-1:0] occupancy;

  logic [QUEUES-1:0]                arrival_queue;
  logic                             arrival_sop;
  logic                             arrival_eop;
  logic                             arrival_room;
  logic [ID_WIDTH-1:0]              arrival_id;
  logic                             queue_admitted;
  logic                             queue_refused;
  logic                             queue_open;
  logic                             queue_nonempty;
  logic [ID_WIDTH-1:0]              queue_tail;
  logic                             queue_tail_eop;
  logic                             turn;
  logic [1:0]                       overflow_busy_next;

  logic [FREE_HALF_WIDTH-1:0]       free_count_half0;
  logic [FREE_HALF_WIDTH-1:0]       free_count_half1;
  logic [FREE_OVERFLOW_WIDTH-1:0]   free_count_overflow;
  logic                             free_zero_half0;
  logic                             free_zero_half1;
  logic                             free_zero_overflow;
  logic                             free_zero_kept_half0;
  logic                             free_zero_kept_half1;
  logic [INDEX_WIDTH-1:0]           first_free_half0;
  logic [INDEX_WIDTH-1:0]           first_free_half1;
  logic [OVERFLOW_WIDTH-1:0]        first_free_overflow;
  logic                             allocate_half0;
  logic                             allocate_half1;
  logic                             allocate_overflow;

  logic                             link_write;
  logic [ID_WIDTH-1:0]              link_write_id;
  logic [ID_WIDTH-1:0]              link_write_successor;
  logic                             link_write_eop;

  logic                             a2_valid;
  logic [ID_WIDTH-1:0]              a2_id;
  logic [DATA_WIDTH-1:0]            a2_data;
  logic                             hold_valid;
  logic [INDEX_WIDTH-1:0]           hold_index;
  logic [DATA_WIDTH-1:0]            hold_data;

  logic [QUEUES-1:0]                ready_half;
  logic [QUEUES-1:0]                ready_overflow;
  logic [QUEUES-1:0]                pick;
  logic                             pick_valid;
  logic [PORTS-1:0]                 pick_port;
  logic [PORTS-1:0]                 credit_available;
  logic [2:0]                       credit_errors;

  logic                             r1_valid;
  logic                             r2_valid;
  logic [ID_WIDTH-1:0]              r2_id;
  logic [ID_WIDTH-1:0]              r1_id;
  logic                             r1_sop;
  logic                             r1_eop;
  logic                             r1_refill;
  logic [ID_WIDTH-1:0]              r1_successor;
  logic [PORT_WIDTH-1:0]            r1_port;
  logic [CLASS_WIDTH-1:0]           r1_class;
  logic [SLICES-1:0]                r1_bank;
  logic [SLICES-1:0]                r1_overflow;
  logic [ID_WIDTH-1:0]              successor;
  logic                             successor_eop;
  logic                             refill;
  logic [PORT_WIDTH-1:0]            refill_port;
  logic [CLASS_WIDTH-1:0]           refill_class;
  logic                             refill_sop;
  logic [DATA_WIDTH-1:0]            half0_data;
  logic [DATA_WIDTH-1:0]            half1_data;
  logic [DATA_WIDTH-1:0]            overflow_data;

  logic                             event_arrival;
  logic                             event_drop;
  logic [QUEUE_WIDTH-1:0]           event_queue;
  logic                             error_class;
  logic                             error_space;
  logic                             error_sequence;

  logic [11:2]                      core_read_addr;
  logic [31:0]                      core_read_data;
  logic                             core_read_slverr;

  // Write port
  pbuf_write_port #(
    .CLASSES (CLASSES)
  ) write_port (
    .clk                  (core_clk),
    .rst                  (core_rst[RESET_WRITE]),
    .scan_en              (scan_en),
    .phase                (phase),
    .wr_valid             (wr_valid),
    .wr_port              (wr_port),
    .wr_class             (wr_class),
    .wr_sop               (wr_sop),
    .wr_eop               (wr_eop),
    .wr_data              (wr_data),
    .wr_credit            (wr_credit),
    .arrival_queue        (arrival_queue),
    .arrival_sop          (arrival_sop),
    .arrival_eop          (arrival_eop),
    .arrival_room         (arrival_room),
    .arrival_id           (arrival_id),
    .queue_admitted       (queue_admitted),
    .queue_refused        (queue_refused),
    .queue_open           (queue_open),
    .queue_nonempty       (queue_nonempty),
    .queue_tail           (queue_tail),
    .queue_tail_eop       (queue_tail_eop),
    .free_count_half0     (free_count_half0),
    .free_count_half1     (free_count_half1),
    .free_count_overflow  (free_count_overflow),
    .free_zero_half0      (free_zero_half0),
    .free_zero_half1      (free_zero_half1),
    .free_zero_overflow   (free_zero_overflow),
    .free_zero_kept_half0 (free_zero_kept_half0),
    .free_zero_kept_half1 (free_zero_kept_half1),
    .first_free_half0     (first_free_half0),
    .first_free_half1     (first_free_half1),
    .first_free_overflow  (first_free_overflow),
    .allocate_half0       (allocate_half0),
    .allocate_half1       (allocate_half1),
    .allocate_overflow    (allocate_overflow),
    .turn_selector        (turn),
    .overflow_busy_next   (overflow_busy_next),
    .link_write           (link_write),
    .link_write_id        (link_write_id),
    .link_write_successor (link_write_successor),
    .link_write_eop       (link_write_eop),
    .a2_valid             (a2_valid),
    .a2_id                (a2_id),
    .a2_data              (a2_data),
    .hold_valid           (hold_valid),
    .hold_index           (hold_index),
    .hold_data            (hold_data),
    .event_arrival        (event_arrival),
    .event_drop           (event_drop),
    .event_queue          (event_queue),
    .error_class          (error_class),
    .error_space          (error_space),
    .error_sequence       (error_sequence)
  );

  // Free maps
  // A read cell returns to its map at the end of R2.
  logic release_half0;
  logic release_half1;
  logic release_overflow;

  assign release_half0    = r2_valid && !r2_id[ID_OVERFLOW] && !r2_id[ID_HALF];
  assign release_half1    = r2_valid && !r2_id[ID_OVERFLOW] && r2_id[ID_HALF];
  assign release_overflow = r2_valid && r2_id[ID_OVERFLOW];

  pbuf_free_map #(
    .CELLS       (HALF_CELLS),
    .INDEX_WIDTH (INDEX_WIDTH),
    .COUNT_WIDTH (FREE_HALF_WIDTH)
  ) free_half0 (
    .clk           (core_clk),
    .rst           (core_rst[RESET_HALF0 +: 2]),
    .allocate      (allocate_half0),
    .release_valid (release_half0),
    .release_index (r2_id[INDEX_WIDTH-1:0]),
    .free_count    (free_count_half0),
    .free_zero      (free_zero_half0),
    .free_zero_kept (free_zero_kept_half0),
    .first_free    (first_free_half0)
  );

  pbuf_free_map #(
    .CELLS       (HALF_CELLS),
    .INDEX_WIDTH (INDEX_WIDTH),
    .COUNT_WIDTH (FREE_HALF_WIDTH)
  ) free_half1 (
    .clk           (core_clk),
    .rst           (core_rst[RESET_HALF1 +: 2]),
    .allocate      (allocate_half1),
    .release_valid (release_half1),
    .release_index (r2_id[INDEX_WIDTH-1:0]),
    .free_count    (free_count_half1),
    .free_zero      (free_zero_half1),
    .free_zero_kept (free_zero_kept_half1),
    .first_free    (first_free_half1)
  );

  // The overflow store has no turn, so its kept zero flag has no reader.
  pbuf_free_map #(
    .CELLS       (OVERFLOW_CELLS),
    .INDEX_WIDTH (OVERFLOW_WIDTH),
    .COUNT_WIDTH (FREE_OVERFLOW_WIDTH),
    .SPACED      (1'b0)
  ) free_overflow (
    .clk           (core_clk),
    .rst           ({2{core_rst[RESET_OVERFLOW]}}),
    .allocate      (allocate_overflow),
    .release_valid (release_overflow),
    .release_index (r2_id[OVERFLOW_WIDTH-1:0]),
    .free_count    (free_count_overflow),
    .free_zero      (free_zero_overflow),
    /* verilator lint_off PINCONNECTEMPTY */
    .free_zero_kept (),
    /* verilator lint_on PINCONNECTEMPTY */
    .first_free    (first_free_overflow)
  );

  // Queue table
  pbuf_queue_table #(
    .CLASSES (CLASSES)
  ) queue_table (
    .clk                (core_clk),
    .rst                (core_rst[RESET_QUEUES +: 2]),
    .phase              (phase),
    .threshold          (threshold),
    .arrival_queue      (arrival_queue),
    .arrival_sop        (arrival_sop),
    .arrival_eop        (arrival_eop),
    .arrival_room       (arrival_room),
    .arrival_id         (arrival_id),
    .queue_admitted     (queue_admitted),
    .queue_refused      (queue_refused),
    .queue_open         (queue_open),
    .queue_nonempty     (queue_nonempty),
    .queue_tail         (queue_tail),
    .queue_tail_eop     (queue_tail_eop),
    .pick               (pick),
    .ready_half         (ready_half),
    .ready_overflow     (ready_overflow),
    .r1_id              (r1_id),
    .r1_sop             (r1_sop),
    .r1_eop             (r1_eop),
    .r1_port            (r1_port),
    .r1_class           (r1_class),
    .r1_bank            (r1_bank),
    .r1_overflow        (r1_overflow),
    .r1_refill          (r1_refill),
    .r1_successor       (r1_successor),
    .refill             (refill),
    .refill_port        (refill_port),
    .refill_class       (refill_class),
    .refill_id          (successor),
    .refill_sop         (refill_sop),
    .occupancy          (occupancy)
  );

  // Pair selector
  pbuf_pair_selector #(
    .CLASSES (CLASSES)
  ) pair_selector (
    .clk                (core_clk),
    .rst                (core_rst[RESET_SELECTOR]),
    .ready_half         (ready_half),
    .ready_overflow     (ready_overflow),
    .turn               (turn),
    .overflow_busy_next (overflow_busy_next),
    .credit_available   (credit_available),
    .eg_credit          (eg_credit),
    .phase              (phase),
    .pick               (pick),
    .pick_valid         (pick_valid),
    .pick_port          (pick_port)
  );

  // Link store
  // The entry read in R1 is that of the picked queue's successor, which
  // names the cell after it.
  logic link_read;

  assign link_read = r1_valid && r1_refill;

  pbuf_link_store link_store (
    .clk             (core_clk),
    .rst             (core_rst[RESET_LINKS]),
    .scan_en         (scan_en),
    .write_valid     (link_write),
    .write_id        (link_write_id),
    .write_successor (link_write_successor),
    .write_eop       (link_write_eop),
    .read_valid      (link_read),
    .read_id         (r1_successor),
    .successor       (successor),
    .successor_eop   (successor_eop)
  );

  // Cell store
  pbuf_cell_store cell_store (
    .clk                 (core_clk),
    .scan_en             (scan_en),
    .phase               (phase),
    .a2_valid            (a2_valid),
    .a2_id               (a2_id),
    .a2_data             (a2_data),
    .hold_valid          (hold_valid),
    .hold_index          (hold_index),
    .hold_data           (hold_data),
    .read_valid          (r1_valid),
    .read_index          (r1_id[INDEX_WIDTH-1:0]),
    .read_slice_bank     (r1_bank),
    .read_slice_overflow (r1_overflow),
    .half0_data          (half0_data),
    .half1_data          (half1_data),
    .overflow_data       (overflow_data)
  );

  // Read port
  pbuf_read_port read_port (
    .clk                (core_clk),
    .rst                (core_rst[RESET_READ]),
    .scan_en            (scan_en),
    .eg_credit          (eg_credit),
    .rd_valid           (rd_valid),
    .rd_port            (rd_port),
    .rd_class           (rd_class),
    .rd_sop             (rd_sop),
    .rd_eop             (rd_eop),
    .rd_data            (rd_data),
    .pick_valid         (pick_valid),
    .pick_port          (pick_port),
    .r1_id              (r1_id),
    .r1_sop             (r1_sop),
    .r1_eop             (r1_eop),
    .r1_refill          (r1_refill),
    .r1_port            (r1_port),
    .r1_class           (r1_class),
    .r1_valid           (r1_valid),
    .r2_valid           (r2_valid),
    .r2_id              (r2_id),
    .credit_available   (credit_available),
    .credit_errors      (credit_errors),
    .successor_eop      (successor_eop),
    .refill             (refill),
    .refill_port        (refill_port),
    .refill_class       (refill_class),
    .refill_sop         (refill_sop),
    .half0_data         (half0_data),
    .half1_data         (half1_data),
    .overflow_data      (overflow_data)
  );

  // Counters
  pbuf_counters #(
    .CLASSES         (CLASSES),
    .OCCUPANCY_WIDTH (OCCUPANCY_WIDTH)
  ) counters (
    .clk               (core_clk),
    .rst               (core_rst[RESET_COUNTERS]),
    .arrival_valid     (event_arrival),
    .arrival_queue     (event_queue),
    .drop_valid        (event_drop),
    .drop_queue        (event_queue),
    .depart            (pick),
    .err_class         (error_class),
    .err_space         (error_space),
    .err_sequence      (error_sequence),
    .err_egress_credit (credit_errors),
    .occupancy         (occupancy),
    .free_half0        (free_count_half0),
    .free_half1        (free_count_half1),
    .free_overflow     (free_count_overflow),
    .read_addr         (core_read_addr),
    .read_data         (core_read_data),
    .read_slverr       (core_read_slverr)
  );

  // Registers
  pbuf_regs #(
    .CLASSES         (CLASSES),
    .THRESHOLD_WIDTH (THRESHOLD_WIDTH)
  ) regs (
    .reg_clk          (reg_clk),
    .reg_rst          (reg_rst),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .core_read_addr   (core_read_addr),
    .core_read_data   (core_read_data),
    .core_read_slverr (core_read_slverr),
    .threshold        (threshold)
  );

endmodule
