// Gather unit testbench environment

  // Edges of reset after which the control outputs and the stream valids are low
  localparam int RESET_SETTLE_PORTS = 1;
  localparam int RESET_SETTLE_STREAMS = 4;
  localparam int RESET_MIN = 16;
  localparam int READY_RISE = 9;

  // Unloaded latency is counted to the edge after which the first beat is
  // valid. With its array ready that beat is transferred one edge later, so 15
  // here is the interface's bound of 16 edges counted at the transfer.
  localparam int LATENCY_LIMIT = 15;
  localparam int THROUGHPUT_LIMIT = 1900;
  localparam int ERROR_STOP = 40;

  // Page fetch as the DMA model serves it
  class kvg_fill_job;
    int slot;
    bit [31:0] frame;
    int order[$];
    longint start;
    int sent = 0;
    int limit = 64;
    bit hold_last = 0;
    longint release_last = -1;
    bit extra_after_last = 0;
    int reserved_after = -1;

    function bit can_send(longint cycle);
      if (cycle < start || sent >= limit || sent >= 64)
        return 0;
      if (hold_last && sent == 63 && (release_last < 0 || cycle < release_last))
        return 0;
      return 1;
    endfunction
  endclass

  // Beat sent outside any page fetch
  class kvg_fill_extra;
    int op;
    int slot;
    bit [5:0] beat;
    bit [511:0] data;
    longint due;
    string note;
  endclass

  class kvg_env;

    kvg_ref_model model;
    string test_name = "";
    event tick;

    // Pins as sampled after the last edge
    logic idx_ready;
    logic fill_ready;
    logic fetch_valid;
    logic [1:0] fetch_kind;
    logic [4:0] fetch_slot;
    logic [7:0] fetch_tag;
    logic [39:0] fetch_data;
    logic out_valid [4];
    logic [511:0] out_key [4];
    logic [511:0] out_value [4];
    logic [23:0] out_tag [4];

    // Pins to drive for the next edge
    bit rst_n = 0;
    bit idx_valid = 0;
    bit idx_config = 0;
    bit [95:0] idx_data = 0;
    bit fill_valid = 0;
    bit [1:0] fill_op = 0;
    bit [4:0] fill_slot = 0;
    bit [5:0] fill_beat = 0;
    bit [511:0] fill_data = 0;
    bit fetch_ready = 0;
    bit out_ready [4] = '{0, 0, 0, 0};

    // Random numbers of the bench's own, so a run repeats on every simulator
    bit [63:0] random_state = 64'h1;

    // Reset as the unit has sampled it
    longint cycle = 0;
    longint cycle_limit = 200000;
    int reset_steps = RESET_MIN - 1;
    int low_edges = 0;
    int high_edges = 0;
    bit powered = 0;
    bit live = 0;
    bit reset_output_error = 0;
    bit idx_ready_rose = 0;
    bit fill_ready_rose = 0;
    bit fill_ready_error = 0;
    int resets = 0;

    // Index link driver
    kvg_link_item link_queue[$];
    kvg_link_item link_current = null;
    int link_gap_permille = 0;
    bit link_junk = 0;
    bit link_keep_on_reset = 0;
    bit config_junk = 0;
    int next_tag = 1;

    // DMA model
    kvg_fill_job dma_jobs[$];
    kvg_fill_extra dma_extras[$];
    int dma_beat_permille = 1000;
    int dma_delay_min = 2;
    int dma_delay_max = 8;
    int dma_parallel = 2;
    bit dma_hold = 0;
    bit dma_junk = 0;
    int fetch_ready_permille = 1000;
    bit fill_offer = 0;
    kvg_fill_job fill_job = null;
    longint fill_beats = 0;

    // Fetch port monitor
    bit fetch_held = 0;
    bit fetch_seen = 0;
    logic [1:0] fetch_kind_last = 0;
    logic [4:0] fetch_slot_last = 0;
    logic [7:0] fetch_tag_last = 0;
    logic [39:0] fetch_data_last = 0;

    // Array models
    int ready_permille [4] = '{1000, 1000, 1000, 1000};
    int ready_force [4] = '{-1, -1, -1, -1};
    bit stream_held [4] = '{0, 0, 0, 0};
    bit stream_mid_row [4] = '{0, 0, 0, 0};
    bit stream_head_seen [4] = '{0, 0, 0, 0};
    logic [23:0] stream_head_tag [4];
    logic [23:0] stream_row_tag [4];
    logic [23:0] stream_tag_last [4];
    logic [511:0] stream_key_last [4];
    logic [511:0] stream_value_last [4];
    bit [31:0] stream_frames [4][$];
    longint stream_rows [4] = '{0, 0, 0, 0};
    longint rows_total = 0;
    int latency_bound = 0;
    int latency_seen_max = 0;

    function new(string test_name, int seed);
      this.test_name = test_name;
      model = new();
      model.context_name = test_name;
      random_state = 64'h9E37_79B9_7F4A_7C15 * 64'(seed + 1);
      void'(random());
      for (int p = 0; p < 4; p++) begin
        stream_head_tag[p] = 0;
        stream_row_tag[p] = 0;
        stream_tag_last[p] = 0;
        stream_key_last[p] = 0;
        stream_value_last[p] = 0;
      end
    endfunction

    // Random numbers
    function int unsigned random();
      random_state = random_state ^ (random_state >> 12);
      random_state = random_state ^ (random_state << 25);
      random_state = random_state ^ (random_state >> 27);
      return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
    endfunction

    function int range(int low, int high);
      return low + int'(random() % (high - low + 1));
    endfunction

    function bit chance(int permille);
      return (random() % 1000) < permille;
    endfunction

    function void shuffle(ref int items[$]);
      for (int i = items.size() - 1; i > 0; i--) begin
        int j;
        int held;
        j = range(0, i);
        held = items[i];
        items[i] = items[j];
        items[j] = held;
      end
    endfunction

    function void fail(string message);
      model.error(message);
    endfunction

    // Settings that a run changes
    function void settings_default();
      link_gap_permille = 0;
      link_junk = 0;
      link_keep_on_reset = 0;
      config_junk = 0;
      dma_beat_permille = 1000;
      dma_delay_min = 2;
      dma_delay_max = 8;
      dma_parallel = 2;
      dma_hold = 0;
      dma_junk = 0;
      fetch_ready_permille = 1000;
      for (int p = 0; p < 4; p++) begin
        ready_permille[p] = 1000;
        ready_force[p] = -1;
      end
    endfunction

    // Totals since the start, and the checks due at the end of every test of a run
    function void report_counts();
      $display("%s: %0d indices, %0d dropped, %0d rows (%0d %0d %0d %0d by stream)", test_name, model.lanes_accepted,
               model.lanes_dropped, rows_total, stream_rows[0], stream_rows[1], stream_rows[2], stream_rows[3]);
      $display("%s: %0d page fetches, %0d reads, %0d fill beats, %0d resets", test_name, model.fetches, model.reads,
               fill_beats, resets);
    endfunction

    function void finish_bench();
      $display("FIGURE cycles %0d", cycle);
      report_counts();
      if (model.errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors", model.errors);
        $display("BENCH FAIL");
      end
      $finish;
    endfunction

    // One cycle: judge the pins after the edge, then choose the next inputs
    function void cycle_step();
      bit starting;
      cycle++;
      model.cycle = cycle;
      if (rst_n) begin
        high_edges++;
        low_edges = 0;
      end else begin
        low_edges++;
        high_edges = 0;
        if (low_edges >= RESET_MIN)
          powered = 1;
      end
      check_reset_outputs();

      // Reset for the next edge, which takes no transfer while it is low
      starting = 0;
      if (reset_steps > 0) begin
        reset_steps--;
        starting = rst_n;
        rst_n = 0;
      end else begin
        rst_n = 1;
      end
      live = rst_n;

      // Ports, judged once reset has acted
      if (powered && low_edges == 0) begin
        monitor_fetch();
        monitor_streams();
      end else begin
        fetch_ready = chance(fetch_ready_permille);
        for (int p = 0; p < 4; p++)
          out_ready[p] = ready_force[p] >= 0 ? ready_force[p][0] : chance(ready_permille[p]);
      end
      drive_link();
      drive_fill();
      if (starting)
        reset_begin();

      if (model.errors >= ERROR_STOP) begin
        $display("stopping after %0d errors", model.errors);
        finish_bench();
      end
      if (cycle >= cycle_limit) begin
        fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
        finish_bench();
      end
    endfunction

    // Reset requested by a run, and the flush of the environment
    function void reset_begin();
      resets++;
      model.forget_unseen_allocations();
      model.reset();
      if (!link_keep_on_reset) begin
        link_current = null;
        link_queue.delete();
      end

      // Write again the entries whose last write may have been dropped
      foreach (model.table_lost[page]) begin
        kvg_link_item item;
        item = new();
        item.is_config = 1;
        item.data = config_bits(0, page, 0, model.host_words[page]);
        link_queue.push_front(item);
      end
      if (model.table_lost.size() > 0)
        $display("cycle %0d: %0d block-table writes may have been dropped by the reset, writing them again", cycle,
                 model.table_lost.size());
      dma_jobs.delete();
      dma_extras.delete();
      fill_offer = 0;
      fill_job = null;
      fetch_held = 0;
      fetch_seen = 0;
      for (int p = 0; p < 4; p++) begin
        stream_held[p] = 0;
        stream_mid_row[p] = 0;
        stream_head_seen[p] = 0;
      end
      reset_output_error = 0;
      idx_ready_rose = 0;
      fill_ready_rose = 0;
      fill_ready_error = 0;
    endfunction

    // Outputs while reset is held and as it ends
    function void check_reset_outputs();
      if (low_edges >= RESET_SETTLE_PORTS && !reset_output_error &&
          (idx_ready !== 1'b0 || fill_ready !== 1'b0 || fetch_valid !== 1'b0)) begin
        fail($sformatf("%0d edges into reset: idx_ready %b fill_ready %b fetch_valid %b", low_edges, idx_ready,
                       fill_ready, fetch_valid));
        reset_output_error = 1;
      end
      if (low_edges >= RESET_SETTLE_STREAMS && !reset_output_error &&
          (out_valid[0] !== 1'b0 || out_valid[1] !== 1'b0 || out_valid[2] !== 1'b0 || out_valid[3] !== 1'b0)) begin
        fail($sformatf("%0d edges into reset: out_valid %b%b%b%b", low_edges, out_valid[3], out_valid[2], out_valid[1],
                       out_valid[0]));
        reset_output_error = 1;
      end
      if (!powered || low_edges > 0)
        return;
      if (idx_ready === 1'b1)
        idx_ready_rose = 1;
      if (fill_ready === 1'b1)
        fill_ready_rose = 1;
      if (high_edges == READY_RISE) begin
        if (!idx_ready_rose)
          fail($sformatf("idx_ready not high within %0d edges after reset", READY_RISE - 1));
        if (!fill_ready_rose)
          fail($sformatf("fill_ready not high within %0d edges after reset", READY_RISE - 1));
      end
      if ((fill_ready_rose || high_edges >= READY_RISE) && fill_ready !== 1'b1 && !fill_ready_error) begin
        fail($sformatf("fill_ready low out of reset, %0d edges after reset", high_edges));
        fill_ready_error = 1;
      end
    endfunction

    // Index link
    function void drive_link();
      if (link_current == null && link_queue.size() > 0 && !chance(link_gap_permille)) begin
        link_current = link_queue.pop_front();
        if (link_current.is_idle)
          link_current = null;
      end
      if (link_current != null) begin
        idx_valid = 1;
        idx_config = link_current.is_config;
        idx_data = link_current.data;
        if (idx_ready === 1'b1 && live) begin
          model.cycle = cycle + 1;
          if (link_current.is_config)
            model.accept_config(link_current);
          else
            model.accept_group(link_current.data);
          model.cycle = cycle;
          link_current = null;
        end
      end else begin
        idx_valid = 0;
        idx_config = link_junk ? random() % 2 : 0;
        idx_data = link_junk ? {random(), random(), random()} : '0;
      end
    endfunction

    // DMA fill port
    function void drive_fill();
      kvg_fill_extra extra;
      if (!fill_offer) begin
        if (dma_extras.size() > 0 && dma_extras[0].due <= cycle) begin
          extra = dma_extras.pop_front();
          fill_job = null;
          fill_offer = 1;
          fill_op = 2'(extra.op);
          fill_slot = 5'(extra.slot);
          fill_beat = extra.beat;
          fill_data = extra.data;
        end else if (!dma_hold && chance(dma_beat_permille)) begin
          kvg_fill_job ready_jobs[$];
          for (int i = 0; i < dma_jobs.size() && i < dma_parallel; i++)
            if (dma_jobs[i].can_send(cycle))
              ready_jobs.push_back(dma_jobs[i]);
          if (ready_jobs.size() > 0) begin
            fill_job = ready_jobs[range(0, ready_jobs.size() - 1)];
            fill_offer = 1;
            fill_op = 0;
            fill_slot = 5'(fill_job.slot);
            fill_beat = 6'(fill_job.order[fill_job.sent]);
            fill_data = kvg_content::fill_word(fill_job.frame, fill_beat);
          end
        end
      end
      fill_valid = fill_offer;
      if (!fill_offer && dma_junk) begin
        fill_op = 2'(random());
        fill_slot = 5'(random());
        fill_beat = 6'(random());
        fill_data = {16{random()}};
      end
      if (!fill_offer || fill_ready !== 1'b1 || !live)
        return;

      // Beat taken at the next edge
      model.cycle = cycle + 1;
      model.fill_transfer(fill_op, fill_slot, fill_beat, fill_data);
      model.cycle = cycle;
      fill_beats++;
      fill_offer = 0;
      if (fill_job == null)
        return;
      fill_job.sent++;
      if (fill_job.extra_after_last && fill_job.sent == 64) begin
        extra = new();
        extra.op = 0;
        extra.slot = fill_job.slot;
        extra.beat = 6'(fill_job.order[0]);
        extra.data = ~kvg_content::fill_word(fill_job.frame, extra.beat);
        extra.due = cycle + 1;
        extra.note = "extra";
        dma_extras.push_front(extra);
      end
      if (fill_job.reserved_after == fill_job.sent) begin
        extra = new();
        extra.op = 1;
        extra.slot = fill_job.slot;
        extra.beat = 6'(fill_job.order[fill_job.sent % 64]);
        extra.data = ~kvg_content::fill_word(fill_job.frame, extra.beat);
        extra.due = cycle + 1;
        extra.note = "reserved";
        dma_extras.push_front(extra);
      end
      if (fill_job.sent == 64)
        foreach (dma_jobs[i])
          if (dma_jobs[i] == fill_job) begin
            dma_jobs.delete(i);
            break;
          end
      fill_job = null;
    endfunction

    // Fetch port
    function void monitor_fetch();
      bit take;
      if (fetch_held && (fetch_valid !== 1'b1 || fetch_kind !== fetch_kind_last || fetch_slot !== fetch_slot_last ||
                         fetch_tag !== fetch_tag_last || fetch_data !== fetch_data_last))
        fail($sformatf("fetch port changed a word before it was taken: kind %0d slot %0d tag %0d data 0x%010h",
                       fetch_kind_last, fetch_slot_last, fetch_tag_last, fetch_data_last));
      take = chance(fetch_ready_permille);
      fetch_ready = take;
      fetch_held = 0;
      if (fetch_valid !== 1'b1) begin
        if (fetch_valid !== 1'b0)
          fail("fetch_valid is unknown");
        fetch_seen = 0;
        return;
      end
      if (!fetch_seen) begin
        fetch_seen = 1;
        case (fetch_kind)
          2'd0: if (fetch_tag !== 8'd0 || fetch_data[39:32] !== 8'd0)
            fail($sformatf("page fetch with nonzero unused fields: tag %0d data 0x%010h", fetch_tag, fetch_data));
          2'd1: if (fetch_slot !== 5'd0)
            fail($sformatf("read-back answer with nonzero slot %0d", fetch_slot));
          2'd2: fail($sformatf("eviction acknowledge for slot %0d in the base revision", fetch_slot));
          default: fail($sformatf("fetch word of the reserved kind %0d", fetch_kind));
        endcase
      end
      fetch_kind_last = fetch_kind;
      fetch_slot_last = fetch_slot;
      fetch_tag_last = fetch_tag;
      fetch_data_last = fetch_data;
      if (!take || !live) begin
        fetch_held = live;
        return;
      end

      // Word taken at the next edge
      fetch_seen = 0;
      if (fetch_kind == 2'd0) begin
        kvg_fill_job job;
        foreach (dma_extras[i])
          if (dma_extras[i].note == "abandoned") begin
            fail("bench DMA still holds beats of an abandoned fetch when a new fetch arrives");
            break;
          end
        model.page_fetch(fetch_slot, fetch_data[31:0]);
        job = new();
        job.slot = fetch_slot;
        job.frame = fetch_data[31:0];
        job.start = cycle + range(dma_delay_min, dma_delay_max);
        for (int beat = 0; beat < 64; beat++)
          job.order.push_back(beat);
        shuffle(job.order);
        dma_jobs.push_back(job);
      end else if (fetch_kind == 2'd1) begin
        model.read_answer(fetch_tag, fetch_data);
      end
    endfunction

    // Array streams
    function void monitor_streams();
      for (int p = 0; p < 4; p++) begin
        bit ready;
        bit valid;
        logic [23:0] tag;
        valid = out_valid[p] === 1'b1;
        tag = out_tag[p];
        if (out_valid[p] !== 1'b0 && out_valid[p] !== 1'b1)
          fail($sformatf("out%0d_valid is unknown", p));
        if (stream_held[p] && (!valid || tag !== stream_tag_last[p] || out_key[p] !== stream_key_last[p] ||
                               out_value[p] !== stream_value_last[p]))
          fail($sformatf("stream %0d changed beat %0d of %s before it was taken", p, stream_tag_last[p][23],
                         key_name(stream_tag_last[p][14:0])));
        if (valid) begin
          if (!tag[23]) begin
            if (stream_mid_row[p])
              fail($sformatf("stream %0d sends beat 0 of %s while beat 1 of %s is due", p, key_name(tag[14:0]),
                             key_name(stream_row_tag[p][14:0])));
            if (!stream_head_seen[p] || tag !== stream_head_tag[p]) begin
              int latency;
              latency = model.row_head(p, tag);
              stream_frames[p] = model.head_frames;
              stream_head_seen[p] = 1;
              stream_head_tag[p] = tag;
              if (latency > latency_seen_max)
                latency_seen_max = latency;
              if (latency_bound > 0 && latency > latency_bound)
                fail($sformatf("latency: %s left stream %0d %0d cycles after its index was accepted, limit %0d",
                               key_name(tag[14:0]), p, latency, latency_bound));
            end
            check_beat(p, tag, 0);
          end else if (!stream_mid_row[p]) begin
            fail($sformatf("stream %0d sends beat 1 of %s with no beat 0 before it", p, key_name(tag[14:0])));
          end else begin
            if (tag[22:0] !== stream_row_tag[p][22:0])
              fail($sformatf("stream %0d beat 1 tag 0x%06h does not repeat beat 0 tag 0x%06h", p, tag,
                             stream_row_tag[p]));
            check_beat(p, tag, 1);
          end
        end
        ready = ready_force[p] >= 0 ? ready_force[p][0] : chance(ready_permille[p]);
        out_ready[p] = ready;
        stream_tag_last[p] = tag;
        stream_key_last[p] = out_key[p];
        stream_value_last[p] = out_value[p];
        stream_held[p] = valid && !ready && live;
        if (valid && ready && live) begin
          model.stream_beat(p);
          if (!tag[23]) begin
            stream_mid_row[p] = 1;
            stream_row_tag[p] = tag;
            stream_head_seen[p] = 0;
          end else begin
            stream_mid_row[p] = 0;
            model.row_complete(p, tag);
            stream_rows[p]++;
            rows_total++;
          end
        end
      end
    endfunction

    function void check_beat(int p, logic [23:0] tag, int beat);
      if (stream_frames[p].size() == 0)
        return;
      if (!model.beat_matches(stream_frames[p], tag[3:0], beat, out_key[p], out_value[p]))
        fail($sformatf("stream %0d beat %0d of %s carries wrong data: %s", p, beat, key_name(tag[14:0]),
                       model.data_origin(out_key[p], out_value[p])));
    endfunction

    // Waiting
    task step();
      @(tick);
    endtask

    task wait_cycles(int count);
      repeat (count) step();
    endtask

    function void report_state();
      int missing;
      $display("  state: link queue %0d%s, idx_ready %b, DMA jobs %0d, extras %0d, answers waiting %0d, pointer %0d",
               link_queue.size(), link_current != null ? " plus one offered" : "", idx_ready, dma_jobs.size(),
               dma_extras.size(), model.answers.size(), model.pointer);
      foreach (dma_jobs[i])
        if (i < 6)
          $display("  DMA job slot %0d frame 0x%08h sent %0d of limit %0d%s", dma_jobs[i].slot, dma_jobs[i].frame,
                   dma_jobs[i].sent, dma_jobs[i].limit, dma_jobs[i].hold_last ? " holding last" : "");
      missing = model.uncovered_report(12);
      $display("  %0d (token, head) pairs not fully delivered", missing);
    endfunction

    task wait_link_empty(int timeout = 20000);
      longint start;
      start = cycle;
      while (link_queue.size() > 0 || link_current != null) begin
        step();
        if (cycle - start > timeout) begin
          fail($sformatf("index link still blocked after %0d cycles, idx_ready %b", timeout, idx_ready));
          report_state();
          finish_bench();
        end
      end
    endtask

    task wait_answers(int timeout = 20000);
      longint start;
      start = cycle;
      wait_link_empty(timeout);
      while (model.answers.size() > 0) begin
        step();
        if (cycle - start > timeout) begin
          fail($sformatf("%0d read-back answers missing after %0d cycles", model.answers.size(), timeout));
          report_state();
          finish_bench();
        end
      end
    endtask

    function bit streams_busy();
      for (int p = 0; p < 4; p++)
        if (out_valid[p] === 1'b1 || stream_mid_row[p])
          return 1;
      return 0;
    endfunction

    function bit environment_busy();
      return link_queue.size() > 0 || link_current != null || dma_jobs.size() > 0 || dma_extras.size() > 0 ||
             fill_offer || fetch_valid === 1'b1 || streams_busy() || model.answers.size() > 0;
    endfunction

    // Wait until every request is answered and the unit is quiet, then match rows
    task drain(string what, int timeout = 30000);
      longint start;
      longint quiet_since;
      start = cycle;
      quiet_since = cycle;
      forever begin
        step();
        if (environment_busy() || !model.all_covered())
          quiet_since = cycle;
        if (cycle - quiet_since >= 64)
          break;
        if (cycle - start > timeout) begin
          fail($sformatf("%s: unit did not finish within %0d cycles", what, timeout));
          report_state();
          finish_bench();
        end
      end
      model.resolve(0);
      $display("cycle %0d: %s done, %0d rows, %0d fetches, %0d errors", cycle, what, rows_total, model.fetches,
               model.errors);
    endtask

    task wait_ready_after_reset();
      int count;
      count = 0;
      while (idx_ready !== 1'b1 && count < READY_RISE + 4) begin
        step();
        count++;
      end
    endtask

    task power_up();
      while (!powered || low_edges > 0 || !rst_n)
        step();
      wait_ready_after_reset();
      $display("cycle %0d: out of reset", cycle);
    endtask

    // Hold reset for the given number of edges. Without wait_ready the task
    // returns with reset still driven for one more step, so the caller can
    // offer a transfer in the first cycle after it.
    task apply_reset(int length, bit wait_ready = 1);
      reset_steps = length;
      repeat (length) step();
      if (wait_ready) begin
        step();
        wait_ready_after_reset();
      end
    endtask

  endclass
