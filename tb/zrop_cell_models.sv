// Behavioural model of the kit's clock-gating cell, for simulations outside sign-off

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable_latched;

  // Transparent while CLK is low, as the cell's latch is
  always_latch begin
    if (!CLK)
      enable_latched = ENA || SE;
  end

  assign GCLK = CLK && enable_latched;

endmodule
