// Fill port and fill bus

module kvg_fill_port (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rst_n_pin,
  input  logic          scan_en,
  input  logic          ports_enable,

  input  logic          fill_valid,
  output logic          fill_ready,
  input  logic [1:0]    fill_op,
  input  logic [4:0]    fill_slot,
  input  logic [5:0]    fill_beat,
  input  logic [511:0]  fill_data,

  input  logic [31:0]   slot_filling,
  input  logic [31:0]   slot_last_beat,
  input  logic [31:0]   slot_beats_done,
  output logic          beat_accept,
  output logic [4:0]    beat_slot,
  output logic [3:1]    error_set,

  output logic          evict_valid,
  output logic          release_valid,
  output logic [4:0]    operation_slot,

  output logic [3:0]    part_fill_valid,
  output logic [11:0]   part_fill_slot,
  output logic [23:0]   part_fill_beat,
  output logic [3:0]    part_fill_last,
  output logic [2047:0] part_fill_data
);

  // Port register at the west edge
  logic         port_valid;
  logic [1:0]   port_op;
  logic [4:0]   port_slot;
  logic [5:0]   port_beat;
  logic [511:0] port_data;
  logic         port_clk;

  // Bus stage s feeds partition s
  logic [3:0]   stage_valid;
  logic [1:0]   stage_partition [4];
  logic [2:0]   stage_slot [4];
  logic [5:0]   stage_beat [4];
  logic         stage_last [4];
  logic [511:0] stage_data [4];
  logic [3:0]   stage_load;
  logic [3:0]   stage_clk;

  logic         data_beat;
  logic         last;

  // Hold fill_ready high from the end of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_ready <= 1'b0;
    end else begin
      fill_ready <= ports_enable & rst_n_pin;
    end
  end

  // Register the port
  kvg_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (fill_valid & fill_ready),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_op <= fill_op;
    port_slot <= fill_slot;
    port_beat <= fill_beat;
    port_data <= fill_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= fill_valid & fill_ready;
    end
  end

  // Decide each data beat against its slot
  assign data_beat = port_valid & (port_op == 2'd0);
  assign beat_accept = data_beat & slot_filling[port_slot] & ~slot_beats_done[port_slot];
  assign beat_slot = port_slot;
  assign last = slot_last_beat[port_slot];
  assign error_set[1] = data_beat & ~slot_filling[port_slot];
  assign error_set[2] = data_beat & slot_filling[port_slot] & slot_beats_done[port_slot];
  assign error_set[3] = port_valid & (port_op == 2'd1);

  // Carry eviction and release to translation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_valid <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      evict_valid <= port_valid & (port_op == 2'd2);
      release_valid <= port_valid & (port_op == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid) begin
      operation_slot <= port_slot;
    end
  end

  // Move accepted beats east, one register stage per partition
  always_comb begin
    stage_load[0] = beat_accept;
    for (int s = 1; s < 4; s++) begin
      stage_load[s] = stage_valid[s-1] & (stage_partition[s-1] >= 2'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= stage_load;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : gen_stage
    logic [1:0]   partition;
    logic [2:0]   slot;
    logic [5:0]   beat;
    logic         stage_is_last;
    logic [511:0] data;

    kvg_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );

    if (s == 0) begin : gen_decode
      always_ff @(posedge stage_clk[s]) begin
        partition <= port_slot[1:0];
        slot <= port_slot[4:2];
        beat <= port_beat;
        stage_is_last <= last;
        data <= port_data;
      end
    end else begin : gen_channel
      always_ff @(posedge stage_clk[s]) begin
        partition <= stage_partition[s-1];
        slot <= stage_slot[s-1];
        beat <= stage_beat[s-1];
        stage_is_last <= stage_last[s-1];
        data <= stage_data[s-1];
      end
    end

    assign stage_partition[s] = partition;
    assign stage_slot[s] = slot;
    assign stage_beat[s] = beat;
    assign stage_last[s] = stage_is_last;
    assign stage_data[s] = data;

    assign part_fill_valid[s] = stage_valid[s] & (partition == 2'(s));
    assign part_fill_slot[3*s +: 3] = slot;
    assign part_fill_beat[6*s +: 6] = beat;
    assign part_fill_last[s] = stage_is_last;
    assign part_fill_data[512*s +: 512] = data;
  end

endmodule
