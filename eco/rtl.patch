--- a/rtl/cde.sv
+++ b/rtl/cde.sv
@@ -80,6 +80,7 @@
   logic [27:0]                      best_magnitude;
   logic [27:0]                      left_magnitude;
   logic [27:0]                      right_magnitude;
+  logic                             best_equal;
 
   logic                             queue_room;
   logic [3:0][63:0]                 held_records;
@@ -272,7 +273,8 @@
     .best_slope      (best_slope),
     .best_magnitude  (best_magnitude),
     .left_magnitude  (left_magnitude),
-    .right_magnitude (right_magnitude)
+    .right_magnitude (right_magnitude),
+    .best_equal      (best_equal)
   );
 
   // Queue the records
@@ -290,6 +292,7 @@
     .best_magnitude  (best_magnitude),
     .left_magnitude  (left_magnitude),
     .right_magnitude (right_magnitude),
+    .best_equal      (best_equal),
     .records_hold    (records_hold),
     .res_valid       (res_valid),
     .res_data        (res_data),
--- a/rtl/cde_peak.sv
+++ b/rtl/cde_peak.sv
@@ -18,7 +18,8 @@
   output logic [SLOPE_W-1:0] best_slope,
   output logic [ACC_W-1:0] best_magnitude,
   output logic [ACC_W-1:0] left_magnitude,
-  output logic [ACC_W-1:0] right_magnitude
+  output logic [ACC_W-1:0] right_magnitude,
+  output logic best_equal
 );
 
   localparam int COUNT_W = $clog2(LANES + 1);
@@ -142,6 +143,20 @@
     end
   end
 
+  // Note a later hypothesis in range with exactly the best's magnitude
+  // The best is the first strictly greatest, so every such hypothesis comes after it. The one just
+  // after a taken hypothesis is its right neighbour, which RIGHT already shows, so it is skipped.
+  logic equal;
+
+  always_ff @(posedge peak_clk) begin
+    if (take)
+      equal <= 1'b0;
+    else if (valid_stage[4] && in_range && !right_pending && magnitude == best_magnitude)
+      equal <= 1'b1;
+  end
+
+  assign best_equal = equal;
+
   always_ff @(posedge peak_clk) begin
     if (rst || sweep_start)
       right_pending <= 1'b0;
--- a/rtl/cde_result.sv
+++ b/rtl/cde_result.sv
@@ -16,6 +16,7 @@
   input  logic [ACC_W-1:0]         best_magnitude,
   input  logic [ACC_W-1:0]         left_magnitude,
   input  logic [ACC_W-1:0]         right_magnitude,
+  input  logic                     best_equal,
   input  logic                     records_hold,
   output logic                     res_valid,
   output logic [RECORD_W-1:0]      res_data,
@@ -41,7 +42,7 @@
   logic                           queue_clk;
 
   // Form the two records of a sweep
-  assign best_record = {sweep_dgd, 1'b0, run_number, best_index, best_slope, 1'b0, best_magnitude};
+  assign best_record = {sweep_dgd, 1'b0, run_number, best_index, best_slope, best_equal, best_magnitude};
   assign neighbours_record = {sweep_dgd, 1'b1, run_number, 2'b00, left_magnitude, right_magnitude};
 
   // Clock the entries, the reservations and the held records only when a sweep reserves or ends, or
--- a/rtl/cde_ring.sv
+++ b/rtl/cde_ring.sv
@@ -47,7 +47,9 @@
   localparam logic [7:0] ADDRESS_PILOT_DATA3 = 8'h10;
   localparam logic [7:0] ADDRESS_STATUS = 8'h11;
   localparam logic [7:0] ADDRESS_ERROR = 8'h12;
+  localparam logic [7:0] ADDRESS_REVISION = 8'h14;
   localparam logic [15:0] IDENTIFIER = 16'hCDE1;
+  localparam logic [3:0] REVISION = 4'd1;
 
   logic             rst;
   logic             busy_sync;
@@ -222,6 +224,7 @@
       ADDRESS_PILOT_DATA3: read_value = pilot_data3;
       ADDRESS_STATUS: read_value = {copies, 5'h00, records_valid, busy_sync, pending};
       ADDRESS_ERROR: read_value = {13'h0000, error_abort, error_start_ignored, error_refused};
+      ADDRESS_REVISION: read_value = {12'h000, REVISION};
       default: begin
         if (access_address[7:4] == 4'h2) begin
           read_value = records[access_address[3:2]][16*access_address[1:0] +: 16];
