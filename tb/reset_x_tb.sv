// =============================================================================
// reset_x_tb.sv -- four-state check of the outputs after reset
// =============================================================================

`timescale 1ns/1fs

module reset_x_tb;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  localparam int  CLASSES         = 6;
  localparam int  CORE_RST_CYCLES = 2;
  localparam int  REG_RST_CYCLES  = 2;
  localparam int  RESET_REG_CYCLES = 5;
  localparam int  IDLE_CYCLES     = 64;
  localparam int  DRAIN_CYCLES    = 300;
  localparam int  WATCHDOG_CYCLES = 3000;
  localparam real CORE_HALF_NS    = 0.53335;
  localparam real DRIVE_NS        = 0.25;

  // ---------------------------------------------------------------------------
  // Ports of the block
  // ---------------------------------------------------------------------------

  logic         core_clk;
  logic         reg_clk;
  logic         core_rst_n;
  logic         reg_rst_n;
  logic         wr_valid;
  logic [1:0]   wr_port;
  logic [3:0]   wr_class;
  logic         wr_sop;
  logic         wr_eop;
  logic [511:0] wr_data;
  logic         wr_credit;
  logic         rd_valid;
  logic [1:0]   rd_port;
  logic [3:0]   rd_class;
  logic         rd_sop;
  logic         rd_eop;
  logic [511:0] rd_data;
  logic [3:0]   eg_credit;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  pbuf dut (.*);

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Both clocks change in one step of this process, so the coinciding
  // rising edges reach every flop in the same time step.
  initial begin
    core_clk = 1'b0;
    reg_clk  = 1'b0;
    forever begin
      #(CORE_HALF_NS);
      core_clk = 1'b1;
      reg_clk  = !reg_clk;
      #(CORE_HALF_NS);
      core_clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------

  int error_count;
  int core_cycle;
  int core_checked;
  int cells_sent;
  int cells_received;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 20)
      $display("ERROR cycle %0d: %s", core_cycle, message);
  endtask

  task automatic finish_run();
    if (error_count == 0) begin
      $display("RESET X PASS (%0d core cycles checked, %0d cells sent and received)",
               core_checked, cells_sent);
      $finish;
    end
    $display("RESET X FAIL (%0d errors)", error_count);
    $fatal(1, "reset_x_tb failed");
  endtask

  // ---------------------------------------------------------------------------
  // Reset windows
  // ---------------------------------------------------------------------------

  // The internal reset of each domain ends CORE_RST_CYCLES (REG_RST_CYCLES)
  // edges of its clock after the pin is seen high, so checking starts there.
  bit core_released;
  bit reg_released;
  int core_after;
  int reg_after;
  bit core_checking;
  bit reg_checking;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_released)
      core_after <= core_after + 1;
  end

  always @(posedge reg_clk)
    if (reg_released)
      reg_after <= reg_after + 1;

  assign core_checking = core_after >= CORE_RST_CYCLES;
  assign reg_checking  = reg_after >= REG_RST_CYCLES;

  // ---------------------------------------------------------------------------
  // Unknown outputs
  // ---------------------------------------------------------------------------

  // Each output is reported once, at its first unknown cycle.
  bit first_cell_seen;
  bit reported [16];

  task automatic check_known(input int slot, input string name, input logic [31:0] value);
    if ($isunknown(value)) begin
      if (!reported[slot])
        fail($sformatf("%s is unknown (%b)", name, value));
      reported[slot] = 1'b1;
    end
  endtask

  // Outputs are registered, so the middle of a core cycle sees settled values.
  always @(negedge core_clk) begin
    if (core_checking) begin
      core_checked++;
      check_known(1, "wr_credit", 32'(wr_credit));
      check_known(2, "rd_valid", 32'(rd_valid));
      check_known(3, "rd_port", 32'(rd_port));
      check_known(4, "rd_class", 32'(rd_class));
      check_known(5, "rd_sop", 32'(rd_sop));
      check_known(6, "rd_eop", 32'(rd_eop));
      check_known(7, "scan_out", 32'(scan_out));
      if (rd_valid === 1'b1)
        first_cell_seen = 1'b1;
      if (first_cell_seen && $isunknown(rd_data)) begin
        if (!reported[0])
          fail("rd_data is unknown after the first cell");
        reported[0] = 1'b1;
      end
    end

    if (reg_checking) begin
      check_known(8, "s_axil_awready", 32'(s_axil_awready));
      check_known(9, "s_axil_wready", 32'(s_axil_wready));
      check_known(10, "s_axil_bvalid", 32'(s_axil_bvalid));
      check_known(11, "s_axil_bresp", 32'(s_axil_bresp));
      check_known(12, "s_axil_arready", 32'(s_axil_arready));
      check_known(13, "s_axil_rvalid", 32'(s_axil_rvalid));
      check_known(14, "s_axil_rdata", s_axil_rdata);
      check_known(15, "s_axil_rresp", 32'(s_axil_rresp));
    end
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  always @(posedge core_clk)
    if (core_cycle > WATCHDOG_CYCLES) begin
      fail("watchdog expired");
      finish_run();
    end

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------

  // Inputs change DRIVE_NS after a reg_clk edge, and a handshake seen then
  // happens at the next edge.
  task automatic register_write(input logic [11:0] address, input logic [31:0] data,
                                output logic [1:0] response);
    logic address_fire;
    logic data_fire;

    @(posedge reg_clk);
    #(DRIVE_NS);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr  = address;
    s_axil_wvalid  = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    s_axil_bready  = 1'b1;
    while (s_axil_awvalid || s_axil_wvalid) begin
      address_fire = s_axil_awvalid && s_axil_awready;
      data_fire    = s_axil_wvalid && s_axil_wready;
      @(posedge reg_clk);
      #(DRIVE_NS);
      if (address_fire)
        s_axil_awvalid = 1'b0;
      if (data_fire)
        s_axil_wvalid = 1'b0;
    end
    while (s_axil_bvalid !== 1'b1) begin
      @(posedge reg_clk);
      #(DRIVE_NS);
    end
    response = s_axil_bresp;
    @(posedge reg_clk);
    #(DRIVE_NS);
    s_axil_bready = 1'b0;
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data,
                               output logic [1:0] response);
    logic address_fire;

    @(posedge reg_clk);
    #(DRIVE_NS);
    s_axil_arvalid = 1'b1;
    s_axil_araddr  = address;
    s_axil_rready  = 1'b1;
    while (s_axil_arvalid) begin
      address_fire = s_axil_arvalid && s_axil_arready;
      @(posedge reg_clk);
      #(DRIVE_NS);
      if (address_fire)
        s_axil_arvalid = 1'b0;
    end
    while (s_axil_rvalid !== 1'b1) begin
      @(posedge reg_clk);
      #(DRIVE_NS);
    end
    data     = s_axil_rdata;
    response = s_axil_rresp;
    @(posedge reg_clk);
    #(DRIVE_NS);
    s_axil_rready = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Cells
  // ---------------------------------------------------------------------------

  // One two-cell packet to every queue, each cell's payload naming its queue
  // and position.
  localparam int QUEUES = 4 * CLASSES;
  localparam int CELLS  = 2 * QUEUES;

  int received_of [QUEUES];

  function automatic logic [511:0] payload(input int queue, input int position);
    return {16{16'hC311, 8'(queue), 8'(position)}};
  endfunction

  task automatic send_cells();
    int credits;
    int number;

    credits = 0;
    number    = 0;
    while (number < CELLS) begin
      @(negedge core_clk);
      wr_valid = 1'b0;
      if (credits > 0) begin
        wr_valid = 1'b1;
        wr_port  = 2'((number / 2) / CLASSES);
        wr_class = 4'((number / 2) % CLASSES);
        wr_sop   = number % 2 == 0;
        wr_eop   = number % 2 == 1;
        wr_data  = payload(number / 2, number % 2);
        credits--;
        number++;
        cells_sent++;
      end
      if (wr_credit === 1'b1)
        credits++;
    end
    @(negedge core_clk);
    wr_valid = 1'b0;
  endtask

  always @(negedge core_clk)
    if (core_checking && rd_valid === 1'b1) begin
      int queue;
      int position;

      queue    = int'(rd_port) * CLASSES + int'(rd_class);
      position = queue < QUEUES ? received_of[queue] : 0;
      if (queue >= QUEUES || position > 1)
        fail($sformatf("unexpected cell of port %0d class %0d", rd_port, rd_class));
      else begin
        if (rd_data !== payload(queue, position))
          fail($sformatf("queue %0d number %0d has the wrong payload", queue, position));
        if (rd_sop !== (position == 0) || rd_eop !== (position == 1))
          fail($sformatf("queue %0d number %0d has sop %b eop %b", queue, position, rd_sop, rd_eop));
        received_of[queue]++;
      end
      cells_received++;
    end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  logic [31:0] read_data;
  logic [1:0]  response;

  initial begin
    core_rst_n     = 1'b0;
    reg_rst_n      = 1'b0;
    wr_valid       = 1'b0;
    wr_port        = '0;
    wr_class       = '0;
    wr_sop         = 1'b0;
    wr_eop         = 1'b0;
    wr_data        = '0;
    eg_credit      = '0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_bready  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = '0;
    s_axil_rready  = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;

    // Reset, three cycles of each clock at least, here five of reg_clk
    repeat (RESET_REG_CYCLES) @(posedge reg_clk);
    @(negedge core_clk);
    @(negedge core_clk);
    core_rst_n    = 1'b1;
    reg_rst_n     = 1'b1;
    core_released = 1'b1;
    reg_released  = 1'b1;

    // Idle after reset
    wait (core_checking && reg_checking);
    repeat (IDLE_CYCLES) @(negedge core_clk);

    // Registers
    register_read(12'h000, read_data, response);
    if (read_data !== 32'h5042_5546 || response !== 2'b00)
      fail($sformatf("BLOCK_ID read %h response %b", read_data, response));
    register_write(12'h100, 32'd2000, response);
    if (response !== 2'b00)
      fail($sformatf("THRESHOLD[0] write response %b", response));
    register_read(12'h100, read_data, response);
    if (read_data !== 32'd2000 || response !== 2'b00)
      fail($sformatf("THRESHOLD[0] read %h response %b", read_data, response));

    // Traffic burst
    send_cells();
    repeat (DRAIN_CYCLES) @(negedge core_clk);
    if (cells_received != CELLS)
      fail($sformatf("%0d of %0d cells received", cells_received, CELLS));

    register_read(12'h300, read_data, response);
    if (read_data !== 32'd2 || response !== 2'b00)
      fail($sformatf("ARRIVALS[0] read %h response %b", read_data, response));

    finish_run();
  end

endmodule
