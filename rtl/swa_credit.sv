// ---------------------------------------------------------------------------
// swa_credit.sv  Credit counter at the window issue point
// ---------------------------------------------------------------------------

module swa_credit
  import swa_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       credit_in,
  input  logic       issue,
  input  logic [2:0] beats,
  output logic [5:1] enough
);

  localparam int COUNT_WIDTH = $clog2(CREDIT_DEPTH + 1);
  localparam int MAX_BEATS   = 5;

  logic                   credit_q;
  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] count_next;
  logic [MAX_BEATS:0]     at_least;
  logic [MAX_BEATS:0]     at_least_next;

  // =========================================================================
  // Count update
  // =========================================================================

  // The thresholds count >= b are kept in their own flops, so enough is
  // one gate from a register. The issue decision closes through it in the
  // same cycle.
  always_comb begin
    count_next = count + COUNT_WIDTH'(credit_q);
    if (issue) begin
      count_next = count_next - COUNT_WIDTH'(beats);
    end
    for (int threshold = 0; threshold <= MAX_BEATS; threshold++) begin
      at_least_next[threshold] = (count_next >= COUNT_WIDTH'(threshold));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      count    <= COUNT_WIDTH'(CREDIT_DEPTH);
      for (int threshold = 0; threshold <= MAX_BEATS; threshold++) begin
        at_least[threshold] <= (CREDIT_DEPTH >= threshold);
      end
    end else begin
      credit_q <= credit_in;
      count    <= count_next;
      at_least <= at_least_next;
    end
  end

  // =========================================================================
  // Issue thresholds
  // =========================================================================

  // Bypass of the registered credit
  always_comb begin
    for (int threshold = 1; threshold <= MAX_BEATS; threshold++) begin
      enough[threshold] = at_least[threshold] || (credit_q && at_least[threshold-1]);
    end
  end

  // =========================================================================
  // Assertions
  // =========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (count <= COUNT_WIDTH'(CREDIT_DEPTH));
    end
    if (rst_n && issue) begin
      assert (beats >= 3'd1 && beats <= 3'(MAX_BEATS) && enough[beats]);
    end
  end

endmodule
