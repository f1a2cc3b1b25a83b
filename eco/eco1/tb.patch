diff -ruN a/model/kvg_ref_pkg.sv b/model/kvg_ref_pkg.sv
--- a/model/kvg_ref_pkg.sv
+++ b/model/kvg_ref_pkg.sv
@@ -8,7 +8,7 @@
   localparam int SLOT_EMPTY = 0;
   localparam int SLOT_FILLING = 1;
   localparam int SLOT_READY = 2;
-  localparam bit [31:0] IDENT_VALUE = 32'h004B_5647;
+  localparam bit [31:0] IDENT_VALUE = 32'h014B_5647;
 
   // Beats of an old owner that may still leave a stream after its slot is
   // reallocated: they were read from the banks before done_ was reported.
@@ -20,6 +20,9 @@
 
   localparam int SEARCH_LIMIT = 200000;
 
+  // Cycles after the 64th beat in which the unit may still see the slot filling
+  localparam int READY_SETTLE = 32;
+
   // Field helpers
   function automatic int page_of(int key);
     return (((key >> 13) & 3) << 9) | ((key >> 4) & 511);
@@ -106,9 +109,16 @@
     int slot_mode = 0;
     int slot_inflight = 0;
     int slot_parked = 0;
+    int pending_wanted = -1;
     string note = "";
   endclass
 
+  // Lookup that finds its page filling while the bench holds the fill back
+  class kvg_pending_lookup;
+    int slot;
+    longint cycle;
+  endclass
+
   class kvg_lane;
     int key;
     bit [7:0] mask;
@@ -142,6 +152,10 @@
     int slot_mode;
     int slot_inflight;
     int slot_parked;
+    int pending_wanted;
+    int pending_generation;
+    bit pending_maybe;
+    kvg_pending_lookup pending_lookups[$];
     string note;
   endclass
 
@@ -187,6 +201,14 @@
     bit [3:0] error_bits = 0;
     bit [3:0] error_unsure = 0;
 
+    // PENDING_SEEN as far as the bench can tell. A write to 0x002 or a reset
+    // starts a new generation of the flag.
+    int pending_generation = 0;
+    bit pending_confirmed[int];
+    bit pending_maybe = 0;
+    kvg_pending_lookup pending_lookups[$];
+    longint held_since[SLOTS];
+
     // Requests and deliveries
     int epoch = 0;
     kvg_key_log keys[int];
@@ -226,6 +248,7 @@
         retire_page[s] = -1;
         retire_frame[s] = 0;
         retire_allow[s] = 0;
+        held_since[s] = -1;
       end
     endfunction
 
@@ -308,6 +331,7 @@
         entry.cycle = cycle;
         entry.epoch = epoch;
         entry.timed = 0;
+        pending_judge(page_of(order[i]));
         if (!keys.exists(order[i]))
           keys[order[i]] = new();
         keys[order[i]].lanes.push_back(entry);
@@ -315,6 +339,66 @@
       end
     endfunction
 
