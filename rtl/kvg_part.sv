// Gather partition

module kvg_part (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         req_valid,
  input  logic [2:0]   req_slot,
  input  logic [1:0]   req_head,
  input  logic [8:0]   req_page,
  input  logic [3:0]   req_row_valid,
  input  logic [15:0]  req_offset,
  input  logic [31:0]  req_mask,
  output logic         req_credit,

  output logic         done_valid,
  output logic [2:0]   done_slot,
  output logic         done_fill_valid,
  output logic [2:0]   done_fill_slot,

  input  logic         fill_valid,
  input  logic [2:0]   fill_slot,
  input  logic [5:0]   fill_beat,
  input  logic         fill_last,
  input  logic [511:0] fill_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [511:0] out_key,
  output logic [511:0] out_value,
  output logic [23:0]  out_tag
);

  localparam int REQ_DEPTH = 8;
  localparam int GROUP_WIDTH = 66;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // Request queue
  logic                   queue_push;
  logic [GROUP_WIDTH-1:0] queue_group;
  logic                   queue_pop;
  logic [GROUP_WIDTH-1:0] queue_head;
  logic                   queue_empty;

  kvg_part_req_queue #(
    .DEPTH (REQ_DEPTH),
    .WIDTH (GROUP_WIDTH)
  ) u_req_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (queue_push),
    .push_group (queue_group),
    .pop        (queue_pop),
    .head_group (queue_head),
    .empty      (queue_empty)
  );

  // Bank scheduler and read pipeline
  logic         write_active;
  logic         skid_room;
  logic         read_enable;
  logic [7:0]   read_address;
  logic         capture_valid;
  logic [1:0]   capture_rotation;
  logic [23:0]  capture_tag;

  kvg_part_scheduler u_scheduler (
    .clk              (clk),
    .rst_n            (rst_n),
    .req_valid        (req_valid),
    .req_slot         (req_slot),
    .req_head         (req_head),
    .req_page         (req_page),
    .req_row_valid    (req_row_valid),
    .req_offset       (req_offset),
    .req_mask         (req_mask),
    .req_credit       (req_credit),
    .queue_push       (queue_push),
    .queue_group      (queue_group),
    .queue_pop        (queue_pop),
    .queue_head       (queue_head),
    .queue_empty      (queue_empty),
    .fill_write       (write_active),
    .skid_room        (skid_room),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .capture_valid    (capture_valid),
    .capture_rotation (capture_rotation),
    .capture_tag      (capture_tag),
    .done_valid       (done_valid),
    .done_slot        (done_slot)
  );

  // Fill input register and write rotation
  logic         write_key;
  logic         write_value;
  logic [31:0]  write_address;
  logic [511:0] write_data;

  kvg_part_fill u_fill (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .fill_valid      (fill_valid),
    .fill_slot       (fill_slot),
    .fill_beat       (fill_beat),
    .fill_last       (fill_last),
    .fill_data       (fill_data),
    .write_active    (write_active),
    .write_key       (write_key),
    .write_value     (write_value),
    .write_address   (write_address),
    .write_data      (write_data),
    .done_fill_valid (done_fill_valid),
    .done_fill_slot  (done_fill_slot)
  );

  // Key banks K0 to K3 and value banks V0 to V3
  logic [511:0] key_read;
  logic [511:0] value_read;

  for (genvar bank = 0; bank < 4; bank++) begin : key_bank
    kvg_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (write_key | read_enable),
      .we    (write_key),
      .addr  (write_key ? write_address[8*bank +: 8] : read_address),
      .wdata (write_data[128*bank +: 128]),
      .rdata (key_read[128*bank +: 128])
    );
  end

  for (genvar bank = 0; bank < 4; bank++) begin : value_bank
    kvg_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (write_value | read_enable),
      .we    (write_value),
      .addr  (write_value ? write_address[8*bank +: 8] : read_address),
      .wdata (write_data[128*bank +: 128]),
      .rdata (value_read[128*bank +: 128])
    );
  end

  // Read rotation crossbar
  logic [511:0] key_lanes;
  logic [511:0] value_lanes;

  kvg_part_crossbar u_crossbar (
    .rotation    (capture_rotation),
    .key_banks   (key_read),
    .value_banks (value_read),
    .key_lanes   (key_lanes),
    .value_lanes (value_lanes)
  );

  // Output skid buffer
  kvg_part_skid u_skid (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .capture_valid (capture_valid),
    .capture_key   (key_lanes),
    .capture_value (value_lanes),
    .capture_tag   (capture_tag),
    .room          (skid_room),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_key       (out_key),
    .out_value     (out_value),
    .out_tag       (out_tag)
  );

endmodule
