// ---------------------------------------------------------------------------
// swa_stagger.sv  Staggered shift clocks for the four groups
// ---------------------------------------------------------------------------

module swa_stagger (
  input  logic       clk,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic [3:0] group_clk
);

  // Group counter
  // The counter has no rst_n, because the tester may hold rst_n low during
  // shift. Clearing it while scan_en is low starts every shift with group 0.
  logic [1:0] count;

  always_ff @(posedge clk) begin
    if (!scan_en) begin
      count <= 2'd0;
    end else begin
      count <= count + 2'd1;
    end
  end

  // Group gates
  // The test enables are tied low, because a gate with its test enable high
  // passes every pulse and removes the stagger.
  for (genvar g = 0; g < 4; g++) begin : g_group
    logic enable;

    assign enable = ~test_mode | ~scan_en | (count == 2'(g));

    swa_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (1'b0),
      .gated_clk   (group_clk[g])
    );
  end

endmodule
