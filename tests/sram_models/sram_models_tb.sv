// SRAM model test

`timescale 1ns / 1ps

module sram_models_tb;

  logic clk = 1'b0;
  int   errors [3];
  logic finished [3];

  always #0.5 clk = ~clk;

  sram_model_check #(.KIND(0), .ADDR_BITS(8), .DATA_BITS(128), .NAME("fakeram_256x128")) u_check_256x128 (
    .clk (clk), .errors (errors[0]), .finished (finished[0])
  );

  sram_model_check #(.KIND(1), .ADDR_BITS(11), .DATA_BITS(39), .NAME("fakeram7_2048x39")) u_check_2048x39 (
    .clk (clk), .errors (errors[1]), .finished (finished[1])
  );

  sram_model_check #(.KIND(2), .ADDR_BITS(6), .DATA_BITS(28), .NAME("fakeram7_64x28")) u_check_64x28 (
    .clk (clk), .errors (errors[2]), .finished (finished[2])
  );

  // Wait for every checker, then report
  initial begin
    #5;
    wait (finished[0] && finished[1] && finished[2]);
    if (errors[0] + errors[1] + errors[2] != 0)
      $fatal(1, "FAIL: %0d errors", errors[0] + errors[1] + errors[2]);
    $display("PASS");
    $finish;
  end

  initial begin
    #100000;
    $fatal(1, "FAIL: time-out");
  end

endmodule
