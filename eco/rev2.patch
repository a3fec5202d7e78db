Metal revision 2 of release 2.2: the start request to the core falls as the ring's synchronised
reset asserts, a ring cycle before the configuration registers take their defaults, so that the
core never accepts a start with configuration values that nobody wrote, and REVISION reads 0x0024
(METAL = 2). The patch holds metal revision 1's change as well, so it applies to release 2.2's
sources. The specification's "Release 2.4" section gives the argument over the clocks.
The model holds the configuration that a case writes and the records that it expects, and no
ring register or reset, so it needs no change.

--- a/rtl/cde_revision.sv
+++ b/rtl/cde_revision.sv
@@ -6,7 +6,7 @@
 
   // A metal-only change counts METAL up; a change of the base layers sets BASE and clears METAL.
   localparam logic [3:0] BASE = 4'd4;
-  localparam logic [3:0] METAL = 4'd0;
+  localparam logic [3:0] METAL = 4'd2;
   localparam logic [7:0] VALUE = {METAL, BASE};
 
 `ifdef CDE_TIE_CELLS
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
@@ -334,7 +336,11 @@
     end
   end
 
-  assign start_request = pending;
+  // Withdraw the request as the reset asserts (metal revision 2)
+  // The registers take their defaults a ring cycle after the synchronised reset asserts, and the
+  // core sees the request a few of its cycles late and copies the configuration when it accepts,
+  // so the request to the core falls first.
+  assign start_request = pending & !rst;
 
   // Copy the records on the rising request
   always_ff @(posedge ring_clk) begin
@@ -373,6 +379,17 @@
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
@@ -390,7 +407,7 @@
       end else if (write_accepted & (access_address == ADDRESS_ERROR) & in_data[1]) begin
         error_start_ignored <= 1'b0;
       end
-      if (busy_fall & !final_noted) begin
+      if (busy_fall & !(final_noted & copy_evidence)) begin
         error_abort <= 1'b1;
       end else if (write_accepted & (access_address == ADDRESS_ERROR) & in_data[2]) begin
         error_abort <= 1'b0;
