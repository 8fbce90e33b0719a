// ---------------------------------------------------------------------------
// swa_status_sync.sv  Status handshake from clk to hclk
// ---------------------------------------------------------------------------

module swa_status_sync
  import swa_pkg::*;
(
  // clk side
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    hresetn,
  input  logic [1:0]              epoch_echo,
  input  logic                    linked,
  input  logic                    busy,
  input  logic                    configured,
  input  logic                    core_enable,
  input  logic [LANES-1:0]        bist_running,
  input  logic [LANES-1:0]        bist_done,
  input  logic [LANES-1:0]        bist_fail,
  input  logic [LANES*MACROS-1:0] bist_fail_map,
  input  logic [31:0]             input_count,
  input  logic [31:0]             window_count,

  // hclk side
  input  logic                    hclk,
  input  logic                    core_reset,
  output logic [1:0]              host_epoch_echo,
  output logic                    host_linked,
  output logic                    host_busy,
  output logic                    host_configured,
  output logic                    host_core_enable,
  output logic [LANES-1:0]        host_bist_running,
  output logic [LANES-1:0]        host_bist_done,
  output logic [LANES-1:0]        host_bist_fail,
  output logic [LANES*MACROS-1:0] host_bist_fail_map,
  output logic [31:0]             host_input_count,
  output logic [31:0]             host_window_count
);

  localparam int WORD_BITS = 2 + 4 + 3 * LANES + LANES * MACROS + 64;

  // ===========================================================================
  // clk side
  // ===========================================================================

  // Both sides keep their state through a reset of one domain alone. The
  // held word then never changes under a transfer, and the hclk side still
  // shows the last status right after hresetn.
  logic                 host_reset;
  logic                 source_reset;
  logic                 request;
  logic                 ack;
  logic                 ack_sync;
  logic                 outstanding;
  logic [WORD_BITS-1:0] status_word;
  logic [WORD_BITS-1:0] hold_word;

  swa_sync u_host_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (~hresetn),
    .q     (host_reset)
  );

  assign source_reset = ~rst_n & host_reset;
  assign outstanding  = request ^ ack_sync;

  assign status_word = {epoch_echo, linked, busy, configured, core_enable, bist_running, bist_done,
                        bist_fail, bist_fail_map, input_count, window_count};

  swa_sync u_ack_sync (
    .clk   (clk),
    .rst_n (~source_reset),
    .d     (ack),
    .q     (ack_sync)
  );

  always_ff @(posedge clk) begin
    if (source_reset) begin
      request <= 1'b0;
    end else if (!outstanding) begin
      request <= ~request;
    end
  end

  // The held word is loaded in the cycle that the request toggles, before
  // the hclk side can take it, so it needs no reset.
  always_ff @(posedge clk) begin
    if (!outstanding) begin
      hold_word <= status_word;
    end
  end

  // ===========================================================================
  // hclk side
  // ===========================================================================

  logic                 destination_reset;
  logic                 request_sync;
  logic [WORD_BITS-1:0] host_word;

  assign destination_reset = ~hresetn & core_reset;

  swa_sync u_request_sync (
    .clk   (hclk),
    .rst_n (~destination_reset),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge hclk) begin
    if (destination_reset) begin
      ack       <= 1'b0;
      host_word <= '0;
    end else if (request_sync != ack) begin
      ack       <= request_sync;
      host_word <= hold_word;
    end
  end

  assign {host_epoch_echo, host_linked, host_busy, host_configured, host_core_enable, host_bist_running,
          host_bist_done, host_bist_fail, host_bist_fail_map, host_input_count,
          host_window_count} = host_word;

endmodule
