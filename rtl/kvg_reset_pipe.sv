// Reset registers

module kvg_reset_pipe (
  input  logic       clk,
  input  logic       rst_n,

  output logic       unit_rst_n,
  output logic [3:0] part_rst_n,
  output logic       ports_enable
);

  logic       reset_q;
  logic [3:0] part_stage;
  logic [3:0] part_pin;
  logic       settle;

  // Register the pin for the top's own logic
  always_ff @(posedge clk) begin
    reset_q <= rst_n;
  end

  // Two stages to each partition, one pair per partition
  for (genvar p = 0; p < 4; p++) begin : g_part
    // Keep every pair, because synthesis would otherwise merge the four equal
    // copies into one. The attribute must sit on the block, since Yosys does
    // not pass a keep on the variable to its flops.
    (* keep *)
    always_ff @(posedge clk) begin
      part_stage[p] <= reset_q;
      part_pin[p] <= part_stage[p];
    end
  end

  // Open the ports one edge after the partitions leave reset
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      settle <= 1'b0;
    end else begin
      settle <= &part_pin;
    end
  end

  assign unit_rst_n = reset_q;
  assign part_rst_n = part_pin;
  assign ports_enable = settle & reset_q;

endmodule
