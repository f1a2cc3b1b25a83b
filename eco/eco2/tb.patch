diff -ruN a/model/kvg_ref_pkg.sv b/model/kvg_ref_pkg.sv
--- a/model/kvg_ref_pkg.sv
+++ b/model/kvg_ref_pkg.sv
@@ -209,6 +209,20 @@
     kvg_pending_lookup pending_lookups[$];
     longint held_since[SLOTS];
 
+    // Eviction as the unit holds it. An acknowledged slot gives no row until it
+    // is allocated again, apart from the beats that its stream's skid buffer
+    // may still hold.
+    bit evict_open = 0;
+    int evict_slot = -1;
+    longint evict_edge = 0;
+    bit evict_acked = 0;
+    longint evictions = 0;
+    longint acknowledges = 0;
+    longint releases = 0;
+    bit slot_acked[SLOTS];
+    int ack_allow[SLOTS];
+    bit slot_released[SLOTS];
+
     // Requests and deliveries
     int epoch = 0;
     kvg_key_log keys[int];
@@ -249,6 +263,9 @@
         retire_frame[s] = 0;
         retire_allow[s] = 0;
         held_since[s] = -1;
+        slot_acked[s] = 0;
+        ack_allow[s] = 0;
+        slot_released[s] = 0;
       end
     endfunction
 
@@ -362,7 +379,7 @@
         return;
       end
       if (word[37] && slot_owner[s] == page && slot_state[s] == SLOT_READY) begin
-        if (cycle - slot_complete[s] < READY_SETTLE)
+        if (cycle - slot_complete[s] < READY_SETTLE || (evict_open && s == evict_slot))
           pending_maybe = 1;
         return;
       end
@@ -483,6 +500,12 @@
         error($sformatf("page fetch of %s into slot %0d, allocation pointer is %0d", page_name(page), slot, pointer));
       if (slot_state[slot] == SLOT_FILLING)
         error($sformatf("slot %0d reallocated to %s while it is still filling", slot, page_name(page)));
+      if (evict_open && slot == evict_slot && evict_acked)
+        error($sformatf("slot %0d allocated to %s after its eviction was acknowledged and before the release", slot,
+                        page_name(page)));
+      slot_acked[slot] = 0;
+      ack_allow[slot] = 0;
+      slot_released[slot] = 0;
       if (slot_state[slot] == SLOT_READY && slot_owner[slot] >= 0) begin
         retire_page[slot] = slot_owner[slot];
         retire_frame[slot] = slot_frame[slot];
@@ -569,7 +592,8 @@
       if (answer.slot_mode == 0)
         return;
       wanted[1:0] = slot_state[s];
-      wanted[8:2] = slot_state[s] == SLOT_READY ? 64 : slot_state[s] == SLOT_FILLING ? slot_beats[s] : 0;
+      wanted[8:2] = slot_state[s] == SLOT_READY ? 64 : slot_state[s] == SLOT_FILLING || slot_released[s] ?
+                    slot_beats[s] : 0;
       wanted[15:9] = answer.slot_inflight;
       wanted[19:16] = answer.slot_parked;
       check[19:0] = '1;
@@ -578,6 +602,8 @@
         wanted[30:20] = slot_owner[s];
         wanted[31] = 1;
         check[30:20] = '1;
+      end else if (slot_released[s]) begin
+        check[30:20] = '1;
       end
     endfunction
 
@@ -605,15 +631,85 @@
           end
         end
         1: error_bits[3] = 1;
-        default: ;
+        2: take_eviction(slot);
+        default: release_slot(slot);
       endcase
     endfunction
 
