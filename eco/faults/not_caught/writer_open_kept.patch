deliberate test bug: the ingress writer's reset branch no longer clears
open_q, so a slice comes out of a reset with the frame that was open at the
reset still marked open. Every other register of the writer is reset. The
foot discards every beat that arrives without a start beat, so the first
beat that reaches a slice after a reset is always a start beat, which sets
open_q again. No run is expected to catch it, and the checks below name the
runs that were tried.
Check: test=reset_clk | reset_clk tail after reset in slice [0-7]
Check: test=reset_clk two_state=7 | reset_clk tail after reset in slice [0-7]

--- a/rtl/pre_ingress_writer.sv
+++ b/rtl/pre_ingress_writer.sv
@@ -148,7 +148,6 @@
       write_pointer_q <= '0;
       read_pointer_q  <= '0;
       count_q         <= '0;
-      open_q          <= 1'b0;
       frame_slot_q    <= '0;
       beat_q          <= '0;
       credit_q        <= 1'b0;
