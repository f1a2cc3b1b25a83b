// Translation, parking buffer and slot manager unit test

module translate_tb;

  parameter int LOOKUPS = 1500;
  parameter int SEED = 5;

  localparam int PAGES = 48;
  localparam int INVALID_PAGE = 47;

  logic          clk;
  logic          rst_n;

  // Window side
  logic          hand_valid;
  logic [10:0]   hand_key;
  logic [3:0]    hand_row_valid;
  logic [15:0]   hand_offset;
  logic [31:0]   hand_mask;
  logic          take_enable;

  // Memories
  logic          table_ce;
  logic          table_we;
  logic [10:0]   table_addr;
  logic [38:0]   table_wdata;
  logic [38:0]   table_rdata;
  logic          state_ce;
  logic          state_we;
  logic [5:0]    state_addr;
  logic [27:0]   state_wdata;
  logic [27:0]   state_rdata;

  // Configuration stand-in
  logic          config_table_write;
  logic [10:0]   config_table_key;
  logic [38:0]   config_table_word;

  // Slot manager
  logic [31:0]   slot_ready;
  logic [31:0]   slot_ready_next;
  logic [31:0]   slot_filling;
  logic [31:0]   slot_last_beat;
  logic [31:0]   slot_beats_done;
  logic [31:0]   slot_idle;
  logic [4:0]    allocation_pointer;
  logic          pointer_free;
  logic          allocate;
  logic          leave_valid;
  logic [4:0]    leave_slot;
  logic [2:0]    leave_rows;
  logic          beat_accept;
  logic [4:0]    beat_slot;
  logic [3:0]    done_valid;
  logic [11:0]   done_slot;
  logic [3:0]    done_fill_valid;
  logic [11:0]   done_fill_slot;
  logic [4:0]    slot_index;
  logic [19:0]   slot_fields;

  // Parking buffer, distributor and fetch port
  logic          park_full;
  logic [3:0]    parked_total;
  logic          park_push;
  logic [67:0]   park_group;
  logic          release_valid;
  logic [67:0]   release_group;
  logic          release_taken;
  logic          hit_valid;
  logic [67:0]   hit_group;
  logic          hit_taken;
  logic [3:0]    credit_available;
  logic [3:0]    req_valid;
  logic [11:0]   req_slot;
  logic [7:0]    req_head;
  logic [35:0]   req_page;
  logic [15:0]   req_row_valid;
  logic [63:0]   req_offset;
  logic [127:0]  req_mask;
  logic [3:0]    req_credit;
  logic          fetch_full;
  logic          page_fetch;
  logic [4:0]    page_fetch_slot;
  logic [31:0]   page_fetch_frame;
  logic          fetch_valid;
  logic          fetch_ready;
  logic [1:0]    fetch_kind;
  logic [4:0]    fetch_slot;
  logic [7:0]    fetch_tag;
  logic [39:0]   fetch_data;
  logic          drop_error;
  logic          translate_idle;

  kvg_translate u_translate (
    .clk                (clk),
    .rst_n              (rst_n),
    .rst_n_pin          (rst_n),
    .hand_valid         (hand_valid),
    .hand_key           (hand_key),
    .hand_row_valid     (hand_row_valid),
    .hand_offset        (hand_offset),
    .hand_mask          (hand_mask),
    .take_enable        (take_enable),
    .table_ce           (table_ce),
    .table_we           (table_we),
    .table_addr         (table_addr),
    .table_wdata        (table_wdata),
    .table_rdata        (table_rdata),
    .state_ce           (state_ce),
    .state_we           (state_we),
    .state_addr         (state_addr),
    .state_wdata        (state_wdata),
    .state_rdata        (state_rdata[11:0]),
    .config_table_read  (1'b0),
    .config_table_write (config_table_write),
    .config_table_key   (config_table_key),
    .config_table_word  (config_table_word),
    .config_state_read  (1'b0),
    .config_state_slot  (5'd0),
    .slot_ready         (slot_ready),
    .slot_filling       (slot_filling),
    .slot_idle          (slot_idle),
    .allocation_pointer (allocation_pointer),
    .pointer_free       (pointer_free),
    .allocate           (allocate),
    .leave_valid        (leave_valid),
    .leave_slot         (leave_slot),
    .leave_rows         (leave_rows),
    .park_full          (park_full),
    .park_push          (park_push),
    .park_group         (park_group),
    .hit_valid          (hit_valid),
    .hit_group          (hit_group),
    .hit_taken          (hit_taken),
    .fetch_full         (fetch_full),
    .page_fetch         (page_fetch),
    .page_fetch_slot    (page_fetch_slot),
    .page_fetch_frame   (page_fetch_frame),
    .drop_error         (drop_error),
    .evict_valid        (1'b0),
    .release_valid      (1'b0),
    .operation_slot     (5'd0),
    .idle               (translate_idle)
  );

  kvg_sram_2048x39 u_block_table (
    .clk   (clk),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  kvg_sram_64x28 u_slot_state (
    .clk   (clk),
    .ce    (state_ce),
    .we    (state_we),
    .addr  (state_addr),
    .wdata (state_wdata),
    .rdata (state_rdata)
  );

  kvg_park u_park (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_n_pin          (rst_n),
    .push             (park_push),
    .push_group       (park_group),
    .slot_ready_next  (slot_ready_next),
    .credit_available (credit_available),
    .release_valid    (release_valid),
    .release_group    (release_group),
    .release_taken    (release_taken),
    .full             (park_full),
    .count            (parked_total)
  );

  kvg_slot_manager u_slots (
    .clk                (clk),
    .rst_n              (rst_n),
    .rst_n_pin          (rst_n),
    .allocate           (allocate),
    .beat_accept        (beat_accept),
    .beat_slot          (beat_slot),
    .leave_valid        (leave_valid),
    .leave_slot         (leave_slot),
    .leave_rows         (leave_rows),
    .park_push          (park_push),
    .park_slot          (park_group[67:63]),
    .park_release       (release_taken),
    .park_release_slot  (release_group[67:63]),
    .done_valid         (done_valid),
    .done_slot          (done_slot),
    .done_fill_valid    (done_fill_valid),
    .done_fill_slot     (done_fill_slot),
    .slot_ready         (slot_ready),
    .slot_ready_next    (slot_ready_next),
    .slot_filling       (slot_filling),
    .slot_last_beat     (slot_last_beat),
    .slot_beats_done    (slot_beats_done),
    .slot_idle          (slot_idle),
    .allocation_pointer (allocation_pointer),
    .pointer_free       (pointer_free),
    .slot_index         (slot_index),
    .slot_fields        (slot_fields)
  );

  kvg_distributor u_distributor (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_n_pin          (rst_n),
    .release_valid    (release_valid),
    .release_group    (release_group),
    .release_taken    (release_taken),
    .hit_valid        (hit_valid),
    .hit_group        (hit_group),
    .hit_taken        (hit_taken),
    .credit_available (credit_available),
    .req_valid        (req_valid),
    .req_slot         (req_slot),
    .req_head         (req_head),
    .req_page         (req_page),
    .req_row_valid    (req_row_valid),
    .req_offset       (req_offset),
    .req_mask         (req_mask),
    .req_credit       (req_credit)
  );

  kvg_fetch_port u_fetch (
    .clk         (clk),
    .rst_n       (rst_n),
    .rst_n_pin   (rst_n),
    .scan_en     (1'b0),
    .push        (page_fetch),
    .push_kind   (2'd0),
    .push_slot   (page_fetch_slot),
    .push_tag    (8'd0),
    .push_data   ({8'd0, page_fetch_frame}),
    .full        (fetch_full),
    .fetch_valid (fetch_valid),
    .fetch_ready (fetch_ready),
    .fetch_kind  (fetch_kind),
    .fetch_slot  (fetch_slot),
    .fetch_tag   (fetch_tag),
    .fetch_data  (fetch_data)
  );

  int errors;
  int cycle;
  int lookups_taken;
  int lookups_made;
  int fetches;
  int drops;
  int drops_expected;
  int rows_asked;
  int rows_gathered;
  int ready_percent;
  int gather_percent;

  // Pages: key of page n, frame n + 1000
  function automatic logic [10:0] page_key(int page);
    return {2'(page % 3), 9'(page * 7 + 3)};
  endfunction

  function automatic int frame_page(logic [31:0] frame);
    return int'(frame) - 1000;
  endfunction

  // Lookups waiting for the window side
  logic [62:0] pending_lookup [$];

  // What every slot holds, as the DMA and the partitions see it
  int  slot_page [32];
  logic slot_filled [32];
  int  asked [PAGES][16];
  int  gathered [PAGES][16];

  // DMA jobs: slot, page, beats left, cycles to wait
  int  job_slot [$];
  int  job_beats [$];
  int  job_wait [$];
  int  fill_done_wait [32];

  // Partition request queues: groups and rows in progress
  logic [65:0] part_queue [4][16];
  int          part_head [4];
  int          part_count [4];
  logic [65:0] part_group [4];
  int          part_row [4];
  int          part_phase [4];
  logic        part_busy [4];

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Window stand-in: offer the next lookup, count it when taken
  always @(posedge clk) begin
    if (rst_n && hand_valid && take_enable) begin
      logic [62:0] lookup;
      lookup = pending_lookup.pop_front();
      lookups_taken++;
    end
  end

  always @(negedge clk) begin
    cycle++;
    if (pending_lookup.size() > 0) begin
      {hand_key, hand_row_valid, hand_offset, hand_mask} = pending_lookup[0];
      hand_valid = 1'b1;
    end else begin
      hand_valid = 1'b0;
    end
  end

  // Dropped lookups, and how often the pipeline replays
  int allocations;
  int stalls;
  int replay_most;
  int parked_most;

  always @(posedge clk) begin
    if (rst_n) begin
      drops += drop_error;
      allocations += allocate;
      stalls += u_translate.squash & ~u_translate.decision_miss;
      if (u_translate.replay_count > replay_most) begin
        replay_most = u_translate.replay_count;
      end
      if (parked_total > parked_most) begin
        parked_most = parked_total;
      end
    end
  end

  // DMA: take fetch words and send the page's 64 beats after a delay
  always @(posedge clk) begin
    if (rst_n) begin
      if (fetch_valid && fetch_ready) begin
        int page;
        page = frame_page(fetch_data[31:0]);
        if (fetch_kind != 2'd0) begin
          $display("ERROR cycle %0d: fetch word of kind %0d", cycle, fetch_kind);
          errors++;
        end
        for (int s = 0; s < 32; s++) begin
          if (s != fetch_slot && slot_page[s] == page) begin
            $display("ERROR cycle %0d: page %0d fetched into slot %0d while slot %0d holds it", cycle, page, fetch_slot, s);
            errors++;
          end
        end
        slot_page[fetch_slot] = page;
        slot_filled[fetch_slot] = 1'b0;
        job_slot.push_back(fetch_slot);
        job_beats.push_back(64);
        job_wait.push_back($urandom % 20);
        fetches++;
      end
      fetch_ready <= ($urandom % 100) < ready_percent;
    end
  end

  always @(posedge clk) begin
    beat_accept <= 1'b0;
    done_fill_valid <= '0;
    if (rst_n) begin
      for (int s = 0; s < 32; s++) begin
        if (fill_done_wait[s] > 0) begin
          fill_done_wait[s]--;
          if (fill_done_wait[s] == 0) begin
            done_fill_valid[s % 4] <= 1'b1;
            done_fill_slot[3 * (s % 4) +: 3] <= 3'(s / 4);
            slot_filled[s] = 1'b1;
          end
        end
      end
      if (job_slot.size() > 0) begin
        if (job_wait[0] > 0) begin
          job_wait[0]--;
        end else if (($urandom % 4) != 0) begin
          if (!slot_filling[job_slot[0]] || slot_beats_done[job_slot[0]]) begin
            $display("ERROR cycle %0d: beat for slot %0d that is not filling", cycle, job_slot[0]);
            errors++;
          end
          beat_accept <= 1'b1;
          beat_slot <= 5'(job_slot[0]);
          job_beats[0]--;
          if (job_beats[0] == 0) begin
            fill_done_wait[job_slot[0]] = 6;
            void'(job_slot.pop_front());
            void'(job_beats.pop_front());
            void'(job_wait.pop_front());
          end
        end
      end
    end
  end

  // Partitions: queue groups, read each row in two cycles, report it done
  always @(posedge clk) begin
    req_credit <= '0;
    done_valid <= '0;
    if (rst_n) begin
      for (int p = 0; p < 4; p++) begin
        if (req_valid[p]) begin
          part_queue[p][(part_head[p] + part_count[p]) % 16] = {req_slot[3*p +: 3], req_head[2*p +: 2], req_page[9*p +: 9], req_row_valid[4*p +: 4], req_offset[16*p +: 16], req_mask[32*p +: 32]};
          part_count[p]++;
          if (part_count[p] > 8) begin
            $display("ERROR cycle %0d: partition %0d queue overrun", cycle, p);
            errors++;
          end
        end
        if (!part_busy[p] && part_count[p] > 0 && ($urandom % 100) < gather_percent) begin
          part_group[p] = part_queue[p][part_head[p]];
          part_head[p] = (part_head[p] + 1) % 16;
          part_count[p]--;
          part_busy[p] = 1'b1;
          part_row[p] = 0;
          part_phase[p] = 0;
          req_credit[p] <= 1'b1;
        end else if (part_busy[p]) begin
          logic [65:0] group;
          group = part_group[p];
          if (part_phase[p] == 0) begin
            gather_row(p, group);
            part_phase[p] = 1;
          end else begin
            done_valid[p] <= 1'b1;
            done_slot[3 * p +: 3] <= group[65:63];
            part_phase[p] = 0;
            part_row[p]++;
            if (part_row[p] == 4 || !group[48 + part_row[p]]) begin
              part_busy[p] = 1'b0;
            end
          end
        end
      end
    end
  end

  // Check the row against what its slot holds
  task automatic gather_row(input int p, input logic [65:0] group);
    int slot;
    int page;
    logic [10:0] key;
    slot = {group[65:63], 2'(p)};
    key = group[62:52];
    page = -1;
    for (int n = 0; n < PAGES; n++) begin
      if (page_key(n) == key) begin
        page = n;
      end
    end
    if (page < 0 || slot_page[slot] != page || !slot_filled[slot]) begin
      $display("ERROR cycle %0d: row of page %0d gathered from slot %0d holding page %0d, filled %b", cycle, page, slot, slot_page[slot], slot_filled[slot]);
      errors++;
    end else if (group[48 + part_row[p]]) begin
      gathered[page][group[32 + 4 * part_row[p] +: 4]] += 1;
      rows_gathered++;
    end
  endtask

  // Make a lookup of up to four rows of one page
  task automatic make_lookup(input int page);
    logic [3:0] rows;
    logic [15:0] offsets;
    logic [31:0] masks;
    int count;
    count = 1 + ($urandom % 4);
    rows = '0;
    offsets = '0;
    masks = '0;
    for (int r = 0; r < count; r++) begin
      rows[r] = 1'b1;
      offsets[4 * r +: 4] = 4'((4 * r) + ($urandom % 4));
      masks[8 * r +: 8] = 8'(1 << ($urandom % 8));
      if (page != INVALID_PAGE) begin
        asked[page][offsets[4 * r +: 4]] += 1;
        rows_asked++;
      end
    end
    if (page == INVALID_PAGE) begin
      drops_expected++;
    end
    pending_lookup.push_back({page_key(page), rows, offsets, masks});
    lookups_made++;
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    allocations = 0;
    stalls = 0;
    replay_most = 0;
    parked_most = 0;
    lookups_taken = 0;
    lookups_made = 0;
    fetches = 0;
    drops = 0;
    drops_expected = 0;
    rows_asked = 0;
    rows_gathered = 0;
    ready_percent = 80;
    gather_percent = 80;
    for (int s = 0; s < 32; s++) begin
      slot_page[s] = -1;
      slot_filled[s] = 1'b0;
      fill_done_wait[s] = 0;
    end
    for (int p = 0; p < 4; p++) begin
      part_busy[p] = 1'b0;
      part_head[p] = 0;
      part_count[p] = 0;
    end
    for (int n = 0; n < PAGES; n++) begin
      for (int o = 0; o < 16; o++) begin
        asked[n][o] = 0;
        gathered[n][o] = 0;
      end
    end
    rst_n = 1'b0;
    hand_valid = 1'b0;
    fetch_ready = 1'b0;
    beat_accept = 1'b0;
    beat_slot = '0;
    done_valid = '0;
    done_slot = '0;
    done_fill_valid = '0;
    done_fill_slot = '0;
    req_credit = '0;
    slot_index = '0;
    config_table_write = 1'b0;
    config_table_key = '0;
    config_table_word = '0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Write the block table, one page invalid
    $display("translate_tb: writing %0d block-table entries", PAGES);
    for (int n = 0; n < PAGES; n++) begin
      config_table_write = 1'b1;
      config_table_key = page_key(n);
      config_table_word = {n != INVALID_PAGE, 1'b0, 5'd0, 32'(n + 1000)};
      @(posedge clk);
      #1;
    end
    config_table_write = 1'b0;

    // One page, missed then hit, to check the idle path
    $display("translate_tb: miss, fill and hit of one page");
    make_lookup(5);
    wait (slot_filled[0] === 1'b1);
    repeat (20) @(posedge clk);
    #1;
    make_lookup(5);
    begin
      int start;
      int finish;
      @(posedge clk);
      while (!(hand_valid && take_enable)) begin
        @(posedge clk);
      end
      start = cycle;
      while (req_valid == 0) begin
        @(posedge clk);
      end
      finish = cycle;
      $display("translate_tb: hit reached the partition pins %0d cycles after it was taken", finish - start);
      if (finish - start != 5) begin
        $display("ERROR hit path takes %0d cycles, expected 5", finish - start);
        errors++;
      end
    end
    repeat (20) @(posedge clk);
    #1;

    // Two lookups of one page back to back give one fetch
    $display("translate_tb: back-to-back misses of one page");
    begin
      int allocations_before;
      allocations_before = allocations;
      make_lookup(9);
      make_lookup(9);
      repeat (30) @(posedge clk);
      #1;
      if (allocations != allocations_before + 1 || parked_total != 2) begin
        $display("ERROR %0d allocations and %0d parked groups for two lookups of one page", allocations - allocations_before, parked_total);
        errors++;
      end
      wait (parked_total == 0);
      repeat (20) @(posedge clk);
      #1;
    end

    // Random lookups over more pages than slots
    $display("translate_tb: %0d random lookups over %0d pages", LOOKUPS, PAGES);
    for (int k = 0; k < LOOKUPS; k++) begin
      if (k % 300 == 0) begin
        ready_percent = 10 + ($urandom % 91);
        gather_percent = 2 + ($urandom % 99);
        $display("translate_tb: lookup %0d, cycle %0d, fetch ready %0d%%, gather %0d%%, %0d fetches, %0d rows gathered", k, cycle, ready_percent, gather_percent, fetches, rows_gathered);
      end
      make_lookup((($urandom % 16) == 0) ? INVALID_PAGE : (($urandom % 8) == 0) ? ($urandom % PAGES) : (k / 40 + $urandom % 6) % PAGES);
      if (pending_lookup.size() > 4) begin
        @(posedge clk);
        #1;
      end
      while (pending_lookup.size() > 8) begin
        @(posedge clk);
        #1;
      end
    end

    // Drain
    ready_percent = 100;
    gather_percent = 100;
    begin
      int quiet;
      quiet = 0;
      while (quiet < 200 && cycle < 400000) begin
        @(posedge clk);
        #1;
        if (pending_lookup.size() == 0 && translate_idle && parked_total == 0 && job_slot.size() == 0) begin
          quiet++;
        end else begin
          quiet = 0;
        end
      end
    end
    for (int n = 0; n < PAGES; n++) begin
      for (int o = 0; o < 16; o++) begin
        if (n != INVALID_PAGE && asked[n][o] != 0 && gathered[n][o] == 0) begin
          $display("ERROR page %0d offset %0d asked %0d rows, none gathered", n, o, asked[n][o]);
          errors++;
        end
      end
    end
    if (rows_gathered != rows_asked || drops != drops_expected || lookups_taken != lookups_made) begin
      $display("ERROR %0d of %0d rows gathered, %0d of %0d drops, %0d of %0d lookups taken", rows_gathered, rows_asked, drops, drops_expected, lookups_taken, lookups_made);
      errors++;
    end
    for (int s = 0; s < 32; s++) begin
      slot_index = 5'(s);
      #1;
      if (slot_fields[15:9] != 0 || slot_fields[19:16] != 0 || slot_fields[1:0] == kvg_pkg::SLOT_FILLING) begin
        $display("ERROR slot %0d not idle at the end: fields %h", s, slot_fields);
        errors++;
      end
    end
    $display("translate_tb: %0d lookups, %0d fetches, %0d rows gathered, %0d drops, %0d errors", lookups_taken, fetches, rows_gathered, drops, errors);
    $display("translate_tb: %0d allocations, %0d stall cycles, replay buffer up to %0d, parked up to %0d", allocations, stalls, replay_most, parked_most);
    if (allocations < 40 || stalls < 100 || replay_most < 3 || parked_most < 8) begin
      $display("ERROR the run did not reach the replay and parking cases");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS translate_tb");
    end else begin
      $display("FAIL translate_tb");
    end
    $finish;
  end

endmodule
