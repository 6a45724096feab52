// =============================================================================
// pbuf_regs.sv -- AXI4-Lite slave and configuration registers
// =============================================================================

module pbuf_regs #(
  parameter int CLASSES         = 8,
  parameter int THRESHOLD_WIDTH = 10
) (
  input  logic                                 reg_clk,
  input  logic                                 reg_rst,

  // AXI4-Lite slave
  // Address bits 1:0, and data and strobe bits above the threshold field,
  // are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                 s_axil_awvalid,
  output logic                                 s_axil_awready,
  input  logic [11:0]                          s_axil_awaddr,
  input  logic                                 s_axil_wvalid,
  output logic                                 s_axil_wready,
  input  logic [31:0]                          s_axil_wdata,
  input  logic [3:0]                           s_axil_wstrb,
  output logic                                 s_axil_bvalid,
  input  logic                                 s_axil_bready,
  output logic [1:0]                           s_axil_bresp,
  input  logic                                 s_axil_arvalid,
  output logic                                 s_axil_arready,
  input  logic [11:0]                          s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                 s_axil_rvalid,
  input  logic                                 s_axil_rready,
  output logic [31:0]                          s_axil_rdata,
  output logic [1:0]                           s_axil_rresp,

  // Core-domain registers
  output logic [11:2]                          core_read_addr,
  input  logic [31:0]                          core_read_data,
  input  logic                                 core_read_slverr,

  // Configuration
  output logic [4*CLASSES*THRESHOLD_WIDTH-1:0] threshold
);

  localparam int          QUEUES            = 4 * CLASSES;
  localparam int          QUEUE_BITS        = $clog2(QUEUES);
  localparam int          THRESHOLD_STROBES = (THRESHOLD_WIDTH + 7) / 8;
  localparam int          EGRESS_CREDITS    = 16;
  localparam logic [1:0]  OKAY              = 2'b00;
  localparam logic [1:0]  SLVERR            = 2'b10;
  localparam logic [31:0] BLOCK_ID          = 32'h5042_5546;
  localparam logic [31:0] BLOCK_CONFIG      = {16'd0, 8'(EGRESS_CREDITS), 4'd0, 4'(CLASSES)};

  // Handshakes
  logic aw_handshake;
  logic w_handshake;
  logic b_handshake;
  logic ar_handshake;
  logic r_handshake;

  assign aw_handshake = s_axil_awvalid && s_axil_awready;
  assign w_handshake  = s_axil_wvalid && s_axil_wready;
  assign b_handshake  = s_axil_bvalid && s_axil_bready;
  assign ar_handshake = s_axil_arvalid && s_axil_arready;
  assign r_handshake  = s_axil_rvalid && s_axil_rready;

  // Write address and data
  logic                         address_taken;
  logic                         data_taken;
  logic                         address_taken_next;
  logic                         data_taken_next;
  logic [11:2]                  write_address;
  logic [THRESHOLD_WIDTH-1:0]   write_data;
  logic [THRESHOLD_STROBES-1:0] write_strobe;

  assign address_taken_next = (address_taken || aw_handshake) && !b_handshake;
  assign data_taken_next    = (data_taken || w_handshake) && !b_handshake;

  always_ff @(posedge reg_clk) begin
    if (aw_handshake)
      write_address <= s_axil_awaddr[11:2];

    if (w_handshake) begin
      write_data   <= s_axil_wdata[THRESHOLD_WIDTH-1:0];
      write_strobe <= s_axil_wstrb[THRESHOLD_STROBES-1:0];
    end
  end

  // Write decode
  logic                  write_now;
  logic [5:0]            write_index;
  logic [QUEUE_BITS-1:0] write_queue;
  logic                  write_threshold;

  assign write_now       = address_taken && data_taken && !s_axil_bvalid;
  assign write_index     = write_address[7:2];
  assign write_queue     = write_index[QUEUE_BITS-1:0];
  assign write_threshold = write_address[11:8] == 4'h1 && write_index < 6'(QUEUES);

  // Write channel
  always_ff @(posedge reg_clk)
    if (reg_rst) begin
      address_taken  <= 1'b0;
      data_taken     <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_bvalid  <= 1'b0;
      s_axil_bresp   <= OKAY;
    end else begin
      address_taken  <= address_taken_next;
      data_taken     <= data_taken_next;
      s_axil_awready <= !address_taken_next;
      s_axil_wready  <= !data_taken_next;

      if (write_now) begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp  <= write_threshold ? OKAY : SLVERR;
      end else if (b_handshake) begin
        s_axil_bvalid <= 1'b0;
      end
    end

  // Thresholds, reset to the largest value
  logic [QUEUES-1:0] threshold_load;

  always_comb
    for (int queue = 0; queue < QUEUES; queue++)
      threshold_load[queue] = write_now && write_threshold && write_queue == QUEUE_BITS'(queue);

  always_ff @(posedge reg_clk)
    for (int queue = 0; queue < QUEUES; queue++)
      for (int bit_index = 0; bit_index < THRESHOLD_WIDTH; bit_index++)
        if (reg_rst)
          threshold[THRESHOLD_WIDTH*queue + bit_index] <= 1'b1;
        else if (threshold_load[queue] && write_strobe[bit_index/8])
          threshold[THRESHOLD_WIDTH*queue + bit_index] <= write_data[bit_index];

  // Read address
  // The address register also selects the core-domain register, which the
  // counters register at the end of the first core cycle after the handshake.
  logic read_pending;

  always_ff @(posedge reg_clk)
    if (reg_rst) begin
      core_read_addr <= '0;
      read_pending   <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      if (ar_handshake)
        core_read_addr <= s_axil_araddr[11:2];

      read_pending   <= ar_handshake;
      s_axil_arready <= !(ar_handshake || read_pending || (s_axil_rvalid && !s_axil_rready));
    end

  // Read decode
  logic [3:0]            read_group;
  logic [5:0]            read_index;
  logic [QUEUE_BITS-1:0] read_queue;
  logic                  read_register_domain;
  logic [31:0]           register_domain_value;

  assign read_group = core_read_addr[11:8];
  assign read_index = core_read_addr[7:2];
  assign read_queue = read_index[QUEUE_BITS-1:0];

  always_comb begin
    read_register_domain  = 1'b1;
    register_domain_value = 32'd0;

    if (core_read_addr == 10'h000)
      register_domain_value = BLOCK_ID;
    else if (core_read_addr == 10'h001)
      register_domain_value = BLOCK_CONFIG;
    else if (read_group == 4'h1 && read_index < 6'(QUEUES))
      register_domain_value = 32'(threshold[THRESHOLD_WIDTH*read_queue +: THRESHOLD_WIDTH]);
    else
      read_register_domain = 1'b0;
  end

  // Read data channel
  // Core-domain data and its response come in together from the counters,
  // which give zero data with SLVERR.
  always_ff @(posedge reg_clk)
    if (reg_rst) begin
      s_axil_rvalid <= 1'b0;
      s_axil_rdata  <= 32'd0;
      s_axil_rresp  <= OKAY;
    end else if (read_pending) begin
      s_axil_rvalid <= 1'b1;
      s_axil_rdata  <= read_register_domain ? register_domain_value : core_read_data;
      s_axil_rresp  <= (read_register_domain || !core_read_slverr) ? OKAY : SLVERR;
    end else if (r_handshake) begin
      s_axil_rvalid <= 1'b0;
    end

endmodule
