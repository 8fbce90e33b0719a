// ---------------------------------------------------------------------------
// swa_retime.sv  South output and credit registers per lane
// ---------------------------------------------------------------------------

module swa_retime
  import swa_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [LANES-1:0]            lane_rst_n,

  // Partition side
  input  logic [LANES-1:0]            part_out_valid,
  input  logic [LANES-1:0]            part_out_last,
  input  logic [LANES*COUNT_BITS-1:0] part_out_count,
  input  logic [LANES*BEAT_BITS-1:0]  part_out_entry,
  output logic [LANES-1:0]            part_out_credit,

  // South ports
  output logic [LANES-1:0]            out_valid,
  output logic [LANES-1:0]            out_last,
  output logic [LANES*COUNT_BITS-1:0] out_count,
  output logic [LANES*BEAT_BITS-1:0]  out_entry,
  input  logic [LANES-1:0]            out_credit,

  // Status
  output logic [31:0]                 window_count
);

  // ===========================================================================
  // Output and credit registers
  // ===========================================================================

  // Each lane clears on the reset register under it, without a clock edge,
  // so out_valid is low and out_credit is ignored while rst_n is asserted,
  // even with clk stopped.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic valid_q;
    logic credit_q;

    always_ff @(posedge clk or negedge lane_rst_n[lane]) begin
      if (!lane_rst_n[lane]) begin
        valid_q  <= 1'b0;
        credit_q <= 1'b0;
      end else begin
        valid_q  <= part_out_valid[lane];
        credit_q <= out_credit[lane];
      end
    end

    assign out_valid[lane]       = valid_q;
    assign part_out_credit[lane] = credit_q;
  end

  // The beat fields have no reset, because they count only with out_valid.
  always_ff @(posedge clk) begin
    out_last  <= part_out_last;
    out_count <= part_out_count;
    out_entry <= part_out_entry;
  end

  // ===========================================================================
  // Window counter
  // ===========================================================================

  // Lane 0's last beats are registered before they are counted, so the long
  // way from its output registers to the counter ends at a single flop.
  logic window_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_last  <= 1'b0;
      window_count <= '0;
    end else begin
      window_last <= out_valid[0] & out_last[0];
      if (window_last) begin
        window_count <= window_count + 32'd1;
      end
    end
  end

endmodule
