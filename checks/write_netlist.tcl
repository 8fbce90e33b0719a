# ---------------------------------------------------------------------------
# write_netlist.tcl  Netlist of a placed level for flat timing
# ---------------------------------------------------------------------------

read_db $::env(CHECKS_ODB)

# Masters without signal pins (taps, fill, decap) have no timing view.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}

file mkdir [file dirname $::env(CHECKS_NETLIST)]
write_verilog -remove_cells $physical $::env(CHECKS_NETLIST)
