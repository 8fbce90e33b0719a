// ---------------------------------------------------------------------------
// swa_sequencer.sv  Position and tag of each accepted beat
// ---------------------------------------------------------------------------

module swa_sequencer
  import swa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   accept,

  // Core configuration
  input  logic                   core_enable,
  input  logic [WIDTH_BITS-1:0]  width_tiles,
  input  logic [HEIGHT_BITS-1:0] height_tiles,

  output logic [TAG_BITS-1:0]    tag,
  output logic                   open_after_accept,
  output logic                   open_without_accept,
  output logic                   busy,
  output logic [31:0]            input_count
);

  localparam int ROW_BITS    = $clog2(TILE_ROWS);
  localparam int COL_BITS    = $clog2(TILE_COLS);
  localparam int TILE_BITS   = $clog2(MAX_WIDTH_TILES);
  localparam int SETTLE_BITS = 3;

  // Beats stay in the fan-out and partition input registers for a few cycles
  // before the partition's busy reaches the top's lane busy register, so busy
  // is held this long after each accept.
  localparam int SETTLE_CYCLES = 5;

  // ===========================================================================
  // Position
  // ===========================================================================

  logic [ROW_BITS-1:0]    row;
  logic [COL_BITS-1:0]    col;
  logic [TILE_BITS-1:0]   tile;
  logic [HEIGHT_BITS-1:0] tile_row;

  logic row_last;
  logic col_last;
  logic first_row;
  logic last_row;
  logic last_tile;
  logic image_last;

  assign row_last   = (row == ROW_BITS'(TILE_ROWS - 1));
  assign col_last   = (col == COL_BITS'(TILE_COLS - 1));
  assign first_row  = (tile_row == '0);
  assign last_row   = (tile_row == height_tiles - HEIGHT_BITS'(1));
  assign last_tile  = ({1'b0, tile} == width_tiles - WIDTH_BITS'(1));
  assign image_last = row_last & col_last & last_tile & last_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row      <= '0;
      col      <= '0;
      tile     <= '0;
      tile_row <= '0;
    end else if (accept) begin
      if (!row_last) begin
        row <= row + ROW_BITS'(1);
      end else begin
        row <= '0;

        if (!col_last) begin
          col <= col + COL_BITS'(1);
        end else begin
          col <= '0;

          if (!last_tile) begin
            tile <= tile + TILE_BITS'(1);
          end else begin
            tile     <= '0;
            tile_row <= last_row ? '0 : tile_row + HEIGHT_BITS'(1);
          end
        end
      end
    end
  end

  // ===========================================================================
  // Tag
  // ===========================================================================

  always_comb begin
    tag                            = '0;
    tag[TAG_ROW_LSB +: ROW_BITS]   = row;
    tag[TAG_COL_LSB +: COL_BITS]   = col;
    tag[TAG_TILE_LSB +: TILE_BITS] = tile;
    tag[TAG_FIRST_ROW]             = first_row;
    tag[TAG_LAST_ROW]              = last_row;
    tag[TAG_LAST_TILE]             = last_tile;
  end

  // ===========================================================================
  // Image state
  // ===========================================================================

  // Input stays open while enabled, and after a disable until the image in
  // progress has its last beat. accept comes late from the in_valid port, so
  // both outcomes are formed here and the fan-out selects one with it.
  logic image_open;

  assign open_after_accept   = core_enable | ~image_last;
  assign open_without_accept = core_enable | image_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      image_open <= 1'b0;
    end else if (accept) begin
      image_open <= ~image_last;
    end
  end

  // ===========================================================================
  // Busy and input counter
  // ===========================================================================

  logic [SETTLE_BITS-1:0] settle;
  logic                   counted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (accept) begin
      settle <= SETTLE_BITS'(SETTLE_CYCLES);
    end else if (settle != '0) begin
      settle <= settle - SETTLE_BITS'(1);
    end
  end

  // The counter takes each accept a cycle late, because accept arrives late
  // from the in_valid port and would enable all 32 bits in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted     <= 1'b0;
      input_count <= '0;
    end else begin
      counted <= accept;
      if (counted) begin
        input_count <= input_count + 32'd1;
      end
    end
  end

  assign busy = image_open | (settle != '0);

endmodule