+    // Eviction and release, at the edge that transfers them
+    function void take_eviction(int slot);
+      if (evict_open) begin
+        note($sformatf("eviction of slot %0d ignored, slot %0d is evicting", slot, evict_slot));
+        return;
+      end
+      evict_open = 1;
+      evict_slot = slot;
+      evict_edge = cycle;
+      evict_acked = 0;
+      evictions++;
+      note($sformatf("eviction of slot %0d taken, slot %s", slot, slot_state[slot] == SLOT_READY ? "ready" :
+                     slot_state[slot] == SLOT_FILLING ? $sformatf("filling with %0d beats", slot_beats[slot]) :
+                     "empty"));
+    endfunction
+
+    function void release_slot(int slot);
+      if (!evict_open || slot != evict_slot) begin
+        note($sformatf("release of slot %0d ignored, %s", slot,
+                       evict_open ? $sformatf("slot %0d is evicting", evict_slot) : "no eviction is open"));
+        return;
+      end
+      if (cycle == evict_edge + 1) begin
+        note($sformatf("release of slot %0d ignored, sent right behind its eviction", slot));
+        return;
+      end
+      if (!evict_acked) begin
+        if (slot_state[slot] == SLOT_FILLING)
+          note($sformatf("release of slot %0d ignored, the slot is still filling", slot));
+        else
+          error($sformatf("bench sent the release of slot %0d before seeing its acknowledge, so it cannot tell the outcome",
+                          slot));
+        return;
+      end
+      if (ack_allow[slot] > 0 && slot_owner[slot] >= 0) begin
+        retire_page[slot] = slot_owner[slot];
+        retire_frame[slot] = slot_frame[slot];
+        retire_allow[slot] = ack_allow[slot];
+      end
+      evict_open = 0;
+      slot_state[slot] = SLOT_EMPTY;
+      slot_released[slot] = 1;
+      releases++;
+      note($sformatf("release of slot %0d taken", slot));
+    endfunction
+
+    // Acknowledge as it first appears on the fetch port
+    function void evict_acknowledge(int slot, bit skid_may_follow);
+      if (!evict_open || evict_acked) begin
+        error($sformatf("eviction acknowledge for slot %0d, no eviction waits for one", slot));
+        return;
+      end
+      if (slot != evict_slot)
+        error($sformatf("eviction acknowledge for slot %0d, slot %0d is evicting", slot, evict_slot));
+      if (cycle < evict_edge + 3)
+        error($sformatf("eviction acknowledge for slot %0d %0d cycles after the eviction", slot, cycle - evict_edge));
+      if (slot_state[slot] == SLOT_FILLING)
+        error($sformatf("eviction acknowledge for slot %0d while it is filling, %0d of 64 beats", slot,
+                        slot_beats[slot]));
+      evict_acked = 1;
+      acknowledges++;
+      slot_acked[slot] = 1;
+      ack_allow[slot] = skid_may_follow ? 2 : 0;
+      note($sformatf("eviction acknowledge for slot %0d, %0d cycles after the eviction", slot, cycle - evict_edge));
+    endfunction
+
     // Array streams
     function void stream_beat(int stream);
-      for (int s = stream; s < SLOTS; s += 4)
+      for (int s = stream; s < SLOTS; s += 4) begin
         if (retire_allow[s] > 0)
           retire_allow[s]--;
+        if (ack_allow[s] > 0)
+          ack_allow[s]--;
+      end
     endfunction
 
     // Check the head of a row and return the frames its data may come from
@@ -650,7 +746,8 @@
       row.stream = stream;
       log.rows.push_back(row);
       for (int s = stream; s < SLOTS; s += 4) begin
-        if (slot_owner[s] == page && slot_state[s] == SLOT_READY && !slot_corrupt[s])
+        if (slot_owner[s] == page && slot_state[s] == SLOT_READY && !slot_corrupt[s] &&
+            (!slot_acked[s] || ack_allow[s] > 0))
           head_frames.push_back(slot_frame[s]);
         else if (retire_page[s] == page && retire_allow[s] > 0)
           head_frames.push_back(retire_frame[s]);
@@ -964,7 +1061,12 @@
         retire_page[s] = -1;
         retire_allow[s] = 0;
         held_since[s] = -1;
+        slot_acked[s] = 0;
+        ack_allow[s] = 0;
+        slot_released[s] = 0;
       end
+      evict_open = 0;
+      evict_acked = 0;
       pointer = 0;
       error_bits = 0;
       error_unsure = 0;
diff -ruN a/tb/kvg_tb_env.svh b/tb/kvg_tb_env.svh
--- a/tb/kvg_tb_env.svh
+++ b/tb/kvg_tb_env.svh
@@ -108,6 +108,7 @@
     int dma_parallel = 2;
     bit dma_hold = 0;
     bit dma_junk = 0;
+    bit dma_release_after_ack = 1;
     int fetch_ready_permille = 1000;
     bit fill_offer = 0;
     kvg_fill_job fill_job = null;
@@ -127,6 +128,7 @@
     bit stream_held [4] = '{0, 0, 0, 0};
     bit stream_mid_row [4] = '{0, 0, 0, 0};
     bit stream_head_seen [4] = '{0, 0, 0, 0};
+    longint ready_high_since [4] = '{-1, -1, -1, -1};
     logic [23:0] stream_head_tag [4];
     logic [23:0] stream_row_tag [4];
     logic [23:0] stream_tag_last [4];
@@ -196,6 +198,7 @@
       dma_parallel = 2;
       dma_hold = 0;
       dma_junk = 0;
