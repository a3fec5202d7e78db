Metal revision 1: METAL reads 1, so REVISION reads 0x0014.
The model holds the configuration that a case writes (0x02 to 0x0B) and the records that it
expects, and none of the read-only registers, and neither the case generator nor the main bench
reads REVISION, so only the wrapper's constant changes.

--- a/rtl/cde_revision.sv
+++ b/rtl/cde_revision.sv
@@ -6,7 +6,7 @@
 
   // A metal-only change counts METAL up; a change of the base layers sets BASE and clears METAL.
   localparam logic [3:0] BASE = 4'd4;
-  localparam logic [3:0] METAL = 4'd0;
+  localparam logic [3:0] METAL = 4'd1;
   localparam logic [7:0] VALUE = {METAL, BASE};
 
 `ifdef CDE_TIE_CELLS
