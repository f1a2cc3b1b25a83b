// Gather unit top level

module kvg_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out,

  input  logic         idx_valid,
  output logic         idx_ready,
  input  logic         idx_config,
  input  logic [95:0]  idx_data,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [1:0]   fill_op,
  input  logic [4:0]   fill_slot,
  input  logic [5:0]   fill_beat,
  input  logic [511:0] fill_data,

  output logic         fetch_valid,
  input  logic         fetch_ready,
  output logic [1:0]   fetch_kind,
  output logic [4:0]   fetch_slot,
  output logic [7:0]   fetch_tag,
  output logic [39:0]  fetch_data,

  output logic         out0_valid,
  input  logic         out0_ready,
  output logic [511:0] out0_key,
  output logic [511:0] out0_value,
  output logic [23:0]  out0_tag,

  output logic         out1_valid,
  input  logic         out1_ready,
  output logic [511:0] out1_key,
  output logic [511:0] out1_value,
  output logic [23:0]  out1_tag,

  output logic         out2_valid,
  input  logic         out2_ready,
  output logic [511:0] out2_key,
  output logic [511:0] out2_value,
  output logic [23:0]  out2_tag,

  output logic         out3_valid,
  input  logic         out3_ready,
  output logic [511:0] out3_key,
  output logic [511:0] out3_value,
  output logic [23:0]  out3_tag
);

  // Reset
  logic         unit_rst_n;
  logic [3:0]   part_rst_n;
  logic         ports_enable;

  // Intake head
  logic         head_valid;
  logic         head_config;
  logic [95:0]  head_data;
  logic         group_accept;
  logic         config_pop;

  // Window hand-off
  logic         window_empty;
  logic         take_enable;
  logic         hand_valid;
  logic [10:0]  hand_key;
  logic [3:0]   hand_row_valid;
  logic [15:0]  hand_offset;
  logic [31:0]  hand_mask;

  // Memories
  logic         table_ce;
  logic         table_we;
  logic [10:0]  table_addr;
  logic [38:0]  table_wdata;
  logic [38:0]  table_rdata;
  logic         state_ce;
  logic         state_we;
  logic [5:0]   state_addr;
  logic [27:0]  state_wdata;
  logic [27:0]  state_rdata;

  // Configuration
  logic         config_table_read;
  logic         config_table_write;
  logic [10:0]  config_table_key;
  logic [38:0]  config_table_word;
  logic         config_state_read;
  logic [4:0]   config_state_slot;
  logic [4:0]   slot_index;
  logic [19:0]  slot_fields;
  logic [3:0]   error_set;
  logic         answer_valid;
  logic [7:0]   answer_tag;
  logic [39:0]  answer_data;
  logic         translate_idle;

  // Slot manager
  logic [31:0]  slot_ready;
  logic [31:0]  slot_ready_next;
  logic [31:0]  slot_filling;
  logic [31:0]  slot_last_beat;
  logic [31:0]  slot_beats_done;
  logic [31:0]  slot_idle;
  logic [4:0]   allocation_pointer;
  logic         pointer_free;
  logic         allocate;
  logic         leave_valid;
  logic [4:0]   leave_slot;
  logic [2:0]   leave_rows;

  // Parking buffer and distributor
  logic         park_full;
  logic [3:0]   parked_total;
  logic         park_push;
  logic [67:0]  park_group;
  logic         release_valid;
  logic [67:0]  release_group;
  logic         release_taken;
  logic         hit_valid;
  logic [67:0]  hit_group;
  logic         hit_taken;
  logic [3:0]   credit_available;
  logic         drop_error;

  // Fetch port
  logic         fetch_full;
  logic         page_fetch;
  logic [4:0]   page_fetch_slot;
  logic [31:0]  page_fetch_frame;

  // Fill port
  logic         beat_accept;
  logic [4:0]   beat_slot;
  logic [3:1]   fill_error_set;
  logic         evict_valid;
  logic         evict_release_valid;
  logic [4:0]   operation_slot;

  // Partition pins
  logic [3:0]    req_valid;
  logic [11:0]   req_slot;
  logic [7:0]    req_head;
  logic [35:0]   req_page;
  logic [15:0]   req_row_valid;
  logic [63:0]   req_offset;
  logic [127:0]  req_mask;
  logic [3:0]    req_credit;
  logic [3:0]    done_valid;
  logic [11:0]   done_slot;
  logic [3:0]    done_fill_valid;
  logic [11:0]   done_fill_slot;
  logic [3:0]    part_fill_valid;
  logic [11:0]   part_fill_slot;
  logic [23:0]   part_fill_beat;
  logic [3:0]    part_fill_last;
  logic [2047:0] part_fill_data;
  logic [3:0]    part_out_valid;
  logic [3:0]    part_out_ready;
  logic [511:0]  part_out_key [4];
  logic [511:0]  part_out_value [4];
  logic [23:0]   part_out_tag [4];

  // Units take the reset pin as well, so that their checks stay off until
  // the first edge that samples the reset
  kvg_reset_pipe u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .unit_rst_n   (unit_rst_n),
    .part_rst_n   (part_rst_n),
    .ports_enable (ports_enable)
  );

  kvg_intake u_intake (
    .clk          (clk),
    .rst_n        (unit_rst_n),
    .rst_n_pin    (rst_n),
    .scan_en      (scan_en),
    .ready_enable (ports_enable),
    .idx_valid    (idx_valid),
    .idx_ready    (idx_ready),
    .idx_config   (idx_config),
    .idx_data     (idx_data),
    .head_valid   (head_valid),
    .head_config  (head_config),
    .head_data    (head_data),
    .pop          (group_accept | config_pop)
  );

  kvg_dedup_window u_window (
    .clk            (clk),
    .rst_n          (unit_rst_n),
    .rst_n_pin      (rst_n),
    .scan_en        (scan_en),
    .group_valid    (head_valid & ~head_config),
    .group_data     (head_data),
    .group_accept   (group_accept),
    .take_enable    (take_enable),
    .hand_valid     (hand_valid),
    .hand_key       (hand_key),
    .hand_row_valid (hand_row_valid),
    .hand_offset    (hand_offset),
    .hand_mask      (hand_mask),
    .empty          (window_empty)
  );

  kvg_translate u_translate (
    .clk                (clk),
    .rst_n              (unit_rst_n),
    .rst_n_pin          (rst_n),
    .hand_valid         (hand_valid),
    .hand_key           (hand_key),
    .hand_row_valid     (hand_row_valid),
    .hand_offset        (hand_offset),
    .hand_mask          (hand_mask),
    .take_enable        (take_enable),
    .table_ce           (table_ce),
    .table_we           (table_we),
    .table_addr         (table_addr),
    .table_wdata        (table_wdata),
    .table_rdata        (table_rdata),
    .state_ce           (state_ce),
    .state_we           (state_we),
    .state_addr         (state_addr),
    .state_wdata        (state_wdata),
    .state_rdata        (state_rdata[11:0]),
    .config_table_read  (config_table_read),
    .config_table_write (config_table_write),
    .config_table_key   (config_table_key),
    .config_table_word  (config_table_word),
    .config_state_read  (config_state_read),
    .config_state_slot  (config_state_slot),
    .slot_ready         (slot_ready),
    .slot_filling       (slot_filling),
    .slot_idle          (slot_idle),
    .allocation_pointer (allocation_pointer),
    .pointer_free       (pointer_free),
    .allocate           (allocate),
    .leave_valid        (leave_valid),
    .leave_slot         (leave_slot),
    .leave_rows         (leave_rows),
    .park_full          (park_full),
    .park_push          (park_push),
    .park_group         (park_group),
    .hit_valid          (hit_valid),
    .hit_group          (hit_group),
    .hit_taken          (hit_taken),
    .fetch_full         (fetch_full),
    .page_fetch         (page_fetch),
    .page_fetch_slot    (page_fetch_slot),
    .page_fetch_frame   (page_fetch_frame),
    .drop_error         (drop_error),
    .evict_valid        (evict_valid),
    .release_valid      (evict_release_valid),
    .operation_slot     (operation_slot),
    .idle               (translate_idle)
  );

  kvg_sram_2048x39 u_block_table (
    .clk   (clk),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  kvg_sram_64x28 u_slot_state (
    .clk   (clk),
    .ce    (state_ce),
    .we    (state_we),
    .addr  (state_addr),
    .wdata (state_wdata),
    .rdata (state_rdata)
  );

  kvg_park u_park (
    .clk              (clk),
    .rst_n            (unit_rst_n),
    .rst_n_pin        (rst_n),
    .push             (park_push),
    .push_group       (park_group),
    .slot_ready_next  (slot_ready_next),
    .credit_available (credit_available),
    .release_valid    (release_valid),
    .release_group    (release_group),
    .release_taken    (release_taken),
    .full             (park_full),
    .count            (parked_total)
  );

  kvg_slot_manager u_slots (
    .clk                (clk),
    .rst_n              (unit_rst_n),
    .rst_n_pin          (rst_n),
    .allocate           (allocate),
    .beat_accept        (beat_accept),
    .beat_slot          (beat_slot),
    .leave_valid        (leave_valid),
    .leave_slot         (leave_slot),
    .leave_rows         (leave_rows),
    .park_push          (park_push),
    .park_slot          (park_group[67:63]),
    .park_release       (release_taken),
    .park_release_slot  (release_group[67:63]),
    .done_valid         (done_valid),
    .done_slot          (done_slot),
    .done_fill_valid    (done_fill_valid),
    .done_fill_slot     (done_fill_slot),
    .slot_ready         (slot_ready),
    .slot_ready_next    (slot_ready_next),
    .slot_filling       (slot_filling),
    .slot_last_beat     (slot_last_beat),
    .slot_beats_done    (slot_beats_done),
    .slot_idle          (slot_idle),
    .allocation_pointer (allocation_pointer),
    .pointer_free       (pointer_free),
    .slot_index         (slot_index),
    .slot_fields        (slot_fields)
  );

  kvg_distributor u_distributor (
    .clk              (clk),
    .rst_n            (unit_rst_n),
    .rst_n_pin        (rst_n),
    .release_valid    (release_valid),
    .release_group    (release_group),
    .release_taken    (release_taken),
    .hit_valid        (hit_valid),
    .hit_group        (hit_group),
    .hit_taken        (hit_taken),
    .credit_available (credit_available),
    .req_valid        (req_valid),
    .req_slot         (req_slot),
    .req_head         (req_head),
    .req_page         (req_page),
    .req_row_valid    (req_row_valid),
    .req_offset       (req_offset),
    .req_mask         (req_mask),
    .req_credit       (req_credit)
  );

  kvg_fill_port u_fill (
    .clk             (clk),
    .rst_n           (unit_rst_n),
    .rst_n_pin       (rst_n),
    .scan_en         (scan_en),
    .ports_enable    (ports_enable),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_op         (fill_op),
    .fill_slot       (fill_slot),
    .fill_beat       (fill_beat),
    .fill_data       (fill_data),
    .slot_filling    (slot_filling),
    .slot_last_beat  (slot_last_beat),
    .slot_beats_done (slot_beats_done),
    .beat_accept     (beat_accept),
    .beat_slot       (beat_slot),
    .error_set       (fill_error_set),
    .evict_valid     (evict_valid),
    .release_valid   (evict_release_valid),
    .operation_slot  (operation_slot),
    .part_fill_valid (part_fill_valid),
    .part_fill_slot  (part_fill_slot),
    .part_fill_beat  (part_fill_beat),
    .part_fill_last  (part_fill_last),
    .part_fill_data  (part_fill_data)
  );

  kvg_fetch_port u_fetch (
    .clk         (clk),
    .rst_n       (unit_rst_n),
    .rst_n_pin   (rst_n),
    .scan_en     (scan_en),
    .push        (page_fetch | answer_valid),
    .push_kind   (answer_valid ? kvg_pkg::FETCH_ANSWER : kvg_pkg::FETCH_PAGE),
    .push_slot   (answer_valid ? 5'd0 : page_fetch_slot),
    .push_tag    (answer_valid ? answer_tag : 8'd0),
    .push_data   (answer_valid ? answer_data : {8'd0, page_fetch_frame}),
    .full        (fetch_full),
    .fetch_valid (fetch_valid),
    .fetch_ready (fetch_ready),
    .fetch_kind  (fetch_kind),
    .fetch_slot  (fetch_slot),
    .fetch_tag   (fetch_tag),
    .fetch_data  (fetch_data)
  );

  assign error_set = {fill_error_set, drop_error};

  // Check that a read-back answer never meets a page fetch, because a
  // packet runs only while translation is idle
  always_ff @(posedge clk) begin
    if (unit_rst_n && rst_n) begin
      assert (!(page_fetch & answer_valid));
    end
  end

  kvg_config u_config (
    .clk                (clk),
    .rst_n              (unit_rst_n),
    .head_valid         (head_valid),
    .head_config        (head_config),
    .head_operation     (head_data[1:0]),
    .head_address       (head_data[15:4]),
    .head_tag           (head_data[23:16]),
    .head_write_data    (head_data[62:24]),
    .pop                (config_pop),
    .unit_idle          (window_empty & translate_idle),
    .table_read         (config_table_read),
    .table_write        (config_table_write),
    .table_key          (config_table_key),
    .table_word         (config_table_word),
    .table_data         (table_rdata),
    .state_read         (config_state_read),
    .state_slot         (config_state_slot),
    .state_data         (state_rdata[11:0]),
    .slot_index         (slot_index),
    .slot_fields        (slot_fields),
    .allocation_pointer (allocation_pointer),
    .parked_total       (parked_total),
    .error_set          (error_set),
    .fetch_full         (fetch_full),
    .answer_valid       (answer_valid),
    .answer_tag         (answer_tag),
    .answer_data        (answer_data)
  );

  // Partitions, west to east
  kvg_part u_part0 (
    .clk             (clk),
    .rst_n           (part_rst_n[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .req_valid       (req_valid[0]),
    .req_slot        (req_slot[2:0]),
    .req_head        (req_head[1:0]),
    .req_page        (req_page[8:0]),
    .req_row_valid   (req_row_valid[3:0]),
    .req_offset      (req_offset[15:0]),
    .req_mask        (req_mask[31:0]),
    .req_credit      (req_credit[0]),
    .done_valid      (done_valid[0]),
    .done_slot       (done_slot[2:0]),
    .done_fill_valid (done_fill_valid[0]),
    .done_fill_slot  (done_fill_slot[2:0]),
    .fill_valid      (part_fill_valid[0]),
    .fill_slot       (part_fill_slot[2:0]),
    .fill_beat       (part_fill_beat[5:0]),
    .fill_last       (part_fill_last[0]),
    .fill_data       (part_fill_data[511:0]),
    .out_valid       (part_out_valid[0]),
    .out_ready       (part_out_ready[0]),
    .out_key         (part_out_key[0]),
    .out_value       (part_out_value[0]),
    .out_tag         (part_out_tag[0])
  );

  kvg_part u_part1 (
    .clk             (clk),
    .rst_n           (part_rst_n[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .req_valid       (req_valid[1]),
    .req_slot        (req_slot[5:3]),
    .req_head        (req_head[3:2]),
    .req_page        (req_page[17:9]),
    .req_row_valid   (req_row_valid[7:4]),
    .req_offset      (req_offset[31:16]),
    .req_mask        (req_mask[63:32]),
    .req_credit      (req_credit[1]),
    .done_valid      (done_valid[1]),
    .done_slot       (done_slot[5:3]),
    .done_fill_valid (done_fill_valid[1]),
    .done_fill_slot  (done_fill_slot[5:3]),
    .fill_valid      (part_fill_valid[1]),
    .fill_slot       (part_fill_slot[5:3]),
    .fill_beat       (part_fill_beat[11:6]),
    .fill_last       (part_fill_last[1]),
    .fill_data       (part_fill_data[1023:512]),
    .out_valid       (part_out_valid[1]),
    .out_ready       (part_out_ready[1]),
    .out_key         (part_out_key[1]),
    .out_value       (part_out_value[1]),
    .out_tag         (part_out_tag[1])
  );

  kvg_part u_part2 (
    .clk             (clk),
    .rst_n           (part_rst_n[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .req_valid       (req_valid[2]),
    .req_slot        (req_slot[8:6]),
    .req_head        (req_head[5:4]),
    .req_page        (req_page[26:18]),
    .req_row_valid   (req_row_valid[11:8]),
    .req_offset      (req_offset[47:32]),
    .req_mask        (req_mask[95:64]),
    .req_credit      (req_credit[2]),
    .done_valid      (done_valid[2]),
    .done_slot       (done_slot[8:6]),
    .done_fill_valid (done_fill_valid[2]),
    .done_fill_slot  (done_fill_slot[8:6]),
    .fill_valid      (part_fill_valid[2]),
    .fill_slot       (part_fill_slot[8:6]),
    .fill_beat       (part_fill_beat[17:12]),
    .fill_last       (part_fill_last[2]),
    .fill_data       (part_fill_data[1535:1024]),
    .out_valid       (part_out_valid[2]),
    .out_ready       (part_out_ready[2]),
    .out_key         (part_out_key[2]),
    .out_value       (part_out_value[2]),
    .out_tag         (part_out_tag[2])
  );

  kvg_part u_part3 (
    .clk             (clk),
    .rst_n           (part_rst_n[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .req_valid       (req_valid[3]),
    .req_slot        (req_slot[11:9]),
    .req_head        (req_head[7:6]),
    .req_page        (req_page[35:27]),
    .req_row_valid   (req_row_valid[15:12]),
    .req_offset      (req_offset[63:48]),
    .req_mask        (req_mask[127:96]),
    .req_credit      (req_credit[3]),
    .done_valid      (done_valid[3]),
    .done_slot       (done_slot[11:9]),
    .done_fill_valid (done_fill_valid[3]),
    .done_fill_slot  (done_fill_slot[11:9]),
    .fill_valid      (part_fill_valid[3]),
    .fill_slot       (part_fill_slot[11:9]),
    .fill_beat       (part_fill_beat[23:18]),
    .fill_last       (part_fill_last[3]),
    .fill_data       (part_fill_data[2047:1536]),
    .out_valid       (part_out_valid[3]),
    .out_ready       (part_out_ready[3]),
    .out_key         (part_out_key[3]),
    .out_value       (part_out_value[3]),
    .out_tag         (part_out_tag[3])
  );

  // Top chains 16 to 19 are stitched by the flow, and the owner word has
  // no other fields
  assign scan_out[19:16] = 4'd0;

  // verilator lint_off UNUSEDSIGNAL
  logic unused_bits;
  assign unused_bits = (|scan_in[19:16]) | (|state_rdata[27:12]);
  // verilator lint_on UNUSEDSIGNAL

  // Array streams
  assign part_out_ready = {out3_ready, out2_ready, out1_ready, out0_ready};
  assign out0_valid = part_out_valid[0];
  assign out0_key = part_out_key[0];
  assign out0_value = part_out_value[0];
  assign out0_tag = part_out_tag[0];
  assign out1_valid = part_out_valid[1];
  assign out1_key = part_out_key[1];
  assign out1_value = part_out_value[1];
  assign out1_tag = part_out_tag[1];
  assign out2_valid = part_out_valid[2];
  assign out2_key = part_out_key[2];
  assign out2_value = part_out_value[2];
  assign out2_tag = part_out_tag[2];
  assign out3_valid = part_out_valid[3];
  assign out3_key = part_out_key[3];
  assign out3_value = part_out_value[3];
  assign out3_tag = part_out_tag[3];

endmodule
