diff -ruN a/rtl/kvg_config.sv b/rtl/kvg_config.sv
--- a/rtl/kvg_config.sv
+++ b/rtl/kvg_config.sv
@@ -28,6 +28,7 @@
   input  logic [3:0]  parked_total,
 
   input  logic [3:0]  error_set,
+  input  logic        pending_set,
 
   input  logic        fetch_full,
   output logic        answer_valid,
@@ -42,8 +43,9 @@
 
   localparam logic [11:0] ADDRESS_IDENT = 12'h000;
   localparam logic [11:0] ADDRESS_ERROR = 12'h001;
+  localparam logic [11:0] ADDRESS_PENDING = 12'h002;
   localparam logic [11:0] ADDRESS_STATUS = 12'h003;
-  localparam logic [31:0] IDENT_VALUE = 32'h004B5647;
+  localparam logic [31:0] IDENT_VALUE = 32'h014B5647;
 
   logic [1:0]  operation;
   logic [11:0] address;
@@ -63,6 +65,8 @@
 
   logic [3:0]  error;
   logic [3:0]  error_clear;
+  logic        pending_seen;
+  logic        pending_clear;
 
   assign operation = head_operation;
   assign address = head_address;
@@ -125,6 +129,7 @@
       case (capture_address)
         ADDRESS_IDENT: register_value = IDENT_VALUE;
         ADDRESS_ERROR: register_value = {28'd0, error};
+        ADDRESS_PENDING: register_value = {31'd0, pending_seen};
         ADDRESS_STATUS: register_value = {20'd0, parked_total, 3'd0, allocation_pointer};
         default: register_value = '0;
       endcase
@@ -158,4 +163,15 @@
     end
   end
 
+  // Pending-fill flag, cleared by any write to its address
+  assign pending_clear = execute & (operation == REGISTER_WRITE) & (address == ADDRESS_PENDING);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pending_seen <= 1'b0;
+    end else begin
+      pending_seen <= (pending_seen & ~pending_clear) | pending_set;
+    end
+  end
+
 endmodule
diff -ruN a/rtl/kvg_top.sv b/rtl/kvg_top.sv
--- a/rtl/kvg_top.sv
+++ b/rtl/kvg_top.sv
@@ -126,6 +126,7 @@
   logic         hit_taken;
   logic [3:0]   credit_available;
   logic         drop_error;
+  logic         pending_outcome;
 
   // Fetch port
   logic         fetch_full;
@@ -254,6 +255,7 @@
     .page_fetch_slot    (page_fetch_slot),
     .page_fetch_frame   (page_fetch_frame),
     .drop_error         (drop_error),
+    .pending_outcome    (pending_outcome),
     .evict_valid        (evict_valid),
     .release_valid      (evict_release_valid),
     .operation_slot     (operation_slot),
@@ -425,6 +427,7 @@
     .allocation_pointer (allocation_pointer),
     .parked_total       (parked_total),
     .error_set          (error_set),
+    .pending_set        (pending_outcome),
     .fetch_full         (fetch_full),
     .answer_valid       (answer_valid),
     .answer_tag         (answer_tag),
diff -ruN a/rtl/kvg_translate.sv b/rtl/kvg_translate.sv
--- a/rtl/kvg_translate.sv
+++ b/rtl/kvg_translate.sv
@@ -54,6 +54,7 @@
   output logic [31:0] page_fetch_frame,
 
   output logic        drop_error,
+  output logic        pending_outcome,
 
   input  logic        evict_valid,
   input  logic        release_valid,
@@ -281,6 +282,7 @@
   assign page_fetch_frame = decision_frame;
 
   assign drop_error = decision_valid & ~decision_hit & ~decision_pending & ~decision_miss;
+  assign pending_outcome = decision_valid & decision_pending;
 
   assign idle = ~read_valid & ~owner_valid & ~decision_valid & replay_empty;
 
