// ---------------------------------------------------------------------------
// xcheck_tb.sv  Unknown-value check of swa_top outputs
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int LANES      = 8;
  localparam int LANE_BITS  = 72;
  localparam int COUNT_BITS = 5;
  localparam int BEAT_BITS  = 240;

  localparam real CLK_PERIOD  = 1.0;
  localparam real HCLK_PERIOD = 2.5;
  localparam real HCLK_PHASE  = 0.37;
  localparam real DRIVE_DELAY = 0.2;
  localparam real TIMEOUT     = 2000.0;

  localparam int CORE_RESET_CYCLES = 20;
  localparam int HOST_RESET_CYCLES = 10;
  localparam int RUN_CYCLES        = 400;
  localparam int READ_CYCLE        = 200;

  // rst_n passes two synchroniser flops, then the top's reset registers, and
  // the output registers load from state out of reset at the fourth clk edge
  // after rst_n rises. hresetn is synchronous to hclk, so the AHB outputs
  // leave reset at the first hclk edge after it rises.
  localparam int CORE_RELEASE_EDGES = 4;
  localparam int HOST_RELEASE_EDGES = 1;

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [1:0]  HTRANS_IDLE = 2'd0;
  localparam logic [1:0]  HTRANS_NSEQ = 2'd2;
  localparam logic [2:0]  HSIZE_WORD  = 3'b010;
  localparam logic [15:0] ID_CODE     = 16'h5357;

  // ===========================================================================
  // Design
  // ===========================================================================

  logic                        clk;
  logic                        rst_n;
  logic                        in_valid;
  logic                        in_ready;
  logic [LANES*LANE_BITS-1:0]  in_data;
  logic [LANES-1:0]            out_valid;
  logic [LANES-1:0]            out_last;
  logic [LANES*COUNT_BITS-1:0] out_count;
  logic [LANES*BEAT_BITS-1:0]  out_entry;
  logic [LANES-1:0]            out_credit;
  logic                        hclk;
  logic                        hresetn;
  logic                        hsel;
  logic [11:0]                 haddr;
  logic [1:0]                  htrans;
  logic                        hwrite;
  logic [2:0]                  hsize;
  logic [31:0]                 hwdata;
  logic                        hready;
  logic                        hreadyout;
  logic                        hresp;
  logic [31:0]                 hrdata;
  logic                        test_mode;
  logic                        scan_en;
  logic [7:0]                  scan_in;
  logic [7:0]                  scan_out;

  swa_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .out_valid  (out_valid),
    .out_last   (out_last),
    .out_count  (out_count),
    .out_entry  (out_entry),
    .out_credit (out_credit),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ===========================================================================
  // Clocks and inputs
  // ===========================================================================

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    hclk = 1'b0;
    #(HCLK_PHASE);
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  initial begin
    rst_n      = 1'b0;
    hresetn    = 1'b0;
    in_valid   = 1'b0;
    in_data    = '0;
    out_credit = '0;
    hsel       = 1'b0;
    haddr      = 12'h000;
    htrans     = HTRANS_IDLE;
    hwrite     = 1'b0;
    hsize      = HSIZE_WORD;
    hwdata     = 32'd0;
    hready     = 1'b1;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = 8'd0;
  end

  // ===========================================================================
  // Verdict
  // ===========================================================================

  bit done = 1'b0;

  task automatic fail(input string message);
    if (!done) begin
      done = 1'b1;
      $display("XCHECK FAILED: %s at %0.3f ns", message, $realtime);
      $fatal(0);
    end
  endtask

  initial begin
    #(TIMEOUT);
    fail("time-out");
  end

  // ===========================================================================
  // Reset phases
  // ===========================================================================

  int core_edges_in_reset  = 0;
  int core_edges_released  = 0;
  int host_edges_in_reset  = 0;
  int host_edges_released  = 0;
  int checked_cycles       = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_edges_in_reset <= core_edges_in_reset + 1;
      core_edges_released <= 0;
    end else begin
      core_edges_released <= core_edges_released + 1;
    end
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      host_edges_in_reset <= host_edges_in_reset + 1;
      host_edges_released <= 0;
    end else begin
      host_edges_released <= host_edges_released + 1;
    end
  end

  // ===========================================================================
  // Output checks
  // ===========================================================================

  function automatic string show(input logic [63:0] value, input int width);
    string text;
    text = $sformatf("%0d'b", width);
    for (int i = width - 1; i >= 0; i--) begin
      if (value[i] === 1'b0)
        text = {text, "0"};
      else if (value[i] === 1'b1)
        text = {text, "1"};
      else if (value[i] === 1'bz)
        text = {text, "z"};
      else
        text = {text, "x"};
    end
    return text;
  endfunction

  function automatic logic [63:0] mask(input int width);
    return (64'd1 << width) - 64'd1;
  endfunction

  task automatic check_known(input string name, input logic [63:0] value, input int width);
    if ($isunknown(value & mask(width)))
      fail($sformatf("%s is %s", name, show(value, width)));
  endtask

  task automatic check_value(input string name, input logic [63:0] value, input int width,
                             input logic [63:0] expected, input string reason);
    if ((value & mask(width)) !== (expected & mask(width)))
      fail($sformatf("%s is %s, %s", name, show(value, width), reason));
  endtask

  // Outputs are sampled in the middle of each clk cycle, which also visits
  // every hclk cycle at least twice. scan_out is only checked for unknowns,
  // because it is tied low in the RTL but drives a chain after scan
  // insertion.
  bit core_in_reset;
  bit host_in_reset;

  always @(negedge clk) begin
    core_in_reset = !rst_n || core_edges_released < CORE_RELEASE_EDGES;
    host_in_reset = !hresetn || host_edges_released < HOST_RELEASE_EDGES;

    // Reset values
    if (core_in_reset && core_edges_in_reset >= 1)
      check_value("in_ready", in_ready, 1, 1'b0, "low from the first clk edge of rst_n");
    if (core_in_reset && core_edges_in_reset >= 2)
      check_value("out_valid", out_valid, LANES, '0, "low from the second clk edge of rst_n");
    if (host_in_reset && host_edges_in_reset >= 1) begin
      check_value("hreadyout", hreadyout, 1, 1'b1, "high while hresetn is asserted");
      check_value("hresp", hresp, 1, 1'b0, "OKAY while hresetn is asserted");
    end

    // Known after release
    // The interface lets out_last and out_count stay unknown until the first
    // beat. They are checked all the same, because the partition clears its
    // output registers at reset and the top's registers copy them.
    if (!core_in_reset) begin
      check_known("in_ready", in_ready, 1);
      check_known("out_valid", out_valid, LANES);
      check_known("out_last", out_last, LANES);
      check_known("out_count", out_count, LANES * COUNT_BITS);
      check_known("scan_out", scan_out, 8);
      checked_cycles = checked_cycles + 1;
    end
    if (!host_in_reset) begin
      check_known("hreadyout", hreadyout, 1);
      check_known("hresp", hresp, 1);
    end
  end

  // ===========================================================================
  // AHB-Lite read
  // ===========================================================================

  task automatic read_register(input string name, input logic [11:0] address, output logic [31:0] data);
    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel   = 1'b1;
    haddr  = address;
    htrans = HTRANS_NSEQ;
    hwrite = 1'b0;

    @(posedge hclk);
    #(DRIVE_DELAY);
    hsel   = 1'b0;
    haddr  = 12'h000;
    htrans = HTRANS_IDLE;

    @(negedge hclk);
    check_value({"hreadyout in the read of ", name}, hreadyout, 1, 1'b1, "a read has no wait state");
    check_value({"hresp in the read of ", name}, hresp, 1, 1'b0, "a read completes OKAY");
    check_known({"hrdata of ", name}, hrdata, 32);
    data = hrdata;
    @(posedge hclk);
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  logic [31:0] id;
  logic [31:0] status;

  initial begin
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (HOST_RESET_CYCLES) @(posedge hclk);
        #(DRIVE_DELAY);
        hresetn = 1'b1;
      end
    join

    wait (checked_cycles == READ_CYCLE);
    read_register("ID", ADDR_ID, id);
    read_register("STATUS", ADDR_STATUS, status);
    if (id[31:16] !== ID_CODE)
      fail($sformatf("ID reads 0x%08h", id));

    wait (checked_cycles == RUN_CYCLES);
    done = 1'b1;
    $display("XCHECK PASSED: in_ready, out_valid, out_last, out_count, hreadyout, hresp and scan_out known for %0d clk cycles after reset, ID 0x%08h, STATUS 0x%08h",
             RUN_CYCLES, id, status);
    $finish;
  end

endmodule
