--- a/rtl/scw_ahb_slave.sv
+++ b/rtl/scw_ahb_slave.sv
@@ -67,11 +67,18 @@ module scw_ahb_slave (
 
   assign accept = hreadyout_q && transfer;
 
-  // the bus leaves reset up to two edges before the synchronizer releases this slave, since masters drive IDLE
-  // only while fabric_rst_n is low. a transfer in those cycles is served, and so is an error response already begun
+  // The bus may start a transfer in the first cycle after fabric_rst_n rises, two edges before the synchronizer
+  // releases this slave, and that transfer is served. window_idle_q is low at the edge after one was taken under
+  // fabric_rst, and only then does the reset spare an error response already begun. The register loads at every
+  // edge, so with the master driving IDLE while fabric_rst_n is low, the slave is reset at each edge of the
+  // reset but that one, whatever its state.
+  logic window_idle_q;
   logic hold_reset;
 
-  assign hold_reset = fabric_rst && !transfer && (state != ERROR_FIRST);
+  assign hold_reset = fabric_rst && !transfer && (window_idle_q || state != ERROR_FIRST);
+
+  always_ff @(posedge fabric_clk)
+    window_idle_q <= !(fabric_rst && transfer);
 
   always_ff @(posedge fabric_clk) begin
     if (hold_reset) begin