+      dma_release_after_ack = 1;
       fetch_ready_permille = 1000;
       for (int p = 0; p < 4; p++) begin
         ready_permille[p] = 1000;
@@ -209,6 +212,10 @@
                model.lanes_dropped, rows_total, stream_rows[0], stream_rows[1], stream_rows[2], stream_rows[3]);
       $display("%s: %0d page fetches, %0d reads, %0d fill beats, %0d resets", test_name, model.fetches, model.reads,
                fill_beats, resets);
+      if (model.evict_open)
+        fail($sformatf("eviction of slot %0d still open at the end of the run", model.evict_slot));
+      $display("%s: %0d evictions taken, %0d acknowledges, %0d releases taken", test_name, model.evictions,
+               model.acknowledges, model.releases);
     endfunction
 
     function void finish_bench();
@@ -256,8 +263,10 @@
         monitor_streams();
       end else begin
         fetch_ready = chance(fetch_ready_permille);
-        for (int p = 0; p < 4; p++)
+        for (int p = 0; p < 4; p++) begin
           out_ready[p] = ready_force[p] >= 0 ? ready_force[p][0] : chance(ready_permille[p]);
+          ready_high_since[p] = -1;
+        end
       end
       track_fill_holds();
       drive_link();
@@ -494,7 +503,12 @@
             fail($sformatf("page fetch with nonzero unused fields: tag %0d data 0x%010h", fetch_tag, fetch_data));
           2'd1: if (fetch_slot !== 5'd0)
             fail($sformatf("read-back answer with nonzero slot %0d", fetch_slot));
-          2'd2: fail($sformatf("eviction acknowledge for slot %0d in the base revision", fetch_slot));
+          2'd2: begin
+            if (fetch_tag !== 8'd0 || fetch_data !== 40'd0)
+              fail($sformatf("eviction acknowledge with nonzero unused fields: tag %0d data 0x%010h", fetch_tag,
+                             fetch_data));
+            acknowledge_seen(fetch_slot);
+          end
           default: fail($sformatf("fetch word of the reserved kind %0d", fetch_kind));
         endcase
       end
