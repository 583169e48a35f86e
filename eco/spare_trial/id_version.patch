--- a/rtl/alcor_pkg.sv
+++ b/rtl/alcor_pkg.sv
@@ -35,6 +35,6 @@
   localparam logic [11:0] REG_KWORD_LO     = 12'h020;
   localparam logic [11:0] REG_KWORD_HI     = 12'h024;
   localparam logic [11:0] REG_KACCESS      = 12'h028;
-  localparam logic [31:0] ID_VALUE         = 32'h5355_0100;
+  localparam logic [31:0] ID_VALUE         = 32'h5355_0101;
 
 endpackage
