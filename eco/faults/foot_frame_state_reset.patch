deliberate test bug: the foot station's ingress frame state (kept_open,
frame_slot and beat_index) ignores the core clock reset. A frame open at a
reset stays open in the foot, so the end beat of its tail after the release
marks the old slot as having its end beat accepted, and ops to that free
slot are held at the foot instead of answered with STATE.
Check: test=reset_clk | reset_clk tail after reset in slice [0-7]: [0-9]+ of 32 READ_POINTERS to free slots unanswered after [0-9]+ cycles
Check: test=reset_clk part=tail_after_reset | reset_clk tail after reset in slice [0-7]: [0-9]+ of 32 READ_POINTERS to free slots unanswered after [0-9]+ cycles
Check: test=reset_clk two_state=7 | reset_clk tail after reset in slice [0-7]: [0-9]+ of 32 READ_POINTERS to free slots unanswered after [0-9]+ cycles

--- a/rtl/pre_foot_station.sv
+++ b/rtl/pre_foot_station.sv
@@ -414,7 +414,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (!reset_n) begin
+    if (!1'b1) begin
       kept_open  <= 1'b0;
       frame_slot <= 5'd0;
       beat_index <= 6'd0;
