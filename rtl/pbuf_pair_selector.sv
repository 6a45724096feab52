// =============================================================================
// pbuf_pair_selector.sv -- eligibility and pick of the next read
// =============================================================================

module pbuf_pair_selector
  import pbuf_pkg::*;
#(
  parameter  int CLASSES = 8,
  localparam int QUEUES  = PORTS * CLASSES
) (
  input  logic                   clk,
  input  logic                   rst,

  // Queue heads
  input  logic [QUEUES-1:0]      ready_half,
  input  logic [QUEUES-1:0]      ready_overflow,

  // Overflow write in the next slot, one cycle ahead, for either turn
  input  logic                   turn,
  input  logic [1:0]             overflow_busy_next,

  // Egress credits
  input  logic [PORTS-1:0]       credit_available,
  input  logic [PORTS-1:0]       eg_credit,

  output logic                   phase,
  output logic [QUEUES-1:0]      pick,
  output logic                   pick_valid,
  output logic [PORTS-1:0]       pick_port
);

  // Signals marked keep stay as named nets in the netlist, so timing
  // reports and the ECO script can find each stage of the arbitration.

  // Registered terms
  // Each port term folds the credit test and the last-port rule into one
  // flop. A port picked this cycle is excluded next cycle whatever its
  // credits, and otherwise a returned credit counts from the next cycle.
  // The overflow terms are registered for both turn halves, once per port,
  // and the registered turn chooses one, so the admission of this cycle
  // does not reach the pick through the turn.
  logic [PORTS-1:0]            port_ok;
  logic [PORTS-1:0]            pointer;
  (* keep *) logic [PORTS-1:0] overflow_busy_half0;
  (* keep *) logic [PORTS-1:0] overflow_busy_half1;
  (* keep *) logic [PORTS-1:0] overflow_free;

  always_ff @(posedge clk)
    if (rst) begin
      phase               <= 1'b0;
      port_ok             <= '1;
      pointer             <= PORTS'(1);
      overflow_busy_half0 <= '0;
      overflow_busy_half1 <= '0;
    end else begin
      phase               <= !phase;
      port_ok             <= ~pick_port & (credit_available | eg_credit);
      overflow_busy_half0 <= {PORTS{overflow_busy_next[0]}};
      overflow_busy_half1 <= {PORTS{overflow_busy_next[1]}};

      if (pick_valid)
        pointer <= {pick_port[PORTS-2:0], pick_port[PORTS-1]};
    end

  assign overflow_free = turn ? ~overflow_busy_half1 : ~overflow_busy_half0;

  // Eligibility
  (* keep *) logic [QUEUES-1:0] eligible;

  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_queue
    assign eligible[queue] = port_ok[queue / CLASSES]
                          && (ready_half[queue] || (ready_overflow[queue] && overflow_free[queue / CLASSES]));
  end

  // Ports passed over by the round robin
  // A port wins its class when the pointer stands on it, or on an earlier
  // port in the rotation and no port in between is eligible.
  function automatic logic [PORTS-1:0] ports_between(input int start, input int distance);
    logic [PORTS-1:0] mask;

    mask = '0;
    for (int step = 0; step < distance; step++)
      mask[(start + step) % PORTS] = 1'b1;

    return mask;
  endfunction

  // Class search and round robin
  // Every class resolves its ports in parallel with the class search, and
  // the class winner selects one result. Another key bit below the class
  // therefore adds one level to the class search only.
  logic [CLASSES-1:0]            class_any;
  (* keep *) logic [CLASSES-1:0] class_win;
  (* keep *) logic [QUEUES-1:0]  port_first;

  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_class
    logic [PORTS-1:0] ports;
    logic             class_higher;

    for (genvar port = 0; port < PORTS; port++) begin : g_member
      assign ports[port] = eligible[port * CLASSES + class_index];
    end

    assign class_any[class_index] = |ports;

    if (class_index == CLASSES - 1) begin : g_top
      assign class_higher = 1'b0;
    end else begin : g_lower
      assign class_higher = |class_any[CLASSES-1:class_index+1];
    end

    assign class_win[class_index] = class_any[class_index] && !class_higher;

    for (genvar port = 0; port < PORTS; port++) begin : g_port
      logic [PORTS-1:0] reached;

      for (genvar distance = 0; distance < PORTS; distance++) begin : g_distance
        localparam int               START   = (port + PORTS - distance) % PORTS;
        localparam logic [PORTS-1:0] SKIPPED = ports_between(START, distance);

        assign reached[distance] = pointer[START] && !(|(ports & SKIPPED));
      end

      assign port_first[port * CLASSES + class_index] = ports[port] && |reached;
    end
  end

  // Pick
  (* keep *) logic [QUEUES-1:0] winner;
  (* keep *) logic [PORTS-1:0]  winner_port;

  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_pick
    assign winner[queue] = class_win[queue % CLASSES] && port_first[queue];
  end

  for (genvar port = 0; port < PORTS; port++) begin : g_pick_port
    assign winner_port[port] = |winner[port * CLASSES +: CLASSES];
  end

  assign pick       = winner;
  assign pick_port  = winner_port;
  assign pick_valid = |class_any;

endmodule
