// ===========================================================================
// pbuf_tb.sv -- self-checking top-level testbench of pbuf
// ===========================================================================

`timescale 1ns/1ps

module pbuf_tb;

  import pbuf_tb_pkg::*;

  // -------------------------------------------------------------------------
  // Ports of the block
  // -------------------------------------------------------------------------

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

  // -------------------------------------------------------------------------
  // Run control
  // -------------------------------------------------------------------------

  string       test_name;
  bit          trace_on;
  bit          trace_armed;
  real         period_ns;
  int          cycle;
  int          error_count;
  int          watchdog_cycles;
  bit          finished;
  logic [63:0] rng_state;

  function automatic int random_below(int limit);
    rng_state = rng_state + 64'h2545_F491_4F6C_DD1D;
    if (limit <= 0)
      return 0;
    return int'(mix64(rng_state) % 64'(limit));
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count == 41)
      $display("ERROR further errors are counted, not printed");
  endfunction

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------

  // reg_clk rises with every even core_clk edge, so edge numbers name both.
  initial begin
    int edges;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0667;
    if (period_ns < 0.1)
      period_ns = 1.0667;
    core_clk = 0;
    reg_clk  = 0;
    edges    = 0;
    forever begin
      #(period_ns / 2.0);
      edges++;
      reg_clk  = (edges % 2 == 0);
      core_clk = 1;
      #(period_ns / 2.0);
      core_clk = 0;
    end
  end

  // -------------------------------------------------------------------------
  // Pins as sampled at a core_clk edge
  // -------------------------------------------------------------------------

  logic         s_core_rst_n;
  logic         s_reg_rst_n;
  logic         s_wr_valid;
  logic [1:0]   s_wr_port;
  logic [3:0]   s_wr_class;
  logic         s_wr_sop;
  logic         s_wr_eop;
  logic [511:0] s_wr_data;
  logic         s_wr_credit;
  logic         s_rd_valid;
  logic [1:0]   s_rd_port;
  logic [3:0]   s_rd_class;
  logic         s_rd_sop;
  logic         s_rd_eop;
  logic [511:0] s_rd_data;
  logic [3:0]   s_eg_credit;
  logic         s_awvalid;
  logic         s_awready;
  logic [11:0]  s_awaddr;
  logic         s_wvalid;
  logic         s_wready;
  logic [31:0]  s_wdata;
  logic [3:0]   s_wstrb;
  logic         s_bvalid;
  logic         s_bready;
  logic [1:0]   s_bresp;
  logic         s_arvalid;
  logic         s_arready;
  logic [11:0]  s_araddr;
  logic         s_rvalid;
  logic         s_rready;
  logic [31:0]  s_rdata;
  logic [1:0]   s_rresp;
  logic         reg_edge;

  task automatic sample_pins();
    s_core_rst_n = core_rst_n;
    s_reg_rst_n  = reg_rst_n;
    s_wr_valid   = wr_valid;
    s_wr_port    = wr_port;
    s_wr_class   = wr_class;
    s_wr_sop     = wr_sop;
    s_wr_eop     = wr_eop;
    s_wr_data    = wr_data;
    s_wr_credit  = wr_credit;
    s_rd_valid   = rd_valid;
    s_rd_port    = rd_port;
    s_rd_class   = rd_class;
    s_rd_sop     = rd_sop;
    s_rd_eop     = rd_eop;
    s_rd_data    = rd_data;
    s_eg_credit  = eg_credit;
    s_awvalid    = s_axil_awvalid;
    s_awready    = s_axil_awready;
    s_awaddr     = s_axil_awaddr;
    s_wvalid     = s_axil_wvalid;
    s_wready     = s_axil_wready;
    s_wdata      = s_axil_wdata;
    s_wstrb      = s_axil_wstrb;
    s_bvalid     = s_axil_bvalid;
    s_bready     = s_axil_bready;
    s_bresp      = s_axil_bresp;
    s_arvalid    = s_axil_arvalid;
    s_arready    = s_axil_arready;
    s_araddr     = s_axil_araddr;
    s_rvalid     = s_axil_rvalid;
    s_rready     = s_axil_rready;
    s_rdata      = s_axil_rdata;
    s_rresp      = s_axil_rresp;
    reg_edge     = (cycle % 2 == 0);
  endtask

  task automatic print_trace();
    $display("TRACE %0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h | %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
             cycle, s_core_rst_n, s_reg_rst_n, reg_edge,
             s_wr_valid, s_wr_port, s_wr_class, s_wr_sop, s_wr_eop, s_wr_data,
             s_eg_credit, s_awvalid, s_awaddr, s_wvalid, s_wdata, s_wstrb, s_bready,
             s_arvalid, s_araddr, s_rready,
             s_wr_credit, s_rd_valid, s_rd_port, s_rd_class, s_rd_sop, s_rd_eop, s_rd_data,
             s_awready, s_wready, s_bvalid, s_bresp, s_arready, s_rvalid, s_rdata, s_rresp);
  endtask

  // -------------------------------------------------------------------------
  // Reference state of the core domain, as the interface defines it
  // -------------------------------------------------------------------------

  int           classes;
  int           queues;
  bit           classes_known;
  bit           model_live;
  bit           prediction_valid;
  bit           core_low_d1;
  bit           core_low_d2;
  int           core_low_age;

  // Input and egress credit pin registers
  bit           in_valid;
  sent_t        in_cell;
  bit [3:0]     eg_reg;

  // Queues and packet state
  cell_t        cell_ring       [MAX_QUEUES][RING_CELLS];
  int           cell_first      [MAX_QUEUES];
  int           cell_count      [MAX_QUEUES];
  bit           packet_open     [MAX_QUEUES];
  bit           packet_dropping [MAX_QUEUES];
  bit           last_sent_eop   [MAX_QUEUES];
  int unsigned  thresholds      [MAX_QUEUES];

  // Stores
  int           free_count  [3];
  logic [511:0] bitmap      [3];
  logic [511:0] bitmap_prev [3];
  bit           alloc_prev_valid;
  int           alloc_prev_store;
  int           alloc_prev_index;
  int           pick_store_d1;
  int           pick_index_d1;
  int           pick_store_d2;

  // Selector and credits
  int           pick_queue_d1;
  int           pick_queue_d2;
  int           round_robin;
  bit           phase;
  bit           turn;
  int           egress_count [PORTS];
  int           owed;

  // Picks on their way to the read port
  bit           pipe_valid [4];
  cell_t        pipe_cell  [4];
  bit           pipe_sop   [4];
  bit           pipe_eop   [4];

  // Counters
  logic [31:0]  arrivals   [MAX_QUEUES];
  logic [31:0]  drops      [MAX_QUEUES];
  logic [31:0]  departures [MAX_QUEUES];
  logic [31:0]  err_class;
  logic [31:0]  err_space;
  logic [31:0]  err_sequence;
  logic [31:0]  err_egress;

  // Outputs expected in the next cycle
  bit           pred_wr_credit;
  bit           pred_rd_valid;
  logic [1:0]   pred_rd_port;
  logic [3:0]   pred_rd_class;
  bit           pred_rd_sop;
  bit           pred_rd_eop;
  logic [31:0]  pred_rd_tag;
  bit           rd_data_known;

  // Hazard coverage
  int           cov_after_empty [4];
  int           cov_first_at_only_pick;
  int           cov_close_tail;
  int           cov_ovf_stored;
  int           cov_ovf_conflict;
  bit           conflict_queues [MAX_QUEUES];
  int           cov_ovf_full;
  int           cov_halves_full;
  int           cov_link_same_queue;
  int           cov_link_other_queue;
  int           cov_reuse_p3;
  int           cov_credit_meet;
  int           cov_idle_gap;
  int           cov_thr_same;
  int           cov_thr_next;
  int           cov_rw_same_edge;
  int           cov_full_pick    [2][6][2];
  int           cov_full_blocked [2][6];
  int           cov_held_overflow [2];
  int           full_pick_cycle  [2];
  bit           held_last;
  int           window_credits;
  int           window_cells;
  int           window_axi;
  int           empty_pick_cycle  [MAX_QUEUES];
  int           last_first_cycle  [MAX_QUEUES];
  int           thr_change_cycle  [MAX_QUEUES];
  int           freed_cycle       [3][HALF_CELLS];
  bit           link_read_valid;
  int           link_read_store;
  int           link_read_index;
  int           link_read_queue;

  // Cells stored and still expected at the read port
  int           expect_ring  [MAX_QUEUES][RING_CELLS];
  int           expect_first [MAX_QUEUES];
  int           expect_count [MAX_QUEUES];
  int           sb_queue_of [int];
  int           out_cycle   [int];
  bit           out_sop     [int];
  bit           out_eop     [int];
  int           out_total;
  int           out_port_total [PORTS];
  int           cells_lost;

  function automatic int store_size(int store);
    return (store == STORE_OVERFLOW) ? OVF_CELLS : HALF_CELLS;
  endfunction

  function automatic logic [511:0] full_bitmap(int store);
    logic [511:0] map;
    map = '0;
    for (int i = 0; i < store_size(store); i++)
      map[i] = 1'b1;
    return map;
  endfunction

  function automatic void model_error(string message);
    fail({"bench model: ", message});
  endfunction

  // Per-queue rings; queues in arrays are avoided because the simulator
  // mishandles them
  function automatic int cells_in(int q);
    return cell_count[q];
  endfunction

  function automatic cell_t cell_at(int q, int position);
    return cell_ring[q][(cell_first[q] + position) % RING_CELLS];
  endfunction

  function automatic void cell_put(int q, int position, cell_t value);
    cell_ring[q][(cell_first[q] + position) % RING_CELLS] = value;
  endfunction

  function automatic void cell_push(int q, cell_t value);
    cell_ring[q][(cell_first[q] + cell_count[q]) % RING_CELLS] = value;
    cell_count[q]++;
  endfunction

  function automatic cell_t cell_pop(int q);
    cell_t value;
    value         = cell_ring[q][cell_first[q]];
    cell_first[q] = (cell_first[q] + 1) % RING_CELLS;
    cell_count[q]--;
    return value;
  endfunction

  function automatic int expect_at(int q, int position);
    return expect_ring[q][(expect_first[q] + position) % RING_CELLS];
  endfunction

  function automatic void expect_push(int q, int tag);
    expect_ring[q][(expect_first[q] + expect_count[q]) % RING_CELLS] = tag;
    expect_count[q]++;
  endfunction

  function automatic void expect_remove(int q, int position);
    for (int i = position; i > 0; i--)
      expect_ring[q][(expect_first[q] + i) % RING_CELLS] = expect_ring[q][(expect_first[q] + i - 1) % RING_CELLS];
    expect_first[q] = (expect_first[q] + 1) % RING_CELLS;
    expect_count[q]--;
  endfunction

  function automatic int list_size(int list);
    return list_count[list];
  endfunction

  function automatic int list_front(int list);
    return list_ring[list][list_first[list]];
  endfunction

  function automatic void list_push(int list, int value);
    if (list_count[list] == RING_EVENTS) begin
      fail("bench: event list overflow");
      return;
    end
    list_ring[list][(list_first[list] + list_count[list]) % RING_EVENTS] = value;
    list_count[list]++;
  endfunction

  function automatic void list_pop(int list);
    list_first[list] = (list_first[list] + 1) % RING_EVENTS;
    list_count[list]--;
  endfunction

  // Everything that the internal core reset clears
  function automatic void core_clear();
    for (int q = 0; q < MAX_QUEUES; q++) begin
      cells_lost += expect_count[q];
      cell_count[q] = 0;
      expect_count[q] = 0;
      packet_open[q]      = 0;
      packet_dropping[q]  = 0;
      last_sent_eop[q]    = 0;
      arrivals[q]         = 0;
      drops[q]            = 0;
      departures[q]       = 0;
      empty_pick_cycle[q] = -1;
      last_first_cycle[q] = -10;
    end
    sb_queue_of.delete();
    for (int s = 0; s < 3; s++) begin
      free_count[s]  = store_size(s);
      bitmap[s]      = full_bitmap(s);
      bitmap_prev[s] = full_bitmap(s);
      for (int i = 0; i < HALF_CELLS; i++)
        freed_cycle[s][i] = -100;
    end
    alloc_prev_valid = 0;
    alloc_prev_store = 0;
    alloc_prev_index = 0;
    pick_store_d1    = -1;
    pick_index_d1    = 0;
    pick_store_d2    = -1;
    pick_queue_d1    = -1;
    pick_queue_d2    = -1;
    round_robin      = 0;
    phase            = 0;
    turn             = 0;
    owed             = 0;
    for (int p = 0; p < PORTS; p++)
      egress_count[p] = EGRESS_CREDITS;
    for (int k = 0; k < 4; k++)
      pipe_valid[k] = 0;
    err_class       = 0;
    err_space       = 0;
    err_sequence    = 0;
    err_egress      = 0;
    link_read_valid = 0;
    held_last       = 0;
    full_pick_cycle = '{-100, -100};
    pred_wr_credit  = 0;
    pred_rd_valid   = 0;
    pred_rd_port    = 0;
    pred_rd_class   = 0;
    pred_rd_sop     = 0;
    pred_rd_eop     = 0;
  endfunction

  // Lowest free cell of the first-free index, which was prepared one cycle
  // ahead from the bitmap with that cycle's allocation masked out
  function automatic int allocate(int store);
    logic [511:0] candidates;
    candidates = bitmap_prev[store];
    if (alloc_prev_valid && alloc_prev_store == store)
      candidates[alloc_prev_index] = 1'b0;
    for (int i = 0; i < store_size(store); i++)
      if (candidates[i]) begin
        if (!bitmap[store][i])
          model_error($sformatf("cell %0d of store %0d given out while in use", i, store));
        if (freed_cycle[store][i] == cycle - 3)
          cov_reuse_p3++;
        return i;
      end
    model_error($sformatf("store %0d has a free count of %0d and no free cell", store, free_count[store]));
    return 0;
  endfunction

  function automatic bit queue_eligible(int q, bit overflow_busy);
    int    port;
    cell_t head;
    if (cells_in(q) == 0)
      return 0;
    port = q / classes;
    if (pick_queue_d1 >= 0 && pick_queue_d1 / classes == port)
      return 0;
    if (egress_count[port] + int'(eg_reg[port]) == 0)
      return 0;
    head = cell_at(q, 0);
    if (int'(head.store) == int'(phase))
      return 1;
    return head.store == 2'(STORE_OVERFLOW) && !overflow_busy;
  endfunction

  // Highest class, then round robin over ports
  function automatic int select_pick(bit overflow_busy);
    for (int c = classes - 1; c >= 0; c--)
      for (int k = 0; k < PORTS; k++)
        if (queue_eligible(((round_robin + k) % PORTS) * classes + c, overflow_busy))
          return ((round_robin + k) % PORTS) * classes + c;
    return -1;
  endfunction

  // One core cycle outside reset
  function automatic void core_advance();
    int    space;
    bit    credit_next;
    bit    a1_valid;
    bit    overflow_busy;
    int    pick_q;
    int    pick_port;
    cell_t head;
    bit    head_sop;
    int    a1_q;
    bit    a1_store;
    int    a1_dest;
    int    a1_index;
    int    occupancy_start;
    bit    admitted;
    cell_t old_tail;
    bit    old_tail_valid;

    space       = ((free_count[0] < free_count[1]) ? free_count[0] : free_count[1]) + free_count[2];
    credit_next = (owed < space);
    a1_valid    = in_valid;

    // Pick
    overflow_busy = a1_valid && (free_count[int'(turn)] == 0);
    pick_q        = select_pick(overflow_busy);
    if (pick_q >= 0 && cell_at(pick_q, 0).store != 2'(STORE_OVERFLOW)
        && free_count[int'(cell_at(pick_q, 0).store)] == 0)
      full_pick_cycle[int'(cell_at(pick_q, 0).store)] = cycle;
    if (overflow_busy) begin
      int unblocked;
      unblocked = select_pick(0);
      if (unblocked != pick_q) begin
        cov_ovf_conflict++;
        conflict_queues[unblocked] = 1;
        if (cycle - full_pick_cycle[int'(turn)] <= 5)
          cov_full_blocked[int'(turn)][cycle - full_pick_cycle[int'(turn)]]++;
      end
    end

    // Write port decision from the state at the start of the cycle
    a1_q           = -1;
    a1_store       = 0;
    a1_dest        = -1;
    a1_index       = 0;
    occupancy_start = 0;
    old_tail_valid = 0;
    old_tail       = '0;
    if (a1_valid) begin
      if (int'(in_cell.cls) >= classes) begin
        err_class++;
      end else begin
        a1_q            = int'(in_cell.port) * classes + int'(in_cell.cls);
        occupancy_start = cells_in(a1_q);
        if (occupancy_start > 0) begin
          old_tail       = cell_at(a1_q, occupancy_start - 1);
          old_tail_valid = 1;
        end
        if (in_cell.first) begin
          admitted = (occupancy_start < int'(thresholds[a1_q]));
          last_first_cycle[a1_q] = cycle;
          if (thr_change_cycle[a1_q] == cycle - 1)
            cov_thr_next++;
          if (admitted)
            a1_store = 1;
          else
            drops[a1_q]++;
          packet_open[a1_q]     = !in_cell.last;
          packet_dropping[a1_q] = !admitted && !in_cell.last;
        end else if (!packet_open[a1_q]) begin
          err_sequence++;
        end else if (packet_dropping[a1_q]) begin
          drops[a1_q]++;
          if (in_cell.last) begin
            packet_open[a1_q]     = 0;
            packet_dropping[a1_q] = 0;
          end
        end else begin
          a1_store = 1;
          if (in_cell.last)
            packet_open[a1_q] = 0;
        end
        if (a1_store) begin
          if (free_count[int'(turn)] != 0)
            a1_dest = int'(turn);
          else if (free_count[STORE_OVERFLOW] != 0)
            a1_dest = STORE_OVERFLOW;
          else begin
            a1_store = 0;
            err_space++;
          end
        end
      end
    end

    // Pick takes its head
    pick_port = -1;
    if (pick_q >= 0) begin
      pick_port = pick_q / classes;
      head      = cell_pop(pick_q);
      head_sop  = head.reached_empty ? head.first : last_sent_eop[pick_q];
      last_sent_eop[pick_q] = head.last;
      departures[pick_q]++;
      freed_cycle[head.store][head.index] = cycle;
      if (eg_reg[pick_port])
        cov_credit_meet++;
      if (pick_queue_d1 < 0 && pick_queue_d2 >= 0 && pick_queue_d2 / classes == pick_port)
        cov_idle_gap++;
      empty_pick_cycle[pick_q] = (cells_in(pick_q) == 0) ? cycle : -1;
      if (a1_q == pick_q && occupancy_start == 1 && in_cell.first)
        cov_first_at_only_pick++;
    end

    // Arrival after the pick
    if (a1_q >= 0) begin
      if (in_cell.first && cells_in(a1_q) > 0) begin
        cell_t tail;
        int    last_index;
        last_index = cells_in(a1_q) - 1;
        tail       = cell_at(a1_q, last_index);
        if (!tail.last)
          cov_close_tail++;
        tail.last  = 1;
        cell_put(a1_q, last_index, tail);
      end
      if (a1_store) begin
        cell_t new_cell;
        a1_index           = allocate(a1_dest);
        new_cell.tag           = in_cell.tag;
        new_cell.port          = in_cell.port;
        new_cell.cls           = in_cell.cls;
        new_cell.first         = in_cell.first;
        new_cell.last          = in_cell.last;
        new_cell.reached_empty = (cells_in(a1_q) == 0);
        new_cell.store         = 2'(a1_dest);
        new_cell.index         = 9'(a1_index);
        if (cells_in(a1_q) == 0 && empty_pick_cycle[a1_q] >= 0
            && cycle - empty_pick_cycle[a1_q] <= 3)
          cov_after_empty[cycle - empty_pick_cycle[a1_q]]++;
        empty_pick_cycle[a1_q] = -1;
        if (old_tail_valid && old_tail.store != 2'(STORE_OVERFLOW) && link_read_valid
            && link_read_store == int'(old_tail.store)
            && (link_read_index >> 2) == (int'(old_tail.index) >> 2)
            && link_read_index != int'(old_tail.index)) begin
          if (link_read_queue == a1_q)
            cov_link_same_queue++;
          else
            cov_link_other_queue++;
        end
        cell_push(a1_q, new_cell);
        expect_push(a1_q, int'(in_cell.tag));
        sb_queue_of[int'(in_cell.tag)] = a1_q;
        arrivals[a1_q]++;
        if (a1_dest == STORE_OVERFLOW)
          cov_ovf_stored++;
        if (cycle - full_pick_cycle[int'(turn)] <= 5)
          cov_full_pick[int'(turn)][cycle - full_pick_cycle[int'(turn)]][int'(a1_dest == STORE_OVERFLOW)]++;
        if (a1_dest == STORE_OVERFLOW && held_last)
          cov_held_overflow[int'(turn)]++;
        turn = !turn;
      end
    end
    held_last = a1_store && a1_dest != STORE_OVERFLOW && a1_dest == int'(phase);

    // Link entry read in R1 of this pick
    link_read_valid = (pick_q >= 0) && (head.store != 2'(STORE_OVERFLOW));
    link_read_store = (pick_q >= 0) ? int'(head.store) : 0;
    link_read_index = (pick_q >= 0) ? int'(head.index) : 0;
    link_read_queue = pick_q;

    // Free counts and bitmaps
    if (pick_store_d2 >= 0)
      free_count[pick_store_d2]++;
    if (a1_store)
      free_count[a1_dest]--;
    for (int s = 0; s < 3; s++) begin
      bitmap_prev[s] = bitmap[s];
      if (free_count[s] < 0 || free_count[s] > store_size(s))
        model_error($sformatf("free count %0d of store %0d", free_count[s], s));
    end
    if (a1_store)
      bitmap[a1_dest][a1_index] = 1'b0;
    if (pick_store_d1 >= 0)
      bitmap[pick_store_d1][pick_index_d1] = 1'b1;
    alloc_prev_valid = a1_store;
    alloc_prev_store = a1_dest;
    alloc_prev_index = a1_index;
    pick_store_d2    = pick_store_d1;
    pick_store_d1    = (pick_q >= 0) ? int'(head.store) : -1;
    pick_index_d1    = (pick_q >= 0) ? int'(head.index) : 0;
    if (free_count[STORE_OVERFLOW] == 0)
      cov_ovf_full++;
    if (free_count[0] == 0 && free_count[1] == 0)
      cov_halves_full++;

    // Egress credit counters
    for (int p = 0; p < PORTS; p++) begin
      int value;
      value = egress_count[p] - ((p == pick_port) ? 1 : 0) + int'(eg_reg[p]);
      if (value > EGRESS_CREDITS) begin
        value = EGRESS_CREDITS;
        err_egress++;
      end
      egress_count[p] = value;
    end

    // Selector state
    pick_queue_d2 = pick_queue_d1;
    pick_queue_d1 = pick_q;
    if (pick_q >= 0)
      round_robin = (pick_port + 1) % PORTS;
    phase = !phase;

    // Write credit
    owed = owed + int'(credit_next) - int'(a1_valid);
    if (owed < 0)
      owed = 0;
    pred_wr_credit = credit_next;

    // Read pipeline
    for (int k = 3; k > 0; k--) begin
      pipe_valid[k] = pipe_valid[k - 1];
      pipe_cell[k]  = pipe_cell[k - 1];
      pipe_sop[k]   = pipe_sop[k - 1];
      pipe_eop[k]   = pipe_eop[k - 1];
    end
    pipe_valid[0] = (pick_q >= 0);
    pipe_cell[0]  = head;
    pipe_sop[0]   = head_sop;
    pipe_eop[0]   = head.last;
    pred_rd_valid = pipe_valid[3];
    if (pipe_valid[3]) begin
      pred_rd_port  = pipe_cell[3].port;
      pred_rd_class = pipe_cell[3].cls;
      pred_rd_sop   = pipe_sop[3];
      pred_rd_eop   = pipe_eop[3];
      pred_rd_tag   = pipe_cell[3].tag;
      rd_data_known = 1;
    end
  endfunction

  function automatic void core_step();
    bit reset_now;
    reset_now   = core_low_d2;
    core_low_d2 = core_low_d1;
    core_low_d1 = !s_core_rst_n;
    if (!s_core_rst_n)
      core_low_age = 0;
    else if (core_low_age < 1000000)
      core_low_age++;
    if (reset_now) begin
      core_clear();
      model_live       = 1;
      prediction_valid = 1;
    end else if (model_live) begin
      core_advance();
    end
    in_valid      = s_wr_valid && !reset_now;
    in_cell.tag   = s_wr_data[31:0];
    in_cell.port  = s_wr_port;
    in_cell.cls   = s_wr_class;
    in_cell.first = s_wr_sop;
    in_cell.last  = s_wr_eop;
    eg_reg        = reset_now ? 4'b0 : s_eg_credit;
  endfunction

  // -------------------------------------------------------------------------
  // Checks of the core-domain outputs
  // -------------------------------------------------------------------------

  function automatic void check_core_outputs();
    if (!prediction_valid)
      return;
    if (s_wr_credit !== pred_wr_credit)
      fail($sformatf("wr_credit is %b, expected %b (interface 4.1)", s_wr_credit, pred_wr_credit));
    if (s_rd_valid !== pred_rd_valid)
      fail($sformatf("rd_valid is %b, expected %b%s (interface 5.1)", s_rd_valid, pred_rd_valid,
                     pred_rd_valid ? $sformatf(" for tag %0d port %0d class %0d", pred_rd_tag,
                                               pred_rd_port, pred_rd_class) : ""));
    if (s_rd_port !== pred_rd_port || s_rd_class !== pred_rd_class)
      fail($sformatf("rd_port/rd_class are %0d/%0d, expected %0d/%0d with rd_valid %b (interface 5.1)",
                     s_rd_port, s_rd_class, pred_rd_port, pred_rd_class, pred_rd_valid));
    if (s_rd_sop !== pred_rd_sop || s_rd_eop !== pred_rd_eop)
      fail($sformatf("rd_sop/rd_eop are %b/%b, expected %b/%b for tag %0d with rd_valid %b (interface 5.2)",
                     s_rd_sop, s_rd_eop, pred_rd_sop, pred_rd_eop, pred_rd_tag, pred_rd_valid));
    if (rd_data_known && s_rd_data !== cell_data(pred_rd_tag))
      fail($sformatf("rd_data carries tag %0d, expected the payload of tag %0d with rd_valid %b",
                     s_rd_data[31:0], pred_rd_tag, pred_rd_valid));
  endfunction

  // Cell-level scoreboard, independent of pick timing
  function automatic void observe_read_port();
    int tag;
    int q;
    if (!model_live || !s_rd_valid)
      return;
    tag = int'(s_rd_data[31:0]);
    out_total++;
    out_port_total[s_rd_port]++;
    out_cycle[tag] = cycle;
    out_sop[tag]   = s_rd_sop;
    out_eop[tag]   = s_rd_eop;
    if (s_rd_data !== cell_data(s_rd_data[31:0])) begin
      fail($sformatf("cell out with tag %0d has a corrupt payload", tag));
      return;
    end
    if (!sb_queue_of.exists(tag)) begin
      fail($sformatf("cell with tag %0d left but is not stored (lost, sent twice or never admitted)", tag));
      return;
    end
    q = sb_queue_of[tag];
    if (int'(s_rd_port) * classes + int'(s_rd_class) != q)
      fail($sformatf("cell with tag %0d left as port %0d class %0d, stored in queue %0d",
                     tag, s_rd_port, s_rd_class, q));
    if (expect_count[q] == 0 || expect_at(q, 0) != tag) begin
      fail($sformatf("queue %0d order: tag %0d left ahead of tag %0d", q, tag, expect_at(q, 0)));
      for (int i = 0; i < expect_count[q]; i++)
        if (expect_at(q, i) == tag) begin
          expect_remove(q, i);
          break;
        end
    end else begin
      expect_remove(q, 0);
    end
    sb_queue_of.delete(tag);
  endfunction

  // -------------------------------------------------------------------------
  // Register map
  // -------------------------------------------------------------------------

  function automatic int queue_of_address(logic [11:0] address, logic [11:0] base);
    int offset;
    offset = int'({address[11:2], 2'b00}) - int'(base);
    if (offset < 0 || offset >= 4 * queues)
      return -1;
    return offset / 4;
  endfunction

  function automatic bit is_core_register(logic [11:0] address);
    logic [11:0] word;
    word = address & 12'hFFC;
    if (word >= ADDR_ERR_CLASS && word <= ADDR_FREE_OVERFLOW)
      return 1;
    return queue_of_address(address, ADDR_OCCUPANCY) >= 0
        || queue_of_address(address, ADDR_ARRIVALS) >= 0
        || queue_of_address(address, ADDR_DROPS) >= 0
        || queue_of_address(address, ADDR_DEPARTURES) >= 0;
  endfunction

  function automatic bit is_mapped(logic [11:0] address);
    logic [11:0] word;
    word = address & 12'hFFC;
    if (word == ADDR_BLOCK_ID || word == ADDR_BLOCK_CONFIG)
      return 1;
    return is_core_register(address) || queue_of_address(address, ADDR_THRESHOLD) >= 0;
  endfunction

  function automatic logic [31:0] block_config_value();
    return {16'h0, 8'(EGRESS_CREDITS), 4'h0, 4'(classes)};
  endfunction

  // Value of a core-domain register at the start of the next cycle
  function automatic logic [31:0] core_register(logic [11:0] address);
    logic [11:0] word;
    int          q;
    word = address & 12'hFFC;
    case (word)
      ADDR_ERR_CLASS:         return err_class;
      ADDR_ERR_SPACE:         return err_space;
      ADDR_ERR_SEQUENCE:      return err_sequence;
      ADDR_ERR_EGRESS_CREDIT: return err_egress;
      ADDR_FREE_HALF0:        return 32'(free_count[0]);
      ADDR_FREE_HALF1:        return 32'(free_count[1]);
      ADDR_FREE_OVERFLOW:     return 32'(free_count[2]);
      default: ;
    endcase
    q = queue_of_address(address, ADDR_OCCUPANCY);
    if (q >= 0)
      return 32'(cells_in(q)) & 32'h7FF;
    q = queue_of_address(address, ADDR_ARRIVALS);
    if (q >= 0)
      return arrivals[q];
    q = queue_of_address(address, ADDR_DROPS);
    if (q >= 0)
      return drops[q];
    q = queue_of_address(address, ADDR_DEPARTURES);
    if (q >= 0)
      return departures[q];
    return 32'h0;
  endfunction

  function automatic logic [31:0] reg_register(logic [11:0] address);
    int q;
    if ((address & 12'hFFC) == ADDR_BLOCK_ID)
      return BLOCK_ID_VALUE;
    if ((address & 12'hFFC) == ADDR_BLOCK_CONFIG)
      return block_config_value();
    q = queue_of_address(address, ADDR_THRESHOLD);
    if (q >= 0)
      return 32'(thresholds[q]);
    return 32'h0;
  endfunction

  // -------------------------------------------------------------------------
  // Reference state of the AXI4-Lite slave, one step per reg_clk edge
  // -------------------------------------------------------------------------

  bit           reg_live;
  bit           reg_pred_valid;
  bit           reg_in_reset;
  bit           reg_low_d1;
  bit           reg_low_d2;
  bit           ax_awready;
  bit           ax_wready;
  bit           ax_bvalid;
  logic [1:0]   ax_bresp;
  bit           ax_arready;
  bit           ax_rvalid;
  logic [1:0]   ax_rresp;
  logic [31:0]  ax_rdata;
  bit           rdata_unchecked;
  bit           aw_done;
  bit           w_done;
  logic [11:0]  aw_address;
  logic [31:0]  w_value;
  logic [3:0]   w_strobe;
  bit           r_pending;
  logic [11:0]  r_address;
  logic [31:0]  r_snap_value;
  logic [1:0]   r_snap_resp;
  int           reg_pin_rise_edge;

  function automatic logic [1:0] register_write(logic [11:0] address, logic [31:0] value, logic [3:0] strobe);
    int          q;
    logic [31:0] merged;
    q = queue_of_address(address, ADDR_THRESHOLD);
    if (q < 0)
      return RESP_SLVERR;
    merged = 32'(thresholds[q]);
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        merged[8*b +: 8] = value[8*b +: 8];
    merged = merged & 32'h7FF;
    if (merged != 32'(thresholds[q])) begin
      thr_change_cycle[q] = cycle;
      if (last_first_cycle[q] == cycle)
        cov_thr_same++;
    end
    thresholds[q] = int'(merged);
    return RESP_OKAY;
  endfunction

  function automatic void reg_step();
    bit          reset_now;
    bit          aw_handshake;
    bit          w_handshake;
    bit          ar_handshake;
    reset_now  = reg_low_d2;
    reg_low_d2 = reg_low_d1;
    reg_low_d1 = !s_reg_rst_n;
    if (reset_now) begin
      ax_awready      = 0;
      ax_wready       = 0;
      ax_bvalid       = 0;
      ax_bresp        = 0;
      ax_arready      = 0;
      ax_rvalid       = 0;
      ax_rresp        = 0;
      ax_rdata        = 0;
      rdata_unchecked = 0;
      aw_done         = 0;
      w_done          = 0;
      r_pending       = 0;
      reg_in_reset    = 1;
      reg_live        = 1;
      reg_pred_valid  = 1;
      for (int q = 0; q < MAX_QUEUES; q++) begin
        if (thresholds[q] != THRESHOLD_RESET)
          thr_change_cycle[q] = cycle;
        thresholds[q] = THRESHOLD_RESET;
      end
      return;
    end
    if (!reg_live)
      return;
    if (reg_in_reset) begin
      ax_awready   = 1;
      ax_wready    = 1;
      ax_arready   = 1;
      reg_in_reset = 0;
      return;
    end
    aw_handshake = s_awvalid && ax_awready;
    w_handshake  = s_wvalid && ax_wready;
    ar_handshake = s_arvalid && ax_arready;

    // Read channel, captured ahead of a write on the same edge
    if (ax_rvalid && s_rready) begin
      ax_rvalid  = 0;
      ax_arready = 1;
    end else if (r_pending && !ax_rvalid) begin
      rdata_unchecked = 0;
      if (!is_mapped(r_address)) begin
        ax_rdata = 0;
        ax_rresp = RESP_SLVERR;
      end else if (is_core_register(r_address)) begin
        ax_rdata = r_snap_value;
        ax_rresp = r_snap_resp;
      end else begin
        ax_rdata = reg_register(r_address);
        ax_rresp = RESP_OKAY;
        if ((r_address & 12'hFFC) == ADDR_BLOCK_CONFIG && !classes_known)
          rdata_unchecked = 1;
        if (aw_done && w_done && !ax_bvalid && queue_of_address(aw_address, ADDR_THRESHOLD) >= 0
            && (aw_address & 12'hFFC) == (r_address & 12'hFFC))
          cov_rw_same_edge++;
      end
      ax_rvalid = 1;
      r_pending = 0;
    end

    // Write channel
    if (ax_bvalid && s_bready) begin
      ax_bvalid  = 0;
      ax_awready = 1;
      ax_wready  = 1;
      aw_done    = 0;
      w_done     = 0;
    end else if (aw_done && w_done && !ax_bvalid) begin
      ax_bresp  = register_write(aw_address, w_value, w_strobe);
      ax_bvalid = 1;
    end
    if (aw_handshake) begin
      aw_done    = 1;
      aw_address = s_awaddr;
      ax_awready = 0;
    end
    if (w_handshake) begin
      w_done     = 1;
      w_value    = s_wdata;
      w_strobe   = s_wstrb;
      ax_wready  = 0;
    end

    // Read address, with the core registers as they stand in the next cycle
    if (ar_handshake) begin
      r_pending  = 1;
      r_address  = s_araddr;
      ax_arready = 0;
      if (core_low_d2 || !model_live) begin
        r_snap_value = 0;
        r_snap_resp  = RESP_SLVERR;
      end else begin
        r_snap_value = core_register(s_araddr);
        r_snap_resp  = RESP_OKAY;
      end
    end
  endfunction

  function automatic void check_axi_outputs();
    if (!reg_pred_valid)
      return;
    if (s_awready !== ax_awready || s_wready !== ax_wready || s_arready !== ax_arready)
      fail($sformatf("awready/wready/arready are %b/%b/%b, expected %b/%b/%b (interface 6.1, 7)",
                     s_awready, s_wready, s_arready, ax_awready, ax_wready, ax_arready));
    if (s_bvalid !== ax_bvalid || s_bresp !== ax_bresp)
      fail($sformatf("bvalid/bresp are %b/%0d, expected %b/%0d for address %h (interface 6.1)",
                     s_bvalid, s_bresp, ax_bvalid, ax_bresp, aw_address));
    if (s_rvalid !== ax_rvalid || s_rresp !== ax_rresp)
      fail($sformatf("rvalid/rresp are %b/%0d, expected %b/%0d for address %h (interface 6.1)",
                     s_rvalid, s_rresp, ax_rvalid, ax_rresp, r_address));
    if (!rdata_unchecked && s_rdata !== ax_rdata)
      fail($sformatf("rdata is %h, expected %h for address %h (interface 6.2)",
                     s_rdata, ax_rdata, r_address));
  endfunction

  // -------------------------------------------------------------------------
  // AXI4-Lite master
  // -------------------------------------------------------------------------

  typedef struct packed {
    logic [31:0] id;
    logic [11:0] address;
    logic [31:0] value;
    logic [3:0]  strobe;
    logic [31:0] start;
    logic [7:0]  delay_a;
    logic [7:0]  delay_b;
    logic [7:0]  delay_c;
  } request_t;

  localparam int MASTER_IDLE = 0;
  localparam int MASTER_ADDR = 1;
  localparam int MASTER_DATA = 2;

  request_t     read_requests  [$];
  request_t     write_requests [$];
  int           next_request_id;
  int           master_read_state;
  request_t     master_read;
  int           master_read_wait;
  bit           master_rready_on;
  int           master_write_state;
  request_t     master_write;
  bit           master_aw_on;
  bit           master_w_on;
  bit           master_aw_sent;
  bit           master_w_sent;
  bit           master_b_on;
  int           master_aw_wait;
  int           master_w_wait;
  int           master_b_wait;
  bit           result_done      [int];
  bit           result_abandoned [int];
  logic [31:0]  result_data      [int];
  logic [1:0]   result_resp      [int];
  int           result_start     [int];
  int           result_handshake [int];
  int           background_reads;
  int           reg_reset_left;

  function automatic logic [11:0] random_register_address(int kind);
    int choice;
    int q;
    q = random_below(queues);
    if (kind == 1) begin
      choice = random_below(7);
      case (choice)
        0:       return ADDR_FREE_HALF0;
        1:       return ADDR_FREE_HALF1;
        2:       return ADDR_FREE_OVERFLOW;
        3:       return ADDR_ERR_SPACE;
        4:       return ADDR_ERR_CLASS;
        5:       return ADDR_OCCUPANCY + 12'(4 * q);
        default: return ADDR_ERR_EGRESS_CREDIT;
      endcase
    end
    choice = random_below(14);
    case (choice)
      0:       return ADDR_BLOCK_ID;
      1:       return ADDR_ERR_CLASS + 12'(4 * random_below(4));
      2:       return ADDR_FREE_HALF0 + 12'(4 * random_below(3));
      3:       return ADDR_THRESHOLD + 12'(4 * q);
      4, 5:    return ADDR_OCCUPANCY + 12'(4 * q);
      6, 7:    return ADDR_ARRIVALS + 12'(4 * q);
      8:       return ADDR_DROPS + 12'(4 * q);
      9, 10:   return ADDR_DEPARTURES + 12'(4 * q);
      11:      return ADDR_FREE_HALF0;
      12:      return ADDR_FREE_OVERFLOW;
      default: return ADDR_BLOCK_CONFIG;
    endcase
  endfunction

  function automatic void abandon(int id);
    result_done[id]      = 1;
    result_abandoned[id] = 1;
    result_data[id]      = 0;
    result_resp[id]      = 2'b11;
  endfunction

  // Drives the AXI4-Lite inputs and reg_rst_n for the next reg_clk cycle.
  // An address or data word changes once its handshake is done, as the
  // protocol allows, so the slave must hold its own copy.
  function automatic void master_step();
    bit pin_next_low;
    pin_next_low = (reg_reset_left > 0);
    if (reg_reset_left > 0)
      reg_reset_left--;
    if (!pin_next_low && !s_reg_rst_n)
      reg_pin_rise_edge = cycle;
    reg_rst_n <= !pin_next_low;

    // The master shares reg_rst_n and drops what it has in progress
    if (!s_reg_rst_n) begin
      if (master_read_state != MASTER_IDLE)
        abandon(int'(master_read.id));
      if (master_write_state != MASTER_IDLE)
        abandon(int'(master_write.id));
      master_read_state  = MASTER_IDLE;
      master_write_state = MASTER_IDLE;
      master_rready_on   = 0;
      master_aw_on       = 0;
      master_w_on        = 0;
      master_b_on        = 0;
      s_axil_arvalid <= 0;
      s_axil_rready  <= 0;
      s_axil_awvalid <= 0;
      s_axil_wvalid  <= 0;
      s_axil_bready  <= 0;
    end else begin

      // Read channel
      if (master_read_state == MASTER_ADDR && s_arvalid && s_arready) begin
        s_axil_arvalid <= 0;
        s_axil_araddr  <= 12'(random_below(1 << 12));
        master_read_state = MASTER_DATA;
        result_handshake[int'(master_read.id)] = cycle;
        master_read_wait = int'(master_read.delay_a);
        master_rready_on = (master_read_wait == 0);
        s_axil_rready <= master_rready_on;
      end else if (master_read_state == MASTER_DATA) begin
        if (s_rvalid && master_rready_on) begin
          result_data[int'(master_read.id)] = s_rdata;
          result_resp[int'(master_read.id)] = s_rresp;
          result_done[int'(master_read.id)] = 1;
          master_rready_on = 0;
          s_axil_rready <= 0;
          master_read_state = MASTER_IDLE;
        end else if (s_rvalid) begin
          if (master_read_wait > 0)
            master_read_wait--;
          if (master_read_wait == 0) begin
            master_rready_on = 1;
            s_axil_rready <= 1;
          end
        end
      end

      // Write channel
      if (master_write_state == MASTER_ADDR) begin
        if (master_aw_on && s_awready) begin
          master_aw_on   = 0;
          master_aw_sent = 1;
          s_axil_awvalid <= 0;
          s_axil_awaddr  <= 12'(random_below(1 << 12));
          result_handshake[int'(master_write.id)] = cycle;
        end else if (!master_aw_on && !master_aw_sent) begin
          if (master_aw_wait > 0)
            master_aw_wait--;
          if (master_aw_wait == 0) begin
            master_aw_on = 1;
            s_axil_awvalid <= 1;
          end
        end
        if (master_w_on && s_wready) begin
          master_w_on   = 0;
          master_w_sent = 1;
          s_axil_wvalid <= 0;
          s_axil_wdata  <= 32'(random_below(1 << 30)) ^ 32'hA5A5_0000;
          s_axil_wstrb  <= 4'(random_below(16));
        end else if (!master_w_on && !master_w_sent) begin
          if (master_w_wait > 0)
            master_w_wait--;
          if (master_w_wait == 0) begin
            master_w_on = 1;
            s_axil_wvalid <= 1;
          end
        end
        if (s_bvalid && master_b_on) begin
          result_resp[int'(master_write.id)] = s_bresp;
          result_done[int'(master_write.id)] = 1;
          master_b_on = 0;
          s_axil_bready <= 0;
          master_write_state = MASTER_IDLE;
        end else if (s_bvalid) begin
          if (master_b_wait > 0)
            master_b_wait--;
          if (master_b_wait == 0) begin
            master_b_on = 1;
            s_axil_bready <= 1;
          end
        end
      end
    end

    // New transfers
    if (pin_next_low)
      return;
    if (master_read_state == MASTER_IDLE && read_requests.size() == 0 && background_reads > 0) begin
      request_t request;
      request         = '0;
      request.id      = 32'(next_request_id++);
      request.address = random_register_address(background_reads - 1);
      read_requests.push_back(request);
    end
    if (master_read_state == MASTER_IDLE && read_requests.size() > 0
        && int'(read_requests[0].start) <= cycle) begin
      master_read = read_requests.pop_front();
      result_start[int'(master_read.id)] = cycle;
      master_read_state = MASTER_ADDR;
      master_rready_on  = 0;
      s_axil_arvalid <= 1;
      s_axil_araddr  <= master_read.address;
      s_axil_rready  <= 0;
    end
    if (master_write_state == MASTER_IDLE && write_requests.size() > 0
        && int'(write_requests[0].start) <= cycle) begin
      master_write   = write_requests.pop_front();
      result_start[int'(master_write.id)] = cycle;
      master_write_state = MASTER_ADDR;
      master_aw_wait = int'(master_write.delay_a);
      master_w_wait  = int'(master_write.delay_b);
      master_b_wait  = int'(master_write.delay_c);
      master_aw_on   = (master_aw_wait == 0);
      master_w_on    = (master_w_wait == 0);
      master_b_on    = (master_b_wait == 0);
      master_aw_sent = 0;
      master_w_sent  = 0;
      s_axil_awvalid <= master_aw_on;
      s_axil_awaddr  <= master_write.address;
      s_axil_wvalid  <= master_w_on;
      s_axil_wdata   <= master_write.value;
      s_axil_wstrb   <= master_write.strobe;
      s_axil_bready  <= master_b_on;
    end
  endfunction

  // -------------------------------------------------------------------------
  // Crossbar and egress pipeline
  // -------------------------------------------------------------------------

  typedef struct packed {
    logic [31:0] id;
    logic [1:0]  port;
    logic [3:0]  cls;
    logic        first;
    logic        last;
    logic        without_credit;
    logic [31:0] at_cycle;
  } order_t;

  localparam int GEN_OFF        = 0;
  localparam int GEN_BACKLOG    = 1;
  localparam int GEN_RANDOM     = 2;
  localparam int GEN_PORT_ORDER = 3;

  int           crossbar_delay;
  int           crossbar_credits;
  int           crossbar_due [$];
  order_t       orders [$];
  int           next_order_id;
  int           order_cycle [int];
  int           order_tag   [int];
  int           next_tag;
  int           generator;
  bit           active [MAX_QUEUES];
  int           packet_min;
  int           packet_max;
  int           gap_percent;
  int           bad_class_percent;
  int           bad_sequence_percent;
  int           packet_left  [MAX_QUEUES];
  bit           packet_first [MAX_QUEUES];
  bit           idle_junk;
  bit           orphan [MAX_QUEUES];
  int           orphan_tags [$];
  bit           credit_balance_check;
  int           force_quiet_until;
  int           first_credit_after_reset;
  int           cells_sent;

  int           egress_delay;
  bit           egress_hold      [PORTS];
  int           list_ring  [3 * PORTS][RING_EVENTS];
  int           list_first [3 * PORTS];
  int           list_count [3 * PORTS];

  int           core_reset_from;
  int           core_reset_length;

  // Queue chosen by the generator, or -1
  function automatic int generator_queue();
    int best;
    int best_fill;
    int ties;
    int candidates;
    best       = -1;
    best_fill  = 0;
    ties       = 0;
    candidates = 0;
    for (int q = 0; q < queues; q++)
      if (active[q])
        candidates++;
    if (candidates == 0)
      return -1;
    // Port order gives the cycle at the pins to port cycle mod 4
    if (generator == GEN_PORT_ORDER) begin
      for (int q = 0; q < queues; q++)
        if (active[q] && q / classes == (cycle + 1) % PORTS)
          return q;
      return -1;
    end
    if (generator == GEN_RANDOM) begin
      int pick;
      pick = random_below(candidates);
      for (int q = 0; q < queues; q++)
        if (active[q]) begin
          if (pick == 0)
            return q;
          pick--;
        end
    end
    for (int q = 0; q < queues; q++)
      if (active[q]) begin
        int fill;
        fill = cells_in(q);
        if (in_valid && int'(in_cell.cls) < classes
            && int'(in_cell.port) * classes + int'(in_cell.cls) == q)
          fill++;
        if (best < 0 || fill < best_fill) begin
          best      = q;
          best_fill = fill;
          ties      = 1;
        end else if (fill == best_fill) begin
          ties++;
          if (random_below(ties) == 0)
            best = q;
        end
      end
    return best;
  endfunction

  function automatic void drive_cell(int port, int cls, bit first, bit last);
    wr_valid <= 1;
    wr_port  <= 2'(port);
    wr_class <= 4'(cls);
    wr_sop   <= first;
    wr_eop   <= last;
    wr_data  <= cell_data(32'(next_tag));
    next_tag++;
    cells_sent++;
  endfunction

  // Neighbours of the core domain; they share core_rst_n
  function automatic void drive_neighbours();
    bit       next_low;
    bit       sent;
    bit [3:0] pulses;

    next_low = (cycle + 1 >= core_reset_from) && (cycle + 1 < core_reset_from + core_reset_length);
    core_rst_n <= !next_low;

    // Outputs of the block that the neighbours ignore while they are in reset
    if (!s_core_rst_n) begin
      window_credits += int'(s_wr_credit === 1'b1);
      window_cells   += int'(s_rd_valid === 1'b1);
    end

    // Credits held by the crossbar
    if (!s_core_rst_n) begin
      crossbar_credits = 0;
      crossbar_due.delete();
    end else if (s_wr_credit) begin
      crossbar_due.push_back(cycle + crossbar_delay);
      if (first_credit_after_reset < 0)
        first_credit_after_reset = cycle;
    end
    for (int i = crossbar_due.size() - 1; i >= 0; i--)
      if (crossbar_due[i] <= cycle + 1) begin
        crossbar_credits++;
        crossbar_due.delete(i);
      end
    if (credit_balance_check && prediction_valid && core_low_age > 4 && !next_low) begin
      int held;
      held = crossbar_credits + crossbar_due.size() + int'(s_wr_valid) + int'(pred_wr_credit);
      if (held != owed)
        fail($sformatf("crossbar holds %0d credits and %0d cells are on their way, the block owes %0d (interface 4.1)",
                       crossbar_credits + crossbar_due.size(), int'(s_wr_valid), owed - int'(pred_wr_credit)));
    end

    // Next cell
    sent = 0;
    if (!next_low) begin
      if (orders.size() > 0 && (orders[0].at_cycle == 0 || int'(orders[0].at_cycle) <= cycle + 1)) begin
        order_t order;
        order = orders[0];
        if (order.at_cycle != 0 && int'(order.at_cycle) < cycle + 1) begin
          fail($sformatf("bench: cell order %0d missed its cycle %0d", order.id, order.at_cycle));
          void'(orders.pop_front());
        end else if (order.without_credit || crossbar_credits > 0) begin
          if (!order.without_credit)
            crossbar_credits--;
          order_cycle[int'(order.id)] = cycle + 1;
          order_tag[int'(order.id)]   = next_tag;
          drive_cell(int'(order.port), int'(order.cls), order.first, order.last);
          void'(orders.pop_front());
          sent = 1;
        end else if (order.at_cycle != 0) begin
          fail($sformatf("bench: no crossbar credit for cell order %0d in cycle %0d", order.id, order.at_cycle));
          void'(orders.pop_front());
        end
      end else if (generator != GEN_OFF && crossbar_credits > 0 && random_below(100) >= gap_percent) begin
        int q;
        q = generator_queue();
        if (q >= 0) begin
          crossbar_credits--;
          sent = 1;
          if (random_below(100) < bad_class_percent) begin
            drive_cell(q / classes, classes + random_below(16 - classes), 1'(random_below(2)), 1'(random_below(2)));
          end else if (random_below(100) < bad_sequence_percent && packet_left[q] == 0) begin
            drive_cell(q / classes, q % classes, 0, 1'(random_below(2)));
          end else begin
            if (packet_left[q] == 0) begin
              packet_left[q]  = packet_min + random_below(packet_max - packet_min + 1);
              packet_first[q] = 1;
            end
            if (!packet_first[q] && orphan[q])
              orphan_tags.push_back(next_tag);
            drive_cell(q / classes, q % classes, packet_first[q], packet_left[q] == 1);
            packet_first[q] = 0;
            packet_left[q]--;
            if (packet_left[q] == 0)
              orphan[q] = 0;
          end
        end
      end
    end
    if (!sent) begin
      wr_valid <= 0;
      if (idle_junk) begin
        wr_port  <= 2'(random_below(4));
        wr_class <= 4'(random_below(16));
        wr_sop   <= 1'(random_below(2));
        wr_eop   <= 1'(random_below(2));
        wr_data  <= cell_data(32'(random_below(1 << 30)) | 32'h8000_0000);
      end
    end

    // Egress pipeline
    pulses = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (!s_core_rst_n) begin
        list_count[DUE_LIST + p] = 0;
        list_count[RELEASE_LIST + p] = 0;
      end else if (s_rd_valid && int'(s_rd_port) == p) begin
        list_push(DUE_LIST + p, cycle + egress_delay);
      end
      if (next_low)
        continue;
      if (list_size(FORCE_LIST + p) > 0 && list_front(FORCE_LIST + p) <= cycle + 1) begin
        list_pop(FORCE_LIST + p);
        pulses[p] = 1;
        force_quiet_until = cycle + 4;
      end else if (list_size(RELEASE_LIST + p) > 0 && list_front(RELEASE_LIST + p) <= cycle + 1) begin
        list_pop(RELEASE_LIST + p);
        if (list_size(DUE_LIST + p) > 0) begin
          list_pop(DUE_LIST + p);
          pulses[p] = 1;
        end else begin
          fail($sformatf("bench: no egress credit of port %0d to release", p));
        end
      end else if (!egress_hold[p] && list_size(DUE_LIST + p) > 0 && list_front(DUE_LIST + p) <= cycle + 1) begin
        list_pop(DUE_LIST + p);
        pulses[p] = 1;
      end
    end
    eg_credit <= pulses;

    // Egress credits: the block's counter, pulses on their way, credits the
    // egress pipeline holds and cells picked for the port add up to 16
    if (prediction_valid && core_low_age > 6 && !next_low && cycle > force_quiet_until)
      for (int p = 0; p < PORTS; p++) begin
        int held;
        held = egress_count[p] + int'(eg_reg[p]) + int'(pulses[p]) + list_size(DUE_LIST + p);
        for (int k = 0; k < 4; k++)
          if (pipe_valid[k] && int'(pipe_cell[k].port) == p)
            held++;
        if (held != EGRESS_CREDITS)
          fail($sformatf("port %0d: the block and the egress pipeline account for %0d egress credits, expected %0d (interface 5.3)",
                         p, held, EGRESS_CREDITS));
      end
  endfunction

  // -------------------------------------------------------------------------
  // Engine: one step per core_clk edge
  // -------------------------------------------------------------------------

  function automatic int conflict_queue_count();
    int count;
    count = 0;
    for (int q = 0; q < MAX_QUEUES; q++)
      count += int'(conflict_queues[q]);
    return count;
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    $display("coverage: arrivals after an emptying pick %0d/%0d/%0d/%0d, first cell at last pick %0d, tail closed %0d",
             cov_after_empty[0], cov_after_empty[1], cov_after_empty[2], cov_after_empty[3],
             cov_first_at_only_pick, cov_close_tail);
    $display("coverage: overflow cells %0d, decisive overflow conflicts %0d over %0d queues, overflow full %0d, halves full %0d cycles",
             cov_ovf_stored, cov_ovf_conflict, conflict_queue_count(), cov_ovf_full, cov_halves_full);
    $display("coverage: link word shared %0d/%0d, reuse at P+3 %0d, credit meets pick %0d, pick after idle %0d",
             cov_link_same_queue, cov_link_other_queue, cov_reuse_p3, cov_credit_meet, cov_idle_gap);
    $display("coverage: threshold at write %0d, after write %0d, read and write on one edge %0d",
             cov_thr_same, cov_thr_next, cov_rw_same_edge);
    $display("cells sent %0d, cells out %0d, cells lost to core reset %0d, cycles %0d",
             cells_sent, out_total, cells_lost, cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge core_clk) begin
    if (!finished) begin
      cycle = cycle + 1;
      sample_pins();
      if (!s_core_rst_n)
        trace_armed = 1;
      if (trace_on && trace_armed)
        print_trace();
      check_core_outputs();
      check_axi_outputs();
      if (reg_edge && !s_reg_rst_n && (s_rvalid === 1'b1 || s_bvalid === 1'b1))
        window_axi++;
      observe_read_port();
      core_step();
      if (reg_edge)
        reg_step();
      drive_neighbours();
      if (reg_edge)
        master_step();
      if (cycle >= watchdog_cycles) begin
        fail($sformatf("watchdog: run %s did not end within %0d cycles", test_name, watchdog_cycles));
        finish_run();
      end
      if (error_count > 300)
        finish_run();
    end
  end

  // -------------------------------------------------------------------------
  // Test helpers, run between clock edges
  // -------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_until_cycle(int target);
    while (cycle < target)
      @(negedge core_clk);
  endtask

  function automatic int order_cell(int port, int cls, bit first, bit last, int at_cycle, bit without_credit);
    order_t order;
    order.id             = 32'(next_order_id++);
    order.port           = 2'(port);
    order.cls            = 4'(cls);
    order.first          = first;
    order.last           = last;
    order.without_credit = without_credit;
    order.at_cycle       = 32'(at_cycle);
    orders.push_back(order);
    return int'(order.id);
  endfunction

  task automatic wait_sent(int id);
    while (!order_cycle.exists(id))
      @(negedge core_clk);
  endtask

  function automatic int queue_read(logic [11:0] address, int start, int ready_delay);
    request_t request;
    request         = '0;
    request.id      = 32'(next_request_id++);
    request.address = address;
    request.start   = 32'(start);
    request.delay_a = 8'(ready_delay);
    read_requests.push_back(request);
    return int'(request.id);
  endfunction

  function automatic int queue_write(logic [11:0] address, logic [31:0] value, logic [3:0] strobe,
                                     int start, int aw_delay, int w_delay, int b_delay);
    request_t request;
    request         = '0;
    request.id      = 32'(next_request_id++);
    request.address = address;
    request.value   = value;
    request.strobe  = strobe;
    request.start   = 32'(start);
    request.delay_a = 8'(aw_delay);
    request.delay_b = 8'(w_delay);
    request.delay_c = 8'(b_delay);
    write_requests.push_back(request);
    return int'(request.id);
  endfunction

  task automatic wait_request(int id);
    while (!result_done.exists(id))
      @(negedge core_clk);
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] value, output logic [1:0] resp);
    int id;
    id = queue_read(address, 0, 0);
    wait_request(id);
    value = result_data[id];
    resp  = result_resp[id];
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] value, logic [3:0] strobe, output logic [1:0] resp);
    int id;
    id = queue_write(address, value, strobe, 0, 0, 0, 0);
    wait_request(id);
    resp = result_resp[id];
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] value, logic [1:0] resp, string what);
    logic [31:0] got;
    logic [1:0]  got_resp;
    axi_read(address, got, got_resp);
    if (got !== value || got_resp !== resp)
      fail($sformatf("%s: read of %h gave %h/%0d, expected %h/%0d", what, address, got, got_resp, value, resp));
  endtask

  task automatic read_value(logic [11:0] address, output logic [31:0] value);
    logic [1:0] resp;
    axi_read(address, value, resp);
    if (resp !== RESP_OKAY)
      fail($sformatf("read of %h was refused", address));
  endtask

  task automatic expect_write(logic [11:0] address, logic [31:0] value, logic [3:0] strobe, logic [1:0] resp, string what);
    logic [1:0] got_resp;
    axi_write(address, value, strobe, got_resp);
    if (got_resp !== resp)
      fail($sformatf("%s: write of %h to %h gave response %0d, expected %0d", what, value, address, got_resp, resp));
  endtask

  task automatic wait_master_idle();
    while (read_requests.size() > 0 || write_requests.size() > 0
           || master_read_state != MASTER_IDLE || master_write_state != MASTER_IDLE)
      @(negedge core_clk);
  endtask

  function automatic bit queues_empty();
    for (int q = 0; q < MAX_QUEUES; q++)
      if (cells_in(q) > 0)
        return 0;
    for (int k = 0; k < 4; k++)
      if (pipe_valid[k])
        return 0;
    return !in_valid && !wr_valid && orders.size() == 0 && pick_store_d1 < 0 && pick_store_d2 < 0
        && free_count[0] == HALF_CELLS && free_count[1] == HALF_CELLS && free_count[2] == OVF_CELLS;
  endfunction

  function automatic bit block_idle();
    if (!queues_empty() || generator != GEN_OFF || pred_rd_valid)
      return 0;
    for (int p = 0; p < PORTS; p++)
      if (list_size(DUE_LIST + p) > 0 || egress_count[p] != EGRESS_CREDITS || eg_reg[p] || eg_credit[p])
        return 0;
    return 1;
  endfunction

  task automatic wait_queues_empty(int limit);
    int start;
    start = cycle;
    while (!queues_empty()) begin
      @(negedge core_clk);
      if (cycle - start > limit) begin
        fail("queues did not empty");
        return;
      end
    end
  endtask

  task automatic wait_idle(int limit);
    int start;
    start = cycle;
    while (!block_idle()) begin
      @(negedge core_clk);
      if (cycle - start > limit) begin
        fail("block did not drain");
        return;
      end
    end
    wait_cycles(2);
  endtask

  task automatic check_no_loss();
    int left;
    left = 0;
    for (int q = 0; q < MAX_QUEUES; q++) begin
      if (expect_count[q] > 0 && left < 5)
        fail($sformatf("queue %0d: stored cell with tag %0d never left", q, expect_at(q, 0)));
      left += expect_count[q];
    end
    if (left > 0)
      fail($sformatf("%0d stored cells never left", left));
  endtask

  // Every register is read; the slave reference checks each value
  task automatic sweep_registers();
    logic [31:0] value;
    logic [1:0]  resp;
    axi_read(ADDR_BLOCK_ID, value, resp);
    axi_read(ADDR_BLOCK_CONFIG, value, resp);
    for (logic [11:0] address = ADDR_ERR_CLASS; address <= ADDR_FREE_OVERFLOW; address += 4)
      axi_read(address, value, resp);
    for (int q = 0; q < queues; q++) begin
      axi_read(ADDR_THRESHOLD + 12'(4 * q), value, resp);
      axi_read(ADDR_OCCUPANCY + 12'(4 * q), value, resp);
      axi_read(ADDR_ARRIVALS + 12'(4 * q), value, resp);
      axi_read(ADDR_DROPS + 12'(4 * q), value, resp);
      axi_read(ADDR_DEPARTURES + 12'(4 * q), value, resp);
    end
  endtask

  // An idle block returns credits until the crossbar holds the whole buffer
  task automatic check_idle_credits();
    int start;
    start = cycle;
    while ((owed != HALF_CELLS + OVF_CELLS || wr_credit || pred_wr_credit || crossbar_due.size() > 0)
           && cycle - start < 700)
      @(negedge core_clk);
    if (crossbar_credits != HALF_CELLS + OVF_CELLS)
      fail($sformatf("idle crossbar holds %0d credits, expected %0d (interface 4.1)",
                     crossbar_credits, HALF_CELLS + OVF_CELLS));
  endtask

  function automatic void set_active_all();
    for (int q = 0; q < MAX_QUEUES; q++)
      active[q] = (q < queues);
  endfunction

  function automatic void set_active_port(int port);
    for (int q = 0; q < MAX_QUEUES; q++)
      active[q] = (q < queues) && (q / classes == port);
  endfunction

  function automatic void clear_active();
    for (int q = 0; q < MAX_QUEUES; q++)
      active[q] = 0;
  endfunction

  // Closes packets that the generator left open, so that later tests start clean
  task automatic close_open_packets();
    for (int q = 0; q < queues; q++)
      if (packet_left[q] > 0) begin
        void'(order_cell(q / classes, q % classes, 0, 1, 0, 0));
        packet_left[q] = 0;
      end
  endtask

  task automatic start_run(int watchdog);
    logic [31:0] value;
    logic [1:0]  resp;
    watchdog_cycles = watchdog;
    wait_until_cycle(16);
    axi_read(ADDR_BLOCK_ID, value, resp);
    if (value !== BLOCK_ID_VALUE || resp !== RESP_OKAY)
      fail($sformatf("BLOCK_ID reads %h/%0d, expected %h (interface 6.2)", value, resp, BLOCK_ID_VALUE));
    axi_read(ADDR_BLOCK_CONFIG, value, resp);
    if (resp !== RESP_OKAY || value[31:16] !== 16'h0 || value[7:4] !== 4'h0
        || value[15:8] !== 8'(EGRESS_CREDITS) || value[3:0] < 6 || value[3:0] > 12)
      fail($sformatf("BLOCK_CONFIG reads %h/%0d (interface 6.2)", value, resp));
    else begin
      classes = int'(value[3:0]);
      queues  = PORTS * classes;
      if (classes != DEFAULT_CLASSES)
        $display("NOTE block has %0d classes, the interface table gives %0d", classes, DEFAULT_CLASSES);
    end
    classes_known = 1;
  endtask

  task automatic require(bit condition, string what);
    if (!condition)
      fail({"not reached: ", what});
  endtask

  // Port events give the phase: 0 in the first cycle after the internal reset
  function automatic bit phase_of(int target);
    return 1'((target - (core_reset_from + core_reset_length + 2)) % 2);
  endfunction

  // -------------------------------------------------------------------------
  // Sustained workload
  // -------------------------------------------------------------------------

  task automatic measure(int length, output real rate, output int empty_queue_cycles);
    int first_out;
    first_out          = out_total;
    empty_queue_cycles = 0;
    repeat (length) begin
      @(negedge core_clk);
      for (int q = 0; q < queues; q++)
        if (active[q] && cells_in(q) == 0)
          empty_queue_cycles++;
    end
    rate = real'(out_total - first_out) / real'(length);
  endtask

  // Holds every egress credit until the buffer is full, so that each queue
  // is backlogged when the measurement starts
  task automatic fill_buffer(int limit);
    int start;
    start = cycle;
    for (int p = 0; p < PORTS; p++)
      egress_hold[p] = 1;
    while (!(owed == 0 && free_count[2] == 0 && (free_count[0] == 0 || free_count[1] == 0))
           && cycle - start < limit)
      @(negedge core_clk);
    for (int p = 0; p < PORTS; p++)
      egress_hold[p] = 0;
  endtask

  task automatic test_workload();
    real rate_even;
    real rate_odd;
    real lowest;
    int  empty_even;
    int  empty_odd;
    start_run(9000);
    egress_delay     = 10;
    crossbar_delay   = 2;
    packet_min       = 1;
    packet_max       = 4;
    background_reads = 1;
    set_active_all();
    generator = GEN_BACKLOG;
    fill_buffer(1400);
    wait_cycles(200);
    measure(1000, rate_even, empty_even);
    $display("workload: credit-to-cell delay 2, %0.4f cells per cycle, %0d empty queue-cycles", rate_even, empty_even);
    crossbar_delay = 3;
    wait_cycles(200);
    measure(1000, rate_odd, empty_odd);
    $display("workload: credit-to-cell delay 3, %0.4f cells per cycle, %0d empty queue-cycles", rate_odd, empty_odd);
    generator = GEN_OFF;
    close_open_packets();
    wait_idle(3000);
    background_reads = 0;
    wait_master_idle();
    check_no_loss();
    check_idle_credits();
    lowest = (rate_even < rate_odd) ? rate_even : rate_odd;
    $display("FIGURE cells_per_cycle %0.4f", lowest);
    if (lowest < 0.95)
      fail($sformatf("sustained workload gives %0.4f cells per cycle, the target is 0.95", lowest));
    $display("FIGURE cycles %0d", cycle);
  endtask

  // Batch means over a long window. Successive read slots are correlated
  // through the heads' halves, so the spread of the figure is taken from
  // the spread of the batch rates, not from a binomial count.
  task automatic measure_batches(int batches, int length, output real mean, output real error,
                                 output int empty_queue_cycles);
    real rate;
    real sum;
    real sum_squares;
    int  empty;
    sum                = 0.0;
    sum_squares        = 0.0;
    empty_queue_cycles = 0;
    for (int b = 0; b < batches; b++) begin
      measure(length, rate, empty);
      empty_queue_cycles += empty;
      sum         += rate;
      sum_squares += rate * rate;
    end
    mean  = sum / real'(batches);
    error = (sum_squares - real'(batches) * mean * mean) / real'(batches - 1);
    error = (error > 0.0) ? $sqrt(error / real'(batches)) : 0.0;
  endtask

  // Each arrival order starts from an empty block and fills it with its own
  // arrivals. Port-order arrivals can leave the fill near 0.95 cells per
  // cycle and settle only after about 25,000 cycles, so each window follows
  // 30,000 cycles at its own crossbar delay. A queue that runs empty is reported
  // with the figure and does not fail the run by itself, because idle queues
  // can only lower it.
  task automatic test_one_class();
    string order_names [2];
    real   rates  [2][2];
    real   errors [2][2];
    int    empty  [2][2];
    real   lowest;
    order_names = '{"random ports", "port order"};
    start_run(230000);
    egress_delay = 10;
    packet_min   = 1;
    packet_max   = 1;
    clear_active();
    for (int p = 0; p < PORTS; p++)
      active[p * classes + classes - 1] = 1;
    lowest = 1.0;

    for (int o = 0; o < 2; o++) begin
      generator      = (o == 0) ? GEN_RANDOM : GEN_PORT_ORDER;
      crossbar_delay = 2;
      fill_buffer(1400);
      for (int d = 0; d < 2; d++) begin
        crossbar_delay = 2 + d;
        wait_cycles(ONE_CLASS_WARMUP_CYCLES);
        measure_batches(ONE_CLASS_BATCHES, ONE_CLASS_BATCH_CYCLES, rates[o][d], errors[o][d], empty[o][d]);
        $display("one class per port, %s, credit-to-cell delay %0d: %0.4f cells per cycle over %0d cycles, standard error %0.4f, %0d empty queue-cycles",
                 order_names[o], crossbar_delay, rates[o][d], ONE_CLASS_BATCHES * ONE_CLASS_BATCH_CYCLES,
                 errors[o][d], empty[o][d]);
        if (rates[o][d] < ONE_CLASS_TARGET)
          fail($sformatf("one active class per port, %s, credit-to-cell delay %0d, gives %0.4f cells per cycle, four 100GbE ports need %0.4f",
                         order_names[o], crossbar_delay, rates[o][d], ONE_CLASS_TARGET));
        if (rates[o][d] < lowest)
          lowest = rates[o][d];
      end
      generator = GEN_OFF;
      wait_idle(3000);
      check_no_loss();
    end

    $display("FIGURE one_class_cells_per_cycle %0.4f", lowest);
  endtask

  // -------------------------------------------------------------------------
  // Read latency of lone cells
  // -------------------------------------------------------------------------

  task automatic test_latency();
    int stored;
    int largest;
    int at_a2;
    int at_a3;
    start_run(6000);
    egress_delay = 1;
    stored       = 0;
    largest      = 0;
    at_a2        = 0;
    at_a3        = 0;
    for (int i = 0; i < 64; i++) begin
      int id;
      int a0;
      int pick;
      int tag;
      int latency;
      bit half;
      wait_idle(200);
      wait_cycles(random_below(4));
      a0   = cycle + 2;
      id   = order_cell(i % PORTS, (i / PORTS) % classes, 1, 1, a0, 0);
      half = stored[0];
      stored++;
      pick = (phase_of(a0 + 2) == half) ? a0 + 2 : a0 + 3;
      if (pick == a0 + 2)
        at_a2++;
      else
        at_a3++;
      wait_sent(id);
      tag = order_tag[id];
      while (!out_cycle.exists(tag) && cycle < a0 + 40)
        @(negedge core_clk);
      if (!out_cycle.exists(tag)) begin
        fail($sformatf("lone cell with tag %0d did not leave", tag));
        continue;
      end
      latency = out_cycle[tag] - pick;
      if (latency > largest)
        largest = latency;
      if (latency != RD_LATENCY)
        fail($sformatf("cell with tag %0d sent in cycle %0d, picked in %0d, left in %0d: latency %0d, RD_LATENCY is %0d (interface 5.4)",
                       tag, a0, pick, out_cycle[tag], latency, RD_LATENCY));
    end
    wait_idle(200);
    $display("latency: %0d cells picked in A2, %0d in A3", at_a2, at_a3);
    require(at_a2 > 8 && at_a3 > 8, "lone cells picked in both A2 and A3");
    $display("FIGURE read_latency_cycles %0d", largest);
    if (largest > LATENCY_LIMIT)
      fail($sformatf("read latency %0d exceeds the limit of %0d cycles", largest, LATENCY_LIMIT));
  endtask

  // -------------------------------------------------------------------------
  // Reset of the core domain alone
  // -------------------------------------------------------------------------

  // An idle port sends exactly its reset credits while the egress pipeline
  // holds every credit back
  task automatic check_egress_credits(int port, int cls);
    int sent_before;
    sent_before = out_port_total[port];
    egress_hold[port] = 1;
    for (int i = 0; i < EGRESS_CREDITS + 4; i++)
      void'(order_cell(port, cls, 1, 1, 0, 0));
    wait_cycles(150);
    if (out_port_total[port] - sent_before != EGRESS_CREDITS)
      fail($sformatf("%0d cells left port %0d without egress credits returned, expected %0d (interface 5.3)",
                     out_port_total[port] - sent_before, port, EGRESS_CREDITS));
    egress_hold[port] = 0;
    wait_idle(500);
    if (out_port_total[port] - sent_before != EGRESS_CREDITS + 4)
      fail("cells held for egress credits did not all leave");
  endtask

  // Pin low for the minimum width in mid-traffic. The crossbar keeps the
  // packets it had started and sends their remaining cells once its
  // credits return, so each of those cells meets a queue with no open packet.
  task automatic short_core_reset(int parity);
    int          pin_low;
    int          internal_end;
    int          fresh_read;
    int          handshake;
    int          mark;
    int          orphan_queues;
    logic [31:0] sequence_errors;
    generator        = GEN_RANDOM;
    packet_min       = 2;
    packet_max       = 8;
    crossbar_delay   = 2;
    egress_delay     = 8;
    background_reads = 1;
    wait_cycles(300);
    pin_low = cycle + 30;
    if (pin_low % 2 != parity)
      pin_low++;
    internal_end      = pin_low + CORE_RESET_MIN_CYCLES + 1;
    core_reset_from   = pin_low;
    core_reset_length = CORE_RESET_MIN_CYCLES;
    wait_until_cycle(pin_low - 16);
    background_reads = 0;
    wait_master_idle();
    fresh_read = queue_read(ADDR_FREE_OVERFLOW, pin_low + CORE_RESET_MIN_CYCLES, 0);
    window_credits = 0;
    window_cells   = 0;
    wait_until_cycle(pin_low);
    first_credit_after_reset = -1;
    orphan_tags.delete();
    orphan_queues = 0;
    for (int q = 0; q < MAX_QUEUES; q++) begin
      orphan[q] = packet_left[q] > 0;
      orphan_queues += int'(orphan[q]);
    end

    // Neighbours ignore what the block sends until its internal reset
    wait_until_cycle(pin_low + CORE_RESET_MIN_CYCLES + 8);
    $display("short core reset: pin low in cycles %0d to %0d, %0d credits and %0d cells sent to neighbours in reset, %0d packets cut",
             pin_low, pin_low + CORE_RESET_MIN_CYCLES - 1, window_credits, window_cells, orphan_queues);
    require(window_credits > 0 && window_cells > 0, "credits and cells sent while the pin is low");
    if (first_credit_after_reset != internal_end + 2)
      fail($sformatf("first credit after a minimum-width core reset in cycle %0d, expected %0d (interface 4.1, 7)",
                     first_credit_after_reset, internal_end + 2));

    // A read presented in the first cycle after the pin rises
    wait_request(fresh_read);
    handshake = result_handshake[fresh_read];
    if (handshake + 1 <= internal_end) begin
      if (result_resp[fresh_read] !== RESP_SLVERR || result_data[fresh_read] !== 0)
        fail($sformatf("read taken at edge %0d in the core reset gave %h/%0d (interface 6.1)",
                       handshake, result_data[fresh_read], result_resp[fresh_read]));
    end else if (result_resp[fresh_read] !== RESP_OKAY)
      fail($sformatf("read taken at edge %0d after the core reset was refused (interface 6.1)", handshake));

    // Rest of the cut packets
    mark = cycle;
    while (orphan_queues > 0 && cycle - mark < 1500) begin
      @(negedge core_clk);
      orphan_queues = 0;
      for (int q = 0; q < MAX_QUEUES; q++)
        orphan_queues += int'(orphan[q]);
    end
    if (orphan_queues > 0)
      fail("bench: the crossbar did not finish its cut packets");
    generator = GEN_OFF;
    close_open_packets();
    wait_idle(3000);
    check_no_loss();
    require(orphan_tags.size() > 0, "continuation cells after a core reset in mid-packet");
    foreach (orphan_tags[i])
      if (out_cycle.exists(orphan_tags[i]))
        fail($sformatf("continuation cell with tag %0d of a packet cut by the core reset left the read port (interface 4.2)",
                       orphan_tags[i]));
    read_value(ADDR_ERR_SEQUENCE, sequence_errors);
    if (sequence_errors != 32'(orphan_tags.size()))
      fail($sformatf("ERR_SEQUENCE is %0d after %0d continuation cells of cut packets (interface 4.2)",
                     sequence_errors, orphan_tags.size()));
    $display("short core reset: %0d continuation cells of cut packets dropped, ERR_SEQUENCE %0d",
             orphan_tags.size(), sequence_errors);
    check_idle_credits();
    for (int p = 0; p < PORTS; p++)
      check_egress_credits(p, 2 + parity);
  endtask

  // Internal core reset from R1 (stage 1) or R2 (stage 2) of a pick that
  // refills the successor. Head and successor are not reset, so the queue
  // takes a packet and two cells at once afterwards, over its stale ids.
  // The credit is released two cycles before the pick, because the egress
  // pipeline sends no pulse while the pin is low.
  task automatic reset_in_refill(int stage);
    int q;
    int pick;
    int ids [3];
    int internal_end;
    q = classes - 1;
    wait_idle(2000);
    block_port(0, 0);
    for (int i = 0; i < 3; i++)
      place_cell(q, 0, 0, 1, 1, ids[i]);
    pick = pick_cycle_for(0, cycle + 8);
    list_push(RELEASE_LIST + 0, pick - 2);
    core_reset_from   = pick + stage - 2;
    core_reset_length = CORE_RESET_MIN_CYCLES;
    internal_end      = core_reset_from + core_reset_length + 1;
    wait_until_cycle(pick);
    if (pick_queue_d1 != q)
      fail($sformatf("bench: queue %0d picked in cycle %0d, planned queue %0d", pick_queue_d1, pick, q));
    wait_until_cycle(internal_end + 20);
    release_port(0);
    for (int i = 0; i < 3; i++)
      void'(order_cell(0, q % classes, i == 0, i == 2, 0, 0));
    for (int i = 0; i < 2; i++)
      void'(order_cell(0, q % classes, 1, 1, 0, 0));
    wait_idle(2000);
    check_no_loss();
  endtask

  task automatic test_core_reset();
    int          reset_end;
    int          early_read;
    int          first_read;
    int          first_order;
    int          port_one_before;
    int          outs_before;
    int          thresholds_written [4];
    int          queues_written     [4];
    start_run(20000);
    queues_written     = '{1, classes + 1, 2 * classes + 1, queues - 2};
    thresholds_written = '{900, 40, 3, 0};
    for (int i = 0; i < 4; i++)
      expect_write(ADDR_THRESHOLD + 12'(4 * queues_written[i]), 32'(thresholds_written[i]), 4'hF,
                   RESP_OKAY, "threshold write");
    egress_delay     = 8;
    crossbar_delay   = 2;
    packet_min       = 1;
    packet_max       = 6;
    background_reads = 1;
    set_active_all();
    generator = GEN_RANDOM;
    wait_cycles(500);

    // Pin low in cycles reset_end-5 to reset_end, with reset_end even
    reset_end = cycle + 40 + ((cycle + 40) % 2);
    core_reset_from   = reset_end - 5;
    core_reset_length = 6;
    wait_until_cycle(reset_end - 24);
    background_reads = 0;
    crossbar_delay   = 1;
    wait_master_idle();
    early_read = queue_read(ADDR_FREE_HALF0, reset_end - 6, 0);
    first_read = queue_read(ADDR_FREE_HALF0, reset_end, 0);
    wait_until_cycle(core_reset_from);
    generator = GEN_OFF;
    for (int q = 0; q < MAX_QUEUES; q++)
      packet_left[q] = 0;
    first_credit_after_reset = -1;
    wait_until_cycle(reset_end);
    first_order = order_cell(2, 3, 1, 1, 0, 0);
    list_push(FORCE_LIST + 0, reset_end + 1);
    list_push(FORCE_LIST + 1, reset_end + 2);
    list_push(FORCE_LIST + 2, reset_end + 3);

    // Accesses in the first cycle each is allowed
    wait_request(early_read);
    if (result_resp[early_read] !== RESP_SLVERR || result_data[early_read] !== 0)
      fail($sformatf("read in the core reset gave %h/%0d, expected SLVERR with zero data (interface 6.1)",
                     result_data[early_read], result_resp[early_read]));
    wait_request(first_read);
    if (result_handshake[first_read] != reset_end + 2)
      fail($sformatf("read presented after the core reset was taken at edge %0d, expected %0d",
                     result_handshake[first_read], reset_end + 2));
    if (result_resp[first_read] !== RESP_OKAY || result_data[first_read] !== HALF_CELLS)
      fail($sformatf("first read after the core reset gave %h/%0d, expected %h/OKAY",
                     result_data[first_read], result_resp[first_read], HALF_CELLS));
    wait_sent(first_order);
    if (first_credit_after_reset != reset_end + 4)
      fail($sformatf("first credit after the core reset in cycle %0d, expected %0d (interface 4.1, 7)",
                     first_credit_after_reset, reset_end + 4));
    if (order_cycle[first_order] != reset_end + 5)
      fail($sformatf("cell against the first credit sent in cycle %0d, expected %0d",
                     order_cycle[first_order], reset_end + 5));
    wait_idle(2000);
    check_no_loss();

    // Credits on both sides
    check_idle_credits();
    expect_read(ADDR_ERR_EGRESS_CREDIT, 1, RESP_OKAY, "egress credit pulses at the reset boundary");
    expect_read(ADDR_FREE_HALF0, HALF_CELLS, RESP_OKAY, "free count after reset");
    expect_read(ADDR_FREE_HALF1, HALF_CELLS, RESP_OKAY, "free count after reset");
    expect_read(ADDR_FREE_OVERFLOW, OVF_CELLS, RESP_OKAY, "free count after reset");
    for (int i = 0; i < 4; i++)
      expect_read(ADDR_THRESHOLD + 12'(4 * queues_written[i]), 32'(thresholds_written[i]), RESP_OKAY,
                  "threshold kept through the core reset");
    port_one_before = out_port_total[1];
    egress_hold[1]  = 1;
    for (int i = 0; i < 20; i++)
      void'(order_cell(1, 2, 1, 1, 0, 0));
    wait_cycles(150);
    if (out_port_total[1] - port_one_before != EGRESS_CREDITS)
      fail($sformatf("%0d cells left port 1 without egress credits returned, expected %0d (interface 5.3)",
                     out_port_total[1] - port_one_before, EGRESS_CREDITS));
    egress_hold[1] = 0;
    wait_idle(500);
    if (out_port_total[1] - port_one_before != 20)
      fail("cells held for egress credits did not all leave");

    // Traffic resumes
    outs_before      = out_total;
    crossbar_delay   = 2;
    background_reads = 1;
    generator        = GEN_RANDOM;
    wait_cycles(500);
    generator = GEN_OFF;
    close_open_packets();
    wait_idle(3000);
    background_reads = 0;
    wait_master_idle();
    require(out_total - outs_before > 300, "traffic after the core reset");
    check_no_loss();

    // Minimum width, pin falling on both clock phases
    short_core_reset(0);
    short_core_reset(1);

    // Reset in the middle of a successor refill
    reset_in_refill(1);
    reset_in_refill(2);
    sweep_registers();
  endtask

  // -------------------------------------------------------------------------
  // Reset of the register domain alone
  // -------------------------------------------------------------------------

  task automatic test_reg_reset();
    int          start_edge;
    int          stuck_write;
    int          stuck_read;
    int          fresh_read;
    int          fresh_write;
    int          outs_before;
    int          outs_during;
    start_run(9000);
    for (int q = 0; q < 2 * classes; q++)
      expect_write(ADDR_THRESHOLD + 12'(4 * q), 2, 4'hF, RESP_OKAY, "threshold write");
    egress_delay   = 20;
    crossbar_delay = 2;
    packet_min     = 1;
    packet_max     = 6;
    set_active_all();
    generator = GEN_RANDOM;
    wait_cycles(400);

    // A write and a read left in progress
    start_edge  = cycle + 4 + (cycle % 2);
    stuck_write = queue_write(ADDR_THRESHOLD + 12'(4 * 3), 77, 4'hF, start_edge, 0, 40, 0);
    stuck_read  = queue_read(ADDR_ARRIVALS, start_edge, 40);
    wait_until_cycle(start_edge + 8);
    if (!result_handshake.exists(stuck_write) || !result_handshake.exists(stuck_read))
      fail("bench: transfers did not reach the slave before the register reset");
    outs_before    = out_total;
    reg_reset_left = 3;
    while (s_reg_rst_n)
      @(negedge core_clk);

    // Presented in the first cycle after the pin rises
    fresh_read  = queue_read(ADDR_THRESHOLD, 0, 0);
    fresh_write = queue_write(ADDR_THRESHOLD + 12'(4 * 5), 9, 4'hF, 0, 0, 0, 0);
    wait_request(fresh_read);
    wait_request(fresh_write);
    outs_during = out_total - outs_before;
    if (!result_abandoned.exists(stuck_write) || !result_abandoned.exists(stuck_read))
      fail("bench: transfers in progress were not abandoned by the register reset");
    if (result_start[fresh_read] != reg_pin_rise_edge || result_start[fresh_write] != reg_pin_rise_edge)
      fail("bench: transfers were not presented in the first cycle after the register reset");
    if (result_handshake[fresh_read] != reg_pin_rise_edge + 8)
      fail($sformatf("read after the register reset was taken at edge %0d, expected %0d (interface 7)",
                     result_handshake[fresh_read], reg_pin_rise_edge + 8));
    if (result_data[fresh_read] !== THRESHOLD_RESET || result_resp[fresh_read] !== RESP_OKAY)
      fail($sformatf("THRESHOLD[0] after the register reset reads %h/%0d", result_data[fresh_read],
                     result_resp[fresh_read]));
    if (result_resp[fresh_write] !== RESP_OKAY)
      fail("write after the register reset was not accepted");
    expect_read(ADDR_THRESHOLD + 12'(4 * 5), 9, RESP_OKAY, "threshold written after the register reset");
    expect_read(ADDR_THRESHOLD + 12'(4 * 3), THRESHOLD_RESET, RESP_OKAY, "abandoned threshold write");
    expect_read(ADDR_THRESHOLD + 12'(4 * 1), THRESHOLD_RESET, RESP_OKAY, "threshold back to reset");
    require(outs_during > 10, "cells leaving during the register reset");

    // A read and a write taken on the edge before the pin falls, with their
    // responses due while the master is in reset
    wait_master_idle();
    start_edge  = cycle + 4 + (cycle % 2);
    stuck_write = queue_write(ADDR_THRESHOLD + 12'(4 * 7), 55, 4'hF, start_edge, 0, 0, 6);
    stuck_read  = queue_read(ADDR_ARRIVALS + 12'(4 * 2), start_edge, 6);
    window_axi  = 0;
    wait_until_cycle(start_edge + 1);
    reg_reset_left = REG_RESET_MIN_CYCLES;
    while (s_reg_rst_n)
      @(negedge core_clk);
    if (result_handshake[stuck_read] != start_edge + 2 || result_handshake[stuck_write] != start_edge + 2)
      fail("bench: transfers were not taken on the edge before the register reset");
    fresh_read  = queue_read(ADDR_THRESHOLD + 12'(4 * 7), 0, 0);
    fresh_write = queue_write(ADDR_THRESHOLD + 12'(4 * 8), 21, 4'hF, 0, 0, 0, 0);
    wait_request(fresh_read);
    wait_request(fresh_write);
    if (!result_abandoned.exists(stuck_write) || !result_abandoned.exists(stuck_read))
      fail("bench: transfers taken before the register reset were not abandoned");
    if (result_start[fresh_read] != reg_pin_rise_edge || result_start[fresh_write] != reg_pin_rise_edge)
      fail("bench: transfers were not presented in the first cycle after the register reset");
    if (result_handshake[fresh_read] != reg_pin_rise_edge + 8 || result_handshake[fresh_write] != reg_pin_rise_edge + 8)
      fail($sformatf("transfers after a minimum-width register reset were taken at edges %0d and %0d, expected %0d (interface 7)",
                     result_handshake[fresh_read], result_handshake[fresh_write], reg_pin_rise_edge + 8));
    if (result_data[fresh_read] !== THRESHOLD_RESET || result_resp[fresh_read] !== RESP_OKAY)
      fail($sformatf("THRESHOLD[7] after a write taken before the register reset reads %h/%0d, expected %h/OKAY",
                     result_data[fresh_read], result_resp[fresh_read], THRESHOLD_RESET));
    if (result_resp[fresh_write] !== RESP_OKAY)
      fail("write after a minimum-width register reset was not accepted");
    expect_read(ADDR_THRESHOLD + 12'(4 * 8), 21, RESP_OKAY, "threshold written after a minimum-width register reset");
    require(window_axi > 0, "responses sent while the AXI4-Lite master is in reset");

    background_reads = 1;
    wait_cycles(300);
    generator = GEN_OFF;
    close_open_packets();
    wait_idle(3000);
    background_reads = 0;
    wait_master_idle();
    check_no_loss();
    sweep_registers();
  endtask

  // -------------------------------------------------------------------------
  // Overflow store and incast
  // -------------------------------------------------------------------------

  // Fills both halves with single cells of the filler ports, whose egress
  // credits are held, then places one cell of each class of every test port
  // in the overflow store. Cells of an invalid class keep the overflow store
  // busy in three cycles out of four, so each overflow head in turn is the
  // pick that the conflict rule refuses.
  task automatic conflict_round(bit [3:0] filler_ports);
    int start;
    int base;
    start = cycle;
    clear_active();
    for (int p = 0; p < PORTS; p++)
      if (filler_ports[p]) begin
        egress_hold[p]      = 1;
        active[p * classes] = 1;
      end
    packet_min = 1;
    packet_max = 1;
    generator  = GEN_RANDOM;
    while (!(free_count[0] == 0 && free_count[1] == 0) && cycle - start < 2500)
      @(negedge core_clk);
    generator = GEN_OFF;
    wait_cycles(8);
    for (int p = 0; p < PORTS; p++)
      if (!filler_ports[p]) begin
        base = cycle + 4;
        for (int c = 0; c < classes; c++)
          void'(order_cell(p, c, 1, 1, base + c, 0));
        for (int k = classes; k < 6 * classes; k++)
          if (k % 4 != 3)
            void'(order_cell(p, classes, 1, 1, base + k, 0));
        wait_until_cycle(base + 6 * classes + 8);
      end
    for (int p = 0; p < PORTS; p++)
      egress_hold[p] = 0;
    wait_idle(4000);
  endtask

  function automatic int cells_in_flight();
    return orders.size() + int'(wr_valid) + int'(in_valid);
  endfunction

  task automatic wait_settled();
    while (cells_in_flight() > 0)
      @(negedge core_clk);
    wait_cycles(4);
  endtask

  // Sets the turn bit by one cell, to the overflow store while the turn
  // is on the full half, else to the half with space
  task automatic set_turn(int half, bit wanted, int other_queue);
    wait_settled();
    if (turn != wanted) begin
      if (int'(turn) == half)
        void'(order_cell(0, 2, 1, 1, 0, 0));
      else
        void'(order_cell(other_queue / classes, other_queue % classes, 1, 1, 0, 0));
      wait_settled();
    end
  endtask

  // Refills the full half after a round, through its own filler queue
  task automatic refill_half(int half, int filler, int other_queue);
    int guard;
    guard = 0;
    wait_settled();
    wait_cycles(4);
    while (free_count[half] != 0 && guard < 40) begin
      if (int'(turn) == half)
        void'(order_cell(filler / classes, filler % classes, 1, 1, 0, 0));
      else
        void'(order_cell(other_queue / classes, other_queue % classes, 1, 1, 0, 0));
      wait_settled();
      guard++;
    end
    if (free_count[half] != 0)
      fail($sformatf("bench: half %0d could not be refilled", half));
  endtask

  // One round on a full half: the pick of one or two of its cells at P (and
  // P+2) frees cells while the arrival X, bound for the full half, is in A1
  // at P+k. X goes to the overflow store while the half's free count is
  // still zero, else to the freed cell. A cell Y bound for the half with
  // space may precede X by one cycle, so it waits in the hold stage while X
  // is written. Z and X2 follow X, so X2 meets the second freed cell.
  // Overflow heads of ports 0 and 1 get egress credits around P, so every
  // overflow read slot of the window is wanted.
  task automatic full_half_trial(int half, int k, int picks, bit pre);
    int filler;
    int other_queue;
    int pick;
    int ids [4];
    filler      = 3 * classes + classes - 1;
    other_queue = 2 * classes + classes - 1;

    // Overflow heads on ports 0 and 1, interleaved with cells for the other half
    for (int i = 0; i < 4; i++) begin
      set_turn(half, half, other_queue);
      void'(order_cell(i % 2, 1 + i / 2, 1, 1, 0, 0));
      wait_settled();
    end
    set_turn(half, pre ? !half : half, other_queue);
    for (int i = 0; i < 4; i++)
      ids[i] = -1;

    // Pick, credits and arrivals
    pick = pick_cycle_for(half, cycle + 6);
    list_push(RELEASE_LIST + 3, pick - 1);
    if (picks == 2)
      list_push(RELEASE_LIST + 3, pick);
    list_push(RELEASE_LIST + 0, pick - 1);
    list_push(RELEASE_LIST + 1, pick);
    list_push(RELEASE_LIST + 0, pick + 1);
    list_push(RELEASE_LIST + 1, pick + 2);
    if (pre)
      ids[0] = order_cell(2, classes - 1, 1, 1, pick + k - 2, 0);
    ids[1] = order_cell(0, 3, 1, 1, pick + k - 1, 0);
    ids[2] = order_cell(2, classes - 1, 1, 1, pick + k, 0);
    ids[3] = order_cell(1, 3, 1, 1, pick + k + 1, 0);
    wait_until_cycle(pick);
    if (pick_queue_d1 != filler)
      fail($sformatf("bench: queue %0d picked in cycle %0d, planned the full half's filler", pick_queue_d1, pick));
    if (picks == 2) begin
      wait_until_cycle(pick + 2);
      if (pick_queue_d1 != filler && pick_queue_d1 != filler - 1)
        fail($sformatf("bench: queue %0d picked in cycle %0d, planned a filler of the full half", pick_queue_d1, pick + 2));
    end
    wait_until_cycle(pick + k + 12);
    release_until_empty(0);
    release_until_empty(1);
    for (int i = 0; i < 4; i++)
      if (ids[i] >= 0 && !out_cycle.exists(order_tag[ids[i]]) && !sb_queue_of.exists(order_tag[ids[i]]))
        fail($sformatf("cell with tag %0d of round half %0d k %0d picks %0d was neither sent on nor held",
                       order_tag[ids[i]], half, k, picks));
    refill_half(half, filler, other_queue);
  endtask

  // Half `half` full and the other half with space, then every timing of
  // the arrival against the pick of the full half
  task automatic full_half_rounds(int half);
    int filler;
    int filler_two;
    int other_queue;
    int mark;
    filler      = 3 * classes + classes - 1;
    filler_two  = 3 * classes + classes - 2;
    other_queue = 2 * classes + classes - 1;
    wait_idle(2000);
    for (int p = 0; p < PORTS; p++)
      block_port(p, 0);

    // Both halves full, the full half's cells in the two filler queues
    wait_settled();
    for (int i = 0; i < 2 * HALF_CELLS; i++) begin
      int fill_queue;
      if ((i % 2 == 0) == (int'(turn) == half))
        fill_queue = (i / 2) % 2 == 0 ? filler : filler_two;
      else
        fill_queue = other_queue;
      void'(order_cell(fill_queue / classes, fill_queue % classes, 1, 1, 0, 0));
    end
    wait_settled();
    if (free_count[0] != 0 || free_count[1] != 0 || free_count[2] != OVF_CELLS)
      fail($sformatf("bench: free counts %0d/%0d/%0d after the fill", free_count[0], free_count[1], free_count[2]));

    // Space in the other half only
    egress_hold[2] = 0;
    mark = cycle;
    while (free_count[!half] < 240 && cycle - mark < 2000)
      @(negedge core_clk);
    egress_hold[2] = 1;
    wait_cycles(40);

    for (int k = 0; k < 5; k++)
      for (int picks = 1; picks <= 2; picks++)
        for (int pre = 0; pre < 2; pre++)
          full_half_trial(half, k, picks, pre);

    for (int p = 0; p < PORTS; p++)
      egress_hold[p] = 0;
    wait_idle(6000);
  endtask

  task automatic test_overflow();
    start_run(40000);
    egress_delay     = 6;
    crossbar_delay   = 2;
    packet_min       = 1;
    packet_max       = 4;
    background_reads = 2;
    set_active_all();
    generator = GEN_RANDOM;
    fill_buffer(1400);

    // Incast on port 0 into a full buffer
    set_active_port(0);
    for (int p = 1; p < PORTS; p++)
      egress_hold[p] = 1;
    wait_cycles(900);
    for (int p = 1; p < PORTS; p++)
      egress_hold[p] = 0;
    wait_cycles(300);

    // Every port, then a full stop and a restart
    set_active_all();
    wait_cycles(400);
    for (int p = 0; p < PORTS; p++)
      egress_hold[p] = 1;
    wait_cycles(200);
    for (int p = 0; p < PORTS; p++)
      egress_hold[p] = 0;
    wait_cycles(300);
    generator = GEN_OFF;
    close_open_packets();
    wait_idle(4000);

    // Overflow conflicts on every queue
    conflict_round(4'b1100);
    conflict_round(4'b0011);

    // One half full, picks of it against arrivals bound for it
    full_half_rounds(0);
    full_half_rounds(1);
    background_reads = 0;
    wait_master_idle();
    check_no_loss();
    check_idle_credits();
    for (int h = 0; h < 2; h++) begin
      $display("coverage: half %0d full, arrival k cycles after its pick, to overflow %0d/%0d/%0d/%0d/%0d/%0d, to the half %0d/%0d/%0d/%0d/%0d/%0d",
               h, cov_full_pick[h][0][1], cov_full_pick[h][1][1], cov_full_pick[h][2][1], cov_full_pick[h][3][1],
               cov_full_pick[h][4][1], cov_full_pick[h][5][1], cov_full_pick[h][0][0], cov_full_pick[h][1][0],
               cov_full_pick[h][2][0], cov_full_pick[h][3][0], cov_full_pick[h][4][0], cov_full_pick[h][5][0]);
      $display("coverage: half %0d full, overflow read refused k cycles after its pick %0d/%0d/%0d/%0d, held cell beside an overflow write %0d",
               h, cov_full_blocked[h][0], cov_full_blocked[h][1], cov_full_blocked[h][2], cov_full_blocked[h][3],
               cov_held_overflow[h]);
      for (int k = 0; k < 3; k++)
        require(cov_full_pick[h][k][1] > 0, $sformatf("half %0d full, arrival to overflow %0d cycles after its pick", h, k));
      for (int k = 3; k < 6; k++)
        require(cov_full_pick[h][k][0] > 0, $sformatf("half %0d full, arrival to the freed cell %0d cycles after its pick", h, k));
      for (int k = 1; k < 3; k++)
        require(cov_full_blocked[h][k] > 0, $sformatf("half %0d full, overflow read refused %0d cycles after its pick", h, k));
      require(cov_held_overflow[h] > 0, $sformatf("half %0d full, held cell beside an overflow write", h));
    end
    require(cov_ovf_stored > OVF_CELLS, "overflow store in use");
    require(conflict_queue_count() == queues, "overflow conflict rule deciding the pick of every queue");
    require(cov_ovf_full > 0, "overflow store full");
    require(cov_halves_full > 0, "both halves full");
  endtask

  // -------------------------------------------------------------------------
  // Thresholds and packet drops
  // -------------------------------------------------------------------------

  // Blocks a port by taking its egress credits
  task automatic block_port(int port, int cls);
    int count_start;
    expect_write(ADDR_THRESHOLD + 12'(4 * (port * classes + cls)), THRESHOLD_RESET, 4'hF, RESP_OKAY,
                 "threshold write");
    count_start = out_port_total[port];
    egress_hold[port] = 1;
    for (int i = 0; i < EGRESS_CREDITS; i++)
      void'(order_cell(port, cls, 1, 1, 0, 0));
    while (out_port_total[port] - count_start < EGRESS_CREDITS)
      @(negedge core_clk);
    wait_queues_empty(200);
    if (egress_count[port] != 0)
      fail($sformatf("bench: port %0d still has %0d egress credits", port, egress_count[port]));
  endtask

  task automatic release_port(int port);
    egress_hold[port] = 0;
  endtask

  task automatic threshold_case(int cls, int old_value, int new_value, int offset, bit admitted);
    int          start_edge;
    int          write_edge;
    logic [31:0] arrivals_before;
    logic [31:0] drops_before;
    expect_write(ADDR_THRESHOLD + 12'(4 * cls), 32'(old_value), 4'hF, RESP_OKAY, "threshold write");
    for (int i = 0; i < 5; i++)
      void'(order_cell(0, cls, 1, 1, 0, 0));
    while (cells_in(cls) < 5)
      @(negedge core_clk);
    read_value(ADDR_ARRIVALS + 12'(4 * cls), arrivals_before);
    read_value(ADDR_DROPS + 12'(4 * cls), drops_before);
    start_edge = cycle + 4 + (cycle % 2);
    write_edge = start_edge + 4;
    void'(queue_write(ADDR_THRESHOLD + 12'(4 * cls), 32'(new_value), 4'hF, start_edge, 0, 0, 0));
    void'(order_cell(0, cls, 1, 0, write_edge + offset - 1, 0));
    void'(order_cell(0, cls, 0, 1, write_edge + offset, 0));
    wait_cycles(12);
    wait_master_idle();
    expect_read(ADDR_ARRIVALS + 12'(4 * cls), arrivals_before + (admitted ? 2 : 0), RESP_OKAY,
                "arrivals at a threshold change");
    expect_read(ADDR_DROPS + 12'(4 * cls), drops_before + (admitted ? 0 : 2), RESP_OKAY,
                "drops at a threshold change");
  endtask

  // A first cell in the cycle after a pick is admitted against the count
  // without the picked cell
  task automatic threshold_after_pick(int q, int held, int threshold);
    int port;
    int pick;
    port = q / classes;
    drain_credits(port);
    expect_write(ADDR_THRESHOLD + 12'(4 * q), 32'(held + 1), 4'hF, RESP_OKAY, "threshold write");
    for (int i = 0; i < held; i++)
      void'(order_cell(port, q % classes, 1, 1, 0, 0));
    wait_settled();
    if (cells_in(q) != held)
      fail($sformatf("bench: queue %0d holds %0d cells, planned %0d", q, cells_in(q), held));
    expect_write(ADDR_THRESHOLD + 12'(4 * q), 32'(threshold), 4'hF, RESP_OKAY, "threshold write");
    wait_settled();
    pick = pick_cycle_for(int'(cell_at(q, 0).store), cycle + 4);
    list_push(RELEASE_LIST + port, pick - 1);
    void'(order_cell(port, q % classes, 1, 1, pick, 0));
    wait_until_cycle(pick);
    if (pick_queue_d1 != q)
      fail($sformatf("bench: queue %0d picked in cycle %0d, planned queue %0d", pick_queue_d1, pick, q));
    wait_cycles(4);
    release_until_empty(port);
  endtask

  task automatic test_threshold();
    int levels [9];
    levels = '{0, 1, 2, 3, 5, 8, 13, 1023, 2047};
    start_run(20000);
    for (int q = 0; q < queues; q++)
      expect_write(ADDR_THRESHOLD + 12'(4 * q), 32'(levels[random_below(9)]), 4'hF, RESP_OKAY, "threshold write");
    egress_delay     = 24;
    crossbar_delay   = 3;
    packet_min       = 1;
    packet_max       = 6;
    background_reads = 1;
    set_active_all();
    generator = GEN_RANDOM;
    for (int i = 0; i < 30; i++) begin
      wait_cycles(40 + random_below(20));
      void'(queue_write(ADDR_THRESHOLD + 12'(4 * random_below(queues)), 32'(levels[random_below(9)]),
                        4'hF, 0, random_below(2), random_below(2), 0));
    end
    generator = GEN_OFF;
    close_open_packets();
    wait_idle(3000);
    background_reads = 0;
    wait_master_idle();

    // Threshold changes against first cells in the write cycle and the next
    block_port(0, 0);
    threshold_case(classes - 4, 6, 5, 0, 1);
    threshold_case(classes - 3, 5, 6, 1, 1);
    threshold_case(classes - 2, 6, 5, 1, 0);
    threshold_case(classes - 1, 5, 6, 0, 0);
    release_port(0);
    wait_idle(500);

    // First cells after a pick, with the count at and over the threshold
    for (int p = 0; p < PORTS; p++)
      block_port(p, 0);
    for (int q = 0; q < queues; q++) begin
      threshold_after_pick(q, 3, 3);
      threshold_after_pick(q, 4, 3);
    end
    for (int p = 0; p < PORTS; p++)
      release_port(p);
    wait_idle(500);
    check_no_loss();
    sweep_registers();
    require(cov_thr_same > 0 && cov_thr_next > 0, "first cells at and after a threshold write");
  endtask

  // -------------------------------------------------------------------------
  // Neighbour protocol errors
  // -------------------------------------------------------------------------

  task automatic test_protocol();
    int          queue_a;
    int          queue_b;
    int          queue_c;
    int          queue_e;
    logic [31:0] arrivals_a;
    logic [31:0] arrivals_b;
    logic [31:0] drops_b;
    logic [31:0] arrivals_c;
    logic [31:0] class_errors;
    logic [31:0] sequence_errors;
    logic [31:0] egress_errors;
    logic [31:0] arrivals_e;
    logic [31:0] space_before;
    int          queue_f;
    int          id_f [3];
    int          tags_d [3];
    int          ids_d  [3];
    int          id_e;
    int          tag_e;
    int          space_errors;
    int          mark;
    start_run(14000);
    egress_delay         = 8;
    crossbar_delay       = 2;
    packet_min           = 1;
    packet_max           = 5;
    bad_class_percent    = 4;
    bad_sequence_percent = 4;
    idle_junk            = 1;
    background_reads     = 1;
    set_active_all();
    generator = GEN_RANDOM;
    wait_cycles(600);
    generator            = GEN_OFF;
    bad_class_percent    = 0;
    bad_sequence_percent = 0;
    close_open_packets();
    wait_idle(2000);
    background_reads = 0;
    wait_master_idle();

    // Packet state around class and sequence errors
    queue_a = 1 * classes + 2;
    queue_b = 1 * classes + 3;
    queue_c = 2 * classes + 1;
    read_value(ADDR_ARRIVALS + 12'(4 * queue_a), arrivals_a);
    read_value(ADDR_ARRIVALS + 12'(4 * queue_b), arrivals_b);
    read_value(ADDR_DROPS + 12'(4 * queue_b), drops_b);
    read_value(ADDR_ARRIVALS + 12'(4 * queue_c), arrivals_c);
    read_value(ADDR_ERR_CLASS, class_errors);
    read_value(ADDR_ERR_SEQUENCE, sequence_errors);
    expect_write(ADDR_THRESHOLD + 12'(4 * queue_b), 0, 4'hF, RESP_OKAY, "threshold write");
    void'(order_cell(1, 2, 1, 0, 0, 0));
    void'(order_cell(1, 2, 0, 0, 0, 0));
    void'(order_cell(1, classes + 1, 1, 0, 0, 0));
    void'(order_cell(1, 2, 0, 0, 0, 0));
    void'(order_cell(1, 15, 0, 1, 0, 0));
    void'(order_cell(1, 2, 0, 1, 0, 0));
    void'(order_cell(1, 3, 1, 0, 0, 0));
    void'(order_cell(1, 3, 0, 0, 0, 0));
    void'(order_cell(1, 14, 0, 1, 0, 0));
    void'(order_cell(1, 3, 0, 0, 0, 0));
    void'(order_cell(2, 1, 0, 0, 0, 0));
    void'(order_cell(2, 1, 1, 1, 0, 0));
    void'(order_cell(2, 1, 0, 1, 0, 0));
    wait_idle(500);
    expect_write(ADDR_THRESHOLD + 12'(4 * queue_b), THRESHOLD_RESET, 4'hF, RESP_OKAY, "threshold write");
    void'(order_cell(1, 3, 1, 1, 0, 0));
    void'(order_cell(1, 3, 0, 1, 0, 0));
    wait_idle(500);
    expect_read(ADDR_ARRIVALS + 12'(4 * queue_a), arrivals_a + 4, RESP_OKAY, "packet across class errors");
    expect_read(ADDR_ARRIVALS + 12'(4 * queue_b), arrivals_b + 1, RESP_OKAY, "first cell after a refused packet");
    expect_read(ADDR_DROPS + 12'(4 * queue_b), drops_b + 3, RESP_OKAY, "refused packet");
    expect_read(ADDR_ARRIVALS + 12'(4 * queue_c), arrivals_c + 1, RESP_OKAY, "continuation without a first cell");
    expect_read(ADDR_ERR_CLASS, class_errors + 3, RESP_OKAY, "class errors");
    expect_read(ADDR_ERR_SEQUENCE, sequence_errors + 3, RESP_OKAY, "sequence errors");

    // A first cell closes an open packet held in its queue
    block_port(3, 0);
    ids_d[0] = order_cell(3, 4, 1, 0, 0, 0);
    ids_d[1] = order_cell(3, 4, 0, 0, 0, 0);
    ids_d[2] = order_cell(3, 4, 1, 1, 0, 0);
    for (int i = 0; i < 3; i++) begin
      wait_sent(ids_d[i]);
      tags_d[i] = order_tag[ids_d[i]];
    end
    wait_cycles(10);
    release_port(3);
    wait_idle(500);
    if (!out_eop.exists(tags_d[1]) || out_eop[tags_d[1]] !== 1'b1 || out_sop[tags_d[2]] !== 1'b1)
      fail("a first cell did not close the open packet in its queue (interface 4.2.1)");

    // Cells without credit into a full buffer. Queue F keeps an open
    // packet through the fill and is left out of it.
    credit_balance_check = 0;
    packet_min = 1;
    packet_max = 1;
    for (int p = 0; p < PORTS; p++)
      egress_hold[p] = 1;
    queue_f = 3 * classes + classes - 1;
    set_active_all();
    active[queue_f] = 0;
    generator = GEN_BACKLOG;
    mark = cycle;
    while (egress_count[3] != 0 && cycle - mark < 1000)
      @(negedge core_clk);
    id_f[0] = order_cell(3, classes - 1, 1, 0, 0, 0);
    wait_sent(id_f[0]);
    while (!(free_count[2] == 0 && (free_count[0] == 0 || free_count[1] == 0) && owed == 0)
           && cycle - mark < 3000)
      @(negedge core_clk);
    generator = GEN_OFF;
    wait_cycles(20);
    for (int i = 0; i < 8; i++) begin
      void'(order_cell(i % PORTS, (3 * i) % classes, 1, 1, 0, 1));
      wait_cycles(3);
    end
    wait_cycles(20);

    // A first cell dropped for space leaves its packet open. Its continuation
    // then reaches an emptied queue whose last cell left with rd_eop high,
    // and rd_sop must follow the continuation's own wr_sop.
    queue_e = 2 * classes - 1;
    mark    = cycle;
    while ((free_count[int'(turn)] != 0 || free_count[STORE_OVERFLOW] != 0) && cycle - mark < 200) begin
      void'(order_cell(0, 0, 1, 1, 0, 1));
      wait_cycles(4);
    end
    space_errors = err_space;
    void'(order_cell(1, classes - 1, 1, 0, 0, 1));
    wait_cycles(6);
    if (err_space != space_errors + 1)
      fail("bench: first cell without credit was not dropped for space");

    // The same into queue F, which holds a cell of an open packet: the
    // dropped first cell closes that packet
    while ((free_count[int'(turn)] != 0 || free_count[STORE_OVERFLOW] != 0) && cycle - mark < 400) begin
      void'(order_cell(0, 0, 1, 1, 0, 1));
      wait_cycles(4);
    end
    space_errors = err_space;
    id_f[1] = order_cell(3, classes - 1, 1, 0, 0, 1);
    wait_cycles(6);
    if (err_space != space_errors + 1)
      fail("bench: first cell without credit to queue F was not dropped for space");
    space_before    = err_space;
    sequence_errors = err_sequence;
    for (int p = 0; p < 3; p++)
      egress_hold[p] = 0;
    wait_cycles(40);
    id_f[2] = order_cell(3, classes - 1, 0, 1, 0, 0);
    wait_sent(id_f[2]);
    wait_cycles(10);
    require(cells_in(queue_f) == 2, "continuation behind a held cell of a packet closed by a dropped first cell");
    egress_hold[3] = 0;
    wait_idle(4000);
    require(err_space > 0, "cell without credit into a full buffer");
    require(last_sent_eop[queue_e] == 1, "continuation after a queue's last cell with rd_eop high");
    read_value(ADDR_ARRIVALS + 12'(4 * queue_e), arrivals_e);
    id_e = order_cell(1, classes - 1, 0, 1, 0, 0);
    wait_sent(id_e);
    tag_e = order_tag[id_e];
    wait_idle(500);

    // A first cell dropped for space still opens its packet, so its
    // continuation is stored and is no sequence error
    if (!out_sop.exists(tag_e) || out_sop[tag_e] !== 1'b0 || out_eop[tag_e] !== 1'b1)
      fail("continuation into an empty queue after its first cell was dropped for space did not leave with rd_sop low and rd_eop high (interface 4.2.2, 5.2)");
    if (!out_eop.exists(order_tag[id_f[0]]) || out_eop[order_tag[id_f[0]]] !== 1'b1)
      fail("a first cell dropped for space did not close the open packet held in its queue (interface 4.2.1)");
    if (!out_sop.exists(order_tag[id_f[2]]) || out_sop[order_tag[id_f[2]]] !== 1'b1 || out_eop[order_tag[id_f[2]]] !== 1'b1)
      fail("continuation behind a packet closed by a first cell dropped for space did not leave with rd_sop and rd_eop high (interface 4.2.2, 5.2)");
    expect_read(ADDR_ARRIVALS + 12'(4 * queue_e), arrivals_e + 1, RESP_OKAY, "continuation after a first cell dropped for space");
    expect_read(ADDR_ERR_SEQUENCE, sequence_errors, RESP_OKAY, "continuations after first cells dropped for space");
    expect_read(ADDR_ERR_SPACE, space_before, RESP_OKAY, "first cells dropped for space");

    // Every credit is back with the crossbar
    check_idle_credits();
    credit_balance_check = 1;

    // Egress credits beyond 16
    read_value(ADDR_ERR_EGRESS_CREDIT, egress_errors);
    list_push(FORCE_LIST + 2, cycle + 3);
    list_push(FORCE_LIST + 2, cycle + 6);
    wait_cycles(10);
    expect_read(ADDR_ERR_EGRESS_CREDIT, egress_errors + 2, RESP_OKAY, "egress credit pulses beyond 16");

    // A pulse into a full counter in the cycle of a pick of that port is no
    // error. The credit of the picked cell is then one too many when it
    // comes back.
    wait_idle(200);
    mark = pick_cycle_for(int'(turn), cycle + 6);
    void'(order_cell(2, 1, 1, 1, cycle + 4, 0));
    list_push(FORCE_LIST + 2, mark - 1);
    egress_hold[2] = 1;
    wait_until_cycle(mark);
    if (pick_queue_d1 != 2 * classes + 1)
      fail($sformatf("bench: queue %0d picked in cycle %0d, planned queue %0d", pick_queue_d1, mark, 2 * classes + 1));
    force_quiet_until = mark + 40;
    expect_read(ADDR_ERR_EGRESS_CREDIT, egress_errors + 2, RESP_OKAY, "egress credit pulse in the cycle of a pick");
    egress_hold[2] = 0;
    wait_idle(200);
    expect_read(ADDR_ERR_EGRESS_CREDIT, egress_errors + 3, RESP_OKAY, "credit of a cell picked against a pulse");
    mark = out_port_total[2];
    egress_hold[2] = 1;
    for (int i = 0; i < 20; i++)
      void'(order_cell(2, classes - 2, 1, 1, 0, 0));
    wait_cycles(150);
    if (out_port_total[2] - mark != EGRESS_CREDITS)
      fail($sformatf("%0d cells left port 2 after excess credits, expected %0d (interface 5.3)",
                     out_port_total[2] - mark, EGRESS_CREDITS));
    egress_hold[2] = 0;
    wait_idle(500);
    check_no_loss();
    sweep_registers();
    require(err_class > 2 && err_sequence > 2, "class and sequence errors");
  endtask

  // -------------------------------------------------------------------------
  // AXI4-Lite access
  // -------------------------------------------------------------------------

  task automatic same_register_case(int read_offset, logic [31:0] expected, string when);
    int          q;
    int          start_edge;
    int          write_id;
    int          read_id;
    q = 9;
    expect_write(ADDR_THRESHOLD + 12'(4 * q), 100, 4'hF, RESP_OKAY, "threshold write");
    wait_master_idle();
    wait_cycles(2);
    start_edge = cycle + 4 + (cycle % 2);
    write_id = queue_write(ADDR_THRESHOLD + 12'(4 * q), 200, 4'hF, start_edge, 0, 0, 0);
    read_id  = queue_read(ADDR_THRESHOLD + 12'(4 * q), start_edge + read_offset, 0);
    wait_request(write_id);
    wait_request(read_id);
    if (result_data[read_id] !== expected)
      fail($sformatf("read of a register %s its write returned %0d, expected %0d (interface 6.1)",
                     when, result_data[read_id], expected));
  endtask

  task automatic test_axi();
    logic [31:0] value;
    logic [1:0]  resp;
    logic [11:0] unmapped [7];
    int          ids [4];
    start_run(14000);
    egress_delay   = 8;
    crossbar_delay = 2;
    packet_min     = 1;
    packet_max     = 4;
    set_active_all();
    generator = GEN_RANDOM;
    wait_cycles(300);
    generator = GEN_OFF;
    close_open_packets();
    wait_idle(2000);

    // Whole map, mapped or not
    for (int address = 0; address < 12'h600; address += 4) begin
      axi_read(12'(address), value, resp);
      if (!is_mapped(12'(address)) && (value !== 0 || resp !== RESP_SLVERR))
        fail($sformatf("unmapped read of %h gave %h/%0d", address, value, resp));
    end
    unmapped = '{12'h600, 12'h7FC, 12'h800, 12'hA5C, 12'hFFC, ADDR_THRESHOLD + 12'(4 * queues), 12'h0FC};
    for (int i = 0; i < 7; i++)
      expect_read(unmapped[i], 0, RESP_SLVERR, "unmapped read");
    expect_read(12'h001, BLOCK_ID_VALUE, RESP_OKAY, "address bits 1:0 ignored");
    expect_read(12'h003, BLOCK_ID_VALUE, RESP_OKAY, "address bits 1:0 ignored");
    expect_read(12'h106, THRESHOLD_RESET, RESP_OKAY, "address bits 1:0 ignored");
    expect_read(ADDR_FREE_HALF0, HALF_CELLS, RESP_OKAY, "idle free count");
    expect_read(ADDR_FREE_OVERFLOW, OVF_CELLS, RESP_OKAY, "idle free count");

    // Configuration writes and strobes
    for (int q = 0; q < queues; q++)
      expect_write(ADDR_THRESHOLD + 12'(4 * q), 32'((q * 37 + 5) & 12'h7FF), 4'hF, RESP_OKAY, "threshold write");
    for (int q = 0; q < queues; q++)
      expect_read(ADDR_THRESHOLD + 12'(4 * q), 32'((q * 37 + 5) & 12'h7FF), RESP_OKAY, "threshold read back");
    expect_write(ADDR_THRESHOLD + 8, 32'h3FF, 4'b1111, RESP_OKAY, "strobe write");
    expect_write(ADDR_THRESHOLD + 8, 32'hFFFF_FF55, 4'b0001, RESP_OKAY, "strobe write");
    expect_read(ADDR_THRESHOLD + 8, 32'h355, RESP_OKAY, "byte 0 strobe");
    expect_write(ADDR_THRESHOLD + 8, 32'h0000_0100, 4'b0010, RESP_OKAY, "strobe write");
    expect_read(ADDR_THRESHOLD + 8, 32'h155, RESP_OKAY, "byte 1 strobe");
    expect_write(ADDR_THRESHOLD + 8, 32'hFFFF_FFFF, 4'b0000, RESP_OKAY, "strobe write");
    expect_read(ADDR_THRESHOLD + 8, 32'h155, RESP_OKAY, "no strobe");
    expect_write(ADDR_THRESHOLD + 8, 32'hFFFF_FFFF, 4'b1100, RESP_OKAY, "strobe write");
    expect_read(ADDR_THRESHOLD + 8, 32'h155, RESP_OKAY, "strobes above the width");
    expect_write(ADDR_THRESHOLD + 8, 32'hFFFF_FFFF, 4'b1111, RESP_OKAY, "strobe write");
    expect_read(ADDR_THRESHOLD + 8, 32'h7FF, RESP_OKAY, "bits above the width");
    expect_write(ADDR_THRESHOLD + 10, 32'h0000_0200, 4'b0011, RESP_OKAY, "strobe write");
    expect_read(ADDR_THRESHOLD + 8, 32'h200, RESP_OKAY, "write with address bits 1:0");

    // Read-only and unmapped writes
    expect_write(ADDR_BLOCK_ID, 32'h1234_5678, 4'hF, RESP_SLVERR, "read-only write");
    expect_write(ADDR_BLOCK_CONFIG, 32'h0, 4'hF, RESP_SLVERR, "read-only write");
    for (logic [11:0] address = ADDR_ERR_CLASS; address <= ADDR_FREE_OVERFLOW; address += 4)
      expect_write(address, 32'h0, 4'hF, RESP_SLVERR, "read-only write");
    expect_write(ADDR_OCCUPANCY, 32'h5, 4'hF, RESP_SLVERR, "read-only write");
    expect_write(ADDR_ARRIVALS + 12, 32'h5, 4'hF, RESP_SLVERR, "read-only write");
    expect_write(ADDR_DROPS + 16, 32'h5, 4'hF, RESP_SLVERR, "read-only write");
    expect_write(ADDR_DEPARTURES + 20, 32'h5, 4'hF, RESP_SLVERR, "read-only write");
    for (int i = 0; i < 7; i++)
      expect_write(unmapped[i], 32'h7, 4'hF, RESP_SLVERR, "unmapped write");
    expect_write(12'h008, 32'h7, 4'hF, RESP_SLVERR, "unmapped write");
    expect_read(ADDR_BLOCK_ID, BLOCK_ID_VALUE, RESP_OKAY, "read-only register after a write");
    for (int q = 0; q < queues; q++)
      if (q != 2)
        expect_read(ADDR_THRESHOLD + 12'(4 * q), 32'((q * 37 + 5) & 12'h7FF), RESP_OKAY,
                    "threshold after refused writes");

    // Handshake orders and back-pressure
    ids[0] = queue_write(ADDR_THRESHOLD + 24, 11, 4'hF, 0, 3, 0, 0);
    ids[1] = queue_write(ADDR_THRESHOLD + 24, 12, 4'hF, 0, 0, 4, 2);
    ids[2] = queue_write(ADDR_THRESHOLD + 24, 13, 4'hF, 0, 2, 2, 3);
    ids[3] = queue_read(ADDR_THRESHOLD + 24, 0, 4);
    for (int i = 0; i < 4; i++)
      wait_request(ids[i]);
    for (int i = 0; i < 3; i++)
      if (result_resp[ids[i]] !== RESP_OKAY)
        fail("write with delayed channels was refused");
    expect_read(ADDR_THRESHOLD + 24, 13, RESP_OKAY, "writes with delayed channels");

    // Reads and writes together, with traffic running
    background_reads = 1;
    generator        = GEN_RANDOM;
    for (int i = 0; i < 20; i++) begin
      int q;
      q = random_below(queues);
      void'(queue_write(ADDR_THRESHOLD + 12'(4 * q), 32'(THRESHOLD_RESET - i), 4'hF, 0,
                        random_below(3), random_below(3), random_below(3)));
      wait_cycles(10 + random_below(10));
    end
    generator = GEN_OFF;
    close_open_packets();
    wait_idle(2000);
    background_reads = 0;
    wait_master_idle();

    // One register read and written together
    same_register_case(-2, 100, "captured before");
    same_register_case(0, 100, "captured on the edge of");
    same_register_case(2, 200, "captured after");
    require(cov_rw_same_edge > 0, "read capture on the edge of a write");
    check_no_loss();
  endtask

  // -------------------------------------------------------------------------
  // Traffic on one port
  // -------------------------------------------------------------------------

  task automatic test_one_port();
    start_run(9000);
    egress_delay   = 5;
    crossbar_delay = 1;
    packet_min     = 1;
    packet_max     = 3;
    gap_percent    = 40;
    set_active_port(2);
    generator = GEN_RANDOM;
    wait_cycles(1200);
    clear_active();
    active[2 * classes + classes - 2] = 1;
    gap_percent = 60;
    wait_cycles(600);
    generator   = GEN_OFF;
    gap_percent = 0;
    close_open_packets();
    wait_idle(2000);
    for (int i = 0; i < 60; i++) begin
      void'(order_cell(2, random_below(classes), 1, 1, cycle + 2, 0));
      wait_cycles(1 + random_below(5));
    end
    wait_idle(2000);
    check_no_loss();
    sweep_registers();
    require(cov_idle_gap > 5, "picks of one port across an idle cycle");
  endtask

  // -------------------------------------------------------------------------
  // Directed hazards
  // -------------------------------------------------------------------------

  // Cycle P >= earliest with the head's half read in P+1
  function automatic int pick_cycle_for(int store, int earliest);
    int target;
    target = earliest;
    if (store != STORE_OVERFLOW && int'(phase_of(target)) != store)
      target++;
    return target;
  endfunction

  function automatic bit port_empty(int port);
    for (int c = 0; c < classes; c++)
      if (cells_in(port * classes + c) > 0)
        return 0;
    for (int i = 0; i < orders.size(); i++)
      if (int'(orders[i].port) == port)
        return 0;
    return !(in_valid && int'(in_cell.port) == port) && !(wr_valid && int'(wr_port) == port);
  endfunction

  // Returns held egress credits one at a time until the port's queues are empty
  task automatic release_until_empty(int port);
    int start;
    start = cycle;
    while (!port_empty(port) && cycle - start < 800) begin
      if (list_size(DUE_LIST + port) > 0 && list_size(RELEASE_LIST + port) == 0)
        list_push(RELEASE_LIST + port, cycle + 2);
      @(negedge core_clk);
    end
    if (!port_empty(port))
      fail("bench: held cells did not drain");
    wait_cycles(6);
  endtask

  task automatic arrival_after_pick(int k, int variant);
    int    q;
    int    pick;
    bit    x_last;
    bit    y_first;
    bit    y_last;
    cell_t head;
    q       = 5;
    x_last  = variant >= 2;
    y_first = variant != 0;
    y_last  = variant != 3;
    void'(order_cell(0, 5, 1, x_last, 0, 0));
    while (cells_in(q) == 0)
      @(negedge core_clk);
    wait_cycles(4);
    head = cell_at(q, 0);
    pick = pick_cycle_for(int'(head.store), cycle + 4);
    list_push(RELEASE_LIST + 0, pick - 1);
    if (variant % 2 == 1)
      list_push(RELEASE_LIST + 0, pick);
    void'(order_cell(0, 5, y_first, y_last, pick + k - 1, 0));
    if (variant == 3)
      void'(order_cell(0, 5, 0, 1, pick + k, 0));
    wait_until_cycle(pick + k + 8);
    release_until_empty(0);
    wait_cycles(6);
  endtask

  // -------------------------------------------------------------------------
  // Successor prefetch
  // -------------------------------------------------------------------------

  int prefetch_gaps;

  // A filler of port 3 moves the turn bit to the wanted half
  task automatic set_turn_to(int half);
    wait_settled();
    if (int'(turn) != half) begin
      void'(order_cell(3, 0, 1, 1, 0, 0));
      wait_settled();
    end
  endtask

  // Takes the credits that a port still holds, so that its picks follow
  // the planned releases
  task automatic drain_credits(int port);
    int guard;
    guard = 0;
    wait_settled();
    while ((egress_count[port] > 0 || eg_reg[port] || eg_credit[port] || list_size(RELEASE_LIST + port) > 0)
           && guard < 20) begin
      void'(order_cell(port, 0, 1, 1, 0, 0));
      wait_settled();
      wait_cycles(6);
      guard++;
    end
    if (guard == 20)
      fail($sformatf("bench: port %0d keeps its egress credits", port));
  endtask

  task automatic place_cell(int q, int half, int store, bit first, bit last, output int id);
    set_turn_to(half);
    id = order_cell(q / classes, q % classes, first, last, 0, 0);
    wait_settled();
    if (cells_in(q) == 0)
      fail($sformatf("bench: cell of queue %0d was not stored", q));
    else if (int'(cell_at(q, cells_in(q) - 1).store) != store)
      fail($sformatf("bench: cell of queue %0d went to store %0d, planned %0d", q,
                     cell_at(q, cells_in(q) - 1).store, store));
  endtask

  // The departures of two cells must be exactly gap cycles apart
  task automatic expect_gap(int first_id, int second_id, int gap, string what);
    int first_tag;
    int second_tag;
    int seen;
    first_tag  = order_tag[first_id];
    second_tag = order_tag[second_id];
    seen       = -1;
    if (out_cycle.exists(first_tag) && out_cycle.exists(second_tag))
      seen = out_cycle[second_tag] - out_cycle[first_tag];
    if (seen != gap)
      fail($sformatf("%s: cells with tags %0d and %0d left %0d cycles apart, expected %0d (interface 5.1)",
                     what, first_tag, second_tag, seen, gap));
    else if (gap == 2)
      prefetch_gaps++;
  endtask

  // One, two or three cells of one queue in one half, as single cells or
  // as one packet, with a credit for each from the cycle before the pick
  task automatic prefetch_lengths(int count, int half, bit packet);
    int q;
    int pick;
    int ids [3];
    q = classes - 1;
    drain_credits(0);
    for (int i = 0; i < count; i++)
      place_cell(q, half, half, !packet || i == 0, !packet || i == count - 1, ids[i]);
    pick = pick_cycle_for(half, cycle + 4);
    for (int i = 0; i < count; i++)
      list_push(RELEASE_LIST + 0, pick - 1 + i);
    wait_until_cycle(pick + 2 * count + 8);
    for (int i = 1; i < count; i++)
      expect_gap(ids[i - 1], ids[i], 2, $sformatf("queue of %0d cells in half %0d", count, half));
  endtask

  // The second and third cells in the other half leave from P+3
  task automatic prefetch_other_half(int half);
    int q;
    int pick;
    int ids [3];
    q = classes - 1;
    drain_credits(0);
    place_cell(q, half, half, 1, 1, ids[0]);
    place_cell(q, !half, !half, 1, 1, ids[1]);
    place_cell(q, !half, !half, 1, 1, ids[2]);
    pick = pick_cycle_for(half, cycle + 4);
    for (int i = 0; i < 3; i++)
      list_push(RELEASE_LIST + 0, pick - 1 + i);
    wait_until_cycle(pick + 14);
    expect_gap(ids[0], ids[1], 3, "second cell in the other half");
    expect_gap(ids[1], ids[2], 2, "third cell behind it");
  endtask

  // The only cell is picked in P while a cell of the same queue is in A1,
  // so the new cell becomes the head in R1 with its own start flag
  task automatic prefetch_pending(int half, int variant);
    int q;
    int pick;
    int first_id;
    int next_id;
    q = classes - 1;
    drain_credits(0);
    place_cell(q, half, half, 1, variant == 0, first_id);
    set_turn_to(half);
    pick = pick_cycle_for(half, cycle + 4);
    list_push(RELEASE_LIST + 0, pick - 1);
    list_push(RELEASE_LIST + 0, pick);
    next_id = order_cell(0, q % classes, variant != 1, 1, pick - 1, 0);
    wait_until_cycle(pick + 12);
    expect_gap(first_id, next_id, 2, $sformatf("arrival in the pick cycle of the only cell, variant %0d", variant));
  endtask

  // Two cells A and B in one half, A picked in P, and C for the same half in
  // A1 = P+k: linked before the refill's read (k = 0), bypassed while the
  // head moves (1) or in R2 (2), or after the queue ran empty (3). With late
  // credits B stays, so C is bypassed into a head's empty successor.
  task automatic prefetch_arrival(int half, int k, bit late);
    int q;
    int pick;
    int ids [3];
    q = classes - 1;
    drain_credits(0);
    place_cell(q, half, half, 1, 1, ids[0]);
    place_cell(q, half, half, 1, 1, ids[1]);
    set_turn_to(half);
    pick = pick_cycle_for(half, cycle + 4);
    list_push(RELEASE_LIST + 0, pick - 1);
    list_push(RELEASE_LIST + 0, late ? pick + 11 : pick);
    list_push(RELEASE_LIST + 0, late ? pick + 12 : pick + 1);
    ids[2] = order_cell(0, q % classes, 1, 1, pick + k - 1, 0);
    wait_until_cycle(pick + 26);
    if (late) begin
      expect_gap(ids[1], ids[2], 2, $sformatf("arrival at P+%0d to the successor of a waiting head", k));
    end else begin
      expect_gap(ids[0], ids[1], 2, $sformatf("second cell with an arrival at P+%0d", k));
      expect_gap(ids[1], ids[2], 2, $sformatf("arrival at P+%0d to the successor", k));
    end
  endtask

  // Ports 0 and 1 alternate, so a pick falls in every cycle of each refill
  task automatic prefetch_every_cycle(int half);
    int pick;
    int ids [6];
    drain_credits(0);
    drain_credits(1);
    set_turn_to(half);
    for (int i = 0; i < 6; i++)
      ids[i] = order_cell(i % 2, classes - 1, 1, 1, 0, 0);
    wait_settled();
    pick = pick_cycle_for(half, cycle + 4);
    for (int i = 0; i < 3; i++) begin
      list_push(RELEASE_LIST + 0, pick - 1 + i);
      list_push(RELEASE_LIST + 1, pick + i);
    end
    wait_until_cycle(pick + 16);
    for (int i = 1; i < 6; i++)
      expect_gap(ids[i - 1], ids[i], 1, "picks of ports 0 and 1 in turn");
    for (int i = 2; i < 6; i++)
      expect_gap(ids[i - 2], ids[i], 2, "picks of ports 0 and 1 in turn");
  endtask

  // Half 0 full with cells of port 2, whose egress credits are held, so that
  // every cell with the turn on half 0 goes to the overflow store
  task automatic fill_half_zero();
    wait_queues_empty(500);
    block_port(2, 0);
    wait_settled();
    for (int i = 0; i < 2 * HALF_CELLS; i++)
      if ((i % 2 == 0) == (turn == 0))
        void'(order_cell(2, 1, 1, 1, 0, 0));
      else
        void'(order_cell(3, 0, 1, 1, 0, 0));
    wait_settled();
    wait_cycles(20);
    if (free_count[0] != 0 || free_count[2] != OVF_CELLS)
      fail($sformatf("bench: free counts %0d/%0d/%0d after filling half 0", free_count[0], free_count[1],
                     free_count[2]));
  endtask

  // Overflow heads: three overflow cells back to back, then a half head A
  // with an overflow successor S whose link entry is written by C in A1 = P
  // and read by the refill in P+1, one edge before its flop holds it
  task automatic prefetch_overflow(bit next_in_overflow);
    int q;
    int pick;
    int ids [3];
    q = classes - 1;
    drain_credits(0);
    for (int i = 0; i < 3; i++)
      place_cell(q, 0, STORE_OVERFLOW, 1, 1, ids[i]);
    pick = cycle + 4;
    for (int i = 0; i < 3; i++)
      list_push(RELEASE_LIST + 0, pick - 1 + i);
    wait_until_cycle(pick + 14);
    expect_gap(ids[0], ids[1], 2, "overflow heads back to back");
    expect_gap(ids[1], ids[2], 2, "overflow heads back to back");

    place_cell(q, 1, 1, 1, 1, ids[0]);
    place_cell(q, 0, STORE_OVERFLOW, 1, 1, ids[1]);
    set_turn_to(next_in_overflow ? 0 : 1);
    pick = pick_cycle_for(1, cycle + 4);
    for (int i = 0; i < 3; i++)
      list_push(RELEASE_LIST + 0, pick - 1 + i);
    ids[2] = order_cell(0, q % classes, 1, 1, pick - 1, 0);
    wait_until_cycle(pick + 14);
    expect_gap(ids[0], ids[1], 2, "overflow successor of a half head");
    expect_gap(ids[1], ids[2], 2, "successor refilled from a forwarded overflow entry");
  endtask

  // Half 0 full of port 2 cells. X opens a packet of queue Q in half 1, and
  // the overflow store fills behind port 2. The first cell F of Q's next
  // packet is sent without credit, finds no space and closes X's packet,
  // which leaves the packet open. A port 2 pick frees one cell of half 0,
  // and X is picked in P while F's continuation C is in A1. C reaches the
  // emptied queue, so it leaves with its own start flag (low), although
  // its link entry, X's, holds the end flag.
  task automatic continuation_at_only_pick();
    int          q;
    int          pick;
    int          mark;
    int          port_mark;
    int          x_id;
    int          f_id;
    int          c_id;
    int          x_tag;
    int          c_tag;
    logic [31:0] arrivals_q;
    logic [31:0] space_errors;
    logic [31:0] sequence_errors;
    q = classes - 1;
    drain_credits(0);
    set_turn_to(1);
    mark = cycle;
    while (free_count[STORE_OVERFLOW] != OVF_CELLS && cycle - mark < 200)
      @(negedge core_clk);
    if (free_count[0] != 0 || free_count[STORE_OVERFLOW] != OVF_CELLS || turn != 1)
      fail($sformatf("bench: free counts %0d/%0d/%0d and turn %0d before the overflow fill", free_count[0],
                     free_count[1], free_count[STORE_OVERFLOW], turn));

    // X, then overflow and half 1 in turn, the last cell to the overflow store
    port_mark = out_port_total[0];
    x_id = order_cell(0, q % classes, 1, 0, 0, 0);
    for (int i = 1; i < 2 * OVF_CELLS; i++)
      if (i % 2 == 1)
        void'(order_cell(2, 1, 1, 1, 0, 0));
      else
        void'(order_cell(3, 0, 1, 1, 0, 0));
    wait_settled();
    x_tag = order_tag[x_id];
    read_value(ADDR_ARRIVALS + 12'(4 * q), arrivals_q);
    read_value(ADDR_ERR_SPACE, space_errors);
    read_value(ADDR_ERR_SEQUENCE, sequence_errors);
    if (free_count[0] != 0 || free_count[STORE_OVERFLOW] != 0 || owed != 0 || crossbar_credits != 0
        || cells_in(q) != 1 || turn != 1)
      fail($sformatf("bench: free counts %0d/%0d/%0d, %0d credits owed, queue %0d holds %0d after the overflow fill",
                     free_count[0], free_count[1], free_count[STORE_OVERFLOW], owed, q, cells_in(q)));

    // A cell without credit moves the turn to the full half 0, then F is
    // dropped. Both are sent while the block owes no credit, so the credit
    // count stays balanced once they have passed.
    credit_balance_check = 0;
    void'(order_cell(3, 0, 1, 1, 0, 1));
    wait_settled();
    f_id = order_cell(0, q % classes, 1, 0, 0, 1);
    wait_settled();
    credit_balance_check = 1;
    if (err_space != space_errors + 1 || sb_queue_of.exists(order_tag[f_id]) || cells_in(q) != 1
        || !packet_open[q] || packet_dropping[q] || !cell_at(q, 0).last)
      fail("bench: first cell without credit was not dropped for space behind X");

    // One cell of half 0 freed, and its credit with the crossbar
    list_push(RELEASE_LIST + 2, cycle + 2);
    mark = cycle;
    while (!(free_count[0] == 1 && crossbar_credits == 1) && cycle - mark < 40)
      @(negedge core_clk);
    if (free_count[0] != 1 || crossbar_credits != 1 || turn != 0)
      fail($sformatf("bench: half 0 has %0d free cells and the crossbar %0d credits after a port 2 pick",
                     free_count[0], crossbar_credits));

    // X picked in P with C in A1
    pick = pick_cycle_for(1, cycle + 4);
    list_push(RELEASE_LIST + 0, pick - 1);
    list_push(RELEASE_LIST + 0, pick);
    c_id = order_cell(0, q % classes, 0, 1, pick - 1, 0);
    wait_until_cycle(pick);
    c_tag = order_tag[c_id];
    if (pick_queue_d1 != q)
      fail($sformatf("bench: queue %0d picked in cycle %0d, planned queue %0d", pick_queue_d1, pick, q));
    if (cells_in(q) != 1 || int'(cell_at(q, 0).tag) != c_tag || !cell_at(q, 0).reached_empty
        || int'(cell_at(q, 0).store) != 0)
      fail($sformatf("bench: continuation with tag %0d was not stored in half 0 of the emptied queue %0d", c_tag, q));
    wait_until_cycle(pick + 16);

    if (out_port_total[0] - port_mark != 2)
      fail($sformatf("%0d cells left port 0 around the pick of the only cell, expected X and C", out_port_total[0] - port_mark));
    if (!out_eop.exists(x_tag) || out_sop[x_tag] !== 1'b1 || out_eop[x_tag] !== 1'b1)
      fail("only cell picked against a continuation did not leave with rd_sop and rd_eop high after its packet was closed by a first cell dropped for space (interface 4.2.1, 5.2)");
    if (!out_eop.exists(c_tag) || out_sop[c_tag] !== 1'b0 || out_eop[c_tag] !== 1'b1)
      fail("continuation in the pick cycle of its queue's only cell did not leave with its own rd_sop low and rd_eop high (interface 4.2.2, 5.2)");
    expect_gap(x_id, c_id, 3, "continuation in half 0 that became the head in R1 of the only cell's pick");
    expect_read(ADDR_ARRIVALS + 12'(4 * q), arrivals_q + 1, RESP_OKAY, "continuation after a first cell dropped for space");
    expect_read(ADDR_ERR_SPACE, space_errors + 1, RESP_OKAY, "first cell dropped for space");
    expect_read(ADDR_ERR_SEQUENCE, sequence_errors, RESP_OKAY, "continuation after a first cell dropped for space");
  endtask

  task automatic prefetch_cases();
    prefetch_gaps = 0;
    block_port(1, 0);
    for (int half = 0; half < 2; half++) begin
      for (int count = 1; count <= 3; count++) begin
        prefetch_lengths(count, half, 0);
        prefetch_lengths(count, half, 1);
      end
      prefetch_other_half(half);
      for (int variant = 0; variant < 3; variant++)
        prefetch_pending(half, variant);
      for (int k = 0; k < 4; k++) begin
        prefetch_arrival(half, k, 0);
        prefetch_arrival(half, k, 1);
      end
      prefetch_every_cycle(half);
    end
    release_port(1);

    fill_half_zero();
    prefetch_overflow(0);
    prefetch_overflow(1);
    continuation_at_only_pick();
    release_port(2);
    wait_queues_empty(3000);
    require(prefetch_gaps >= 60, $sformatf("queues picked again in P+2 (%0d seen)", prefetch_gaps));
  endtask

  task automatic test_hazards();
    int    pick;
    int    high_class;
    cell_t head;
    start_run(16000);
    high_class     = classes - 2;
    egress_delay   = 4;
    crossbar_delay = 1;
    block_port(0, 0);

    // Arrivals 0 to 3 cycles after the pick of a queue's only cell
    for (int k = 0; k < 4; k++)
      for (int variant = 0; variant < 4; variant++)
        arrival_after_pick(k, variant);

    // Link entries of one word, same queue: Q holds indices 0 and 1 of one half
    wait_queues_empty(200);
    void'(order_cell(0, high_class, 1, 1, cycle + 2, 0));
    void'(order_cell(0, 1, 1, 1, cycle + 3, 0));
    void'(order_cell(0, high_class, 1, 1, cycle + 4, 0));
    wait_cycles(10);
    head = cell_at(high_class, 0);
    pick = pick_cycle_for(int'(head.store), cycle + 4);
    list_push(RELEASE_LIST + 0, pick - 1);
    void'(order_cell(0, high_class, 1, 1, pick, 0));
    wait_until_cycle(pick + 8);
    release_until_empty(0);

    // Same word, other queue: R's tail shares the word of Q's head
    wait_queues_empty(200);
    void'(order_cell(0, high_class, 1, 1, cycle + 2, 0));
    void'(order_cell(0, 1, 1, 1, cycle + 3, 0));
    void'(order_cell(0, 3, 1, 1, cycle + 4, 0));
    void'(order_cell(0, high_class, 1, 1, cycle + 5, 0));
    wait_cycles(10);
    head = cell_at(high_class, 0);
    pick = pick_cycle_for(int'(head.store), cycle + 4);
    list_push(RELEASE_LIST + 0, pick - 1);
    void'(order_cell(0, 3, 1, 1, pick, 0));
    wait_until_cycle(pick + 8);
    release_until_empty(0);

    // Freed cell given to another queue, which links after it, then the
    // emptied queue takes a cell again
    wait_queues_empty(200);
    void'(order_cell(0, 5, 1, 1, cycle + 2, 0));
    wait_cycles(8);
    head = cell_at(5, 0);
    pick = pick_cycle_for(int'(head.store), cycle + 4);
    list_push(RELEASE_LIST + 0, pick - 1);
    void'(order_cell(1, 0, 1, 1, pick, 0));
    void'(order_cell(0, 2, 1, 0, pick + 2, 0));
    void'(order_cell(0, 2, 0, 0, pick + 3, 0));
    void'(order_cell(0, 2, 0, 1, pick + 4, 0));
    void'(order_cell(0, 5, 1, 1, pick + 5, 0));
    wait_until_cycle(pick + 12);
    release_until_empty(0);

    // Successor prefetch
    wait_queues_empty(200);
    prefetch_cases();

    // Random arrivals around emptying picks, with other ports busy
    packet_min = 1;
    packet_max = 3;
    clear_active();
    for (int q = classes; q < queues; q++)
      active[q] = 1;
    generator = GEN_RANDOM;
    for (int i = 0; i < 24; i++)
      arrival_after_pick(random_below(4), random_below(4));
    generator = GEN_OFF;
    close_open_packets();
    wait_queues_empty(2000);
    release_port(0);
    wait_idle(2000);
    check_no_loss();
    sweep_registers();
    for (int k = 0; k < 4; k++)
      require(cov_after_empty[k] > 0, $sformatf("arrival %0d cycles after an emptying pick", k));
    require(cov_first_at_only_pick > 0, "first cell in the cycle of the only cell's pick");
    require(cov_link_same_queue > 0, "link word read and written, one queue");
    require(cov_link_other_queue > 0, "link word read and written, two queues");
    require(cov_reuse_p3 > 0, "freed cell given out at P+3");
  endtask

  // -------------------------------------------------------------------------
  // Mixed random traffic
  // -------------------------------------------------------------------------

  // Shift mode leaves the flops holding the shifted pattern, so outputs are
  // not judged until both resets have acted again
  task automatic shift_then_reset();
    int release_cycle;
    // Shifting moves every flop of a netlist, outputs included, so the
    // ports are not judged until the reset that follows has acted.
    model_live       = 0;
    prediction_valid = 0;
    reg_pred_valid   = 0;
    rd_data_known    = 0;
    scan_en          = 1;
    repeat (40) begin
      scan_in = 16'(random_below(1 << 16));
      @(negedge core_clk);
    end
    scan_en           = 0;
    scan_in           = 0;
    core_reset_from   = cycle + 2;
    core_reset_length = 6;
    reg_reset_left    = 3;
    release_cycle     = cycle + 40;
    wait_until_cycle(release_cycle);
    expect_read(ADDR_BLOCK_ID, BLOCK_ID_VALUE, RESP_OKAY, "register access after shift mode");
  endtask

  task automatic test_random();
    start_run(14000);
    shift_then_reset();
    for (int i = 0; i < 8; i++)
      expect_write(ADDR_THRESHOLD + 12'(4 * random_below(queues)), 32'(4 + random_below(40)), 4'hF,
                   RESP_OKAY, "threshold write");
    idle_junk            = 1;
    bad_class_percent    = 2;
    bad_sequence_percent = 2;
    background_reads     = 1;
    for (int segment = 0; segment < 8; segment++) begin
      crossbar_delay = 1 + random_below(5);
      egress_delay   = 1 + random_below(30);
      packet_min     = 1;
      packet_max     = 1 + random_below(8);
      gap_percent    = random_below(3) * 20;
      generator      = (random_below(2) == 0) ? GEN_RANDOM : GEN_BACKLOG;
      for (int q = 0; q < MAX_QUEUES; q++)
        active[q] = (q < queues) && (random_below(4) != 0);
      for (int p = 0; p < PORTS; p++)
        egress_hold[p] = (random_below(3) == 0);
      if (random_below(2) == 0)
        void'(queue_write(ADDR_THRESHOLD + 12'(4 * random_below(queues)), 32'(random_below(60)), 4'hF, 0, 0, 0, 0));
      if (segment == 3) begin
        generator = GEN_RANDOM;
        fill_buffer(1400);
      end
      wait_cycles(400);
    end
    generator            = GEN_OFF;
    bad_class_percent    = 0;
    bad_sequence_percent = 0;
    for (int p = 0; p < PORTS; p++)
      egress_hold[p] = 0;
    close_open_packets();
    wait_idle(4000);
    background_reads = 0;
    wait_master_idle();
    check_no_loss();
    sweep_registers();
  endtask

  // -------------------------------------------------------------------------
  // Run selection
  // -------------------------------------------------------------------------

  initial begin
    longint seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace_on  = $test$plusargs("trace");
    rng_state = mix64(64'(seed));

    // Quiet pins, both resets from time 0
    classes              = DEFAULT_CLASSES;
    queues               = PORTS * DEFAULT_CLASSES;
    classes_known        = 0;
    cycle                = 0;
    error_count          = 0;
    finished             = 0;
    trace_armed          = 0;
    watchdog_cycles      = 4000;
    model_live           = 0;
    prediction_valid     = 0;
    core_low_d1          = 0;
    core_low_d2          = 0;
    core_low_age         = 0;
    in_valid             = 0;
    in_cell              = '0;
    eg_reg               = 0;
    rd_data_known        = 0;
    reg_live             = 0;
    reg_pred_valid       = 0;
    reg_in_reset         = 0;
    reg_low_d1           = 0;
    reg_low_d2           = 0;
    rdata_unchecked      = 0;
    aw_done              = 0;
    w_done               = 0;
    r_pending            = 0;
    reg_pin_rise_edge    = -1;
    next_request_id      = 0;
    master_read_state    = MASTER_IDLE;
    master_write_state   = MASTER_IDLE;
    master_rready_on     = 0;
    master_aw_on         = 0;
    master_w_on          = 0;
    master_b_on          = 0;
    background_reads     = 0;
    reg_reset_left       = 3;
    crossbar_delay       = 2;
    crossbar_credits     = 0;
    next_order_id        = 0;
    next_tag             = 1;
    generator            = GEN_OFF;
    packet_min           = 1;
    packet_max           = 1;
    gap_percent          = 0;
    bad_class_percent    = 0;
    bad_sequence_percent = 0;
    idle_junk            = 0;
    credit_balance_check = 1;
    force_quiet_until    = -1;
    window_credits       = 0;
    window_cells         = 0;
    window_axi           = 0;
    first_credit_after_reset = -1;
    cells_sent           = 0;
    egress_delay         = 4;
    core_reset_from      = 1;
    core_reset_length    = 8;
    out_total            = 0;
    cells_lost           = 0;
    for (int q = 0; q < MAX_QUEUES; q++) begin
      thresholds[q]       = THRESHOLD_RESET;
      conflict_queues[q]  = 0;
      thr_change_cycle[q] = -10;
      last_first_cycle[q] = -10;
      packet_left[q]      = 0;
      packet_first[q]     = 0;
      orphan[q]           = 0;
      active[q]           = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      egress_hold[p]    = 0;
      out_port_total[p] = 0;
    end
    for (int list = 0; list < 3 * PORTS; list++) begin
      list_first[list] = 0;
      list_count[list] = 0;
    end
    for (int q = 0; q < MAX_QUEUES; q++) begin
      cell_first[q]   = 0;
      cell_count[q]   = 0;
      expect_first[q] = 0;
      expect_count[q] = 0;
    end
    for (int k = 0; k < 4; k++)
      cov_after_empty[k] = 0;
    cov_first_at_only_pick = 0;
    cov_close_tail         = 0;
    cov_ovf_stored         = 0;
    cov_ovf_conflict       = 0;
    cov_ovf_full           = 0;
    cov_halves_full        = 0;
    cov_link_same_queue    = 0;
    cov_link_other_queue   = 0;
    cov_reuse_p3           = 0;
    cov_credit_meet        = 0;
    cov_idle_gap           = 0;
    cov_thr_same           = 0;
    cov_thr_next           = 0;
    cov_rw_same_edge       = 0;
    core_clear();
    model_live       = 0;

    core_rst_n     = 0;
    reg_rst_n      = 0;
    wr_valid       = 0;
    wr_port        = 0;
    wr_class       = 0;
    wr_sop         = 0;
    wr_eop         = 0;
    wr_data        = '0;
    eg_credit      = 0;
    s_axil_awvalid = 0;
    s_axil_awaddr  = 0;
    s_axil_wvalid  = 0;
    s_axil_wdata   = 0;
    s_axil_wstrb   = 0;
    s_axil_bready  = 0;
    s_axil_arvalid = 0;
    s_axil_araddr  = 0;
    s_axil_rready  = 0;
    scan_en        = 0;
    scan_in        = 0;

    $display("run %s, seed %0d", test_name, seed);
    case (test_name)
      "workload":   test_workload();
      "one_class":  test_one_class();
      "latency":    test_latency();
      "core_reset": test_core_reset();
      "reg_reset":  test_reg_reset();
      "overflow":   test_overflow();
      "threshold":  test_threshold();
      "protocol":   test_protocol();
      "axi":        test_axi();
      "one_port":   test_one_port();
      "hazards":    test_hazards();
      "random":     test_random();
      default: begin
        watchdog_cycles = 20;
        wait_cycles(2);
        fail({"unknown run ", test_name});
      end
    endcase
    finish_run();
  end

endmodule