+    // Whether the lookup of a page accepted now can have the pending outcome
+    function void pending_judge(int page);
+      bit [38:0] word;
+      int s;
+      kvg_pending_lookup lookup;
+      word = table_words[page];
+      s = word[36:32];
+      if (table_unsure.exists(page)) begin
+        pending_maybe = 1;
+        return;
+      end
+      if (word[37] && slot_owner[s] == page && slot_state[s] == SLOT_FILLING) begin
+        if (held_since[s] >= 0) begin
+          lookup = new();
+          lookup.slot = s;
+          lookup.cycle = cycle;
+          pending_lookups.push_back(lookup);
+        end else begin
+          pending_maybe = 1;
+        end
+        return;
+      end
+      if (word[37] && slot_owner[s] == page && slot_state[s] == SLOT_READY) begin
+        if (cycle - slot_complete[s] < READY_SETTLE)
+          pending_maybe = 1;
+        return;
+      end
+      if (page_pending(page))
+        pending_maybe = 1;
+    endfunction
+
+    function void pending_clear();
+      pending_generation++;
+      pending_maybe = 0;
+      pending_lookups.delete();
+    endfunction
+
+    // A lookup whose fill stayed held from its acceptance up to the answer was
+    // decided while the slot was filling
+    function void pending_expect(kvg_answer answer, ref bit [39:0] wanted, ref bit [39:0] check);
+      bit seen;
+      seen = pending_confirmed.exists(answer.pending_generation);
+      foreach (answer.pending_lookups[i])
+        if (held_since[answer.pending_lookups[i].slot] >= 0 &&
+            held_since[answer.pending_lookups[i].slot] <= answer.pending_lookups[i].cycle)
+          seen = 1;
+      if (seen)
+        pending_confirmed[answer.pending_generation] = 1;
+      wanted = {39'd0, seen};
+      if (!seen && (answer.pending_maybe || answer.pending_lookups.size() > 0))
+        check[0] = 0;
+      if (answer.pending_wanted < 0)
+        return;
+      if (check[0] == 0)
+        error($sformatf("%s: the bench cannot tell whether a lookup was pending", answer_name(answer)));
+      else if (seen != answer.pending_wanted[0])
+        error($sformatf("%s: the run expects PENDING_SEEN %0d, the model %0d", answer_name(answer),
+                        answer.pending_wanted, seen));
+    endfunction
+
     function void accept_config(kvg_link_item item);
       int op;
       int address;
@@ -332,6 +416,8 @@
         2: if (address == 1) begin
              error_bits = error_bits & ~data[3:0];
              error_unsure = error_unsure & ~data[3:0];
+           end else if (address == 2) begin
+             pending_clear();
            end
         default: begin
           answer = new();
@@ -345,6 +431,10 @@
           answer.slot_mode = item.slot_mode;
           answer.slot_inflight = item.slot_inflight;
           answer.slot_parked = item.slot_parked;
+          answer.pending_wanted = item.pending_wanted;
+          answer.pending_generation = pending_generation;
+          answer.pending_maybe = pending_maybe;
+          answer.pending_lookups = pending_lookups;
           answer.note = item.note;
           answer.wanted = 0;
           answer.check = '1;
@@ -444,6 +534,8 @@
           wanted[11:8] = answer.status_parked;
         else
           check[11:8] = 0;
+      end else if (answer.address == 2) begin
+        pending_expect(answer, wanted, check);
       end else if (answer.address >= 'h100 && answer.address < 'h100 + SLOTS) begin
         slot_expect(answer, wanted, check, data);
       end
@@ -871,10 +963,12 @@
         slot_written[s] = 0;
         retire_page[s] = -1;
         retire_allow[s] = 0;
+        held_since[s] = -1;
       end
       pointer = 0;
       error_bits = 0;
       error_unsure = 0;
+      pending_clear();
       epoch++;
     endfunction
 
diff -ruN a/tb/kvg_tb_env.svh b/tb/kvg_tb_env.svh
--- a/tb/kvg_tb_env.svh
+++ b/tb/kvg_tb_env.svh
@@ -259,6 +259,7 @@
         for (int p = 0; p < 4; p++)
           out_ready[p] = ready_force[p] >= 0 ? ready_force[p][0] : chance(ready_permille[p]);
       end
+      track_fill_holds();
       drive_link();
       drive_fill();
       if (starting)
@@ -344,6 +345,30 @@
       end
     endfunction
 
+    // Fills that the DMA model will not finish until a run lets it
+    function bit fill_stopped(int slot);
+      if (fill_offer && fill_op == 0 && fill_slot == slot)
+        return 0;
+      foreach (dma_extras[i])
+        if (dma_extras[i].op == 0 && dma_extras[i].slot == slot)
+          return 0;
+      if (dma_hold)
+        return 1;
+      foreach (dma_jobs[i])
+        if (dma_jobs[i].slot == slot)
+          return dma_jobs[i].sent >= dma_jobs[i].limit ||
+                 (dma_jobs[i].hold_last && dma_jobs[i].sent >= 63 && dma_jobs[i].release_last < 0);
+      return 0;
+    endfunction
+
+    function void track_fill_holds();
+      for (int s = 0; s < SLOTS; s++)
+        if (model.slot_state[s] != SLOT_FILLING || !fill_stopped(s))
+          model.held_since[s] = -1;
+        else if (model.held_since[s] < 0)
+          model.held_since[s] = cycle;
+    endfunction
+
     // Index link
     function void drive_link();
       if (link_current == null && link_queue.size() > 0 && !chance(link_gap_permille)) begin
diff -ruN a/tb/kvg_tb_runs.svh b/tb/kvg_tb_runs.svh
--- a/tb/kvg_tb_runs.svh
+++ b/tb/kvg_tb_runs.svh
@@ -47,6 +47,7 @@
         "latency": test_latency();
         "invalid": test_invalid();
         "random": test_random();
+        "pending": test_pending();
         default: fail($sformatf("unknown test %s", name));
       endcase
     endtask
@@ -142,6 +143,13 @@
       item.note = note;
     endfunction
 
+    function void read_pending(bit expected);
+      kvg_link_item item;
+      item = push_config(3, 2, 39'd0);
+      item.pending_wanted = expected;
+      item.note = $sformatf("(PENDING_SEEN, %0d expected)", expected);
+    endfunction
+
     function void read_slot(int slot, int inflight = 0, int parked = 0);
       read_register('h100 + slot, -1, 1, inflight, parked, $sformatf("(SLOT[%0d])", slot));
     endfunction
@@ -1170,6 +1178,147 @@
       final_checks();
     endtask
 
+    // Pending-fill flag, set only by a pending lookup and cleared by a write to 0x002
+    task test_pending();
+      int pages[$];
+      int page;
+      int slot;
+      kvg_fill_job job;
+      power_up();
+      for (int i = 0; i < 12; i++)
+        pages.push_back(page_key(i % 4, 130 + 7 * i));
+      table_init(pages);
+
+      $display("cycle %0d: flag after power-up", cycle);
+      read_pending(0);
+      wait_answers();
+
+      $display("cycle %0d: misses and hits leave the flag clear", cycle);
+      preload(pages[0:3], "misses");
+      read_pending(0);
+      wait_answers();
+      for (int i = 0; i < 4; i++)
+        push_group(lane(pages[i], 5, 8'h01), lane(pages[i], 6, 8'h02), lane(pages[(i + 1) % 4], 7, 8'h04),
+                   lane(pages[i], 5, 8'h08));
+      read_pending(0);
+      drain("hits");
+      read_pending(0);
+      wait_answers();
+
+      $display("cycle %0d: lanes of invalid entries leave the flag clear", cycle);
+      table_write(pages[11], 0);
+      push_group(lane(pages[11], 0, 8'h01), lane(pages[11], 1, 8'h01));
+      read_pending(0);
+      write_register(1, 39'h1);
+      wait_answers();
+
+      $display("cycle %0d: pending lookup on a held fill", cycle);
+      page = pages[4];
+      dma_hold = 1;
+      push_group(lane(page, 0, 8'h01));
+      while (dma_jobs.size() == 0)
+        step();
+      wait_cycles(4);
+      read_pending(0);
+      push_group(lane(page, 1, 8'h02));
+      read_pending(1);
+      read_pending(1);
+      wait_answers();
+
+      $display("cycle %0d: writes to other registers keep the flag", cycle);
+      write_register(0, '1);
+      write_register(1, 39'hF);
+      write_register(3, '1);
+      write_register('h102, '1);
+      read_table(page);
+      read_pending(1);
+      wait_answers();
+
+      $display("cycle %0d: write of zero to 0x002 clears the flag", cycle);
+      write_register(2, 39'd0);
+      read_pending(0);
+      read_pending(0);
+      wait_answers();
+
+      $display("cycle %0d: the clear is ordered against lookups", cycle);
+      push_group(lane(page, 2, 8'h04));
+      write_register(2, '1);
+      read_pending(0);
+      push_group(lane(page, 3, 8'h08));
+      read_pending(1);
+      write_register(2, 39'h1);
+      read_pending(0);
+      wait_answers();
+      push_group(lane(page, 4, 8'h10), lane(pages[0], 4, 8'h10));
+      push_group(lane(page, 4, 8'h20));
+      read_pending(1);
+      wait_answers();
+
+      $display("cycle %0d: flag stays set after the fill", cycle);
+      dma_hold = 0;
+      drain("held fill");
+      read_pending(1);
+      write_register(2, 39'h2);
+      for (int offset = 0; offset < 16; offset += 4)
+        push_group(lane(page, offset, 8'h01), lane(page, offset + 1, 8'h02));
+      read_pending(0);
+      drain("hits after the fill");
+
+      $display("cycle %0d: pending lookup while the last beat is held", cycle);
+      page = pages[5];
+      dma_hold = 1;
+      push_group(lane(page, 0, 8'h01));
+      while (dma_jobs.size() == 0)
+        step();
+      job = dma_jobs[0];
+      job.hold_last = 1;
+      dma_hold = 0;
+      while (job.sent < 63)
+        step();
+      wait_cycles(8);
+      read_pending(0);
+      push_group(lane(page, 9, 8'h40), lane(page, 10, 8'h40));
+      read_pending(1);
+      wait_answers();
+      job.release_last = cycle + 1;
+      drain("last beat");
+      read_pending(1);
+      write_register(2, '1);
+      push_group(lane(page, 11, 8'h80));
+      read_pending(0);
+      drain("hit after the last beat");
+
+      $display("cycle %0d: flag set with parked groups at the limit of a partial fill", cycle);
+      page = pages[6];
+      dma_hold = 1;
+      push_group(lane(page, 0, 8'h01));
+      while (dma_jobs.size() == 0)
+        step();
+      job = dma_jobs[0];
+      job.limit = 20;
+      dma_hold = 0;
+      while (job.sent < 20)
+        step();
+      wait_cycles(6);
+      for (int i = 1; i < 4; i++) begin
+        push_group(lane(page, i, 8'h01));
+        push_idle(12);
+      end
+      read_pending(1);
+      slot = slot_of(page);
+      read_slot(slot, 4, 4);
+      wait_answers();
+
+      $display("cycle %0d: reset clears the flag", cycle);
+      apply_reset(RESET_MIN);
+      read_pending(0);
+      wait_answers();
+      preload(pages[7:10], "misses after reset");
+      read_pending(0);
+      wait_answers();
+      final_checks();
+    endtask
+
     // Random mix of everything
     task test_random();
       int pool[$];
