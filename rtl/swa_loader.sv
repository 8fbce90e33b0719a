// ---------------------------------------------------------------------------
// swa_loader.sv  Input FIFO, tile buffers and bank writes
// ---------------------------------------------------------------------------

module swa_loader
  import swa_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Input lane
  input  logic                 in_valid,
  input  logic [LANE_BITS-1:0] in_data,
  input  logic [TAG_BITS-1:0]  in_tag,
  output logic                 in_space,

  // Value bank writes
  output logic [3:0]           bank_valid,
  output logic [6:0]           bank_addr,
  output logic [63:0]          bank_wdata,

  // Column bitmap writes
  output logic                 bitmap_valid,
  output logic [6:0]           bitmap_addr,
  output logic [63:0]          bitmap_wdata,

  // Tile buffers
  output logic [1:0]           buffer_full,
  output logic [5:0]           buffer_tile,
  output logic [1:0]           buffer_first_row,
  output logic [1:0]           buffer_last_row,
  output logic [1:0]           buffer_last_tile,
  input  logic                 release_valid,
  input  logic                 release_buffer,

  output logic                 busy
);

  // =========================================================================
  // Sizes
  // =========================================================================

  localparam int DEPTH      = 8;
  localparam int FIFO_BITS  = TAG_BITS + LANE_BITS;
  localparam int LAST_ROW   = TILE_ROWS - 1;
  localparam int LAST_COL   = TILE_COLS - 1;

  // =========================================================================
  // Input register
  // =========================================================================

  logic                 input_valid;
  logic [LANE_BITS-1:0] input_data;
  logic [TAG_BITS-1:0]  input_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= in_data;
    input_tag  <= in_tag;
  end

  // =========================================================================
  // Beat FIFO
  // =========================================================================

  logic [DEPTH-1:0][FIFO_BITS-1:0]  fifo_entry;
  logic [2:0]                       write_pointer;
  logic [2:0]                       read_pointer;
  logic [3:0]                       fifo_count;
  logic [3:0]                       count_next;
  logic                             pop;
  logic                             fill_buffer;

  assign pop = (fifo_count != 4'd0) && !buffer_full[fill_buffer];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                 entry_clk;
    logic [FIFO_BITS-1:0] stored;

    swa_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (input_valid && (write_pointer == 3'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {input_tag, input_data};
    end

    assign fifo_entry[entry] = stored;
  end

  always_comb begin
    count_next = fifo_count;
    if (input_valid && !pop) begin
      count_next = fifo_count + 4'd1;
    end else if (!input_valid && pop) begin
      count_next = fifo_count - 4'd1;
    end
  end

  // The beat on in_valid now sits in the input register after this edge
  // and still needs an entry, so it is counted as held. Three more beats
  // can follow once in_space falls.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_count    <= '0;
      in_space      <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 3'(input_valid);
      read_pointer  <= read_pointer + 3'(pop);
      fifo_count    <= count_next;
      in_space      <= in_valid ? (count_next <= 4'd3) : (count_next <= 4'd4);
    end
  end

  // =========================================================================
  // Head of the FIFO
  // =========================================================================

  logic [FIFO_BITS-1:0]  head;
  logic [2:0]            head_row;
  logic [4:0]            head_col;
  logic [2:0]            head_tile;
  logic                  head_first_row;
  logic                  head_last_row;
  logic                  head_last_tile;
  logic                  head_tile_start;
  logic                  head_column_end;
  logic                  head_tile_end;

  assign head           = fifo_entry[read_pointer];
  assign head_row       = head[LANE_BITS + TAG_ROW_LSB +: 3];
  assign head_col       = head[LANE_BITS + TAG_COL_LSB +: 5];
  assign head_tile      = head[LANE_BITS + TAG_TILE_LSB +: 3];
  assign head_first_row = head[LANE_BITS + TAG_FIRST_ROW];
  assign head_last_row  = head[LANE_BITS + TAG_LAST_ROW];
  assign head_last_tile = head[LANE_BITS + TAG_LAST_TILE];

  assign head_tile_start = (head_row == 3'd0) && (head_col == 5'd0);
  assign head_column_end = (head_row == 3'(LAST_ROW));
  assign head_tile_end   = head_column_end && (head_col == 5'(LAST_COL));

  // =========================================================================
  // Value writes
  // =========================================================================

  // Row r of the tile goes to bank r mod 4 at {buffer, r / 4, column}.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= '0;
    end else begin
      bank_valid <= pop ? (4'b0001 << head_row[1:0]) : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    bank_addr  <= {fill_buffer, head_row[2], head_col};
    bank_wdata <= head[LANE_BITS-1:8];
  end

  // =========================================================================
  // Column bitmap assembly
  // =========================================================================

  // The write of a column's bitmap word is granted in the cycle after its
  // last row, before the next column's first row replaces byte 0.
  logic [TILE_ROWS-1:0][7:0] column_bitmap;

  always_ff @(posedge clk) begin
    if (pop) begin
      column_bitmap[head_row] <= head[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bitmap_valid <= 1'b0;
    end else begin
      bitmap_valid <= pop && head_column_end;
    end
  end

  always_ff @(posedge clk) begin
    bitmap_addr <= {1'b0, fill_buffer, head_col};
  end

  assign bitmap_wdata = 64'(column_bitmap);

  // =========================================================================
  // Tile buffers
  // =========================================================================

  logic filling;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_full <= '0;
      fill_buffer <= 1'b0;
      filling     <= 1'b0;
    end else begin
      if (pop && head_tile_start) begin
        filling <= 1'b1;
      end
      if (pop && head_tile_end) begin
        buffer_full[fill_buffer] <= 1'b1;
        fill_buffer              <= !fill_buffer;
        filling                  <= 1'b0;
      end
      if (release_valid) begin
        buffer_full[release_buffer] <= 1'b0;
      end
    end
  end

  // Tile descriptor, read only while its buffer is full. Each buffer has its
  // own write, because Verilator misreads the shifted select that Yosys
  // writes back for a part-select at a variable offset.
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_descriptor
    always_ff @(posedge clk) begin
      if (pop && head_tile_start && (fill_buffer == 1'(buffer))) begin
        buffer_tile[3*buffer +: 3] <= head_tile;
        buffer_first_row[buffer]   <= head_first_row;
        buffer_last_row[buffer]    <= head_last_row;
        buffer_last_tile[buffer]   <= head_last_tile;
      end
    end
  end

  // =========================================================================
  // Busy
  // =========================================================================

  assign busy = input_valid || (fifo_count != 4'd0) || filling || (buffer_full != 2'b00)
             || (bank_valid != 4'b0000) || bitmap_valid;

endmodule
