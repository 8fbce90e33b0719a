# ---------------------------------------------------------------------------
# swa_fanout.sed  Removes the reset of the in_ready register
# ---------------------------------------------------------------------------
# expected output: in_ready

/if (!ready_rst_n) begin/,/end else begin/d
/in_ready <= configured/{
  n
  d
}
