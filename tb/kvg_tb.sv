// Gather unit testbench

`timescale 1ns/1ps

module kvg_tb;
  import kvg_tb_pkg::*;

  logic clk = 0;
  logic rst_n = 0;
  logic scan_en = 0;
  logic [19:0] scan_in = 0;
  wire [19:0] scan_out;
  logic idx_valid = 0;
  wire idx_ready;
  logic idx_config = 0;
  logic [95:0] idx_data = 0;
  logic fill_valid = 0;
  wire fill_ready;
  logic [1:0] fill_op = 0;
  logic [4:0] fill_slot = 0;
  logic [5:0] fill_beat = 0;
  logic [511:0] fill_data = 0;
  wire fetch_valid;
  logic fetch_ready = 0;
  wire [1:0] fetch_kind;
  wire [4:0] fetch_slot;
  wire [7:0] fetch_tag;
  wire [39:0] fetch_data;
  wire out_valid [4];
  logic out_ready [4] = '{0, 0, 0, 0};
  wire [511:0] out_key [4];
  wire [511:0] out_value [4];
  wire [23:0] out_tag [4];

  kvg_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .idx_valid  (idx_valid),
    .idx_ready  (idx_ready),
    .idx_config (idx_config),
    .idx_data   (idx_data),
    .fill_valid (fill_valid),
    .fill_ready (fill_ready),
    .fill_op    (fill_op),
    .fill_slot  (fill_slot),
    .fill_beat  (fill_beat),
    .fill_data  (fill_data),
    .fetch_valid(fetch_valid),
    .fetch_ready(fetch_ready),
    .fetch_kind (fetch_kind),
    .fetch_slot (fetch_slot),
    .fetch_tag  (fetch_tag),
    .fetch_data (fetch_data),
    .out0_valid (out_valid[0]),
    .out0_ready (out_ready[0]),
    .out0_key   (out_key[0]),
    .out0_value (out_value[0]),
    .out0_tag   (out_tag[0]),
    .out1_valid (out_valid[1]),
    .out1_ready (out_ready[1]),
    .out1_key   (out_key[1]),
    .out1_value (out_value[1]),
    .out1_tag   (out_tag[1]),
    .out2_valid (out_valid[2]),
    .out2_ready (out_ready[2]),
    .out2_key   (out_key[2]),
    .out2_value (out_value[2]),
    .out2_tag   (out_tag[2]),
    .out3_valid (out_valid[3]),
    .out3_ready (out_ready[3]),
    .out3_key   (out_key[3]),
    .out3_value (out_value[3]),
    .out3_tag   (out_tag[3])
  );

  // Clock from +period_ns
  real period_ns = 0.943;

  initial begin
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    clk = 0;
    forever begin
      #(low_ns) clk = 1;
      #(high_ns) clk = 0;
    end
  end

  string test_name = "workload";
  int seed = 1;
  kvg_runs bench;

  // Sample the pins after each edge, let the bench act, drive the next inputs
  always @(negedge clk) begin
    bench.idx_ready = idx_ready;
    bench.fill_ready = fill_ready;
    bench.fetch_valid = fetch_valid;
    bench.fetch_kind = fetch_kind;
    bench.fetch_slot = fetch_slot;
    bench.fetch_tag = fetch_tag;
    bench.fetch_data = fetch_data;
    for (int p = 0; p < 4; p++) begin
      bench.out_valid[p] = out_valid[p];
      bench.out_key[p] = out_key[p];
      bench.out_value[p] = out_value[p];
      bench.out_tag[p] = out_tag[p];
    end

    bench.cycle_step();

    rst_n = bench.rst_n;
    idx_valid = bench.idx_valid;
    idx_config = bench.idx_config;
    idx_data = bench.idx_data;
    fill_valid = bench.fill_valid;
    fill_op = bench.fill_op;
    fill_slot = bench.fill_slot;
    fill_beat = bench.fill_beat;
    fill_data = bench.fill_data;
    fetch_ready = bench.fetch_ready;
    for (int p = 0; p < 4; p++)
      out_ready[p] = bench.out_ready[p];
    -> bench.tick;
  end

  // Run selection
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    bench = new(test_name, seed);
    $display("kvg_tb: test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    bench.run();
  end

endmodule
