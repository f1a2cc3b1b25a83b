// Gather unit four-state check

`timescale 1ns/1ps

module kvg_xcheck_tb;

  logic clk = 0;
  logic rst_n = 0;
  logic idx_valid = 0;
  logic idx_config = 0;
  logic [95:0] idx_data = 0;
  logic fill_valid = 0;
  logic [1:0] fill_op = 0;
  logic [4:0] fill_slot = 0;
  logic [5:0] fill_beat = 0;
  logic [511:0] fill_data = 0;
  logic fetch_ready = 0;
  logic out_ready [4];
  wire idx_ready;
  wire fill_ready;
  wire fetch_valid;
  wire [1:0] fetch_kind;
  wire [4:0] fetch_slot;
  wire [7:0] fetch_tag;
  wire [39:0] fetch_data;
  wire [19:0] scan_out;
  wire out_valid [4];
  wire [511:0] out_key [4];
  wire [511:0] out_value [4];
  wire [23:0] out_tag [4];

  kvg_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .scan_in    (20'd0),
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

  always #0.4715 clk = ~clk;

  integer cycle = 0;
  integer low_edges = 0;
  integer errors = 0;
  integer rows = 0;
  integer fetches = 0;
  integer answers = 0;
  integer force_cycle = -1;

  // DMA: one page fetch at a time, 64 beats back to back
  reg dma_busy = 0;
  reg [4:0] dma_slot = 0;
  integer dma_sent = 0;

  // Judge the one-bit outputs once reset has acted on them
  task check_known;
    integer p;
    begin
      if (low_edges >= 1 || rst_n === 1'b1) begin
        if (^{idx_ready, fill_ready, fetch_valid} === 1'bx) begin
          errors = errors + 1;
          $display("ERROR cycle %0d: idx_ready %b fill_ready %b fetch_valid %b", cycle, idx_ready, fill_ready,
                   fetch_valid);
        end
        if (fetch_valid === 1'b1 && ^{fetch_kind, fetch_slot, fetch_tag} === 1'bx) begin
          errors = errors + 1;
          $display("ERROR cycle %0d: fetch word kind %b slot %b tag %b", cycle, fetch_kind, fetch_slot, fetch_tag);
        end
      end
      if (low_edges >= 4 || rst_n === 1'b1)
        for (p = 0; p < 4; p = p + 1) begin
          if (out_valid[p] !== 1'b0 && out_valid[p] !== 1'b1) begin
            errors = errors + 1;
            $display("ERROR cycle %0d: out%0d_valid %b", cycle, p, out_valid[p]);
          end
          if (out_valid[p] === 1'b1 && ^out_tag[p] === 1'bx) begin
            errors = errors + 1;
            $display("ERROR cycle %0d: out%0d_tag %h", cycle, p, out_tag[p]);
          end
        end
    end
  endtask

  // Environment at every falling edge
  always @(negedge clk) begin : environment
    integer p;
    cycle = cycle + 1;
    if (rst_n === 1'b0)
      low_edges = low_edges + 1;
    else
      low_edges = 0;
    check_known;

    // Arrays
    for (p = 0; p < 4; p = p + 1) begin
      out_ready[p] = ($random & 3) != 0;
      if (out_valid[p] === 1'b1 && out_ready[p] === 1'b1 && out_tag[p][23] === 1'b1 && rst_n)
        rows = rows + 1;
    end

    // Fetch port and DMA
    fetch_ready = 1;
    if (fetch_valid === 1'b1 && rst_n) begin
      if (fetch_kind == 2'd0 && !dma_busy) begin
        dma_busy = 1;
        dma_slot = fetch_slot;
        dma_sent = 0;
        fetches = fetches + 1;
      end else if (fetch_kind == 2'd0) begin
        fetch_ready = 0;
      end else begin
        answers = answers + 1;
      end
    end
    fill_valid = 0;
    if (dma_busy && fill_ready === 1'b1 && rst_n) begin
      fill_valid = 1;
      fill_op = 0;
      fill_slot = dma_slot;
      fill_beat = dma_sent[5:0];
      fill_data = {16{$random}};
      dma_sent = dma_sent + 1;
      if (dma_sent == 64)
        dma_busy = 0;
    end
  end

  // One index-link transfer, held until taken
  task send(input is_config, input [95:0] data);
    begin
      @(negedge clk);
      #0.1;
      idx_valid = 1;
      idx_config = is_config;
      idx_data = data;
      while (idx_ready !== 1'b1 || rst_n !== 1'b1) begin
        @(negedge clk);
        #0.1;
      end
      @(negedge clk);
      #0.1;
      idx_valid = 0;
    end
  endtask

  function [95:0] table_write(input [10:0] page, input [31:0] frame);
    table_write = {33'd0, 1'b1, 1'b0, 5'd0, frame, 8'd0, 1'b0, page, 4'd0};
  endfunction

  function [95:0] register_read(input [11:0] address, input [7:0] tag);
    register_read = {33'd0, 39'd0, tag, address, 4'd3};
  endfunction

  function [23:0] lane(input [1:0] head, input [12:0] token, input [7:0] mask);
    lane = {1'b1, mask, head, token};
  endfunction

  task traffic;
    integer i;
    begin
      for (i = 0; i < 4; i = i + 1)
        send(1, table_write({i[1:0], 9'd20 + i[8:0]}, 32'h1000 + i));
      for (i = 0; i < 4; i = i + 1)
        send(0, {lane(i[1:0], {9'd20 + i[8:0], 4'd1}, 8'h01), lane(i[1:0], {9'd20 + i[8:0], 4'd2}, 8'h02),
                 lane(i[1:0], {9'd20 + i[8:0], 4'd3}, 8'h04), lane(i[1:0], {9'd20 + i[8:0], 4'd4}, 8'h08)});
      send(1, register_read(12'h003, 8'd7));
      send(1, register_read(12'h101, 8'd8));
      send(0, {24'd0, 24'd0, lane(2'd0, {9'd20, 4'd9}, 8'h10), lane(2'd3, {9'd23, 4'd9}, 8'h10)});
      repeat (400) @(negedge clk);
    end
  endtask

  initial begin
    if (!$value$plusargs("force_x=%d", force_cycle))
      force_cycle = -1;
    out_ready[0] = 0;
    out_ready[1] = 0;
    out_ready[2] = 0;
    out_ready[3] = 0;
    $display("xcheck: reset from an unknown state");
    rst_n = 0;
    repeat (16) @(negedge clk);
    rst_n = 1;
    repeat (10) @(negedge clk);
    $display("xcheck: cycle %0d, traffic", cycle);
    traffic;

    $display("xcheck: cycle %0d, reset in traffic", cycle);
    fork
      traffic;
      begin
        repeat (150) @(negedge clk);
        rst_n = 0;
        dma_busy = 0;
        repeat (16) @(negedge clk);
        rst_n = 1;
      end
    join
    $display("xcheck: cycle %0d, %0d rows, %0d page fetches, %0d answers, %0d errors", cycle, rows, fetches, answers,
             errors);
    if (rows < 16 || fetches < 4 || answers < 2) begin
      errors = errors + 1;
      $display("ERROR too little traffic for the check to mean anything");
    end
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

  // Bad input for checking the check: an unknown fetch_valid for one cycle
  initial begin
    #1;
    if (force_cycle > 0) begin
      wait (cycle == force_cycle);
      @(posedge clk);
      #0.1;
      force dut.fetch_valid = 1'bx;
      @(posedge clk);
      #0.1;
      release dut.fetch_valid;
    end
  end

endmodule
