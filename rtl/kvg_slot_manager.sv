// Slot manager

module kvg_slot_manager (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_pin,

  input  logic        allocate,
  input  logic        beat_accept,
  input  logic [4:0]  beat_slot,
  input  logic        leave_valid,
  input  logic [4:0]  leave_slot,
  input  logic [2:0]  leave_rows,
  input  logic        park_push,
  input  logic [4:0]  park_slot,
  input  logic        park_release,
  input  logic [4:0]  park_release_slot,

  input  logic [3:0]  done_valid,
  input  logic [11:0] done_slot,
  input  logic [3:0]  done_fill_valid,
  input  logic [11:0] done_fill_slot,

  output logic [31:0] slot_ready,
  output logic [31:0] slot_ready_next,
  output logic [31:0] slot_filling,
  output logic [31:0] slot_last_beat,
  output logic [31:0] slot_beats_done,
  output logic [31:0] slot_idle,
  output logic [4:0]  allocation_pointer,
  output logic        pointer_free,

  input  logic [4:0]  slot_index,
  output logic [19:0] slot_fields
);

  localparam int SLOTS = kvg_pkg::SLOTS;

  logic [1:0]  state [SLOTS];
  logic [6:0]  beats [SLOTS];
  logic [6:0]  in_flight [SLOTS];
  logic [3:0]  parked [SLOTS];
  logic [4:0]  pointer;

  // Completions from the partitions, two register stages
  logic [3:0]  done_near;
  logic [11:0] done_slot_near;
  logic [3:0]  fill_near;
  logic [11:0] fill_slot_near;
  logic [3:0]  done_back;
  logic [11:0] done_slot_back;
  logic [3:0]  fill_back;
  logic [11:0] fill_slot_back;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_near <= '0;
      fill_near <= '0;
      done_back <= '0;
      fill_back <= '0;
    end else begin
      done_near <= done_valid;
      fill_near <= done_fill_valid;
      done_back <= done_near;
      fill_back <= fill_near;
    end
  end

  always_ff @(posedge clk) begin
    done_slot_near <= done_slot;
    fill_slot_near <= done_fill_slot;
    done_slot_back <= done_slot_near;
    fill_slot_back <= fill_slot_near;
  end

  // Per-slot state, beat count, rows in flight and parked groups
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        state[s] <= kvg_pkg::SLOT_EMPTY;
        beats[s] <= '0;
        in_flight[s] <= '0;
        parked[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        logic [1:0] partition;
        logic [2:0] local_slot;
        logic       row_done;
        logic       fill_done;
        partition = 2'(s % 4);
        local_slot = 3'(s / 4);
        row_done = done_back[partition] & (done_slot_back[3*partition +: 3] == local_slot);
        fill_done = fill_back[partition] & (fill_slot_back[3*partition +: 3] == local_slot);

        if (allocate && pointer == 5'(s)) begin
          state[s] <= kvg_pkg::SLOT_FILLING;
          beats[s] <= '0;
        end else begin
          if (fill_done && state[s] == kvg_pkg::SLOT_FILLING) begin
            state[s] <= kvg_pkg::SLOT_READY;
          end
          if (beat_accept && beat_slot == 5'(s)) begin
            beats[s] <= beats[s] + 7'd1;
          end
        end

        in_flight[s] <= in_flight[s] + ((leave_valid && leave_slot == 5'(s)) ? 7'(leave_rows) : 7'd0) - 7'(row_done);
        parked[s] <= parked[s] + 4'(park_push && park_slot == 5'(s)) - 4'(park_release && park_release_slot == 5'(s));
      end
    end
  end

  // Allocation pointer, bit 4 is the fill half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (allocate) begin
      pointer <= pointer + 5'd1;
    end
  end

  // Ready after this edge, for the parking buffer
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [1:0] partition;
      logic [2:0] local_slot;
      partition = 2'(s % 4);
      local_slot = 3'(s / 4);
      slot_ready_next[s] = ~(allocate & (pointer == 5'(s))) & ((state[s] == kvg_pkg::SLOT_READY) | ((state[s] == kvg_pkg::SLOT_FILLING) & fill_back[partition] & (fill_slot_back[3*partition +: 3] == local_slot)));
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_ready[s] = (state[s] == kvg_pkg::SLOT_READY);
      slot_filling[s] = (state[s] == kvg_pkg::SLOT_FILLING);
      slot_last_beat[s] = (beats[s] == 7'd63);
      slot_beats_done[s] = (beats[s] == 7'd64);
      slot_idle[s] = (in_flight[s] == '0) & (parked[s] == '0);
    end
  end

  assign allocation_pointer = pointer;

  // Register whether the slot at the pointer is free, to keep the slot
  // lookup off the allocation path. Events of the same edge that can take
  // the slot are registered beside it and block the slot for one cycle.
  // Events that free the slot are seen a cycle late.
  logic pointer_free_q;
  logic pointer_taken_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer_free_q <= 1'b0;
      pointer_taken_q <= 1'b0;
    end else begin
      pointer_free_q <= ~slot_filling[pointer] & slot_idle[pointer];
      pointer_taken_q <= allocate | (leave_valid & (leave_slot == pointer)) | (park_push & (park_slot == pointer));
    end
  end

  assign pointer_free = pointer_free_q & ~pointer_taken_q;

  // Read-back fields of one slot
  assign slot_fields = {parked[slot_index], in_flight[slot_index], beats[slot_index], state[slot_index]};

  // Check allocation only of a free slot, and no count running below zero
  always_ff @(posedge clk) begin
    if (rst_n && rst_n_pin) begin
      assert (!(allocate & ~(~slot_filling[pointer] & slot_idle[pointer])));
      for (int s = 0; s < SLOTS; s++) begin
        assert (!((in_flight[s] == '0) & done_back[s % 4] & (done_slot_back[3*(s % 4) +: 3] == 3'(s / 4))));
        assert (!((parked[s] == '0) & park_release & (park_release_slot == 5'(s))));
      end
    end
  end

endmodule
