// =============================================================================
// pbuf_write_port.sv -- admission, allocation and credit return
// =============================================================================

module pbuf_write_port
  import pbuf_pkg::*;
#(
  parameter  int CLASSES     = 8,
  localparam int QUEUES      = PORTS * CLASSES,
  localparam int QUEUE_WIDTH = $clog2(QUEUES)
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,
  input  logic                           phase,

  // Crossbar
  input  logic                           wr_valid,
  input  logic [PORT_WIDTH-1:0]          wr_port,
  input  logic [CLASS_WIDTH-1:0]         wr_class,
  input  logic                           wr_sop,
  input  logic                           wr_eop,
  input  logic [DATA_WIDTH-1:0]          wr_data,
  output logic                           wr_credit,

  // Queue table
  output logic [QUEUES-1:0]              arrival_queue,
  output logic                           arrival_sop,
  output logic                           arrival_eop,
  output logic                           arrival_room,
  output logic [ID_WIDTH-1:0]            arrival_id,
  input  logic                           queue_admitted,
  input  logic                           queue_refused,
  input  logic                           queue_open,
  input  logic                           queue_nonempty,
  input  logic [ID_WIDTH-1:0]            queue_tail,
  input  logic                           queue_tail_eop,

  // Free maps
  input  logic [FREE_HALF_WIDTH-1:0]     free_count_half0,
  input  logic [FREE_HALF_WIDTH-1:0]     free_count_half1,
  input  logic [FREE_OVERFLOW_WIDTH-1:0] free_count_overflow,
  input  logic                           free_zero_half0,
  input  logic                           free_zero_half1,
  input  logic                           free_zero_overflow,
  input  logic                           free_zero_kept_half0,
  input  logic                           free_zero_kept_half1,
  input  logic [INDEX_WIDTH-1:0]         first_free_half0,
  input  logic [INDEX_WIDTH-1:0]         first_free_half1,
  input  logic [OVERFLOW_WIDTH-1:0]      first_free_overflow,
  output logic                           allocate_half0,
  output logic                           allocate_half1,
  output logic                           allocate_overflow,

  // Pair selector
  output logic                           turn_selector,
  output logic [1:0]                     overflow_busy_next,

  // Link store
  output logic                           link_write,
  output logic [ID_WIDTH-1:0]            link_write_id,
  output logic [ID_WIDTH-1:0]            link_write_successor,
  output logic                           link_write_eop,

  // Cell store
  output logic                           a2_valid,
  output logic [ID_WIDTH-1:0]            a2_id,
  output logic [DATA_WIDTH-1:0]          a2_data,
  output logic                           hold_valid,
  output logic [INDEX_WIDTH-1:0]         hold_index,
  output logic [DATA_WIDTH-1:0]          hold_data,

  // Counters
  output logic                           event_arrival,
  output logic                           event_drop,
  output logic [QUEUE_WIDTH-1:0]         event_queue,
  output logic                           error_class,
  output logic                           error_space,
  output logic                           error_sequence
);

  // Input register
  // The queue is decoded ahead of the register, so A1 starts from a one-hot
  // select. A class of CLASSES or above selects no queue.
  logic                  in_valid;
  logic                  in_class_bad;
  logic                  in_sop;
  logic                  in_eop;
  logic [QUEUES-1:0]     in_queue;

  always_ff @(posedge clk)
    if (rst) begin
      in_valid     <= 1'b0;
      in_class_bad <= 1'b0;
      in_queue     <= '0;
    end else begin
      in_valid     <= wr_valid;
      in_class_bad <= wr_valid && wr_class >= CLASS_WIDTH'(CLASSES);

      for (int queue = 0; queue < QUEUES; queue++)
        in_queue[queue] <= wr_valid
                        && wr_port == PORT_WIDTH'(queue / CLASSES)
                        && wr_class == CLASS_WIDTH'(queue % CLASSES);
    end

  always_ff @(posedge clk) begin
    in_sop <= wr_sop;
    in_eop <= wr_eop;
  end

  assign arrival_queue = in_queue;
  assign arrival_sop   = in_sop;
  assign arrival_eop   = in_eop;

  always_comb begin
    event_queue = '0;
    for (int queue = 0; queue < QUEUES; queue++)
      event_queue = event_queue | ({QUEUE_WIDTH{in_queue[queue]}} & QUEUE_WIDTH'(queue));
  end

  // Destination
  // The turn half is taken while its registered count is not zero, else
  // the overflow store. Both tests read registered counts only.
  logic turn;
  logic turn_room;
  logic overflow_room;

  assign turn_room     = turn ? !free_zero_half1 : !free_zero_half0;
  assign overflow_room = !free_zero_overflow;
  assign arrival_room  = turn_room || overflow_room;

  always_comb
    if (turn_room)
      arrival_id = {1'b0, turn, turn ? first_free_half1 : first_free_half0};
    else
      arrival_id = {1'b1, 4'b0000, first_free_overflow};

  // Allocation
  logic stored;

  assign stored            = queue_admitted && arrival_room;
  assign allocate_half0    = queue_admitted && turn_room && !turn;
  assign allocate_half1    = queue_admitted && turn_room && turn;
  assign allocate_overflow = queue_admitted && !turn_room && overflow_room;

  // Link request
  // A first cell closes the packet of the old tail.
  assign link_write           = stored && queue_nonempty;
  assign link_write_id        = queue_tail;
  assign link_write_successor = arrival_id;
  assign link_write_eop       = queue_tail_eop || in_sop;

  // Events
  assign event_arrival  = stored;
  assign event_drop     = queue_refused;
  assign error_class    = in_class_bad;
  assign error_space    = queue_admitted && !arrival_room;
  assign error_sequence = !in_sop && !queue_open && |in_queue;

  // Overflow busy in the next cycle
  // One term per turn half, which the selector registers and chooses with
  // its own copy of the turn register, so that admission stays out of the
  // pick. The half named by the next cycle's turn takes no allocation in
  // this cycle, so only kept zero flags are needed.
  logic            turn_next;
  (* keep *) logic turn_copy;

  assign turn_next             = turn ^ stored;
  assign turn_selector         = turn_copy;
  assign overflow_busy_next[0] = wr_valid && free_zero_kept_half0;
  assign overflow_busy_next[1] = wr_valid && free_zero_kept_half1;

  // Turn, A2 and hold stages
  logic hold_wait;

  assign hold_wait = a2_valid && !a2_id[ID_OVERFLOW] && a2_id[ID_HALF] != phase;

  always_ff @(posedge clk)
    if (rst) begin
      turn          <= 1'b0;
      turn_copy     <= 1'b0;
      a2_valid      <= 1'b0;
      hold_valid    <= 1'b0;
    end else begin
      turn          <= turn_next;
      turn_copy     <= turn_next;
      a2_valid      <= stored;
      hold_valid    <= hold_wait;
    end

  always_ff @(posedge clk) begin
    a2_id      <= arrival_id;
    hold_index <= a2_id[INDEX_WIDTH-1:0];
  end

  // Data registers
  // Each slice of a stage has its own clock gate. The A2 stage loads every
  // valid input, since the store decision comes too late for a gate enable.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    localparam int LOW = slice * SLICE_WIDTH;

    logic                   input_clk;
    logic                   a2_clk;
    logic                   hold_clk;
    logic [SLICE_WIDTH-1:0] input_bits;
    logic [SLICE_WIDTH-1:0] a2_bits;
    logic [SLICE_WIDTH-1:0] hold_bits;

    pbuf_clock_gate input_gate (
      .clk         (clk),
      .enable      (wr_valid),
      .test_enable (scan_en),
      .gated_clk   (input_clk)
    );

    pbuf_clock_gate a2_gate (
      .clk         (clk),
      .enable      (in_valid),
      .test_enable (scan_en),
      .gated_clk   (a2_clk)
    );

    pbuf_clock_gate hold_gate (
      .clk         (clk),
      .enable      (hold_wait),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge input_clk)
      input_bits <= wr_data[LOW +: SLICE_WIDTH];

    always_ff @(posedge a2_clk)
      a2_bits <= input_bits;

    always_ff @(posedge hold_clk)
      hold_bits <= a2_bits;

    assign a2_data[LOW +: SLICE_WIDTH]   = a2_bits;
    assign hold_data[LOW +: SLICE_WIDTH] = hold_bits;
  end

  // Credit return
  // A credit is due while the credits owed stay below the space that is
  // certain, the smaller half count plus the overflow count. The minimum
  // is taken as two compares so no compare waits for another.
  localparam int SPACE_WIDTH = FREE_HALF_WIDTH + 1;

  logic [OWED_WIDTH-1:0]  owed;
  logic [SPACE_WIDTH-1:0] space_half0;
  logic [SPACE_WIDTH-1:0] space_half1;
  logic                   credit_due;

  assign space_half0 = SPACE_WIDTH'(free_count_half0) + SPACE_WIDTH'(free_count_overflow);
  assign space_half1 = SPACE_WIDTH'(free_count_half1) + SPACE_WIDTH'(free_count_overflow);
  assign credit_due  = SPACE_WIDTH'(owed) < space_half0 && SPACE_WIDTH'(owed) < space_half1;

  always_ff @(posedge clk)
    if (rst) begin
      owed      <= '0;
      wr_credit <= 1'b0;
    end else begin
      wr_credit <= credit_due;

      if (credit_due && !in_valid)
        owed <= owed + OWED_WIDTH'(1);
      else if (!credit_due && in_valid && owed != '0)
        owed <= owed - OWED_WIDTH'(1);
    end

endmodule
