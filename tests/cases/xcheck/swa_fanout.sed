# ---------------------------------------------------------------------------
# swa_fanout.sed  Removes the reset of the in_ready register
# ---------------------------------------------------------------------------
# expected output: in_ready

s/always_ff @(posedge clk or negedge ready_rst_n) begin/always_ff @(posedge clk) begin/
/if (!ready_rst_n) begin/,/end else begin/d
/in_ready <= configured/{
  n
  d
}
