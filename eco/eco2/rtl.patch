--- a/rtl/scw_skid.sv
+++ b/rtl/scw_skid.sv
@@ -7,6 +7,7 @@
   input  logic             in_valid,
   output logic             in_ready,
   input  logic [WIDTH-1:0] in_data,
+  input  logic             in_drop,
   output logic             out_valid,
   input  logic             out_ready,
   output logic [WIDTH-1:0] out_data,
@@ -19,12 +20,16 @@
   logic [WIDTH-1:0] main_data;
   logic [WIDTH-1:0] skid_data;
   logic             accept;
+  logic             keep;
   logic             main_load;
   logic             skid_valid_next;
 
+  // A dropped transfer completes its handshake but is never stored. The data registers still
+  // load on every handshake, so the drop condition stays off their enables.
   assign accept = in_valid && ready_q;
+  assign keep = accept && !in_drop;
   assign main_load = !main_valid || out_ready;
-  assign skid_valid_next = !main_load && (skid_valid || accept);
+  assign skid_valid_next = !main_load && (skid_valid || keep);
 
   // control
   always_ff @(posedge core_clk) begin
@@ -34,7 +39,7 @@
       ready_q <= 1'b0;
     end else begin
       if (main_load)
-        main_valid <= skid_valid || accept;
+        main_valid <= skid_valid || keep;
       skid_valid <= skid_valid_next;
       ready_q <= !skid_valid_next && in_enable;
     end
--- a/rtl/scw_axi_writer.sv
+++ b/rtl/scw_axi_writer.sv
@@ -55,6 +55,7 @@
     .in_valid (aw_push),
     .in_ready (aw_in_ready),
     .in_data  ({aw_line, aw_len, aw_spill}),
+    .in_drop  (1'b0),
     .out_valid(aw_out_valid),
     .out_ready(axi_awready),
     .out_data (aw_out_data),
--- a/rtl/scw_top.sv
+++ b/rtl/scw_top.sv
@@ -104,6 +104,8 @@
   assign core_reset = !core_rst_n_sync;
 
   // contribution ports
+  // A contribution with the padding key is accepted and dropped at the port registers, so it
+  // spends no credit and never reaches the router.
   logic                 flush_active_next;
   logic                 skid0_valid;
   logic                 skid1_valid;
@@ -124,6 +126,7 @@
     .in_valid (contrib0_valid),
     .in_ready (contrib0_ready_q),
     .in_data  ({contrib0_key, contrib0_psum}),
+    .in_drop  (contrib0_key == PADDING_KEY),
     .out_valid(skid0_valid),
     .out_ready(port0_send),
     .out_data (skid0_data),
@@ -137,6 +140,7 @@
     .in_valid (contrib1_valid),
     .in_ready (contrib1_ready_q),
     .in_data  ({contrib1_key, contrib1_psum}),
+    .in_drop  (contrib1_key == PADDING_KEY),
     .out_valid(skid1_valid),
     .out_ready(port1_send),
     .out_data (skid1_data),
