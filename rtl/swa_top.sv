// ---------------------------------------------------------------------------
// swa_top.sv  Window assembler top level
// ---------------------------------------------------------------------------

module swa_top
  import swa_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Input stream
  input  logic                        in_valid,
  output logic                        in_ready,
  input  logic [LANES*LANE_BITS-1:0]  in_data,

  // Output stream
  output logic [LANES-1:0]            out_valid,
  output logic [LANES-1:0]            out_last,
  output logic [LANES*COUNT_BITS-1:0] out_count,
  output logic [LANES*BEAT_BITS-1:0]  out_entry,
  input  logic [LANES-1:0]            out_credit,

  // AHB-Lite
  input  logic                        hclk,
  input  logic                        hresetn,
  input  logic                        hsel,
  input  logic [11:0]                 haddr,
  input  logic [1:0]                  htrans,
  input  logic                        hwrite,
  input  logic [2:0]                  hsize,
  input  logic [31:0]                 hwdata,
  input  logic                        hready,
  output logic                        hreadyout,
  output logic                        hresp,
  output logic [31:0]                 hrdata,

  // Test
  input  logic                        test_mode,
  input  logic                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]                  scan_out
);

  // ===========================================================================
  // Clocks
  // ===========================================================================

  logic [3:0] group_clk;
  logic       core_clk;
  logic       host_clk;

  swa_stagger u_stagger (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .group_clk (group_clk)
  );

  assign core_clk = group_clk[0];

  swa_clock_mux u_hclk_mux (
    .clk_a    (hclk),
    .clk_b    (group_clk[0]),
    .select_b (test_mode),
    .clk_out  (host_clk)
  );

  // ===========================================================================
  // Core reset
  // ===========================================================================

  logic             sync_rst_n;
  logic [LANES-1:0] part_rst_n;
  logic [LANES-1:0] retime_rst_n;

  // Synthesis would merge these equal registers into one. keep holds one for
  // the top, one per partition and one per lane of the retiming registers,
  // so each reset starts next to the registers it clears.
  (* keep *) logic  core_rst_n;

  swa_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (sync_rst_n)
  );

  // The copies assert with the synchroniser's output, without a clock edge,
  // and release on the next edge after it.
  always_ff @(posedge core_clk or negedge sync_rst_n) begin
    if (!sync_rst_n) begin
      core_rst_n <= 1'b0;
    end else begin
      core_rst_n <= 1'b1;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_part_reset
    (* keep *) logic rst_n_q;

    always_ff @(posedge core_clk or negedge sync_rst_n) begin
      if (!sync_rst_n) begin
        rst_n_q <= 1'b0;
      end else begin
        rst_n_q <= 1'b1;
      end
    end

    assign part_rst_n[lane] = rst_n_q;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_retime_reset
    (* keep *) logic rst_n_q;

    always_ff @(posedge core_clk or negedge sync_rst_n) begin
      if (!sync_rst_n) begin
        rst_n_q <= 1'b0;
      end else begin
        rst_n_q <= 1'b1;
      end
    end

    assign retime_rst_n[lane] = rst_n_q;
  end

  // ===========================================================================
  // Register file and crossings
  // ===========================================================================

  logic                    core_reset;
  logic                    cfg_valid;
  logic                    cfg_enable;
  logic                    cfg_stride;
  logic [WIDTH_BITS-1:0]   cfg_width_tiles;
  logic [HEIGHT_BITS-1:0]  cfg_height_tiles;
  logic                    control_write;
  logic                    bist_start;
  logic                    config_unsent;
  logic [1:0]              config_epoch;

  logic                    core_enable;
  logic                    core_stride;
  logic [WIDTH_BITS-1:0]   core_width_tiles;
  logic [HEIGHT_BITS-1:0]  core_height_tiles;
  logic                    configured;
  logic                    linked_echo;
  logic [1:0]              epoch_echo;
  logic                    core_bist_start;

  logic [1:0]              status_epoch_echo;
  logic                    status_linked;
  logic                    status_busy;
  logic                    status_configured;
  logic                    status_core_enable;
  logic [LANES-1:0]        status_bist_running;
  logic [LANES-1:0]        status_bist_done;
  logic [LANES-1:0]        status_bist_fail;
  logic [LANES*MACROS-1:0] status_bist_fail_map;
  logic [31:0]             status_input_count;
  logic [31:0]             status_window_count;

  logic [LANES-1:0]        bist_running;
  logic [LANES-1:0]        bist_done;
  logic [LANES-1:0]        bist_fail;
  logic [LANES*MACROS-1:0] bist_fail_map;
  logic [31:0]             input_count;
  logic [31:0]             window_count;

  swa_regs u_regs (
    .hclk                 (host_clk),
    .hresetn              (hresetn),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hwdata               (hwdata),
    .hready               (hready),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .hrdata               (hrdata),
    .core_rst_n           (core_rst_n),
    .core_reset           (core_reset),
    .cfg_valid            (cfg_valid),
    .cfg_enable           (cfg_enable),
    .cfg_stride           (cfg_stride),
    .cfg_width_tiles      (cfg_width_tiles),
    .cfg_height_tiles     (cfg_height_tiles),
    .control_write        (control_write),
    .bist_start           (bist_start),
    .config_unsent        (config_unsent),
    .config_epoch         (config_epoch),
    .status_epoch_echo    (status_epoch_echo),
    .status_linked        (status_linked),
    .status_busy          (status_busy),
    .status_configured    (status_configured),
    .status_core_enable   (status_core_enable),
    .status_bist_running  (status_bist_running),
    .status_bist_done     (status_bist_done),
    .status_bist_fail     (status_bist_fail),
    .status_bist_fail_map (status_bist_fail_map),
    .status_input_count   (status_input_count),
    .status_window_count  (status_window_count)
  );

  logic core_busy;

  swa_config_sync u_config_sync (
    .hclk              (host_clk),
    .hresetn           (hresetn),
    .core_reset        (core_reset),
    .cfg_valid         (cfg_valid),
    .cfg_enable        (cfg_enable),
    .cfg_stride        (cfg_stride),
    .cfg_width_tiles   (cfg_width_tiles),
    .cfg_height_tiles  (cfg_height_tiles),
    .control_write     (control_write),
    .bist_start        (bist_start),
    .unsent            (config_unsent),
    .epoch             (config_epoch),
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .core_idle         (~core_busy),
    .core_enable       (core_enable),
    .core_stride       (core_stride),
    .core_width_tiles  (core_width_tiles),
    .core_height_tiles (core_height_tiles),
    .configured        (configured),
    .linked_echo       (linked_echo),
    .epoch_echo        (epoch_echo),
    .core_bist_start   (core_bist_start)
  );

  swa_status_sync u_status_sync (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .hresetn            (hresetn),
    .epoch_echo         (epoch_echo),
    .linked             (linked_echo),
    .busy               (core_busy),
    .configured         (configured),
    .core_enable        (core_enable),
    .bist_running       (bist_running),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .bist_fail_map      (bist_fail_map),
    .input_count        (input_count),
    .window_count       (window_count),
    .hclk               (host_clk),
    .core_reset         (core_reset),
    .host_epoch_echo    (status_epoch_echo),
    .host_linked        (status_linked),
    .host_busy          (status_busy),
    .host_configured    (status_configured),
    .host_core_enable   (status_core_enable),
    .host_bist_running  (status_bist_running),
    .host_bist_done     (status_bist_done),
    .host_bist_fail     (status_bist_fail),
    .host_bist_fail_map (status_bist_fail_map),
    .host_input_count   (status_input_count),
    .host_window_count  (status_window_count)
  );

  // ===========================================================================
  // Input side
  // ===========================================================================

  logic                       accept;
  logic                       open_after_accept;
  logic                       open_without_accept;
  logic                       sequencer_busy;
  logic                       bist_any_running;
  logic [TAG_BITS-1:0]        tag;
  logic [LANES-1:0]           lane_space;
  logic [LANES-1:0]           lane_valid;
  logic [LANES*LANE_BITS-1:0] lane_data;
  logic [LANES*TAG_BITS-1:0]  lane_tag;

  swa_sequencer u_sequencer (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .accept              (accept),
    .core_enable         (core_enable),
    .width_tiles         (core_width_tiles),
    .height_tiles        (core_height_tiles),
    .tag                 (tag),
    .open_after_accept   (open_after_accept),
    .open_without_accept (open_without_accept),
    .busy                (sequencer_busy),
    .input_count         (input_count)
  );

  swa_fanout u_fanout (
    .clk                 (core_clk),
    .rst_n               (core_rst_n),
    .ready_rst_n         (sync_rst_n),
    .in_valid            (in_valid),
    .in_ready            (in_ready),
    .in_data             (in_data),
    .configured          (configured),
    .open_after_accept   (open_after_accept),
    .open_without_accept (open_without_accept),
    .bist_running        (bist_any_running),
    .accept              (accept),
    .tag                 (tag),
    .lane_space          (lane_space),
    .lane_valid          (lane_valid),
    .lane_data           (lane_data),
    .lane_tag            (lane_tag)
  );

  // ===========================================================================
  // Output side
  // ===========================================================================

  logic [LANES-1:0]            part_out_valid;
  logic [LANES-1:0]            part_out_last;
  logic [LANES*COUNT_BITS-1:0] part_out_count;
  logic [LANES*BEAT_BITS-1:0]  part_out_entry;
  logic [LANES-1:0]            part_out_credit;

  swa_retime u_retime (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .lane_rst_n      (retime_rst_n),
    .part_out_valid  (part_out_valid),
    .part_out_last   (part_out_last),
    .part_out_count  (part_out_count),
    .part_out_entry  (part_out_entry),
    .part_out_credit (part_out_credit),
    .out_valid       (out_valid),
    .out_last        (out_last),
    .out_count       (out_count),
    .out_entry       (out_entry),
    .out_credit      (out_credit),
    .window_count    (window_count)
  );

  // ===========================================================================
  // BIST control
  // ===========================================================================

  logic [LANES-1:0]        part_bist_start;
  logic [LANES-1:0]        part_bist_busy;
  logic [LANES-1:0]        part_bist_done;
  logic [LANES-1:0]        part_bist_fail;
  logic [LANES*MACROS-1:0] part_bist_fail_map;

  swa_bist_ctrl u_bist_ctrl (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .start         (core_bist_start),
    .part_start    (part_bist_start),
    .part_busy     (part_bist_busy),
    .part_done     (part_bist_done),
    .part_fail     (part_bist_fail),
    .part_fail_map (part_bist_fail_map),
    .running       (bist_running),
    .done          (bist_done),
    .fail          (bist_fail),
    .fail_map      (bist_fail_map),
    .any_running   (bist_any_running)
  );

  // ===========================================================================
  // Partitions
  // ===========================================================================

  logic [LANES-1:0]   part_busy;
  logic [LANES-1:0]   part_stride;

  // The stride is static while the core is enabled and is loaded with the
  // enable, long before the first window, so it reaches each partition
  // through a register above it. keep stops synthesis from merging the eight.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_part_config
    (* keep *) logic stride_q;

    always_ff @(posedge core_clk) begin
      stride_q <= core_stride;
    end

    assign part_stride[lane] = stride_q;
  end

  // Block chain i runs from scan_in[i] through u_part7 down to u_part0. The
  // layout flow stitches the top's own segment between u_part0 and scan_out.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES*8-1:0] part_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // The busy sources lie across the whole row. Each lane's are joined in a
  // register above its partition and the lanes in a register in the middle,
  // so busy follows a beat two cycles later. Loads and BIST starts wait for
  // a disabled and idle core, and the handshake spaces transfers by more than
  // that, so no load meets a beat in flight. A BIST start counts as busy at
  // once, because the epoch echo that reports it leaves one cycle before the
  // engines' running flags reach this register.
  logic [LANES-1:0] lane_busy;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      lane_busy <= '0;
      core_busy <= 1'b0;
    end else begin
      lane_busy <= lane_valid | part_busy | out_valid;
      core_busy <= sequencer_busy | (|lane_busy) | bist_any_running | core_bist_start;
    end
  end

  swa_part u_part0 (
    .clk              (group_clk[0]),
    .rst_n            (part_rst_n[0]),
    .in_valid         (lane_valid[0]),
    .in_data          (lane_data[0*LANE_BITS +: LANE_BITS]),
    .in_tag           (lane_tag[0*TAG_BITS +: TAG_BITS]),
    .in_space         (lane_space[0]),
    .cfg_stride       (part_stride[0]),
    .busy             (part_busy[0]),
    .bist_start       (part_bist_start[0]),
    .bist_busy        (part_bist_busy[0]),
    .bist_done        (part_bist_done[0]),
    .bist_fail        (part_bist_fail[0]),
    .bist_fail_map    (part_bist_fail_map[0*MACROS +: MACROS]),
    .out_valid        (part_out_valid[0]),
    .out_last         (part_out_last[0]),
    .out_count        (part_out_count[0*COUNT_BITS +: COUNT_BITS]),
    .out_entry        (part_out_entry[0*BEAT_BITS +: BEAT_BITS]),
    .out_credit       (part_out_credit[0]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (part_scan_out[1*8 +: 8]),
    .scan_out         (part_scan_out[0*8 +: 8])
  );

  swa_part u_part1 (
    .clk              (group_clk[0]),
    .rst_n            (part_rst_n[1]),
    .in_valid         (lane_valid[1]),
    .in_data          (lane_data[1*LANE_BITS +: LANE_BITS]),
    .in_tag           (lane_tag[1*TAG_BITS +: TAG_BITS]),
    .in_space         (lane_space[1]),
    .cfg_stride       (part_stride[1]),
    .busy             (part_busy[1]),
    .bist_start       (part_bist_start[1]),
    .bist_busy        (part_bist_busy[1]),
    .bist_done        (part_bist_done[1]),
    .bist_fail        (part_bist_fail[1]),
    .bist_fail_map    (part_bist_fail_map[1*MACROS +: MACROS]),
    .out_valid        (part_out_valid[1]),
    .out_last         (part_out_last[1]),
    .out_count        (part_out_count[1*COUNT_BITS +: COUNT_BITS]),
    .out_entry        (part_out_entry[1*BEAT_BITS +: BEAT_BITS]),
    .out_credit       (part_out_credit[1]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (part_scan_out[2*8 +: 8]),
    .scan_out         (part_scan_out[1*8 +: 8])
  );

  swa_part u_part2 (
    .clk              (group_clk[1]),
    .rst_n            (part_rst_n[2]),
    .in_valid         (lane_valid[2]),
    .in_data          (lane_data[2*LANE_BITS +: LANE_BITS]),
    .in_tag           (lane_tag[2*TAG_BITS +: TAG_BITS]),
    .in_space         (lane_space[2]),
    .cfg_stride       (part_stride[2]),
    .busy             (part_busy[2]),
    .bist_start       (part_bist_start[2]),
    .bist_busy        (part_bist_busy[2]),
    .bist_done        (part_bist_done[2]),
    .bist_fail        (part_bist_fail[2]),
    .bist_fail_map    (part_bist_fail_map[2*MACROS +: MACROS]),
    .out_valid        (part_out_valid[2]),
    .out_last         (part_out_last[2]),
    .out_count        (part_out_count[2*COUNT_BITS +: COUNT_BITS]),
    .out_entry        (part_out_entry[2*BEAT_BITS +: BEAT_BITS]),
    .out_credit       (part_out_credit[2]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (part_scan_out[3*8 +: 8]),
    .scan_out         (part_scan_out[2*8 +: 8])
  );

  swa_part u_part3 (
    .clk              (group_clk[1]),
    .rst_n            (part_rst_n[3]),
    .in_valid         (lane_valid[3]),
    .in_data          (lane_data[3*LANE_BITS +: LANE_BITS]),
    .in_tag           (lane_tag[3*TAG_BITS +: TAG_BITS]),
    .in_space         (lane_space[3]),
    .cfg_stride       (part_stride[3]),
    .busy             (part_busy[3]),
    .bist_start       (part_bist_start[3]),
    .bist_busy        (part_bist_busy[3]),
    .bist_done        (part_bist_done[3]),
    .bist_fail        (part_bist_fail[3]),
    .bist_fail_map    (part_bist_fail_map[3*MACROS +: MACROS]),
    .out_valid        (part_out_valid[3]),
    .out_last         (part_out_last[3]),
    .out_count        (part_out_count[3*COUNT_BITS +: COUNT_BITS]),
    .out_entry        (part_out_entry[3*BEAT_BITS +: BEAT_BITS]),
    .out_credit       (part_out_credit[3]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (part_scan_out[4*8 +: 8]),
    .scan_out         (part_scan_out[3*8 +: 8])
  );

  swa_part u_part4 (
    .clk              (group_clk[2]),
    .rst_n            (part_rst_n[4]),
    .in_valid         (lane_valid[4]),
    .in_data          (lane_data[4*LANE_BITS +: LANE_BITS]),
    .in_tag           (lane_tag[4*TAG_BITS +: TAG_BITS]),
    .in_space         (lane_space[4]),
    .cfg_stride       (part_stride[4]),
    .busy             (part_busy[4]),
    .bist_start       (part_bist_start[4]),
    .bist_busy        (part_bist_busy[4]),
    .bist_done        (part_bist_done[4]),
    .bist_fail        (part_bist_fail[4]),
    .bist_fail_map    (part_bist_fail_map[4*MACROS +: MACROS]),
    .out_valid        (part_out_valid[4]),
    .out_last         (part_out_last[4]),
    .out_count        (part_out_count[4*COUNT_BITS +: COUNT_BITS]),
    .out_entry        (part_out_entry[4*BEAT_BITS +: BEAT_BITS]),
    .out_credit       (part_out_credit[4]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (part_scan_out[5*8 +: 8]),
    .scan_out         (part_scan_out[4*8 +: 8])
  );

  swa_part u_part5 (
    .clk              (group_clk[2]),
    .rst_n            (part_rst_n[5]),
    .in_valid         (lane_valid[5]),
    .in_data          (lane_data[5*LANE_BITS +: LANE_BITS]),
    .in_tag           (lane_tag[5*TAG_BITS +: TAG_BITS]),
    .in_space         (lane_space[5]),
    .cfg_stride       (part_stride[5]),
    .busy             (part_busy[5]),
    .bist_start       (part_bist_start[5]),
    .bist_busy        (part_bist_busy[5]),
    .bist_done        (part_bist_done[5]),
    .bist_fail        (part_bist_fail[5]),
    .bist_fail_map    (part_bist_fail_map[5*MACROS +: MACROS]),
    .out_valid        (part_out_valid[5]),
    .out_last         (part_out_last[5]),
    .out_count        (part_out_count[5*COUNT_BITS +: COUNT_BITS]),
    .out_entry        (part_out_entry[5*BEAT_BITS +: BEAT_BITS]),
    .out_credit       (part_out_credit[5]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (part_scan_out[6*8 +: 8]),
    .scan_out         (part_scan_out[5*8 +: 8])
  );

  swa_part u_part6 (
    .clk              (group_clk[3]),
    .rst_n            (part_rst_n[6]),
    .in_valid         (lane_valid[6]),
    .in_data          (lane_data[6*LANE_BITS +: LANE_BITS]),
    .in_tag           (lane_tag[6*TAG_BITS +: TAG_BITS]),
    .in_space         (lane_space[6]),
    .cfg_stride       (part_stride[6]),
    .busy             (part_busy[6]),
    .bist_start       (part_bist_start[6]),
    .bist_busy        (part_bist_busy[6]),
    .bist_done        (part_bist_done[6]),
    .bist_fail        (part_bist_fail[6]),
    .bist_fail_map    (part_bist_fail_map[6*MACROS +: MACROS]),
    .out_valid        (part_out_valid[6]),
    .out_last         (part_out_last[6]),
    .out_count        (part_out_count[6*COUNT_BITS +: COUNT_BITS]),
    .out_entry        (part_out_entry[6*BEAT_BITS +: BEAT_BITS]),
    .out_credit       (part_out_credit[6]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (part_scan_out[7*8 +: 8]),
    .scan_out         (part_scan_out[6*8 +: 8])
  );

  swa_part u_part7 (
    .clk              (group_clk[3]),
    .rst_n            (part_rst_n[7]),
    .in_valid         (lane_valid[7]),
    .in_data          (lane_data[7*LANE_BITS +: LANE_BITS]),
    .in_tag           (lane_tag[7*TAG_BITS +: TAG_BITS]),
    .in_space         (lane_space[7]),
    .cfg_stride       (part_stride[7]),
    .busy             (part_busy[7]),
    .bist_start       (part_bist_start[7]),
    .bist_busy        (part_bist_busy[7]),
    .bist_done        (part_bist_done[7]),
    .bist_fail        (part_bist_fail[7]),
    .bist_fail_map    (part_bist_fail_map[7*MACROS +: MACROS]),
    .out_valid        (part_out_valid[7]),
    .out_last         (part_out_last[7]),
    .out_count        (part_out_count[7*COUNT_BITS +: COUNT_BITS]),
    .out_entry        (part_out_entry[7*BEAT_BITS +: BEAT_BITS]),
    .out_credit       (part_out_credit[7]),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (part_scan_out[7*8 +: 8])
  );

  // ===========================================================================
  // Scan
  // ===========================================================================

  assign scan_out = 8'd0;

endmodule
