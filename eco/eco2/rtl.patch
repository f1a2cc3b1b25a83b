diff -ruN b/rtl/kvg_config.sv c2/rtl/kvg_config.sv
--- b/rtl/kvg_config.sv
+++ c2/rtl/kvg_config.sv
@@ -30,6 +30,12 @@
   input  logic [3:0]  error_set,
   input  logic        pending_set,
 
+  input  logic        evict_waiting,
+  input  logic [4:0]  evict_slot,
+  input  logic [31:0] slot_idle,
+  output logic        evict_ready,
+  output logic        evict_acknowledge,
+
   input  logic        fetch_full,
   output logic        answer_valid,
   output logic [7:0]  answer_tag,
@@ -62,6 +68,7 @@
   logic [11:0] capture_address;
   logic [7:0]  capture_tag;
   logic [31:0] register_value;
+  logic        evict_free;
 
   logic [3:0]  error;
   logic [3:0]  error_clear;
@@ -87,7 +94,8 @@
     end
   end
 
-  assign execute = head_valid & head_config & waiting_idle & ~capture & ~answer_valid & ~(is_read & fetch_full);
+  assign execute = head_valid & head_config & waiting_idle & ~capture & ~answer_valid & ~(is_read & fetch_full)
+                   & ~evict_ready;
   assign pop = execute;
 
   assign table_read = execute & (operation == TABLE_READ);
@@ -136,6 +144,22 @@
     end
   end
 
+  // Test the evicting slot
+  // The result is a cycle old when the acknowledge uses it. No row group can
+  // join the slot while its eviction waits, so a slot found idle stays idle. A
+  // filling slot always has a parked group, so it is never idle.
+  always_ff @(posedge clk) begin
+    evict_free <= evict_waiting & slot_idle[evict_slot];
+  end
+
+  // Queue the acknowledge ahead of page fetches and packets
+  // While it is due, no packet takes effect and translation allocates no slot,
+  // so that it never meets another word or a read's reserved room. It waits
+  // for a read's data and answer. evict_ready takes registers only, to keep it
+  // off the allocation's path into the fetch port.
+  assign evict_ready = evict_waiting & evict_free & ~capture & ~answer_valid;
+  assign evict_acknowledge = evict_ready & ~fetch_full;
+
   // Hold the answer until it is pushed into the fetch port
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff -ruN b/rtl/kvg_fill_port.sv c2/rtl/kvg_fill_port.sv
--- b/rtl/kvg_fill_port.sv
+++ c2/rtl/kvg_fill_port.sv
@@ -24,6 +24,9 @@
   output logic          evict_valid,
   output logic          release_valid,
   output logic [4:0]    operation_slot,
+  output logic          evict_open,
+  output logic          release_take,
+  input  logic          evict_acknowledge,
 
   output logic [3:0]    part_fill_valid,
   output logic [11:0]   part_fill_slot,
@@ -52,6 +55,7 @@
 
   logic         data_beat;
   logic         last;
+  logic         evict_take;
 
   // Hold fill_ready high from the end of reset
   always_ff @(posedge clk) begin
