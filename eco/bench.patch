# ==========================================================================
# bench.patch -- incast ECO, testbench and incast run
# ==========================================================================
--- a/tb/pbuf_tb.sv
+++ b/tb/pbuf_tb.sv
@@ -285,6 +285,11 @@
   int           cov_full_blocked [2][6];
   int           cov_held_overflow [2];
   int           full_pick_cycle  [2];
+  bit           crowded;
+  int           crowded_count;
+  int           cov_crowd_won    [OVF_CELLS+1];
+  int           cov_crowd_plain  [OVF_CELLS+1];
+  int           cov_crowd_late   [2];
   bit           held_last;
   int           window_credits;
   int           window_cells;
@@ -437,6 +442,8 @@
     link_read_valid = 0;
     held_last       = 0;
     full_pick_cycle = '{-100, -100};
+    crowded         = 0;
+    crowded_count   = 0;
     pred_wr_credit  = 0;
     pred_rd_valid   = 0;
     pred_rd_port    = 0;
@@ -480,15 +487,37 @@
     return head.store == 2'(STORE_OVERFLOW) && !overflow_busy;
   endfunction
 
-  // Highest class, then round robin over ports
-  function automatic int select_pick(bit overflow_busy);
-    for (int c = classes - 1; c >= 0; c--)
-      for (int k = 0; k < PORTS; k++)
-        if (queue_eligible(((round_robin + k) % PORTS) * classes + c, overflow_busy))
-          return ((round_robin + k) % PORTS) * classes + c;
+  // Highest class, then overflow heads while the store is crowded, then
+  // round robin over ports
+  function automatic int select_pick(bit overflow_busy, bit overflow_first);
+    for (int c = classes - 1; c >= 0; c--) begin
+      int first;
+      first = -1;
+      for (int k = 0; k < PORTS; k++) begin
+        int q;
+        q = ((round_robin + k) % PORTS) * classes + c;
+        if (queue_eligible(q, overflow_busy)) begin
+          if (overflow_first && cell_at(q, 0).store == 2'(STORE_OVERFLOW))
+            return q;
+          if (first < 0)
+            first = q;
+        end
+      end
+      if (first >= 0)
+        return first;
+    end
     return -1;
   endfunction
 
+  // An overflow head of the class of q that is eligible
+  function automatic bit overflow_rival(int q, bit overflow_busy);
+    for (int p = 0; p < PORTS; p++)
+      if (queue_eligible(p * classes + q % classes, overflow_busy)
+          && cell_at(p * classes + q % classes, 0).store == 2'(STORE_OVERFLOW))
+        return 1;
+    return 0;
+  endfunction
+
   // One core cycle outside reset
   function automatic void core_advance();
     int    space;
@@ -507,20 +536,35 @@
     bit    admitted;
     cell_t old_tail;
     bit    old_tail_valid;
+    int    held_overflow;
+    int    plain_q;
 
     space       = ((free_count[0] < free_count[1]) ? free_count[0] : free_count[1]) + free_count[2];
+    held_overflow = OVF_CELLS - free_count[STORE_OVERFLOW];
     credit_next = (owed < space);
     a1_valid    = in_valid;
 
     // Pick
     overflow_busy = a1_valid && (free_count[int'(turn)] == 0);
-    pick_q        = select_pick(overflow_busy);
+    pick_q        = select_pick(overflow_busy, crowded);
+    plain_q       = select_pick(overflow_busy, 0);
+    if (crowded && pick_q != plain_q) begin
+      cov_crowd_won[crowded_count]++;
+      if (held_overflow <= 48)
+        cov_crowd_late[0]++;
+    end
+    if (!crowded && plain_q >= 0 && cell_at(plain_q, 0).store != 2'(STORE_OVERFLOW)
+        && overflow_rival(plain_q, overflow_busy)) begin
+      cov_crowd_plain[crowded_count]++;
+      if (held_overflow > 48)
+        cov_crowd_late[1]++;
+    end
     if (pick_q >= 0 && cell_at(pick_q, 0).store != 2'(STORE_OVERFLOW)
         && free_count[int'(cell_at(pick_q, 0).store)] == 0)
       full_pick_cycle[int'(cell_at(pick_q, 0).store)] = cycle;
     if (overflow_busy) begin
       int unblocked;
-      unblocked = select_pick(0);
+      unblocked = select_pick(0, crowded);
       if (unblocked != pick_q) begin
         cov_ovf_conflict++;
         conflict_queues[unblocked] = 1;
@@ -696,6 +740,8 @@
     end
 
     // Selector state
+    crowded       = held_overflow > 48;
+    crowded_count = held_overflow;
     pick_queue_d2 = pick_queue_d1;
     pick_queue_d1 = pick_q;
     if (pick_q >= 0)
@@ -2667,6 +2713,88 @@
   endtask
 
   // -------------------------------------------------------------------------
+  // Incast into the overflow store
+  // -------------------------------------------------------------------------
+
+  // Ports 1 and 3 keep half heads in class cls, ports 0 and 2 send a burst
+  // of that class into the overflow store once the halves are full, and
+  // then all four drain together. Two burst ports let an overflow head win
+  // in the cycle after another one's pick, which the port rule would
+  // exclude for a single port. The burst ports' credits are used up first,
+  // so that the burst stays stored until the release. The burst leaves
+  // spare cells of the overflow store free, since fillers may have spilled
+  // into it.
+  task automatic incast_round(int cls, int spare, int delay);
+    int start;
+    int burst;
+    egress_delay = delay;
+    for (int p = 0; p < PORTS; p++)
+      egress_hold[p] = 1;
+    for (int k = 0; k < EGRESS_CREDITS; k++) begin
+      void'(order_cell(0, 0, 1, 1, 0, 0));
+      void'(order_cell(2, 0, 1, 1, 0, 0));
+    end
+    for (int k = 0; k < 40; k++) begin
+      void'(order_cell(1, cls, 1, 1, 0, 0));
+      void'(order_cell(3, cls, 1, 1, 0, 0));
+    end
+    while (orders.size() > 0)
+      @(negedge core_clk);
+
+    // Halves filled from port 3 in the lowest class
+    clear_active();
+    active[3 * classes] = 1;
+    packet_min = 1;
+    packet_max = 1;
+    generator  = GEN_RANDOM;
+    start      = cycle;
+    while (!(free_count[0] == 0 && free_count[1] == 0) && cycle - start < 2500)
+      @(negedge core_clk);
+    generator = GEN_OFF;
+    wait_cycles(8);
+
+    burst = free_count[STORE_OVERFLOW] - spare;
+    for (int k = 0; k < burst; k++)
+      void'(order_cell((k % 2) * 2, cls, 1, 1, 0, 0));
+    while (orders.size() > 0)
+      @(negedge core_clk);
+    wait_cycles(8);
+    require(OVF_CELLS - free_count[STORE_OVERFLOW] > 48, "incast burst holding more than 48 overflow cells");
+
+    for (int p = 0; p < PORTS; p++)
+      egress_hold[p] = 0;
+    wait_idle(4000);
+  endtask
+
+  task automatic test_incast();
+    int won_above;
+    int plain_below;
+    watchdog_cycles = cycle + 16000;
+    incast_round(classes - 1, 0, 6);
+    incast_round(classes - 2, 6, 9);
+    incast_round(classes - 1, 12, 12);
+    won_above   = 0;
+    plain_below = 0;
+    for (int n = 0; n <= OVF_CELLS; n++) begin
+      if (n > 48)
+        won_above += cov_crowd_won[n];
+      else
+        plain_below += cov_crowd_plain[n];
+    end
+    $display("coverage: crowded overflow heads beat half heads %0d times (%0d at 49 cells), half heads beat overflow heads at 48 cells or fewer %0d times (%0d at 48)",
+             won_above, cov_crowd_won[49], plain_below, cov_crowd_plain[48]);
+    $display("coverage: flag one cycle behind the count, set at 48 %0d, clear at 49 %0d",
+             cov_crowd_late[0], cov_crowd_late[1]);
+    require(won_above > 0, "overflow head winning its class while crowded");
+    require(cov_crowd_won[49] > 0, "overflow head winning its class at 49 cells");
+    require(plain_below > 0, "half head winning its class over an overflow head at 48 cells or fewer");
+    require(cov_crowd_plain[48] > 0, "half head winning its class over an overflow head at 48 cells");
+    require(cov_crowd_late[0] > 0, "flag still set in the cycle after the count fell to 48");
+    check_no_loss();
+    check_idle_credits();
+  endtask
+
+  // -------------------------------------------------------------------------
   // Thresholds and packet drops
   // -------------------------------------------------------------------------
 
@@ -3842,6 +3970,11 @@
     cov_thr_same           = 0;
     cov_thr_next           = 0;
     cov_rw_same_edge       = 0;
+    for (int n = 0; n <= OVF_CELLS; n++) begin
+      cov_crowd_won[n]   = 0;
+      cov_crowd_plain[n] = 0;
+    end
+    cov_crowd_late = '{0, 0};
     core_clear();
     model_live       = 0;
 
@@ -3873,7 +4006,10 @@
       "latency":    test_latency();
       "core_reset": test_core_reset();
       "reg_reset":  test_reg_reset();
-      "overflow":   test_overflow();
+      "overflow":   begin
+        test_overflow();
+        test_incast();
+      end
       "threshold":  test_threshold();
       "protocol":   test_protocol();
       "axi":        test_axi();
