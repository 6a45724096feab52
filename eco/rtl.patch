# ==========================================================================
# rtl.patch -- incast ECO, pair selector and its free count input
# ==========================================================================
--- a/rtl/pbuf.sv
+++ b/rtl/pbuf.sv
@@ -351,6 +351,7 @@
     .ready_overflow     (ready_overflow),
     .turn               (turn),
     .overflow_busy_next (overflow_busy_next),
+    .free_overflow      (free_count_overflow),
     .credit_available   (credit_available),
     .eg_credit          (eg_credit),
     .phase              (phase),
--- a/rtl/pbuf_pair_selector.sv
+++ b/rtl/pbuf_pair_selector.sv
@@ -19,6 +19,9 @@
   input  logic                   turn,
   input  logic [1:0]             overflow_busy_next,
 
+  // Overflow store fill
+  input  logic [FREE_OVERFLOW_WIDTH-1:0] free_overflow,
+
   // Egress credits
   input  logic [PORTS-1:0]       credit_available,
   input  logic [PORTS-1:0]       eg_credit,
@@ -44,6 +47,11 @@
   (* keep *) logic [PORTS-1:0] overflow_busy_half0;
   (* keep *) logic [PORTS-1:0] overflow_busy_half1;
   (* keep *) logic [PORTS-1:0] overflow_free;
+  logic                        overflow_crowded;
+
+  // The crowded flag follows the registered free count one cycle later,
+  // so that no term of the write port enters the selector loop.
+  localparam int CROWDED_CELLS = 48;
 
   always_ff @(posedge clk)
     if (rst) begin
@@ -52,11 +60,13 @@
       pointer             <= PORTS'(1);
       overflow_busy_half0 <= '0;
       overflow_busy_half1 <= '0;
+      overflow_crowded    <= 1'b0;
     end else begin
       phase               <= !phase;
       port_ok             <= ~pick_port & (credit_available | eg_credit);
       overflow_busy_half0 <= {PORTS{overflow_busy_next[0]}};
       overflow_busy_half1 <= {PORTS{overflow_busy_next[1]}};
+      overflow_crowded    <= free_overflow < FREE_OVERFLOW_WIDTH'(OVERFLOW_CELLS - CROWDED_CELLS);
 
       if (pick_valid)
         pointer <= {pick_port[PORTS-2:0], pick_port[PORTS-1]};
@@ -64,12 +74,37 @@
 
   assign overflow_free = turn ? ~overflow_busy_half1 : ~overflow_busy_half0;
 
+  // Overflow heads first
+  // While the overflow store is crowded, a class with an eligible overflow
+  // head hides its half heads, so that only its overflow heads reach the
+  // round robin. A queue's head is in a half or in the overflow store, never
+  // both, so the class search itself is unchanged.
+  // Every port's copy of overflow_free holds the same value, so the class
+  // term is formed from registers alone and the queue's own copy, which
+  // follows the turn late in the cycle, enters at the last gate.
+  logic [CLASSES-1:0]           class_overflow;
+  (* keep *) logic [QUEUES-1:0] half_ready;
+
+  for (genvar class_index = 0; class_index < CLASSES; class_index++) begin : g_overflow_class
+    logic [PORTS-1:0] heads;
+
+    for (genvar port = 0; port < PORTS; port++) begin : g_head
+      assign heads[port] = port_ok[port] && ready_overflow[port * CLASSES + class_index];
+    end
+
+    assign class_overflow[class_index] = overflow_crowded && |heads;
+  end
+
+  for (genvar queue = 0; queue < QUEUES; queue++) begin : g_half_ready
+    assign half_ready[queue] = ready_half[queue] && !(class_overflow[queue % CLASSES] && overflow_free[queue / CLASSES]);
+  end
+
   // Eligibility
   (* keep *) logic [QUEUES-1:0] eligible;
 
   for (genvar queue = 0; queue < QUEUES; queue++) begin : g_queue
     assign eligible[queue] = port_ok[queue / CLASSES]
-                          && (ready_half[queue] || (ready_overflow[queue] && overflow_free[queue / CLASSES]));
+                          && (half_ready[queue] || (ready_overflow[queue] && overflow_free[queue / CLASSES]));
   end
 
   // Ports passed over by the round robin
