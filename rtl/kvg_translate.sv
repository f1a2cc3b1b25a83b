// Page translation pipeline

module kvg_translate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_pin,

  input  logic        hand_valid,
  input  logic [10:0] hand_key,
  input  logic [3:0]  hand_row_valid,
  input  logic [15:0] hand_offset,
  input  logic [31:0] hand_mask,
  output logic        take_enable,

  output logic        table_ce,
  output logic        table_we,
  output logic [10:0] table_addr,
  output logic [38:0] table_wdata,
  input  logic [38:0] table_rdata,
  output logic        state_ce,
  output logic        state_we,
  output logic [5:0]  state_addr,
  output logic [27:0] state_wdata,
  input  logic [11:0] state_rdata,

  input  logic        config_table_read,
  input  logic        config_table_write,
  input  logic [10:0] config_table_key,
  input  logic [38:0] config_table_word,
  input  logic        config_state_read,
  input  logic [4:0]  config_state_slot,

  input  logic [31:0] slot_ready,
  input  logic [31:0] slot_filling,
  input  logic [31:0] slot_idle,
  input  logic [4:0]  allocation_pointer,
  input  logic        pointer_free,
  output logic        allocate,
  output logic        leave_valid,
  output logic [4:0]  leave_slot,
  output logic [2:0]  leave_rows,

  input  logic        park_full,
  output logic        park_push,
  output logic [67:0] park_group,

  output logic        hit_valid,
  output logic [67:0] hit_group,
  input  logic        hit_taken,

  input  logic        fetch_full,
  output logic        page_fetch,
  output logic [4:0]  page_fetch_slot,
  output logic [31:0] page_fetch_frame,

  output logic        drop_error,

  input  logic        evict_valid,
  input  logic        release_valid,
  input  logic [4:0]  operation_slot,

  output logic        idle
);

  // A lookup is {key[10:0], row_valid[3:0], offset[15:0], mask[31:0]}
  localparam int LOOKUP_WIDTH = 63;
  localparam int REPLAY_DEPTH = 3;

  // Lookup registers at edges 2, 3 and 4
  logic                    read_valid;
  logic [LOOKUP_WIDTH-1:0] read_lookup;
  logic                    owner_valid;
  logic [LOOKUP_WIDTH-1:0] owner_lookup;
  logic [38:0]             owner_entry;
  logic                    decision_valid;
  logic [LOOKUP_WIDTH-1:0] decision_lookup;
  logic                    decision_hit;
  logic                    decision_pending;
  logic                    decision_miss;
  logic [4:0]              decision_slot;
  logic [31:0]             decision_frame;

  // Replay buffer, oldest lookup in entry 0
  logic [LOOKUP_WIDTH-1:0] replay [REPLAY_DEPTH];
  logic [1:0]              replay_count;
  logic                    replay_empty;

  logic                    hold;
  logic                    advance;
  logic                    squash;
  logic                    issue;
  logic                    issue_replay;
  logic                    window_issue;
  logic [LOOKUP_WIDTH-1:0] issue_lookup;
  logic                    allocation_ready;
  logic [10:0]             decision_key;
  logic [2:0]              decision_rows;
  logic [67:0]             decision_group;

  logic                    entry_valid;
  logic                    entry_resident;
  logic [4:0]              entry_slot;
  logic                    owner_match;
  logic                    outcome_hit;
  logic                    outcome_pending;
  logic                    outcome_miss;

  // Decision register actions
  assign decision_key = decision_lookup[62:52];
  assign decision_rows = 3'(decision_lookup[51]) + 3'(decision_lookup[50]) + 3'(decision_lookup[49]) + 3'(decision_lookup[48]);
  assign allocation_ready = pointer_free & ~fetch_full & ~park_full;
  assign allocate = decision_valid & decision_miss & allocation_ready;

  always_comb begin
    advance = 1'b1;
    if (decision_valid) begin
      if (decision_hit) begin
        advance = hit_taken;
      end else if (decision_pending) begin
        advance = ~park_full;
      end else if (decision_miss) begin
        advance = allocation_ready;
      end
    end
  end

  // Squash the younger lookups while the decision register waits or
  // allocates. They repeat both reads from the replay buffer, which also
  // takes a lookup selected in the same cycle. A miss holds both memory
  // ports for its allocation.
  assign hold = decision_valid & decision_miss;
  assign squash = decision_valid & (decision_miss | ~advance);

  // Select the next lookup, replays first, never while the parking buffer is
  // full or a miss holds the memories. The select depends on registers only,
  // so that the window's loop sees it early.
  assign replay_empty = (replay_count == 2'd0);
  assign take_enable = replay_empty & ~park_full & ~hold;
  assign issue_replay = ~replay_empty & ~park_full & ~hold;
  assign window_issue = take_enable & hand_valid;
  assign issue = issue_replay | window_issue;
  assign issue_lookup = issue_replay ? replay[0] : {hand_key, hand_row_valid, hand_offset, hand_mask};

  // Block-table port
  always_comb begin
    table_ce = 1'b0;
    table_we = 1'b0;
    table_addr = issue_lookup[62:52];
    table_wdata = config_table_word;
    if (config_table_read | config_table_write) begin
      table_ce = 1'b1;
      table_we = config_table_write;
      table_addr = config_table_key;
    end else if (hold) begin
      table_ce = allocate;
      table_we = allocate;
      table_addr = decision_key;
      table_wdata = {1'b1, 1'b1, allocation_pointer, decision_frame};
    end else begin
      table_ce = issue;
    end
  end

  // Slot-state port, the owner of the slot named by the entry just read
  always_comb begin
    state_ce = 1'b0;
    state_we = 1'b0;
    state_addr = {1'b0, table_rdata[36:32]};
    state_wdata = {16'd0, 1'b1, decision_key};
    if (config_state_read) begin
      state_ce = 1'b1;
      state_addr = {1'b0, config_state_slot};
    end else if (hold) begin
      state_ce = allocate;
      state_we = allocate;
      state_addr = {1'b0, allocation_pointer};
    end else begin
      state_ce = read_valid;
    end
  end

  // Outcome of the lookup at edge 3. An empty slot is a miss whatever the
  // owner word holds, which also keeps an unwritten owner word out of it.
  assign entry_valid = owner_entry[38];
  assign entry_resident = owner_entry[37];
  assign entry_slot = owner_entry[36:32];
  assign owner_match = state_rdata[11] & (state_rdata[10:0] == owner_lookup[62:52]);
  assign outcome_hit = entry_valid & entry_resident & owner_match & slot_ready[entry_slot];
  assign outcome_pending = entry_valid & entry_resident & owner_match & slot_filling[entry_slot];
  assign outcome_miss = entry_valid & ~outcome_hit & ~outcome_pending;

  // Stage valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      owner_valid <= 1'b0;
      decision_valid <= 1'b0;
    end else if (squash) begin
      read_valid <= 1'b0;
      owner_valid <= 1'b0;
      decision_valid <= decision_valid & ~advance;
    end else begin
      read_valid <= issue;
      owner_valid <= read_valid;
      decision_valid <= owner_valid;
    end
  end

  // Stage contents
  always_ff @(posedge clk) begin
    if (!squash) begin
      if (issue) begin
        read_lookup <= issue_lookup;
      end
      if (read_valid) begin
        owner_lookup <= read_lookup;
        owner_entry <= table_rdata;
      end
      if (owner_valid) begin
        decision_lookup <= owner_lookup;
        decision_hit <= outcome_hit;
        decision_pending <= outcome_pending;
        decision_miss <= outcome_miss;
        decision_slot <= entry_slot;
        decision_frame <= owner_entry[31:0];
      end
    end
  end

  // Replay buffer: a squash moves the lookups of edges 3 and 2 and a lookup
  // selected in the same cycle into it, oldest first. It is empty whenever a
  // squash happens, because it drains before a replayed lookup reaches the
  // decision register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_count <= '0;
    end else if (squash) begin
      replay_count <= replay_count + 2'(owner_valid) + 2'(read_valid) + 2'(window_issue);
    end else if (issue_replay) begin
      replay_count <= replay_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (squash) begin
      logic [1:0] position;
      position = replay_count;
      if (owner_valid) begin
        replay[position] <= owner_lookup;
      end
      position = position + 2'(owner_valid);
      if (read_valid) begin
        replay[position] <= read_lookup;
      end
      position = position + 2'(read_valid);
      if (window_issue) begin
        replay[position] <= issue_lookup;
      end
    end else if (issue_replay) begin
      for (int i = 0; i < REPLAY_DEPTH - 1; i++) begin
        replay[i] <= replay[i + 1];
      end
    end
  end

  // Row group of the decision register, on its slot or the allocated one
  assign decision_group = {decision_miss ? allocation_pointer : decision_slot, decision_lookup[62:0]};

  assign hit_valid = decision_valid & decision_hit;
  assign hit_group = decision_group;
  assign park_push = decision_valid & ((decision_pending & ~park_full) | allocate);
  assign park_group = decision_group;

  // Rows count as in flight from the edge their group leaves translation
  assign leave_valid = decision_valid & advance & (decision_hit | decision_pending | decision_miss);
  assign leave_slot = decision_group[67:63];
  assign leave_rows = decision_rows;

  assign page_fetch = allocate;
  assign page_fetch_slot = allocation_pointer;
  assign page_fetch_frame = decision_frame;

  assign drop_error = decision_valid & ~decision_hit & ~decision_pending & ~decision_miss;

  assign idle = ~read_valid & ~owner_valid & ~decision_valid & replay_empty;

  // Eviction and release are reserved for the eviction change and are not
  // used in this revision.
  // verilator lint_off UNUSEDSIGNAL
  logic reserved_unused;
  assign reserved_unused = evict_valid | release_valid | (|operation_slot) | (|slot_idle);
  // verilator lint_on UNUSEDSIGNAL

  // Check the replay buffer is empty whenever a squash fills it
  always_ff @(posedge clk) begin
    if (rst_n && rst_n_pin) begin
      assert (!(squash & ~replay_empty & (owner_valid | read_valid | window_issue)));
    end
  end

endmodule
