// Parking buffer

module kvg_park #(
  parameter int DEPTH = kvg_pkg::PARK_DEPTH
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_pin,

  input  logic        push,
  input  logic [67:0] push_group,

  input  logic [31:0] slot_ready_next,
  input  logic [3:0]  credit_available,
  output logic        release_valid,
  output logic [67:0] release_group,
  input  logic        release_taken,

  output logic        full,
  output logic [3:0]  count
);

  localparam int PAIRS = DEPTH * (DEPTH - 1) / 2;

  // Age bit of the pair i < j, set while entry i is older than entry j
  function automatic int pair_index(int i, int j);
    return i * (2 * DEPTH - i - 1) / 2 + (j - i - 1);
  endfunction

  logic [DEPTH-1:0] entry_valid;
  logic [67:0]      entry_group [DEPTH];
  logic [PAIRS-1:0] entry_older;
  logic [DEPTH-1:0] entry_ready;
  logic [DEPTH-1:0] releasable;
  logic [DEPTH-1:0] oldest;
  logic [DEPTH-1:0] target;
  logic [DEPTH-1:0] released;

  // Register whether each group's slot is ready, from the slot's next state,
  // so that the slot lookup stays off the hit path without a cycle of delay
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      entry_ready[e] <= slot_ready_next[target[e] ? push_group[67:63] : entry_group[e][67:63]];
    end
  end

  // A group may leave while its slot is ready and its partition has a credit
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      releasable[e] = entry_valid[e] & entry_ready[e] & credit_available[entry_group[e][64:63]];
    end
  end

  // Release the oldest such group
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      oldest[i] = releasable[i];
      for (int j = 0; j < DEPTH; j++) begin
        if (j < i) begin
          oldest[i] = oldest[i] & (~releasable[j] | ~entry_older[pair_index(j, i)]);
        end else if (j > i) begin
          oldest[i] = oldest[i] & (~releasable[j] | entry_older[pair_index(i, j)]);
        end
      end
    end
    release_group = '0;
    for (int e = 0; e < DEPTH; e++) begin
      release_group = release_group | ({68{oldest[e]}} & entry_group[e]);
    end
  end

  assign release_valid = |releasable;
  assign released = oldest & {DEPTH{release_taken}};

  // Push into the lowest free entry
  always_comb begin
    logic found;
    found = 1'b0;
    target = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (!entry_valid[e] && !found) begin
        target[e] = push;
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~released) | target;
    end
  end

  // The new group is younger than every group that stays
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if ((j > i) && (target[i] | target[j])) begin
          entry_older[pair_index(i, j)] <= target[j];
        end
      end
      if (target[i]) begin
        entry_group[i] <= push_group;
      end
    end
  end

  // Occupancy
  always_comb begin
    count = '0;
    for (int e = 0; e < DEPTH; e++) begin
      count = count + 4'(entry_valid[e]);
    end
  end

  // Take full from the valid bits, not the count, because it steers the
  // lookup select
  assign full = &entry_valid;

  // Check no push into a full buffer
  always_ff @(posedge clk) begin
    if (rst_n && rst_n_pin) begin
      assert (!(push & full));
    end
  end

endmodule
