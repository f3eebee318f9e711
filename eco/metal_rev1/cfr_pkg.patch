--- a/rtl/cfr_pkg.sv
+++ b/rtl/cfr_pkg.sv
@@ -6,7 +6,7 @@
 
   // Metal revision, ID bits 7:4. A metal-only fix changes it by moving tie connections in the
   // register file, and the RTL follows with this value.
-  parameter logic [3:0] METAL_REVISION = 4'd0;
+  parameter logic [3:0] METAL_REVISION = 4'd1;
 
   // Pipeline figures of the specification
   parameter int STAGE_LATENCY = 289;
