// ---------------------------------------------------------------------------
// swa_sram_128x64.sv  128 x 64 SRAM macro wrapper with BIST port
// ---------------------------------------------------------------------------

module swa_sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,

  // Functional port
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,

  // BIST port
  input  logic        bist_active,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [6:0]  bist_addr,
  input  logic [63:0] bist_wdata,

  output logic [63:0] rdata
);

  logic        macro_ce;
  logic        macro_we;
  logic [6:0]  macro_addr;
  logic [63:0] macro_wdata;

  // The chip enable is forced low in shift, so that scan data never
  // reaches the array.
  assign macro_ce    = ~scan_en & (bist_active ? bist_ce : ce);
  assign macro_we    = bist_active ? bist_we : we;
  assign macro_addr  = bist_active ? bist_addr : addr;
  assign macro_wdata = bist_active ? bist_wdata : wdata;

  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
