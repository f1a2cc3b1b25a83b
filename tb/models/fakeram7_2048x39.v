// fakeram7_2048x39 simulation model

module fakeram7_2048x39 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output reg [38:0] rd_out;
  input [10:0] addr_in;
  input we_in;
  input [38:0] wd_in;
  input clk;
  input ce_in;

  reg [38:0] mem [0:2047];

  // Track written words instead of clearing the array in a loop, so that
  // corruption costs one assignment in every simulator and in Yosys.
  reg [2047:0] known;

  // Replace the word on a write, return the old word on the read port
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        known <= {2048{1'b0}};
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
        known[addr_in] <= 1'b1;
      end
      if (known[addr_in] === 1'b1)
        rd_out <= mem[addr_in];
      else
        rd_out <= {39{1'bx}};
    end else begin
      rd_out <= {39{1'bx}};
    end
  end
endmodule
