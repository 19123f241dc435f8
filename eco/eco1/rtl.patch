--- a/rtl/scw_router.sv
+++ b/rtl/scw_router.sv
@@ -33,13 +33,30 @@
   assign onehot0 = NUM_SLICES'(1) << slice0;
   assign onehot1 = NUM_SLICES'(1) << slice1;
 
-  // credit check and fixed priority
+  // credit check
   for (genvar j = 0; j < NUM_SLICES; j++) begin : g_available
     assign available[j] = (credit_count[j] != '0) || credit_return[j];
   end
 
-  assign port0_send = port0_valid && available[slice0];
-  assign port1_send = port1_valid && available[slice1] && !(port0_send && slice0 == slice1);
+  // per-slice round-robin
+  // A tie is both heads on one slice with a credit there. The port that lost the last tie at
+  // that slice wins the next one.
+  logic [NUM_SLICES-1:0] port1_turn;
+  logic                  tie;
+  logic                  port1_wins;
+
+  assign tie = port0_valid && port1_valid && slice0 == slice1 && available[slice0];
+  assign port1_wins = tie && port1_turn[slice0];
+
+  always_ff @(posedge core_clk) begin
+    if (core_rst)
+      port1_turn <= '0;
+    else if (tie)
+      port1_turn[slice0] <= !port1_turn[slice0];
+  end
+
+  assign port0_send = port0_valid && available[slice0] && !port1_wins;
+  assign port1_send = port1_valid && available[slice1] && !(tie && !port1_wins);
   assign lane0_target = port0_send ? onehot0 : '0;
   assign lane1_target = port1_send ? onehot1 : '0;
 
