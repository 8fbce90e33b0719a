// ---------------------------------------------------------------------------
// swa_mbist.sv  March C- engine for the partition macros
// ---------------------------------------------------------------------------

module swa_mbist
  import swa_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  start,

  output logic                  busy,
  output logic                  done,
  output logic                  fail,
  output logic [MACROS-1:0]     fail_map,
  output logic                  active,

  output logic [MACROS-1:0]     mem_ce,
  output logic [MACROS-1:0]     mem_we,
  output logic [MACROS*8-1:0]   mem_addr,
  output logic [MACROS*64-1:0]  mem_wdata,
  input  logic [MACROS*64-1:0]  mem_rdata
);

  // ===========================================================================
  // Constants
  // ===========================================================================

  // Macros 0 to 4 have 128 words, macros 5 and 6 have 256
  localparam int SMALL_MACROS  = 5;

  localparam logic [2:0] MARCH_W0      = 3'd0;
  localparam logic [2:0] UP_R0_W1      = 3'd1;
  localparam logic [2:0] UP_R1_W0      = 3'd2;
  localparam logic [2:0] DOWN_R0_W1    = 3'd3;
  localparam logic [2:0] DOWN_R1_W0    = 3'd4;
  localparam logic [2:0] MARCH_R0      = 3'd5;

  localparam int DRAIN_CYCLES  = 3;

  // ===========================================================================
  // Clock gate
  // ===========================================================================

  // The clock stops between runs. A reset keeps it running, because every
  // reset in the engine is synchronous.
  logic gated_clk;
  logic clock_enable;

  assign clock_enable = ~rst_n | start | busy;

  swa_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ===========================================================================
  // Sequencer
  // ===========================================================================

  logic       running;
  logic       background;
  logic [2:0] element;
  logic [7:0] address;
  logic       phase;

  logic       descending;
  logic       two_ops;
  logic       address_last;
  logic       element_last;
  logic       run_last;
  logic       step_address;

  assign descending   = (element == DOWN_R0_W1) | (element == DOWN_R1_W0);
  assign two_ops      = (element != MARCH_W0) & (element != MARCH_R0);
  assign address_last = descending ? (address == 8'h00) : (address == 8'hFF);
  assign step_address = ~two_ops | phase;
  assign element_last = step_address & address_last;
  assign run_last     = element_last & background & (element == MARCH_R0);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      running    <= 1'b0;
      background <= 1'b0;
      element    <= MARCH_W0;
      address    <= 8'h00;
      phase      <= 1'b0;
    end else if (start) begin
      running    <= 1'b1;
      background <= 1'b0;
      element    <= MARCH_W0;
      address    <= 8'h00;
      phase      <= 1'b0;
    end else if (running) begin
      phase <= two_ops & ~phase;

      if (run_last) begin
        running <= 1'b0;
      end

      if (element_last) begin
        if (element == MARCH_R0) begin
          element    <= MARCH_W0;
          background <= 1'b1;
        end else begin
          element <= element + 3'd1;
        end
        address <= (element == UP_R1_W0 || element == DOWN_R0_W1) ? 8'hFF : 8'h00;
      end else if (step_address) begin
        address <= descending ? address - 8'd1 : address + 8'd1;
      end
    end
  end

  // ===========================================================================
  // Operation decode
  // ===========================================================================

  logic op_write;
  logic op_value;
  logic op_small;
  logic pattern_even;
  logic pattern_odd;

  // Step operation and data
  assign op_write = (element == MARCH_W0) | (two_ops & phase);

  always_comb begin
    unique case (element)
      UP_R0_W1:   op_value = phase;
      UP_R1_W0:   op_value = ~phase;
      DOWN_R0_W1: op_value = phase;
      DOWN_R1_W0: op_value = ~phase;
      default:    op_value = 1'b0;
    endcase
  end

  // The checkerboard alternates bit by bit and word by word
  assign op_small     = ~address[7];
  assign pattern_even = op_value ^ (background & address[0]);
  assign pattern_odd  = op_value ^ (background & ~address[0]);

  // ===========================================================================
  // Issue registers
  // ===========================================================================

  logic       issue_ce_small;
  logic       issue_ce_large;
  logic       issue_we;
  logic [7:0] issue_address;
  logic       issue_even;
  logic       issue_odd;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      active         <= 1'b0;
      issue_ce_small <= 1'b0;
      issue_ce_large <= 1'b0;
      issue_we       <= 1'b0;
      issue_address  <= 8'h00;
      issue_even     <= 1'b0;
      issue_odd      <= 1'b0;
    end else begin
      active         <= running | start;
      issue_ce_small <= running & ~start & op_small;
      issue_ce_large <= running & ~start;
      issue_we       <= op_write;
      issue_address  <= address;
      issue_even     <= pattern_even;
      issue_odd      <= pattern_odd;
    end
  end

  for (genvar k = 0; k < MACROS; k++) begin : g_port
    if (k < SMALL_MACROS) begin : g_small
      assign mem_ce[k] = issue_ce_small;
    end else begin : g_large
      assign mem_ce[k] = issue_ce_large;
    end

    assign mem_we[k]          = issue_we;
    assign mem_addr[8*k +: 8] = issue_address;

    for (genvar i = 0; i < 64; i++) begin : g_bit
      assign mem_wdata[64*k + i] = i[0] ? issue_odd : issue_even;
    end
  end

  // ===========================================================================
  // Compare
  // ===========================================================================

  // The macros capture the issue registers at the next edge and drive the
  // read word after it, so the expected data waits one stage here.
  logic              pending_small;
  logic              pending_large;
  logic              pending_even;
  logic              pending_odd;
  logic [MACROS-1:0] mismatch;
  logic [MACROS-1:0] word_mismatch;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pending_small <= 1'b0;
      pending_large <= 1'b0;
      pending_even  <= 1'b0;
      pending_odd   <= 1'b0;
    end else begin
      pending_small <= issue_ce_small & ~issue_we;
      pending_large <= issue_ce_large & ~issue_we;
      pending_even  <= issue_even;
      pending_odd   <= issue_odd;
    end
  end

  for (genvar k = 0; k < MACROS; k++) begin : g_compare
    logic [63:0] expected;
    logic        pending;

    for (genvar i = 0; i < 64; i++) begin : g_bit
      assign expected[i] = i[0] ? pending_odd : pending_even;
    end

    if (k < SMALL_MACROS) begin : g_small
      assign pending = pending_small;
    end else begin : g_large
      assign pending = pending_large;
    end

    assign word_mismatch[k] = pending & (|(mem_rdata[64*k +: 64] ^ expected));
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      mismatch <= '0;
    end else begin
      mismatch <= word_mismatch;
    end
  end

  // ===========================================================================
  // Result
  // ===========================================================================

  logic [2:0] drain;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      busy     <= 1'b0;
      done     <= 1'b0;
      fail     <= 1'b0;
      fail_map <= '0;
      drain    <= 3'd0;
    end else if (start) begin
      busy     <= 1'b1;
      done     <= 1'b0;
      fail     <= 1'b0;
      fail_map <= '0;
      drain    <= 3'(DRAIN_CYCLES);
    end else if (busy) begin
      fail_map <= fail_map | mismatch;

      if (!running) begin
        drain <= drain - 3'd1;
      end

      if (!running && drain == 3'd0) begin
        busy <= 1'b0;
        done <= 1'b1;
        fail <= |fail_map;
      end
    end
  end

endmodule
