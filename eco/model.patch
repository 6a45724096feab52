# ==========================================================================
# model.patch -- incast ECO, reference model
# ==========================================================================
--- a/model/pbuf_model.py
+++ b/model/pbuf_model.py
@@ -8,6 +8,7 @@
 CLASSES         = 6
 HALF_CELLS      = 512
 OVF_CELLS       = 64
+CROWDED_CELLS   = 48
 EGRESS_CREDITS  = 16
 RD_LATENCY      = 4
 CORE_RST_CYCLES = 2
@@ -129,6 +130,7 @@
         self.a2_cell    = None
         self.hold_cell  = None
         self.free       = [HALF_CELLS, HALF_CELLS, OVF_CELLS]
+        self.crowded    = False
         self.release    = [None, None]
         old = getattr(self, "queues", None)
         self.queues     = [Queue(old[index] if old else None) for index in range(self.queue_count)]
@@ -257,6 +259,7 @@
 
         space = min(self.free[0], self.free[1]) + self.free[OVERFLOW]
         a1_valid = self.input_reg is not None
+        crowded = OVF_CELLS - self.free[OVERFLOW] > CROWDED_CELLS
 
         self._write_cells()
         self._check_successors()
@@ -310,6 +313,8 @@
         else:
             self.rd_valid = 0
 
+        self.crowded = crowded
+
         # pointer and last port
         if read is not None:
             self.last_port = read[0]
@@ -379,11 +384,21 @@
     def _select(self):
         overflow_free = not (self.input_reg is not None and self.free[self.turn] == 0)
         for klass in range(self.classes - 1, -1, -1):
+            candidates = []
             for offset in range(PORTS):
                 port = (self.pointer + offset) % PORTS
                 queue_index = port * self.classes + klass
                 if self._eligible(queue_index, port, overflow_free):
-                    return queue_index
+                    candidates.append(queue_index)
+            if not candidates:
+                continue
+            # a crowded overflow store puts its heads first within the class
+            if self.crowded:
+                overflow = [queue_index for queue_index in candidates
+                            if self.queues[queue_index].cells[0].store == OVERFLOW]
+                if overflow:
+                    return overflow[0]
+            return candidates[0]
         return None
 
     def _take(self, queue_index):
