`timescale 1ns/1ps
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open_q;

  always @(CLK or ENA or SE)
    if (!CLK)
      open_q <= ENA | SE;

  assign GCLK = CLK & open_q;
endmodule
