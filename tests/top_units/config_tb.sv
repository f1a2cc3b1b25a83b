// Configuration unit test

module config_tb;

  logic        clk;
  logic        rst_n;
  logic        head_valid;
  logic        head_config;
  logic [95:0] head_data;
  logic        pop;
  logic        unit_idle;
  logic        table_read;
  logic        table_write;
  logic [10:0] table_key;
  logic [38:0] table_word;
  logic [38:0] table_data;
  logic        state_read;
  logic [4:0]  state_slot;
  logic [27:0] state_data;
  logic        state_write;
  logic [4:0]  state_write_slot;
  logic [27:0] state_write_word;
  logic [4:0]  slot_index;
  logic [19:0] slot_fields;
  logic [4:0]  allocation_pointer;
  logic [3:0]  parked_total;
  logic [3:0]  error_set;
  logic        fetch_full;
  logic        answer_valid;
  logic [7:0]  answer_tag;
  logic [39:0] answer_data;

  kvg_config dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .head_valid         (head_valid),
    .head_config        (head_config),
    .head_operation     (head_data[1:0]),
    .head_address       (head_data[15:4]),
    .head_tag           (head_data[23:16]),
    .head_write_data    (head_data[62:24]),
    .pop                (pop),
    .unit_idle          (unit_idle),
    .table_read         (table_read),
    .table_write        (table_write),
    .table_key          (table_key),
    .table_word         (table_word),
    .table_data         (table_data),
    .state_read         (state_read),
    .state_slot         (state_slot),
    .state_data         (state_data[11:0]),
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

  kvg_sram_2048x39 u_table (
    .clk   (clk),
    .ce    (table_read | table_write),
    .we    (table_write),
    .addr  (table_key),
    .wdata (table_word),
    .rdata (table_data)
  );

  kvg_sram_64x28 u_state (
    .clk   (clk),
    .ce    (state_read | state_write),
    .we    (state_write),
    .addr  (state_write ? {1'b0, state_write_slot} : {1'b0, state_slot}),
    .wdata (state_write_word),
    .rdata (state_data)
  );

  // Slot fields of slot s: state 2 for odd slots, 0 for even, counts from s
  always_comb begin
    slot_fields = {4'(slot_index), 7'(slot_index + 1), 7'(slot_index + 2), slot_index[0] ? 2'd2 : 2'd0};
  end

  logic [47:0] answers [$];
  int errors;
  int packets;
  int pops;
  int pops_before;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    pops += pop;
    if (answer_valid) begin
      answers.push_back({answer_tag, answer_data});
    end
  end

  // Send one packet and wait until it is taken
  task automatic send(input logic [1:0] operation, input logic [11:0] address, input logic [7:0] tag, input logic [38:0] data);
    head_valid = 1'b1;
    head_config = 1'b1;
    head_data = {33'd0, data, tag, address, 2'd0, operation};
    @(posedge clk);
    while (!pop) begin
      @(posedge clk);
    end
    #1;
    head_valid = 1'b0;
    packets++;
  endtask

  task automatic expect_answer(input logic [7:0] tag, input logic [39:0] data);
    logic [47:0] answer;
    repeat (4) @(posedge clk);
    #1;
    if (answers.size() == 0) begin
      $display("ERROR no answer for tag %h", tag);
      errors++;
    end else begin
      answer = answers.pop_front();
      if (answer !== {tag, data}) begin
        $display("ERROR answer %h, expected %h", answer, {tag, data});
        errors++;
      end
    end
  endtask

  initial begin
    errors = 0;
    packets = 0;
    pops = 0;
    rst_n = 1'b0;
    head_valid = 1'b0;
    head_config = 1'b0;
    head_data = '0;
    unit_idle = 1'b1;
    allocation_pointer = 5'd19;
    parked_total = 4'd6;
    error_set = '0;
    fetch_full = 1'b0;
    state_write = 1'b0;
    state_write_slot = '0;
    state_write_word = '0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;

    // Owner words of slots 3 and 4
    state_write = 1'b1;
    state_write_slot = 5'd3;
    state_write_word = {16'd0, 1'b1, 11'h2a5};
    @(posedge clk);
    #1;
    state_write_slot = 5'd4;
    state_write_word = {16'd0, 1'b1, 11'h111};
    @(posedge clk);
    #1;
    state_write = 1'b0;

    $display("config_tb: block-table writes and reads");
    send(2'd0, 12'h0123, 8'h00, 39'h6a_1234_5678);
    send(2'd0, 12'h07ff, 8'h00, 39'h40_0000_0001);
    send(2'd1, 12'h0123, 8'h11, 39'd0);
    expect_answer(8'h11, 40'h6a_1234_5678);
    send(2'd1, 12'h07ff, 8'h12, 39'd0);
    expect_answer(8'h12, 40'h40_0000_0001);

    $display("config_tb: registers");
    send(2'd3, 12'h000, 8'h21, 39'd0);
    expect_answer(8'h21, 40'h00_004B_5647);
    send(2'd3, 12'h003, 8'h22, 39'd0);
    expect_answer(8'h22, 40'h00_0000_0613);
    send(2'd3, 12'h002, 8'h23, 39'd0);
    expect_answer(8'h23, 40'd0);
    send(2'd3, 12'h0ff, 8'h24, 39'd0);
    expect_answer(8'h24, 40'd0);
    send(2'd3, 12'h103, 8'h25, 39'd0);
    expect_answer(8'h25, {8'd0, 1'b1, 11'h2a5, 4'd3, 7'd4, 7'd5, 2'd2});
    send(2'd3, 12'h104, 8'h26, 39'd0);
    expect_answer(8'h26, {8'd0, 12'd0, 4'd4, 7'd5, 7'd6, 2'd0});

    $display("config_tb: error flags");
    error_set = 4'b1010;
    @(posedge clk);
    #1;
    error_set = 4'b0000;
    send(2'd3, 12'h001, 8'h31, 39'd0);
    expect_answer(8'h31, 40'ha);
    send(2'd2, 12'h001, 8'h00, 39'h2);
    send(2'd3, 12'h001, 8'h32, 39'd0);
    expect_answer(8'h32, 40'h8);
    send(2'd2, 12'h005, 8'h00, 39'hf);
    send(2'd3, 12'h001, 8'h33, 39'd0);
    expect_answer(8'h33, 40'h8);

    $display("config_tb: barrier and full fetch port");
    pops_before = pops;
    unit_idle = 1'b0;
    head_valid = 1'b1;
    head_config = 1'b1;
    head_data = {33'd0, 39'd0, 8'h41, 12'h000, 2'd0, 2'd3};
    repeat (5) @(posedge clk);
    #1;
    if (pops != pops_before || answers.size() != 0) begin
      $display("ERROR packet taken while the unit was busy");
      errors++;
    end
    unit_idle = 1'b1;
    fetch_full = 1'b1;
    repeat (5) @(posedge clk);
    #1;
    if (pops != pops_before || answers.size() != 0) begin
      $display("ERROR read taken while the fetch port was full");
      errors++;
    end
    fetch_full = 1'b0;
    head_valid = 1'b0;
    send(2'd3, 12'h000, 8'h41, 39'd0);
    expect_answer(8'h41, 40'h00_004B_5647);

    $display("config_tb: %0d packets, %0d errors", packets, errors);
    if (errors == 0 && answers.size() == 0) begin
      $display("PASS config_tb");
    end else begin
      $display("FAIL config_tb");
    end
    $finish;
  end

endmodule
