// ICGx1 behavioural model, SLVT flavour
// The same function as tb/models/ICGx1_ASAP7_75t_R.v. The repair on the routed top swaps clock gates on
// slow paths to SLVT (flow/route_repair.tcl), and the kit's Liberty gives the clock gates no function
// that the scan shift run's cell models can take.

module ICGx1_ASAP7_75t_SL (GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK;
  input ENA;
  input SE;

  reg enable_latch;

  // Hold enable while the clock is high
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch <= ENA | SE;

  assign GCLK = CLK & enable_latch;
endmodule
