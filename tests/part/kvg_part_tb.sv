// Gather partition unit test

`timescale 1ns / 1ps

module kvg_part_tb;

  localparam int REQ_DEPTH = 8;
  localparam int MAX_ROWS = 8192;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  logic [3:0]   scan_out;

  logic         req_valid = 1'b0;
  logic [2:0]   req_slot = '0;
  logic [1:0]   req_head = '0;
  logic [8:0]   req_page = '0;
  logic [3:0]   req_row_valid = '0;
  logic [15:0]  req_offset = '0;
  logic [31:0]  req_mask = '0;
  logic         req_credit;

  logic         done_valid;
  logic [2:0]   done_slot;
  logic         done_fill_valid;
  logic [2:0]   done_fill_slot;

  logic         fill_valid = 1'b0;
  logic [2:0]   fill_slot = '0;
  logic [5:0]   fill_beat = '0;
  logic         fill_last = 1'b0;
  logic [511:0] fill_data = '0;

  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [511:0] out_key;
  logic [511:0] out_value;
  logic [23:0]  out_tag;

  always #0.5 clk = ~clk;

  kvg_part u_dut (.*);

  // Scoreboard state
  int errors = 0;
  int cycle = 0;
  int seed = 1;
  int credits = REQ_DEPTH;
  int groups_sent = 0;
  int credits_returned = 0;
  int ready_percent = 100;
  int generation [8];
  int fills_sent = 0;
  int fills_done = 0;
  int fill_pending_slot = -1;
  int fill_pending_cycle = 0;

  int expect_slot [MAX_ROWS];
  int expect_offset [MAX_ROWS];
  int expect_head [MAX_ROWS];
  int expect_page [MAX_ROWS];
  int expect_mask [MAX_ROWS];
  int rows_expected = 0;
  int rows_delivered = 0;
  int rows_done = 0;
  int next_beat = 0;
  int transfers = 0;
  int first_transfer_cycle = 0;
  int last_transfer_cycle = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Draw from the seeded stream
  function automatic int random_below(input int limit);
    random_below = ($random(seed) & 32'h7fffffff) % limit;
  endfunction

  // Page contents
  function automatic [7:0] content(input int slot, input int token, input int value, input int element, input int version);
    content = (element * 37 + token * 11 + slot * 53 + value * 97 + version * 131 + ((element >> 4) ^ token) * 29) & 8'hff;
  endfunction

  function automatic [511:0] expected_beat(input int slot, input int token, input int value, input int beat, input int version);
    for (int k = 0; k < 64; k++)
      expected_beat[8*k +: 8] = content(slot, token, value, 64 * beat + k, version);
  endfunction

  function automatic [511:0] fill_column(input int slot, input int group, input int chunk, input int value, input int version);
    for (int j = 0; j < 4; j++)
      for (int k = 0; k < 16; k++)
        fill_column[128*j + 8*k +: 8] = content(slot, 4 * group + j, value, 16 * chunk + k, version);
  endfunction

  // Count cycles and credits
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && req_credit) begin
      credits = credits + 1;
      credits_returned = credits_returned + 1;
      if (credits > REQ_DEPTH)
        fail("more credits returned than groups sent");
    end
  end

  // Check control outputs are known
  always @(posedge clk) begin
    if (rst_n && cycle > 2) begin
      if ((^{out_valid, done_valid, done_slot, done_fill_valid, done_fill_slot, req_credit, scan_out}) === 1'bx)
        fail($sformatf("control output unknown: %b %b %b %b %b %b %b", out_valid, done_valid, done_slot, done_fill_valid, done_fill_slot, req_credit, scan_out));
    end
  end

  // Check the output stream
  logic         last_valid = 1'b0;
  logic         last_ready = 1'b0;
  logic [1047:0] last_beat;

  always @(posedge clk) begin
    if (rst_n) begin
      if (last_valid && !last_ready && (!out_valid || {out_tag, out_key, out_value} !== last_beat))
        fail("beat changed or withdrawn while out_ready was low");
      last_valid <= out_valid;
      last_ready <= out_ready;
      last_beat <= {out_tag, out_key, out_value};

      if (out_valid && out_ready) begin
        if (rows_delivered >= rows_expected) begin
          fail("beat with no row outstanding");
        end else begin
          int row;
          logic [23:0] tag;
          logic [511:0] key;
          logic [511:0] value;
          row = rows_delivered % MAX_ROWS;
          tag = {next_beat[0], expect_mask[row][7:0], expect_head[row][1:0], expect_page[row][8:0], expect_offset[row][3:0]};
          key = expected_beat(expect_slot[row], expect_offset[row], 0, next_beat, generation[expect_slot[row]]);
          value = expected_beat(expect_slot[row], expect_offset[row], 1, next_beat, generation[expect_slot[row]]);
          if (out_tag !== tag)
            fail($sformatf("row %0d beat %0d tag %h, expected %h", rows_delivered, next_beat, out_tag, tag));
          if (out_key !== key)
            fail($sformatf("row %0d beat %0d key data wrong (slot %0d offset %0d)", rows_delivered, next_beat, expect_slot[row], expect_offset[row]));
          if (out_value !== value)
            fail($sformatf("row %0d beat %0d value data wrong (slot %0d offset %0d)", rows_delivered, next_beat, expect_slot[row], expect_offset[row]));
          if (next_beat == 1) begin
            if (rows_done + (done_valid ? 1 : 0) <= rows_delivered)
              fail($sformatf("row %0d left before done_valid", rows_delivered));
            rows_delivered = rows_delivered + 1;
          end
          next_beat = 1 - next_beat;
        end
        if (transfers == 0)
          first_transfer_cycle = cycle;
        last_transfer_cycle = cycle;
        transfers = transfers + 1;
      end

      if (done_valid) begin
        if (rows_done >= rows_expected)
          fail("done_valid with no row outstanding");
        else if (done_slot !== expect_slot[rows_done % MAX_ROWS][2:0])
          fail($sformatf("done_slot %0d, expected %0d", done_slot, expect_slot[rows_done % MAX_ROWS]));
        rows_done = rows_done + 1;
      end
    end
  end

  // Check fill completion
  always @(posedge clk) begin
    if (rst_n && done_fill_valid) begin
      if (fill_pending_slot < 0)
        fail("done_fill_valid with no fill completing");
      else if (done_fill_slot !== fill_pending_slot[2:0])
        fail($sformatf("done_fill_slot %0d, expected %0d", done_fill_slot, fill_pending_slot));
      else if (cycle - fill_pending_cycle != 2)
        fail($sformatf("done_fill_valid %0d cycles after the last beat, expected 2", cycle - fill_pending_cycle));
      fill_pending_slot = -1;
      fills_done = fills_done + 1;
    end
  end

  // Check skid and queue bounds
  logic [3:0] queue_count;

  assign queue_count = u_dut.u_req_queue.write_pointer - u_dut.u_req_queue.read_pointer;

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_dut.u_skid.skid_valid && u_dut.u_skid.capture_valid)
        fail("read beat arrived while the skid entry was full");
      if (queue_count > REQ_DEPTH)
        fail("request queue overrun");
    end
  end

  // Count the hazards the test must reach
  int fill_collisions = 0;
  int skid_full_cycles = 0;
  int bypass_starts = 0;
  int queued_groups = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_dut.u_scheduler.issue_valid && u_dut.u_fill.beat_valid)
        fill_collisions = fill_collisions + 1;
      if (u_dut.u_skid.skid_valid)
        skid_full_cycles = skid_full_cycles + 1;
      if (u_dut.u_scheduler.bypass)
        bypass_starts = bypass_starts + 1;
      if (u_dut.u_scheduler.queue_push)
        queued_groups = queued_groups + 1;
    end
  end

  // Drive out_ready
  always @(negedge clk) begin
    out_ready <= random_below(100) < ready_percent;
  end

  // Send one row group, waiting for a credit
  task automatic send_group(input int slot, input int rows, input int offsets, input int masks);
    while (credits == 0)
      @(negedge clk);
    req_valid = 1'b1;
    req_slot = slot[2:0];
    req_head = random_below(4);
    req_page = random_below(512);
    req_row_valid = rows[3:0];
    req_offset = offsets[15:0];
    req_mask = masks;
    for (int i = 0; i < 4; i++) begin
      if (rows[i]) begin
        expect_slot[rows_expected % MAX_ROWS] = slot;
        expect_offset[rows_expected % MAX_ROWS] = (offsets >> (4 * i)) & 15;
        expect_head[rows_expected % MAX_ROWS] = req_head;
        expect_page[rows_expected % MAX_ROWS] = req_page;
        expect_mask[rows_expected % MAX_ROWS] = (masks >> (8 * i)) & 255;
        rows_expected = rows_expected + 1;
      end
    end
    credits = credits - 1;
    groups_sent = groups_sent + 1;
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  // Send random groups to the slots in a mask
  task automatic gather_random(input int count, input int slots, input int idle_percent);
    int slot;
    int rows;
    int masks;
    for (int n = 0; n < count; n++) begin
      slot = random_below(8);
      while (!slots[slot])
        slot = random_below(8);
      rows = 1 + random_below(15);
      masks = 0;
      for (int i = 0; i < 4; i++)
        masks = masks | ((1 + random_below(255)) << (8 * i));
      send_group(slot, rows, random_below(65536), masks);
      while (random_below(100) < idle_percent)
        @(negedge clk);
    end
  endtask

  // Fill a slot with 64 beats in a shuffled order
  task automatic fill_page(input int slot, input int version, input int idle_percent);
    int order [64];
    int pick;
    int swap;
    for (int i = 0; i < 64; i++)
      order[i] = i;
    for (int i = 63; i > 0; i--) begin
      pick = random_below(i + 1);
      swap = order[i];
      order[i] = order[pick];
      order[pick] = swap;
    end
    generation[slot] = version;
    for (int i = 0; i < 64; i++) begin
      while (random_below(100) < idle_percent)
        @(negedge clk);
      fill_valid = 1'b1;
      fill_slot = slot[2:0];
      fill_beat = order[i][5:0];
      fill_last = i == 63;
      fill_data = fill_column(slot, order[i][4:3], order[i][2:0], order[i][5], version);
      if (i == 63) begin
        fill_pending_slot = slot;
        fill_pending_cycle = cycle;
      end
      @(negedge clk);
      fill_valid = 1'b0;
      fill_last = 1'b0;
    end
    fills_sent = fills_sent + 1;
  endtask

  // Wait until every row is delivered and every credit is back
  task automatic drain(input string phase);
    int limit;
    limit = cycle + 5000;
    while ((rows_delivered != rows_expected || credits != REQ_DEPTH || fill_pending_slot >= 0) && cycle < limit)
      @(negedge clk);
    if (cycle >= limit)
      fail($sformatf("%s did not drain: %0d of %0d rows delivered, %0d credits", phase, rows_delivered, rows_expected, credits));
    repeat (4) @(negedge clk);
    $display("%s: %0d rows delivered, %0d errors", phase, rows_delivered, errors);
  endtask

  // Measure the latency of one idle group
  task automatic latency_group(input int rows, input int expected_first, input int expected_last);
    int sent;
    int seen;
    int first_seen;
    int last_seen;
    ready_percent = 100;
    repeat (2) @(negedge clk);
    sent = cycle;
    send_group(0, rows, 32'h7531, 32'h01020408);
    seen = 0;
    first_seen = -1;
    last_seen = -1;
    while (cycle < sent + 20) begin
      if (out_valid && !out_tag[23]) begin
        if (seen == 0)
          first_seen = cycle - sent;
        last_seen = cycle - sent;
        seen = seen + 1;
      end
      @(negedge clk);
    end
    if (first_seen != expected_first || last_seen != expected_last)
      fail($sformatf("latency: first row after %0d edges, last row after %0d, expected %0d and %0d", first_seen, last_seen, expected_first, expected_last));
    else
      $display("latency: %0d-row group, first row valid %0d edges after the group, last row %0d", seen, first_seen, last_seen);
  endtask

  // Stop a hung run
  initial begin
    #50000;
    $fatal(1, "FAIL: time-out after %0d cycles", cycle);
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $display("kvg_part unit test, seed %0d", seed);
    for (int s = 0; s < 8; s++)
      generation[s] = 0;

    // Reset
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Fill slot 0 alone
    fill_page(0, 1, 0);
    drain("fill slot 0");

    // Latency of an idle group: the group is registered at edge 6 and beat 0 is valid after edge 9
    latency_group(1, 3, 3);
    latency_group(15, 3, 9);
    drain("latency");

    // Full rate with out_ready high
    ready_percent = 100;
    transfers = 0;
    for (int n = 0; n < 24; n++)
      send_group(0, 15, random_below(65536), 32'h80402010);
    drain("full rate");
    if (last_transfer_cycle - first_transfer_cycle + 1 != transfers)
      fail($sformatf("full rate: %0d beats took %0d cycles", transfers, last_transfer_cycle - first_transfer_cycle + 1));
    else
      $display("full rate: %0d beats in %0d cycles", transfers, last_transfer_cycle - first_transfer_cycle + 1);

    // Gather slot 0 while slots 1 to 3 fill
    ready_percent = 50;
    fork
      begin
        fill_page(1, 1, 20);
        fill_page(2, 1, 0);
        fill_page(3, 1, 50);
      end
      gather_random(80, 8'h01, 10);
    join
    drain("fill against gather");

    // Gather slots 0 to 3 while slots 4 to 7 fill
    ready_percent = 70;
    fork
      begin
        fill_page(4, 1, 0);
        fill_page(5, 1, 30);
        fill_page(6, 1, 0);
        fill_page(7, 1, 60);
      end
      gather_random(150, 8'h0f, 0);
    join
    drain("second half fill");

    // Refill slots 0 and 1 while slots 2 to 7 are gathered
    ready_percent = 30;
    fork
      begin
        fill_page(0, 2, 0);
        fill_page(1, 2, 0);
      end
      gather_random(100, 8'hfc, 0);
    join
    drain("refill");

    // Bursty out_ready over every slot
    fork
      gather_random(200, 8'hff, 5);
      begin
        for (int n = 0; n < 60; n++) begin
          ready_percent = (n % 3 == 0) ? 0 : ((n % 3 == 1) ? 100 : 60);
          repeat (1 + random_below(12)) @(negedge clk);
        end
        ready_percent = 100;
      end
    join
    drain("bursty out_ready");

    // Final counts
    if (rows_done != rows_expected)
      fail($sformatf("%0d done_valid pulses for %0d rows", rows_done, rows_expected));
    if (credits_returned != groups_sent)
      fail($sformatf("%0d credits returned for %0d groups", credits_returned, groups_sent));
    if (fills_done != fills_sent)
      fail($sformatf("%0d done_fill_valid pulses for %0d fills", fills_done, fills_sent));
    $display("hazards: %0d fill collisions, %0d cycles with the skid entry full, %0d bypass starts, %0d queued groups",
             fill_collisions, skid_full_cycles, bypass_starts, queued_groups);
    if (fill_collisions == 0 || skid_full_cycles == 0 || bypass_starts == 0 || queued_groups == 0)
      fail("a hazard was never reached");
    $display("totals: %0d groups, %0d rows, %0d beats, %0d fills, %0d cycles", groups_sent, rows_expected, 2 * rows_delivered, fills_sent, cycle);

    if (errors != 0)
      $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule
