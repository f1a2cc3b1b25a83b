// Dedup window

module kvg_dedup_window #(
  parameter int DEPTH = kvg_pkg::WINDOW_DEPTH
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_pin,
  input  logic        scan_en,

  input  logic        group_valid,
  input  logic [95:0] group_data,
  output logic        group_accept,

  input  logic        take_enable,
  output logic        hand_valid,
  output logic [10:0] hand_key,
  output logic [3:0]  hand_row_valid,
  output logic [15:0] hand_offset,
  output logic [31:0] hand_mask,
  output logic        empty
);

  localparam int LANES = kvg_pkg::LANES;
  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;

  // Bit of the pair i < j in the age and page matrices
  function automatic int pair_index(int i, int j);
    return i * (2 * DEPTH - i - 1) / 2 + (j - i - 1);
  endfunction

  // Bit e is set when some bit below e is set in both vectors. Chained once
  // per level, it gives a thermometer count of the set bits below each bit.
  function automatic logic [DEPTH-1:0] count_below(input logic [DEPTH-1:0] bits, input logic [DEPTH-1:0] previous);
    logic [DEPTH-1:0] result;
    for (int e = 0; e < DEPTH; e++) begin
      logic [DEPTH-1:0] below;
      for (int j = 0; j < DEPTH; j++) begin
        below[j] = (j < e);
      end
      result[e] = |(bits & below & previous);
    end
    return result;
  endfunction

  logic [DEPTH-1:0] entry_valid;
  logic [12:0] entry_token [DEPTH];
  logic [1:0] entry_head [DEPTH];
  logic [7:0] entry_mask [DEPTH];
  logic [1:0] entry_row [DEPTH];
  logic [10:0] entry_key [DEPTH];
  logic [PAIRS-1:0] entry_older;
  logic [PAIRS-1:0] entry_same_page;
  logic [DEPTH-1:0] targeted;
  logic [PAIRS-1:0] next_older;
  logic [PAIRS-1:0] next_same_page;

  logic [LANES-1:0] lane_valid;
  logic [12:0] lane_token [LANES];
  logic [1:0] lane_head [LANES];
  logic [7:0] lane_mask [LANES];
  logic [10:0] lane_key [LANES];
  logic [LANES-1:0] lane_page_equal [LANES];
  logic [LANES-1:0] lane_first;
  logic [7:0] lane_merged [LANES];
  logic [LANES-1:0] lane_key_equal [LANES];

  logic [DEPTH-1:0] page_match [LANES];
  logic [DEPTH-1:0] lane_match [LANES];
  logic [LANES-1:0] lane_matched;
  logic [1:0] matched_row [LANES];
  logic [3:0] rows_used [LANES];
  logic [LANES-1:0] needs_row;
  logic [1:0] lane_row [LANES];

  logic [DEPTH-1:0] free;
  logic [DEPTH-1:0] free_one_below;
  logic [DEPTH-1:0] free_two_below;
  logic [DEPTH-1:0] free_three_below;
  logic [DEPTH-1:0] free_four_below;
  logic [DEPTH-1:0] candidate [LANES];
  logic [LANES-1:0] candidate_valid;
  logic [DEPTH-1:0] next_candidate [LANES];
  logic entries_available;
  logic [DEPTH-1:0] lane_target [LANES];

  logic [DEPTH-1:0] oldest;
  logic [DEPTH-1:0] page_selected;
  logic [DEPTH-1:0] held_back;
  logic take;
  logic [DEPTH-1:0] handed;

  logic [LANES-1:0] lane_hit;
  logic [LANES-1:0] lane_miss;
  logic [DEPTH-1:0] insert;
  logic [DEPTH-1:0] merge;
  logic [7:0] merge_mask [DEPTH];
  logic [12:0] insert_token [DEPTH];
  logic [1:0] insert_head [DEPTH];
  logic [7:0] insert_mask [DEPTH];
  logic [1:0] insert_row [DEPTH];
  logic [DEPTH-1:0] entry_clk;

  logic [3:0] row_present;
  logic [3:0] row_offset [4];
  logic [7:0] row_mask [4];

  // Split the lanes
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_token[l] = group_data[24*l +: 13];
      lane_head[l] = group_data[24*l+13 +: 2];
      lane_mask[l] = group_data[24*l+15 +: 8];
      lane_valid[l] = group_data[24*l+23] & (|lane_mask[l]);
      lane_key[l] = {lane_head[l], lane_token[l][12:4]};
    end
  end

  // Merge lanes of one group
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_first[i] = lane_valid[i];
      lane_merged[i] = '0;
      for (int j = 0; j < LANES; j++) begin
        logic same;
        lane_key_equal[i][j] = (lane_key[i] == lane_key[j]);
        lane_page_equal[i][j] = lane_valid[i] & lane_valid[j] & lane_key_equal[i][j];
        same = lane_page_equal[i][j] & (lane_token[i][3:0] == lane_token[j][3:0]);
        lane_merged[i] = lane_merged[i] | ({8{same}} & lane_mask[j]);
        if (j < i) begin
          lane_first[i] = lane_first[i] & ~same;
        end
      end
    end
  end

  // Compare every lane with every entry
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      entry_key[e] = {entry_head[e], entry_token[e][12:4]};
    end
    for (int l = 0; l < LANES; l++) begin
      matched_row[l] = '0;
      rows_used[l] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        page_match[l][e] = lane_valid[l] & entry_valid[e] & (entry_key[e] == lane_key[l]);
        lane_match[l][e] = page_match[l][e] & (entry_token[e][3:0] == lane_token[l][3:0]);
        matched_row[l] = matched_row[l] | ({2{lane_match[l][e]}} & entry_row[e]);
        for (int r = 0; r < 4; r++) begin
          rows_used[l][r] = rows_used[l][r] | (page_match[l][e] & (entry_row[e] == r[1:0]));
        end
      end
      lane_matched[l] = |lane_match[l];
      needs_row[l] = lane_first[l] & ~lane_matched[l];
    end
  end

  // Give each new token of a page a row that its page does not use yet, if
  // there is one. A lane that matches an entry keeps that entry's row.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [1:0] ahead;
      logic [1:0] skip;
      logic found;
      ahead = '0;
      for (int j = 0; j < LANES; j++) begin
        if (j < l) begin
          ahead = ahead + {1'b0, needs_row[j] & lane_page_equal[j][l]};
        end
      end
      found = 1'b0;
      skip = ahead;
      lane_row[l] = lane_matched[l] ? matched_row[l] : ahead;
      for (int r = 0; r < 4; r++) begin
        if (!rows_used[l][r] && !found) begin
          if (skip == 2'd0) begin
            found = 1'b1;
            if (!lane_matched[l]) begin
              lane_row[l] = r[1:0];
            end
          end else begin
            skip = skip - 2'd1;
          end
        end
      end
    end
  end

  // Map lane l to candidate entry l
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int e = 0; e < DEPTH; e++) begin
        lane_target[l][e] = lane_first[l] & candidate[l][e];
      end
    end
    entries_available = &(~lane_first | candidate_valid);
  end

  // Choose candidate k as the k-th entry that is free now and is not a
  // candidate of a waiting group. Entries handed this cycle join a cycle
  // later, and every candidate of a group counts as used, so that this search
  // depends on neither the lanes nor the hand-off.
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      logic reserved;
      reserved = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        reserved = reserved | candidate[k][e];
      end
      free[e] = ~entry_valid[e] & ~(reserved & group_valid);
    end
  end

  assign free_one_below = count_below(free, '1);
  assign free_two_below = count_below(free, free_one_below);
  assign free_three_below = count_below(free, free_two_below);
  assign free_four_below = count_below(free, free_three_below);

  always_comb begin
    next_candidate[0] = free & ~free_one_below;
    next_candidate[1] = free & free_one_below & ~free_two_below;
    next_candidate[2] = free & free_two_below & ~free_three_below;
    next_candidate[3] = free & free_three_below & ~free_four_below;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < LANES; k++) begin
        candidate[k] <= DEPTH'(1) << k;
        candidate_valid[k] <= 1'b1;
      end
    end else begin
      for (int k = 0; k < LANES; k++) begin
        candidate[k] <= next_candidate[k];
        candidate_valid[k] <= |next_candidate[k];
      end
    end
  end

  // Accept the group when every distinct lane has an entry
  assign group_accept = group_valid & entries_available;

  // Find the oldest entry and every entry of its page
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      oldest[i] = entry_valid[i];
      for (int j = 0; j < DEPTH; j++) begin
        if (j < i) begin
          oldest[i] = oldest[i] & (~entry_valid[j] | ~entry_older[pair_index(j, i)]);
        end else if (j > i) begin
          oldest[i] = oldest[i] & (~entry_valid[j] | entry_older[pair_index(i, j)]);
        end
      end
    end
    for (int e = 0; e < DEPTH; e++) begin
      page_selected[e] = oldest[e];
      for (int i = 0; i < DEPTH; i++) begin
        if (i < e) begin
          page_selected[e] = page_selected[e] | (oldest[i] & entry_same_page[pair_index(i, e)]);
        end else if (i > e) begin
          page_selected[e] = page_selected[e] | (oldest[i] & entry_same_page[pair_index(e, i)]);
        end
      end
      page_selected[e] = page_selected[e] & entry_valid[e];
    end
  end

  // Hold back an entry while an older entry of its page has the same row.
  // Its page is the same as the older entry's, so the oldest entry is never
  // held back and the test needs no select.
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      held_back[e] = 1'b0;
      for (int j = 0; j < DEPTH; j++) begin
        if (j < e) begin
          held_back[e] = held_back[e] | (entry_valid[j] & entry_same_page[pair_index(j, e)] & entry_older[pair_index(j, e)] & (entry_row[j] == entry_row[e]));
        end else if (j > e) begin
          held_back[e] = held_back[e] | (entry_valid[j] & entry_same_page[pair_index(e, j)] & ~entry_older[pair_index(e, j)] & (entry_row[j] == entry_row[e]));
        end
      end
    end
  end

  // Hand up to four entries of the page to translation
  assign hand_valid = |entry_valid;
  assign take = take_enable & hand_valid;
  assign handed = {DEPTH{take}} & page_selected & ~held_back;

  always_comb begin
    hand_key = '0;
    row_present = '0;
    for (int r = 0; r < 4; r++) begin
      row_offset[r] = '0;
      row_mask[r] = '0;
    end
    for (int e = 0; e < DEPTH; e++) begin
      hand_key = hand_key | ({11{oldest[e]}} & entry_key[e]);
      for (int r = 0; r < 4; r++) begin
        logic pick;
        pick = page_selected[e] & ~held_back[e] & (entry_row[e] == r[1:0]);
        row_present[r] = row_present[r] | pick;
        row_offset[r] = row_offset[r] | ({4{pick}} & entry_token[e][3:0]);
        row_mask[r] = row_mask[r] | ({8{pick}} & entry_mask[e]);
      end
    end
  end

  // Pack the rows from row 0 upwards
  always_comb begin
    logic [2:0] count;
    count = '0;
    hand_row_valid = '0;
    hand_offset = '0;
    hand_mask = '0;
    for (int r = 0; r < 4; r++) begin
      for (int k = 0; k < 4; k++) begin
        if (row_present[r] && count == k[2:0]) begin
          hand_row_valid[k] = 1'b1;
          hand_offset[4*k +: 4] = row_offset[r];
          hand_mask[8*k +: 8] = row_mask[r];
        end
      end
      count = count + {2'b00, row_present[r]};
    end
  end

  // Resolve each distinct lane against the entries that stay
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_hit[l] = |(lane_match[l] & ~handed);
      lane_miss[l] = lane_first[l] & ~lane_hit[l];
    end
  end

  // Insert misses, merge hits
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      logic target;
      logic matched;
      target = 1'b0;
      matched = 1'b0;
      merge_mask[e] = '0;
      insert_token[e] = '0;
      insert_head[e] = '0;
      insert_mask[e] = '0;
      insert_row[e] = '0;
      for (int l = 0; l < LANES; l++) begin
        target = target | (lane_target[l][e] & lane_miss[l]);
        matched = matched | lane_match[l][e];
        merge_mask[e] = merge_mask[e] | ({8{lane_match[l][e]}} & lane_mask[l]);
        insert_token[e] = insert_token[e] | ({13{candidate[l][e]}} & lane_token[l]);
        insert_head[e] = insert_head[e] | ({2{candidate[l][e]}} & lane_head[l]);
        insert_mask[e] = insert_mask[e] | ({8{candidate[l][e]}} & lane_merged[l]);
        insert_row[e] = insert_row[e] | ({2{candidate[l][e]}} & lane_row[l]);
      end
      insert[e] = group_accept & target;
      merge[e] = group_accept & matched & ~handed[e];
    end
  end

  // Entry valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~handed) | insert;
    end
  end

  // Update the pair matrices of new entries. A new entry is younger than
  // every entry that stays, and among new entries the lower index is older.
  // Every candidate of a waiting group is written, inserted or not, because
  // an entry that stays free is never read. This keeps the lanes' merge and
  // the insert decision out of these paths.
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      targeted[e] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        targeted[e] = targeted[e] | (group_valid & candidate[l][e]);
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (j > i) begin
          logic same;
          same = 1'b0;
          for (int l = 0; l < LANES; l++) begin
            if (targeted[i] & targeted[j]) begin
              for (int m = 0; m < LANES; m++) begin
                same = same | (candidate[l][i] & candidate[m][j] & lane_key_equal[l][m]);
              end
            end else if (targeted[i]) begin
              same = same | (candidate[l][i] & entry_valid[j] & (entry_key[j] == lane_key[l]));
            end else begin
              same = same | (candidate[l][j] & entry_valid[i] & (entry_key[i] == lane_key[l]));
            end
          end
          next_older[pair_index(i, j)] = ~targeted[i] | targeted[j];
          next_same_page[pair_index(i, j)] = same;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if ((j > i) && (targeted[i] | targeted[j])) begin
          entry_older[pair_index(i, j)] <= next_older[pair_index(i, j)];
          entry_same_page[pair_index(i, j)] <= next_same_page[pair_index(i, j)];
        end
      end
    end
  end

  // Entry fields behind one clock gate each. A targeted entry takes its lane
  // whether or not the lane hits, for the same reason as above.
  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic [12:0] token;
    logic [1:0] head;
    logic [7:0] mask;
    logic [1:0] row;

    kvg_clock_gate u_gate (
      .clk         (clk),
      .enable      (targeted[e] | merge[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      if (targeted[e]) begin
        token <= insert_token[e];
        head <= insert_head[e];
        mask <= insert_mask[e];
        row <= insert_row[e];
      end else if (merge[e]) begin
        mask <= mask | merge_mask[e];
      end
    end

    assign entry_token[e] = token;
    assign entry_head[e] = head;
    assign entry_mask[e] = mask;
    assign entry_row[e] = row;
  end

  assign empty = ~hand_valid;

  // Check one entry per token and head, and the page matrix
  always_ff @(posedge clk) begin
    if (rst_n && rst_n_pin) begin
      for (int e = 0; e < DEPTH; e++) begin
        for (int f = 0; f < DEPTH; f++) begin
          if (f > e) begin
            assert (!(entry_valid[e] & entry_valid[f] & (entry_token[e] == entry_token[f]) & (entry_head[e] == entry_head[f])));
            assert (!(entry_valid[e] & entry_valid[f]) | (entry_same_page[pair_index(e, f)] == (entry_key[e] == entry_key[f])));
          end
        end
      end
    end
  end

endmodule
