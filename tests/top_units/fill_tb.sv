// Fill port unit test

module fill_tb;

  parameter int CYCLES = 3000;

  logic          clk;
  logic          rst_n;
  logic          ports_enable;
  logic          fill_valid;
  logic          fill_ready;
  logic [1:0]    fill_op;
  logic [4:0]    fill_slot;
  logic [5:0]    fill_beat;
  logic [511:0]  fill_data;
  logic [31:0]   slot_filling;
  logic [31:0]   slot_last_beat;
  logic [31:0]   slot_beats_done;
  logic          beat_accept;
  logic [4:0]    beat_slot;
  logic [3:1]    error_set;
  logic          evict_valid;
  logic          release_valid;
  logic [4:0]    operation_slot;
  logic [3:0]    part_fill_valid;
  logic [11:0]   part_fill_slot;
  logic [23:0]   part_fill_beat;
  logic [3:0]    part_fill_last;
  logic [2047:0] part_fill_data;

  kvg_fill_port dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_n_pin       (rst_n),
    .scan_en         (1'b0),
    .ports_enable    (ports_enable),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_op         (fill_op),
    .fill_slot       (fill_slot),
    .fill_beat       (fill_beat),
    .fill_data       (fill_data),
    .slot_filling    (slot_filling),
    .slot_last_beat  (slot_last_beat),
    .slot_beats_done (slot_beats_done),
    .beat_accept     (beat_accept),
    .beat_slot       (beat_slot),
    .error_set       (error_set),
    .evict_valid     (evict_valid),
    .release_valid   (release_valid),
    .operation_slot  (operation_slot),
    .part_fill_valid (part_fill_valid),
    .part_fill_slot  (part_fill_slot),
    .part_fill_beat  (part_fill_beat),
    .part_fill_last  (part_fill_last),
    .part_fill_data  (part_fill_data)
  );

  // Slot manager stand-in
  int beats [32];

  // Expected beats per partition: {local slot, beat, last, data} and edge
  logic [521:0] expected [4][16];
  int           expected_edge [4][16];
  int           expected_head [4];
  int           expected_count [4];

  // Expected decode results of the beat in the port register
  int errors;
  int cycle;
  int accepted;
  int delivered;
  int flagged [4];
  int operations;
  logic         pending_valid;
  logic [1:0]   pending_op;
  logic [4:0]   pending_slot;
  logic [5:0]   pending_beat;
  logic [511:0] pending_data;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always_comb begin
    for (int s = 0; s < 32; s++) begin
      slot_filling[s] = (beats[s] >= 0);
      slot_last_beat[s] = (beats[s] == 63);
      slot_beats_done[s] = (beats[s] == 64);
    end
  end

  // Check the decode of the beat registered at the previous edge
  always @(posedge clk) begin
    if (rst_n) begin
      cycle = $time / 10;
      if (pending_valid) begin
        logic accept;
        logic [3:1] flags;
        accept = (pending_op == 2'd0) && beats[pending_slot] >= 0 && beats[pending_slot] < 64;
        flags[1] = (pending_op == 2'd0) && beats[pending_slot] < 0;
        flags[2] = (pending_op == 2'd0) && beats[pending_slot] == 64;
        flags[3] = (pending_op == 2'd1);
        if (beat_accept !== accept || error_set !== flags || (accept && beat_slot !== pending_slot)) begin
          $display("ERROR cycle %0d: decode accept %b flags %b, expected %b %b", cycle, beat_accept, error_set, accept, flags);
          errors++;
        end
        for (int f = 1; f <= 3; f++) begin
          flagged[f] += flags[f];
        end
        if (accept) begin
          int p;
          int tail;
          p = pending_slot[1:0];
          tail = (expected_head[p] + expected_count[p]) % 16;
          expected[p][tail] = {pending_slot[4:2], pending_beat, beats[pending_slot] == 63, pending_data};
          expected_edge[p][tail] = cycle + p;
          expected_count[p]++;
          beats[pending_slot] <= beats[pending_slot] + 1;
          accepted++;
        end
      end else if (beat_accept || error_set != 0) begin
        $display("ERROR cycle %0d: decode without a beat", cycle);
        errors++;
      end
      pending_valid = fill_valid & fill_ready;
      pending_op = fill_op;
      pending_slot = fill_slot;
      pending_beat = fill_beat;
      pending_data = fill_data;
    end
  end

  // Check each partition's fill pins
  always @(posedge clk) begin
    if (rst_n) begin
      int now;
      now = $time / 10;
      for (int p = 0; p < 4; p++) begin
        if (part_fill_valid[p]) begin
          logic [521:0] word;
          if (expected_count[p] == 0) begin
            $display("ERROR cycle %0d: partition %0d beat nobody sent", now, p);
            errors++;
          end else begin
            word = expected[p][expected_head[p]];
            if (expected_edge[p][expected_head[p]] != now - 1) begin
              $display("ERROR cycle %0d: partition %0d beat at the wrong edge", now, p);
              errors++;
            end
            if ({part_fill_slot[3*p +: 3], part_fill_beat[6*p +: 6], part_fill_last[p], part_fill_data[512*p +: 512]} !== word) begin
              $display("ERROR cycle %0d: partition %0d beat fields differ: %h %h %b, expected %h %h %b", now, p, part_fill_slot[3*p +: 3], part_fill_beat[6*p +: 6], part_fill_last[p], word[521:519], word[518:513], word[512]);
              errors++;
            end
            expected_head[p] = (expected_head[p] + 1) % 16;
            expected_count[p]--;
            delivered++;
          end
        end
      end
      if (evict_valid || release_valid) begin
        operations++;
      end
    end
  end

  initial begin
    errors = 0;
    cycle = 0;
    accepted = 0;
    delivered = 0;
    operations = 0;
    pending_valid = 1'b0;
    for (int f = 0; f < 4; f++) begin
      flagged[f] = 0;
      expected_head[f] = 0;
      expected_count[f] = 0;
    end
    for (int s = 0; s < 32; s++) begin
      beats[s] = -1;
    end
    rst_n = 1'b0;
    ports_enable = 1'b0;
    fill_valid = 1'b0;
    fill_op = '0;
    fill_slot = '0;
    fill_beat = '0;
    fill_data = '0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    ports_enable = 1'b1;
    @(posedge clk);
    #1;
    if (!fill_ready) begin
      $display("ERROR fill_ready low out of reset");
      errors++;
    end
    $display("fill_tb: random beats, %0d cycles", CYCLES);
    for (int c = 0; c < CYCLES; c++) begin
      if (c % 200 == 0) begin
        int s;
        s = $urandom % 32;
        beats[s] = 0;
        $display("fill_tb: cycle %0d, slot %0d starts filling, %0d accepted", c, s, accepted);
      end
      if (c % 300 == 150) begin
        for (int s = 0; s < 32; s++) begin
          if (beats[s] == 64) begin
            beats[s] = -1;
          end
        end
      end
      fill_valid = ($urandom % 4) != 0;
      fill_op = (($urandom % 8) == 0) ? 2'($urandom) : 2'd0;
      fill_slot = 5'($urandom);
      for (int s = 0; s < 32; s++) begin
        if (beats[s] >= 0 && ($urandom % 2) == 0) begin
          fill_slot = 5'(s);
        end
      end
      fill_beat = 6'($urandom);
      fill_data = {16{$urandom}};
      @(posedge clk);
      #1;
    end
    fill_valid = 1'b0;
    repeat (8) @(posedge clk);
    #1;
    for (int p = 0; p < 4; p++) begin
      if (expected_count[p] != 0) begin
        $display("ERROR partition %0d: %0d beats lost", p, expected_count[p]);
        errors++;
      end
    end
    $display("fill_tb: %0d accepted, %0d delivered, flags %0d %0d %0d, %0d operations, %0d errors", accepted, delivered, flagged[1], flagged[2], flagged[3], operations, errors);
    if (errors == 0 && accepted == delivered && flagged[1] > 0 && flagged[2] > 0 && flagged[3] > 0 && operations > 0) begin
      $display("PASS fill_tb");
    end else begin
      $display("FAIL fill_tb");
    end
    $finish;
  end

endmodule
