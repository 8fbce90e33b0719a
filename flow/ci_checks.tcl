# ---------------------------------------------------------------------------
# ci_checks.tcl  Constraint and supply checks on the placed level
# ---------------------------------------------------------------------------

source flow/common.tcl
load_stage $out_dir/3_1_gplace.odb
set failures {}

# ------------------------------- Constraints -------------------------------

# Every warning while the SDC is read counts as an error, so a constraint
# that matches no object stops CI instead of vanishing.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[string match {*WARNING STA-*} $line]} {
    lappend failures "sdc: $line"
  }
}

set checks {-unconstrained_endpoints -no_clock -no_input_delay -multiple_clock -loops -generated_clocks}
foreach check $checks {
  if {![check_setup -verbose $check]} {
    lappend failures "check_setup $check"
  }
}

# ------------------------------- Supplies ----------------------------------

# Cells are not on rows yet after global placement, so the grid is checked
# with its fixed instances only. The grid stage checks it with every tap.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

set block [ord::get_db_block]
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_supplies > 0} {
  lappend failures "unconnected supply pins: $open_supplies"
}

# ------------------------------- Verdict -----------------------------------

foreach failure $failures {
  puts "CI FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "CI PASS constraints and supplies"
