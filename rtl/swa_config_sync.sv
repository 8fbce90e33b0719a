// ---------------------------------------------------------------------------
// swa_config_sync.sv  Configuration handshake from hclk to clk
// ---------------------------------------------------------------------------

module swa_config_sync
  import swa_pkg::*;
(
  // hclk side
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   core_reset,
  input  logic                   cfg_valid,
  input  logic                   cfg_enable,
  input  logic                   cfg_stride,
  input  logic [WIDTH_BITS-1:0]  cfg_width_tiles,
  input  logic [HEIGHT_BITS-1:0] cfg_height_tiles,
  input  logic                   control_write,
  input  logic                   bist_start,
  output logic                   unsent,
  output logic [1:0]             epoch,

  // clk side
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   core_idle,
  output logic                   core_enable,
  output logic                   core_stride,
  output logic [WIDTH_BITS-1:0]  core_width_tiles,
  output logic [HEIGHT_BITS-1:0] core_height_tiles,
  output logic                   configured,
  output logic                   linked_echo,
  output logic [1:0]             epoch_echo,
  output logic                   core_bist_start
);

  // ===========================================================================
  // hclk side
  // ===========================================================================

  // The sending side is reset only while both domains are in reset. A reset
  // of one domain alone then never changes the held word under a transfer
  // that the other side may be sampling.
  logic                   source_reset;
  logic                   request;
  logic                   ack_sync;
  logic                   outstanding;
  logic                   bist_toggle;

  logic                   hold_valid;
  logic                   hold_enable;
  logic                   hold_stride;
  logic [WIDTH_BITS-1:0]  hold_width_tiles;
  logic [HEIGHT_BITS-1:0] hold_height_tiles;
  logic                   hold_bist;

  logic                   ack;

  assign source_reset = ~hresetn & core_reset;
  assign outstanding  = request ^ ack_sync;

  swa_sync u_ack_sync (
    .clk   (hclk),
    .rst_n (~source_reset),
    .d     (ack),
    .q     (ack_sync)
  );

  // hresetn marks a transfer as unsent, so STATUS.pending reads 1 after it
  // until status newer than the reset has come back.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      unsent <= 1'b1;
    end else begin
      unsent <= control_write | (unsent & outstanding);
    end
  end

  // The epoch advances only with a word that carries a new control write, so
  // it counts transfers rather than writes and cannot wrap within one round
  // trip of the status. While core_reset reads 1 no new toggle goes into a
  // word and a start not yet sent is dropped, because the word in flight
  // across rst_n may be older than the start and only the first transfer
  // after the release is a plain copy.
  always_ff @(posedge hclk) begin
    if (source_reset) begin
      request     <= 1'b0;
      bist_toggle <= 1'b0;
      epoch       <= 2'd0;
      hold_valid  <= 1'b0;
      hold_bist   <= 1'b0;
    end else begin
      if (core_reset) begin
        bist_toggle <= hold_bist;
      end else if (bist_start) begin
        bist_toggle <= ~bist_toggle;
      end

      if (!outstanding) begin
        request    <= ~request;
        epoch      <= epoch + {1'b0, unsent};
        hold_valid <= cfg_valid;
      end

      if (!outstanding && !core_reset) begin
        hold_bist <= bist_toggle;
      end
    end
  end

  // Held configuration
  always_ff @(posedge hclk) begin
    if (!outstanding) begin
      hold_enable       <= cfg_enable;
      hold_stride       <= cfg_stride;
      hold_width_tiles  <= cfg_width_tiles;
      hold_height_tiles <= cfg_height_tiles;
    end
  end

  // ===========================================================================
  // clk side
  // ===========================================================================

  logic       request_sync;
  logic       linked;
  logic       transfer;
  logic       bist_copy;
  logic [1:0] epoch_loaded;
  logic       core_free;

  swa_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign transfer  = request_sync ^ ack;
  assign core_free = ~core_enable & core_idle;

  // The first transfer after rst_n only copies the BIST toggle, so a start
  // written before the reset does not run again. A start that finds the core
  // enabled or busy is dropped. The echo and its linked flag leave together
  // one cycle after the load, with the busy flag of a BIST start, so that no
  // status word pairs a new link with the reset value of the echo.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack               <= 1'b0;
      linked            <= 1'b0;
      configured        <= 1'b0;
      core_enable       <= 1'b0;
      core_stride       <= 1'b0;
      core_width_tiles  <= WIDTH_BITS'(1);
      core_height_tiles <= HEIGHT_BITS'(1);
      epoch_loaded      <= 2'd0;
      epoch_echo        <= 2'd0;
      linked_echo       <= 1'b0;
      bist_copy         <= 1'b0;
      core_bist_start   <= 1'b0;
    end else begin
      epoch_echo      <= epoch_loaded;
      linked_echo     <= linked;
      core_bist_start <= transfer & linked & core_free & (hold_bist != bist_copy);

      if (transfer) begin
        ack          <= request_sync;
        linked       <= 1'b1;
        epoch_loaded <= epoch;
        bist_copy    <= hold_bist;

        if (hold_valid) begin
          configured  <= 1'b1;
          core_enable <= hold_enable;
        end

        // Geometry and stride change only while disabled and idle
        if (hold_valid && core_free) begin
          core_stride       <= hold_stride;
          core_width_tiles  <= hold_width_tiles;
          core_height_tiles <= hold_height_tiles;
        end
      end
    end
  end

endmodule
