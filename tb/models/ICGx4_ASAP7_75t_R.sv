// ---------------------------------------------------------------------------
// ICGx4_ASAP7_75t_R.sv  Behavioural clock gate for own simulations
// ---------------------------------------------------------------------------

module ICGx4_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  // Latch open while CLK is low
  always_latch begin
    if (!CLK)
      enable_latch <= ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
