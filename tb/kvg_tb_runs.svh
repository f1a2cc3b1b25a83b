// Gather unit testbench runs

  class kvg_runs extends kvg_env;

    function new(string test_name, int seed);
      super.new(test_name, seed);
    endfunction

    // Tests named in a comma-separated list run in turn. Each later test starts
    // from a reset of the unit and the default settings, and the run fails if
    // any test of the list reports an error.
    task run();
      string names[$];
      int first;
      first = 0;
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          names.push_back(test_name.substr(first, i - 1));
          first = i + 1;
        end
      cycle_limit *= names.size();

      foreach (names[i]) begin
        settings_default();
        if (i > 0) begin
          report_counts();
          $display("cycle %0d: %s done with %0d errors in the run, reset before %s", cycle, names[i - 1],
                   model.errors, names[i]);
          apply_reset(RESET_MIN);
        end
        model.context_name = names[i];
        run_test(names[i]);
      end
      finish_bench();
    endtask

    task run_test(string name);
      case (name)
        "workload": test_workload();
        "duplicates": test_duplicates();
        "miss": test_miss();
        "reuse": test_reuse();
        "config": test_config();
        "backpressure": test_backpressure();
        "fill_errors": test_fill_errors();
        "reset": test_reset();
        "latency": test_latency();
        "invalid": test_invalid();
        "random": test_random();
        default: fail($sformatf("unknown test %s", name));
      endcase
    endtask

    function int page_key(int head, int index);
      return ((head & 3) << 9) | (index & 511);
    endfunction

    function bit [23:0] lane(int page, int offset, bit [7:0] mask);
      return lane_bits(key_in_page(page, offset), mask);
    endfunction

    function bit [7:0] random_mask();
      return 8'(range(1, 255));
    endfunction

    // Lane slot that carries nothing, with junk in its other bits
    function bit [23:0] empty_lane();
      return link_junk ? {1'b0, 23'(random())} : 24'd0;
    endfunction

    function void push_group(bit [23:0] lane0, bit [23:0] lane1 = 24'd0, bit [23:0] lane2 = 24'd0,
                             bit [23:0] lane3 = 24'd0);
      kvg_link_item item;
      item = new();
      item.data = {lane3, lane2, lane1, lane0};
      link_queue.push_back(item);
    endfunction

    // Place the lanes in random positions of a group
    function void push_lanes(bit [23:0] lanes[$]);
      bit [23:0] slots [4];
      int positions[$];
      positions = '{0, 1, 2, 3};
      shuffle(positions);
      for (int i = 0; i < 4; i++)
        slots[positions[i]] = i < lanes.size() ? lanes[i] : empty_lane();
      push_group(slots[0], slots[1], slots[2], slots[3]);
    endfunction

    function void push_idle(int count);
      for (int i = 0; i < count; i++) begin
        kvg_link_item item;
        item = new();
        item.is_idle = 1;
        link_queue.push_back(item);
      end
    endfunction

    // Configuration packets, with junk in the ignored bits when asked
    function kvg_link_item push_config(int op, int address, bit [38:0] data);
      kvg_link_item item;
      bit [95:0] bits;
      bits = config_bits(op, address, next_tag, data);
      next_tag = (next_tag + 37) % 256;
      if (config_junk) begin
        bits[95:63] = {random(), 1'(random())};
        bits[3:2] = 2'(random());
        if (op < 2)
          bits[15] = 1'(random());
        if (op == 1 || op == 3)
          bits[62:24] = {random(), 7'(random())};
        if (op == 2)
          bits[62:28] = {random(), 3'(random())};
      end
      item = new();
      item.is_config = 1;
      item.data = bits;
      link_queue.push_back(item);
      return item;
    endfunction

    function void table_write(int page, bit valid, int version = 0, bit resident = 0, int slot = 0);
      void'(push_config(0, page, table_word(valid, resident, slot, frame_of(page, version))));
    endfunction

    function void read_table(int page);
      void'(push_config(1, page, 39'd0));
    endfunction

    function void write_register(int address, bit [38:0] data);
      void'(push_config(2, address, data));
    endfunction

    function void read_register(int address, int status_parked = -1, int slot_mode = 0,
                                int slot_inflight = 0, int slot_parked = 0, string note = "");
      kvg_link_item item;
      item = push_config(3, address, 39'd0);
      item.status_parked = status_parked;
      item.slot_mode = slot_mode;
      item.slot_inflight = slot_inflight;
      item.slot_parked = slot_parked;
      item.note = note;
    endfunction

    function void read_slot(int slot, int inflight = 0, int parked = 0);
      read_register('h100 + slot, -1, 1, inflight, parked, $sformatf("(SLOT[%0d])", slot));
    endfunction

    task table_init(int pages[$], int version = 0);
      foreach (pages[i])
        table_write(pages[i], 1, version);
      wait_link_empty();
    endtask

    // Slot that the model says a page owns, or -1
    function int slot_of(int page);
      for (int s = 0; s < SLOTS; s++)
        if (model.slot_owner[s] == page && model.slot_state[s] != SLOT_EMPTY)
          return s;
      return -1;
    endfunction

    // Bring pages in by one miss each, in order
    task preload(int pages[$], string what);
      foreach (pages[i])
        push_group(lane(pages[i], i % 16, 8'h01));
      drain(what);
    endtask

    function void push_random_group(int pages[$], int lanes_max, int same_page_permille);
      bit [23:0] lanes[$];
      int count;
      int page;
      page = pages[range(0, pages.size() - 1)];
      count = range(1, lanes_max);
      for (int i = 0; i < count; i++) begin
        if (i > 0 && !chance(same_page_permille))
          page = pages[range(0, pages.size() - 1)];
        lanes.push_back(lane(page, range(0, 15), random_mask()));
      end
      push_lanes(lanes);
    endfunction

    // Registers that every quiet unit must show
    task final_checks();
      drain("final traffic");
      read_register(0);
      read_register(1);
      read_register(2);
      read_register(3, 0);
      wait_answers();
      drain("final reads");
    endtask

    // Sustained workload: throughput, latency under load, activity for power
    task test_workload();
      int pages[$];
      int by_partition [4][$];
      int fresh[$];
      longint window_start;
      longint rows_start;
      int rate;
      int steady_cycles;
      int pushed;
      steady_cycles = 3000;
      pushed = 0;
      power_up();

      for (int i = 0; i < 32; i++)
        pages.push_back(page_key(i % 4, 17 + 5 * i));
      table_init(pages);
      $display("cycle %0d: preloading 32 pages", cycle);
      preload(pages, "preload");
      for (int s = 0; s < SLOTS; s++)
        if (model.slot_owner[s] >= 0)
          by_partition[s % 4].push_back(model.slot_owner[s]);
      for (int p = 0; p < 4; p++)
        if (by_partition[p].size() != 8)
          fail($sformatf("preload left %0d pages in partition %0d, expected 8", by_partition[p].size(), p));

      // Steady traffic: 3 or 4 indices of one page per group, partitions in turn
      $display("cycle %0d: steady traffic, arrays always ready", cycle);
      model.latency_max = 0;
      for (int g = 0; g < 200 + steady_cycles; g++) begin
        bit [23:0] lanes[$];
        int page;
        int offsets[$];
        if (g == 200) begin
          window_start = cycle;
          rows_start = rows_total;
        end
        while (link_queue.size() < 8) begin
          page = by_partition[pushed % 4][range(0, 7)];
          pushed++;
          offsets.delete();
          for (int offset = 0; offset < 16; offset++)
            offsets.push_back(offset);
          shuffle(offsets);
          lanes.delete();
          for (int i = 0; i < (chance(250) ? 3 : 4); i++)
            lanes.push_back(lane(page, offsets[i], random_mask()));
          push_lanes(lanes);
        end
        step();
        if (g >= 200 && link_current == null && link_queue.size() == 0)
          fail("workload: the index link ran dry inside the measuring window");
      end
      rate = int'((rows_total - rows_start) * 1000 / (cycle - window_start));
      $display("FIGURE row_pairs_per_kcycle %0d", rate);
      if (rate < THROUGHPUT_LIMIT)
        fail($sformatf("throughput %0d row pairs per 1000 cycles, the specification asks for %0d", rate,
                       THROUGHPUT_LIMIT));
      link_queue.delete();
      drain("steady traffic");
      $display("FIGURE latency_max_cycles %0d", model.latency_max);

      // Misses, reuse, fills, reads and backpressure
      $display("cycle %0d: mixed traffic with fills and reads", cycle);
      for (int i = 0; i < 16; i++)
        fresh.push_back(page_key(i % 4, 300 + 3 * i));
      table_init(fresh);
      foreach (fresh[i])
        pages.push_back(fresh[i]);
      for (int p = 0; p < 4; p++)
        ready_permille[p] = 850;
      fetch_ready_permille = 900;
      dma_beat_permille = 900;
      for (int g = 0; g < 500; g++) begin
        push_random_group(pages, 4, 700);
        if (g % 60 == 30) begin
          read_register(3);
          read_table(pages[range(0, pages.size() - 1)]);
        end
      end
      drain("mixed traffic");
      settings_default();
      final_checks();
    endtask

    // Duplicates inside a group, across groups, and after hand-off
    task test_duplicates();
      int pages[$];
      int hot[$];
      power_up();
      for (int i = 0; i < 8; i++)
        pages.push_back(page_key(i % 4, 40 + i));
      table_init(pages);
      preload(pages, "preload");

      $display("cycle %0d: duplicates inside one group", cycle);
      push_group(lane(pages[0], 7, 8'h01), lane(pages[1], 3, 8'h02), lane(pages[0], 7, 8'h04),
                 lane(pages[0], 7, 8'h10));
      push_group(lane(pages[2], 5, 8'h01), lane(pages[2], 5, 8'h02), lane(pages[2], 5, 8'h04),
                 lane(pages[2], 5, 8'h08));
      push_group(lane(pages[3], 9, 8'h21), lane(pages[3], 9, 8'h21), lane(pages[3], 10, 8'h21),
                 lane(pages[3], 9, 8'h80));
      push_idle(20);
      drain("duplicates in one group");

      $display("cycle %0d: duplicates in consecutive groups", cycle);
      for (int g = 0; g < 8; g++)
        push_group(lane(pages[4], 2, 8'(1 << g)), lane(pages[5], g, 8'h01));
      for (int g = 0; g < 6; g++)
        push_group(lane(pages[6], 11, 8'h03), lane(pages[6], 11, 8'h0C), lane(pages[7], 1, 8'h40));
      drain("duplicates in consecutive groups");

      $display("cycle %0d: duplicate after a gap of 0 to 15 cycles, resident page", cycle);
      for (int gap = 0; gap < 16; gap++) begin
        push_group(lane(pages[gap % 8], gap, 8'h01));
        push_idle(gap);
        push_group(lane(pages[gap % 8], gap, 8'h02));
        push_idle(30);
      end
      drain("duplicates after hand-off");

      $display("cycle %0d: duplicate after a gap, page still filling", cycle);
      dma_beat_permille = 400;
      for (int gap = 0; gap < 12; gap++) begin
        int page;
        page = page_key(gap % 4, 100 + gap);
        table_write(page, 1);
        push_idle(4);
        push_group(lane(page, 3, 8'h10));
        push_idle(gap);
        push_group(lane(page, 3, 8'h20), lane(page, 4, 8'h01));
        push_idle(gap);
        push_group(lane(page, 3, 8'h10));
      end
      drain("duplicates on filling pages");
      dma_beat_permille = 1000;

      $display("cycle %0d: dense duplicates with backpressure", cycle);
      for (int i = 0; i < 2; i++)
        hot.push_back(pages[i]);
      link_junk = 1;
      link_gap_permille = 200;
      for (int p = 0; p < 4; p++)
        ready_permille[p] = 300 + 200 * p;
      for (int g = 0; g < 400; g++) begin
        bit [23:0] lanes[$];
        lanes.delete();
        repeat (range(1, 4))
          lanes.push_back(lane(hot[range(0, 1)], range(0, 3), 8'(1 << range(0, 7))));
        push_lanes(lanes);
      end
      drain("dense duplicates");

      $display("cycle %0d: window full of distinct entries, then their duplicates", cycle);
      settings_default();
      for (int p = 0; p < 4; p++)
        ready_force[p] = 0;
      for (int g = 0; g < 12; g++)
        push_group(lane(pages[g % 8], g, 8'h01), lane(pages[(g + 1) % 8], g + 1, 8'h02),
                   lane(pages[(g + 2) % 8], g + 2, 8'h04), lane(pages[(g + 3) % 8], g + 3, 8'h08));
      for (int g = 0; g < 12; g++)
        push_group(lane(pages[g % 8], g, 8'h10), lane(pages[(g + 1) % 8], g + 1, 8'h20));
      wait_cycles(300);
      for (int p = 0; p < 4; p++)
        ready_force[p] = -1;
      drain("full window");
      settings_default();
      final_checks();
    endtask

    // Misses, pending lookups, replay after allocation, fill completion race
    task test_miss();
      int pages[$];
      int owner;
      int fresh;
      power_up();

      $display("cycle %0d: indices to a page during its fill", cycle);
      for (int i = 0; i < 4; i++)
        pages.push_back(page_key(i, 200 + i));
      table_init(pages);
      dma_beat_permille = 250;
      for (int i = 0; i < 30; i++) begin
        push_group(lane(pages[i % 2], i % 16, random_mask()), lane(pages[i % 2], (i + 5) % 16, random_mask()));
        push_idle(5);
      end
      drain("pending lookups");
      dma_beat_permille = 1000;

      $display("cycle %0d: back-to-back lookups of new pages", cycle);
      pages.delete();
      for (int i = 0; i < 6; i++)
        pages.push_back(page_key(i % 4, 220 + i));
      table_init(pages);
      push_group(lane(pages[0], 0, 8'h01));
      push_group(lane(pages[0], 1, 8'h02));
      push_group(lane(pages[1], 0, 8'h04));
      push_group(lane(pages[0], 2, 8'h08), lane(pages[1], 3, 8'h01));
      push_group(lane(pages[2], 0, 8'h01), lane(pages[3], 0, 8'h01), lane(pages[2], 5, 8'h01),
                 lane(pages[3], 6, 8'h01));
      push_group(lane(pages[4], 0, 8'h01), lane(pages[5], 0, 8'h01));
      push_group(lane(pages[5], 1, 8'h01), lane(pages[4], 1, 8'h01));
      drain("back-to-back misses");

      $display("cycle %0d: lookup racing the end of a fill", cycle);
      for (int delay = -6; delay <= 10; delay++) begin
        kvg_fill_job job;
        int page;
        page = page_key((delay + 6) % 4, 240 + delay + 6);
        table_write(page, 1);
        wait_link_empty();
        dma_hold = 1;
        push_group(lane(page, 0, 8'h01));
        while (dma_jobs.size() == 0)
          step();
        job = dma_jobs[0];
        job.hold_last = 1;
        dma_hold = 0;
        while (job.sent < 63)
          step();
        wait_cycles(8);
        if (delay >= 0) begin
          push_group(lane(page, 1, 8'h02), lane(page, 2, 8'h04));
          job.release_last = cycle + 1 + delay;
        end else begin
          job.release_last = cycle + 1;
          wait_cycles(-delay);
          push_group(lane(page, 1, 8'h02), lane(page, 2, 8'h04));
        end
        drain($sformatf("fill race, last beat %0d cycles after the lookup", delay));
        read_register(3, 0);
      end
      wait_answers();

      // Parking buffer full while the page's beats are held back
      $display("cycle %0d: %0d row groups on one held fill", cycle, PARK_DEPTH + 3);
      fresh = page_key(3, 250);
      table_write(fresh, 1);
      wait_link_empty();
      dma_hold = 1;
      for (int i = 0; i < PARK_DEPTH; i++) begin
        push_group(lane(fresh, i, 8'h01));
        push_idle(4);
      end
      read_register(3, PARK_DEPTH);
      wait_answers();
      for (int i = PARK_DEPTH; i < PARK_DEPTH + 3; i++) begin
        push_group(lane(fresh, i, 8'h01));
        push_idle(4);
      end
      wait_cycles(60);
      dma_hold = 0;
      drain("full parking buffer");
      read_register(3, 0);
      wait_answers();

      $display("cycle %0d: 40 pages in a row through 32 slots", cycle);
      pages.delete();
      for (int i = 0; i < 40; i++)
        pages.push_back(page_key(i % 4, 260 + i));
      table_init(pages);
      dma_delay_max = 30;
      dma_parallel = 3;
      foreach (pages[i])
        push_group(lane(pages[i], 0, 8'h01), lane(pages[i], 1, 8'h02));
      drain("40 pages");
      read_register(3, 0);
      wait_answers();

      $display("cycle %0d: lookup of the page whose slot was just reallocated", cycle);
      settings_default();
      owner = model.slot_owner[model.pointer];
      fresh = page_key(1, 330);
      table_write(fresh, 1);
      wait_link_empty();
      push_group(lane(fresh, 0, 8'h01));
      push_group(lane(owner, 4, 8'h01));
      drain("replay after allocation");
      owner = model.slot_owner[model.pointer];
      fresh = page_key(2, 331);
      table_write(fresh, 1);
      wait_link_empty();
      push_group(lane(owner, 5, 8'h01));
      push_group(lane(fresh, 0, 8'h01));
      push_group(lane(owner, 6, 8'h01));
      drain("hit just before the slot is reallocated");
      final_checks();
    endtask

    // More distinct pages than slots
    task test_reuse();
      int pages[$];
      power_up();
      for (int i = 0; i < 64; i++)
        pages.push_back(page_key(0, i));
      table_init(pages);

      $display("cycle %0d: pages 0 to 63, then page 0 and page 32", cycle);
      foreach (pages[i])
        push_group(lane(pages[i], 0, 8'h01));
      push_group(lane(pages[0], 1, 8'h02));
      push_group(lane(pages[32], 1, 8'h02));
      drain("pages 0 to 63 and back");

      $display("cycle %0d: same again with slow arrays and slow fills", cycle);
      for (int p = 0; p < 4; p++)
        ready_permille[p] = 250;
      dma_beat_permille = 600;
      dma_parallel = 3;
      foreach (pages[i])
        push_group(lane(pages[i], 2, 8'h04), lane(pages[(i + 1) % 64], 3, 8'h08));
      push_group(lane(pages[0], 4, 8'h01), lane(pages[32], 4, 8'h01));
      push_group(lane(pages[32], 5, 8'h01), lane(pages[0], 5, 8'h01));
      drain("second pass");

      $display("cycle %0d: random reuse over 48 pages", cycle);
      pages = pages[0:47];
      fetch_ready_permille = 600;
      for (int p = 0; p < 4; p++)
        ready_permille[p] = 700;
      dma_beat_permille = 900;
      for (int g = 0; g < 600; g++)
        push_random_group(pages, 4, 500);
      drain("random reuse");
      settings_default();
      final_checks();
    endtask

    // Configuration barrier and read-back
    task test_config();
      int pages[$];
      int page;
      int slot;
      int parked[$];
      int unused_addresses[$];
      unused_addresses = '{'h004, 'h005, 'h00F, 'h010, 'h0FF, 'h120, 'h13F, 'h1FF, 'h200, 'h800, 'hFFF};
      power_up();
      for (int i = 0; i < 8; i++)
        pages.push_back(page_key(i % 4, 500 + i));

      $display("cycle %0d: registers after power-up", cycle);
      config_junk = 1;
      read_register(0);
      read_register(1);
      read_register(2);
      read_register(3, 0);
      foreach (unused_addresses[i])
        read_register(unused_addresses[i]);
      for (int s = 0; s < SLOTS; s++)
        read_slot(s);
      wait_answers();

      $display("cycle %0d: writes without effect", cycle);
      write_register(0, '1);
      write_register(2, '1);
      write_register(3, '1);
      write_register('h100, '1);
      write_register('h7FF, '1);
      read_register(0);
      read_register(2);
      read_register(3, 0);
      read_slot(0);
      wait_answers();

      $display("cycle %0d: block-table writes and reads", cycle);
      foreach (pages[i])
        table_write(pages[i], 1);
      foreach (pages[i])
        read_table(pages[i]);
      table_write(page_key(3, 511), 0, 5, 1, 31);
      read_table(page_key(3, 511));
      wait_answers();

      $display("cycle %0d: reads interleaved with indices", cycle);
      foreach (pages[i]) begin
        push_group(lane(pages[i], i, 8'h01));
        read_table(pages[i]);
        read_register(3);
        push_group(lane(pages[i], i + 1, 8'h02));
        read_table(pages[i]);
      end
      drain("interleaved reads");

      $display("cycle %0d: barrier against block-table writes", cycle);
      page = pages[0];
      push_group(lane(page, 9, 8'h01));
      table_write(page, 0);
      push_group(lane(page, 10, 8'h01));
      read_register(1);
      write_register(1, 39'h1);
      read_register(1);
      table_write(page, 1);
      push_group(lane(page, 11, 8'h01));
      read_table(page);
      drain("barrier");

      $display("cycle %0d: new frame for a page", cycle);
      page = pages[1];
      table_write(page, 1, 3);
      push_group(lane(page, 0, 8'h05), lane(page, 15, 8'h0A));
      read_table(page);
      drain("new frame");

      $display("cycle %0d: entry written back as read, page stays resident", cycle);
      page = pages[2];
      slot = slot_of(page);
      table_write(page, 1, 0, 1, slot);
      push_group(lane(page, 12, 8'h01));
      drain("written-back entry");

      $display("cycle %0d: new frame written while the page fills", cycle);
      begin
        int old_slot;
        int new_slot;
        page = page_key(1, 530);
        table_write(page, 1, 0);
        wait_link_empty();
        dma_hold = 1;
        push_group(lane(page, 0, 8'h01));
        while (dma_jobs.size() == 0)
          step();
        old_slot = dma_jobs[0].slot;
        push_idle(6);
        table_write(page, 1, 1);
        push_group(lane(page, 1, 8'h02));
        wait_link_empty();
        wait_cycles(20);
        dma_hold = 0;
        drain("rewritten filling page");
        new_slot = slot_of(page) == old_slot ? -1 : slot_of(page);
        for (int s = 0; s < SLOTS; s++)
          if (s != old_slot && model.slot_owner[s] == page)
            new_slot = s;
        if (new_slot < 0 || model.slot_frame[new_slot] != frame_of(page, 1) ||
            model.slot_frame[old_slot] != frame_of(page, 0))
          fail($sformatf("rewritten page: expected a second fetch with frame 0x%08h beside slot %0d",
                         frame_of(page, 1), old_slot));
      end

      $display("cycle %0d: parked row groups on held fills", cycle);
      settings_default();
      config_junk = 1;
      dma_hold = 1;
      parked.delete();
      for (int i = 0; i < 3; i++) begin
        parked.push_back(page_key(i, 520 + i));
        table_write(parked[i], 1);
      end
      push_group(lane(parked[0], 0, 8'h01));
      push_idle(12);
      push_group(lane(parked[1], 0, 8'h01));
      push_idle(12);
      push_group(lane(parked[1], 1, 8'h01));
      push_idle(12);
      push_group(lane(parked[2], 0, 8'h01));
      push_idle(12);
      read_register(3, 4);
      wait_answers();
      foreach (parked[i])
        read_slot(slot_of(parked[i]), i == 1 ? 2 : 1, i == 1 ? 2 : 1);
      wait_answers();
      foreach (dma_jobs[i])
        dma_jobs[i].limit = i == 0 ? 20 : 0;
      dma_hold = 0;
      while (dma_jobs[0].sent < 20)
        step();
      wait_cycles(12);
      read_slot(dma_jobs[0].slot, 1, 1);
      read_register(3, 4);
      wait_answers();
      foreach (dma_jobs[i])
        dma_jobs[i].limit = 64;
      drain("held fills");
      foreach (parked[i])
        read_slot(slot_of(parked[i]));
      read_register(3, 0);
      wait_answers();

      $display("cycle %0d: answers in order under fetch backpressure", cycle);
      fetch_ready_permille = 300;
      for (int i = 0; i < 40; i++) begin
        case (i % 5)
          0: read_table(pages[i % 8]);
          1: read_register(0);
          2: read_register(3);
          3: push_group(lane(pages[i % 8], i % 16, 8'h80));
          default: read_register(1);
        endcase
      end
      drain("ordered answers");
      settings_default();
      config_junk = 0;
      final_checks();
    endtask

    // Random backpressure on every stream and on the fetch port
    task test_backpressure();
      int pages[$];
      power_up();
      for (int i = 0; i < 24; i++)
        pages.push_back(page_key(i % 4, 600 + i));
      table_init(pages);
      link_junk = 1;
      dma_junk = 1;
      link_gap_permille = 150;
      ready_permille = '{100, 500, 900, 700};
      fetch_ready_permille = 400;
      dma_beat_permille = 700;
      dma_parallel = 3;

      $display("cycle %0d: random ready on every stream", cycle);
      for (int g = 0; g < 500; g++) begin
        push_random_group(pages, 4, 600);
        if (g % 50 == 25)
          read_register(3);
      end
      wait_link_empty();

      $display("cycle %0d: arrays stopped for 200 cycles", cycle);
      for (int p = 0; p < 4; p++)
        ready_force[p] = 0;
      for (int g = 0; g < 100; g++)
        push_random_group(pages, 4, 600);
      wait_cycles(200);
      for (int p = 0; p < 4; p++)
        ready_force[p] = -1;
      wait_link_empty();

      $display("cycle %0d: fetch port stopped for 300 cycles", cycle);
      fetch_ready_permille = 0;
      for (int i = 0; i < 8; i++)
        table_write(page_key(i % 4, 650 + i), 1);
      for (int i = 0; i < 8; i++) begin
        push_group(lane(page_key(i % 4, 650 + i), 0, 8'h01));
        read_register(0);
      end
      for (int g = 0; g < 60; g++)
        push_random_group(pages, 4, 600);
      wait_cycles(300);
      fetch_ready_permille = 500;
      for (int p = 0; p < 4; p++)
        ready_permille[p] = 1000 - 300 * (p % 2);
      for (int g = 0; g < 300; g++)
        push_random_group(pages, 2, 200);
      drain("backpressure");
      settings_default();
      final_checks();
    endtask

    function void push_fill(int op, int slot, int beat, bit [511:0] data, string note);
      kvg_fill_extra extra;
      extra = new();
      extra.op = op;
      extra.slot = slot;
      extra.beat = 6'(beat);
      extra.data = data;
      extra.due = cycle;
      extra.note = note;
      dma_extras.push_back(extra);
    endfunction

    task wait_fill_extras();
      while (dma_extras.size() > 0 || fill_offer)
        step();
      wait_cycles(30);
    endtask

    // Stray, extra and reserved fill beats
    task test_fill_errors();
      int pages[$];
      int page;
      int slot;
      kvg_fill_job job;
      power_up();
      for (int i = 0; i < 8; i++)
        pages.push_back(page_key(i % 4, 700 + i));
      table_init(pages);

      $display("cycle %0d: stray beat to an empty slot", cycle);
      push_fill(0, 7, 5, '1, "stray");
      wait_fill_extras();
      read_register(1);
      write_register(1, 39'h2);
      read_register(1);
      wait_answers();

      $display("cycle %0d: stray beat to a ready slot", cycle);
      preload(pages[0:3], "preload");
      slot = slot_of(pages[0]);
      push_fill(0, slot, 9, {16{32'hDEAD_BEEF}}, "stray");
      push_fill(0, slot, 41, '0, "stray");
      wait_fill_extras();
      read_register(1);
      for (int offset = 0; offset < 16; offset += 4)
        push_group(lane(pages[0], offset, 8'h01), lane(pages[0], offset + 1, 8'h02), lane(pages[0], offset + 2, 8'h04),
                   lane(pages[0], offset + 3, 8'h08));
      write_register(1, 39'h2);
      read_register(1);
      drain("stray beats");

      $display("cycle %0d: 65th beat right after the 64th", cycle);
      page = pages[4];
      dma_hold = 1;
      push_group(lane(page, 0, 8'h01));
      while (dma_jobs.size() == 0)
        step();
      dma_jobs[0].extra_after_last = 1;
      dma_hold = 0;
      drain("extra beat");
      read_register(1);
      for (int offset = 0; offset < 16; offset += 2)
        push_group(lane(page, offset, 8'h11), lane(page, offset + 1, 8'h22));
      write_register(1, 39'h4);
      read_register(1);
      drain("after the extra beat");

      $display("cycle %0d: extra beat long after the fill", cycle);
      slot = slot_of(page);
      push_fill(0, slot, 0, '0, "late extra");
      wait_fill_extras();
      read_register(1);
      push_group(lane(page, 0, 8'h40), lane(page, 8, 8'h40));
      write_register(1, 39'h2);
      read_register(1);
      drain("late extra beat");

      $display("cycle %0d: reserved fill operation 1 inside a fill", cycle);
      page = pages[5];
      dma_hold = 1;
      push_group(lane(page, 3, 8'h01));
      while (dma_jobs.size() == 0)
        step();
      dma_jobs[0].reserved_after = 10;
      job = dma_jobs[0];
      dma_hold = 0;
      while (job.sent < 40)
        step();
      job.reserved_after = 63;
      drain("reserved operation");
      read_register(1);
      for (int offset = 0; offset < 16; offset += 4)
        push_group(lane(page, offset, 8'h01), lane(page, offset + 1, 8'h02), lane(page, offset + 2, 8'h04),
                   lane(page, offset + 3, 8'h08));
      write_register(1, 39'h8);
      read_register(1);
      drain("after the reserved operation");

      $display("cycle %0d: evict and release opcodes are ignored", cycle);
      slot = slot_of(pages[1]);
      push_fill(2, slot, 0, '0, "evict");
      push_fill(3, slot, 0, '0, "release");
      page = pages[6];
      dma_hold = 1;
      push_group(lane(page, 3, 8'h01));
      while (dma_jobs.size() == 0)
        step();
      job = dma_jobs[0];
      push_fill(2, job.slot, 7, '1, "evict");
      dma_hold = 0;
      while (job.sent < 30)
        step();
      push_fill(3, job.slot, 7, '1, "release");
      push_fill(2, 31, 0, '0, "evict");
      drain("evict and release");
      push_group(lane(pages[1], 2, 8'h01), lane(page, 4, 8'h01));
      read_register(1);
      drain("after evict and release");

      $display("cycle %0d: ERROR bits cleared one at a time", cycle);
      push_fill(1, 3, 0, '0, "reserved");
      push_fill(0, 30, 0, '0, "stray");
      page = pages[7];
      dma_hold = 1;
      push_group(lane(page, 3, 8'h01));
      while (dma_jobs.size() == 0)
        step();
      dma_jobs[0].extra_after_last = 1;
      dma_hold = 0;
      drain("three flags");
      wait_cycles(30);
      table_write(page_key(3, 487), 0);
      push_group(lane(page_key(3, 487), 0, 8'h01));
      read_register(1);
      write_register(1, 39'h4);
      read_register(1);
      write_register(1, 39'h9);
      read_register(1);
      write_register(1, 39'hF);
      read_register(1);
      wait_answers();
      final_checks();
    endtask

    // Resets in every phase of the unit's transfers
    task test_reset();
      int pages[$];
      int page_a;
      int page_b;
      int slot;
      kvg_fill_job job;
      kvg_fill_job abandoned;
      int beats_before;
      power_up();
      for (int i = 0; i < 24; i++)
        pages.push_back(page_key(i % 4, 800 + i));
      table_init(pages);

      // Mid-traffic resets at the minimum length, with an access in the first cycle
      for (int round = 0; round < 4; round++) begin
        int run;
        run = range(80, 400);
        $display("cycle %0d: traffic, then reset after %0d cycles", cycle, run);
        link_junk = 1;
        for (int p = 0; p < 4; p++)
          ready_permille[p] = 600 + 100 * p;
        fetch_ready_permille = 800;
        dma_beat_permille = 800;
        for (int g = 0; g < 300; g++)
          push_random_group(pages, 4, 600);
        wait_cycles(run);
        apply_reset(RESET_MIN, 0);
        push_group(lane(pages[round], 0, 8'h01), lane(pages[round + 4], 1, 8'h02));
        push_fill(0, 3 + round, 0, '1, "first cycle after reset");
        step();
        read_slot(20 + round);
        wait_ready_after_reset();
        for (int g = 0; g < 40; g++)
          push_random_group(pages, 4, 600);
        drain("traffic after reset");
        read_table(pages[round]);
        write_register(1, 39'hF);
        wait_answers();
      end
      settings_default();

      // Slot 3 refilled with page A, reset after 20 beats, A looked up again
      $display("cycle %0d: reset in the middle of a refill of slot 3", cycle);
      apply_reset(RESET_MIN);
      page_b = pages[0];
      page_a = pages[1];
      for (int i = 0; i < 3; i++)
        push_group(lane(pages[8 + i], 0, 8'h01));
      push_group(lane(page_b, 0, 8'h01));
      drain("page B in slot 3");
      if (slot_of(page_b) != 3)
        fail($sformatf("page B went to slot %0d after three other misses, expected slot 3", slot_of(page_b)));
      apply_reset(RESET_MIN);
      for (int i = 0; i < 3; i++)
        push_group(lane(pages[8 + i], 1, 8'h01));
      drain("three pages in slots 0 to 2");
      dma_hold = 1;
      push_group(lane(page_a, 0, 8'h01));
      while (dma_jobs.size() == 0)
        step();
      abandoned = dma_jobs[0];
      abandoned.limit = 20;
      dma_hold = 0;
      while (abandoned.sent < 20)
        step();
      wait_cycles(5);
      apply_reset(RESET_MIN);
      for (int i = 20; i < 64; i++)
        push_fill(0, abandoned.slot, abandoned.order[i],
                  kvg_content::fill_word(abandoned.frame, 6'(abandoned.order[i])), "abandoned");
      wait_fill_extras();
      read_register(1);
      read_slot(abandoned.slot);
      read_table(page_a);
      wait_answers();
      for (int offset = 0; offset < 16; offset += 4)
        push_group(lane(page_a, offset, 8'h01), lane(page_a, offset + 1, 8'h02), lane(page_a, offset + 2, 8'h04),
                   lane(page_a, offset + 3, 8'h08));
      push_group(lane(page_b, 1, 8'h01), lane(pages[5], 1, 8'h01));
      write_register(1, 39'h2);
      drain("refetch after reset");

      // Reset at each offset of a row's two beats
      for (int offset = 0; offset < 4; offset++) begin
        int stream;
        $display("cycle %0d: reset at offset %0d of a row", cycle, offset);
        apply_reset(RESET_MIN);
        push_group(lane(pages[2], 0, 8'h01));
        drain("page resident");
        stream = slot_of(pages[2]) % 4;
        ready_force[stream] = 0;
        push_group(lane(pages[2], 1 + offset, 8'h02));
        while (!stream_head_seen[stream])
          step();
        case (offset)
          1: begin
            ready_force[stream] = 1;
            step();
            ready_force[stream] = 0;
            step();
          end
          2: begin
            ready_force[stream] = 1;
            step();
            step();
          end
          3: begin
            ready_force[stream] = 1;
            step();
            ready_force[stream] = 0;
            step();
            step();
            step();
          end
          default: ;
        endcase
        apply_reset(RESET_MIN);
        ready_force[stream] = -1;
        push_group(lane(pages[2], 1 + offset, 8'h02));
        drain("row after reset");
      end

      // Reset at points of a page's fill, and in the cycles after its last beat
      $display("cycle %0d: reset after each of 0 to 64 fill beats, and 1 to 10 cycles after the last", cycle);
      for (int point = 0; point <= 74; point++) begin
        apply_reset(RESET_MIN);
        dma_hold = 1;
        push_group(lane(pages[3], 0, 8'h01));
        while (dma_jobs.size() == 0)
          step();
        job = dma_jobs[0];
        if (point < 64)
          job.limit = point;
        dma_hold = 0;
        while (job.sent < (point < 64 ? point : 64))
          step();
        if (point > 64)
          wait_cycles(point - 64);
        apply_reset(RESET_MIN);
        push_group(lane(pages[3], 1, 8'h01), lane(pages[3], 0, 8'h02));
        drain($sformatf("refetch after a reset at fill point %0d", point));
      end

      // Reset while an index transfer is held by backpressure
      for (int hold = 0; hold < 3; hold++) begin
        int held;
        $display("cycle %0d: reset in cycle %0d of a held index transfer", cycle, hold);
        apply_reset(RESET_MIN);
        fetch_ready_permille = 0;
        for (int g = 0; g < 16; g++)
          push_group(lane(pages[(g * 3) % 24], g % 16, 8'h01), lane(pages[(g * 3 + 1) % 24], g % 16, 8'h01),
                     lane(pages[(g * 3 + 2) % 24], g % 16, 8'h01), lane(pages[(g * 3 + 5) % 24], (g + 7) % 16, 8'h01));
        held = 0;
        while (held <= hold) begin
          step();
          if (link_current != null && idx_ready === 1'b0)
            held++;
          else
            held = 0;
          if (link_queue.size() == 0 && link_current == null) begin
            fail("the index link never stalled with the fetch port stopped");
            break;
          end
        end
        link_keep_on_reset = 1;
        apply_reset(RESET_MIN);
        link_keep_on_reset = 0;
        fetch_ready_permille = 1000;
        drain("after the held transfer");
      end
      settings_default();

      // Minimum-length resets at random points of random traffic
      for (int round = 0; round < 3; round++) begin
        ready_permille = '{300, 1000, 700, 500};
        dma_beat_permille = 600;
        for (int g = 0; g < 200; g++)
          push_random_group(pages, 4, 600);
        wait_cycles(range(5, 150));
        $display("cycle %0d: reset at a random point", cycle);
        apply_reset(RESET_MIN);
      end
      settings_default();
      final_checks();
    endtask

    // Unloaded latency of every index
    task test_latency();
      int pages[$];
      int by_partition [4][$];
      power_up();
      for (int i = 0; i < 8; i++)
        pages.push_back(page_key(i % 4, 900 + i));
      table_init(pages);
      preload(pages, "preload");
      for (int s = 0; s < SLOTS; s++)
        if (model.slot_owner[s] >= 0 && model.slot_state[s] == SLOT_READY)
          by_partition[s % 4].push_back(model.slot_owner[s]);
      latency_bound = LATENCY_LIMIT;
      model.latency_limit = LATENCY_LIMIT;
      latency_seen_max = 0;

      $display("cycle %0d: one index at a time", cycle);
      for (int p = 0; p < 4; p++)
        foreach (by_partition[p][i]) begin
          push_group(lane(by_partition[p][i], 3 + i, 8'h01));
          drain($sformatf("single index, partition %0d", p));
        end

      $display("cycle %0d: four indices of one page in one group", cycle);
      for (int p = 0; p < 4; p++)
        foreach (by_partition[p][i]) begin
          push_group(lane(by_partition[p][i], 8, 8'h01), lane(by_partition[p][i], 9, 8'h02),
                     lane(by_partition[p][i], 10, 8'h04), lane(by_partition[p][i], 11, 8'h08));
          drain($sformatf("four indices, partition %0d", p));
        end

      $display("cycle %0d: indices of several partitions in one group", cycle);
      push_group(lane(by_partition[0][0], 12, 8'h01), lane(by_partition[1][0], 12, 8'h01),
                 lane(by_partition[2][0], 12, 8'h01), lane(by_partition[3][0], 12, 8'h01));
      drain("four partitions");
      push_group(lane(by_partition[1][1], 13, 8'h01), lane(by_partition[1][1], 14, 8'h01),
                 lane(by_partition[3][1], 13, 8'h01), lane(by_partition[3][1], 14, 8'h01));
      drain("two pages of two");
      $display("FIGURE latency_unloaded_max_cycles %0d", latency_seen_max);
      latency_bound = 0;
      model.latency_limit = 0;
      final_checks();
    endtask

    // Invalid block-table entries
    task test_invalid();
      int valid_pages[$];
      int invalid_pages[$];
      int slot;
      power_up();
      for (int i = 0; i < 4; i++) begin
        valid_pages.push_back(page_key(i, 1000 % 512 + i));
        invalid_pages.push_back(page_key(i, 1010 % 512 + i));
      end
      table_init(valid_pages);
      preload(valid_pages, "preload");
      slot = slot_of(valid_pages[0]);
      foreach (invalid_pages[i])
        table_write(invalid_pages[i], 0, 0, i == 3, slot);

      $display("cycle %0d: indices to invalid entries", cycle);
      push_group(lane(invalid_pages[0], 0, 8'h01));
      read_register(1);
      write_register(1, 39'h1);
      read_register(1);
      drain("invalid entry");

      $display("cycle %0d: valid and invalid lanes in one group", cycle);
      push_group(lane(valid_pages[1], 0, 8'h01), lane(invalid_pages[1], 0, 8'h01), lane(valid_pages[2], 0, 8'h02),
                 lane(invalid_pages[2], 5, 8'h02));
      push_group(lane(invalid_pages[3], 0, 8'hFF), lane(valid_pages[0], 3, 8'h01));
      read_register(1);
      write_register(1, 39'h1);
      drain("mixed lanes");

      $display("cycle %0d: lanes that carry nothing", cycle);
      push_group({1'b0, 8'hFF, 15'(key_in_page(invalid_pages[0], 1))},
                 {1'b0, 8'h0F, 15'(key_in_page(valid_pages[1], 2))},
                 {1'b1, 8'h00, 15'(key_in_page(invalid_pages[1], 3))},
                 {1'b1, 8'h00, 15'(key_in_page(page_key(2, 77), 3))});
      push_group({1'b1, 8'h00, 15'(key_in_page(valid_pages[3], 9))});
      read_register(1);
      drain("empty lanes");

      $display("cycle %0d: entries switched between valid and invalid", cycle);
      table_write(invalid_pages[0], 1);
      push_group(lane(invalid_pages[0], 4, 8'h01));
      table_write(valid_pages[1], 0);
      push_group(lane(valid_pages[1], 4, 8'h01), lane(valid_pages[2], 4, 8'h01));
      read_register(1);
      table_write(valid_pages[1], 1);
      push_group(lane(valid_pages[1], 5, 8'h01));
      read_table(valid_pages[1]);
      drain("switched entries");
      write_register(1, 39'h1);
      final_checks();
    endtask

    // Random mix of everything
    task test_random();
      int pool[$];
      int active[$];
      power_up();
      for (int i = 0; i < 40; i++)
        pool.push_back(page_key(range(0, 3), 64 * (i % 8) + i / 8 + 3));
      table_init(pool);
      link_junk = 1;
      dma_junk = 1;
      config_junk = 1;
      for (int chunk = 0; chunk < 8; chunk++) begin
        int groups;
        active.delete();
        for (int i = 0; i < 12; i++)
          active.push_back(pool[range(0, pool.size() - 1)]);
        for (int p = 0; p < 4; p++)
          ready_permille[p] = chance(300) ? 1000 : range(200, 900);
        fetch_ready_permille = chance(500) ? 1000 : range(200, 900);
        dma_beat_permille = range(300, 1000);
        dma_parallel = range(1, 3);
        dma_delay_max = range(2, 40);
        link_gap_permille = chance(500) ? 0 : range(50, 500);
        groups = range(120, 300);
        $display("cycle %0d: random chunk %0d, %0d groups", cycle, chunk, groups);
        for (int g = 0; g < groups; g++) begin
          push_random_group(active, 4, 600);
          if (chance(40))
            read_table(pool[range(0, pool.size() - 1)]);
          if (chance(30))
            read_register(range(0, 3));
          if (chance(10))
            read_register('h100 + range(0, 31));
          if (chance(15)) begin
            int page;
            page = pool[range(0, pool.size() - 1)];
            table_write(page, !chance(200), range(0, 3));
          end
          if (chance(8))
            write_register(1, 39'h1);
        end
        if (chance(250)) begin
          wait_cycles(range(10, 200));
          $display("cycle %0d: reset inside the chunk", cycle);
          apply_reset(RESET_MIN);
        end
        drain($sformatf("chunk %0d", chunk));
      end
      settings_default();
      config_junk = 0;
      foreach (pool[i])
        table_write(pool[i], 1);
      final_checks();
    endtask

  endclass
