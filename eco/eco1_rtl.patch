--- a/rtl/sdm_llr.sv
+++ b/rtl/sdm_llr.sv
@@ -45,13 +45,15 @@
     logic [59:0] level5;            // bits 59, 35 to 30 and 5 to 0 are not registered
     /* verilator lint_on UNUSEDSIGNAL */
 
+    // The correction row also carries 2^11, half of the product's last kept bit, so that the shift at stage 11
+    // rounds to nearest, with ties toward plus infinity, and stage 12 saturates the rounded value.
     always_comb begin
         for (int row = 0; row < 12; row++) begin
             rows[row] = '0;
             rows[row][row +: 17] = difference[16:0] & {17{scale[row]}};
             rows[row][row + 17] = ~(difference[17] & scale[row]);
         end
-        rows[12] = 30'h2002_0000;
+        rows[12] = 30'h2002_0800;
     end
 
     always_comb begin
@@ -82,7 +84,7 @@
     end
 
     // STAGE 11: PRODUCT
-    // Only bits 29 to 12 of the product are kept, which is the arithmetic shift.
+    // Only bits 29 to 12 of the product are kept, which is the arithmetic shift of the rounded product.
     logic signed [17:0] shifted;
     logic               empty_one_s11;
     logic               empty_zero_s11;
