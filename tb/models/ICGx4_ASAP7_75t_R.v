// behavioural model of the kit's clock gate for Icarus, which cannot read the
// kit's own cell model: the enable is latched while CLK is low
module ICGx4_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);
  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched <= ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule
