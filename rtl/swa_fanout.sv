// ---------------------------------------------------------------------------
// swa_fanout.sv  North input registers per lane and in_ready
// ---------------------------------------------------------------------------

module swa_fanout
  import swa_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       ready_rst_n,

  // North ports
  input  logic                       in_valid,
  output logic                       in_ready,
  input  logic [LANES*LANE_BITS-1:0] in_data,

  // Flow control
  input  logic                       configured,
  input  logic                       open_after_accept,
  input  logic                       open_without_accept,
  input  logic                       bist_running,
  output logic                       accept,

  // Partition side
  input  logic [TAG_BITS-1:0]        tag,
  input  logic [LANES-1:0]           lane_space,
  output logic [LANES-1:0]           lane_valid,
  output logic [LANES*LANE_BITS-1:0] lane_data,
  output logic [LANES*TAG_BITS-1:0]  lane_tag
);

  logic [LANES-1:0] space_q;
  logic             input_open;

  assign accept     = in_valid & in_ready;
  assign input_open = accept ? open_after_accept : open_without_accept;

  // ===========================================================================
  // Lane registers
  // ===========================================================================

  // Data and tag load every cycle without a reset, because the partitions
  // use them only with lane_valid.
  always_ff @(posedge clk) begin
    lane_data <= in_data;
  end

  // Synthesis would merge the eight equal valid and tag registers into one
  // that drives the whole row. keep holds one set for each partition, each
  // driving only its own partition's pins.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    (* keep *) logic                valid_q;
    (* keep *) logic [TAG_BITS-1:0] tag_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= accept;
      end
    end

    always_ff @(posedge clk) begin
      tag_q <= tag;
    end

    assign lane_valid[lane]                    = valid_q;
    assign lane_tag[lane*TAG_BITS +: TAG_BITS] = tag_q;
  end

  // ===========================================================================
  // Ready
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space_q <= '0;
    end else begin
      space_q <= lane_space;
    end
  end

  // in_ready takes the synchroniser's reset, one edge ahead of the lane
  // registers, so no beat is accepted at an edge at which they are reset.
  // It clears without a clock edge, so it is low while rst_n is asserted
  // even with clk stopped.
  always_ff @(posedge clk or negedge ready_rst_n) begin
    if (!ready_rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= configured & input_open & ~bist_running & (&space_q);
    end
  end

endmodule
