// Bank scheduler and read pipeline

module kvg_part_scheduler (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_valid,
  input  logic [2:0]  req_slot,
  input  logic [1:0]  req_head,
  input  logic [8:0]  req_page,
  input  logic [3:0]  req_row_valid,
  input  logic [15:0] req_offset,
  input  logic [31:0] req_mask,
  output logic        req_credit,

  output logic        queue_push,
  output logic [65:0] queue_group,
  output logic        queue_pop,
  input  logic [65:0] queue_head,
  input  logic        queue_empty,

  input  logic        fill_write,
  input  logic        skid_room,
  output logic        read_enable,
  output logic [7:0]  read_address,

  output logic        capture_valid,
  output logic [1:0]  capture_rotation,
  output logic [23:0] capture_tag,

  output logic        done_valid,
  output logic [2:0]  done_slot
);

  // Queued group fields
  logic [3:0]  queued_rows;
  logic [2:0]  queued_slot;
  logic [1:0]  queued_head;
  logic [8:0]  queued_page;
  logic [15:0] queued_offset;
  logic [31:0] queued_mask;

  assign queue_group = {req_row_valid, req_slot, req_head, req_page, req_offset, req_mask};
  assign {queued_rows, queued_slot, queued_head, queued_page, queued_offset, queued_mask} = queue_head;

  // Current group, rows not yet started
  logic [3:0]  group_rows;
  logic [2:0]  group_slot;
  logic [1:0]  group_head;
  logic [8:0]  group_page;
  logic [15:0] group_offset;
  logic [31:0] group_mask;
  logic        group_valid;

  // Bank address register
  logic        issue_valid;
  logic        issue_beat;
  logic [2:0]  issue_slot;
  logic [3:0]  issue_offset;
  logic [1:0]  issue_head;
  logic [8:0]  issue_page;
  logic [7:0]  issue_mask;

  logic        read_done;
  logic        take_row;
  logic        load_from_queue;
  logic        load_from_pins;
  logic        bypass;
  logic        start_row;

  // Leave the address register only after a read that the skid buffer can hold
  assign read_done = issue_valid & ~fill_write & skid_room;
  assign take_row = ~issue_valid | (read_done & issue_beat);

  // Refill the current group from the queue, or from the pins when the queue is empty
  assign group_valid = |group_rows;
  assign load_from_queue = ~group_valid & ~queue_empty;
  assign load_from_pins = ~group_valid & queue_empty & req_valid;
  assign bypass = take_row & load_from_pins;
  assign start_row = take_row & (group_valid | bypass);
  assign queue_push = req_valid & ~load_from_pins;
  assign queue_pop = load_from_queue;

  // Select the lowest remaining row
  logic [3:0]  source_rows;
  logic [3:0]  remaining_rows;
  logic [1:0]  first_row;
  logic [15:0] source_offset;
  logic [31:0] source_mask;

  assign source_rows = group_valid ? group_rows : req_row_valid;
  assign source_offset = group_valid ? group_offset : req_offset;
  assign source_mask = group_valid ? group_mask : req_mask;
  assign remaining_rows = source_rows & (source_rows - 4'd1);
  assign first_row[0] = ~source_rows[0] & (source_rows[1] | ~source_rows[2]);
  assign first_row[1] = ~source_rows[0] & ~source_rows[1];

  // Update current group
  always_ff @(posedge clk) begin
    if (!rst_n)
      group_rows <= '0;
    else if (load_from_queue)
      group_rows <= queued_rows;
    else if (load_from_pins)
      group_rows <= bypass ? remaining_rows : req_row_valid;
    else if (start_row)
      group_rows <= remaining_rows;
  end

  always_ff @(posedge clk) begin
    if (load_from_queue) begin
      group_slot <= queued_slot;
      group_head <= queued_head;
      group_page <= queued_page;
      group_offset <= queued_offset;
      group_mask <= queued_mask;
    end else if (load_from_pins) begin
      group_slot <= req_slot;
      group_head <= req_head;
      group_page <= req_page;
      group_offset <= req_offset;
      group_mask <= req_mask;
    end
  end

  // Step through beat 0 and beat 1 of each row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_beat <= 1'b0;
    end else if (start_row) begin
      issue_valid <= 1'b1;
      issue_beat <= 1'b0;
    end else if (read_done) begin
      issue_valid <= ~issue_beat;
      issue_beat <= ~issue_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (start_row) begin
      issue_slot <= group_valid ? group_slot : req_slot;
      issue_head <= group_valid ? group_head : req_head;
      issue_page <= group_valid ? group_page : req_page;
      issue_offset <= source_offset[4*first_row +: 4];
      issue_mask <= source_mask[8*first_row +: 8];
    end
  end

  // Hold the address with the banks enabled, so a stalled beat is read again
  assign read_enable = issue_valid;
  assign read_address = {issue_slot, issue_offset, issue_beat};

  // Track the beat on the bank outputs
  always_ff @(posedge clk) begin
    if (!rst_n)
      capture_valid <= 1'b0;
    else
      capture_valid <= read_done;
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      capture_rotation <= issue_offset[1:0];
      capture_tag <= {issue_beat, issue_mask, issue_head, issue_page, issue_offset};
    end
  end

  // Report rows and returned credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_slot <= '0;
      req_credit <= 1'b0;
    end else begin
      done_valid <= read_done & issue_beat;
      if (read_done & issue_beat)
        done_slot <= issue_slot;
      req_credit <= load_from_queue | load_from_pins;
    end
  end

endmodule
