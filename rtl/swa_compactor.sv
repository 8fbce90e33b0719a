// ---------------------------------------------------------------------------
// swa_compactor.sv  Window compaction pipeline and beat generation
// ---------------------------------------------------------------------------

module swa_compactor
  import swa_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          issue,
  input  logic [9*swa_pkg::LANE_BITS-1:0] window,
  input  logic [2:0]                    beats,
  output logic                          ready,
  output logic                          busy,
  output logic                          out_valid,
  output logic                          out_last,
  output logic [4:0]                    out_count,
  output logic [swa_pkg::BEAT_BITS-1:0] out_entry
);

  // =========================================================================
  // Sizes
  // =========================================================================

  localparam int TAPS       = 9;
  localparam int CHANNELS   = 8;
  localparam int ITEMS      = TAPS * CHANNELS;
  localparam int ITEM_BITS  = 11;
  localparam int PAIRS      = 4;
  localparam int SELECT     = 3;
  localparam int LAST_EDGE  = 6;

  // Entries travel as {channel, value}. The tap field is added at beat
  // select from the one-hot tap choice of each slot.
  typedef logic [ITEM_BITS-1:0] item_t;

  // =========================================================================
  // Beat control, edges 0 to 6
  // =========================================================================

  logic [LAST_EDGE:0] beat_valid;
  logic [LAST_EDGE:0] beat_last;
  logic [2:0]         beat_index [0:SELECT-1];
  logic [2:0]         beats_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
    end else begin
      beat_valid[0]           <= issue || (beat_valid[0] && !beat_last[0]);
      beat_valid[LAST_EDGE:1] <= beat_valid[LAST_EDGE-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      beat_index[0] <= '0;
      beat_last[0]  <= (beats == 3'd1);
    end else if (beat_valid[0]) begin
      beat_index[0] <= beat_index[0] + 3'd1;
      beat_last[0]  <= (beat_index[0] + 3'd2 == beats_q);
    end
    for (int edge_number = 1; edge_number < SELECT; edge_number++) begin
      beat_index[edge_number] <= beat_index[edge_number-1];
    end
    beat_last[LAST_EDGE:1] <= beat_last[LAST_EDGE-1:0];
  end

  assign ready = !beat_valid[0] || beat_last[0];
  assign busy  = (|beat_valid) || out_valid;

  // =========================================================================
  // Input register, edge 0
  // =========================================================================

  logic                   clk_window;
  logic [9*LANE_BITS-1:0] window_q;

  swa_clock_gate u_gate_window (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (clk_window)
  );

  always_ff @(posedge clk_window) begin
    window_q <= window;
    beats_q  <= beats;
  end

  // =========================================================================
  // Tap counts and channel lists, edge 1
  // =========================================================================

  logic [3:0] channel_rank [0:TAPS-1][0:CHANNELS];
  logic [2:0] nibble_bit   [0:TAPS-1][0:1][0:3];
  logic [2:0] nibble_rank  [0:TAPS-1][0:1][0:4];
  logic [2:0] list_channel [0:TAPS-1][0:CHANNELS-1];
  item_t      list_next    [0:ITEMS-1];
  logic [4:0] pair_count   [0:PAIRS-1];

  // Rank of each channel, as a prefix count per nibble
  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      for (int nibble = 0; nibble < 2; nibble++) begin
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
          nibble_bit[tap][nibble][bit_index] = 3'(window_q[LANE_BITS*tap+4*nibble+bit_index]);
        end
        nibble_rank[tap][nibble][0] = '0;
        nibble_rank[tap][nibble][1] = nibble_bit[tap][nibble][0];
        nibble_rank[tap][nibble][2] = nibble_bit[tap][nibble][0] + nibble_bit[tap][nibble][1];
        nibble_rank[tap][nibble][3] = nibble_rank[tap][nibble][2] + nibble_bit[tap][nibble][2];
        nibble_rank[tap][nibble][4] = nibble_rank[tap][nibble][2] + (nibble_bit[tap][nibble][2] + nibble_bit[tap][nibble][3]);
      end
      for (int channel = 0; channel <= 4; channel++) begin
        channel_rank[tap][channel] = 4'(nibble_rank[tap][0][channel]);
      end
      for (int channel = 5; channel <= CHANNELS; channel++) begin
        channel_rank[tap][channel] = 4'(nibble_rank[tap][0][4]) + 4'(nibble_rank[tap][1][channel-4]);
      end
    end
  end

  // Pair counts
  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_count[pair] = 5'(channel_rank[2*pair][CHANNELS]) + 5'(channel_rank[2*pair+1][CHANNELS]);
    end
  end

  // Channel of each packed value
  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      for (int slot = 0; slot < CHANNELS; slot++) begin
        list_channel[tap][slot] = '0;
        for (int channel = 0; channel < CHANNELS; channel++) begin
          if (window_q[LANE_BITS*tap+channel] && channel_rank[tap][channel] == 4'(slot)) begin
            list_channel[tap][slot] |= 3'(channel);
          end
        end
        list_next[CHANNELS*tap+slot] = {list_channel[tap][slot], window_q[LANE_BITS*tap+8+8*slot +: 8]};
      end
    end
  end

  logic       clk_lists;
  item_t      tap_list_q   [0:ITEMS-1];
  logic [3:0] even_count_q [0:PAIRS];
  logic [4:0] pair_count_q [0:PAIRS-1];

  swa_clock_gate u_gate_lists (
    .clk         (clk),
    .enable      (beat_valid[0] && beat_index[0] == 3'd0),
    .test_enable (scan_en),
    .gated_clk   (clk_lists)
  );

  always_ff @(posedge clk_lists) begin
    tap_list_q <= list_next;
    for (int pair = 0; pair <= PAIRS; pair++) begin
      even_count_q[pair] <= channel_rank[2*pair][CHANNELS];
    end
    pair_count_q <= pair_count;
  end

  // =========================================================================
  // Prefix offsets, edge 2
  // =========================================================================

  // Offset t is the first window position of tap t, and offset 9 is the
  // window count. The pair counts of edge 1 halve the adder depth.
  logic [6:0] offset_next   [1:TAPS];
  logic [2:0] rotation_next [1:TAPS-1];

  always_comb begin
    offset_next[1] = 7'(even_count_q[0]);
    offset_next[2] = 7'(pair_count_q[0]);
    offset_next[3] = 7'(pair_count_q[0]) + 7'(even_count_q[1]);
    offset_next[4] = 7'(pair_count_q[0]) + 7'(pair_count_q[1]);
    offset_next[5] = 7'(pair_count_q[0]) + 7'(pair_count_q[1]) + 7'(even_count_q[2]);
    offset_next[6] = 7'(pair_count_q[0]) + 7'(pair_count_q[1]) + 7'(pair_count_q[2]);
    offset_next[7] = 7'(pair_count_q[0]) + 7'(pair_count_q[1]) + 7'(pair_count_q[2]) + 7'(even_count_q[3]);
    offset_next[8] = 7'(pair_count_q[0]) + 7'(pair_count_q[1]) + 7'(pair_count_q[2]) + 7'(pair_count_q[3]);
    offset_next[9] = 7'(pair_count_q[0]) + 7'(pair_count_q[1]) + 7'(pair_count_q[2]) + 7'(pair_count_q[3])
                   + 7'(even_count_q[4]);
    for (int tap = 1; tap < TAPS; tap++) begin
      rotation_next[tap] = offset_next[tap][2:0];
    end
  end

  logic       clk_offsets;
  item_t      offset_list_q [0:ITEMS-1];
  logic [6:0] offset_q      [1:TAPS];
  logic [2:0] rotation_q    [1:TAPS-1];

  swa_clock_gate u_gate_offsets (
    .clk         (clk),
    .enable      (beat_valid[1] && beat_index[1] == 3'd0),
    .test_enable (scan_en),
    .gated_clk   (clk_offsets)
  );

  always_ff @(posedge clk_offsets) begin
    offset_list_q <= tap_list_q;
    offset_q      <= offset_next;
    rotation_q    <= rotation_next;
  end

  // =========================================================================
  // Tap rotation and slot choice, edge 3
  // =========================================================================

  // Position p of the window is entry p - offset of its tap. Beats start
  // at multiples of 16, so slot k of any beat takes entry (k - offset)
  // mod 8 of that tap, whatever the beat index. Each tap list is rotated
  // by its offset once per window, and every slot then picks one of nine
  // rotated entries.
  logic [2:0] rotation     [0:TAPS-1];
  item_t      rotated      [0:TAPS-1][0:3][0:CHANNELS-1];
  item_t      rotated_next [0:ITEMS-1];

  always_comb begin
    rotation[0] = '0;
    for (int tap = 1; tap < TAPS; tap++) begin
      rotation[tap] = rotation_q[tap];
    end
  end

  always_comb begin
    for (int tap = 0; tap < TAPS; tap++) begin
      for (int slot = 0; slot < CHANNELS; slot++) begin
        rotated[tap][0][slot] = offset_list_q[CHANNELS*tap+slot];
      end
      for (int step = 0; step < 3; step++) begin
        for (int slot = 0; slot < CHANNELS; slot++) begin
          if (rotation[tap][step]) begin
            rotated[tap][step+1][slot] = rotated[tap][step][(slot-(1<<step)) & (CHANNELS-1)];
          end else begin
            rotated[tap][step+1][slot] = rotated[tap][step][slot];
          end
        end
      end
      for (int slot = 0; slot < CHANNELS; slot++) begin
        rotated_next[CHANNELS*tap+slot] = rotated[tap][3][slot];
      end
    end
  end

  // Slots reached by each offset
  logic [2:0]              select_index;
  logic [TAPS:1]           offset_beyond;
  logic [TAPS:1]           offset_in_beat;
  logic [BEAT_ENTRIES-1:0] reached [0:TAPS];

  assign select_index = beat_index[SELECT-1];

  always_comb begin
    reached[0] = '1;
    for (int tap = 1; tap <= TAPS; tap++) begin
      offset_beyond[tap]  = offset_q[tap][6:4] > select_index;
      offset_in_beat[tap] = offset_q[tap][6:4] == select_index;
      for (int slot = 0; slot < BEAT_ENTRIES; slot++) begin
        reached[tap][slot] = !offset_beyond[tap] && (!offset_in_beat[tap] || 4'(slot) >= offset_q[tap][3:0]);
      end
    end
  end

  // Tap of each slot, none beyond the window count
  logic [TAPS-1:0] slot_tap [0:BEAT_ENTRIES-1];

  always_comb begin
    for (int slot = 0; slot < BEAT_ENTRIES; slot++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        slot_tap[slot][tap] = reached[tap][slot] && !reached[tap+1][slot];
      end
    end
  end

  // Beat count
  logic [6:0]            remaining;
  logic [COUNT_BITS-1:0] count_next;

  assign remaining  = offset_q[TAPS] - {select_index, 4'd0};
  assign count_next = (remaining[6:4] != 3'd0) ? COUNT_BITS'(BEAT_ENTRIES) : {1'b0, remaining[3:0]};

  logic                  clk_rotated;
  logic                  clk_choice;
  item_t                 rotated_q      [0:ITEMS-1];
  logic [TAPS-1:0]       slot_tap_q     [0:BEAT_ENTRIES-1];
  logic [COUNT_BITS-1:0] choice_count_q;

  swa_clock_gate u_gate_rotated (
    .clk         (clk),
    .enable      (beat_valid[2] && beat_index[2] == 3'd0),
    .test_enable (scan_en),
    .gated_clk   (clk_rotated)
  );

  swa_clock_gate u_gate_choice (
    .clk         (clk),
    .enable      (beat_valid[2]),
    .test_enable (scan_en),
    .gated_clk   (clk_choice)
  );

  always_ff @(posedge clk_rotated) begin
    rotated_q <= rotated_next;
  end

  always_ff @(posedge clk_choice) begin
    slot_tap_q     <= slot_tap;
    choice_count_q <= count_next;
  end

  // =========================================================================
  // Beat select, edge 4
  // =========================================================================

  // Slot entries
  logic [3:0]           slot_tap_field [0:BEAT_ENTRIES-1];
  item_t                slot_item      [0:BEAT_ENTRIES-1];
  logic [BEAT_BITS-1:0] beat_next;

  always_comb begin
    for (int slot = 0; slot < BEAT_ENTRIES; slot++) begin
      slot_tap_field[slot] = '0;
      slot_item[slot]      = '0;
      for (int tap = 0; tap < TAPS; tap++) begin
        if (slot_tap_q[slot][tap]) begin
          slot_tap_field[slot] |= 4'(tap);
          slot_item[slot]      |= rotated_q[CHANNELS*tap+slot%CHANNELS];
        end
      end
      beat_next[ENTRY_BITS*slot +: ENTRY_BITS] = {slot_tap_field[slot], slot_item[slot]};
    end
  end

  logic                  clk_select;
  logic [BEAT_BITS-1:0]  select_beat_q;
  logic [COUNT_BITS-1:0] select_count_q;

  swa_clock_gate u_gate_select (
    .clk         (clk),
    .enable      (beat_valid[3]),
    .test_enable (scan_en),
    .gated_clk   (clk_select)
  );

  always_ff @(posedge clk_select) begin
    select_beat_q  <= beat_next;
    select_count_q <= choice_count_q;
  end

  // =========================================================================
  // Beat delay, edges 5 and 6
  // =========================================================================

  // The beat is held two more cycles to keep issue to output at seven
  // edges. The delay sits here because the beat is narrowest after select.
  logic                  clk_delay;
  logic                  clk_south;
  logic [BEAT_BITS-1:0]  delay_beat_q;
  logic [COUNT_BITS-1:0] delay_count_q;
  logic [BEAT_BITS-1:0]  south_beat_q;
  logic [COUNT_BITS-1:0] south_count_q;

  swa_clock_gate u_gate_delay (
    .clk         (clk),
    .enable      (beat_valid[4]),
    .test_enable (scan_en),
    .gated_clk   (clk_delay)
  );

  swa_clock_gate u_gate_south (
    .clk         (clk),
    .enable      (beat_valid[5]),
    .test_enable (scan_en),
    .gated_clk   (clk_south)
  );

  always_ff @(posedge clk_delay) begin
    delay_beat_q  <= select_beat_q;
    delay_count_q <= select_count_q;
  end

  always_ff @(posedge clk_south) begin
    south_beat_q  <= delay_beat_q;
    south_count_q <= delay_count_q;
  end

  // =========================================================================
  // Output register, edge 7
  // =========================================================================

  // The gate stays open for one edge after the last beat, so the south
  // pins return to zero.
  logic clk_output;

  swa_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (beat_valid[LAST_EDGE] || out_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_output)
  );

  always_ff @(posedge clk_output) begin
    if (!rst_n || !beat_valid[LAST_EDGE]) begin
      out_count <= '0;
      out_entry <= '0;
    end else begin
      out_count <= south_count_q;
      out_entry <= south_beat_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      out_valid <= beat_valid[LAST_EDGE];
      out_last  <= beat_valid[LAST_EDGE] && beat_last[LAST_EDGE];
    end
  end

  // =========================================================================
  // Assertions
  // =========================================================================

  always_ff @(posedge clk) begin
    if (rst_n && issue) begin
      assert (ready && beats >= 3'd1 && beats <= 3'd5);
    end
    if (rst_n && beat_valid[SELECT-1]) begin
      assert (beat_last[SELECT-1] == (offset_q[TAPS] <= {select_index + 3'd1, 4'd0}));
    end
  end

endmodule
