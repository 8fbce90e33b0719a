// ---------------------------------------------------------------------------
// swa_window.sv  Column registers, halo traffic and window issue
// ---------------------------------------------------------------------------

module swa_window
  import swa_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   cfg_stride,

  // Tile buffers
  input  logic [1:0]             buffer_full,
  input  logic [5:0]             buffer_tile,
  input  logic [1:0]             buffer_first_row,
  input  logic [1:0]             buffer_last_row,
  input  logic [1:0]             buffer_last_tile,
  output logic                   release_valid,
  output logic                   release_buffer,

  // Value bank reads
  output logic [3:0]             bank_valid,
  output logic [4*7-1:0]         bank_addr,
  input  logic [3:0]             bank_grant,
  input  logic [4*64-1:0]        bank_rdata,

  // Bitmap macro
  output logic                   word_valid,
  output logic                   word_write,
  output logic [6:0]             word_addr,
  output logic [63:0]            word_wdata,
  input  logic                   word_grant,
  output logic                   column_valid,
  output logic [6:0]             column_addr,
  input  logic                   column_grant,
  input  logic [63:0]            bitmap_rdata,

  // Halo banks
  output logic                   halo_valid,
  output logic                   halo_write,
  output logic [7:0]             halo_addr,
  output logic [2*64-1:0]        halo_wdata,
  input  logic [2*64-1:0]        halo_rdata,

  // Window issue
  output logic [9*LANE_BITS-1:0] window,
  output logic [2:0]             beats,
  output logic                   issue,
  input  logic                   compactor_ready,
  input  logic [5:1]             enough,

  output logic                   busy
);

  // =========================================================================
  // Sizes and states
  // =========================================================================

  localparam int ROWS      = TILE_ROWS;
  localparam int EXT_ROWS  = TILE_ROWS + 2;
  localparam int DEPTH     = 5;
  localparam int LAST_COL  = TILE_COLS - 1;

  localparam logic ROWS_ODD     = (ROWS % 2) == 1;
  localparam logic LAST_ROW_ODD = ((ROWS - 1) % 2) == 1;

  localparam logic [2:0] STREAM_WAIT       = 3'd0;
  localparam logic [2:0] STREAM_TILE       = 3'd1;
  localparam logic [2:0] STREAM_ZERO_ROW   = 3'd2;
  localparam logic [2:0] STREAM_FINAL      = 3'd3;
  localparam logic [2:0] STREAM_ZERO_FINAL = 3'd4;

  // One column of the stream. A column that is neither a tile column nor a
  // final pass column is a zero column.
  typedef struct packed {
    logic       is_tile;
    logic       is_final;
    logic       need_halo;
    logic       clear;
    logic       active;
    logic [2:0] first;
    logic [2:0] last;
    logic [7:0] column;
  } column_desc_t;

  function automatic logic [3:0] popcount(input logic [7:0] bits);
    popcount = 4'd0;
    for (int k = 0; k < 8; k++) begin
      popcount = popcount + 4'(bits[k]);
    end
  endfunction

  function automatic logic [2:0] beat_count(input logic [6:0] entries);
    if (entries <= 7'd16) begin
      beat_count = 3'd1;
    end else if (entries <= 7'd32) begin
      beat_count = 3'd2;
    end else if (entries <= 7'd48) begin
      beat_count = 3'd3;
    end else if (entries <= 7'd64) begin
      beat_count = 3'd4;
    end else begin
      beat_count = 3'd5;
    end
  endfunction

  function automatic logic [2:0] queue_next(input logic [2:0] index);
    queue_next = (index == 3'(DEPTH - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  // =========================================================================
  // Configuration
  // =========================================================================

  // The stride is static while enabled. A register here keeps the port off
  // the issue paths.
  logic stride;

  always_ff @(posedge clk) begin
    stride <= cfg_stride;
  end

  // =========================================================================
  // Shared state
  // =========================================================================

  logic                      p_valid;
  logic                      p_ready;
  column_desc_t              p_desc;
  logic                      writeback;
  logic                      claim;
  logic                      advance;
  logic [2:0]                queue_count;
  logic [2:0]                queue_write;
  logic                      word_parity;
  logic                      word_due;
  logic                      halo_defer;

  // =========================================================================
  // Column stream
  // =========================================================================

  logic [2:0]   stream_state;
  logic         process_buffer;
  logic [2:0]   stream_tile;
  logic         stream_first_row;
  logic         stream_last_row;
  logic         stream_last_tile;
  logic [7:0]   stream_column;
  logic         row_parity;
  logic         in_image;

  logic         queue_space;
  logic         word_needed;
  logic         tile_step;
  logic         final_step;
  logic         zero_step;
  logic         step;
  logic         step_word_read;
  logic         word_prefetch;
  logic [5:0]   prefetch_group;
  logic         column_end;
  logic         final_end;
  logic         parity_next;
  logic         final_follows;
  logic [2:0]   tile_first;
  logic [2:0]   tile_last;
  column_desc_t step_desc;

  assign queue_space = (queue_count < 3'(DEPTH));
  assign word_needed = (stream_column[1:0] == 2'd0);
  assign column_end  = (stream_column[4:0] == 5'(LAST_COL));
  assign final_end   = column_end && (stream_column[7:5] == stream_tile);

  // A tile column goes straight into the prefetch register once the queue
  // is empty and the register frees. It may start in the cycle of the
  // advance, because its first read lands two edges later.
  assign tile_step  = (stream_state == STREAM_TILE) && (!p_valid || advance) && (queue_count == 3'd0);
  assign final_step = (stream_state == STREAM_FINAL) && queue_space && !writeback && !halo_defer
                   && (!word_needed || (!word_valid && !word_due));
  assign zero_step  = ((stream_state == STREAM_ZERO_ROW) || (stream_state == STREAM_ZERO_FINAL))
                   && queue_space;
  assign step       = final_step || zero_step;

  // Halo bitmap words of a tile row are read one group ahead, from the
  // second column of the group before. Column 0 asks for its own word.
  assign step_word_read = final_step && word_needed;
  assign word_prefetch  = tile_step && !stream_first_row
                       && ((stream_column == 8'd0)
                           || ((stream_column[1:0] == 2'd1) && !(stream_last_tile && (stream_column[4:2] == 3'd7))));
  assign prefetch_group = (stream_column == 8'd0) ? 6'd0 : stream_column[7:2] + 6'd1;

  // Anchor rows of a tile row
  assign tile_first = stride ? {2'd0, !row_parity} : {2'd0, stream_first_row};
  assign tile_last  = (!stride || (LAST_ROW_ODD != row_parity)) ? 3'(ROWS - 1)
                                                                    : 3'(ROWS - 2);

  assign parity_next   = row_parity ^ ROWS_ODD;
  assign final_follows = stream_last_row && (!stride || parity_next);

  always_comb begin
    step_desc           = '0;
    step_desc.column    = stream_column;
    step_desc.first     = tile_first;
    step_desc.last      = tile_last;
    case (stream_state)
      STREAM_TILE: begin
        step_desc.is_tile   = 1'b1;
        step_desc.need_halo = !stream_first_row;
        step_desc.clear     = (stream_column == 8'd0);
        step_desc.active    = stride ? stream_column[0] : (stream_column != 8'd0);
      end
      STREAM_ZERO_ROW: begin
        step_desc.active    = 1'b1;
      end
      STREAM_FINAL: begin
        step_desc.is_final  = 1'b1;
        step_desc.need_halo = 1'b1;
        step_desc.clear     = (stream_column == 8'd0);
        step_desc.active    = (stream_column != 8'd0)
                           && (!stride || (stream_column[0] && row_parity));
        step_desc.first     = 3'd0;
        step_desc.last      = 3'd0;
      end
      default: begin
        step_desc.active    = 1'b1;
        step_desc.first     = 3'd0;
        step_desc.last      = 3'd0;
      end
    endcase
  end

  // Stream sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_state   <= STREAM_WAIT;
      process_buffer <= 1'b0;
      in_image       <= 1'b0;
    end else begin
      case (stream_state)
        STREAM_WAIT: begin
          if (buffer_full[process_buffer]) begin
            stream_state <= STREAM_TILE;
            in_image     <= 1'b1;
          end
        end
        STREAM_TILE: begin
          if (tile_step && column_end) begin
            process_buffer <= !process_buffer;
            if (!stream_last_tile) begin
              stream_state <= STREAM_WAIT;
            end else if (!stride) begin
              stream_state <= STREAM_ZERO_ROW;
            end else begin
              stream_state <= final_follows ? STREAM_FINAL : STREAM_WAIT;
              in_image     <= !stream_last_row || final_follows;
            end
          end
        end
        STREAM_ZERO_ROW: begin
          if (zero_step) begin
            stream_state <= final_follows ? STREAM_FINAL : STREAM_WAIT;
            in_image     <= !stream_last_row || final_follows;
          end
        end
        STREAM_FINAL: begin
          if (final_step && final_end) begin
            stream_state <= stride ? STREAM_WAIT : STREAM_ZERO_FINAL;
            in_image     <= !stride;
          end
        end
        default: begin
          if (zero_step) begin
            stream_state <= STREAM_WAIT;
            in_image     <= 1'b0;
          end
        end
      endcase
    end
  end

  // Stream position
  always_ff @(posedge clk) begin
    case (stream_state)
      STREAM_WAIT: begin
        if (buffer_full[process_buffer]) begin
          stream_tile      <= buffer_tile[3*process_buffer +: 3];
          stream_column    <= {buffer_tile[3*process_buffer +: 3], 5'd0};
          stream_first_row <= buffer_first_row[process_buffer];
          stream_last_row  <= buffer_last_row[process_buffer];
          stream_last_tile <= buffer_last_tile[process_buffer];
          if (buffer_first_row[process_buffer]) begin
            row_parity <= 1'b0;
          end
        end
      end
      STREAM_TILE: begin
        if (tile_step) begin
          stream_column <= stream_column + 8'd1;
          if (column_end && stream_last_tile && stride) begin
            row_parity    <= parity_next;
            stream_column <= 8'd0;
          end
        end
      end
      STREAM_ZERO_ROW: begin
        if (zero_step) begin
          row_parity    <= parity_next;
          stream_column <= 8'd0;
        end
      end
      STREAM_FINAL: begin
        if (final_step) begin
          stream_column <= stream_column + 8'd1;
        end
      end
      default: begin
      end
    endcase
  end

  // =========================================================================
  // Tile column reads
  // =========================================================================

  logic       tile_buffer;
  logic [4:0] tile_col;
  logic [3:0] bank_half;
  logic [3:0] bank_second;
  logic [3:0] bank_read_valid;
  logic [3:0] bank_read_half;
  logic       release_armed;

  always_ff @(posedge clk) begin
    if (tile_step) begin
      tile_buffer <= process_buffer;
      tile_col    <= stream_column[4:0];
    end
  end

  // Each bank holds rows b and b + 4 of the column, read one after the other.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_read
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_valid[bank]      <= 1'b0;
        bank_read_valid[bank] <= 1'b0;
      end else begin
        bank_read_valid[bank] <= bank_grant[bank];
        if (tile_step) begin
          bank_valid[bank] <= (bank < ROWS);
        end else if (bank_grant[bank] && !bank_second[bank]) begin
          bank_valid[bank] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      bank_read_half[bank] <= bank_half[bank];
      if (tile_step) begin
        bank_half[bank]   <= 1'b0;
        bank_second[bank] <= (bank + 4 < ROWS);
      end else if (bank_grant[bank] && bank_second[bank]) begin
        bank_half[bank]   <= 1'b1;
        bank_second[bank] <= 1'b0;
      end
    end

    assign bank_addr[7*bank +: 7] = {tile_buffer, bank_half[bank], tile_col};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
    end else if (tile_step) begin
      column_valid <= 1'b1;
    end else if (column_grant) begin
      column_valid <= 1'b0;
    end
  end

  assign column_addr = {1'b0, tile_buffer, tile_col};

  // =========================================================================
  // Halo and bitmap requests
  // =========================================================================

  logic [2:0]  halo_tag;
  logic        halo_direct;
  logic        halo_read_valid;
  logic        halo_read_direct;
  logic [2:0]  halo_read_tag;
  logic        bitmap_read_valid;
  logic        bitmap_read_word;
  logic        bitmap_read_parity;
  logic [5:0]  word_due_group;
  logic [63:0] gather;

  // A tile column's halo read follows its step by one cycle, so it never
  // meets the write-back of the column before. Final pass reads wait for
  // both. The halo banks serve nobody else, so a request is always taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halo_defer <= 1'b0;
      halo_valid <= 1'b0;
      halo_write <= 1'b0;
    end else begin
      halo_defer <= tile_step && !stream_first_row;
      halo_valid <= writeback || halo_defer || final_step;
      halo_write <= writeback;
    end
  end

  always_ff @(posedge clk) begin
    halo_addr   <= (writeback || halo_defer) ? p_desc.column : stream_column;
    halo_tag    <= queue_write;
    halo_direct <= halo_defer;
  end

  // Halo bitmap word requests take the group write first, then a final
  // pass read, then the pending read one group ahead. The pending read
  // also waits for the column bitmap read, which is on the column's path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_due   <= 1'b0;
    end else begin
      if (writeback && (p_desc.column[1:0] == 2'd3)) begin
        word_valid <= 1'b1;
      end else if (step_word_read) begin
        word_valid <= 1'b1;
      end else if (word_grant) begin
        word_valid <= 1'b0;
      end else if (word_due && !word_valid && !column_valid) begin
        word_valid <= 1'b1;
        word_due   <= 1'b0;
      end
      if (word_prefetch) begin
        word_due <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (writeback && (p_desc.column[1:0] == 2'd3)) begin
      word_write <= 1'b1;
      word_addr  <= {1'b1, p_desc.column[7:2]};
    end else if (step_word_read) begin
      word_write  <= 1'b0;
      word_addr   <= {1'b1, stream_column[7:2]};
      word_parity <= stream_column[2];
    end else if (!word_valid) begin
      word_write  <= 1'b0;
      word_addr   <= {1'b1, word_due_group};
      word_parity <= word_due_group[0];
    end
    if (word_prefetch) begin
      word_due_group <= prefetch_group;
    end
  end

  assign word_wdata = gather;

  // Read valid and destination of each read, one cycle after the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halo_read_valid   <= 1'b0;
      bitmap_read_valid <= 1'b0;
    end else begin
      halo_read_valid   <= halo_valid && !halo_write;
      bitmap_read_valid <= (word_grant && !word_write) || column_grant;
    end
  end

  always_ff @(posedge clk) begin
    halo_read_tag      <= halo_tag;
    halo_read_direct   <= halo_direct;
    bitmap_read_word   <= word_grant;
    bitmap_read_parity <= word_parity;
  end

  // =========================================================================
  // Halo bitmap words
  // =========================================================================

  logic [1:0][63:0]      halo_word;
  logic [1:0]            word_capture;
  logic [1:0]            word_fresh;
  logic [1:0]            word_ready;
  logic [1:0][3:0][4:0]  word_sum_top;
  logic [1:0][3:0][3:0]  word_sum_low;

  for (genvar parity = 0; parity < 2; parity++) begin : g_word
    logic        word_clk;
    logic [63:0] stored;

    assign word_capture[parity] = bitmap_read_valid && bitmap_read_word
                               && (bitmap_read_parity == 1'(parity));

    swa_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_capture[parity]),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      stored <= bitmap_rdata;
    end

    assign halo_word[parity] = stored;

    // Final pass windows use only halo rows, so their entry counts are
    // kept per column: both halo rows, and the lower one alone.
    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
      always_ff @(posedge clk) begin
        word_sum_top[parity][quarter] <= 5'(popcount(halo_word[parity][16*quarter +: 8]))
                                       + 5'(popcount(halo_word[parity][16*quarter + 8 +: 8]));
        word_sum_low[parity][quarter] <= popcount(halo_word[parity][16*quarter + 8 +: 8]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        word_fresh[parity] <= 1'b0;
        word_ready[parity] <= 1'b0;
      end else begin
        word_fresh[parity] <= word_capture[parity];
        if (step_word_read && (stream_column[2] == 1'(parity))) begin
          word_ready[parity] <= 1'b0;
        end else if (word_prefetch && (prefetch_group[0] == 1'(parity))) begin
          word_ready[parity] <= 1'b0;
        end else if (word_fresh[parity]) begin
          word_ready[parity] <= 1'b1;
        end
      end
    end
  end

  // =========================================================================
  // Halo column queue
  // =========================================================================

  // Final pass columns need one halo read a cycle. Reads are only issued
  // against a reserved entry, so a hold never leaves read data without a
  // register. Five entries cover the read latency and the count of a new
  // halo bitmap word. Zero columns pass through the queue for order, and
  // tile columns never use it.
  column_desc_t [DEPTH-1:0]         queue_desc;
  logic [DEPTH-1:0]                 queue_captured;
  logic [DEPTH-1:0][2*64-1:0]       queue_value;
  logic [2:0]                       queue_read;
  column_desc_t                     head_desc;
  logic                             head_ready;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_queue
    logic            entry_clk;
    logic [2*64-1:0] stored;

    swa_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (halo_read_valid && !halo_read_direct && (halo_read_tag == 3'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= halo_rdata;
    end

    assign queue_value[entry] = stored;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_captured[entry] <= 1'b0;
      end else if (step && (queue_write == 3'(entry))) begin
        queue_captured[entry] <= 1'b0;
      end else if (halo_read_valid && !halo_read_direct && (halo_read_tag == 3'(entry))) begin
        queue_captured[entry] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (step && (queue_write == 3'(entry))) begin
        queue_desc[entry] <= step_desc;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (step) begin
        queue_write <= queue_next(queue_write);
      end
      if (claim) begin
        queue_read <= queue_next(queue_read);
      end
      queue_count <= queue_count + 3'(step) - 3'(claim);
    end
  end

  assign head_desc  = queue_desc[queue_read];
  assign head_ready = (queue_count != 3'd0)
                   && (!head_desc.need_halo
                       || (queue_captured[queue_read] && word_ready[head_desc.column[2]]));

  // =========================================================================
  // Prefetch column
  // =========================================================================

  logic [1:0][63:0]      p_halo_value;
  logic [1:0][7:0]       p_halo_bitmap;
  logic [ROWS-1:0][63:0] p_value;
  logic [ROWS-1:0][7:0]  p_bitmap;
  logic [ROWS-1:0][4:0]  p_sum;
  logic [ROWS-1:0]       row_captured;
  logic                  bitmap_captured;
  logic                  halo_captured;
  logic                  counted;
  logic                  written;
  logic                  tile_done;
  logic                  tile_ready;
  logic                  bitmap_capture;
  logic                  halo_capture;
  logic                  count;
  logic [2:0]            halo_column;
  logic [4:0]            halo_top;
  logic [3:0]            halo_low;
  logic [ROWS-1:0][3:0]  row_count;
  logic [ROWS-1:0][4:0]  tile_sum;
  logic [ROWS-1:0][4:0]  final_sum;
  logic                  desc_clk;
  logic                  halo_value_clk;
  logic                  halo_bitmap_clk;
  logic                  bitmap_clk;

  assign claim = head_ready && (!p_valid || advance);

  // Tile rows, each on its own read valid
  for (genvar row = 0; row < ROWS; row++) begin : g_p_row
    logic        row_capture;
    logic        row_clk;
    logic [63:0] stored;

    assign row_capture = bank_read_valid[row % 4] && (bank_read_half[row % 4] == 1'(row / 4));

    swa_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_capture),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      stored <= bank_rdata[64*(row % 4) +: 64];
    end

    assign p_value[row] = stored;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_captured[row] <= 1'b0;
      end else if (tile_step) begin
        row_captured[row] <= 1'b0;
      end else if (row_capture) begin
        row_captured[row] <= 1'b1;
      end
    end
  end

  // Column bitmap word
  assign bitmap_capture = bitmap_read_valid && !bitmap_read_word;

  swa_clock_gate u_bitmap_gate (
    .clk         (clk),
    .enable      (bitmap_capture),
    .test_enable (scan_en),
    .gated_clk   (bitmap_clk)
  );

  always_ff @(posedge bitmap_clk) begin
    p_bitmap <= bitmap_rdata[8*ROWS-1:0];
  end

  // Progress of the tile column in the register
  assign halo_capture = halo_read_valid && halo_read_direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bitmap_captured <= 1'b0;
      halo_captured   <= 1'b0;
      counted         <= 1'b0;
      written         <= 1'b0;
    end else if (tile_step) begin
      bitmap_captured <= 1'b0;
      halo_captured   <= 1'b0;
      counted         <= 1'b0;
      written         <= 1'b0;
    end else begin
      if (bitmap_capture) begin
        bitmap_captured <= 1'b1;
      end
      if (halo_capture) begin
        halo_captured <= 1'b1;
      end
      if (count) begin
        counted <= 1'b1;
      end
      if (writeback) begin
        written <= 1'b1;
      end
    end
  end

  assign tile_done = (&row_captured) && bitmap_captured;

  // Buffer release after the last column's reads are in
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_armed <= 1'b0;
    end else if (tile_step && column_end) begin
      release_armed <= 1'b1;
    end else if (release_valid) begin
      release_armed <= 1'b0;
    end
  end

  assign release_buffer = tile_buffer;
  assign release_valid  = release_armed && tile_done;

  // Descriptor, from the stream for a tile column or from the queue head
  swa_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (claim || tile_step),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    p_desc <= tile_step ? step_desc : head_desc;
  end

  // Halo rows, from the queue head or straight from the halo banks
  swa_clock_gate u_halo_value_gate (
    .clk         (clk),
    .enable      (claim || halo_capture),
    .test_enable (scan_en),
    .gated_clk   (halo_value_clk)
  );

  always_ff @(posedge halo_value_clk) begin
    p_halo_value <= claim ? queue_value[queue_read] : halo_rdata;
  end

  // Halo bitmaps, at the claim or when a tile column is counted
  assign halo_column = claim ? head_desc.column[2:0] : p_desc.column[2:0];

  swa_clock_gate u_halo_bitmap_gate (
    .clk         (clk),
    .enable      (claim || count),
    .test_enable (scan_en),
    .gated_clk   (halo_bitmap_clk)
  );

  always_ff @(posedge halo_bitmap_clk) begin
    p_halo_bitmap[0] <= halo_word[halo_column[2]][16*halo_column[1:0] +: 8];
    p_halo_bitmap[1] <= halo_word[halo_column[2]][16*halo_column[1:0] + 8 +: 8];
  end

  // Entry counts of three rows from each anchor row. The halo rows' share
  // comes from the counts kept per halo bitmap word.
  assign count = p_valid && p_desc.is_tile && !counted && bitmap_captured
              && (!p_desc.need_halo || word_ready[p_desc.column[2]]);

  assign halo_top = p_desc.need_halo ? word_sum_top[p_desc.column[2]][p_desc.column[1:0]] : 5'd0;
  assign halo_low = p_desc.need_halo ? word_sum_low[p_desc.column[2]][p_desc.column[1:0]] : 4'd0;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      row_count[row] = popcount(p_bitmap[row]);
    end
    tile_sum[0] = halo_top + 5'(row_count[0]);
    tile_sum[1] = 5'(halo_low) + 5'(row_count[0]) + 5'(row_count[1]);
    for (int row = 2; row < ROWS; row++) begin
      tile_sum[row] = 5'(row_count[row-2]) + 5'(row_count[row-1]) + 5'(row_count[row]);
    end
    final_sum    = '0;
    final_sum[0] = word_sum_top[head_desc.column[2]][head_desc.column[1:0]];
    final_sum[1] = 5'(word_sum_low[head_desc.column[2]][head_desc.column[1:0]]);
  end

  always_ff @(posedge clk) begin
    if (claim) begin
      p_sum <= head_desc.is_final ? final_sum : '0;
    end else if (count) begin
      p_sum <= tile_sum;
    end
  end

  // Bottom rows to the halo banks once all reads are in. A group's last
  // column also writes the gathered halo bitmap word, so it waits for the
  // word request to be free.
  assign writeback = p_valid && p_desc.is_tile && tile_done && !written
                  && !((p_desc.column[1:0] == 2'd3) && word_valid);

  assign tile_ready = counted && tile_done && (halo_captured || !p_desc.need_halo)
                   && (written || writeback);

  assign p_ready = p_valid && (!p_desc.is_tile || tile_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
    end else if (claim || tile_step) begin
      p_valid <= 1'b1;
    end else if (advance) begin
      p_valid <= 1'b0;
    end
  end

  // Halo bitmaps of four columns make one word, written per quarter for
  // the same reason as the loader's tile descriptor
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_gather
    always_ff @(posedge clk) begin
      if (writeback && (p_desc.column[1:0] == 2'(quarter))) begin
        gather[16*quarter +: 16] <= {p_bitmap[ROWS-1], p_bitmap[ROWS-2]};
      end
    end
  end

  assign halo_wdata = {p_value[ROWS-1], p_value[ROWS-2]};

  // =========================================================================
  // Issuing columns
  // =========================================================================

  // Column 0 is the oldest (c - 2) and column 2 the newest (c). Row 0 and 1
  // are the halo rows, rows 2 and up the tile rows.
  logic [2:0][EXT_ROWS-1:0][LANE_BITS-1:0] issuing;
  logic [EXT_ROWS-1:0][LANE_BITS-1:0]      p_column;
  logic [2:0]                              zero_all;
  logic [2:0]                              halo_zero;
  logic [2:0]                              tile_zero;
  logic [ROWS-1:0][4:0]                    middle_count;
  logic [ROWS-1:0][4:0]                    newest_count;
  logic [ROWS-1:0][2:0]                    beat_table;
  logic [ROWS-1:0][2:0]                    table_next;
  logic [ROWS-1:0][4:0]                    older_sum;
  logic [ROWS-1:0][4:0]                    middle_sum;
  logic                                    advance_clk;

  always_comb begin
    p_column[0] = {p_halo_value[0], p_halo_bitmap[0]};
    p_column[1] = {p_halo_value[1], p_halo_bitmap[1]};
    for (int row = 0; row < ROWS; row++) begin
      p_column[row+2] = {p_value[row], p_bitmap[row]};
    end
  end

  // Beat counts of the next column set, for every anchor row. Column 0 of
  // an image row has zeros to its left.
  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      older_sum[row]  = p_desc.clear ? 5'd0 : middle_count[row];
      middle_sum[row] = p_desc.clear ? 5'd0 : newest_count[row];
      table_next[row] = beat_count(7'(older_sum[row]) + 7'(middle_sum[row]) + 7'(p_sum[row]));
    end
  end

  for (genvar row = 0; row < EXT_ROWS; row++) begin : g_issuing_row
    for (genvar column = 0; column < 3; column++) begin : g_column
      logic                 data_clk;
      logic [LANE_BITS-1:0] stored;

      swa_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
      );

      if (column == 2) begin : g_newest
        always_ff @(posedge data_clk) begin
          stored <= p_column[row];
        end
      end else begin : g_older
        always_ff @(posedge data_clk) begin
          stored <= issuing[column+1][row];
        end
      end

      assign issuing[column][row] = stored;
    end
  end

  swa_clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (advance_clk)
  );

  always_ff @(posedge advance_clk) begin
    zero_all[0]    <= p_desc.clear || zero_all[1];
    zero_all[1]    <= p_desc.clear || zero_all[2];
    zero_all[2]    <= !p_desc.is_tile && !p_desc.is_final;
    halo_zero[1:0] <= halo_zero[2:1];
    halo_zero[2]   <= !p_desc.need_halo;
    tile_zero[1:0] <= tile_zero[2:1];
    tile_zero[2]   <= !p_desc.is_tile;
    middle_count   <= middle_sum;
    newest_count   <= p_sum;
    beat_table     <= table_next;
  end

  // =========================================================================
  // Issue pointer
  // =========================================================================

  logic            pending;
  logic            last_window;
  logic [2:0]      pointer;
  logic [ROWS-1:0] pointer_select;
  logic [2:0]      pointer_last;
  logic [5:1]      beats_select;
  logic [2:0]      pointer_next;
  logic [2:0]      beats_next;
  logic            issue_clk;

  // The hold is the inverse of issue. It reaches the issuing columns, the
  // pointer and the compactor input through their clock gates.
  assign issue   = pending && compactor_ready && ((beats_select & enough) != 5'd0);
  assign advance = p_ready && (!pending || (issue && last_window));

  assign pointer_next = pointer + (stride ? 3'd2 : 3'd1);
  assign beats_next   = advance ? table_next[p_desc.first] : beat_table[pointer_next];

  swa_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue || advance || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    if (!rst_n) begin
      pending     <= 1'b0;
      last_window <= 1'b0;
    end else if (advance) begin
      pending     <= p_desc.active;
      last_window <= (p_desc.first == p_desc.last);
    end else if (last_window) begin
      pending     <= 1'b0;
    end else begin
      last_window <= (pointer_next == pointer_last);
    end
  end

  always_ff @(posedge issue_clk) begin
    if (advance) begin
      pointer        <= p_desc.first;
      pointer_select <= ROWS'(1) << p_desc.first;
      pointer_last   <= p_desc.last;
      beats          <= beats_next;
      beats_select   <= 5'b00001 << (beats_next - 3'd1);
    end else if (!last_window) begin
      pointer        <= pointer_next;
      pointer_select <= stride ? (pointer_select << 2) : (pointer_select << 1);
      beats          <= beats_next;
      beats_select   <= 5'b00001 << (beats_next - 3'd1);
    end
  end

  // =========================================================================
  // Window select
  // =========================================================================

  // Tap 3i + j takes row (anchor row + i) of issuing column j. Zero columns
  // and zero halo or tile rows are masked on the select lines.
  logic [2:0][EXT_ROWS-1:0] row_mask;

  always_comb begin
    for (int column = 0; column < 3; column++) begin
      for (int row = 0; row < EXT_ROWS; row++) begin
        row_mask[column][row] = !zero_all[column]
                             && ((row < 2) ? !halo_zero[column] : !tile_zero[column]);
      end
    end
  end

  always_comb begin
    window = '0;
    for (int offset = 0; offset < 3; offset++) begin
      for (int column = 0; column < 3; column++) begin
        for (int anchor = 0; anchor < ROWS; anchor++) begin
          window[LANE_BITS*(3*offset + column) +: LANE_BITS] =
              window[LANE_BITS*(3*offset + column) +: LANE_BITS]
            | ({LANE_BITS{pointer_select[anchor] && row_mask[column][anchor+offset]}}
               & issuing[column][anchor+offset]);
        end
      end
    end
  end

  // =========================================================================
  // Busy
  // =========================================================================

  assign busy = in_image || (stream_state != STREAM_WAIT) || (queue_count != 3'd0) || p_valid
             || pending || (bank_valid != 4'd0) || column_valid || word_valid || halo_valid
             || release_armed;

endmodule
