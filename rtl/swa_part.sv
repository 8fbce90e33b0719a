// ---------------------------------------------------------------------------
// swa_part.sv  One lane partition with its seven macros
// ---------------------------------------------------------------------------

module swa_part
  import swa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_valid,
  input  logic [LANE_BITS-1:0]   in_data,
  input  logic [TAG_BITS-1:0]    in_tag,
  output logic                   in_space,
  input  logic                   cfg_stride,
  output logic                   busy,
  input  logic                   bist_start,
  output logic                   bist_busy,
  output logic                   bist_done,
  output logic                   bist_fail,
  output logic [MACROS-1:0]      bist_fail_map,
  output logic                   out_valid,
  output logic                   out_last,
  output logic [COUNT_BITS-1:0]  out_count,
  output logic [BEAT_BITS-1:0]   out_entry,
  input  logic                   out_credit,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out
);

  // =========================================================================
  // Reset
  // =========================================================================

  // The reset arrives synchronised. One register here feeds the whole
  // partition. It asserts with the port, without a clock edge, so the
  // partition is in reset at the first edge of a stopped clock.
  logic reset_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_n <= 1'b0;
    end else begin
      reset_n <= 1'b1;
    end
  end

  // =========================================================================
  // Loader
  // =========================================================================

  logic [3:0]  loader_bank_valid;
  logic [6:0]  loader_bank_addr;
  logic [63:0] loader_bank_wdata;
  logic        loader_bitmap_valid;
  logic [6:0]  loader_bitmap_addr;
  logic [63:0] loader_bitmap_wdata;
  logic [1:0]  buffer_full;
  logic [5:0]  buffer_tile;
  logic [1:0]  buffer_first_row;
  logic [1:0]  buffer_last_row;
  logic [1:0]  buffer_last_tile;
  logic        release_valid;
  logic        release_buffer;
  logic        loader_busy;

  swa_loader u_loader (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .in_tag           (in_tag),
    .in_space         (in_space),
    .bank_valid       (loader_bank_valid),
    .bank_addr        (loader_bank_addr),
    .bank_wdata       (loader_bank_wdata),
    .bitmap_valid     (loader_bitmap_valid),
    .bitmap_addr      (loader_bitmap_addr),
    .bitmap_wdata     (loader_bitmap_wdata),
    .buffer_full      (buffer_full),
    .buffer_tile      (buffer_tile),
    .buffer_first_row (buffer_first_row),
    .buffer_last_row  (buffer_last_row),
    .buffer_last_tile (buffer_last_tile),
    .release_valid    (release_valid),
    .release_buffer   (release_buffer),
    .busy             (loader_busy)
  );

  // =========================================================================
  // Window engine
  // =========================================================================

  logic [3:0]             engine_bank_valid;
  logic [4*7-1:0]         engine_bank_addr;
  logic [3:0]             bank_grant;
  logic                   engine_word_valid;
  logic                   engine_word_write;
  logic [6:0]             engine_word_addr;
  logic [63:0]            engine_word_wdata;
  logic                   word_grant;
  logic                   engine_column_valid;
  logic [6:0]             engine_column_addr;
  logic                   column_grant;
  logic                   engine_halo_valid;
  logic                   engine_halo_write;
  logic [7:0]             engine_halo_addr;
  logic [2*64-1:0]        engine_halo_wdata;
  logic [4*64-1:0]        bank_rdata;
  logic [63:0]            bitmap_rdata;
  logic [2*64-1:0]        halo_rdata;
  logic [9*LANE_BITS-1:0] window;
  logic [2:0]             beats;
  logic                   issue;
  logic                   compactor_ready;
  logic                   compactor_busy;
  logic [5:1]             enough;
  logic                   window_busy;

  swa_window u_window (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .cfg_stride       (cfg_stride),
    .buffer_full      (buffer_full),
    .buffer_tile      (buffer_tile),
    .buffer_first_row (buffer_first_row),
    .buffer_last_row  (buffer_last_row),
    .buffer_last_tile (buffer_last_tile),
    .release_valid    (release_valid),
    .release_buffer   (release_buffer),
    .bank_valid       (engine_bank_valid),
    .bank_addr        (engine_bank_addr),
    .bank_grant       (bank_grant),
    .bank_rdata       (bank_rdata),
    .word_valid       (engine_word_valid),
    .word_write       (engine_word_write),
    .word_addr        (engine_word_addr),
    .word_wdata       (engine_word_wdata),
    .word_grant       (word_grant),
    .column_valid     (engine_column_valid),
    .column_addr      (engine_column_addr),
    .column_grant     (column_grant),
    .bitmap_rdata     (bitmap_rdata),
    .halo_valid       (engine_halo_valid),
    .halo_write       (engine_halo_write),
    .halo_addr        (engine_halo_addr),
    .halo_wdata       (engine_halo_wdata),
    .halo_rdata       (halo_rdata),
    .window           (window),
    .beats            (beats),
    .issue            (issue),
    .compactor_ready  (compactor_ready),
    .enough           (enough),
    .busy             (window_busy)
  );

  // =========================================================================
  // Bank arbiter
  // =========================================================================

  logic [3:0]      bank_ce;
  logic [3:0]      bank_we;
  logic [4*7-1:0]  bank_addr;
  logic [63:0]     bank_wdata;
  logic            bitmap_ce;
  logic            bitmap_we;
  logic [6:0]      bitmap_addr;
  logic [63:0]     bitmap_wdata;
  logic [1:0]      halo_ce;
  logic [1:0]      halo_we;
  logic [2*8-1:0]  halo_addr;
  logic [2*64-1:0] halo_wdata;

  swa_bank_arbiter u_arbiter (
    .loader_bank_valid   (loader_bank_valid),
    .loader_bank_addr    (loader_bank_addr),
    .loader_bank_wdata   (loader_bank_wdata),
    .loader_bitmap_valid (loader_bitmap_valid),
    .loader_bitmap_addr  (loader_bitmap_addr),
    .loader_bitmap_wdata (loader_bitmap_wdata),
    .engine_bank_valid   (engine_bank_valid),
    .engine_bank_addr    (engine_bank_addr),
    .engine_word_valid   (engine_word_valid),
    .engine_word_write   (engine_word_write),
    .engine_word_addr    (engine_word_addr),
    .engine_word_wdata   (engine_word_wdata),
    .engine_column_valid (engine_column_valid),
    .engine_column_addr  (engine_column_addr),
    .engine_halo_valid   (engine_halo_valid),
    .engine_halo_write   (engine_halo_write),
    .engine_halo_addr    (engine_halo_addr),
    .engine_halo_wdata   (engine_halo_wdata),
    .bank_grant          (bank_grant),
    .word_grant          (word_grant),
    .column_grant        (column_grant),
    .bank_ce             (bank_ce),
    .bank_we             (bank_we),
    .bank_addr           (bank_addr),
    .bank_wdata          (bank_wdata),
    .bitmap_ce           (bitmap_ce),
    .bitmap_we           (bitmap_we),
    .bitmap_addr         (bitmap_addr),
    .bitmap_wdata        (bitmap_wdata),
    .halo_ce             (halo_ce),
    .halo_we             (halo_we),
    .halo_addr           (halo_addr),
    .halo_wdata          (halo_wdata)
  );

  // =========================================================================
  // Compactor and credits
  // =========================================================================

  swa_compactor u_compactor (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .issue     (issue),
    .window    (window),
    .beats     (beats),
    .ready     (compactor_ready),
    .busy      (compactor_busy),
    .out_valid (out_valid),
    .out_last  (out_last),
    .out_count (out_count),
    .out_entry (out_entry)
  );

  swa_credit u_credit (
    .clk       (clk),
    .rst_n     (reset_n),
    .credit_in (out_credit),
    .issue     (issue),
    .beats     (beats),
    .enough    (enough)
  );

  // =========================================================================
  // Memory BIST
  // =========================================================================

  logic                bist_active;
  logic [MACROS-1:0]   bist_ce;
  logic [MACROS-1:0]   bist_we;
  logic [MACROS*8-1:0] bist_addr;
  logic [MACROS*64-1:0] bist_wdata;
  logic [MACROS*64-1:0] macro_rdata;

  swa_mbist u_mbist (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .start     (bist_start),
    .busy      (bist_busy),
    .done      (bist_done),
    .fail      (bist_fail),
    .fail_map  (bist_fail_map),
    .active    (bist_active),
    .mem_ce    (bist_ce),
    .mem_we    (bist_we),
    .mem_addr  (bist_addr),
    .mem_wdata (bist_wdata),
    .mem_rdata (macro_rdata)
  );

  // =========================================================================
  // Macros
  // =========================================================================

  // BIST index: 0 to 3 value banks, 4 bitmap, 5 and 6 halo banks
  assign bank_rdata   = macro_rdata[4*64-1:0];
  assign bitmap_rdata = macro_rdata[5*64-1:4*64];
  assign halo_rdata   = macro_rdata[7*64-1:5*64];

  swa_sram_128x64 u_bank0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (bank_ce[0]),
    .we          (bank_we[0]),
    .addr        (bank_addr[0*7 +: 7]),
    .wdata       (bank_wdata),
    .bist_active (bist_active),
    .bist_ce     (bist_ce[0]),
    .bist_we     (bist_we[0]),
    .bist_addr   (bist_addr[0*8 +: 7]),
    .bist_wdata  (bist_wdata[0*64 +: 64]),
    .rdata       (macro_rdata[0*64 +: 64])
  );

  swa_sram_128x64 u_bank1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (bank_ce[1]),
    .we          (bank_we[1]),
    .addr        (bank_addr[1*7 +: 7]),
    .wdata       (bank_wdata),
    .bist_active (bist_active),
    .bist_ce     (bist_ce[1]),
    .bist_we     (bist_we[1]),
    .bist_addr   (bist_addr[1*8 +: 7]),
    .bist_wdata  (bist_wdata[1*64 +: 64]),
    .rdata       (macro_rdata[1*64 +: 64])
  );

  swa_sram_128x64 u_bank2 (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (bank_ce[2]),
    .we          (bank_we[2]),
    .addr        (bank_addr[2*7 +: 7]),
    .wdata       (bank_wdata),
    .bist_active (bist_active),
    .bist_ce     (bist_ce[2]),
    .bist_we     (bist_we[2]),
    .bist_addr   (bist_addr[2*8 +: 7]),
    .bist_wdata  (bist_wdata[2*64 +: 64]),
    .rdata       (macro_rdata[2*64 +: 64])
  );

  swa_sram_128x64 u_bank3 (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (bank_ce[3]),
    .we          (bank_we[3]),
    .addr        (bank_addr[3*7 +: 7]),
    .wdata       (bank_wdata),
    .bist_active (bist_active),
    .bist_ce     (bist_ce[3]),
    .bist_we     (bist_we[3]),
    .bist_addr   (bist_addr[3*8 +: 7]),
    .bist_wdata  (bist_wdata[3*64 +: 64]),
    .rdata       (macro_rdata[3*64 +: 64])
  );

  swa_sram_128x64 u_bitmap (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (bitmap_ce),
    .we          (bitmap_we),
    .addr        (bitmap_addr),
    .wdata       (bitmap_wdata),
    .bist_active (bist_active),
    .bist_ce     (bist_ce[4]),
    .bist_we     (bist_we[4]),
    .bist_addr   (bist_addr[4*8 +: 7]),
    .bist_wdata  (bist_wdata[4*64 +: 64]),
    .rdata       (macro_rdata[4*64 +: 64])
  );

  swa_sram_256x64 u_halo0 (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (halo_ce[0]),
    .we          (halo_we[0]),
    .addr        (halo_addr[0*8 +: 8]),
    .wdata       (halo_wdata[0*64 +: 64]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce[5]),
    .bist_we     (bist_we[5]),
    .bist_addr   (bist_addr[5*8 +: 8]),
    .bist_wdata  (bist_wdata[5*64 +: 64]),
    .rdata       (macro_rdata[5*64 +: 64])
  );

  swa_sram_256x64 u_halo1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .ce          (halo_ce[1]),
    .we          (halo_we[1]),
    .addr        (halo_addr[1*8 +: 8]),
    .wdata       (halo_wdata[1*64 +: 64]),
    .bist_active (bist_active),
    .bist_ce     (bist_ce[6]),
    .bist_we     (bist_we[6]),
    .bist_addr   (bist_addr[6*8 +: 8]),
    .bist_wdata  (bist_wdata[6*64 +: 64]),
    .rdata       (macro_rdata[6*64 +: 64])
  );

  // =========================================================================
  // Status and scan
  // =========================================================================

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
    end else begin
      busy <= loader_busy || window_busy || compactor_busy;
    end
  end

  // Chains are stitched at scan insertion, so scan_out is tied low here.
  assign scan_out = 8'h00;

endmodule
