// Clock gate cell model for unit simulations
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input wire CLK,
  input wire ENA,
  input wire SE
);

  reg enable_latched;

  // latch the enable while the clock is low
  always @(*) begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  assign GCLK = CLK & enable_latched;
endmodule