@@ -94,19 +98,27 @@
   assign error_set[2] = data_beat & slot_filling[port_slot] & slot_beats_done[port_slot];
   assign error_set[3] = port_valid & (port_op == 2'd1);
 
-  // Carry eviction and release to translation
+  // Take an eviction while none is open, and its release once the
+  // acknowledge is queued
+  assign evict_take = port_valid & (port_op == 2'd2) & ~evict_open;
+  assign release_take = port_valid & (port_op == 2'd3) & evict_open & ~evict_valid & (port_slot == operation_slot);
+
+  // Hold the open eviction. evict_valid stays high until the acknowledge is
+  // queued, and operation_slot keeps the evicted slot until the release.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
+      evict_open <= 1'b0;
       evict_valid <= 1'b0;
       release_valid <= 1'b0;
     end else begin
-      evict_valid <= port_valid & (port_op == 2'd2);
+      evict_open <= evict_take | (evict_open & ~release_take);
+      evict_valid <= evict_take | (evict_valid & ~evict_acknowledge);
       release_valid <= port_valid & (port_op == 2'd3);
     end
   end
 
   always_ff @(posedge clk) begin
-    if (port_valid) begin
+    if (evict_take) begin
       operation_slot <= port_slot;
     end
   end
diff -ruN b/rtl/kvg_pkg.sv c2/rtl/kvg_pkg.sv
--- b/rtl/kvg_pkg.sv
+++ c2/rtl/kvg_pkg.sv
@@ -21,5 +21,6 @@
   // fetch word kinds
   localparam logic [1:0] FETCH_PAGE = 2'd0;
   localparam logic [1:0] FETCH_ANSWER = 2'd1;
+  localparam logic [1:0] FETCH_ACKNOWLEDGE = 2'd2;
 
 endpackage
diff -ruN b/rtl/kvg_slot_manager.sv c2/rtl/kvg_slot_manager.sv
--- b/rtl/kvg_slot_manager.sv
+++ c2/rtl/kvg_slot_manager.sv
@@ -8,6 +8,7 @@
   input  logic        allocate,
   input  logic        beat_accept,
   input  logic [4:0]  beat_slot,
+  input  logic        release_take,
   input  logic        leave_valid,
   input  logic [4:0]  leave_slot,
   input  logic [2:0]  leave_rows,
@@ -105,6 +106,12 @@
           end
         end
 
+        // Empty the released slot. It is never filling, so clearing its ready
+        // bit is enough.
+        if (release_take && beat_slot == 5'(s)) begin
+          state[s][1] <= 1'b0;
+        end
+
         in_flight[s] <= in_flight[s] + ((leave_valid && leave_slot == 5'(s)) ? 7'(leave_rows) : 7'd0) - 7'(row_done);
         parked[s] <= parked[s] + 4'(park_push && park_slot == 5'(s)) - 4'(park_release && park_release_slot == 5'(s));
       end
@@ -165,10 +172,13 @@
   // Read-back fields of one slot
   assign slot_fields = {parked[slot_index], in_flight[slot_index], beats[slot_index], state[slot_index]};
 
-  // Check allocation only of a free slot, and no count running below zero
+  // Check allocation only of a free slot, no count running below zero, a
+  // parked group on every filling slot, and release only of a free slot
   always_ff @(posedge clk) begin
     if (rst_n && rst_n_pin) begin
       assert (!(allocate & ~(~slot_filling[pointer] & slot_idle[pointer])));
+      assert (!(release_take & ~(~slot_filling[beat_slot] & slot_idle[beat_slot])));
+      assert (!(|(slot_filling & slot_idle)));
       for (int s = 0; s < SLOTS; s++) begin
         assert (!((in_flight[s] == '0) & done_back[s % 4] & (done_slot_back[3*(s % 4) +: 3] == 3'(s / 4))));
         assert (!((parked[s] == '0) & park_release & (park_release_slot == 5'(s))));
diff -ruN b/rtl/kvg_top.sv c2/rtl/kvg_top.sv
--- b/rtl/kvg_top.sv
+++ c2/rtl/kvg_top.sv
@@ -141,6 +141,10 @@
   logic         evict_valid;
   logic         evict_release_valid;
   logic [4:0]   operation_slot;
+  logic         evict_open;
+  logic         release_take;
+  logic         evict_ready;
+  logic         evict_acknowledge;
 
   // Partition pins
   logic [3:0]    req_valid;
@@ -256,9 +260,10 @@
     .page_fetch_frame   (page_fetch_frame),
     .drop_error         (drop_error),
     .pending_outcome    (pending_outcome),
-    .evict_valid        (evict_valid),
-    .release_valid      (evict_release_valid),
-    .operation_slot     (operation_slot),
+    .evict_open         (evict_open),
+    .release_take       (release_take),
+    .evict_slot         (operation_slot),
+    .evict_ready        (evict_ready),
     .idle               (translate_idle)
   );
 
@@ -302,6 +307,7 @@
     .allocate           (allocate),
     .beat_accept        (beat_accept),
     .beat_slot          (beat_slot),
+    .release_take       (release_take),
     .leave_valid        (leave_valid),
     .leave_slot         (leave_slot),
     .leave_rows         (leave_rows),
@@ -367,6 +373,9 @@
     .evict_valid     (evict_valid),
     .release_valid   (evict_release_valid),
     .operation_slot  (operation_slot),
+    .evict_open      (evict_open),
+    .release_take    (release_take),
+    .evict_acknowledge (evict_acknowledge),
     .part_fill_valid (part_fill_valid),
     .part_fill_slot  (part_fill_slot),
     .part_fill_beat  (part_fill_beat),
@@ -379,11 +388,11 @@
     .rst_n       (unit_rst_n),
     .rst_n_pin   (rst_n),
     .scan_en     (scan_en),
-    .push        (page_fetch | answer_valid),
-    .push_kind   (answer_valid ? kvg_pkg::FETCH_ANSWER : kvg_pkg::FETCH_PAGE),
-    .push_slot   (answer_valid ? 5'd0 : page_fetch_slot),
+    .push        (page_fetch | answer_valid | evict_acknowledge),
+    .push_kind   (answer_valid ? kvg_pkg::FETCH_ANSWER : (evict_acknowledge ? kvg_pkg::FETCH_ACKNOWLEDGE : kvg_pkg::FETCH_PAGE)),
+    .push_slot   (answer_valid ? 5'd0 : (evict_acknowledge ? operation_slot : page_fetch_slot)),
     .push_tag    (answer_valid ? answer_tag : 8'd0),
-    .push_data   (answer_valid ? answer_data : {8'd0, page_fetch_frame}),
+    .push_data   (answer_valid ? answer_data : (evict_acknowledge ? 40'd0 : {8'd0, page_fetch_frame})),
     .full        (fetch_full),
     .fetch_valid (fetch_valid),
     .fetch_ready (fetch_ready),
@@ -428,6 +437,11 @@
     .parked_total       (parked_total),
     .error_set          (error_set),
     .pending_set        (pending_outcome),
+    .evict_waiting      (evict_valid),
+    .evict_slot         (operation_slot),
+    .slot_idle          (slot_idle),
+    .evict_ready        (evict_ready),
+    .evict_acknowledge  (evict_acknowledge),
     .fetch_full         (fetch_full),
     .answer_valid       (answer_valid),
     .answer_tag         (answer_tag),
@@ -561,7 +575,7 @@
 
   // verilator lint_off UNUSEDSIGNAL
   logic unused_bits;
-  assign unused_bits = (|scan_in[19:16]) | (|state_rdata[27:12]);
+  assign unused_bits = (|scan_in[19:16]) | (|state_rdata[27:12]) | evict_release_valid;
   // verilator lint_on UNUSEDSIGNAL
 
   // Array streams
diff -ruN b/rtl/kvg_translate.sv c2/rtl/kvg_translate.sv
--- b/rtl/kvg_translate.sv
+++ c2/rtl/kvg_translate.sv
@@ -56,9 +56,10 @@
   output logic        drop_error,
   output logic        pending_outcome,
 
-  input  logic        evict_valid,
-  input  logic        release_valid,
-  input  logic [4:0]  operation_slot,
+  input  logic        evict_open,
+  input  logic        release_take,
+  input  logic [4:0]  evict_slot,
+  input  logic        evict_ready,
 
   output logic        idle
 );
@@ -95,12 +96,14 @@
   logic [LOOKUP_WIDTH-1:0] issue_lookup;
   logic                    allocation_ready;
   logic [10:0]             decision_key;
+  logic                    stall;
   logic [2:0]              decision_rows;
   logic [67:0]             decision_group;
 
   logic                    entry_valid;
   logic                    entry_resident;
   logic [4:0]              entry_slot;
+  logic                    entry_released;
   logic                    owner_match;
   logic                    outcome_hit;
   logic                    outcome_pending;
@@ -109,16 +112,21 @@
   // Decision register actions
   assign decision_key = decision_lookup[62:52];
   assign decision_rows = 3'(decision_lookup[51]) + 3'(decision_lookup[50]) + 3'(decision_lookup[49]) + 3'(decision_lookup[48]);
-  assign allocation_ready = pointer_free & ~fetch_full & ~park_full;
+  assign allocation_ready = pointer_free & ~fetch_full & ~park_full & ~(evict_open & (allocation_pointer == evict_slot))
+                            & ~evict_ready;
   assign allocate = decision_valid & decision_miss & allocation_ready;
 
+  // Stall a hit or a pending lookup on the evicting slot until the release.
+  // A stalled hit is not offered, so hit_taken stays low and it waits.
+  assign stall = evict_open & (decision_hit | decision_pending) & (decision_slot == evict_slot);
+
   always_comb begin
     advance = 1'b1;
     if (decision_valid) begin
       if (decision_hit) begin
         advance = hit_taken;
       end else if (decision_pending) begin
-        advance = ~park_full;
+        advance = ~park_full & ~stall;
       end else if (decision_miss) begin
         advance = allocation_ready;
       end
@@ -186,7 +194,13 @@
   assign entry_resident = owner_entry[37];
   assign entry_slot = owner_entry[36:32];
   assign owner_match = state_rdata[11] & (state_rdata[10:0] == owner_lookup[62:52]);
-  assign outcome_hit = entry_valid & entry_resident & owner_match & slot_ready[entry_slot];
+
+  // Turn a hit on the evicting slot into a miss while its release is taken,
+  // because a lookup decided at the edge that empties the slot still sees it
+  // ready. The slot is never filling then, and a pending lookup needs no such
+  // term.
+  assign entry_released = release_take & (entry_slot == evict_slot);
+  assign outcome_hit = entry_valid & entry_resident & owner_match & slot_ready[entry_slot] & ~entry_released;
   assign outcome_pending = entry_valid & entry_resident & owner_match & slot_filling[entry_slot];
   assign outcome_miss = entry_valid & ~outcome_hit & ~outcome_pending;
 
@@ -225,6 +239,13 @@
         decision_slot <= entry_slot;
         decision_frame <= owner_entry[31:0];
       end
+    end else if (stall & release_take) begin
+      // The released slot is empty and the entry cannot have changed while
+      // the lookup stalled, so a repeated lookup would miss. Decide it so in
+      // place, since the replay buffer has no entry to spare for it.
+      decision_hit <= 1'b0;
+      decision_pending <= 1'b0;
+      decision_miss <= 1'b1;
     end
   end
 
@@ -267,9 +288,9 @@
   // Row group of the decision register, on its slot or the allocated one
   assign decision_group = {decision_miss ? allocation_pointer : decision_slot, decision_lookup[62:0]};
 
-  assign hit_valid = decision_valid & decision_hit;
+  assign hit_valid = decision_valid & decision_hit & ~stall;
   assign hit_group = decision_group;
-  assign park_push = decision_valid & ((decision_pending & ~park_full) | allocate);
+  assign park_push = decision_valid & ((decision_pending & ~park_full & ~stall) | allocate);
   assign park_group = decision_group;
 
   // Rows count as in flight from the edge their group leaves translation
@@ -286,11 +307,9 @@
 
   assign idle = ~read_valid & ~owner_valid & ~decision_valid & replay_empty;
 
-  // Eviction and release are reserved for the eviction change and are not
-  // used in this revision.
   // verilator lint_off UNUSEDSIGNAL
   logic reserved_unused;
-  assign reserved_unused = evict_valid | release_valid | (|operation_slot) | (|slot_idle);
+  assign reserved_unused = |slot_idle;
   // verilator lint_on UNUSEDSIGNAL
 
   // Check the replay buffer is empty whenever a squash fills it
