Metal revision 2 of release 2.2: the ring withdraws the start request a ring cycle before a ring
reset takes the configuration registers to their defaults, so that the core never accepts a start
with configuration values that nobody wrote, and REVISION reads 0x0024 (METAL = 2). The patch
holds metal revision 1's change as well, so it applies to release 2.2's sources.
The ring's reset synchroniser gives its first stage's level as rst_next, and pending takes it as a
second reset. The specification's "Release 2.4" section gives the argument over the clocks.
The model holds the configuration that a case writes and the records that it expects, and no
ring register or reset, so it needs no change.

--- a/rtl/cde.sv
+++ b/rtl/cde.sv
@@ -106,7 +106,8 @@
   ) u_rst_sync (
     .clk      (clk),
     .rst_n_in (rst_n),
-    .rst      (rst)
+    .rst      (rst),
+    .rst_next ()
   );
 
   // Capture the frame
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
@@ -51,6 +51,7 @@
   localparam logic [15:0] IDENTIFIER = 16'hCDE1;
 
   logic             rst;
+  logic             rst_next;
   logic             busy_sync;
   logic             final_sync;
   logic             request_sync;
@@ -99,6 +100,8 @@
   logic             final_seen;
   logic             final_noted;
   logic             busy_fall;
+  logic             last_copied;
+  logic             copy_evidence;
 
   // Synchronise the reset and the core levels
   cde_rst_sync #(
@@ -106,7 +109,8 @@
   ) u_rst_sync (
     .clk      (ring_clk),
     .rst_n_in (ring_rst_n),
-    .rst      (rst)
+    .rst      (rst),
+    .rst_next (rst_next)
   );
 
   cde_sync #(
@@ -324,8 +328,12 @@
   assign pilot_data = {pilot_data3, pilot_data2, pilot_data1, pilot_data0};
 
   // Track the start request
+  // The request falls a ring cycle before a ring reset takes the configuration to its defaults,
+  // because the core sees the request three of its cycles late and copies the configuration when
+  // it accepts (metal revision 2). Nothing else sees the early fall, since the ring's output is
+  // gated and every register it could reach is reset on the next edge.
   always_ff @(posedge ring_clk) begin
-    if (rst) begin
+    if (rst | rst_next) begin
       pending <= 1'b0;
     end else if (start_accepted) begin
       pending <= 1'b1;
@@ -373,6 +381,17 @@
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
@@ -390,7 +409,7 @@
       end else if (write_accepted & (access_address == ADDRESS_ERROR) & in_data[1]) begin
         error_start_ignored <= 1'b0;
       end
-      if (busy_fall & !final_noted) begin
+      if (busy_fall & !(final_noted & copy_evidence)) begin
         error_abort <= 1'b1;
       end else if (write_accepted & (access_address == ADDRESS_ERROR) & in_data[2]) begin
         error_abort <= 1'b0;
--- a/rtl/cde_rst_sync.sv
+++ b/rtl/cde_rst_sync.sv
@@ -5,7 +5,8 @@
 ) (
   input  logic clk,
   input  logic rst_n_in,
-  output logic rst
+  output logic rst,
+  output logic rst_next
 );
 
   logic [STAGES-1:0] stage;
@@ -16,5 +17,6 @@
   end
 
   assign rst = !stage[STAGES-1];
+  assign rst_next = !stage[STAGES-2];
 
 endmodule
