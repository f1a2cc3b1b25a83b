// Read rotation crossbar

module kvg_part_crossbar (
  input  logic [1:0]   rotation,
  input  logic [511:0] key_banks,
  input  logic [511:0] value_banks,
  output logic [511:0] key_lanes,
  output logic [511:0] value_lanes
);

  // Take lane i from bank (i + rotation) mod 4
  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    logic [1:0] bank;

    assign bank = 2'(lane) + rotation;
    assign key_lanes[128*lane +: 128] = key_banks[128*bank +: 128];
    assign value_lanes[128*lane +: 128] = value_banks[128*bank +: 128];
  end

endmodule
