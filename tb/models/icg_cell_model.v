// Behavioural model of ICGx1_ASAP7_75t_R for simulation only
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  // transparent while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
