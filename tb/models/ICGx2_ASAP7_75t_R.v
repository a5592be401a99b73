// Behavioural model of the kit's integrated clock gate

module ICGx2_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg open_q;

  // Pass the enable while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK)
      open_q = ENA | SE;

  assign GCLK = CLK & open_q;

endmodule
