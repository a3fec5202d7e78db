Metal revision 1 of release 2.2: ABORT is also set when busy falls and the ring has copied no
records while the final level was high, and REVISION reads 0x0014 (METAL = 1).
The ring node gets one register, last_copied, and a term in ABORT's set; the specification's
"Release 2.3" section gives the rule, its cases and the argument over the synchronisers' orders.
The model holds the configuration that a case writes and the records that it expects, and no
ring register, error flag or read-only register, so it needs no change.

--- a/rtl/cde_ring.sv
+++ b/rtl/cde_ring.sv
@@ -99,6 +99,8 @@
   logic             final_seen;
   logic             final_noted;
   logic             busy_fall;
+  logic             last_copied;
+  logic             copy_evidence;
 
   // Synchronise the reset and the core levels
   cde_rst_sync #(
@@ -373,6 +375,17 @@
   assign final_noted = final_seen | (final_sync & !final_previous & busy_previous);
   assign busy_fall = busy_previous & !busy_sync;
 
+  // Note that the last run's records were copied (metal revision 1)
+  // Set while the copy acknowledge and the final level are both high, and cleared while busy or
+  // the final level is low and by the ring reset, the set winning over the clear. The register
+  // lags the copy by a cycle, and a core reset can cut the acknowledge to one cycle, so the
+  // evidence also takes the same cycle's acknowledge or rising request with the final level.
+  always_ff @(posedge ring_clk) begin
+    last_copied <= !rst & final_sync & (done_acknowledge | (last_copied & busy_sync));
+  end
+
+  assign copy_evidence = last_copied | (final_sync & (done_acknowledge | request_sync));
+
   // Set and clear the error flags
   always_ff @(posedge ring_clk) begin
     if (rst) begin
@@ -390,7 +403,7 @@
       end else if (write_accepted & (access_address == ADDRESS_ERROR) & in_data[1]) begin
         error_start_ignored <= 1'b0;
       end
-      if (busy_fall & !final_noted) begin
+      if (busy_fall & !(final_noted & copy_evidence)) begin
         error_abort <= 1'b1;
       end else if (write_accepted & (access_address == ADDRESS_ERROR) & in_data[2]) begin
         error_abort <= 1'b0;
--- a/rtl/cde_revision.sv
+++ b/rtl/cde_revision.sv
@@ -6,7 +6,7 @@
 
   // A metal-only change counts METAL up; a change of the base layers sets BASE and clears METAL.
   localparam logic [3:0] BASE = 4'd4;
-  localparam logic [3:0] METAL = 4'd0;
+  localparam logic [3:0] METAL = 4'd1;
   localparam logic [7:0] VALUE = {METAL, BASE};
 
 `ifdef CDE_TIE_CELLS
