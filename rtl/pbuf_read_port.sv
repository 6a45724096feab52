// =============================================================================
// pbuf_read_port.sv -- read pipeline, read multiplexer and egress credits
// =============================================================================

module pbuf_read_port
  import pbuf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // Egress pipeline
  input  logic [PORTS-1:0]       eg_credit,
  output logic                   rd_valid,
  output logic [PORT_WIDTH-1:0]  rd_port,
  output logic [CLASS_WIDTH-1:0] rd_class,
  output logic                   rd_sop,
  output logic                   rd_eop,
  output logic [DATA_WIDTH-1:0]  rd_data,

  // Pick and the picked queue in R1
  input  logic                   pick_valid,
  input  logic [PORTS-1:0]       pick_port,
  input  logic [ID_WIDTH-1:0]    r1_id,
  input  logic                   r1_sop,
  input  logic                   r1_eop,
  input  logic                   r1_refill,
  input  logic [PORT_WIDTH-1:0]  r1_port,
  input  logic [CLASS_WIDTH-1:0] r1_class,
  output logic                   r1_valid,
  output logic                   r2_valid,
  output logic [ID_WIDTH-1:0]    r2_id,
  output logic [PORTS-1:0]       credit_available,
  output logic [2:0]             credit_errors,

  // R2 link entry and successor refill
  input  logic                   successor_eop,
  output logic                   refill,
  output logic [PORT_WIDTH-1:0]  refill_port,
  output logic [CLASS_WIDTH-1:0] refill_class,
  output logic                   refill_sop,

  // R2 read data
  input  logic [DATA_WIDTH-1:0]  half0_data,
  input  logic [DATA_WIDTH-1:0]  half1_data,
  input  logic [DATA_WIDTH-1:0]  overflow_data
);

  // Egress credits
  // The pin register makes a returned credit usable from the next cycle.
  // A pick and a returned credit in one cycle both count. The counter is
  // registered one cycle late, from the registered pick and pulse, and the
  // current count is rebuilt from them. The pick then ends in one flop here
  // instead of in the counter arithmetic.
  logic [PORTS-1:0]        credit_pulse;
  logic [PORTS-1:0]        pulse_last;
  logic [PORTS-1:0]        picked_last;
  logic [CREDIT_WIDTH-1:0] credit_last [PORTS];

  always_ff @(posedge clk)
    if (rst) begin
      credit_pulse <= '0;
      pulse_last   <= '0;
      picked_last  <= '0;
    end else begin
      credit_pulse <= eg_credit;
      pulse_last   <= credit_pulse;
      picked_last  <= pick_port;
    end

  logic [PORTS-1:0] overrun;

  for (genvar port = 0; port < PORTS; port++) begin : g_credit
    logic [CREDIT_WIDTH-1:0] count;
    logic                    full;

    always_comb
      if (picked_last[port] && !pulse_last[port])
        count = credit_last[port] - CREDIT_WIDTH'(1);
      else if (pulse_last[port] && !picked_last[port] && credit_last[port] != CREDIT_WIDTH'(EGRESS_CREDITS))
        count = credit_last[port] + CREDIT_WIDTH'(1);
      else
        count = credit_last[port];

    assign full                   = count == CREDIT_WIDTH'(EGRESS_CREDITS);
    assign credit_available[port] = count != '0 || credit_pulse[port];
    assign overrun[port]          = credit_pulse[port] && full;

    always_ff @(posedge clk)
      if (rst)
        credit_last[port] <= CREDIT_WIDTH'(EGRESS_CREDITS);
      else
        credit_last[port] <= count;
  end

  // Credit errors
  // A pulse into a full counter is an error unless the same cycle's pick
  // takes a credit of that port. The pick names one port at most, so the
  // pick only chooses between two sums prepared from registered state. Both
  // sums are kept as nets, so that synthesis does not take the pick into
  // the adder.
  (* keep *) logic [2:0] overrun_count;
  (* keep *) logic [2:0] overrun_less;
  logic                  overrun_picked;

  assign overrun_count  = 3'(overrun[0]) + 3'(overrun[1]) + 3'(overrun[2]) + 3'(overrun[3]);
  assign overrun_less   = overrun_count - 3'd1;
  assign overrun_picked = |(overrun & pick_port);
  assign credit_errors  = overrun_picked ? overrun_less : overrun_count;

  // Pipeline control
  logic                   r3_valid;
  logic [PORT_WIDTH-1:0]  r2_port;
  logic [CLASS_WIDTH-1:0] r2_class;
  logic                   r2_sop;
  logic                   r2_eop;
  logic                   r2_refill;
  logic [PORT_WIDTH-1:0]  r3_port;
  logic [CLASS_WIDTH-1:0] r3_class;
  logic                   r3_sop;
  logic                   r3_eop;

  always_ff @(posedge clk)
    if (rst) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
    end else begin
      r1_valid <= pick_valid;
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
    end

  always_ff @(posedge clk) begin
    r2_port     <= r1_port;
    r2_class    <= r1_class;
    r2_sop      <= r1_sop;
    r2_eop      <= r1_eop;
    r2_refill   <= r1_refill;
    r2_id       <= r1_id;

    r3_port     <= r2_port;
    r3_class    <= r2_class;
    r3_sop      <= r2_sop;
    r3_eop      <= r2_eop;
  end

  // Successor refill
  // The link entry read in R1 names the successor of the new head, and its
  // end flag is that successor's start flag.
  assign refill       = r2_valid && r2_refill;
  assign refill_port  = r2_port;
  assign refill_class = r2_class;
  assign refill_sop   = successor_eop;

  // Read multiplexer
  // The one-hot selects are registered once for every 64 data bits, so no
  // select drives more than 64 multiplexer bits. Synthesis keeps each copy.
  (* keep *) logic [SELECT_COPIES-1:0] select_half0;
  (* keep *) logic [SELECT_COPIES-1:0] select_half1;
  (* keep *) logic [SELECT_COPIES-1:0] select_overflow;

  always_ff @(posedge clk) begin
    select_half0    <= {SELECT_COPIES{!r1_id[ID_OVERFLOW] && !r1_id[ID_HALF]}};
    select_half1    <= {SELECT_COPIES{!r1_id[ID_OVERFLOW] && r1_id[ID_HALF]}};
    select_overflow <= {SELECT_COPIES{r1_id[ID_OVERFLOW]}};
  end

  logic [DATA_WIDTH-1:0] r2_data;

  always_comb
    for (int copy = 0; copy < SELECT_COPIES; copy++)
      r2_data[copy * SELECT_WIDTH +: SELECT_WIDTH] =
          ({SELECT_WIDTH{select_half0[copy]}} & half0_data[copy * SELECT_WIDTH +: SELECT_WIDTH])
        | ({SELECT_WIDTH{select_half1[copy]}} & half1_data[copy * SELECT_WIDTH +: SELECT_WIDTH])
        | ({SELECT_WIDTH{select_overflow[copy]}} & overflow_data[copy * SELECT_WIDTH +: SELECT_WIDTH]);

  // Output sideband
  always_ff @(posedge clk)
    if (rst) begin
      rd_valid <= 1'b0;
      rd_port  <= '0;
      rd_class <= '0;
      rd_sop   <= 1'b0;
      rd_eop   <= 1'b0;
    end else begin
      rd_valid <= r3_valid;

      if (r3_valid) begin
        rd_port  <= r3_port;
        rd_class <= r3_class;
        rd_sop   <= r3_sop;
        rd_eop   <= r3_eop;
      end
    end

  // Data registers
  // Each slice has its own gates. The output register loads only with a
  // cell that is sent, so the bus holds the last cell sent, also through
  // a core reset.
  logic output_load;

  assign output_load = r3_valid && !rst;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    localparam int LOW = slice * SLICE_WIDTH;

    logic                   r3_clk;
    logic                   out_clk;
    logic [SLICE_WIDTH-1:0] r3_bits;
    logic [SLICE_WIDTH-1:0] out_bits;

    pbuf_clock_gate r3_gate (
      .clk         (clk),
      .enable      (r2_valid),
      .test_enable (scan_en),
      .gated_clk   (r3_clk)
    );

    pbuf_clock_gate out_gate (
      .clk         (clk),
      .enable      (output_load),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    always_ff @(posedge r3_clk)
      r3_bits <= r2_data[LOW +: SLICE_WIDTH];

    always_ff @(posedge out_clk)
      out_bits <= r3_bits;

    assign rd_data[LOW +: SLICE_WIDTH] = out_bits;
  end

endmodule
