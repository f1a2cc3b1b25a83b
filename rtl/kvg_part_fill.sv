// Fill write path

module kvg_part_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         fill_valid,
  input  logic [2:0]   fill_slot,
  input  logic [5:0]   fill_beat,
  input  logic         fill_last,
  input  logic [511:0] fill_data,

  output logic         write_active,
  output logic         write_key,
  output logic         write_value,
  output logic [31:0]  write_address,
  output logic [511:0] write_data,

  output logic         done_fill_valid,
  output logic [2:0]   done_fill_slot
);

  logic         beat_valid;
  logic [2:0]   beat_slot;
  logic [5:0]   beat_index;
  logic         beat_last;
  logic [511:0] beat_data;
  logic         fill_clk;

  // Register the beat at the pins
  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= fill_valid;
  end

  kvg_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    beat_slot <= fill_slot;
    beat_index <= fill_beat;
    beat_last <= fill_last;
    beat_data <= fill_data;
  end

  // Write key or value banks in the next cycle
  assign write_active = beat_valid;
  assign write_key = beat_valid & ~beat_index[5];
  assign write_value = beat_valid & beat_index[5];

  // Rotate token j of chunk c into bank (c + j) mod 4
  for (genvar bank = 0; bank < 4; bank++) begin : banks
    logic [1:0] token;

    assign token = 2'(bank) - beat_index[1:0];
    assign write_address[8*bank +: 8] = {beat_slot, beat_index[4:3], token, beat_index[2]};
    assign write_data[128*bank +: 128] = beat_data[128*token +: 128];
  end

  // Report the written last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_fill_valid <= 1'b0;
      done_fill_slot <= '0;
    end else begin
      done_fill_valid <= beat_valid & beat_last;
      if (beat_valid & beat_last)
        done_fill_slot <= beat_slot;
    end
  end

endmodule
