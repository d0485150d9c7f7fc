// Clock gate and lockup latch of ASAP7, for zero-delay netlist simulation

// clock gates, enable latched while the clock is low

module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx1_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

// latches, transparent while the clock is low

module DLLx1_ASAP7_75t_R (input CLK, input D, output Q);
  reg state;
  always @(CLK or D) if (!CLK) state = D;
  assign Q = state;
endmodule

module DLLx1_ASAP7_75t_L (input CLK, input D, output Q);
  reg state;
  always @(CLK or D) if (!CLK) state = D;
  assign Q = state;
endmodule

module DLLx1_ASAP7_75t_SL (input CLK, input D, output Q);
  reg state;
  always @(CLK or D) if (!CLK) state = D;
  assign Q = state;
endmodule
