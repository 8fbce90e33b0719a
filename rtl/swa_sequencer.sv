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
  output logic                   input_open,
  output logic                   busy,
  output logic [31:0]            input_count
);

  localparam int ROW_BITS    = $clog2(TILE_ROWS);
  localparam int COL_BITS    = $clog2(TILE_COLS);
  localparam int TILE_BITS   = $clog2(MAX_WIDTH_TILES);
  localparam int SETTLE_BITS = 3;

  // Beats stay in the fan-out and partition input registers for a few cycles
  // before the partition's busy rises, so busy is held this long after each
  // accept.
  localparam int SETTLE_CYCLES = 4;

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
  // progress has its last beat.
  logic image_open;
  logic image_open_next;

  assign image_open_next = accept ? ~image_last : image_open;
  assign input_open      = core_enable | image_open_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      image_open <= 1'b0;
    end else begin
      image_open <= image_open_next;
    end
  end

  // ===========================================================================
  // Busy and input counter
  // ===========================================================================

  logic [SETTLE_BITS-1:0] settle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle      <= '0;
      input_count <= '0;
    end else if (accept) begin
      settle      <= SETTLE_BITS'(SETTLE_CYCLES);
      input_count <= input_count + 32'd1;
    end else if (settle != '0) begin
      settle <= settle - SETTLE_BITS'(1);
    end
  end

  assign busy = image_open | (settle != '0);

endmodule
