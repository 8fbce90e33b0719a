// ---------------------------------------------------------------------------
// scan_tb.sv  Scan shift and capture bench on the netlists
// ---------------------------------------------------------------------------

`timescale 1ps/1ps

module scan_tb;

  localparam int CHAINS = 8;

  `include "scan_map.svh"

  // ---------------------------------------------------------------------------
  // Tester timing
  // ---------------------------------------------------------------------------

  // The tester clock runs at 400 MHz with a 0.4 ns high time in shift, and
  // inputs change 1.0 ns before each rising edge.
  localparam int PERIOD = 2500;
  localparam int HIGH   = 400;
  localparam int SETUP  = 1000;

`ifdef SCAN_TOP
  localparam int GROUPS = 4;
`else
  localparam int GROUPS = 1;
`endif

  localparam int ROUNDS = 4;

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------

  logic              clk       = 1'b0;
  logic              rst_n     = 1'b1;
  logic              test_mode = 1'b1;
  logic              scan_en   = 1'b0;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  swa_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (1'b0),
    .in_ready   (),
    .in_data    ('0),
    .out_valid  (),
    .out_last   (),
    .out_count  (),
    .out_entry  (),
    .out_credit ('0),
    .hclk       (1'b0),
    .hresetn    (1'b1),
    .hsel       (1'b0),
    .haddr      ('0),
    .htrans     ('0),
    .hwrite     (1'b0),
    .hsize      (3'b010),
    .hwdata     ('0),
    .hready     (1'b1),
    .hreadyout  (),
    .hresp      (),
    .hrdata     (),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  swa_part dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (1'b0),
    .in_data         ('0),
    .in_tag          ('0),
    .in_space        (),
    .cfg_stride      (1'b0),
    .busy            (),
    .bist_start      (1'b0),
    .bist_busy       (),
    .bist_done       (),
    .bist_fail       (),
    .bist_fail_map   (),
    .out_valid       (),
    .out_last        (),
    .out_count       (),
    .out_entry       (),
    .out_credit      (1'b0),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`endif

  // ---------------------------------------------------------------------------
  // Probes
  // ---------------------------------------------------------------------------

  logic flop_state   [FLOP_COUNT];
  logic macro_enable [MACRO_COUNT];
  logic group_clock  [4];
  logic part_clock   [8];

  `include "scan_probes.svh"

  int group_edges [4];
  int part_edges  [8];

  for (genvar g = 0; g < 4; g++) begin : g_group_edges
    always @(posedge group_clock[g]) group_edges[g]++;
  end

  for (genvar p = 0; p < 8; p++) begin : g_part_edges
    always @(posedge part_clock[p]) part_edges[p]++;
  end

  // ---------------------------------------------------------------------------
  // Chain model
  // ---------------------------------------------------------------------------

  // The map file starts with each chain's length and the parity of its
  // scan_out path. Each flop entry then holds its probe (bits 31:3), its
  // group (bits 2:1) and the parity of the inverters between the previous
  // QN and its SI (bit 0).
  logic [31:0] map_word  [CHAINS + CHAINS*MAX_LENGTH];
  int          length    [CHAINS];
  bit          out_parity[CHAINS];
  bit          out_total [CHAINS];
  bit          model     [CHAINS][MAX_LENGTH];

  longint bits_loaded;
  longint bits_unloaded;
  longint bits_flushed;
  longint group_pulses;
  int     errors;
  int     errors_shown = 10;
  int     pulse_index;
  bit     model_known;

  function automatic logic [31:0] entry(int chain, int position);
    return map_word[CHAINS + chain * MAX_LENGTH + position];
  endfunction

  function automatic int group_of(int chain, int position);
    return int'(entry(chain, position)[2:1]);
  endfunction

  function automatic bit parity_of(int chain, int position);
    return entry(chain, position)[0];
  endfunction

  function automatic logic state_of(int chain, int position);
    return flop_state[entry(chain, position)[31:3]];
  endfunction

  function automatic void error(string text);
    errors++;
    if (errors <= errors_shown)
      $display("scan: ERROR %s", text);
  endfunction

  // Runs of flops in one group and chain, found once from the map.
  int run_chain [$];
  int run_first [$];
  int run_last  [$];
  int run_group [$];

  function automatic void find_runs();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < length[chain]; position++) begin
        if (position == 0 || group_of(chain, position) != group_of(chain, position - 1)) begin
          run_chain.push_back(chain);
          run_first.push_back(position);
          run_last.push_back(position);
          run_group.push_back(group_of(chain, position));
        end
        else begin
          run_last[run_last.size() - 1] = position;
        end
      end
    end
  endfunction

  // One group edge moves every flop of the group, the last first, so that
  // each flop takes its source's value from before the edge.
  function automatic void model_shift(int group);
    for (int run = 0; run < run_chain.size(); run++) begin
      if (run_group[run] == group) begin
        int chain;
        chain = run_chain[run];
        for (int position = run_last[run]; position >= run_first[run]; position--) begin
          bit source;
          source = (position == 0) ? scan_in[chain] : model[chain][position - 1];
          model[chain][position] = ~(source ^ parity_of(chain, position));
        end
      end
    end
  endfunction

  function automatic void model_capture();
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < length[chain]; position++)
        model[chain][position] = state_of(chain, position);
  endfunction

  function automatic void compare_flops(string phase);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      int first;
      wrong = 0;
      first = -1;
      for (int position = 0; position < length[chain]; position++) begin
        bits_loaded++;
        if (state_of(chain, position) !== model[chain][position]) begin
          wrong++;
          if (first < 0)
            first = position;
        end
      end
      if (wrong > 0)
        error($sformatf("%s: chain %0d has %0d flops wrong, the first at position %0d",
                        phase, chain, wrong, first));
    end
  endfunction

  function automatic void compare_outputs(bit counted);
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit expected;
      expected = model[chain][length[chain] - 1] ^ out_parity[chain];
      if (counted)
        bits_unloaded++;
      if (scan_out[chain] !== expected)
        error($sformatf("scan_out[%0d] is %b at %0t, expected %b", chain, scan_out[chain], $time, expected));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Clock pulses
  // ---------------------------------------------------------------------------

  // In shift exactly one group clock pulses, in the order g0 to g3 from the
  // first pulse after scan_en rises. A capture pulse reaches every group.
  // The pulse number in messages counts from the capture before.
  task automatic pulse();
    int expected;
    bit shifting;

    #(SETUP);
    shifting = scan_en;
    expected = shifting ? pulse_index % GROUPS : -1;
    if (model_known)
      compare_outputs(!shifting || pulse_index % GROUPS == 0);
    if (shifting) begin
      for (int index = 0; index < MACRO_COUNT; index++)
        if (macro_enable[index] !== 1'b0)
          error($sformatf("macro %0d chip enable is %b in shift", index, macro_enable[index]));
    end
    clk = 1'b1;
    #(HIGH);

    if (shifting) begin
      model_shift(expected);
      pulse_index++;
    end
    else begin
      model_capture();
      model_known = 1'b1;
      pulse_index = 0;
    end
    if (GROUPS == 4) begin
      for (int g = 0; g < 4; g++) begin
        int wanted;
        wanted = (!shifting || g == expected) ? 1 : 0;
        group_pulses++;
        if (group_edges[g] != wanted)
          error($sformatf("group %0d clock pulsed %0d times on clk pulse %0d, expected %0d",
                          g, group_edges[g], pulse_index, wanted));
      end
      for (int p = 0; p < 8; p++) begin
        int wanted;
        wanted = (!shifting || p / 2 == expected) ? 1 : 0;
        if (part_edges[p] != wanted)
          error($sformatf("u_part%0d clock pulsed %0d times on clk pulse %0d, expected %0d",
                          p, part_edges[p], pulse_index, wanted));
      end
    end

    // Edges are counted from one check to the next, so that a stray edge
    // in the low phase fails the following pulse.
    for (int g = 0; g < 4; g++)
      group_edges[g] = 0;
    for (int p = 0; p < 8; p++)
      part_edges[p] = 0;

    clk = 1'b0;
    #(PERIOD - HIGH - SETUP);
  endtask

  // One shift moves every chain by one flop.
  task automatic shift(input logic [CHAINS-1:0] bits);
    scan_en = 1'b1;
    scan_in = bits;
    for (int index = 0; index < GROUPS; index++)
      pulse();
  endtask

  task automatic capture();
    scan_en = 1'b0;
    pulse();
  endtask

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------

  // Load round r ends with r extra clk pulses, so the stagger counter stands
  // at r when the capture pulse comes. Those pulses reach groups 0 to r-1
  // only, and the model follows them.
  task automatic load(input int round, input int extra, input bit alternate);
    for (int index = 0; index < MAX_LENGTH; index++) begin
      logic [CHAINS-1:0] bits;
      bits = alternate ? {CHAINS{index[1]}} : CHAINS'($urandom);
      shift(bits);
    end
    for (int index = 0; index < extra; index++)
      pulse();
    compare_flops($sformatf("load %0d", round));
  endtask

  // The last load leaves through scan_out while random bits follow it, and
  // is checked at the ports alone.
  task automatic flush();
    logic [CHAINS-1:0] sent [$];
    for (int index = 0; index < MAX_LENGTH; index++) begin
      logic [CHAINS-1:0] bits;
      bits = CHAINS'($urandom);
      sent.push_back(bits);
      shift(bits);
    end
    compare_flops("flush load");
    for (int index = 0; index < MAX_LENGTH; index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int age;
        age = index + MAX_LENGTH - length[chain];
        if (age < MAX_LENGTH) begin
          bits_flushed++;
          if (scan_out[chain] !== (sent[age][chain] ^ out_total[chain]))
            error($sformatf("flush: chain %0d bit %0d is %b at scan_out", chain, age, scan_out[chain]));
        end
      end
      shift(CHAINS'($urandom));
    end
    compare_flops("flush unload");
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    string map_file;
    time   started;

    if (!$value$plusargs("map=%s", map_file)) begin
      $display("scan: no +map file");
      $display("scan: FAIL");
      $finish;
    end
    $readmemh(map_file, map_word);
    void'($value$plusargs("errors=%d", errors_shown));
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain]     = int'(map_word[chain][31:1]);
      out_parity[chain] = map_word[chain][0];
      out_total[chain]  = out_parity[chain] ^ length[chain][0];
      for (int position = 0; position < length[chain]; position++)
        out_total[chain] ^= parity_of(chain, position);
    end
    find_runs();

    // First capture clears the stagger counter
    #(PERIOD);
    capture();

    // Load, capture and unload from every counter state
    for (int round = 0; round < ROUNDS; round++) begin
      load(round, GROUPS == 4 ? round : 0, round == 0);
      capture();
    end

    // Flush
    flush();

    $display("scan: loaded %0d, unloaded %0d, flushed %0d bits, %0d group clock checks",
             bits_loaded, bits_unloaded, bits_flushed, group_pulses);
    if (errors == 0)
      $display("scan: %0d chains, %0d bits, PASS", CHAINS, bits_loaded + bits_unloaded + bits_flushed);
    else
      $display("scan: %0d chains, %0d errors, FAIL", CHAINS, errors);
    $finish;
  end

endmodule
