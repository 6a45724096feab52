// =============================================================================
// pbuf_counters.sv -- event counters and core-domain read multiplexer
// =============================================================================

module pbuf_counters #(
  parameter int CLASSES         = 8,
  parameter int OCCUPANCY_WIDTH = 10
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 arrival_valid,
  input  logic [$clog2(4*CLASSES)-1:0]         arrival_queue,
  input  logic                                 drop_valid,
  input  logic [$clog2(4*CLASSES)-1:0]         drop_queue,
  input  logic [4*CLASSES-1:0]                 depart,
  input  logic                                 err_class,
  input  logic                                 err_space,
  input  logic                                 err_sequence,
  input  logic [2:0]                           err_egress_credit,
  input  logic [4*CLASSES*OCCUPANCY_WIDTH-1:0] occupancy,
  input  logic [9:0]                           free_half0,
  input  logic [9:0]                           free_half1,
  input  logic [6:0]                           free_overflow,
  input  logic [11:2]                          read_addr,
  output logic [31:0]                          read_data,
  output logic                                 read_slverr
);

  localparam int QUEUES     = 4 * CLASSES;
  localparam int QUEUE_BITS = $clog2(QUEUES);

  // Per-queue groups, in register map order
  localparam int ARRIVALS   = 0;
  localparam int DROPS      = 1;
  localparam int DEPARTURES = 2;
  localparam int GROUPS     = 3;
  localparam int ENCODED    = 2;

  // Error counters, in register map order
  localparam int ERR_CLASS         = 0;
  localparam int ERR_SPACE         = 1;
  localparam int ERR_SEQUENCE      = 2;
  localparam int ERR_EGRESS_CREDIT = 3;
  localparam int ERRORS            = 4;

  // Event registers
  // Events are registered before they reach the counters, so the pair
  // selector and the write port each see one flop load. A read adds the
  // event still pending, so it returns every event up to the previous cycle.
  // Departures are registered one-hot, as the pick gives them, so that no
  // encoder follows the pick.
  logic                  event_valid   [ENCODED];
  logic [QUEUE_BITS-1:0] event_queue   [ENCODED];
  logic                  pending       [ENCODED];
  logic [QUEUE_BITS-1:0] pending_queue [ENCODED];
  logic [QUEUES-1:0]     departed;
  logic [QUEUES-1:0]     pending_hit   [GROUPS];
  logic [2:0]            error_event   [ERRORS];
  logic [2:0]            error_pending [ERRORS];

  assign event_valid[ARRIVALS]   = arrival_valid;
  assign event_queue[ARRIVALS]   = arrival_queue;
  assign event_valid[DROPS]      = drop_valid;
  assign event_queue[DROPS]      = drop_queue;

  assign error_event[ERR_CLASS]         = {2'b00, err_class};
  assign error_event[ERR_SPACE]         = {2'b00, err_space};
  assign error_event[ERR_SEQUENCE]      = {2'b00, err_sequence};
  assign error_event[ERR_EGRESS_CREDIT] = err_egress_credit;

  always_ff @(posedge clk) begin
    for (int group = 0; group < ENCODED; group++) begin
      pending[group]       <= event_valid[group] && !rst;
      pending_queue[group] <= event_queue[group];
    end

    departed <= rst ? '0 : depart;

    for (int error = 0; error < ERRORS; error++)
      error_pending[error] <= rst ? 3'd0 : error_event[error];
  end

  // Per-queue counters
  logic [31:0] queue_count [GROUPS][QUEUES];
  logic [31:0] queue_next  [GROUPS][QUEUES];

  always_comb
    for (int queue = 0; queue < QUEUES; queue++) begin
      for (int group = 0; group < ENCODED; group++)
        pending_hit[group][queue] = pending[group] && pending_queue[group] == QUEUE_BITS'(queue);
      pending_hit[DEPARTURES][queue] = departed[queue];
    end

  always_comb
    for (int group = 0; group < GROUPS; group++)
      for (int queue = 0; queue < QUEUES; queue++)
        queue_next[group][queue] = queue_count[group][queue] + 32'(pending_hit[group][queue]);

  always_ff @(posedge clk)
    for (int group = 0; group < GROUPS; group++)
      for (int queue = 0; queue < QUEUES; queue++)
        queue_count[group][queue] <= rst ? 32'd0 : queue_next[group][queue];

  // Error counters
  logic [31:0] error_count [ERRORS];
  logic [31:0] error_next  [ERRORS];

  always_comb
    for (int error = 0; error < ERRORS; error++)
      error_next[error] = error_count[error] + 32'(error_pending[error]);

  always_ff @(posedge clk)
    for (int error = 0; error < ERRORS; error++)
      error_count[error] <= rst ? 32'd0 : error_next[error];

  // Read address decode
  logic [3:0]            read_group;
  logic [5:0]            read_index;
  logic [QUEUE_BITS-1:0] read_queue;
  logic                  read_queue_mapped;

  assign read_group        = read_addr[11:8];
  assign read_index        = read_addr[7:2];
  assign read_queue        = read_index[QUEUE_BITS-1:0];
  assign read_queue_mapped = read_index < 6'(QUEUES);

  // Occupancy of the read queue
  // The queue table takes a departure off its count one cycle late, so a
  // departure still pending here is taken off the occupancy read.
  logic [OCCUPANCY_WIDTH-1:0] occupancy_held;
  logic [OCCUPANCY_WIDTH-1:0] occupancy_less;
  logic                       occupancy_departed;
  logic [OCCUPANCY_WIDTH-1:0] occupancy_read;

  assign occupancy_held     = occupancy[OCCUPANCY_WIDTH*read_queue +: OCCUPANCY_WIDTH];
  assign occupancy_less     = occupancy_held - OCCUPANCY_WIDTH'(1);
  assign occupancy_departed = departed[read_queue];
  assign occupancy_read     = occupancy_departed ? occupancy_less : occupancy_held;

  // Read multiplexer
  logic [31:0] read_value;
  logic        read_mapped;

  always_comb begin
    read_value  = 32'd0;
    read_mapped = 1'b0;

    case (read_group)
      4'h0: begin
        read_mapped = 1'b1;
        case (read_index)
          6'h04:   read_value = error_next[ERR_CLASS];
          6'h05:   read_value = error_next[ERR_SPACE];
          6'h06:   read_value = error_next[ERR_SEQUENCE];
          6'h07:   read_value = error_next[ERR_EGRESS_CREDIT];
          6'h08:   read_value = 32'(free_half0);
          6'h09:   read_value = 32'(free_half1);
          6'h0A:   read_value = 32'(free_overflow);
          default: read_mapped = 1'b0;
        endcase
      end
      4'h2: begin
        read_mapped = read_queue_mapped;
        read_value  = 32'(occupancy_read);
      end
      4'h3: begin
        read_mapped = read_queue_mapped;
        read_value  = queue_next[ARRIVALS][read_queue];
      end
      4'h4: begin
        read_mapped = read_queue_mapped;
        read_value  = queue_next[DROPS][read_queue];
      end
      4'h5: begin
        read_mapped = read_queue_mapped;
        read_value  = queue_next[DEPARTURES][read_queue];
      end
      default: read_mapped = 1'b0;
    endcase
  end

  // Registered read data
  always_ff @(posedge clk) begin
    read_slverr <= rst || !read_mapped;
    read_data   <= (rst || !read_mapped) ? 32'd0 : read_value;
  end

endmodule
