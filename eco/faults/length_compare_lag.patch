deliberate test bug: the pointer unit judges a TRANSMIT's length from copies
of data and end that follow the slot's pointers one cycle late after an
ADJUST (a new frame's pointers are taken at once). A TRANSMIT right behind
a resize of its slot is then judged on the old length. The op protocol
models cannot show this, since they never issue an op to an adjust's slot
in the next cycle.
Check: test=length | BENCH FAIL cycle [0-9]+: tag [0-9]+ op 6 slot [0-3]: status [05] rdata 0+, expected status [05]
Check: test=ops,length | BENCH FAIL cycle [0-9]+: tag [0-9]+ op 6 slot [0-3]: status [05] rdata 0+, expected status [05]

--- a/rtl/pre_pointer_unit.sv
+++ b/rtl/pre_pointer_unit.sv
@@ -207,11 +207,25 @@
   // Frame length of each slot, compared from the slot's own registers so
   // that the compare does not wait for the slot multiplexer
   logic [3:0] slot_short;
+  logic [3:0][11:0] data_lag_q;
+  logic [3:0][11:0] end_lag_q;
+
+  always_ff @(posedge clk) begin
+    for (int slot = 0; slot < 4; slot++) begin
+      if (ready_valid && (ready_slot == 2'(slot))) begin
+        data_lag_q[slot] <= 12'd256;
+        end_lag_q[slot]  <= ready_end;
+      end else begin
+        data_lag_q[slot] <= data_q[slot];
+        end_lag_q[slot]  <= end_q[slot];
+      end
+    end
+  end
   logic       length_ok;
 
   always_comb begin
     for (int slot = 0; slot < 4; slot++) begin
-      slot_short[slot] = (signed'({6'd0, end_q[slot]}) - signed'({6'd0, data_q[slot]}) - 18'(MIN_FRAME) < 0);
+      slot_short[slot] = (signed'({6'd0, end_lag_q[slot]}) - signed'({6'd0, data_lag_q[slot]}) - 18'(MIN_FRAME) < 0);
     end
   end
 
