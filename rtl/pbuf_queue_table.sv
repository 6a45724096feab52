// =============================================================================
// pbuf_queue_table.sv -- per-queue heads, tails, counts and packet state
// =============================================================================

module pbuf_queue_table
  import pbuf_pkg::*;
#(
  parameter  int CLASSES = 8,
  localparam int QUEUES  = PORTS * CLASSES
) (
  input  logic                              clk,
  input  logic [1:0]                        rst,
  input  logic                              phase,
  input  logic [QUEUES*THRESHOLD_WIDTH-1:0] threshold,

  // Arrival in A1
  input  logic [QUEUES-1:0]                 arrival_queue,
  input  logic                              arrival_sop,
  input  logic                              arrival_eop,
  input  logic                              arrival_room,
  input  logic [ID_WIDTH-1:0]               arrival_id,
  output logic                              queue_admitted,
  output logic                              queue_refused,
  output logic                              queue_open,
  output logic                              queue_nonempty,
  output logic [ID_WIDTH-1:0]               queue_tail,
  output logic                              queue_tail_eop,

  // Pick
  input  logic [QUEUES-1:0]                 pick,
  output logic [QUEUES-1:0]                 ready_half,
  output logic [QUEUES-1:0]                 ready_overflow,

  // Picked queue in R1
  output logic [ID_WIDTH-1:0]               r1_id,
  output logic                              r1_sop,
  output logic                              r1_eop,
  output logic [PORT_WIDTH-1:0]             r1_port,
  output logic [CLASS_WIDTH-1:0]            r1_class,
  output logic [SLICES-1:0]                 r1_bank,
  output logic [SLICES-1:0]                 r1_overflow,
  output logic                              r1_refill,
  output logic [ID_WIDTH-1:0]               r1_successor,

  // Successor from the link entry in R2
  input  logic                              refill,
  input  logic [PORT_WIDTH-1:0]             refill_port,
  input  logic [CLASS_WIDTH-1:0]            refill_class,
  input  logic [ID_WIDTH-1:0]               refill_id,
  input  logic                              refill_sop,

  output logic [QUEUES*OCCUPANCY_WIDTH-1:0] occupancy
);

  // Queue state
  logic [COUNT_WIDTH-1:0] count        [QUEUES];
  logic [QUEUES-1:0]      nonempty;
  logic [QUEUES-1:0]      picked_last;
  (* keep *) logic [QUEUES-1:0] picked_count;
  (* keep *) logic [QUEUES-1:0] picked_read [SLICES];
  logic [QUEUES-1:0]      head_pending;
  logic [QUEUES-1:0]      open;
  logic [QUEUES-1:0]      dropping;
  logic [ID_WIDTH-1:0]    head         [QUEUES];
  logic [ID_WIDTH-1:0]    successor    [QUEUES];
  logic [ID_WIDTH-1:0]    tail         [QUEUES];
  logic [QUEUES-1:0]      head_sop;
  logic [QUEUES-1:0]      successor_sop;
  logic [QUEUES-1:0]      tail_eop;
  logic [QUEUES-1:0]      single_last;
  logic [QUEUES-1:0]      tail_eop_last;
  logic [QUEUES-1:0]      several;

  // Per-queue terms
  localparam int COMPARE_GROUPS = (COUNT_WIDTH + 3) / 4;

  logic [QUEUES-1:0]      single;
  logic [QUEUES-1:0]      below;
  logic [QUEUES-1:0]      admit;
  logic [QUEUES-1:0]      refuse;

  // Last arrival
  // A cell that reaches a queue emptied by the pick of its own A1 cycle
  // becomes the head one cycle later, which keeps the pick out of the head
  // multiplexer. The queue is blocked in that cycle by its pick.
  logic [ID_WIDTH-1:0]    last_arrival_id;
  logic                   last_arrival_sop;

  always_ff @(posedge clk) begin
    last_arrival_id  <= arrival_id;
    last_arrival_sop <= arrival_sop;
  end

  // Readiness of a new head
  // A head is ready when it sits in the half whose write phase is the next
  // cycle, so each candidate id is classified before the head is chosen.
  logic arrival_ready_half;
  logic last_arrival_ready_half;

  assign arrival_ready_half      = !arrival_id[ID_OVERFLOW] && (arrival_id[ID_HALF] != phase);
  assign last_arrival_ready_half = !last_arrival_id[ID_OVERFLOW] && (last_arrival_id[ID_HALF] != phase);

  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_queue
    localparam int PORT        = queue / CLASSES;
    localparam int CLASS_INDEX = queue % CLASSES;
    localparam int RESET_COPY  = queue < QUEUES / 2 ? 0 : 1;

    // Admission
    // Every queue compares its count with its threshold in parallel, and
    // the arrival select picks one result.
    logic [THRESHOLD_WIDTH-1:0] queue_threshold;
    logic                       arrival;
    logic                       selected;

    assign queue_threshold = threshold[queue * THRESHOLD_WIDTH +: THRESHOLD_WIDTH];

    // Threshold compare
    // The count is compared in groups of four bits whose results are kept
    // as nets, to shorten the chain that synthesis builds for the compare.
    // The count of a queue picked in the last cycle still holds that cell,
    // so the compare then allows one cell more.
    (* keep *) logic [COMPARE_GROUPS-1:0] group_less;
    (* keep *) logic [COMPARE_GROUPS-1:0] group_equal;
    logic                                 count_less;
    logic                                 count_equal;

    for (genvar group = 0; group < COMPARE_GROUPS; group++) begin : g_compare
      localparam int LOW  = 4 * group;
      localparam int HIGH = LOW + 3 < COUNT_WIDTH ? LOW + 3 : COUNT_WIDTH - 1;

      assign group_less[group]  = count[queue][HIGH:LOW] < queue_threshold[HIGH:LOW];
      assign group_equal[group] = count[queue][HIGH:LOW] == queue_threshold[HIGH:LOW];
    end

    always_comb begin
      count_less  = 1'b0;
      count_equal = 1'b1;
      for (int group = COMPARE_GROUPS - 1; group >= 0; group--) begin
        count_less  = count_less || (count_equal && group_less[group]);
        count_equal = count_equal && group_equal[group];
      end
    end

    assign below[queue]    = count_less || (picked_count[queue] && count_equal);
    assign single[queue]   = count[queue] == COUNT_WIDTH'(1);
    assign several[queue]  = count[queue] >= COUNT_WIDTH'(3);
    assign admit[queue]    = arrival_sop ? below[queue] : (open[queue] && !dropping[queue]);
    assign refuse[queue]   = arrival_sop ? !below[queue] : (open[queue] && dropping[queue]);
    assign selected        = arrival_queue[queue];
    assign arrival         = selected && admit[queue] && arrival_room;

    // Head and successor events
    // A cell selected for an empty queue is taken as its head whether or
    // not it is admitted, which keeps the threshold compare off the head
    // registers. A head of an empty queue is never read. In the cycle after
    // a pick that leaves cells behind, the successor moves into the head.
    // A stored arrival to a queue of one cell is its successor, and the
    // link entry read in R1 refills the successor of a queue that kept two.
    logic arrival_head;
    logic move_head;
    logic only_one;
    logic bypass;
    logic link_refill;

    assign arrival_head = selected && !nonempty[queue];
    assign move_head    = picked_last[queue] && !single_last[queue];
    assign only_one     = picked_count[queue] ? count[queue] == COUNT_WIDTH'(2) : single[queue];
    assign bypass       = arrival && only_one;
    assign link_refill  = refill
                       && refill_port == PORT_WIDTH'(PORT)
                       && refill_class == CLASS_WIDTH'(CLASS_INDEX);

    // Count
    // A pick is taken off the count one cycle late, through a copy of the
    // registered pick, so the pick drives no count bit. Until then the count
    // includes the picked cell. The admission compare, the successor tests
    // and the occupancy read see that cycle, and each corrects for it. The
    // picked queue cannot be picked again in that cycle, so the single test
    // at a pick needs no correction. The incremented and decremented counts
    // are kept as nets, so that the late arrival only selects among them and
    // is not taken into the carry.
    (* keep *) logic [COUNT_WIDTH-1:0] count_up;
    (* keep *) logic [COUNT_WIDTH-1:0] count_down;
    logic [COUNT_WIDTH-1:0]            count_next;

    assign count_up   = count[queue] + COUNT_WIDTH'(1);
    assign count_down = count[queue] - COUNT_WIDTH'(1);

    always_comb
      case ({arrival, picked_count[queue]})
        2'b10:   count_next = count_up;
        2'b01:   count_next = count_down;
        default: count_next = count[queue];
      endcase

    // Readiness without a pick
    // A pick this cycle clears both ready bits. In the next cycle they are
    // taken from the head that the queue then holds, so a picked queue can
    // be picked again two cycles later.
    logic head_ready_half;
    logic head_overflow;
    logic filled;
    logic nonempty_picked;
    logic ready_half_kept;
    logic ready_overflow_kept;
    logic pending_picked;

    assign filled          = arrival || nonempty[queue];
    assign nonempty_picked = arrival || !single[queue];
    assign pending_picked  = arrival && single[queue];

    always_comb
      if (arrival_head) begin
        head_ready_half = arrival_ready_half;
        head_overflow   = arrival_id[ID_OVERFLOW];
      end else if (head_pending[queue]) begin
        head_ready_half = last_arrival_ready_half;
        head_overflow   = last_arrival_id[ID_OVERFLOW];
      end else if (move_head) begin
        head_ready_half = !successor[queue][ID_OVERFLOW] && (successor[queue][ID_HALF] != phase);
        head_overflow   = successor[queue][ID_OVERFLOW];
      end else begin
        head_ready_half = !head[queue][ID_OVERFLOW] && (head[queue][ID_HALF] != phase);
        head_overflow   = head[queue][ID_OVERFLOW];
      end

    assign ready_half_kept     = filled && head_ready_half;
    assign ready_overflow_kept = filled && head_overflow;

    // Control state
    always_ff @(posedge clk)
      if (rst[RESET_COPY]) begin
        count[queue]          <= '0;
        nonempty[queue]       <= 1'b0;
        picked_last[queue]    <= 1'b0;
        picked_count[queue]   <= 1'b0;
        head_pending[queue]   <= 1'b0;
        ready_half[queue]     <= 1'b0;
        ready_overflow[queue] <= 1'b0;
        open[queue]           <= 1'b0;
        dropping[queue]       <= 1'b0;
      end else begin
        count[queue]          <= count_next;
        nonempty[queue]       <= pick[queue] ? nonempty_picked : filled;
        picked_last[queue]    <= pick[queue];
        picked_count[queue]   <= pick[queue];
        head_pending[queue]   <= pick[queue] && pending_picked;
        ready_half[queue]     <= !pick[queue] && ready_half_kept;
        ready_overflow[queue] <= !pick[queue] && ready_overflow_kept;

        if (selected && (arrival_sop || open[queue])) begin
          open[queue]     <= !arrival_eop;
          dropping[queue] <= !arrival_eop && (arrival_sop ? !below[queue] : dropping[queue]);
        end
      end

    // Ids and flags
    // These hold no meaning while the queue is empty and are always written
    // before a cell is counted, so they take no reset. A first cell closes
    // the packet before it, so the old tail keeps the end flag when the
    // first cell is not stored.
    always_ff @(posedge clk) begin
      if (arrival_head) begin
        head[queue]     <= arrival_id;
        head_sop[queue] <= arrival_sop;
      end else if (head_pending[queue]) begin
        head[queue]     <= last_arrival_id;
        head_sop[queue] <= last_arrival_sop;
      end else if (move_head) begin
        head[queue]     <= successor[queue];
        head_sop[queue] <= successor_sop[queue];
      end

      // A refill and a bypass never meet, because a refill needs two cells
      // in the queue and a bypass one.
      if (bypass) begin
        successor[queue]     <= arrival_id;
        successor_sop[queue] <= tail_eop[queue] || arrival_sop;
      end else if (link_refill) begin
        successor[queue]     <= refill_id;
        successor_sop[queue] <= refill_sop;
      end

      if (arrival)
        tail[queue] <= arrival_id;

      if (selected && (arrival_sop || arrival))
        tail_eop[queue] <= !arrival || arrival_eop;

      single_last[queue]   <= single[queue];
      tail_eop_last[queue] <= tail_eop[queue];
    end

    assign occupancy[queue * OCCUPANCY_WIDTH +: OCCUPANCY_WIDTH] = count[queue][OCCUPANCY_WIDTH-1:0];
  end

  // Arrival queue select
  always_comb begin
    queue_admitted = |(arrival_queue & admit);
    queue_refused  = |(arrival_queue & refuse);
    queue_open     = |(arrival_queue & open);
    queue_nonempty = |(arrival_queue & nonempty);
    queue_tail_eop = |(arrival_queue & tail_eop);
    queue_tail     = '0;

    for (int queue = 0; queue < QUEUES; queue++)
      queue_tail = queue_tail | ({ID_WIDTH{arrival_queue[queue]}} & tail[queue]);
  end

  // Read location for the cell macros
  // Each slice of macros takes the bank and store of the picked head from
  // its own copy of the registered pick, which then drives no other load.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_read_copy
    always_ff @(posedge clk)
      if (rst[0])
        picked_read[slice] <= '0;
      else
        picked_read[slice] <= pick;

    always_comb begin
      r1_bank[slice]     = 1'b0;
      r1_overflow[slice] = 1'b0;
      for (int queue = 0; queue < QUEUES; queue++) begin
        r1_bank[slice]     = r1_bank[slice] | (picked_read[slice][queue] & head[queue][ID_BANK]);
        r1_overflow[slice] = r1_overflow[slice] | (picked_read[slice][queue] & head[queue][ID_OVERFLOW]);
      end
    end
  end

  // Picked queue select
  // The pick of the last cycle selects here. The head register still holds
  // the picked cell in that cycle, and the tail flag is taken from its copy
  // of the pick cycle. The end flag of a cell with a successor is the
  // successor's start flag. The successor's entry is read when the queue
  // keeps two cells after the pick, three in the count that still holds
  // the picked cell.
  logic [ID_WIDTH-1:0] port_head      [PORTS];
  logic [ID_WIDTH-1:0] port_successor [PORTS];
  logic                r1_single;
  logic                r1_tail_eop;

  always_comb begin
    r1_sop       = |(picked_last & head_sop);
    r1_single    = |(picked_last & single_last);
    r1_tail_eop  = |(picked_last & tail_eop_last);
    r1_eop       = r1_single ? r1_tail_eop : |(picked_last & successor_sop);
    r1_refill    = |(picked_last & several);
    r1_id        = '0;
    r1_successor = '0;
    r1_port      = '0;
    r1_class     = '0;

    for (int port = 0; port < PORTS; port++) begin
      port_head[port]      = '0;
      port_successor[port] = '0;
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        port_head[port]      = port_head[port] | ({ID_WIDTH{picked_last[port * CLASSES + class_index]}} & head[port * CLASSES + class_index]);
        port_successor[port] = port_successor[port] | ({ID_WIDTH{picked_last[port * CLASSES + class_index]}} & successor[port * CLASSES + class_index]);
      end
      r1_id        = r1_id | port_head[port];
      r1_successor = r1_successor | port_successor[port];
    end

    for (int queue = 0; queue < QUEUES; queue++) begin
      r1_port  = r1_port | ({PORT_WIDTH{picked_last[queue]}} & PORT_WIDTH'(queue / CLASSES));
      r1_class = r1_class | ({CLASS_WIDTH{picked_last[queue]}} & CLASS_WIDTH'(queue % CLASSES));
    end
  end

endmodule
