// ---------------------------------------------------------------------------
// swa_bist_ctrl.sv  Start and status of the partition BIST engines
// ---------------------------------------------------------------------------

module swa_bist_ctrl
  import swa_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,

  // Partition side
  output logic [LANES-1:0]        part_start,
  input  logic [LANES-1:0]        part_busy,
  input  logic [LANES-1:0]        part_done,
  input  logic [LANES-1:0]        part_fail,
  input  logic [LANES*MACROS-1:0] part_fail_map,

  // Status
  output logic [LANES-1:0]        running,
  output logic [LANES-1:0]        done,
  output logic [LANES-1:0]        fail,
  output logic [LANES*MACROS-1:0] fail_map,
  output logic                    any_running
);

  // ===========================================================================
  // Start and run tracking
  // ===========================================================================

  // A lane counts as running from the start until its engine has been seen
  // busy and then idle. The engine's done of an earlier run is masked in the
  // meantime, so no status word shows it after the start.
  logic [LANES-1:0] seen_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running   <= '0;
      seen_busy <= '0;
    end else begin
      if (start) begin
        running   <= '1;
        seen_busy <= '0;
      end else begin
        running   <= running & ~(seen_busy & ~part_busy);
        seen_busy <= running & (seen_busy | part_busy);
      end
    end
  end

  // ===========================================================================
  // Results
  // ===========================================================================

  assign done        = part_done & ~running;
  assign fail        = part_fail & done;
  assign any_running = |running;

  for (genvar g = 0; g < LANES; g++) begin : g_lane
    assign fail_map[MACROS*g +: MACROS] = part_fail_map[MACROS*g +: MACROS] & {MACROS{done[g]}};
  end

  // ===========================================================================
  // Start pulses
  // ===========================================================================

  // Synthesis would merge the eight equal start registers into one that
  // drives the whole row. keep holds one above each partition.
  for (genvar g = 0; g < LANES; g++) begin : g_start
    (* keep *) logic start_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        start_q <= 1'b0;
      end else begin
        start_q <= start;
      end
    end

    assign part_start[g] = start_q;
  end

endmodule
