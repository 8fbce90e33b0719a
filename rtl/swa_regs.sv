// ---------------------------------------------------------------------------
// swa_regs.sv  AHB-Lite register file
// ---------------------------------------------------------------------------

module swa_regs
  import swa_pkg::*;
(
  input  logic                    hclk,
  input  logic                    hresetn,

  // AHB-Lite slave
  input  logic                    hsel,
  input  logic [11:0]             haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]              htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    hwrite,
  input  logic [2:0]              hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]             hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    hready,
  output logic                    hreadyout,
  output logic                    hresp,
  output logic [31:0]             hrdata,

  // Core reset, clk domain
  input  logic                    core_rst_n,
  output logic                    core_reset,

  // Configuration
  output logic                    cfg_valid,
  output logic                    cfg_enable,
  output logic                    cfg_stride,
  output logic [WIDTH_BITS-1:0]   cfg_width_tiles,
  output logic [HEIGHT_BITS-1:0]  cfg_height_tiles,
  output logic                    control_write,
  output logic                    bist_start,
  input  logic                    config_unsent,
  input  logic [1:0]              config_epoch,

  // Status
  input  logic [1:0]              status_epoch_echo,
  input  logic                    status_linked,
  input  logic                    status_busy,
  input  logic                    status_configured,
  input  logic                    status_core_enable,
  input  logic [LANES-1:0]        status_bist_running,
  input  logic [LANES-1:0]        status_bist_done,
  input  logic [LANES-1:0]        status_bist_fail,
  input  logic [LANES*MACROS-1:0] status_bist_fail_map,
  input  logic [31:0]             status_input_count,
  input  logic [31:0]             status_window_count
);

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [3:0] INDEX_ID           = 4'h0;
  localparam logic [3:0] INDEX_CTRL         = 4'h1;
  localparam logic [3:0] INDEX_GEOMETRY     = 4'h2;
  localparam logic [3:0] INDEX_STATUS       = 4'h3;
  localparam logic [3:0] INDEX_BIST_CTRL    = 4'h4;
  localparam logic [3:0] INDEX_BIST_STATUS  = 4'h5;
  localparam logic [3:0] INDEX_BIST_FAIL0   = 4'h6;
  localparam logic [3:0] INDEX_BIST_FAIL1   = 4'h7;
  localparam logic [3:0] INDEX_INPUT_COUNT  = 4'h8;
  localparam logic [3:0] INDEX_WINDOW_COUNT = 4'h9;

  localparam logic [15:0] ID_CODE   = 16'h5357;
  localparam logic [7:0]  VERSION   = 8'h01;
  localparam logic [2:0]  SIZE_WORD = 3'b010;

  // ===========================================================================
  // Core reset
  // ===========================================================================

  // The synchroniser has no reset of its own, so it shows the core reset
  // during hresetn as well.
  swa_sync u_core_reset_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (~core_rst_n),
    .q     (core_reset)
  );

  // ===========================================================================
  // Address phase
  // ===========================================================================

  logic       request;
  logic       address_mapped;
  logic       address_writable;
  logic       decode_error;

  logic       data_active;
  logic       data_write;
  logic [3:0] data_index;
  logic       data_decode_error;
  logic       write_wait;
  logic       write_held;
  logic       error_first;
  logic       error_second;

  assign request          = hsel & hready & htrans[1];
  assign address_mapped   = (haddr[11:6] == 6'd0) & (haddr[1:0] == 2'd0) & (haddr[5:2] <= INDEX_WINDOW_COUNT);
  assign address_writable = (haddr[5:2] == INDEX_CTRL) | (haddr[5:2] == INDEX_GEOMETRY) |
                            (haddr[5:2] == INDEX_BIST_CTRL);
  assign decode_error     = ~address_mapped | (hsize != SIZE_WORD) | (hwrite & ~address_writable);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_active       <= 1'b0;
      data_write        <= 1'b0;
      data_index        <= 4'h0;
      data_decode_error <= 1'b0;
    end else if (error_first) begin
      data_active <= 1'b0;
    end else if (hready) begin
      data_active       <= request;
      data_write        <= hwrite;
      data_index        <= haddr[5:2];
      data_decode_error <= decode_error;
    end
  end

  // ===========================================================================
  // Write data
  // ===========================================================================

  // Every legal write is a control write and takes one wait state, in which
  // hwdata is registered. The write is decided from that register in the
  // next cycle, so no path runs from hwdata to hresp or hreadyout.
  logic [3:0]             write_low;
  logic [HEIGHT_BITS-1:0] write_high;

  assign write_wait = data_active & data_write & ~data_decode_error & ~write_held;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_held <= 1'b0;
    end else begin
      write_held <= write_wait;
    end
  end

  always_ff @(posedge hclk) begin
    if (write_wait) begin
      write_low  <= hwdata[3:0];
      write_high <= hwdata[15:8];
    end
  end

  // ===========================================================================
  // Write rule
  // ===========================================================================

  logic pending;
  logic bist_override;
  logic busy_view;
  logic control_free;
  logic ctrl_disable;
  logic geometry_legal;
  logic write_refused;
  logic write_accept;

  assign pending      = core_reset | config_unsent | ~status_linked | (status_epoch_echo != config_epoch);
  assign busy_view    = status_busy | bist_override;
  assign control_free = ~core_reset & ~pending & ~busy_view & ~cfg_enable & ~status_core_enable;

  assign ctrl_disable   = ~core_reset & ~write_low[0] & (write_low[1] == cfg_stride);
  assign geometry_legal = (write_low != 4'd0) & (write_low <= 4'(MAX_WIDTH_TILES)) &
                          (write_high != 8'd0);

  always_comb begin
    unique case (data_index)
      INDEX_CTRL:      write_refused = ~control_free & ~ctrl_disable;
      INDEX_GEOMETRY:  write_refused = ~control_free | ~geometry_legal;
      INDEX_BIST_CTRL: write_refused = ~control_free | ~status_configured;
      default:         write_refused = 1'b1;
    endcase
  end

  assign error_first  = data_active & (data_decode_error | (write_held & write_refused));
  assign write_accept = write_held & ~write_refused;

  // An accepted BIST_CTRL write of 0 changes nothing, so it sends no transfer
  // and leaves STATUS.pending low.
  assign bist_start    = write_accept & (data_index == INDEX_BIST_CTRL) & write_low[0];
  assign control_write = write_accept & ((data_index != INDEX_BIST_CTRL) | write_low[0]);

  // ===========================================================================
  // Response
  // ===========================================================================

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      error_second <= 1'b0;
    end else begin
      error_second <= error_first;
    end
  end

  assign hreadyout = ~write_wait & ~error_first;
  assign hresp     = error_first | error_second;

  // ===========================================================================
  // Registers
  // ===========================================================================

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      cfg_valid        <= 1'b0;
      cfg_enable       <= 1'b0;
      cfg_stride       <= 1'b0;
      cfg_width_tiles  <= WIDTH_BITS'(1);
      cfg_height_tiles <= HEIGHT_BITS'(1);
    end else if (control_write) begin
      cfg_valid <= 1'b1;

      if (data_index == INDEX_CTRL) begin
        cfg_enable <= write_low[0];
        cfg_stride <= write_low[1];
      end

      if (data_index == INDEX_GEOMETRY) begin
        cfg_width_tiles  <= write_low;
        cfg_height_tiles <= write_high;
      end
    end
  end

  // An accepted start shows the run as started until status newer than the
  // write arrives.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      bist_override <= 1'b0;
    end else begin
      bist_override <= bist_start | (bist_override & pending);
    end
  end

  // ===========================================================================
  // Read data
  // ===========================================================================

  logic [LANES-1:0]        running_view;
  logic [LANES-1:0]        done_view;
  logic [LANES-1:0]        fail_view;
  logic [LANES*MACROS-1:0] fail_map_view;

  assign running_view  = bist_override ? '1 : status_bist_running;
  assign done_view     = bist_override ? '0 : status_bist_done;
  assign fail_view     = bist_override ? '0 : status_bist_fail;
  assign fail_map_view = bist_override ? '0 : status_bist_fail_map;

  always_comb begin
    hrdata = 32'd0;

    unique case (data_index)
      INDEX_ID:           hrdata = {ID_CODE, VERSION, 8'(TILE_ROWS)};
      INDEX_CTRL:         hrdata = {30'd0, cfg_stride, cfg_enable};
      INDEX_GEOMETRY:     hrdata = {16'd0, cfg_height_tiles, 4'd0, cfg_width_tiles};
      INDEX_STATUS:       hrdata = {27'd0, pending, status_core_enable, core_reset, status_configured, busy_view};
      INDEX_BIST_STATUS:  hrdata = {8'd0, fail_view, done_view, running_view};
      INDEX_BIST_FAIL0:   hrdata = {1'b0, fail_map_view[27:21], 1'b0, fail_map_view[20:14],
                                    1'b0, fail_map_view[13:7], 1'b0, fail_map_view[6:0]};
      INDEX_BIST_FAIL1:   hrdata = {1'b0, fail_map_view[55:49], 1'b0, fail_map_view[48:42],
                                    1'b0, fail_map_view[41:35], 1'b0, fail_map_view[34:28]};
      INDEX_INPUT_COUNT:  hrdata = status_input_count;
      INDEX_WINDOW_COUNT: hrdata = status_window_count;
      default:            hrdata = 32'd0;
    endcase
  end

endmodule
