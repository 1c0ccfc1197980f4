ECO of release 1.1: a TRANSMIT of a READY slot whose frame is shorter than
60 bytes faults with status LENGTH (5). Applied by make to a copy of rtl/.

--- a/rtl/pre_pointer_unit.sv
+++ b/rtl/pre_pointer_unit.sv
@@ -95,6 +95,7 @@
   localparam logic [2:0] STATUS_BOUNDS    = 3'd2;
   localparam logic [2:0] STATUS_ADJUST    = 3'd3;
   localparam logic [2:0] STATUS_OPCODE    = 3'd4;
+  localparam logic [2:0] STATUS_LENGTH    = 3'd5;
 
   localparam logic [1:0] SLOT_FREE        = 2'd0;
   localparam logic [1:0] SLOT_FILLING     = 2'd1;
@@ -103,6 +104,7 @@
 
   localparam int         MIN_HEADER       = 14;
   localparam int         SLOT_BYTES       = 2048;
+  localparam int         MIN_FRAME        = 60;
 
   logic                  reset_n_q;
   logic [3:0][11:0]      meta_q;
@@ -202,6 +204,19 @@
 
   assign adjust_ok = (is_head && head_ok) || (is_tail && tail_ok) || (is_meta && meta_ok);
 
+  // Frame length of each slot, compared from the slot's own registers so
+  // that the compare does not wait for the slot multiplexer
+  logic [3:0] slot_short;
+  logic       length_ok;
+
+  always_comb begin
+    for (int slot = 0; slot < 4; slot++) begin
+      slot_short[slot] = (signed'({6'd0, end_q[slot]}) - signed'({6'd0, data_q[slot]}) - 18'(MIN_FRAME) < 0);
+    end
+  end
+
+  assign length_ok = !slot_short[issue_slot];
+
   logic [2:0] status;
 
   always_comb begin
@@ -209,6 +224,8 @@
       status = STATUS_OPCODE;
     end else if (!state_ok) begin
       status = STATUS_STATE;
+    end else if (is_transmit && !length_ok) begin
+      status = STATUS_LENGTH;
     end else if ((is_load || is_store) && !bounds_ok) begin
       status = STATUS_BOUNDS;
     end else if (is_adjust && !adjust_ok) begin
