// =============================================================================
// pbuf_pair_selector.sv -- eligibility and pick of the next read
// =============================================================================

module pbuf_pair_selector
  import pbuf_pkg::*;
#(
  parameter  int CLASSES     = 8,
  localparam int QUEUES      = PORTS * CLASSES,
  localparam int QUEUE_WIDTH = $clog2(QUEUES)
) (
  input  logic                   clk,
  input  logic                   rst,

  // Queue heads
  input  logic [QUEUES-1:0]      ready_half,
  input  logic [QUEUES-1:0]      ready_overflow,

  // Overflow write in the next slot, one cycle ahead
  input  logic                   overflow_busy_next,

  // Egress credits
  input  logic [PORTS-1:0]       credit_available,
  input  logic [PORTS-1:0]       eg_credit,

  output logic                   phase,
  output logic [QUEUES-1:0]      pick,
  output logic                   pick_valid,
  output logic [PORTS-1:0]       pick_port,
  output logic [QUEUE_WIDTH-1:0] pick_queue
);

  // Registered terms
  // Each port term folds the credit test and the last-port rule into one
  // flop. A port picked this cycle is excluded next cycle whatever its
  // credits, and otherwise a returned credit counts from the next cycle.
  logic [PORTS-1:0] port_ok;
  logic [PORTS-1:0] pointer;
  logic             overflow_free;

  always_ff @(posedge clk)
    if (rst) begin
      phase         <= 1'b0;
      port_ok       <= '1;
      pointer       <= PORTS'(1);
      overflow_free <= 1'b1;
    end else begin
      phase         <= !phase;
      port_ok       <= ~pick_port & (credit_available | eg_credit);
      overflow_free <= !overflow_busy_next;

      if (pick_valid)
        pointer <= {pick_port[PORTS-2:0], pick_port[PORTS-1]};
    end

  // Loop structure
  // The signals marked keep are cut points for logic synthesis. They hold
  // the arbitration to a tree of the depth written here, because an area
  // driven mapping otherwise folds the class search and the round robin
  // into long chains.

  // Eligibility
  (* keep *) logic [CLASSES-1:0][PORTS-1:0] eligible;

  always_comb
    for (int port = 0; port < PORTS; port++)
      for (int class_index = 0; class_index < CLASSES; class_index++)
        eligible[class_index][port] = port_ok[port]
                                    && (ready_half[port * CLASSES + class_index]
                                        || (ready_overflow[port * CLASSES + class_index] && overflow_free));

  // Highest class
  logic [CLASSES-1:0]            class_any;
  logic [CLASSES-1:0]            class_higher;
  (* keep *) logic [CLASSES-1:0] class_win;

  always_comb begin
    for (int class_index = 0; class_index < CLASSES; class_index++)
      class_any[class_index] = |eligible[class_index];

    for (int class_index = 0; class_index < CLASSES; class_index++) begin
      class_higher[class_index] = 1'b0;
      for (int higher = class_index + 1; higher < CLASSES; higher++)
        class_higher[class_index] = class_higher[class_index] | class_any[higher];
      class_win[class_index] = class_any[class_index] & !class_higher[class_index];
    end
  end

  // Round robin within each class
  // Every class resolves its ports in parallel with the class search, and
  // the class winner selects one result. Another key bit below the class
  // therefore adds one level to the class search only.
  (* keep *) logic [CLASSES-1:0][PORTS-1:0] port_first;

  always_comb
    for (int class_index = 0; class_index < CLASSES; class_index++)
      for (int port = 0; port < PORTS; port++) begin
        logic passed;
        logic reached;

        passed  = 1'b1;
        reached = 1'b0;
        for (int distance = 0; distance < PORTS; distance++) begin
          reached = reached | (pointer[(port + PORTS - distance) % PORTS] & passed);
          passed  = passed & !eligible[class_index][(port + PORTS - distance - 1) % PORTS];
        end

        port_first[class_index][port] = eligible[class_index][port] & reached;
      end

  // Pick
  (* keep *) logic [QUEUES-1:0] pick_cut;
  (* keep *) logic [PORTS-1:0]  pick_port_cut;

  always_comb begin
    for (int port = 0; port < PORTS; port++)
      for (int class_index = 0; class_index < CLASSES; class_index++)
        pick_cut[port * CLASSES + class_index] = class_win[class_index] & port_first[class_index][port];

    for (int port = 0; port < PORTS; port++)
      pick_port_cut[port] = |pick_cut[port * CLASSES +: CLASSES];
  end

  assign pick       = pick_cut;
  assign pick_port  = pick_port_cut;
  assign pick_valid = |class_any;

  // Departure queue
  always_comb begin
    pick_queue = '0;
    for (int queue = 0; queue < QUEUES; queue++)
      pick_queue = pick_queue | ({QUEUE_WIDTH{pick[queue]}} & QUEUE_WIDTH'(queue));
  end

endmodule
