// Dedup window unit test

module window_tb;

  parameter int DEPTH = 16;
  parameter int CYCLES = 1500;
  parameter int SEED = 1;

  localparam int PAGES = 3;
  localparam int HEADS = 2;
  localparam int KEYS = HEADS * PAGES * 16;

  logic        clk;
  logic        rst_n;
  logic        group_valid;
  logic [95:0] group_data;
  logic        group_accept;
  logic        take_enable;
  logic        hand_valid;
  logic [10:0] hand_key;
  logic [3:0]  hand_row_valid;
  logic [15:0] hand_offset;
  logic [31:0] hand_mask;
  logic        empty;

  kvg_dedup_window #(.DEPTH(DEPTH)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rst_n_pin      (rst_n),
    .scan_en        (1'b0),
    .group_valid    (group_valid),
    .group_data     (group_data),
    .group_accept   (group_accept),
    .take_enable    (take_enable),
    .hand_valid     (hand_valid),
    .hand_key       (hand_key),
    .hand_row_valid (hand_row_valid),
    .hand_offset    (hand_offset),
    .hand_mask      (hand_mask),
    .empty          (empty)
  );

  // Reference entries, one per token and head
  logic        model_open [KEYS];
  logic [7:0]  model_mask [KEYS];
  int          model_since [KEYS];
  logic [7:0]  asked [KEYS];
  logic [7:0]  delivered [KEYS];

  int cycle;
  int errors;
  int lanes_accepted;
  int rows_handed;
  int merges;
  int short_hands;
  int take_percent;
  int group_percent;
  logic [8:0] page_bits [PAGES];

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  function automatic int key_index(logic [12:0] token, logic [1:0] head);
    int page;
    page = -1;
    for (int p = 0; p < PAGES; p++) begin
      if (page_bits[p] == token[12:4]) begin
        page = p;
      end
    end
    if (page < 0 || head >= HEADS) begin
      return -1;
    end
    return (head * PAGES + page) * 16 + token[3:0];
  endfunction

  function automatic logic [23:0] random_lane();
    logic [12:0] token;
    logic [1:0] head;
    logic [7:0] mask;
    token = {page_bits[$urandom % PAGES], 4'($urandom % 6)};
    head = 2'($urandom % HEADS);
    mask = 8'(1 << ($urandom % 8));
    if ($urandom % 8 == 0) begin
      mask = 8'($urandom);
    end
    return {($urandom % 5) != 0, mask, head, token};
  endfunction

  // Check the page handed this cycle against the reference
  task automatic check_hand();
    int oldest;
    int oldest_in_page;
    int open_in_page;
    int rows;
    logic seen_gap;
    logic oldest_handed;
    oldest = 1 << 30;
    oldest_in_page = 1 << 30;
    open_in_page = 0;
    for (int k = 0; k < KEYS; k++) begin
      if (model_open[k]) begin
        if (model_since[k] < oldest) begin
          oldest = model_since[k];
        end
      end
    end
    for (int h = 0; h < HEADS; h++) begin
      for (int o = 0; o < 16; o++) begin
        int k;
        k = key_index({hand_key[8:0], 4'(o)}, 2'(h));
        if (k >= 0 && h == int'(hand_key[10:9]) && model_open[k]) begin
          open_in_page++;
          if (model_since[k] < oldest_in_page) begin
            oldest_in_page = model_since[k];
          end
        end
      end
    end
    if (oldest_in_page != oldest) begin
      $display("ERROR cycle %0d: handed page %h is not the oldest page", cycle, hand_key);
      errors++;
    end
    oldest_handed = 1'b0;
    rows = 0;
    seen_gap = 1'b0;
    for (int r = 0; r < 4; r++) begin
      if (hand_row_valid[r]) begin
        int k;
        if (seen_gap) begin
          $display("ERROR cycle %0d: rows not packed %b", cycle, hand_row_valid);
          errors++;
        end
        rows++;
        k = key_index({hand_key[8:0], hand_offset[4*r +: 4]}, hand_key[10:9]);
        if (k < 0 || !model_open[k]) begin
          $display("ERROR cycle %0d: row for token %h head %0d without an entry", cycle, {hand_key[8:0], hand_offset[4*r +: 4]}, hand_key[10:9]);
          errors++;
        end else begin
          if (model_mask[k] != hand_mask[8*r +: 8]) begin
            $display("ERROR cycle %0d: token %h head %0d mask %h, expected %h", cycle, {hand_key[8:0], hand_offset[4*r +: 4]}, hand_key[10:9], hand_mask[8*r +: 8], model_mask[k]);
            errors++;
          end
          oldest_handed = oldest_handed | (model_since[k] == oldest);
          delivered[k] = delivered[k] | hand_mask[8*r +: 8];
          model_open[k] = 1'b0;
          rows_handed++;
        end
      end else begin
        seen_gap = 1'b1;
      end
    end
    if (!oldest_handed) begin
      $display("ERROR cycle %0d: the oldest entry was not handed", cycle);
      errors++;
    end
    if (rows > 4 || rows > open_in_page) begin
      $display("ERROR cycle %0d: %0d rows handed, page had %0d entries", cycle, rows, open_in_page);
      errors++;
    end
    if (rows < 4 && rows < open_in_page) begin
      short_hands++;
    end
  endtask

  // Apply an accepted group to the reference
  task automatic apply_group();
    for (int l = 0; l < 4; l++) begin
      logic [23:0] lane;
      int k;
      lane = group_data[24*l +: 24];
      if (lane[23] && lane[22:15] != 0) begin
        k = key_index(lane[12:0], lane[14:13]);
        asked[k] = asked[k] | lane[22:15];
        lanes_accepted++;
        if (model_open[k]) begin
          model_mask[k] = model_mask[k] | lane[22:15];
          merges++;
        end else begin
          model_open[k] = 1'b1;
          model_mask[k] = lane[22:15];
          model_since[k] = cycle;
        end
      end
    end
  endtask

  // Sample outputs before each edge
  always @(negedge clk) begin
    if (rst_n) begin
      if (take_enable && hand_valid) begin
        check_hand();
      end
      if (group_accept) begin
        apply_group();
      end
      cycle++;
    end
  end

  task automatic next_group();
    group_valid = ($urandom % 100) < group_percent;
    for (int l = 0; l < 4; l++) begin
      group_data[24*l +: 24] = random_lane();
    end
  endtask

  task automatic directed_group(input logic [23:0] lane0, input logic [23:0] lane1);
    group_valid = 1'b1;
    group_data = {48'd0, lane1, lane0};
    @(posedge clk);
    while (!group_accept) begin
      @(posedge clk);
    end
    #1;
    group_valid = 1'b0;
  endtask

  initial begin
    int seed;
    seed = SEED;
    void'($urandom(seed));
    page_bits[0] = 9'h000;
    page_bits[1] = 9'h1ff;
    page_bits[2] = 9'h0a5;
    for (int k = 0; k < KEYS; k++) begin
      model_open[k] = 1'b0;
      model_mask[k] = '0;
      asked[k] = '0;
      delivered[k] = '0;
    end
    errors = 0;
    cycle = 0;
    lanes_accepted = 0;
    rows_handed = 0;
    merges = 0;
    short_hands = 0;
    rst_n = 1'b0;
    group_valid = 1'b0;
    group_data = '0;
    take_enable = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    $display("window_tb: depth %0d, directed cases", DEPTH);

    // Duplicate one cycle after the first, entry handed as it arrives
    @(posedge clk);
    #1;
    directed_group({1'b1, 8'h01, 2'd0, {page_bits[0], 4'd8}}, 24'd0);
    directed_group({1'b1, 8'h02, 2'd0, {page_bits[0], 4'd8}}, 24'd0);
    repeat (3) @(posedge clk);
    #1;

    // Duplicates inside one group, then across groups while held
    take_enable = 1'b0;
    directed_group({1'b1, 8'h04, 2'd1, {page_bits[1], 4'd7}}, {1'b1, 8'h10, 2'd1, {page_bits[1], 4'd7}});
    directed_group({1'b1, 8'h20, 2'd1, {page_bits[1], 4'd7}}, {1'b1, 8'h01, 2'd1, {page_bits[1], 4'd3}});
    #1;
    take_enable = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    if (errors != 0 || rows_handed != 4) begin
      $display("ERROR directed cases: %0d errors, %0d rows", errors, rows_handed);
      errors++;
    end

    // Random traffic in phases of light and heavy back-pressure
    $display("window_tb: random traffic, %0d cycles", CYCLES);
    for (int c = 0; c < CYCLES; c++) begin
      if (c % 500 == 0) begin
        take_percent = 20 + ($urandom % 81);
        group_percent = 30 + ($urandom % 71);
        $display("window_tb: cycle %0d, take %0d%%, groups %0d%%, rows %0d, merges %0d", c, take_percent, group_percent, rows_handed, merges);
      end
      if (!group_valid || group_accept) begin
        @(posedge clk);
        #1;
        next_group();
      end else begin
        @(posedge clk);
        #1;
      end
      take_enable = ($urandom % 100) < take_percent;
    end

    // Drain
    @(posedge clk);
    #1;
    group_valid = 1'b0;
    take_enable = 1'b1;
    repeat (DEPTH + 4) @(posedge clk);
    #1;
    if (!empty) begin
      $display("ERROR window not empty after drain");
      errors++;
    end
    for (int k = 0; k < KEYS; k++) begin
      if (model_open[k] || asked[k] != delivered[k]) begin
        $display("ERROR key %0d asked %h delivered %h", k, asked[k], delivered[k]);
        errors++;
      end
    end
    $display("window_tb: %0d lanes, %0d merges, %0d rows, %0d short hand-offs, %0d errors", lanes_accepted, merges, rows_handed, short_hands, errors);
    // Rows of one page are held back only by a clash of rows, which the
    // row choice makes rare
    if (short_hands * 20 > rows_handed) begin
      $display("ERROR %0d of %0d hand-offs left entries of their page behind", short_hands, rows_handed);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS window_tb depth %0d", DEPTH);
    end else begin
      $display("FAIL window_tb depth %0d", DEPTH);
    end
    $finish;
  end

endmodule
