// ---------------------------------------------------------------------------
// swa_bank_arbiter.sv  One access per macro, loader first
// ---------------------------------------------------------------------------

module swa_bank_arbiter (
  // Loader requests
  input  logic [3:0]      loader_bank_valid,
  input  logic [6:0]      loader_bank_addr,
  input  logic [63:0]     loader_bank_wdata,
  input  logic            loader_bitmap_valid,
  input  logic [6:0]      loader_bitmap_addr,
  input  logic [63:0]     loader_bitmap_wdata,

  // Window engine requests
  input  logic [3:0]      engine_bank_valid,
  input  logic [4*7-1:0]  engine_bank_addr,
  input  logic            engine_word_valid,
  input  logic            engine_word_write,
  input  logic [6:0]      engine_word_addr,
  input  logic [63:0]     engine_word_wdata,
  input  logic            engine_column_valid,
  input  logic [6:0]      engine_column_addr,
  input  logic            engine_halo_valid,
  input  logic            engine_halo_write,
  input  logic [7:0]      engine_halo_addr,
  input  logic [2*64-1:0] engine_halo_wdata,

  // Grants to the window engine
  output logic [3:0]      bank_grant,
  output logic            word_grant,
  output logic            column_grant,

  // Value banks
  output logic [3:0]      bank_ce,
  output logic [3:0]      bank_we,
  output logic [4*7-1:0]  bank_addr,
  output logic [63:0]     bank_wdata,

  // Bitmap macro
  output logic            bitmap_ce,
  output logic            bitmap_we,
  output logic [6:0]      bitmap_addr,
  output logic [63:0]     bitmap_wdata,

  // Halo banks
  output logic [1:0]      halo_ce,
  output logic [1:0]      halo_we,
  output logic [2*8-1:0]  halo_addr,
  output logic [2*64-1:0] halo_wdata
);

  // =========================================================================
  // Value banks
  // =========================================================================

  // The engine only reads the value banks, so the write data is always the
  // loader's.
  assign bank_grant = engine_bank_valid & ~loader_bank_valid;
  assign bank_ce    = engine_bank_valid | loader_bank_valid;
  assign bank_we    = loader_bank_valid;
  assign bank_wdata = loader_bank_wdata;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign bank_addr[7*bank +: 7] = loader_bank_valid[bank] ? loader_bank_addr
                                                            : engine_bank_addr[7*bank +: 7];
  end

  // =========================================================================
  // Bitmap macro
  // =========================================================================

  // Halo bitmap words go ahead of column bitmap reads, which keeps the
  // engine's own read and write of one halo word in order.
  assign word_grant   = engine_word_valid && !loader_bitmap_valid;
  assign column_grant = engine_column_valid && !loader_bitmap_valid && !engine_word_valid;

  always_comb begin
    bitmap_ce    = loader_bitmap_valid || engine_word_valid || engine_column_valid;
    bitmap_we    = 1'b0;
    bitmap_addr  = engine_column_addr;
    bitmap_wdata = engine_word_wdata;
    if (loader_bitmap_valid) begin
      bitmap_we    = 1'b1;
      bitmap_addr  = loader_bitmap_addr;
      bitmap_wdata = loader_bitmap_wdata;
    end else if (engine_word_valid) begin
      bitmap_we    = engine_word_write;
      bitmap_addr  = engine_word_addr;
    end
  end

  // =========================================================================
  // Halo banks
  // =========================================================================

  // Only the engine uses the halo banks, and it reads or writes both at
  // one image column.
  assign halo_ce    = {2{engine_halo_valid}};
  assign halo_we    = {2{engine_halo_write}};
  assign halo_addr  = {2{engine_halo_addr}};
  assign halo_wdata = engine_halo_wdata;

endmodule
