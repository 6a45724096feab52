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
  output logic                              r1_single,
  output logic                              r1_tail_eop,
  output logic [PORT_WIDTH-1:0]             r1_port,
  output logic [CLASS_WIDTH-1:0]            r1_class,

  // Head from the link entry in R2
  input  logic                              head_update,
  input  logic [PORT_WIDTH-1:0]             head_update_port,
  input  logic [CLASS_WIDTH-1:0]            head_update_class,
  input  logic [ID_WIDTH-1:0]               head_successor,
  input  logic                              head_successor_sop,

  output logic [QUEUES*OCCUPANCY_WIDTH-1:0] occupancy
);

  // Queue state
  logic [COUNT_WIDTH-1:0] count        [QUEUES];
  logic [QUEUES-1:0]      nonempty;
  logic [QUEUES-1:0]      picked_last;
  logic [QUEUES-1:0]      head_pending;
  logic [QUEUES-1:0]      open;
  logic [QUEUES-1:0]      dropping;
  logic [ID_WIDTH-1:0]    head         [QUEUES];
  logic [ID_WIDTH-1:0]    tail         [QUEUES];
  logic [QUEUES-1:0]      head_sop;
  logic [QUEUES-1:0]      tail_eop;
  logic [QUEUES-1:0]      single_last;
  logic [QUEUES-1:0]      tail_eop_last;

  // Per-queue terms
  logic [QUEUES-1:0]      single;
  logic [QUEUES-1:0]      below;
  logic [QUEUES-1:0]      admit;
  logic [QUEUES-1:0]      refuse;

  // Last arrival
  // A cell that reaches a queue emptied by the pick of its own A1 cycle
  // becomes the head one cycle later, which keeps the pick out of the head
  // multiplexer. The queue is blocked in that cycle by its pick history.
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
  logic successor_ready_half;

  assign arrival_ready_half   = !arrival_id[ID_OVERFLOW] && (arrival_id[ID_HALF] != phase);
  assign successor_ready_half = !head_successor[ID_OVERFLOW] && (head_successor[ID_HALF] != phase);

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
    assign below[queue]    = count[queue] < COUNT_WIDTH'(queue_threshold);
    assign single[queue]   = count[queue] == COUNT_WIDTH'(1);
    assign admit[queue]    = arrival_sop ? below[queue] : (open[queue] && !dropping[queue]);
    assign refuse[queue]   = arrival_sop ? !below[queue] : (open[queue] && dropping[queue]);
    assign selected        = arrival_queue[queue];
    assign arrival         = selected && admit[queue] && arrival_room;

    // Head events
    logic link_head;
    logic arrival_head;

    assign arrival_head = arrival && !nonempty[queue];
    assign link_head    = head_update
                       && head_update_port == PORT_WIDTH'(PORT)
                       && head_update_class == CLASS_WIDTH'(CLASS_INDEX);

    // Count
    // The outcomes with and without a pick are prepared apart, so the
    // pick only selects between them.
    logic [COUNT_WIDTH-1:0] count_kept;
    logic [COUNT_WIDTH-1:0] count_picked;

    assign count_kept   = arrival ? count[queue] + COUNT_WIDTH'(1) : count[queue];
    assign count_picked = arrival ? count[queue] : count[queue] - COUNT_WIDTH'(1);

    // Readiness without a pick
    // A pick this cycle clears both ready bits, and the registered pick
    // clears them in the cycle after.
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
      end else if (link_head) begin
        head_ready_half = successor_ready_half;
        head_overflow   = head_successor[ID_OVERFLOW];
      end else begin
        head_ready_half = !head[queue][ID_OVERFLOW] && (head[queue][ID_HALF] != phase);
        head_overflow   = head[queue][ID_OVERFLOW];
      end

    assign ready_half_kept     = !picked_last[queue] && filled && head_ready_half;
    assign ready_overflow_kept = !picked_last[queue] && filled && head_overflow;

    // Control state
    always_ff @(posedge clk)
      if (rst[RESET_COPY]) begin
        count[queue]          <= '0;
        nonempty[queue]       <= 1'b0;
        picked_last[queue]    <= 1'b0;
        head_pending[queue]   <= 1'b0;
        ready_half[queue]     <= 1'b0;
        ready_overflow[queue] <= 1'b0;
        open[queue]           <= 1'b0;
        dropping[queue]       <= 1'b0;
      end else begin
        count[queue]          <= pick[queue] ? count_picked : count_kept;
        nonempty[queue]       <= pick[queue] ? nonempty_picked : filled;
        picked_last[queue]    <= pick[queue];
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
      end else if (link_head) begin
        head[queue]     <= head_successor;
        head_sop[queue] <= head_successor_sop;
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

  // Picked queue select
  // The pick of the last cycle selects here. The head of a picked queue
  // does not change in the cycle after its pick, and the count and tail
  // flag are taken from their copies of that cycle.
  logic [ID_WIDTH-1:0] port_head [PORTS];

  always_comb begin
    r1_sop      = |(picked_last & head_sop);
    r1_single   = |(picked_last & single_last);
    r1_tail_eop = |(picked_last & tail_eop_last);
    r1_id       = '0;
    r1_port     = '0;
    r1_class    = '0;

    for (int port = 0; port < PORTS; port++) begin
      port_head[port] = '0;
      for (int class_index = 0; class_index < CLASSES; class_index++)
        port_head[port] = port_head[port] | ({ID_WIDTH{picked_last[port * CLASSES + class_index]}} & head[port * CLASSES + class_index]);
      r1_id = r1_id | port_head[port];
    end

    for (int queue = 0; queue < QUEUES; queue++) begin
      r1_port  = r1_port | ({PORT_WIDTH{picked_last[queue]}} & PORT_WIDTH'(queue / CLASSES));
      r1_class = r1_class | ({CLASS_WIDTH{picked_last[queue]}} & CLASS_WIDTH'(queue % CLASSES));
    end
  end

endmodule
