// Output skid buffer

module kvg_part_skid (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         capture_valid,
  input  logic [511:0] capture_key,
  input  logic [511:0] capture_value,
  input  logic [23:0]  capture_tag,
  output logic         room,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [511:0] out_key,
  output logic [511:0] out_value,
  output logic [23:0]  out_tag
);

  logic         skid_valid;
  logic [511:0] skid_key;
  logic [511:0] skid_value;
  logic [23:0]  skid_tag;

  logic         out_valid_next;
  logic         skid_valid_next;
  logic         out_load;
  logic         skid_load;
  logic         out_clk;
  logic         skid_clk;

  // Fill the skid entry only when the output entry is held
  assign out_valid_next = (out_valid & ~out_ready) | skid_valid | capture_valid;
  assign skid_valid_next = ~out_ready & (skid_valid | (out_valid & capture_valid));

  // Commit a read only if its beat fits even with no transfer at the next edge, so a
  // beat never meets a full skid entry. out_ready is used unregistered, as the last term
  // into the hold, because with a registered copy two entries cannot keep one beat per cycle.
  assign room = ~skid_valid_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // Gate the data entries
  assign out_load = (~out_valid | out_ready) & (skid_valid | capture_valid);
  assign skid_load = capture_valid & out_valid;

  kvg_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  kvg_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  // Refill the output entry from the skid entry first
  always_ff @(posedge out_clk) begin
    out_key <= skid_valid ? skid_key : capture_key;
    out_value <= skid_valid ? skid_value : capture_value;
    out_tag <= skid_valid ? skid_tag : capture_tag;
  end

  always_ff @(posedge skid_clk) begin
    skid_key <= capture_key;
    skid_value <= capture_value;
    skid_tag <= capture_tag;
  end

endmodule
