// ---------------------------------------------------------------------------
// swa_clock_mux.sv  Static clock select
// ---------------------------------------------------------------------------

module swa_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select_b,
  output logic clk_out
);

  // The select is test_mode, which is static while either clock runs.
  assign clk_out = select_b ? clk_b : clk_a;

endmodule
