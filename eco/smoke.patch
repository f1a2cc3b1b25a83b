diff -ruN sa/model/kvg_ref_pkg.sv sb/model/kvg_ref_pkg.sv
--- sa/model/kvg_ref_pkg.sv
+++ sb/model/kvg_ref_pkg.sv
@@ -8,7 +8,7 @@
   localparam int SLOT_EMPTY = 0;
   localparam int SLOT_FILLING = 1;
   localparam int SLOT_READY = 2;
-  localparam bit [31:0] IDENT_VALUE = 32'h004B_5647;
+  localparam bit [31:0] IDENT_VALUE = 32'h014B_5647;
 
   // Beats of an old owner that may still leave a stream after its slot is
   // reallocated: they were read from the banks before done_ was reported.
@@ -360,6 +360,8 @@
           end else if (address == 1) begin
             answer.wanted = {36'd0, error_bits};
             answer.check[3:0] = ~error_unsure;
+          end else if (address == 2) begin
+            answer.check[0] = 0;
           end
           answers.push_back(answer);
           reads++;