@@ -527,9 +541,39 @@
         dma_jobs.push_back(job);
       end else if (fetch_kind == 2'd1) begin
         model.read_answer(fetch_tag, fetch_data);
+      end else if (fetch_kind == 2'd2 && dma_release_after_ack) begin
+        kvg_fill_extra extra;
+        extra = new();
+        extra.op = 3;
+        extra.slot = fetch_slot;
+        extra.beat = 0;
+        extra.data = 0;
+        extra.due = cycle + range(dma_delay_min, dma_delay_max);
+        extra.note = "release";
+        dma_extras.push_back(extra);
       end
     endfunction
 
+    // Beats of the evicted slot that are still on its stream. With the stream's
+    // ready high for a few cycles its skid buffer is empty, so none may remain.
+    function void acknowledge_seen(int slot);
+      int p;
+      int page;
+      bit skid_may_follow;
+      p = slot % 4;
+      page = model.slot_owner[slot];
+      skid_may_follow = ready_high_since[p] < 0 || cycle - ready_high_since[p] < 4;
+      model.evict_acknowledge(slot, skid_may_follow);
+      if (skid_may_follow || model.slot_state[slot] != SLOT_READY)
+        return;
+      if (stream_mid_row[p] && page_of(stream_row_tag[p][14:0]) == page)
+        fail($sformatf("acknowledge of slot %0d while beat 1 of %s is still due on stream %0d", slot,
+                       key_name(stream_row_tag[p][14:0]), p));
+      else if (out_valid[p] === 1'b1 && page_of(out_tag[p][14:0]) == page)
+        fail($sformatf("acknowledge of slot %0d while a beat of %s waits on stream %0d", slot,
+                       key_name(out_tag[p][14:0]), p));
+    endfunction
+
     // Array streams
     function void monitor_streams();
       for (int p = 0; p < 4; p++) begin
@@ -573,6 +617,10 @@
         end
         ready = ready_force[p] >= 0 ? ready_force[p][0] : chance(ready_permille[p]);
         out_ready[p] = ready;
+        if (!ready)
+          ready_high_since[p] = -1;
+        else if (ready_high_since[p] < 0)
+          ready_high_since[p] = cycle;
         stream_tag_last[p] = tag;
         stream_key_last[p] = out_key[p];
         stream_value_last[p] = out_value[p];
diff -ruN a/tb/kvg_tb_runs.svh b/tb/kvg_tb_runs.svh
--- a/tb/kvg_tb_runs.svh
+++ b/tb/kvg_tb_runs.svh
@@ -48,6 +48,13 @@
         "invalid": test_invalid();
         "random": test_random();
         "pending": test_pending();
+        "evict_queued": test_evict_queued();
+        "evict_filling": test_evict_filling();
+        "evict_pointer": test_evict_pointer();
+        "evict_races": test_evict_races();
+        "evict_random": test_evict_random();
+        "evict_port": test_evict_port();
+        "evict_release_race": test_evict_release_race();
         default: fail($sformatf("unknown test %s", name));
       endcase
     endtask
@@ -847,7 +854,7 @@
       read_register(1);
       drain("after the reserved operation");
 
-      $display("cycle %0d: evict and release opcodes are ignored", cycle);
+      $display("cycle %0d: evictions and releases, the early ones ignored", cycle);
       slot = slot_of(pages[1]);
       push_fill(2, slot, 0, '0, "evict");
       push_fill(3, slot, 0, '0, "release");
@@ -1319,6 +1326,560 @@
       final_checks();
     endtask
 
+    // Eviction helpers
+    function void push_evict(int slot);
+      push_fill(2, slot, 0, '0, "evict");
+    endfunction
+
+    function void push_release(int slot);
+      push_fill(3, slot, 0, '0, "release");
+    endfunction
+
+    task wait_fill_sent();
+      while (dma_extras.size() > 0 || fill_offer)
+        step();
+    endtask
+
+    task wait_acknowledge(int slot, int timeout = 3000);
+      longint start;
+      start = cycle;
+      while (!(model.evict_open && model.evict_slot == slot && model.evict_acked)) begin
+        step();
+        if (cycle - start > timeout) begin
+          fail($sformatf("no acknowledge of the eviction of slot %0d within %0d cycles", slot, timeout));
+          report_state();
+          finish_bench();
+        end
+      end
+      $display("cycle %0d: acknowledge of slot %0d", cycle, slot);
+    endtask
+
+    task expect_no_acknowledge(int cycles, string reason);
+      repeat (cycles) begin
+        step();
+        if (model.evict_acked) begin
+          fail($sformatf("acknowledge of slot %0d while %s", model.evict_slot, reason));
+          return;
+        end
+      end
+    endtask
+
+    // Whether a whole row of the key has left its stream since the last drain
+    function bit row_delivered(int page, int offset);
+      int key;
+      key = key_in_page(page, offset);
+      if (!model.keys.exists(key))
+        return 0;
+      foreach (model.keys[key].rows[i])
+        if (model.keys[key].rows[i].complete)
+          return 1;
+      return 0;
+    endfunction
+
+    // Acknowledge after the queued rows of a ready slot, the stalled lookup,
+    // beats to the evicted slot and the release
+    task test_evict_queued();
+      int pages[$];
+      int page;
+      int stream;
+      longint fetches;
+      power_up();
+      dma_release_after_ack = 0;
+      for (int i = 0; i < 8; i++)
+        pages.push_back(page_key(i % 4, 150 + 3 * i));
+      table_init(pages);
+      preload(pages, "preload");
+      page = pages[5];
+      stream = 1;
+      if (slot_of(page) != 5)
+        fail($sformatf("preload put %s into slot %0d, expected slot 5", page_name(page), slot_of(page)));
+
+      $display("cycle %0d: rows of slot 5 queued behind a stopped stream", cycle);
+      ready_force[stream] = 0;
+      for (int g = 0; g < 6; g++)
+        push_group(lane(page, 2 * g, 8'h01), lane(page, 2 * g + 1, 8'h02));
+      wait_link_empty();
+      wait_cycles(40);
+
+      $display("cycle %0d: eviction of slot 5, then a lookup of its page", cycle);
+      push_evict(5);
+      wait_fill_sent();
+      push_group(lane(page, 12, 8'h04));
+      push_group(lane(pages[2], 13, 8'h04));
+      read_register(0);
+      expect_no_acknowledge(150, "its rows wait behind the stopped stream");
+      ready_force[stream] = 1;
+      wait_acknowledge(5);
+      for (int offset = 0; offset < 12; offset++)
+        if (!row_delivered(page, offset))
+          fail($sformatf("acknowledge of slot 5 before the row of %s", key_name(key_in_page(page, offset))));
+      fetches = model.fetches;
+
+      $display("cycle %0d: the lookup stays stalled after the acknowledge", cycle);
+      wait_cycles(100);
+      if (row_delivered(page, 12) || row_delivered(pages[2], 13))
+        fail("a lookup behind the eviction of slot 5 was served before the release");
+      if (model.fetches != fetches)
+        fail("page fetch while the lookup of slot 5 is stalled");
+      if (model.answers.size() != 1)
+        fail("register read answered while a lookup is stalled");
+
+      $display("cycle %0d: data beats to slot 5 before the release", cycle);
+      for (int beat = 0; beat < 4; beat++)
+        push_fill(0, 5, 9 * beat, {16{32'hA5A5_0000 + 32'(beat)}}, "reuse");
+      wait_fill_sent();
+      wait_cycles(10);
+      push_release(5);
+      wait_fill_sent();
+      read_slot(5);
+      read_register(1);
+      write_register(1, 39'h2);
+      read_register(1);
+      drain("refetch after the release");
+      if (model.fetches != fetches + 1 || slot_of(page) != 8)
+        fail($sformatf("after the release %s is in slot %0d after %0d fetches, expected slot 8 after one",
+                       page_name(page), slot_of(page), model.fetches - fetches));
+      ready_force[stream] = -1;
+      final_checks();
+    endtask
+
+    // Eviction of a filling slot after 20 of its 64 beats, and of a slot whose
+    // page fetch is still in the fetch port
+    task test_evict_filling();
+      int pages[$];
+      int page;
+      int slot;
+      longint fetches;
+      kvg_fill_job job;
+      power_up();
+      dma_release_after_ack = 0;
+      for (int i = 0; i < 6; i++)
+        pages.push_back(page_key(i % 4, 170 + 5 * i));
+      table_init(pages);
+      preload(pages[0:2], "preload");
+
+      $display("cycle %0d: two row groups parked on a fill stopped at beat 20", cycle);
+      page = pages[3];
+      dma_hold = 1;
+      push_group(lane(page, 0, 8'h01));
+      while (dma_jobs.size() == 0)
+        step();
+      job = dma_jobs[0];
+      slot = job.slot;
+      job.limit = 20;
+      dma_hold = 0;
+      while (job.sent < 20)
+        step();
+      push_group(lane(page, 1, 8'h02));
+      push_idle(12);
+      push_group(lane(page, 2, 8'h04));
+      push_idle(12);
+      read_slot(slot, 3, 3);
+      read_register(3, 3);
+      wait_answers();
+
+      $display("cycle %0d: eviction of slot %0d at beat 20", cycle, slot);
+      push_evict(slot);
+      wait_fill_sent();
+      push_group(lane(page, 3, 8'h08));
+      push_group(lane(pages[0], 3, 8'h08));
+      expect_no_acknowledge(150, "it is filling");
+      for (int offset = 0; offset < 4; offset++)
+        if (row_delivered(page, offset))
+          fail($sformatf("row of %s delivered before its slot is filled", key_name(key_in_page(page, offset))));
+
+      $display("cycle %0d: the remaining 44 beats", cycle);
+      job.limit = 64;
+      wait_acknowledge(slot);
+      if (model.slot_beats[slot] != 64)
+        fail($sformatf("acknowledge of slot %0d after %0d beats", slot, model.slot_beats[slot]));
+      for (int offset = 0; offset < 3; offset++)
+        if (!row_delivered(page, offset))
+          fail($sformatf("acknowledge of slot %0d before the parked row of %s", slot,
+                         key_name(key_in_page(page, offset))));
+      if (row_delivered(page, 3))
+        fail("the lookup after the eviction was served from the evicted slot");
+      fetches = model.fetches;
+      push_release(slot);
+      wait_fill_sent();
+      read_register(1);
+      read_slot(slot);
+      drain("refetch after the fill");
+      if (model.fetches != fetches + 1)
+        fail($sformatf("%0d page fetches after the release, expected one", model.fetches - fetches));
+
+      $display("cycle %0d: eviction of a slot whose page fetch waits in the fetch port", cycle);
+      page = pages[4];
+      fetch_ready_permille = 0;
+      push_group(lane(page, 0, 8'h01));
+      while (fetch_valid !== 1'b1)
+        step();
+      slot = fetch_slot;
+      push_evict(slot);
+      wait_fill_sent();
+      push_group(lane(page, 1, 8'h02));
+      wait_cycles(20);
+      fetch_ready_permille = 1000;
+      wait_acknowledge(slot);
+      if (!row_delivered(page, 0) || row_delivered(page, 1))
+        fail("acknowledge of a slot filled after its eviction: the parked row must leave first, the stalled one after");
+      push_release(slot);
+      wait_fill_sent();
+      drain("refetch after the late fill");
+      final_checks();
+    endtask
+
+    // Eviction of the slot at the allocation pointer, and of empty slots
+    task test_evict_pointer();
+      int pages[$];
+      longint fetches;
+      longint evict_edge;
+      power_up();
+      dma_release_after_ack = 0;
+      for (int i = 0; i < 8; i++)
+        pages.push_back(page_key(i % 4, 190 + 5 * i));
+      table_init(pages);
+
+      $display("cycle %0d: after a reset, eviction of slot 0 at the allocation pointer", cycle);
+      apply_reset(RESET_MIN);
+      wait_link_empty();
+      wait_cycles(20);
+      push_evict(0);
+      wait_fill_sent();
+      evict_edge = model.evict_edge;
+      wait_acknowledge(0, 40);
+      if (cycle != evict_edge + 3)
+        fail($sformatf("acknowledge of an empty slot %0d cycles after the eviction, the fetch port was free",
+                       cycle - evict_edge));
+      fetches = model.fetches;
+      push_group(lane(pages[0], 0, 8'h01));
+      push_group(lane(pages[1], 0, 8'h01));
+      wait_cycles(150);
+      if (model.fetches != fetches || fetch_valid === 1'b1)
+        fail("page fetch before the release of slot 0, which the allocation pointer names");
+      push_release(0);
+      wait_fill_sent();
+      drain("misses after the release");
+      if (slot_of(pages[0]) != 0 || slot_of(pages[1]) != 1)
+        fail($sformatf("misses after the release went to slots %0d and %0d, expected 0 and 1", slot_of(pages[0]),
+                       slot_of(pages[1])));
+
+      $display("cycle %0d: second release of slot 0, with no eviction open", cycle);
+      fetches = model.fetches;
+      push_release(0);
+      wait_fill_sent();
+      wait_cycles(10);
+      push_group(lane(pages[0], 1, 8'h02));
+      drain("hit after the second release");
+      if (model.fetches != fetches)
+        fail("page fetch after a release with no eviction open");
+
+      $display("cycle %0d: eviction of an empty slot that a block-table entry names", cycle);
+      table_write(pages[2], 1, 0, 1, 5);
+      wait_link_empty();
+      push_evict(5);
+      wait_fill_sent();
+      wait_acknowledge(5, 40);
+      push_group(lane(pages[2], 0, 8'h01));
+      drain("miss of an entry that names the evicted slot");
+      if (slot_of(pages[2]) != 2)
+        fail($sformatf("%s went to slot %0d, expected slot 2", page_name(pages[2]), slot_of(pages[2])));
+
+      $display("cycle %0d: misses up to the evicting slot", cycle);
+      for (int i = 3; i < 6; i++)
+        push_group(lane(pages[i], 0, 8'h01));
+      wait_cycles(250);
+      if (slot_of(pages[3]) != 3 || slot_of(pages[4]) != 4 || slot_of(pages[5]) >= 0 || row_delivered(pages[5], 0))
+        fail($sformatf("misses before the release: slots %0d %0d %0d, expected 3, 4 and none", slot_of(pages[3]),
+                       slot_of(pages[4]), slot_of(pages[5])));
+      push_release(5);
+      wait_fill_sent();
+      drain("miss at slot 5 after the release");
+      if (slot_of(pages[5]) != 5)
+        fail($sformatf("%s went to slot %0d after the release, expected slot 5", page_name(pages[5]),
+                       slot_of(pages[5])));
+      final_checks();
+    endtask
+
+    // Releases and evictions that meet each other, and a reset
+    task test_evict_races();
+      int pages[$];
+      int page;
+      int slot;
+      longint fetches;
+      kvg_fill_job job;
+      power_up();
+      dma_release_after_ack = 0;
+      for (int i = 0; i < 8; i++)
+        pages.push_back(page_key(i % 4, 210 + 5 * i));
+      table_init(pages);
+      preload(pages[0:3], "preload");
+
+      $display("cycle %0d: release right behind its eviction", cycle);
+      push_evict(1);
+      push_release(1);
+      wait_fill_sent();
+      wait_acknowledge(1, 100);
+      push_group(lane(pages[1], 5, 8'h01));
+
+      $display("cycle %0d: second eviction and releases of other slots", cycle);
+      push_evict(2);
+      push_release(2);
+      push_release(3);
+      push_release(0);
+      wait_fill_sent();
+      wait_cycles(100);
+      if (row_delivered(pages[1], 5))
+        fail("lookup of slot 1 served, so the eviction was closed by an ignored release");
+
+      $display("cycle %0d: release after the acknowledge, eviction at the next edge", cycle);
+      push_release(1);
+      push_evict(2);
+      wait_fill_sent();
+      wait_acknowledge(2, 200);
+      push_release(2);
+      wait_fill_sent();
+      drain("refetch after two evictions");
+
+      $display("cycle %0d: release with no eviction open", cycle);
+      fetches = model.fetches;
+      push_release(0);
+      wait_fill_sent();
+      wait_cycles(10);
+      push_group(lane(pages[0], 6, 8'h01));
+      drain("hit after the ignored release");
+      if (model.fetches != fetches)
+        fail("page fetch after a release with no eviction open");
+
+      $display("cycle %0d: release of a filling slot before its acknowledge", cycle);
+      page = pages[5];
+      dma_hold = 1;
+      push_group(lane(page, 0, 8'h01));
+      while (dma_jobs.size() == 0)
+        step();
+      job = dma_jobs[0];
+      slot = job.slot;
+      push_evict(slot);
+      wait_fill_sent();
+      wait_cycles(4);
+      push_release(slot);
+      wait_fill_sent();
+      dma_hold = 0;
+      wait_acknowledge(slot);
+      push_release(slot);
+      wait_fill_sent();
+      drain("fill of an evicted slot");
+
+      $display("cycle %0d: reset while the acknowledge waits in the fetch port", cycle);
+      fetch_ready_permille = 0;
+      push_evict(0);
+      wait_fill_sent();
+      wait_cycles(30);
+      if (!model.evict_acked)
+        fail("no acknowledge of slot 0 on the stopped fetch port");
+      apply_reset(RESET_MIN);
+      fetch_ready_permille = 1000;
+      push_release(0);
+      wait_fill_sent();
+      push_group(lane(pages[6], 0, 8'h01));
+      drain("miss at slot 0 after the reset");
+      if (slot_of(pages[6]) != 0)
+        fail($sformatf("%s went to slot %0d after the reset, expected slot 0", page_name(pages[6]),
+                       slot_of(pages[6])));
+      push_evict(7);
+      wait_fill_sent();
+      wait_acknowledge(7, 40);
+      push_release(7);
+      wait_fill_sent();
+
+      $display("cycle %0d: reset while an evicted slot fills, then the rest of its beats", cycle);
+      page = pages[7];
+      dma_hold = 1;
+      push_group(lane(page, 0, 8'h01));
+      while (dma_jobs.size() == 0)
+        step();
+      job = dma_jobs[0];
+      slot = job.slot;
+      job.limit = 30;
+      dma_hold = 0;
+      while (job.sent < 30)
+        step();
+      push_evict(slot);
+      wait_fill_sent();
+      wait_cycles(5);
+      apply_reset(RESET_MIN);
+      for (int i = 30; i < 64; i++)
+        push_fill(0, slot, job.order[i], kvg_content::fill_word(job.frame, 6'(job.order[i])), "abandoned");
+      wait_fill_extras();
+      read_register(1);
+      read_slot(slot);
+      write_register(1, 39'h2);
+      wait_answers();
+      push_group(lane(page, 1, 8'h01), lane(page, 2, 8'h02));
+      drain("refetch after the reset");
+      final_checks();
+    endtask
+
+    // Acknowledges that meet page fetches and read-back answers at the fetch port
+    task test_evict_port();
+      int pages[$];
+      int next;
+      int slot;
+      power_up();
+      dma_release_after_ack = 0;
+      for (int i = 0; i < 64; i++)
+        pages.push_back(page_key(i % 4, 320 + i));
+      table_init(pages);
+      next = 0;
+
+      $display("cycle %0d: acknowledge and page fetch queued close together", cycle);
+      for (int delay = 0; delay < 14; delay++) begin
+        slot = (model.pointer + 16) % SLOTS;
+        push_group(lane(pages[next], 0, 8'h01));
+        next++;
+        wait_cycles(delay);
+        push_evict(slot);
+        wait_fill_sent();
+        wait_acknowledge(slot, 400);
+        push_release(slot);
+        wait_fill_sent();
+        drain($sformatf("eviction %0d cycles after a miss", delay));
+      end
+
+      $display("cycle %0d: acknowledge due while the fetch port is full", cycle);
+      fetch_ready_permille = 0;
+      for (int i = 0; i < 4; i++)
+        push_group(lane(pages[next + i], 0, 8'h01));
+      next += 4;
+      wait_link_empty();
+      wait_cycles(40);
+      slot = (model.pointer + 20) % SLOTS;
+      push_evict(slot);
+      wait_fill_sent();
+      wait_cycles(40);
+      fetch_ready_permille = 1000;
+      wait_acknowledge(slot, 400);
+      push_release(slot);
+      wait_fill_sent();
+      drain("full fetch port");
+
+      $display("cycle %0d: read-back answer and acknowledge racing for the last word of the fetch port", cycle);
+      for (int offset = -6; offset <= 6; offset++) begin
+        fetch_ready_permille = 0;
+        for (int i = 0; i < 3; i++)
+          push_group(lane(pages[next + i], 0, 8'h01));
+        next += 3;
+        wait_link_empty();
+        wait_cycles(30);
+        slot = (model.pointer + 20) % SLOTS;
+        if (offset < 0) begin
+          read_register(0);
+          wait_cycles(-offset);
+          push_evict(slot);
+        end else begin
+          push_evict(slot);
+          wait_cycles(offset);
+          read_register(0);
+        end
+        wait_fill_sent();
+        wait_link_empty();
+        wait_cycles(30);
+        fetch_ready_permille = 1000;
+        wait_acknowledge(slot, 400);
+        push_release(slot);
+        wait_fill_sent();
+        wait_answers();
+        drain($sformatf("read %0d cycles after the eviction", offset));
+      end
+      final_checks();
+    endtask
+
+    // Lookup of the evicted page at each offset from -8 to 3 cycles around its release
+    task test_evict_release_race();
+      int pages[$];
+      int page;
+      int slot;
+      longint fetches;
+      power_up();
+      dma_release_after_ack = 0;
+      for (int i = 0; i < 12; i++)
+        pages.push_back(page_key(i % 4, 400 + 3 * i));
+      table_init(pages);
+      preload(pages, "preload");
+      for (int offset = -8; offset <= 3; offset++) begin
+        page = pages[offset + 8];
+        slot = slot_of(page);
+        $display("cycle %0d: lookup of the page of slot %0d %0d cycles from its release", cycle, slot, offset);
+        push_evict(slot);
+        wait_fill_sent();
+        wait_acknowledge(slot, 100);
+        wait_cycles(5);
+        fetches = model.fetches;
+        if (offset < 0) begin
+          push_group(lane(page, 1, 8'h02));
+          wait_cycles(-offset);
+          push_release(slot);
+        end else begin
+          push_release(slot);
+          wait_cycles(offset);
+          push_group(lane(page, 1, 8'h02));
+        end
+        wait_fill_sent();
+        drain($sformatf("lookup %0d cycles from the release", offset));
+        if (model.fetches != fetches + 1)
+          fail($sformatf("%0d page fetches for the lookup %0d cycles from the release, expected one",
+                         model.fetches - fetches, offset));
+      end
+      final_checks();
+    endtask
+
+    // Random traffic with evictions of random slots, each released after its acknowledge
+    task test_evict_random();
+      int pool[$];
+      int active[$];
+      power_up();
+      for (int i = 0; i < 40; i++)
+        pool.push_back(page_key(range(0, 3), 64 * (i % 8) + i / 8 + 5));
+      table_init(pool);
+      link_junk = 1;
+      dma_junk = 1;
+      for (int chunk = 0; chunk < 6; chunk++) begin
+        int groups;
+        active.delete();
+        for (int i = 0; i < 12; i++)
+          active.push_back(pool[range(0, pool.size() - 1)]);
+        for (int p = 0; p < 4; p++)
+          ready_permille[p] = chance(400) ? 1000 : range(200, 900);
+        fetch_ready_permille = chance(500) ? 1000 : range(300, 900);
+        dma_beat_permille = range(300, 1000);
+        dma_parallel = range(1, 3);
+        dma_delay_max = range(2, 30);
+        link_gap_permille = chance(500) ? 0 : range(50, 400);
+        groups = range(100, 200);
+        $display("cycle %0d: chunk %0d, %0d groups with evictions", cycle, chunk, groups);
+        for (int g = 0; g < groups; g++) begin
+          push_random_group(active, 4, 600);
+          if (chance(30))
+            read_register(range(0, 3));
+          if (chance(10))
+            read_table(pool[range(0, pool.size() - 1)]);
+        end
+        while (link_queue.size() > 0 || link_current != null) begin
+          step();
+          if (!model.evict_open && dma_extras.size() == 0 && chance(20)) begin
+            int slot;
+            slot = chance(600) ? slot_of(active[range(0, active.size() - 1)]) : range(0, SLOTS - 1);
+            push_evict(slot < 0 ? model.pointer : slot);
+          end else if (model.evict_open && dma_extras.size() == 0 && chance(5)) begin
+            push_evict(range(0, SLOTS - 1));
+          end
+        end
+        drain($sformatf("chunk %0d", chunk));
+      end
+      settings_default();
+      final_checks();
+    endtask
+
     // Random mix of everything
     task test_random();
       int pool[$];
