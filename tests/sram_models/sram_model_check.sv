// SRAM model checker

`timescale 1ns / 1ps

module sram_model_check #(
  parameter int KIND = 0,
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 128,
  parameter NAME = "fakeram_256x128"
) (
  input  logic clk,
  output int   errors,
  output logic finished
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic                 ce_in = 1'b0;
  logic                 we_in = 1'b0;
  logic [ADDR_BITS-1:0] addr_in = '0;
  logic [DATA_BITS-1:0] wd_in = '0;
  logic [DATA_BITS-1:0] rd_out;

  if (KIND == 0) begin : macro
    fakeram_256x128 u_macro (.rd_out(rd_out), .addr_in(addr_in), .we_in(we_in), .wd_in(wd_in), .clk(clk), .ce_in(ce_in));
  end else if (KIND == 1) begin : macro
    fakeram7_2048x39 u_macro (.rd_out(rd_out), .addr_in(addr_in), .we_in(we_in), .wd_in(wd_in), .clk(clk), .ce_in(ce_in));
  end else begin : macro
    fakeram7_64x28 u_macro (.rd_out(rd_out), .addr_in(addr_in), .we_in(we_in), .wd_in(wd_in), .clk(clk), .ce_in(ce_in));
  end

  logic [DATA_BITS-1:0] pattern_a;
  logic [DATA_BITS-1:0] pattern_b;
  logic [DATA_BITS-1:0] reference [DEPTH];
  logic [DEPTH-1:0]     written;
  int                   seed;

  // Apply one access and return the word on rd_out after the edge
  task automatic access(input logic enable, input logic write, input logic [ADDR_BITS-1:0] address, input logic [DATA_BITS-1:0] data, output logic [DATA_BITS-1:0] word);
    @(negedge clk);
    ce_in = enable;
    we_in = write;
    addr_in = address;
    wd_in = data;
    @(negedge clk);
    word = rd_out;
    ce_in = 1'b0;
    we_in = 1'b0;
  endtask

  task automatic expect_word(input string step, input logic [DATA_BITS-1:0] word, input logic [DATA_BITS-1:0] expected);
    if (word !== expected) begin
      errors = errors + 1;
      if (errors <= 4)
        $display("%s: %s FAILED, read %h, expected %h", NAME, step, word, expected);
    end
  endtask

  initial begin
    logic [DATA_BITS-1:0] word;
    logic [ADDR_BITS-1:0] address;
    logic [DATA_BITS-1:0] data;
    int earlier_errors;

    errors = 0;
    finished = 1'b0;
    seed = KIND + 5;
    for (int bit_index = 0; bit_index < DATA_BITS; bit_index++) begin
      pattern_a[bit_index] = bit_index % 2;
      pattern_b[bit_index] = (bit_index + 1) % 2;
    end

    // Write two words and read them back
    earlier_errors = errors;
    access(1'b1, 1'b1, 3, pattern_a, word);
    access(1'b1, 1'b1, 4, pattern_b, word);
    access(1'b1, 1'b0, 3, '0, word);
    expect_word("read after write", word, pattern_a);
    access(1'b1, 1'b0, 4, '0, word);
    expect_word("read of a second word", word, pattern_b);
    $display("%s: read after write %s", NAME, errors == earlier_errors ? "ok" : "FAILED");

    // Overwrite with the complement, so an OR into the old word reads all ones
    earlier_errors = errors;
    access(1'b1, 1'b1, 3, pattern_b, word);
    expect_word("old word on the read port during a write", word, pattern_a);
    access(1'b1, 1'b0, 3, '0, word);
    expect_word("write replaces the word", word, pattern_b);
    $display("%s: write replaces, old word during write %s", NAME, errors == earlier_errors ? "ok" : "FAILED");

    // Expect x after an edge with ce_in low
    earlier_errors = errors;
    access(1'b0, 1'b0, 3, '0, word);
    expect_word("rd_out after ce_in low", word, {DATA_BITS{1'bx}});
    access(1'b0, 1'b1, 3, pattern_a, word);
    access(1'b1, 1'b0, 3, '0, word);
    expect_word("no write with ce_in low", word, pattern_b);
    $display("%s: x after ce_in low %s", NAME, errors == earlier_errors ? "ok" : "FAILED");

    // Compare random traffic with a reference array
    earlier_errors = errors;
    written = '0;
    written[3] = 1'b1;
    written[4] = 1'b1;
    reference[3] = pattern_b;
    reference[4] = pattern_b;
    for (int n = 0; n < 200; n++) begin
      address = $random(seed);
      for (int chunk = 0; chunk < DATA_BITS; chunk += 32)
        data[chunk +: 32] = $random(seed);
      if (($random(seed) & 1) || !written[address]) begin
        access(1'b1, 1'b1, address, data, word);
        if (written[address])
          expect_word("old word during a random write", word, reference[address]);
        reference[address] = data;
        written[address] = 1'b1;
      end else begin
        access(1'b1, 1'b0, address, data, word);
        expect_word("random read", word, reference[address]);
      end
    end
    $display("%s: random traffic %s", NAME, errors == earlier_errors ? "ok" : "FAILED");

    // Corrupt the array with an unknown address, then with an unknown we_in
    earlier_errors = errors;
    access(1'b1, 1'b0, 'x, '0, word);
    access(1'b1, 1'b0, 3, '0, word);
    expect_word("read after an unknown address", word, {DATA_BITS{1'bx}});
    access(1'b1, 1'b1, 3, pattern_a, word);
    access(1'b1, 1'b0, 3, '0, word);
    expect_word("rewrite after corruption", word, pattern_a);
    access(1'b1, 1'bx, 5, '0, word);
    access(1'b1, 1'b0, 3, '0, word);
    expect_word("read after an unknown we_in", word, {DATA_BITS{1'bx}});
    $display("%s: corruption on unknown address or we_in %s", NAME, errors == earlier_errors ? "ok" : "FAILED");

    finished = 1'b1;
  end

endmodule
