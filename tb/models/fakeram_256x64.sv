// ---------------------------------------------------------------------------
// fakeram_256x64.sv  Overwrite model of the 256 x 64 macro
// ---------------------------------------------------------------------------

module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  localparam int WORDS       = 256;
  localparam int FAULT_WORD  = 7;
  localparam int FAULT_BIT   = 5;
  localparam int BRIDGE_BIT  = 20;
  localparam int COUPLE_WORD = 254;

  reg [63:0] memory [0:WORDS-1];
  bit        faulty;
  bit        bridged;
  bit        coupled;

  // ---------------------------------------------------------------------------
  // Fault selection
  // ---------------------------------------------------------------------------

  // Each plusarg names the wrapper (u_part5.u_halo1). Netlists write the
  // hierarchy with slashes and escapes, so both forms are reduced to dots.
  function automatic string dotted(input string name);
    string result;
    result = "";
    for (int i = 0; i < name.len(); i++) begin
      if (name[i] == "/")
        result = {result, "."};
      else if (name[i] != "\\" && name[i] != " ")
        result = {result, string'(name[i])};
    end
    return result;
  endfunction

  // Each name of the target must appear in %m in its order. Sign-off's
  // flattened netlists put a placement scope and a prefix between them
  // (u_part3.signoff_place.u_u_bank2.u_macro), so they need not be adjacent.
  function automatic bit contains(input string text, input string part);
    int    from;
    int    start;
    bit    found;
    string name;
    if (part.len() == 0)
      return 0;
    from  = 0;
    start = 0;
    for (int i = 0; i <= part.len(); i++) begin
      if (i == part.len() || part[i] == ".") begin
        name  = part.substr(start, i - 1);
        start = i + 1;
        found = 0;
        for (int j = from; j + name.len() <= text.len() && !found; j++) begin
          if (text.substr(j, j + name.len() - 1) == name) begin
            from  = j + name.len();
            found = 1;
          end
        end
        if (!found)
          return 0;
      end
    end
    return 1;
  endfunction

  // +fault holds one bit of a word at 1 on read. +bridge reads two adjacent
  // bits of the word as their AND, which only unequal neighbours show.
  // +couple clears bit 0 of the last word when the word below it is written
  // with bit 0 low and bit 1 high. March C- meets this only with the
  // checkerboard, and only in its last read.
  initial begin
    string target;
    faulty  = 0;
    bridged = 0;
    coupled = 0;
    if ($value$plusargs("fault=%s", target))
      faulty = contains(dotted($sformatf("%m")), {dotted(target), ".u_macro"});
    if ($value$plusargs("bridge=%s", target))
      bridged = contains(dotted($sformatf("%m")), {dotted(target), ".u_macro"});
    if ($value$plusargs("couple=%s", target))
      coupled = contains(dotted($sformatf("%m")), {dotted(target), ".u_macro"});
  end

  // ---------------------------------------------------------------------------
  // Access
  // ---------------------------------------------------------------------------

  // A write cycle reads nothing, so its read data is X, as while the chip
  // enable is low. The design must never use read data from a write.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out          <= 'x;
        if (coupled && addr_in == 8'(COUPLE_WORD) && wd_in[1:0] == 2'b10)
          memory[COUPLE_WORD + 1][0] <= 1'b0;
      end
      else begin
        rd_out <= memory[addr_in];
        if (faulty && addr_in == 8'(FAULT_WORD))
          rd_out[FAULT_BIT] <= 1'b1;
        if (bridged && addr_in == 8'(FAULT_WORD))
          rd_out[BRIDGE_BIT +: 2] <= {2{&memory[addr_in][BRIDGE_BIT +: 2]}};
      end
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
