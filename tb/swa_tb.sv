// ---------------------------------------------------------------------------
// swa_tb.sv  Self-checking testbench of swa_top
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module swa_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int LANES          = 8;
  localparam int LANE_BITS      = 72;
  localparam int ENTRY_BITS     = 15;
  localparam int BEAT_ENTRIES   = 16;
  localparam int BEAT_BITS      = ENTRY_BITS * BEAT_ENTRIES;
  localparam int TILE_COLS      = 32;
  localparam int CREDIT_DEPTH   = 24;
  localparam int MAX_TURNAROUND = 8;
  localparam int MAX_WIDTH      = 256;
  localparam int MAX_ROWS       = 32;
  localparam int LATENCY_LIMIT  = 11;
  localparam int BIST_CYCLES    = 5125;
  localparam int BIST_MARGIN    = 100;
  localparam int SHIFTS         = 1200;

  localparam real SHIFT_PERIOD_NS = 2.5;
  localparam real SHIFT_HIGH_NS   = 0.4;

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_GEOMETRY     = 12'h008;
  localparam logic [11:0] ADDR_STATUS       = 12'h00C;
  localparam logic [11:0] ADDR_BIST_CTRL    = 12'h010;
  localparam logic [11:0] ADDR_BIST_STATUS  = 12'h014;
  localparam logic [11:0] ADDR_BIST_FAIL0   = 12'h018;
  localparam logic [11:0] ADDR_BIST_FAIL1   = 12'h01C;
  localparam logic [11:0] ADDR_INPUT_COUNT  = 12'h020;
  localparam logic [11:0] ADDR_WINDOW_COUNT = 12'h024;

  localparam int STATUS_BUSY        = 0;
  localparam int STATUS_CONFIGURED  = 1;
  localparam int STATUS_CORE_RESET  = 2;
  localparam int STATUS_CORE_ENABLE = 3;
  localparam int STATUS_PENDING     = 4;

  localparam int DENSE    = 0;
  localparam int SPARSE   = 1;
  localparam int MIXED    = 2;

  localparam int CREDIT_AUTO   = 0;
  localparam int CREDIT_MANUAL = 1;

  // ---------------------------------------------------------------------------
  // Ports of the design
  // ---------------------------------------------------------------------------

  logic                       clk;
  logic                       rst_n;
  logic                       in_valid;
  logic                       in_ready;
  logic [LANES*LANE_BITS-1:0] in_data;
  logic [LANES-1:0]           out_valid;
  logic [LANES-1:0]           out_last;
  logic [LANES*5-1:0]         out_count;
  logic [LANES*BEAT_BITS-1:0] out_entry;
  logic [LANES-1:0]           out_credit;
  logic                       hclk;
  logic                       hresetn;
  logic                       hsel;
  logic [11:0]                haddr;
  logic [1:0]                 htrans;
  logic                       hwrite;
  logic [2:0]                 hsize;
  logic [31:0]                hwdata;
  logic                       hready;
  logic                       hreadyout;
  logic                       hresp;
  logic [31:0]                hrdata;
  logic                       test_mode;
  logic                       scan_en;
  logic [7:0]                 scan_in;
  logic [7:0]                 scan_out;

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

  assign hready = hreadyout;

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  string   test_name;
  bit      trace;
  realtime clk_period;
  int      tile_rows;
  longint  edge_count;
  bit      monitor_on;
  int      seed;

  // $finish ends the run after the current time step, so later reports
  // in the same step are suppressed.
  bit failed = 1'b0;

  function automatic void fail(input string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("ERROR at %0.3f ns, clk edge %0d: %s", $realtime, edge_count, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  // Progress lines stop at the first error, so BENCH FAIL stays last
  function automatic void note(input string text);
    if (!failed)
      $display("%s", text);
  endfunction

  function automatic void figure(input string name, input longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // The shift run ignores +period_ns and drives clk as the tester does in
  // shift, 2.5 ns with 0.4 ns high, so that the group edges stay 2.1 ns apart.
  // clk_stop holds clk low from its next rising edge on. The edges keep
  // their times, so that clk restarts on its own grid away from hclk.
  bit clk_stop;

  initial begin
    real   period_ns;
    string name;
    bit    phase;
    period_ns = 1.0;
    clk_stop  = 1'b0;
    phase     = 1'b0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    if ($value$plusargs("test=%s", name) && name == "shift") begin
      clk_period = SHIFT_PERIOD_NS;
      forever begin
        #(SHIFT_PERIOD_NS - SHIFT_HIGH_NS) clk = 1'b1;
        #(SHIFT_HIGH_NS) clk = 1'b0;
      end
    end
    else begin
      clk_period = period_ns;
      forever begin
        #(clk_period / 2.0);
        phase = ~phase;
        clk   = phase & ~clk_stop;
      end
    end
  end

  // In capture and shift conditions the register file runs on the group 0
  // clock, so hclk stays low and the bus follows clk.
  bit  bus_on_clk;
  wire bus_clock = bus_on_clk ? clk : hclk;

  // hclk starts 0.37 ns late, so no hclk edge meets a clk edge at 1 ns.
  initial begin
    string name;
    bus_on_clk = $value$plusargs("test=%s", name) && (name == "test_mode" || name == "shift");
    hclk = 1'b0;
    if (!bus_on_clk) begin
      #0.37;
      forever #1.25 hclk = ~hclk;
    end
  end

  initial edge_count = 0;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------------

  // Reads and decode errors complete without wait states. A control write
  // (CTRL, GEOMETRY, BIST_CTRL) may add one OKAY wait state before it
  // completes or starts the two-cycle ERROR response.
  function automatic void ahb_address(input bit write, input logic [11:0] address, input logic [2:0] size);
    hsel   = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr  = address;
    hsize  = size;
  endfunction

  task automatic ahb_data(input bit write, input logic [31:0] write_data,
                          output logic [31:0] read_data, output bit error);
    bit previous_wait_error;
    bit previous_wait;
    int wait_states;
    int okay_waits;
    int allowed_waits;

    previous_wait       = 1'b0;
    previous_wait_error = 1'b0;
    wait_states         = 0;
    okay_waits          = 0;
    allowed_waits       = (write && (haddr == ADDR_CTRL || haddr == ADDR_GEOMETRY || haddr == ADDR_BIST_CTRL) &&
                           hsize == 3'b010) ? 1 : 0;
    @(negedge bus_clock);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    if (write)
      hwdata = write_data;

    // The response may depend on hwdata, so it is sampled a quarter of a
    // clk period or 0.6 ns of hclk later.
    #(bus_on_clk ? clk_period / 4.0 : 0.6);
    while (hreadyout !== 1'b1) begin
      if (hresp !== 1'b1)
        okay_waits++;
      if (previous_wait_error && hresp !== 1'b1)
        fail($sformatf("transfer to 0x%03h drops hresp within its ERROR response", haddr));
      previous_wait       = 1'b1;
      previous_wait_error = (hresp === 1'b1);
      wait_states++;
      if (wait_states > 16)
        fail("AHB transfer never completes");
      @(negedge bus_clock);
      #(bus_on_clk ? clk_period / 4.0 : 0.6);
    end
    read_data = hrdata;
    error     = (hresp === 1'b1);
    if (error && !(previous_wait && previous_wait_error && wait_states == okay_waits + 1))
      fail($sformatf("ERROR response to address 0x%03h is not the two-cycle response", haddr));
    if (!error && wait_states != okay_waits)
      fail($sformatf("OKAY response to address 0x%03h follows an ERROR cycle", haddr));
    if (okay_waits > allowed_waits)
      fail($sformatf("%s of 0x%03h has %0d wait states", write ? "write" : "read", haddr, okay_waits));
    @(posedge bus_clock);
  endtask

  // One process drives the bus, so the transfer tasks stay small where
  // they are used.
  bit          request_toggle;
  bit          done_toggle;
  bit          request_write;
  bit          request_release;
  bit          request_core_release;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [2:0]  request_size;
  logic [31:0] result_data;
  bit          result_error;

  initial begin
    request_toggle = 1'b0;
    done_toggle    = 1'b0;
    forever begin
      @(negedge bus_clock);
      if (request_toggle != done_toggle) begin
        if (request_release)
          hresetn = 1'b1;
        if (request_core_release) begin
          rst_n = 1'b1;
          note_core_release();
        end
        ahb_address(request_write, request_address, request_size);
        @(posedge bus_clock);
        ahb_data(request_write, request_data, result_data, result_error);
        if (trace)
          $display("%0.3f ns: AHB %s 0x%03h data 0x%08h %s", $realtime, request_write ? "write" : "read ",
                   request_address, request_write ? request_data : result_data, result_error ? "ERROR" : "OKAY");
        done_toggle = request_toggle;
      end
    end
  end

  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              input logic [2:0] size, output logic [31:0] read_data, output bit error);
    request_write   = write;
    request_address = address;
    request_data    = write_data;
    request_size    = size;
    request_toggle  = ~request_toggle;
    wait (done_toggle == request_toggle);
    read_data       = result_data;
    error           = result_error;
    request_release      = 1'b0;
    request_core_release = 1'b0;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, 3'b010, unused, error);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    ahb_transfer(1'b0, address, 32'h0, 3'b010, data, error);
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input bit expect_error,
                              input string context_text);
    bit error;
    ahb_write(address, data, error);
    if (error != expect_error)
      fail($sformatf("%s: write 0x%08h to 0x%03h gave %s, expected %s", context_text, data, address,
                     error ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic read_okay(input logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_read(address, data, error);
    if (error)
      fail($sformatf("read of 0x%03h gave ERROR", address));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                             input string context_text);
    logic [31:0] data;
    read_okay(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: read 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h", context_text, address,
                     data, value, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    read_okay(ADDR_STATUS, status);
  endtask

  // Poll STATUS until (STATUS & mask) == value
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string context_text);
    logic [31:0] status;
    int          polls;
    polls = 0;
    read_status(status);
    while ((status & mask) != value) begin
      polls++;
      if (polls > 400)
        fail($sformatf("%s: STATUS stays 0x%08h, waiting for 0x%08h under mask 0x%08h", context_text, status,
                       value, mask));
      read_status(status);
    end
  endtask

  task automatic wait_settled(input string context_text);
    wait_status(32'h1 << STATUS_PENDING, 32'h0, context_text);
  endtask

  task automatic wait_idle_disabled(input string context_text);
    wait_status((32'h1 << STATUS_PENDING) | (32'h1 << STATUS_BUSY) | (32'h1 << STATUS_CORE_ENABLE) |
                (32'h1 << STATUS_CORE_RESET), 32'h0, context_text);
  endtask

  // ---------------------------------------------------------------------------
  // Image and expected beats
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic                 last;
    logic [4:0]           count;
    logic [BEAT_BITS-1:0] entries;
    logic [31:0]          window;
  } beat_t;

  // The image and its expected beats live in a class, because Verilator
  // copies module tasks into every place that calls them.
  class image_model;
    int tile_rows;
    int width_tiles;
    int height_tiles;
    int stride;
    int image_width;
    int image_height;
    int image_beats;

    logic [7:0] bitmap [LANES][MAX_ROWS*MAX_WIDTH];
    logic [7:0] values [LANES][MAX_ROWS*MAX_WIDTH][8];

    beat_t  expected_beats    [LANES][$];
    int     window_group      [LANES][$];
    int     window_beats      [LANES][$];
    int     window_row        [LANES][$];
    int     window_col        [LANES][$];
    longint window_first_edge [LANES][$];
    longint window_last_edge  [LANES][$];
    int     windows_expected  [LANES];

    function new();
      tile_rows    = 8;
      width_tiles  = 1;
      height_tiles = 1;
      stride       = 1;
    endfunction

    function bit set_geometry(input int rows, input int width, input int height, input int stride_value);
      tile_rows    = rows;
      width_tiles  = width;
      height_tiles = height;
      stride       = stride_value;
      image_width  = width * TILE_COLS;
      image_height = height * rows;
      image_beats  = image_width * image_height;
      return image_height <= MAX_ROWS;
    endfunction

    function void random_pixel(input int lane, input int density, input int row, input int col);
      int         nonzeros;
      int         placed;
      logic [7:0] map;
      int         position;

      case (density)
        DENSE:
          nonzeros = 8;
        SPARSE:
          // One position in every 3 x 3 block may carry up to eight values and
          // the rest at most one, so no window holds more than 16.
          if (row % 3 == 0 && col % 3 == 0)
            nonzeros = ($urandom_range(0, 3) == 0) ? 8 : $urandom_range(0, 8);
          else
            nonzeros = $urandom_range(0, 1);
        default:
          nonzeros = $urandom_range(0, 8);
      endcase

      map    = 8'h00;
      placed = 0;
      while (placed < nonzeros) begin
        int channel;
        channel = $urandom_range(0, 7);
        if (!map[channel]) begin
          map[channel] = 1'b1;
          placed++;
        end
      end

      position = row*MAX_WIDTH + col;
      bitmap[lane][position] = map;
      for (int j = 0; j < 8; j++)
        values[lane][position][j] = (j < nonzeros) ? 8'($urandom_range(1, 255)) : 8'h00;
    endfunction

    function void make_image(input int density);
      for (int lane = 0; lane < LANES; lane++) begin
        for (int row = 0; row < image_height; row++) begin
          for (int col = 0; col < image_width; col++)
            random_pixel(lane, density, row, col);
        end
      end
    endfunction

    function bit is_anchor(input int row, input int col);
      if (row < 1 || row > image_height || col < 1 || col > image_width)
        return 0;
      if (stride == 2 && (row % 2 == 0 || col % 2 == 0))
        return 0;
      return 1;
    endfunction

    function bit inside_image(input int row, input int col);
      return row >= 0 && col >= 0 && row < image_height && col < image_width;
    endfunction

    function void add_window(input int lane, input int row, input int col, input int group);
      logic [ENTRY_BITS-1:0] entries [$];
      int                    beats;
      int                    window;

      for (int tap = 0; tap < 9; tap++) begin
        int tap_row;
        int tap_col;
        int position;
        int packed_index;
        tap_row = row - 2 + tap / 3;
        tap_col = col - 2 + tap % 3;
        if (inside_image(tap_row, tap_col)) begin
          position     = tap_row*MAX_WIDTH + tap_col;
          packed_index = 0;
          for (int channel = 0; channel < 8; channel++) begin
            if (bitmap[lane][position][channel]) begin
              entries.push_back({4'(tap), 3'(channel), values[lane][position][packed_index]});
              packed_index++;
            end
          end
        end
      end

      beats  = (entries.size() == 0) ? 1 : (entries.size() + BEAT_ENTRIES - 1) / BEAT_ENTRIES;
      window = window_group[lane].size();
      for (int beat = 0; beat < beats; beat++) begin
        beat_t expected;
        int    count;
        count            = entries.size() - BEAT_ENTRIES*beat;
        count            = (count > BEAT_ENTRIES) ? BEAT_ENTRIES : count;
        expected.last    = (beat == beats - 1);
        expected.count   = 5'(count);
        expected.entries = '0;
        expected.window  = window;
        for (int k = 0; k < count; k++)
          expected.entries[ENTRY_BITS*k +: ENTRY_BITS] = entries[BEAT_ENTRIES*beat + k];
        expected_beats[lane].push_back(expected);
      end
      window_group[lane].push_back(group);
      window_beats[lane].push_back(beats);
      window_row[lane].push_back(row);
      window_col[lane].push_back(col);
      window_first_edge[lane].push_back(-1);
      window_last_edge[lane].push_back(-1);
      windows_expected[lane]++;
    endfunction

    // Group numbers: tile (t, k) is t*(width_tiles+1)+k, the zero column of
    // tile row t is t*(width_tiles+1)+width_tiles, and the final pass is last.
    function int tile_group(input int tile_row, input int tile);
      return tile_row * (width_tiles + 1) + tile;
    endfunction

    function int final_group();
      return height_tiles * (width_tiles + 1);
    endfunction

    // Returns the number of lanes whose window count differs from the formula
    function int expect_image();
      int rows [$];
      int cols [$];
      int groups [$];
      int formula;
      int wrong;

      // Anchors in issue order
      for (int tile_row = 0; tile_row < height_tiles; tile_row++) begin
        for (int tile = 0; tile < width_tiles; tile++) begin
          for (int col = tile*TILE_COLS; col < (tile + 1)*TILE_COLS; col++) begin
            for (int row = tile_row*tile_rows; row < (tile_row + 1)*tile_rows; row++) begin
              if (is_anchor(row, col)) begin
                rows.push_back(row);
                cols.push_back(col);
                groups.push_back(tile_group(tile_row, tile));
              end
            end
          end
        end
        for (int row = tile_row*tile_rows; row < (tile_row + 1)*tile_rows; row++) begin
          if (is_anchor(row, image_width)) begin
            rows.push_back(row);
            cols.push_back(image_width);
            groups.push_back(tile_group(tile_row, width_tiles));
          end
        end
      end
      for (int col = 1; col <= image_width; col++) begin
        if (is_anchor(image_height, col)) begin
          rows.push_back(image_height);
          cols.push_back(col);
          groups.push_back(final_group());
        end
      end

      // Window count
      formula = (stride == 1) ? image_width * image_height :
                ((image_width + 1) / 2) * ((image_height + 1) / 2);
      wrong = (rows.size() != formula);

      for (int lane = 0; lane < LANES; lane++) begin
        for (int window = 0; window < rows.size(); window++)
          add_window(lane, rows[window], cols[window], groups[window]);
      end
      return wrong;
    endfunction

    function void clear();
      for (int lane = 0; lane < LANES; lane++) begin
        expected_beats[lane].delete();
        window_group[lane].delete();
        window_beats[lane].delete();
        window_row[lane].delete();
        window_col[lane].delete();
        window_first_edge[lane].delete();
        window_last_edge[lane].delete();
        windows_expected[lane] = 0;
      end
    endfunction

    // Store position of the index-th beat of the stream
    function int stream_position(input int index);
      int tiles_in_row;
      int tile_row;
      int tile;
      int rest;
      tiles_in_row = TILE_COLS * tile_rows;
      tile_row = index / (tiles_in_row * width_tiles);
      rest     = index % (tiles_in_row * width_tiles);
      tile     = rest / tiles_in_row;
      rest     = rest % tiles_in_row;
      return (tile_row*tile_rows + rest % tile_rows) * MAX_WIDTH + tile*TILE_COLS + rest / tile_rows;
    endfunction

    function void load_word(input int index, input logic [LANES*LANE_BITS-1:0] word);
      int position;
      position = stream_position(index);
      for (int lane = 0; lane < LANES; lane++) begin
        bitmap[lane][position] = word[lane*LANE_BITS +: 8];
        for (int j = 0; j < 8; j++)
          values[lane][position][j] = word[lane*LANE_BITS + 8 + 8*j +: 8];
      end
    endfunction

    function logic [LANES*LANE_BITS-1:0] stream_word(input int index);
      logic [LANES*LANE_BITS-1:0] word;
      int position;
      position = stream_position(index);
      for (int lane = 0; lane < LANES; lane++) begin
        word[lane*LANE_BITS +: 8] = bitmap[lane][position];
        for (int j = 0; j < 8; j++)
          word[lane*LANE_BITS + 8 + 8*j +: 8] = values[lane][position][j];
      end
      return word;
    endfunction
  endclass

  image_model image = new();
  int         windows_seen        [LANES];
  int         beats_seen          [LANES];
  int         max_occupancy       [LANES];
  longint     windows_since_reset [LANES];

  task automatic set_geometry(input int width, input int height, input int stride_value);
    if (!image.set_geometry(tile_rows, width, height, stride_value))
      fail("image taller than the bench's store");
  endtask

  task automatic expect_image();
    if (image.expect_image() != 0)
      fail("the bench's anchors differ from the window count");
  endtask

  function automatic void clear_expected();
    image.clear();
    for (int lane = 0; lane < LANES; lane++) begin
      windows_seen[lane]  = 0;
      beats_seen[lane]    = 0;
      max_occupancy[lane] = 0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Cases written by the reference model
  // ---------------------------------------------------------------------------

  localparam int CASE_BEATS     = 4096;
  localparam int CASE_LANE_BEATS = 16384;
  localparam int CASE_BEAT_BITS = 1 + 5 + BEAT_BITS;

  logic [31:0]                case_header [0:15];
  logic [LANES*LANE_BITS-1:0] case_input  [0:CASE_BEATS-1];
  logic [CASE_BEAT_BITS-1:0]  case_beats  [0:CASE_LANE_BEATS-1];

  // Loads a case into the image and checks that the model's beats equal the
  // bench's own, so either can be trusted for the run.
  task automatic load_case(input string name);
    string path;
    int    first [LANES];

    path = {"tests/cases/", name};
    case_header = '{default: 32'hFFFF_FFFF};
    $readmemh({path, "_header.hex"}, case_header);
    if (case_header[3] == 32'hFFFF_FFFF)
      fail($sformatf("%s_header.hex cannot be read", path));
    if (case_header[3] != 32'(tile_rows))
      fail($sformatf("%s was written for TILE_ROWS %0d, the design has %0d", path, case_header[3], tile_rows));
    if (case_header[4] > CASE_BEATS)
      fail($sformatf("%s has more input beats than the bench holds", path));
    configure(case_header[0], case_header[1], case_header[2] + 1);
    if (case_header[4] != 32'(image.image_beats))
      fail($sformatf("%s header does not match its geometry", path));

    $readmemh({path, "_input.hex"}, case_input);
    for (int index = 0; index < image.image_beats; index++)
      image.load_word(index, case_input[index]);
    for (int lane = 0; lane < LANES; lane++)
      first[lane] = image.expected_beats[lane].size();
    expect_image();

    for (int lane = 0; lane < LANES; lane++) begin
      int beats;
      beats = image.expected_beats[lane].size() - first[lane];
      if (case_header[5] != 32'(image.windows_expected[lane]))
        fail($sformatf("%s lane %0d: %0d windows in the model, %0d in the bench", path, lane, case_header[5],
                       image.windows_expected[lane]));
      if (case_header[6 + lane] != 32'(beats) || beats > CASE_LANE_BEATS)
        fail($sformatf("%s lane %0d: %0d beats in the model, %0d in the bench", path, lane, case_header[6 + lane],
                       beats));
      $readmemh($sformatf("%s_lane%0d.hex", path, lane), case_beats);
      for (int beat = 0; beat < beats; beat++) begin
        beat_t expected;
        expected = image.expected_beats[lane][first[lane] + beat];
        if (case_beats[beat] !== {expected.last, expected.count, expected.entries})
          fail($sformatf("%s lane %0d beat %0d: the model's beat differs from the bench's, window anchor (%0d, %0d)",
                         path, lane, beat, image.window_row[lane][expected.window],
                         image.window_col[lane][expected.window]));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Input driver
  // ---------------------------------------------------------------------------

  int     throttle_percent;
  bit     input_abort;
  bit     input_restart;
  bit     sending;
  longint beats_accepted_since_reset;
  longint first_accept_edge;

  // Drive the image's beats from the next negedge. in_ready is a register, so
  // the value seen when a beat is driven is the one that the next rising
  // edge samples.
  task automatic send_image();
    int index;
    bit taken;
    index   = 0;
    taken   = 1'b0;
    sending = 1'b1;
    while (index < image.image_beats && !input_abort) begin
      @(negedge clk);
      if (input_abort)
        break;

      // The source starts the cut image again, with in_valid kept high
      if (input_restart) begin
        index         = 0;
        taken         = 1'b0;
        input_restart = 1'b0;
      end
      if (taken) begin
        index++;
        beats_accepted_since_reset++;
      end
      if (index < image.image_beats && $urandom_range(0, 99) >= throttle_percent) begin
        in_valid = 1'b1;
        in_data  = image.stream_word(index);
      end
      else begin
        in_valid = 1'b0;
      end
      taken = in_valid && in_ready;
      if (taken && first_accept_edge < 0)
        first_accept_edge = edge_count + 1;
    end
    in_valid = 1'b0;
    sending  = 1'b0;
  endtask

  // Present beats that must not be taken
  task automatic offer_refused(input int cycles, input string context_text);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_data  = {LANES{LANE_BITS'($urandom()) | 72'h1}};
      if (in_ready)
        fail($sformatf("%s: in_ready is high", context_text));
    end
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Array model and scoreboard
  // ---------------------------------------------------------------------------

  int     credit_mode;
  int     turnaround_min;
  int     turnaround_max;
  bit     credit_hold      [LANES];
  int     occupancy        [LANES];
  longint credit_due       [LANES][$];
  longint last_scheduled   [LANES];
  int     manual_credits   [LANES];
  longint last_credit_edge [LANES];
  longint beats_arrived    [LANES];
  longint reset_assert_edge;
  longint reset_release_edge;
  bit     reset_credits;

  // The lane credit registers stay cleared until the top's reset copies
  // rise at the third clk edge after rst_n rises, so out_credit sampled at
  // the first three edges must not count.
  localparam int RELEASE_RESET_EDGES = 3;

  function automatic void reset_array();
    for (int lane = 0; lane < LANES; lane++) begin
      credit_due[lane].delete();
      occupancy[lane]      = 0;
      last_scheduled[lane] = -1;
      manual_credits[lane] = 0;
      out_credit[lane]     = 1'b0;
    end
  endfunction

  function automatic void check_beat(input int lane, input longint edge_index);
    beat_t                 expected;
    logic                  last;
    logic [4:0]            count;
    logic [BEAT_BITS-1:0]  entries;
    int                    window;

    if (failed)
      return;
    last    = out_last[lane];
    count   = out_count[5*lane +: 5];
    entries = out_entry[BEAT_BITS*lane +: BEAT_BITS];

    if (image.expected_beats[lane].size() == 0)
      fail($sformatf("lane %0d: beat with count %0d and last %0b when no beat is expected", lane, count, last));
    expected = image.expected_beats[lane].pop_front();
    window   = expected.window;

    if (last !== expected.last || count !== expected.count || entries !== expected.entries) begin
      $display("lane %0d window %0d anchor (%0d, %0d), beat %0d of %0d", lane, window, image.window_row[lane][window],
               image.window_col[lane][window], beats_seen[lane], image.window_beats[lane][window]);
      $display("  expected last %0b count %0d, seen last %0b count %0d", expected.last, expected.count, last,
               count);
      for (int k = 0; k < BEAT_ENTRIES; k++) begin
        if (entries[ENTRY_BITS*k +: ENTRY_BITS] !== expected.entries[ENTRY_BITS*k +: ENTRY_BITS])
          $display("  entry %0d expected tap %0d channel %0d value 0x%02h, seen tap %0d channel %0d value 0x%02h",
                   k, expected.entries[ENTRY_BITS*k+11 +: 4], expected.entries[ENTRY_BITS*k+8 +: 3],
                   expected.entries[ENTRY_BITS*k +: 8], entries[ENTRY_BITS*k+11 +: 4],
                   entries[ENTRY_BITS*k+8 +: 3], entries[ENTRY_BITS*k +: 8]);
      end
      fail($sformatf("lane %0d: beat differs from the expected beat", lane));
    end

    if (beats_seen[lane] == 0)
      image.window_first_edge[lane][window] = edge_index;
    beats_seen[lane]++;
    if (last) begin
      image.window_last_edge[lane][window] = edge_index;
      windows_seen[lane]++;
      windows_since_reset[lane]++;
      beats_seen[lane] = 0;
    end
  endfunction

  // Each negedge first returns credits, then takes the beat registered at the
  // edge before. A returned credit frees its slot at once.
  always @(negedge clk) begin
    longint edge_index;
    edge_index = edge_count;
    for (int lane = 0; lane < LANES; lane++) begin
      bit drive;
      drive = 1'b0;

      if (!rst_n) begin
        credit_due[lane].delete();
        occupancy[lane]      = 0;
        manual_credits[lane] = 0;
        last_scheduled[lane] = -1;
        if (monitor_on && out_valid[lane] === 1'b1 && edge_index > reset_assert_edge + 1)
          fail($sformatf("lane %0d: out_valid high while rst_n is asserted", lane));
        if (monitor_on && in_ready === 1'b1 && edge_index > reset_assert_edge + 1)
          fail("in_ready high while rst_n is asserted");

        // Pulses for beats lost in the reset, against the integration rule
        // on purpose, because the block must ignore them.
        drive = reset_credits;
      end
      else if (monitor_on) begin

        // Credit return. Pulses for beats lost in a reset go on through the
        // edges that still hold the block in reset after the release.
        if (reset_credits) begin
          drive = (edge_index - reset_release_edge < RELEASE_RESET_EDGES);
        end
        else if (credit_mode == CREDIT_MANUAL) begin
          if (manual_credits[lane] > 0) begin
            manual_credits[lane]--;
            drive = 1'b1;
          end
        end
        else if (!credit_hold[lane] && credit_due[lane].size() > 0 && credit_due[lane][0] <= edge_index) begin
          void'(credit_due[lane].pop_front());
          drive = 1'b1;
        end
        if (drive && !reset_credits) begin
          if (occupancy[lane] == 0)
            fail($sformatf("lane %0d: bench returns a credit it does not hold", lane));
          occupancy[lane]--;
          last_credit_edge[lane] = edge_index;
        end

        // Beat arrival
        if (out_valid[lane] === 1'b1) begin
          check_beat(lane, edge_index);
          occupancy[lane]++;
          beats_arrived[lane]++;
          if (occupancy[lane] > max_occupancy[lane])
            max_occupancy[lane] = occupancy[lane];
          if (occupancy[lane] > CREDIT_DEPTH)
            fail($sformatf("lane %0d: array buffer overrun, %0d beats held", lane, occupancy[lane]));
          if (credit_mode == CREDIT_AUTO) begin
            longint due;
            due = edge_index + 1 + $urandom_range(turnaround_min, turnaround_max);
            if (due <= last_scheduled[lane])
              due = last_scheduled[lane] + 1;
            last_scheduled[lane] = due;
            credit_due[lane].push_back(due);
          end
        end
        else if (out_valid[lane] !== 1'b0) begin
          fail($sformatf("lane %0d: out_valid is unknown", lane));
        end
      end
      out_credit[lane] = drive;
    end
  end

  // ---------------------------------------------------------------------------
  // Image runs
  // ---------------------------------------------------------------------------

  task automatic wait_drained(input int limit_cycles, input string context_text);
    int cycles;
    cycles = 0;
    forever begin
      bit empty;
      empty = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (image.expected_beats[lane].size() != 0)
          empty = 1'b0;
      end
      if (empty)
        break;
      cycles++;
      if (cycles > limit_cycles) begin
        for (int lane = 0; lane < LANES; lane++)
          $display("lane %0d: %0d of %0d windows seen, %0d beats still expected, %0d held by the array", lane,
                   windows_seen[lane], image.windows_expected[lane], image.expected_beats[lane].size(),
                   occupancy[lane]);
        fail($sformatf("%s: beats missing after %0d cycles", context_text, limit_cycles));
      end
      @(negedge clk);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (windows_seen[lane] != image.windows_expected[lane])
        fail($sformatf("lane %0d: %0d windows seen, %0d expected", lane, windows_seen[lane],
                       image.windows_expected[lane]));
    end
  endtask

  task automatic configure(input int width, input int height, input int stride_value);
    set_geometry(width, height, stride_value);
    wait_settled("before GEOMETRY");
    write_expect(ADDR_GEOMETRY, {16'h0, 8'(height), 4'h0, 4'(width)}, 1'b0, "GEOMETRY");
    wait_settled("after GEOMETRY");
    write_expect(ADDR_CTRL, {30'h0, 1'(stride_value - 1), 1'b1}, 1'b0, "CTRL enable");
    wait_settled("after CTRL enable");
  endtask

  task automatic disable_core();
    write_expect(ADDR_CTRL, {30'h0, 1'(image.stride - 1), 1'b0}, 1'b0, "CTRL disable");
  endtask

  task automatic run_image(input int density, input int limit_cycles, input string context_text);
    image.make_image(density);
    expect_image();
    send_image();
    wait_drained(limit_cycles, context_text);
  endtask

  function automatic void report_image(input string context_text);
    int windows;
    int max_held;
    windows  = 0;
    max_held = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      windows += windows_seen[lane];
      if (max_occupancy[lane] > max_held)
        max_held = max_occupancy[lane];
    end
    $display("%s: %0dx%0d tiles, stride %0d, %0d windows on 8 lanes match, array held at most %0d beats",
             context_text, image.width_tiles, image.height_tiles, image.stride, windows, max_held);
  endfunction

  // First and last beat edges of a window group on one lane
  function automatic longint group_start(input int lane, input int group);
    for (int window = 0; window < image.window_group[lane].size(); window++) begin
      if (image.window_group[lane][window] == group)
        return image.window_first_edge[lane][window];
    end
    return -1;
  endfunction

  function automatic longint group_end(input int lane, input int group);
    longint result;
    result = -1;
    for (int window = 0; window < image.window_group[lane].size(); window++) begin
      if (image.window_group[lane][window] == group)
        result = image.window_last_edge[lane][window];
    end
    return result;
  endfunction

  function automatic int group_windows(input int lane, input int group);
    int windows;
    windows = 0;
    for (int window = 0; window < image.window_group[lane].size(); window++) begin
      if (image.window_group[lane][window] == group)
        windows++;
    end
    return windows;
  endfunction

  // Cycles from the first beat of a tile to the first beat of the next, the
  // worst over the lanes
  function automatic longint tile_cycles(input int tile_row, input int tile);
    longint worst;
    worst = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      longint cycles;
      if (group_start(lane, image.tile_group(tile_row, tile)) < 0 ||
          group_start(lane, image.tile_group(tile_row, tile + 1)) < 0)
        fail($sformatf("lane %0d: tile %0d of tile row %0d has no beats to measure", lane, tile, tile_row));
      cycles = group_start(lane, image.tile_group(tile_row, tile + 1)) -
               group_start(lane, image.tile_group(tile_row, tile));
      if (cycles > worst)
        worst = cycles;
    end
    return worst;
  endfunction

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  task automatic power_on_reset();
    rst_n     = 1'b0;
    hresetn   = 1'b0;
    reset_assert_edge = 0;
    repeat (20) @(negedge clk);
    @(negedge bus_clock);
    hresetn = 1'b1;
    #0.3;
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    monitor_on = 1'b1;
  endtask

  // rst_n is asserted and released away from either clk edge.
  task automatic assert_core_reset();
    @(negedge clk);
    #(clk_period / 5.0);
    rst_n             = 1'b0;
    reset_assert_edge = edge_count;
    input_abort       = 1'b1;
    in_valid          = 1'b0;
    clear_expected();
  endtask

  function automatic void note_core_release();
    reset_release_edge = edge_count;
    beats_accepted_since_reset = 0;
    for (int lane = 0; lane < LANES; lane++)
      windows_since_reset[lane] = 0;
  endfunction

  task automatic release_core_reset();
    @(negedge clk);
    #(clk_period / 5.0);
    rst_n = 1'b1;
    note_core_release();
  endtask

  task automatic read_tile_rows();
    logic [31:0] id;
    read_okay(ADDR_ID, id);
    if (id[31:16] != 16'h5357 || id[15:8] != 8'h01)
      fail($sformatf("ID reads 0x%08h", id));
    tile_rows = id[7:0];
    if (tile_rows < 6 || tile_rows > 8)
      fail($sformatf("ID gives TILE_ROWS %0d", tile_rows));
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    longint cycles;
    credit_mode    = CREDIT_AUTO;
    turnaround_min = MAX_TURNAROUND;
    turnaround_max = MAX_TURNAROUND;
    configure(3, 2, 1);
    run_image(DENSE, 40000, "dense workload");
    report_image("workload");
    cycles = tile_cycles(1, 1);
    figure("dense_tile_cycles", cycles);
    figure("cycles", group_end(0, image.final_group()) - group_start(0, image.tile_group(0, 0)) + 1);
  endtask

  task automatic test_sparse();
    longint first;
    longint last;
    credit_mode    = CREDIT_AUTO;
    turnaround_min = MAX_TURNAROUND;
    turnaround_max = MAX_TURNAROUND;
    configure(3, 2, 1);
    run_image(SPARSE, 20000, "sparse full rate");
    report_image("sparse");
    figure("sparse_tile_cycles", tile_cycles(1, 1));
    first = group_start(0, image.final_group());
    last  = group_end(0, image.final_group());
    for (int lane = 1; lane < LANES; lane++) begin
      if (group_end(lane, image.final_group()) - group_start(lane, image.final_group()) > last - first) begin
        first = group_start(lane, image.final_group());
        last  = group_end(lane, image.final_group());
      end
    end
    figure("final_pass_cycles", last - first + 1);

    // One window a cycle in the final pass, on every lane
    for (int lane = 0; lane < LANES; lane++) begin
      longint cycles;
      int     windows;
      cycles  = group_end(lane, image.final_group()) - group_start(lane, image.final_group()) + 1;
      windows = group_windows(lane, image.final_group());
      if (cycles != windows)
        fail($sformatf("lane %0d: the final pass of %0d sparse windows takes %0d cycles", lane, windows, cycles));
    end

    // Final pass under credit stalls
    clear_expected();
    turnaround_min = 0;
    fork
      run_image(SPARSE, 40000, "sparse with credit stalls");
      stall_credits(image.image_beats - image.image_width - 16);
    join
    report_image("sparse, credit stalls in the final pass");

    // The next image follows at once, so its loads meet the final pass of
    // the one before on u_bitmap.
    clear_expected();
    for (int round = 0; round < 2; round++) begin
      image.make_image(SPARSE);
      expect_image();
      send_image();
    end
    wait_drained(40000, "sparse, images back to back");
    report_image("sparse, two images back to back");
  endtask

  // Hold every lane's credits for random stretches, starting after a given
  // number of beats on lane 0.
  task automatic stall_credits(input longint after_beats);
    longint start;
    start = beats_arrived[0];
    while (beats_arrived[0] - start < after_beats)
      @(negedge clk);
    while (image.expected_beats[0].size() != 0) begin
      for (int lane = 0; lane < LANES; lane++)
        credit_hold[lane] = ($urandom_range(0, 2) == 0);
      wait_cycles($urandom_range(1, 24));
    end
    for (int lane = 0; lane < LANES; lane++)
      credit_hold[lane] = 1'b0;
  endtask

  // Credits come back only when the bench returns them. The lane's count is
  // CREDIT_DEPTH less the beats the array holds once the lane is quiet.
  function automatic int lane_credits(input int lane);
    return CREDIT_DEPTH - occupancy[lane];
  endfunction

  task automatic give_credits(input int lane, input int credits);
    manual_credits[lane] += credits;
    while (manual_credits[lane] != 0)
      @(negedge clk);
  endtask

  task automatic expect_quiet(input int lane, input int cycles, input string context_text);
    longint arrived;
    arrived = beats_arrived[lane];
    wait_cycles(cycles);
    if (beats_arrived[lane] != arrived)
      fail($sformatf("lane %0d: %s: %0d beats arrived with %0d credits", lane, context_text,
                     beats_arrived[lane] - arrived, lane_credits(lane)));
  endtask

  longint latency_value;
  int     latency_windows;
  int     lanes_done;

  // Measure each window that waits only for credits: all but one of its
  // credits, a quiet stretch, then the last credit at port edge e.
  task automatic measure_lane(input int lane);
    int window;
    window = windows_seen[lane];
    while (window < image.windows_expected[lane]) begin
      int     beats;
      int     missing;
      longint credit_edge;
      longint latency;

      // Drain earlier windows. Windows that issued on spare credits are
      // not measured.
      while (windows_seen[lane] < window || beats_seen[lane] != 0)
        @(negedge clk);
      wait_cycles(4);
      if (windows_seen[lane] > window || beats_seen[lane] != 0) begin
        window = windows_seen[lane];
        continue;
      end
      beats   = image.window_beats[lane][window];
      missing = beats - lane_credits(lane);
      if (missing <= 0) begin
        window++;
        continue;
      end

      if (missing > 1)
        give_credits(lane, missing - 1);
      expect_quiet(lane, 16, "window issued before its last credit");
      give_credits(lane, 1);
      credit_edge = last_credit_edge[lane] + 1;
      while (windows_seen[lane] <= window && beats_seen[lane] == 0) begin
        if (edge_count > credit_edge + 40)
          fail($sformatf("lane %0d: window %0d does not issue with its credits", lane, window));
        @(negedge clk);
      end
      latency = image.window_first_edge[lane][window] - credit_edge - 2;
      if (latency_value < 0)
        latency_value = latency;
      if (latency != latency_value || latency > LATENCY_LIMIT)
        fail($sformatf("lane %0d: window %0d anchor (%0d, %0d) latency %0d, earlier windows %0d", lane, window,
                       image.window_row[lane][window], image.window_col[lane][window], latency, latency_value));
      latency_windows++;
      window++;
    end
  endtask

  task automatic measure_image(input int density);
    image.make_image(density);
    expect_image();

    // The whole image fits in the two tile buffers, so every measured window
    // waits for credits alone.
    send_image();
    wait_cycles(20);
    lanes_done = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      fork
        automatic int lane_index = lane;
        begin
          measure_lane(lane_index);
          lanes_done++;
        end
      join_none
    end
    while (lanes_done != LANES)
      @(negedge clk);
  endtask

  task automatic test_latency();
    credit_mode     = CREDIT_MANUAL;
    latency_value   = -1;
    latency_windows = 0;
    configure(1, 2, 1);
    measure_image(MIXED);
    wait_drained(1000, "latency, stride 1");

    // Credits stay held, so every stride 2 window waits for them
    disable_core();
    wait_idle_disabled("latency, stride change");
    configure(1, 1, 2);
    measure_image(MIXED);
    wait_drained(1000, "latency, stride 2");
    if (latency_windows == 0)
      fail("no window waited for credits alone");
    $display("latency: %0d windows measured over 8 lanes", latency_windows);
    figure("window_latency", latency_value);
  endtask

  task automatic test_geometry();
    int shapes [8][3] = '{'{1, 1, 1}, '{1, 1, 2}, '{1, 3, 1}, '{1, 3, 2},
                          '{8, 1, 1}, '{8, 1, 2}, '{8, 3, 1}, '{8, 3, 2}};
    string cases [3] = '{"w1h1_s1", "w2h2_s2", "w1h3_s1"};
    credit_mode    = CREDIT_AUTO;
    turnaround_min = 0;
    turnaround_max = MAX_TURNAROUND;

    // Model cases
    foreach (cases[index]) begin
      clear_expected();
      load_case(cases[index]);
      send_image();
      wait_drained(30000, cases[index]);
      report_image({"geometry, case ", cases[index]});
      disable_core();
      wait_idle_disabled("geometry, case change");
    end

    // Random images of every shape
    for (int shape = 0; shape < 8; shape++) begin
      clear_expected();
      configure(shapes[shape][0], shapes[shape][1], shapes[shape][2]);
      run_image(SPARSE, 30000, "geometry");
      report_image("geometry");
      disable_core();
      wait_idle_disabled("geometry, shape change");
    end
  endtask

  // Step credits one or a few at a time with dense windows, checking at every
  // quiet point that exactly the windows the count allows have issued.
  task automatic credit_steps(input int lane, input int steps, input int largest_step);
    for (int step = 0; step < steps; step++) begin
      int credits;

      credits = $urandom_range(1, largest_step);
      give_credits(lane, credits);
      wait_cycles(24);
      check_starved(lane);
    end
  endtask

  // At a quiet point the next window must need more credits than are left
  function automatic void check_starved(input int lane);
    int window;
    int count;
    count  = lane_credits(lane);
    window = windows_seen[lane];
    if (beats_seen[lane] != 0)
      fail($sformatf("lane %0d: window %0d is cut short with %0d credits", lane, window, count));
    if (window < image.windows_expected[lane] && image.window_beats[lane][window] <= count)
      fail($sformatf("lane %0d: window %0d of %0d beats waits with %0d credits", lane, window,
                     image.window_beats[lane][window], count));
  endfunction

  task automatic wait_quiet(input int lane, input int cycles);
    longint arrived;
    do begin
      arrived = beats_arrived[lane];
      wait_cycles(cycles);
    end while (beats_arrived[lane] != arrived);
  endtask

  longint phase_start [LANES];

  task automatic test_credits();
    credit_mode    = CREDIT_MANUAL;
    configure(1, 1, 1);
    image.make_image(DENSE);
    expect_image();
    lanes_done = 0;
    fork
      send_image();
      for (int lane = 0; lane < LANES; lane++) begin
        fork
          automatic int lane_index = lane;
          begin
            while (beats_arrived[lane_index] == 0)
              @(negedge clk);
            wait_quiet(lane_index, 40);
            check_starved(lane_index);
            credit_steps(lane_index, 30, 1);
            credit_steps(lane_index, 30, 9);
            lanes_done++;
          end
        join_none
      end
    join
    while (lanes_done != LANES)
      @(negedge clk);

    // Finish with credits returned by the array
    credit_mode    = CREDIT_AUTO;
    turnaround_min = 0;
    turnaround_max = MAX_TURNAROUND;
    release_all_credits_auto();
    wait_drained(20000, "credits, dense");
    report_image("credits, dense");

    // Mixed windows of one to five beats
    credit_mode = CREDIT_MANUAL;
    clear_expected();
    image.make_image(MIXED);
    expect_image();
    lanes_done = 0;
    for (int lane = 0; lane < LANES; lane++)
      phase_start[lane] = beats_arrived[lane];
    fork
      send_image();
      for (int lane = 0; lane < LANES; lane++) begin
        fork
          automatic int lane_index = lane;
          begin
            while (beats_arrived[lane_index] == phase_start[lane_index])
              @(negedge clk);
            wait_quiet(lane_index, 40);
            check_starved(lane_index);
            credit_steps(lane_index, 40, 3);
            lanes_done++;
          end
        join_none
      end
    join
    while (lanes_done != LANES)
      @(negedge clk);
    credit_mode = CREDIT_AUTO;
    release_all_credits_auto();
    wait_drained(20000, "credits, mixed");
    report_image("credits, mixed");
  endtask

  // Hand every held beat back to the automatic array model
  function automatic void release_all_credits_auto();
    for (int lane = 0; lane < LANES; lane++) begin
      credit_due[lane].delete();
      for (int held = 0; held < occupancy[lane]; held++)
        credit_due[lane].push_back(edge_count + 1 + held);
      last_scheduled[lane] = edge_count + occupancy[lane];
    end
  endfunction

  task automatic test_stalls();
    credit_mode    = CREDIT_AUTO;
    turnaround_min = 0;
    turnaround_max = MAX_TURNAROUND;
    throttle_percent = 40;
    configure(2, 2, 1);
    image.make_image(DENSE);
    expect_image();
    fork
      send_image();
      stall_credits(0);
    join
    wait_drained(40000, "stalls, dense");
    report_image("stalls, dense, 40% throttle");

    clear_expected();
    throttle_percent = 70;
    image.make_image(MIXED);
    expect_image();
    fork
      send_image();
      stall_credits(0);
    join
    wait_drained(40000, "stalls, mixed");
    report_image("stalls, mixed, 70% throttle");
    throttle_percent = 0;

    clear_expected();
    disable_core();
    wait_idle_disabled("stalls, geometry change");
    configure(8, 3, 1);
    image.make_image(SPARSE);
    expect_image();
    fork
      send_image();
      starve_each_lane();
    join
    wait_drained(40000, "stalls, one lane starved at a time");
    report_image("stalls, one lane starved at a time");
  endtask

  // Hold one lane's credits at a time, with the others free, until the
  // input stops. The lane holds two tile buffers and its input FIFO, so a
  // third tile of input while it sends nothing is an overrun.
  task automatic starve_each_lane();
    while (beats_arrived[0] == 0)
      @(negedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      longint accepted;
      int     low_cycles;
      int     held_cycles;
      int     ready_cycles;
      credit_hold[lane] = 1'b1;
      accepted    = beats_accepted_since_reset;
      low_cycles  = 0;
      held_cycles = 0;
      while (low_cycles < 32 && held_cycles < 4000 && sending) begin
        @(negedge clk);
        held_cycles++;
        low_cycles = (in_ready === 1'b0) ? low_cycles + 1 : 0;
        if (beats_accepted_since_reset - accepted > 3 * TILE_COLS * tile_rows)
          fail($sformatf("lane %0d: %0d beats taken while its credits are held", lane,
                         beats_accepted_since_reset - accepted));
      end
      if (!sending)
        fail($sformatf("stalls: the image ends before lane %0d is starved", lane));
      $display("stalls: lane %0d starved after %0d beats", lane, beats_accepted_since_reset - accepted);
      credit_hold[lane] = 1'b0;

      // Full input rate again before the next lane
      ready_cycles = 0;
      while (ready_cycles < 64 && sending) begin
        @(negedge clk);
        ready_cycles = (in_ready === 1'b1) ? ready_cycles + 1 : 0;
      end
    end
  endtask

  task automatic core_reset_checks();
    logic [31:0] data;
    wait_status(32'h1 << STATUS_CORE_RESET, 32'h1 << STATUS_CORE_RESET, "core reset seen in STATUS");
    read_expect(ADDR_ID, 32'hFFFF_FF00, 32'h5357_0100, "ID during rst_n");
    read_expect(ADDR_GEOMETRY, 32'h0000_FF0F, {16'h0, 8'(image.height_tiles), 4'h0, 4'(image.width_tiles)},
                "GEOMETRY during rst_n");
    read_okay(ADDR_BIST_STATUS, data);
    read_okay(ADDR_INPUT_COUNT, data);
    write_expect(ADDR_CTRL, {30'h0, 1'(image.stride - 1), 1'b0}, 1'b1, "CTRL disable during rst_n");
    write_expect(ADDR_GEOMETRY, 32'h0000_0101, 1'b1, "GEOMETRY during rst_n");
    write_expect(ADDR_BIST_CTRL, 32'h1, 1'b1, "BIST_CTRL during rst_n");
    write_expect(ADDR_CTRL, {30'h0, 1'(image.stride - 1), 1'b1}, 1'b1, "CTRL enable during rst_n");
  endtask

  // Reset mid-image, then offer the image again from the first cycle after
  // release with in_valid held high.
  task automatic core_reset_round(input int density, input int reset_after_beats, input bit hold,
                                 input string context_text);
    longint start;
    start = beats_arrived[0];
    image.make_image(density);
    expect_image();
    input_abort = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      credit_hold[lane] = hold;
    fork
      send_image();
      begin
        while (beats_arrived[0] - start < reset_after_beats)
          @(negedge clk);
        if (hold)
          wait_cycles(100);
        $display("%s: rst_n asserted with %0d beats held by the lane 0 array", context_text, occupancy[0]);
        assert_core_reset();
      end
    join
    reset_array();
    for (int lane = 0; lane < LANES; lane++)
      credit_hold[lane] = 1'b0;
    core_reset_checks();

    // The cut image is offered again from its first beat, with in_valid
    // high through the release.
    input_abort       = 1'b0;
    throttle_percent  = 0;
    first_accept_edge = -1;
    clear_expected();
    expect_image();
    in_valid = 1'b1;
    in_data  = image.stream_word(0);
    wait_cycles(10);
    release_core_reset();
    send_image();
    wait_drained(40000, context_text);
    $display("%s: first beat taken %0d cycles after rst_n release", context_text,
             first_accept_edge - reset_release_edge);
    report_image(context_text);
    wait_status(32'h1 << STATUS_CONFIGURED | 32'h1 << STATUS_CORE_RESET, 32'h1 << STATUS_CONFIGURED,
                "configured after rst_n");
  endtask

  // Stream ports in rst_n with clk running. A port register changes only at
  // a rising edge, so the value at the falling edge is the one that the next
  // rising edge sees.
  task automatic watch_reset_ports(input string context_text, output int edges);
    edges = 0;
    while (!rst_n) begin
      @(negedge clk or posedge rst_n);
      if (rst_n)
        break;
      edges++;
      if (in_valid !== 1'b1)
        fail($sformatf("%s: the bench dropped in_valid in rst_n", context_text));
      if (in_ready !== 1'b0)
        fail($sformatf("%s: in_ready %b with in_valid high and rst_n asserted, %0d clk edges after the restart",
                       context_text, in_ready, edges));
      if (out_valid !== '0)
        fail($sformatf("%s: out_valid 0x%02h with rst_n asserted, %0d clk edges after the restart",
                       context_text, out_valid, edges));
    end
  endtask

  localparam int STOP_RESET_CYCLES = 40;

  realtime reset_fall_ns;
  longint  arrived_at_release [LANES];

  function automatic void expect_ports_low(input string context_text, input string when_text);
    if (in_ready !== 1'b0 || out_valid !== '0)
      fail($sformatf("%s: in_ready %b and out_valid 0x%02h %s, rst_n fell at %0.3f ns", context_text, in_ready,
                     out_valid, when_text, reset_fall_ns));
  endfunction

  // rst_n falls while clk is stopped in mid-traffic, with in_valid high and
  // beats on the south ports. The ports must clear without a clk edge, stay
  // quiet with clk running in rst_n while out_credit pulses on every lane,
  // and the core must take the image again from (0, 0) after release. The
  // pulses go on through the third clk edge after the release, which the
  // block must still ignore.
  task automatic core_reset_clock_stopped(input int reset_after_beats, input string context_text);
    longint      start;
    longint      accepted_at_start;
    longint      stop_edge;
    logic [7:0]  valid_at_stop;
    int          held_at_stop;
    int          tries;
    int          reset_edges;
    logic [31:0] status;
    bit          error;

    clear_expected();
    start             = beats_arrived[0];
    accepted_at_start = beats_accepted_since_reset;
    image.make_image(MIXED);
    expect_image();
    input_abort      = 1'b0;
    throttle_percent = 0;
    for (int lane = 0; lane < LANES; lane++)
      credit_hold[lane] = 1'b0;

    fork
      send_image();
      begin

        // Stop point
        while (beats_arrived[0] - start < reset_after_beats)
          @(negedge clk);
        tries = 0;
        do begin
          @(negedge clk);
          #(clk_period / 10.0);
          tries++;
          if (tries > 2000)
            fail($sformatf("%s: no cycle with a beat offered, in_ready high and out_valid high", context_text));
        end while (!(in_valid === 1'b1 && in_ready === 1'b1 && out_valid !== '0));
        clk_stop      = 1'b1;
        stop_edge     = edge_count;
        valid_at_stop = out_valid;
        held_at_stop  = occupancy[0];
        note($sformatf("%s: clk stopped at %0.3f ns with out_valid 0x%02h, in_valid and in_ready high", context_text,
                       $realtime, valid_at_stop));
        note($sformatf("%s: %0d beats taken, %0d of %0d windows seen on lane 0, %0d beats held by its array",
                       context_text, beats_accepted_since_reset - accepted_at_start, windows_seen[0],
                       image.windows_expected[0], held_at_stop));

        // Assertion with clk stopped
        #(clk_period * 2.3);
        if (edge_count != stop_edge || clk !== 1'b0)
          fail($sformatf("%s: clk did not stop", context_text));
        rst_n             = 1'b0;
        reset_fall_ns     = $realtime;
        reset_assert_edge = edge_count;
        reset_array();
        clear_expected();
        out_credit    = '1;
        reset_credits = 1'b1;
        #1.0;
        expect_ports_low(context_text, "1 ns after rst_n fell with clk stopped");
        note($sformatf("%s: in_ready and out_valid low 1 ns after rst_n fell at %0.3f ns, no clk edge", context_text,
                       reset_fall_ns));

        // Register access with clk stopped
        core_reset_checks();
        if (edge_count != stop_edge)
          fail($sformatf("%s: clk ran during the stop", context_text));
        expect_ports_low(context_text, "at the end of the clk stop");

        // Restart in rst_n with out_credit high on every lane
        expect_image();
        first_accept_edge = -1;
        input_restart     = 1'b1;
        for (int lane = 0; lane < LANES; lane++)
          credit_hold[lane] = 1'b1;
        clk_stop = 1'b0;
        fork
          watch_reset_ports(context_text, reset_edges);
          begin
            wait_cycles(STOP_RESET_CYCLES);
            @(negedge clk);

            // Release with an AHB read in the first hclk cycle after it
            for (int lane = 0; lane < LANES; lane++)
              arrived_at_release[lane] = beats_arrived[lane];
            request_core_release = 1'b1;
            ahb_read(ADDR_STATUS, status, error);
            if (error)
              fail($sformatf("%s: STATUS read in the first hclk cycle after rst_n release gave ERROR", context_text));
            if (status[STATUS_PENDING] !== 1'b1 || status[STATUS_CONFIGURED] !== 1'b0)
              fail($sformatf("%s: STATUS reads 0x%08h in the first hclk cycle after rst_n release", context_text,
                             status));
            while (edge_count - reset_release_edge < RELEASE_RESET_EDGES)
              @(negedge clk);
            reset_credits = 1'b0;
          end
        join
        note($sformatf("%s: %0d clk edges in rst_n with in_valid high, no beat taken or sent", context_text,
                       reset_edges));
        note($sformatf("%s: out_credit high on every lane for %0d clk cycles in rst_n and %0d edges after it",
                       context_text, STOP_RESET_CYCLES, RELEASE_RESET_EDGES));
        note($sformatf("%s: STATUS 0x%08h in the first hclk cycle after release", context_text, status));

        // The pulses must not count. With credits held, each lane stops once
        // its next window needs more than the 24 credits left.
        for (int lane = 0; lane < LANES; lane++) begin
          while (beats_arrived[lane] == arrived_at_release[lane])
            @(negedge clk);
          wait_quiet(lane, 40);
          check_starved(lane);
        end
        note($sformatf("%s: with credits held, lane 0 stops after %0d beats and %0d windows", context_text,
                       occupancy[0], windows_seen[0]));
        for (int lane = 0; lane < LANES; lane++)
          credit_hold[lane] = 1'b0;
      end
    join
    wait_drained(40000, context_text);
    if (first_accept_edge - reset_release_edge < 3)
      fail($sformatf("%s: beat taken %0d cycles after rst_n release", context_text,
                     first_accept_edge - reset_release_edge));
    note($sformatf("%s: first beat taken %0d cycles after rst_n release", context_text,
                   first_accept_edge - reset_release_edge));
    report_image(context_text);
    wait_status(32'h1 << STATUS_CONFIGURED | 32'h1 << STATUS_CORE_RESET | 32'h1 << STATUS_CORE_ENABLE,
                32'h1 << STATUS_CONFIGURED | 32'h1 << STATUS_CORE_ENABLE, "configured after rst_n");
    note($sformatf("%s: PASS", context_text));
  endtask

  task automatic test_core_reset();
    credit_mode    = CREDIT_AUTO;
    turnaround_min = 0;
    turnaround_max = MAX_TURNAROUND;
    configure(3, 2, 1);
    core_reset_round(MIXED, 2000, 1'b0, "core reset mid-image, stride 1");

    // Second reset with the array holding beats
    disable_core();
    wait_idle_disabled("core reset, stride change");
    configure(2, 2, 2);
    core_reset_round(DENSE, CREDIT_DEPTH - 4, 1'b1, "core reset with the array full, stride 2");

    // Third reset with clk stopped
    disable_core();
    wait_idle_disabled("core reset, clk stop");
    configure(2, 3, 1);
    core_reset_clock_stopped(600, "core reset with clk stopped");
  endtask

  task automatic test_fabric_reset();
    logic [31:0] data;
    bit          error;
    longint      start;
    credit_mode    = CREDIT_AUTO;
    turnaround_min = 0;
    turnaround_max = MAX_TURNAROUND;
    configure(2, 2, 1);
    image.make_image(MIXED);
    expect_image();
    fork
      send_image();
      begin
        while (beats_arrived[0] < 800)
          @(negedge clk);

        // Transfers during hresetn are ignored
        @(negedge hclk);
        hresetn = 1'b0;
        repeat (3) @(negedge hclk);
        ahb_address(1'b1, ADDR_GEOMETRY, 3'b010);
        @(posedge hclk);
        @(negedge hclk);
        hsel   = 1'b0;
        htrans = 2'b00;
        hwdata = 32'h0000_0101;
        #0.6;
        if (hreadyout !== 1'b1 || hresp !== 1'b0)
          fail("AHB response during hresetn");
        repeat (6) @(negedge hclk);

        // Write in the first cycle after release
        request_release = 1'b1;
        ahb_write(ADDR_GEOMETRY, 32'h0000_0101, error);
        if (!error)
          fail("GEOMETRY write in the first hclk cycle after hresetn is accepted while the core is enabled");
        read_expect(ADDR_ID, 32'hFFFF_FF00, 32'h5357_0100, "ID after hresetn");
        read_expect(ADDR_CTRL, 32'h0000_0003, 32'h0, "CTRL after hresetn");
        read_expect(ADDR_GEOMETRY, 32'h0000_FF0F, 32'h0000_0101, "GEOMETRY after hresetn");
      end
    join
    wait_drained(20000, "fabric reset mid-image");
    report_image("fabric reset mid-image");

    // The core keeps its configuration
    wait_status(32'h1 << STATUS_CORE_ENABLE | 32'h1 << STATUS_CONFIGURED,
                32'h1 << STATUS_CORE_ENABLE | 32'h1 << STATUS_CONFIGURED, "core enabled after hresetn");
    clear_expected();
    run_image(MIXED, 20000, "image after fabric reset");
    report_image("image after fabric reset");

    // A second hresetn, and a disable in the same image. The disable carries
    // the reset geometry, which the core must not take before the image ends.
    clear_expected();
    image.make_image(MIXED);
    expect_image();
    start = beats_arrived[0];
    fork
      send_image();
      begin
        while (beats_arrived[0] - start < 300)
          @(negedge clk);
        @(negedge hclk);
        hresetn = 1'b0;
        repeat (4) @(negedge hclk);
        request_release = 1'b1;
        write_expect(ADDR_CTRL, 32'h0, 1'b0, "CTRL disable in the first hclk cycle after hresetn");
        read_expect(ADDR_STATUS, 32'h1 << STATUS_BUSY, 32'h1 << STATUS_BUSY, "STATUS busy at the disable");
        if (beats_accepted_since_reset >= 3 * image.image_beats)
          fail("the disable after hresetn comes after the image's last beat");
      end
    join
    offer_refused(200, "input after the image end with the enable clear");
    wait_drained(20000, "disable after fabric reset");
    report_image("disable after hresetn, image ended in its own geometry");
    wait_idle_disabled("after hresetn, disable");

    // Enable with the register file's reset values, one tile at stride 1
    clear_expected();
    set_geometry(1, 1, 1);
    write_expect(ADDR_CTRL, 32'h1, 1'b0, "CTRL enable with the reset geometry");
    wait_settled("CTRL enable with the reset geometry");
    run_image(MIXED, 20000, "reset geometry after fabric reset");
    report_image("reset geometry after fabric reset");

    // Disable and reconfigure
    write_expect(ADDR_CTRL, 32'h0, 1'b0, "CTRL disable");
    wait_idle_disabled("before the new geometry");
    clear_expected();
    configure(1, 1, 2);
    run_image(MIXED, 20000, "new geometry after fabric reset");
    report_image("new geometry after fabric reset");
  endtask

  task automatic test_registers();
    logic [31:0] data;
    bit          error;
    credit_mode    = CREDIT_AUTO;
    turnaround_min = 0;
    turnaround_max = MAX_TURNAROUND;

    // Reset values
    wait_settled("power-on");
    read_expect(ADDR_ID, 32'hFFFF_FFFF, {16'h5357, 8'h01, 8'(tile_rows)}, "ID");
    read_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL reset value");
    read_expect(ADDR_GEOMETRY, 32'hFFFF_FFFF, 32'h0000_0101, "GEOMETRY reset value");
    read_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after reset");
    read_expect(ADDR_BIST_CTRL, 32'hFFFF_FFFF, 32'h0, "BIST_CTRL");
    read_expect(ADDR_BIST_STATUS, 32'hFFFF_FFFF, 32'h0, "BIST_STATUS after reset");
    read_expect(ADDR_BIST_FAIL0, 32'hFFFF_FFFF, 32'h0, "BIST_FAIL0 after reset");
    read_expect(ADDR_BIST_FAIL1, 32'hFFFF_FFFF, 32'h0, "BIST_FAIL1 after reset");
    read_expect(ADDR_INPUT_COUNT, 32'hFFFF_FFFF, 32'h0, "INPUT_COUNT after reset");
    read_expect(ADDR_WINDOW_COUNT, 32'hFFFF_FFFF, 32'h0, "WINDOW_COUNT after reset");

    // Bad accesses
    ahb_read(12'h028, data, error);
    if (!error)
      fail("read of unmapped 0x028 gives OKAY");
    ahb_read(12'hFFC, data, error);
    if (!error)
      fail("read of unmapped 0xFFC gives OKAY");
    write_expect(12'h028, 32'h1, 1'b1, "unmapped write");
    ahb_transfer(1'b0, ADDR_ID, 32'h0, 3'b001, data, error);
    if (!error)
      fail("halfword read gives OKAY");
    ahb_transfer(1'b1, ADDR_GEOMETRY, 32'h0000_0202, 3'b000, data, error);
    if (!error)
      fail("byte write gives OKAY");
    write_expect(ADDR_ID, 32'h0, 1'b1, "ID write");
    write_expect(ADDR_STATUS, 32'h0, 1'b1, "STATUS write");
    write_expect(ADDR_BIST_STATUS, 32'h0, 1'b1, "BIST_STATUS write");
    write_expect(ADDR_BIST_FAIL0, 32'h0, 1'b1, "BIST_FAIL0 write");
    write_expect(ADDR_BIST_FAIL1, 32'h0, 1'b1, "BIST_FAIL1 write");
    write_expect(ADDR_INPUT_COUNT, 32'h0, 1'b1, "INPUT_COUNT write");
    write_expect(ADDR_WINDOW_COUNT, 32'h0, 1'b1, "WINDOW_COUNT write");
    write_expect(ADDR_GEOMETRY, 32'h0000_0100, 1'b1, "GEOMETRY width 0");
    write_expect(ADDR_GEOMETRY, 32'h0000_0109, 1'b1, "GEOMETRY width 9");
    write_expect(ADDR_GEOMETRY, 32'h0000_000F, 1'b1, "GEOMETRY width 15");
    write_expect(ADDR_GEOMETRY, 32'h0000_0002, 1'b1, "GEOMETRY height 0");
    read_expect(ADDR_GEOMETRY, 32'hFFFF_FFFF, 32'h0000_0101, "GEOMETRY after refused writes");
    read_expect(ADDR_STATUS, 32'h1 << STATUS_PENDING, 32'h0, "STATUS after refused writes");

    // Pending right after a write. Each refused write is the transfer right
    // after an accepted one, because the status comes back within a few
    // hclk cycles.
    write_expect(ADDR_GEOMETRY, 32'h0000_0302, 1'b0, "GEOMETRY 2x3");
    read_expect(ADDR_STATUS, 32'h1 << STATUS_PENDING, 32'h1 << STATUS_PENDING, "STATUS right after GEOMETRY");
    wait_settled("GEOMETRY settles");
    read_expect(ADDR_STATUS, 32'h1F, 32'h1 << STATUS_CONFIGURED, "STATUS after the first load");
    write_expect(ADDR_GEOMETRY, 32'h0000_0301, 1'b0, "GEOMETRY 1x3");
    write_expect(ADDR_GEOMETRY, 32'h0000_0101, 1'b1, "GEOMETRY while pending");
    wait_settled("GEOMETRY settles");
    write_expect(ADDR_GEOMETRY, 32'h0000_0302, 1'b0, "GEOMETRY 2x3");
    write_expect(ADDR_BIST_CTRL, 32'h1, 1'b1, "BIST_CTRL while pending");
    wait_settled("GEOMETRY settles");
    write_expect(ADDR_GEOMETRY, 32'h0000_0301, 1'b0, "GEOMETRY 1x3");
    write_expect(ADDR_CTRL, 32'h0000_0003, 1'b1, "CTRL enable while pending");
    read_expect(ADDR_GEOMETRY, 32'hFFFF_FFFF, 32'h0000_0301, "GEOMETRY read back");
    read_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after the refused enable");
    wait_settled("GEOMETRY settles");

    // Enable then disable at once
    write_expect(ADDR_CTRL, 32'h0000_0001, 1'b0, "CTRL enable");
    read_expect(ADDR_STATUS, 32'h1 << STATUS_PENDING, 32'h1 << STATUS_PENDING, "STATUS right after CTRL");
    write_expect(ADDR_BIST_CTRL, 32'h1, 1'b1, "BIST_CTRL right after CTRL enable");
    write_expect(ADDR_CTRL, 32'h0000_0000, 1'b0, "CTRL disable while pending");
    read_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL read back");
    wait_idle_disabled("enable then disable");

    // Writes while enabled
    configure(2, 1, 1);
    read_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h1, "CTRL read back");
    read_expect(ADDR_STATUS, 32'h1F, 32'h1 << STATUS_CONFIGURED | 32'h1 << STATUS_CORE_ENABLE,
                "STATUS enabled and idle");
    write_expect(ADDR_GEOMETRY, 32'h0000_0101, 1'b1, "GEOMETRY while enabled");
    write_expect(ADDR_CTRL, 32'h0000_0003, 1'b1, "CTRL stride change while enabled");
    write_expect(ADDR_CTRL, 32'h0000_0002, 1'b1, "CTRL disable with another stride");
    write_expect(ADDR_BIST_CTRL, 32'h1, 1'b1, "BIST_CTRL while enabled");

    // One image, then a disable in the middle of the next
    run_image(MIXED, 20000, "registers, first image");
    report_image("registers, first image");
    clear_expected();
    image.make_image(MIXED);
    expect_image();
    fork
      send_image();
      begin
        while (beats_accepted_since_reset < image.image_beats + image.image_beats / 3)
          @(negedge clk);
        disable_core();
        read_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after disable");
        wait_settled("disable mid-image");
        read_expect(ADDR_STATUS, 32'h1 << STATUS_BUSY | 32'h1 << STATUS_CORE_ENABLE, 32'h1 << STATUS_BUSY,
                    "STATUS busy and disabled mid-image");
        write_expect(ADDR_GEOMETRY, 32'h0000_0101, 1'b1, "GEOMETRY while busy");
        write_expect(ADDR_BIST_CTRL, 32'h1, 1'b1, "BIST_CTRL while busy");
        write_expect(ADDR_CTRL, 32'h0000_0001, 1'b1, "CTRL enable while busy");
      end
    join
    offer_refused(200, "input after the image end with the enable clear");
    wait_drained(20000, "registers, disabled image");
    report_image("registers, image ended after a disable");
    wait_idle_disabled("after the image end");

    // Counters
    wait_cycles(100);
    read_expect(ADDR_INPUT_COUNT, 32'hFFFF_FFFF, 32'(beats_accepted_since_reset), "INPUT_COUNT");
    read_expect(ADDR_WINDOW_COUNT, 32'hFFFF_FFFF, 32'(windows_since_reset[0]), "WINDOW_COUNT");

    // A new stride
    clear_expected();
    configure(1, 2, 2);
    run_image(MIXED, 20000, "registers, stride 2 after the disable");
    report_image("registers, stride 2 after the disable");

    // Writes in reset
    disable_core();
    wait_idle_disabled("before rst_n");
    assert_core_reset();
    core_reset_checks();
    read_expect(ADDR_STATUS, 32'h1 << STATUS_CORE_RESET, 32'h1 << STATUS_CORE_RESET, "STATUS in rst_n");
    release_core_reset();
    wait_status(32'h1 << STATUS_CORE_RESET, 32'h0, "rst_n release seen in STATUS");
    wait_idle_disabled("after rst_n");
    wait_cycles(100);
    read_expect(ADDR_INPUT_COUNT, 32'hFFFF_FFFF, 32'h0, "INPUT_COUNT after rst_n");
    read_expect(ADDR_WINDOW_COUNT, 32'hFFFF_FFFF, 32'h0, "WINDOW_COUNT after rst_n");
    clear_expected();
    input_abort = 1'b0;
    configure(1, 1, 1);
    run_image(MIXED, 20000, "registers, after rst_n");
    report_image("registers, after rst_n");

    // Busy from each partition alone
    disable_core();
    wait_idle_disabled("before the busy checks");
    for (int lane = 0; lane < LANES; lane++)
      busy_from_lane(lane);
  endtask

  // One lane's credits are held through an image, so once the other lanes
  // have drained only its partition still holds windows. STATUS must read
  // busy, and the write rule must refuse GEOMETRY and BIST_CTRL.
  task automatic busy_from_lane(input int lane);
    string context_text;
    context_text = $sformatf("lane %0d alone holds windows", lane);
    clear_expected();
    configure(1, 1, 1);
    credit_hold[lane] = 1'b1;
    image.make_image(MIXED);
    expect_image();
    send_image();
    disable_core();

    for (int other = 0; other < LANES; other++) begin
      while (other != lane && image.expected_beats[other].size() != 0)
        @(negedge clk);
    end
    wait_cycles(40);
    wait_settled(context_text);
    if (image.expected_beats[lane].size() == 0)
      fail($sformatf("%s: the lane sent every beat with its credits held", context_text));
    read_expect(ADDR_STATUS, 32'h1 << STATUS_BUSY, 32'h1 << STATUS_BUSY, {"STATUS busy while ", context_text});
    write_expect(ADDR_GEOMETRY, 32'h0000_0101, 1'b1, {"GEOMETRY while ", context_text});
    write_expect(ADDR_BIST_CTRL, 32'h1, 1'b1, {"BIST_CTRL while ", context_text});
    $display("registers: STATUS busy with %0d beats held in lane %0d alone", image.expected_beats[lane].size(),
             lane);

    credit_hold[lane] = 1'b0;
    wait_drained(20000, context_text);
    wait_idle_disabled(context_text);
  endtask

  task automatic bist_run(input logic [7:0] expect_fail, input logic [31:0] expect_fail0,
                          input logic [31:0] expect_fail1, input string context_text);
    logic [31:0] status;
    int          polls;
    longint      start_edge;
    longint      done_edge [LANES];
    longint      shortest;
    longint      longest;
    write_expect(ADDR_BIST_CTRL, 32'h1, 1'b0, $sformatf("%s start", context_text));
    start_edge = edge_count;
    for (int part = 0; part < LANES; part++)
      done_edge[part] = -1;
    read_expect(ADDR_BIST_STATUS, 32'h00FF_FFFF, 32'h0000_00FF, $sformatf("%s, right after start", context_text));
    read_okay(ADDR_STATUS, status);
    if (status[STATUS_PENDING] == 1'b0 && status[STATUS_BUSY] == 1'b0)
      fail($sformatf("%s: STATUS 0x%08h right after start is neither pending nor busy", context_text, status));
    write_expect(ADDR_BIST_CTRL, 32'h1, 1'b1, $sformatf("%s, second start while running", context_text));
    write_expect(ADDR_GEOMETRY, 32'h0000_0101, 1'b1, $sformatf("%s, GEOMETRY while running", context_text));

    polls = 0;
    read_okay(ADDR_BIST_STATUS, status);
    while (status[15:8] != 8'hFF) begin
      if (in_ready !== 1'b0)
        fail("in_ready high while BIST runs");
      if ((status[7:0] | status[15:8]) != 8'hFF)
        fail($sformatf("%s: BIST_STATUS 0x%08h shows a partition neither running nor done", context_text,
                       status));
      for (int part = 0; part < LANES; part++) begin
        if (status[8 + part] && done_edge[part] < 0)
          done_edge[part] = edge_count;
      end
      polls++;
      if (polls > 3000)
        fail($sformatf("%s: BIST_STATUS stays 0x%08h", context_text, status));
      repeat (4) @(negedge bus_clock);
      read_okay(ADDR_BIST_STATUS, status);
    end
    $display("%s: done at clk edge %0d", context_text, edge_count);

    // Run length per partition, seen through both crossings and the polling
    shortest = 0;
    longest  = 0;
    for (int part = 0; part < LANES; part++) begin
      longint cycles;
      if (done_edge[part] < 0)
        done_edge[part] = edge_count;
      cycles = done_edge[part] - start_edge;
      if (part == 0 || cycles < shortest)
        shortest = cycles;
      if (cycles > longest)
        longest = cycles;
      if (cycles < BIST_CYCLES || cycles > BIST_CYCLES + BIST_MARGIN)
        fail($sformatf("%s: u_part%0d reads done %0d clk cycles after the start, expected %0d to %0d",
                       context_text, part, cycles, BIST_CYCLES, BIST_CYCLES + BIST_MARGIN));
    end
    $display("%s: done read %0d to %0d clk cycles after the start", context_text, shortest, longest);
    if (status[23:0] != {expect_fail, 8'hFF, 8'h00})
      fail($sformatf("%s: BIST_STATUS 0x%08h, expected 0x%06h", context_text, status,
                     {expect_fail, 8'hFF, 8'h00}));
    read_expect(ADDR_BIST_FAIL0, 32'hFFFF_FFFF, expect_fail0, $sformatf("%s BIST_FAIL0", context_text));
    read_expect(ADDR_BIST_FAIL1, 32'hFFFF_FFFF, expect_fail1, $sformatf("%s BIST_FAIL1", context_text));
    wait_idle_disabled($sformatf("%s, idle after BIST", context_text));
  endtask

  task automatic test_bist();
    credit_mode    = CREDIT_AUTO;
    turnaround_min = 0;
    turnaround_max = MAX_TURNAROUND;

    // Refused before the first configuration
    wait_settled("power-on");
    write_expect(ADDR_BIST_CTRL, 32'h1, 1'b1, "BIST_CTRL before any configuration");
    read_expect(ADDR_BIST_STATUS, 32'hFFFF_FFFF, 32'h0, "BIST_STATUS after the refused start");

    // Refused in rst_n and during traffic
    assert_core_reset();
    core_reset_checks();
    release_core_reset();
    input_abort = 1'b0;
    wait_status(32'h1 << STATUS_CORE_RESET, 32'h0, "rst_n release seen in STATUS");
    read_expect(ADDR_BIST_STATUS, 32'hFFFF_FFFF, 32'h0, "BIST_STATUS after rst_n");
    clear_expected();
    configure(1, 1, 1);
    image.make_image(DENSE);
    expect_image();
    fork
      send_image();
      begin
        while (beats_arrived[0] < 10)
          @(negedge clk);
        write_expect(ADDR_BIST_CTRL, 32'h1, 1'b1, "BIST_CTRL during traffic");
        disable_core();
        write_expect(ADDR_BIST_CTRL, 32'h1, 1'b1, "BIST_CTRL during traffic after disable");
      end
    join
    wait_drained(20000, "traffic before BIST");
    report_image("traffic before BIST");
    wait_idle_disabled("before BIST");

    // A write of start 0 sends nothing
    write_expect(ADDR_BIST_CTRL, 32'h0, 1'b0, "BIST_CTRL start 0");
    read_expect(ADDR_STATUS, 32'h1 << STATUS_PENDING, 32'h0, "STATUS right after BIST_CTRL start 0");
    read_expect(ADDR_BIST_STATUS, 32'hFFFF_FFFF, 32'h0, "BIST_STATUS after BIST_CTRL start 0");

    // Two passes
    bist_run(8'h00, 32'h0, 32'h0, "BIST run 1");
    bist_run(8'h00, 32'h0, 32'h0, "BIST run 2");

    // Traffic after BIST
    clear_expected();
    configure(1, 2, 1);
    run_image(MIXED, 20000, "traffic after BIST");
    report_image("traffic after BIST");
  endtask

  // A macro of the fault models is named u_partN.u_MACRO, and a plusarg
  // that ends in the macro alone names it in every partition.
  function automatic bit names_macro(input string name, input string target);
    if (target.len() == 0 || target.len() > name.len())
      return 0;
    return name.substr(name.len() - target.len(), name.len() - 1) == target &&
           (target.len() == name.len() || name[name.len() - target.len() - 1] == ".");
  endfunction

  // The models' faulty word 7 of a value bank is {buf 0, row half 0,
  // column 7}, which holds row b of bank b at column 7 of a tile in buf 0.
  // A stuck bit reads bit 5 of value 0 as 1, and a bridge reads bits 5:4 of
  // value 2 as their AND.
  localparam int FAULT_COLUMN = 7;

  // Traffic through the faulty macros, two tiles of one tile row at stride
  // 2, so the halo banks are never read. The loader fills buf 0 first after
  // rst_n, so the fault shows in the first tile and never in the second.
  task automatic fault_traffic(input string stuck, input string bridge);
    logic [3:0] stuck_banks  [LANES];
    logic [3:0] bridge_banks [LANES];
    logic [7:0] saved_value0 [LANES][4];
    logic [7:0] saved_value2 [LANES][4];
    int         faults;

    faults = 0;
    for (int part = 0; part < LANES; part++) begin
      string name;
      for (int bank = 0; bank < 4; bank++) begin
        name = $sformatf("u_part%0d.u_bank%0d", part, bank);
        stuck_banks[part][bank]  = names_macro(name, stuck);
        bridge_banks[part][bank] = names_macro(name, bridge);
        faults += int'(stuck_banks[part][bank]) + int'(bridge_banks[part][bank]);
      end
      name = $sformatf("u_part%0d.u_bitmap", part);
      if (names_macro(name, stuck) || names_macro(name, bridge))
        fail("the traffic with faults knows value and halo bank faults only, not u_bitmap");
    end
    if (faults == 0)
      fail("the traffic with faults needs +fault or +bridge on a value bank");

    clear_expected();
    configure(2, 1, 2);
    image.make_image(MIXED);

    // Each faulty place of both tiles holds a dense position that either
    // fault changes
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (stuck_banks[lane][bank] || bridge_banks[lane][bank]) begin
          for (int tile = 0; tile < 2; tile++) begin
            int position;
            position = bank*MAX_WIDTH + tile*TILE_COLS + FAULT_COLUMN;
            image.bitmap[lane][position] = 8'hFF;
            for (int j = 0; j < 8; j++)
              image.values[lane][position][j] = 8'($urandom_range(1, 255));
            image.values[lane][position][0] = (image.values[lane][position][0] & 8'hDF) | 8'h01;
            image.values[lane][position][2] = (image.values[lane][position][2] & 8'h8F) | 8'h50;
          end
        end
      end
    end

    // Expected beats from the words as the faulty macros read them
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < 4; bank++) begin
        int         position;
        logic [7:0] value2;
        position = bank*MAX_WIDTH + FAULT_COLUMN;
        saved_value0[lane][bank] = image.values[lane][position][0];
        saved_value2[lane][bank] = image.values[lane][position][2];
        value2 = saved_value2[lane][bank];
        if (stuck_banks[lane][bank])
          image.values[lane][position][0] = saved_value0[lane][bank] | 8'h20;
        if (bridge_banks[lane][bank])
          image.values[lane][position][2] = {value2[7:6], {2{value2[5] & value2[4]}}, value2[3:0]};
      end
    end
    expect_image();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < 4; bank++) begin
        image.values[lane][bank*MAX_WIDTH + FAULT_COLUMN][0] = saved_value0[lane][bank];
        image.values[lane][bank*MAX_WIDTH + FAULT_COLUMN][2] = saved_value2[lane][bank];
      end
    end

    send_image();
    wait_drained(20000, "traffic with faults");
    report_image("traffic with faults, each in the first tile alone");
  endtask

  task automatic test_bist_fault();
    string       macros [7] = '{"u_bank0", "u_bank1", "u_bank2", "u_bank3", "u_bitmap", "u_halo0", "u_halo1"};
    string       stuck;
    string       bridge;
    string       couple;
    int          stuck_macros;
    int          bridge_macros;
    int          couple_macros;
    logic [7:0]  fail_parts;
    logic [63:0] fail_maps;

    stuck  = "";
    bridge = "";
    void'($value$plusargs("fault=%s", stuck));
    void'($value$plusargs("bridge=%s", bridge));
    void'($value$plusargs("couple=%s", couple));
    stuck_macros  = 0;
    bridge_macros = 0;
    couple_macros = 0;
    fail_parts    = '0;
    fail_maps     = '0;
    for (int part = 0; part < LANES; part++) begin
      for (int macro = 0; macro < 7; macro++) begin
        string name;
        name = $sformatf("u_part%0d.%s", part, macros[macro]);
        if (names_macro(name, stuck))
          stuck_macros++;
        if (names_macro(name, bridge))
          bridge_macros++;
        if (names_macro(name, couple) && macro >= 5)
          couple_macros++;
        if (names_macro(name, couple) && macro < 5)
          fail($sformatf("+couple=%s names a 128-word macro", couple));
        if (names_macro(name, stuck) || names_macro(name, bridge) || names_macro(name, couple)) begin
          fail_parts[part]          = 1'b1;
          fail_maps[8*part + macro] = 1'b1;
        end
      end
    end
    if (stuck_macros != 1)
      fail($sformatf("bist_fault needs +fault=u_partN.u_MACRO, not %s", stuck));
    if (bridge.len() != 0 && bridge_macros == 0)
      fail($sformatf("+bridge=%s names no macro", bridge));
    if (couple.len() != 0 && couple_macros == 0)
      fail($sformatf("+couple=%s names no macro", couple));

    wait_settled("power-on");
    write_expect(ADDR_GEOMETRY, 32'h0000_0101, 1'b0, "GEOMETRY before BIST");
    wait_settled("GEOMETRY before BIST");
    bist_run(fail_parts, fail_maps[31:0], fail_maps[63:32], "BIST with faults");
    bist_run(fail_parts, fail_maps[31:0], fail_maps[63:32], "BIST with faults again");
    fault_traffic(stuck, bridge);
  endtask

  // A BIST start decided just before core_reset reads 1. The write's address
  // phase is sampled at hclk edge h0, its wait state ends at h1 and its OKAY
  // cycle at h2. rst_n falls between h0 and h2, where the two-flop
  // synchronizer still shows core_reset 0 to the write. The start must be
  // lost at the first load after the release.
  localparam int BIST_RACE_ROUNDS = 16;
  localparam int BIST_RACE_STEPS  = 50;
  localparam int BIST_RACE_READS  = 20;

  task automatic bist_reset_race_round(input int round, input real delay_ns, output bit accepted,
                                       output bit older_first, output string problem);
    string       context_text;
    logic [31:0] status;
    logic [31:0] bist_status;
    bit          error;
    int          hold_cycles;
    int          polls;

    hold_cycles  = $urandom_range(10, 20);
    context_text = $sformatf("round %0d, rst_n %0.2f ns after h0 for %0d clk cycles", round, delay_ns, hold_cycles);
    wait_status(32'h1F, 32'h1 << STATUS_CONFIGURED, {context_text, ", configured, disabled and idle"});
    read_expect(ADDR_BIST_STATUS, 32'h00FF_FFFF, 32'h0, {context_text, ", before the start"});

    fork
      ahb_write(ADDR_BIST_CTRL, 32'h1, error);
      begin
        @(posedge hclk iff (hsel === 1'b1 && haddr === ADDR_BIST_CTRL));
        #(delay_ns);
        rst_n             = 1'b0;
        reset_assert_edge = edge_count;
        wait_cycles(hold_cycles - 1);
        release_core_reset();
      end
    join
    accepted = !error;

    // A status word with the core configured but still pending comes from a
    // load older than the start
    older_first = 1'b0;
    polls       = 0;
    read_status(status);
    while (status[STATUS_PENDING] !== 1'b0) begin
      if (status[STATUS_CORE_RESET] === 1'b0 && status[STATUS_CONFIGURED] === 1'b1)
        older_first = 1'b1;
      polls++;
      if (polls > 400)
        fail($sformatf("bist_reset_race %s: STATUS stays 0x%08h after the release", context_text, status));
      read_status(status);
    end
    if (older_first)
      context_text = {context_text, ", behind an older load"};

    // No run, no busy
    problem = "";
    for (int read = 1; read <= BIST_RACE_READS && problem == ""; read++) begin
      read_okay(ADDR_BIST_STATUS, bist_status);
      read_status(status);
      if (bist_status[23:0] !== 24'h0 || status[4:0] !== 5'h1 << STATUS_CONFIGURED)
        problem = $sformatf("%s: read %0d after pending fell gives BIST_STATUS 0x%08h and STATUS 0x%02h", context_text,
                            read, bist_status, status[7:0]);
      repeat (6) @(posedge hclk);
    end

    // rst_n stops a run that started
    if (problem != "") begin
      assert_core_reset();
      wait_cycles(11);
      release_core_reset();
      return;
    end

    // The input opens once enabled
    write_expect(ADDR_CTRL, {30'h0, 1'(image.stride - 1), 1'b1}, 1'b0, {context_text, ", CTRL enable"});
    wait_settled({context_text, ", CTRL enable"});
    for (int cycle = 0; cycle < 16 && in_ready !== 1'b1; cycle++)
      @(negedge clk);
    if (in_ready !== 1'b1)
      fail($sformatf("bist_reset_race %s: in_ready low with the core enabled", context_text));
    disable_core();
    wait_idle_disabled({context_text, ", disabled again"});
  endtask

  task automatic test_bist_reset_race();
    int    accepted_rounds;
    int    older_rounds;
    int    failed_rounds;
    int    failed_older;
    string first_problem;
    string problem;
    bit    accepted;
    bit    older_first;
    int    step;

    clear_expected();
    set_geometry(1, 1, 1);
    wait_settled("power-on");
    write_expect(ADDR_GEOMETRY, 32'h0000_0101, 1'b0, "GEOMETRY before the BIST races");
    wait_settled("GEOMETRY before the BIST races");
    write_expect(ADDR_CTRL, 32'h0, 1'b0, "CTRL enable 0 before the BIST races");
    wait_settled("CTRL before the BIST races");

    // Round r takes a random step in the r-th sixteenth of the 5 ns from h0
    // to h2. Steps of 0.1 ns from 0.05 ns never meet a rising clk or hclk
    // edge.
    accepted_rounds = 0;
    older_rounds    = 0;
    failed_rounds   = 0;
    failed_older    = 0;
    first_problem   = "";
    for (int round = 1; round <= BIST_RACE_ROUNDS; round++) begin
      step = ((round - 1) * BIST_RACE_STEPS) / BIST_RACE_ROUNDS +
             $urandom_range(0, BIST_RACE_STEPS / BIST_RACE_ROUNDS - 1);
      bist_reset_race_round(round, 0.05 + 0.1 * step, accepted, older_first, problem);
      accepted_rounds += int'(accepted);
      older_rounds    += int'(accepted && older_first);
      if (problem != "") begin
        failed_rounds++;
        failed_older += int'(older_first);
        if (first_problem == "")
          first_problem = problem;
      end
    end
    note($sformatf("bist_reset_race: %0d of %0d starts accepted with rst_n between h0 and h2, %0d behind an older load",
                   accepted_rounds, BIST_RACE_ROUNDS, older_rounds));
    if (failed_rounds > 0)
      fail($sformatf("bist_reset_race: BIST run or busy in %0d of %0d rounds, %0d behind an older load, first %s",
                     failed_rounds, BIST_RACE_ROUNDS, failed_older, first_problem));
    if (accepted_rounds < 12)
      fail($sformatf("bist_reset_race: only %0d starts were accepted, too few to meet the race", accepted_rounds));
  endtask

  // The enable-clear write right after rst_n, while the core still loads a
  // configuration sent before it. STATUS.pending must read 1 until a status
  // word shows core_enable 0, and once fallen rise only with a new control
  // write or reset.
  localparam int DISABLE_RACE_ROUNDS = 128;
  localparam int DISABLE_RACE_READS  = 12;

  task automatic disable_reset_race_round(input int round, output bit older_after, output realtime okay_ns,
                                          output realtime edge_ns, output string problem);
    string       context_text;
    string       trail;
    int          stride_value;
    int          reset_after;
    int          hold_cycles;
    int          hclk_wait;
    int          refused;
    int          reads;
    int          settled_reads;
    longint      start;
    logic [31:0] status;
    bit          error;
    realtime     release_ns;

    // The enable-clear write carries epoch 0, the echo that rst_n clears, so
    // a status word from before the first load after the release would match
    // it. hresetn advances the epoch once, so the first round makes three
    // control writes and each later round four.
    stride_value = 1 + round % 2;
    if (round > 1) begin
      write_expect(ADDR_CTRL, {30'h0, 1'(stride_value - 1), 1'b0}, 1'b0, "CTRL stride");
      wait_settled("CTRL stride");
    end
    clear_expected();
    configure(1, 1, stride_value);

    // Reset in mid-image
    image.make_image(MIXED);
    expect_image();
    input_abort      = 1'b0;
    throttle_percent = 0;
    start            = beats_accepted_since_reset;
    reset_after      = $urandom_range(16, 64);
    hold_cycles      = $urandom_range(10, 20);
    hclk_wait        = $urandom_range(1, 2);
    fork
      send_image();
      begin
        while (beats_accepted_since_reset - start < reset_after)
          @(negedge clk);
        assert_core_reset();
      end
    join
    reset_array();
    wait_cycles(hold_cycles - 1);
    release_core_reset();
    release_ns = $realtime;

    // Enable-clear write, repeated while core_reset still reads 1
    @(posedge hclk);
    edge_ns = $realtime - release_ns;
    repeat (hclk_wait - 1) @(posedge hclk);
    refused = 0;
    ahb_write(ADDR_CTRL, {30'h0, 1'(stride_value - 1), 1'b0}, error);
    while (error) begin
      refused++;
      if (refused > 4)
        fail($sformatf("disable_reset_race round %0d: enable-clear write refused %0d times after the release", round,
                       refused));
      ahb_write(ADDR_CTRL, {30'h0, 1'(stride_value - 1), 1'b0}, error);
    end
    okay_ns      = $realtime - release_ns;
    context_text = $sformatf("round %0d, rst_n for %0d clk cycles after %0d beats, OKAY %0.2f ns after the release",
                             round, hold_cycles, reset_after, okay_ns);

    // Twelve reads back to back, then polling until pending has read 0 four
    // times in a row
    older_after   = 1'b0;
    problem       = "";
    trail         = "";
    reads         = 0;
    settled_reads = 0;
    while (reads < DISABLE_RACE_READS || settled_reads < 4) begin
      read_status(status);
      reads++;
      trail = $sformatf("%s 0x%02h", trail, status[7:0]);
      if (status[STATUS_CORE_ENABLE] === 1'b1 && status[STATUS_CONFIGURED] === 1'b1)
        older_after = 1'b1;
      if (problem == "" && status[STATUS_PENDING] === 1'b0 && status[STATUS_CORE_ENABLE] !== 1'b0)
        problem = $sformatf("%s: pending 0 with core_enable 1 at read %0d", context_text, reads);
      if (problem == "" && status[STATUS_PENDING] !== 1'b0 && settled_reads > 0)
        problem = $sformatf("%s: pending 1 again at read %0d", context_text, reads);
      settled_reads = (status[STATUS_PENDING] === 1'b0) ? settled_reads + 1 : 0;
      if (reads > 400)
        fail($sformatf("disable_reset_race %s: pending stays 1, STATUS reads%s", context_text, trail));
    end
    if (problem != "")
      problem = {problem, ", STATUS reads", trail};
    wait_idle_disabled({context_text, ", idle"});
  endtask

  task automatic test_disable_reset_race();
    int      older_rounds;
    int      failed_rounds;
    string   first_problem;
    string   problem;
    bit      older_after;
    realtime okay_ns;
    realtime edge_ns;
    realtime earliest_ns;
    realtime latest_ns;
    int      phase_rounds [5];

    credit_mode    = CREDIT_AUTO;
    turnaround_min = 0;
    turnaround_max = MAX_TURNAROUND;
    older_rounds   = 0;
    failed_rounds  = 0;
    first_problem  = "";
    earliest_ns    = 1.0e9;
    latest_ns      = 0.0;
    phase_rounds   = '{default: 0};
    wait_settled("power-on");
    for (int round = 1; round <= DISABLE_RACE_ROUNDS; round++) begin
      disable_reset_race_round(round, older_after, okay_ns, edge_ns, problem);
      older_rounds += int'(older_after);
      phase_rounds[int'($floor(edge_ns / 0.5)) % 5]++;
      if (okay_ns < earliest_ns)
        earliest_ns = okay_ns;
      if (okay_ns > latest_ns)
        latest_ns = okay_ns;
      if (problem != "") begin
        failed_rounds++;
        if (first_problem == "")
          first_problem = problem;
      end
    end
    note($sformatf("disable_reset_race: first hclk edge after the release, by half ns: %0d, %0d, %0d, %0d, %0d rounds",
                   phase_rounds[0], phase_rounds[1], phase_rounds[2], phase_rounds[3], phase_rounds[4]));
    note($sformatf("disable_reset_race: OKAY %0.2f to %0.2f ns after the release, then the older enable in %0d rounds",
                   earliest_ns, latest_ns, older_rounds));
    if (failed_rounds > 0)
      fail($sformatf("disable_reset_race: pending wrong after the enable-clear write in %0d of %0d rounds, first %s",
                     failed_rounds, DISABLE_RACE_ROUNDS, first_problem));
  endtask

  // Capture conditions, with test_mode high and scan_en low. Every group
  // takes clk and the register file the group 0 clock, so hclk stays low
  // and the bus runs on clk.
  task automatic test_test_mode();
    credit_mode    = CREDIT_AUTO;
    turnaround_min = 0;
    turnaround_max = MAX_TURNAROUND;
    wait_settled("power-on in capture conditions");
    read_expect(ADDR_STATUS, 32'h1F, 32'h0, "STATUS in capture conditions");
    configure(1, 1, 1);
    run_image(MIXED, 20000, "capture conditions, stride 1");
    report_image("capture conditions, stride 1");

    disable_core();
    wait_idle_disabled("capture conditions, stride change");
    clear_expected();
    configure(1, 1, 2);
    run_image(DENSE, 20000, "capture conditions, stride 2");
    report_image("capture conditions, stride 2");

    wait_cycles(100);
    read_expect(ADDR_INPUT_COUNT, 32'hFFFF_FFFF, 32'(beats_accepted_since_reset), "INPUT_COUNT");
    read_expect(ADDR_WINDOW_COUNT, 32'hFFFF_FFFF, 32'(windows_since_reset[0]), "WINDOW_COUNT");
  endtask

  // Scan shift with random data, the second power workload. A shift is four
  // clk pulses, one for each group, and scan_in changes after the fourth,
  // which clocks the group at the chains' inputs.
  task automatic test_shift();
    int shifts;
    shifts = SHIFTS;
    void'($value$plusargs("shifts=%d", shifts));

    wait_settled("power-on in shift conditions");
    read_expect(ADDR_STATUS, 32'h1F, 32'h0, "STATUS before shift");

    // The output registers are scan flops in a netlist and carry chain
    // data during the shift, so the array model is stopped.
    @(negedge clk);
    monitor_on = 1'b0;
    scan_en    = 1'b1;
    scan_in    = 8'($urandom());
    figure("shift_start_ns", longint'($realtime));
    for (int shift = 0; shift < shifts; shift++) begin
      wait_cycles(4);
      scan_in = 8'($urandom());
    end
    figure("shift_end_ns", longint'($realtime));
    scan_en = 1'b0;
    scan_in = 8'h00;

    // Reset after shift
    power_on_reset();
    read_tile_rows();
    wait_settled("reset after shift");
    read_expect(ADDR_STATUS, 32'h1F, 32'h0, "STATUS after shift");
    offer_refused(32, "unconfigured after shift");
    $display("shift: %0d shifts of four clk cycles with random scan_in, ports quiet after reset", shifts);
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  // Bench state at the start of each test
  function automatic void start_state();
    scan_en     = 1'b0;
    scan_in     = 8'h00;
    in_valid    = 1'b0;
    in_data     = '0;
    out_credit  = '0;
    hsel        = 1'b0;
    haddr       = '0;
    htrans      = 2'b00;
    hwrite      = 1'b0;
    hsize       = 3'b010;
    hwdata      = '0;
    request_release      = 1'b0;
    request_core_release = 1'b0;
    reset_credits        = 1'b0;
    input_restart        = 1'b0;
    monitor_on  = 1'b0;
    input_abort = 1'b0;
    sending     = 1'b0;
    throttle_percent  = 0;
    beats_accepted_since_reset = 0;
    first_accept_edge = -1;
    credit_mode       = CREDIT_AUTO;
    turnaround_min    = 0;
    turnaround_max    = MAX_TURNAROUND;
    reset_assert_edge = 0;
    tile_rows         = 8;
    reset_release_edge = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      credit_hold[lane]         = 1'b0;
      beats_arrived[lane]       = 0;
      max_occupancy[lane]       = 0;
      last_credit_edge[lane]    = -1;
      windows_since_reset[lane] = 0;
    end
    reset_array();

    clear_expected();
  endfunction

  // A run may name several tests, separated by commas, which follow each
  // other from a power-on reset. Capture and shift conditions run alone.
  string tests [$];

  initial begin
    int first;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    test_mode = (test_name == "test_mode" || test_name == "shift");

    first = 0;
    for (int index = 0; index <= test_name.len(); index++) begin
      if (index == test_name.len() || test_name[index] == ",") begin
        tests.push_back(test_name.substr(first, index - 1));
        first = index + 1;
      end
    end
    foreach (tests[index]) begin
      if (tests.size() > 1 && (tests[index] == "test_mode" || tests[index] == "shift"))
        fail($sformatf("test %s runs alone", tests[index]));
    end

    foreach (tests[index]) begin
      start_state();
      power_on_reset();
      read_tile_rows();

      case (tests[index])
        "workload":           test_workload();
        "sparse":             test_sparse();
        "latency":            test_latency();
        "geometry":           test_geometry();
        "credits":            test_credits();
        "stalls":             test_stalls();
        "core_reset":         test_core_reset();
        "fabric_reset":       test_fabric_reset();
        "registers":          test_registers();
        "bist":               test_bist();
        "bist_fault":         test_bist_fault();
        "bist_reset_race":    test_bist_reset_race();
        "disable_reset_race": test_disable_reset_race();
        "test_mode":          test_test_mode();
        "shift":              test_shift();
        default:              fail($sformatf("unknown test %s", tests[index]));
      endcase

      wait_cycles(50);
      for (int lane = 0; lane < LANES; lane++) begin
        if (image.expected_beats[lane].size() != 0)
          fail($sformatf("lane %0d: %0d beats never arrived", lane, image.expected_beats[lane].size()));
      end
    end
    if (!failed) begin
      $display("%s: %0d cycles", test_name, edge_count);
      $display("BENCH PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    longint limit_ns;
    limit_ns = 100000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(limit_ns * 1ns);
    for (int lane = 0; lane < LANES; lane++)
      $display("lane %0d: %0d of %0d windows seen, %0d beats held by the array", lane, windows_seen[lane],
               image.windows_expected[lane], occupancy[lane]);
    $display("%0d beats taken since rst_n, in_valid %0b, in_ready %0b", beats_accepted_since_reset, in_valid,
             in_ready);
    fail($sformatf("watchdog at %0d ns in test %s", limit_ns, test_name));
  end

endmodule
