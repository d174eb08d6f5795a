module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  // enable latch, open while the clock is low
  reg open;

  always @*
    if (!CLK)
      open = ENA | SE;

  assign GCLK = CLK & open;

endmodule
