# ---------------------------------------------------------------------------
# timing.tcl  Slow-corner timing and size of the placed level
# ---------------------------------------------------------------------------

source flow/common.tcl
load_stage $out_dir/3_3_dplace.odb
load_constraints
estimate_parasitics -placement

# ------------------------------- Cell mix ----------------------------------

set block [ord::get_db_block]
set counts [dict create R 0 L 0 SL 0]
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] ne "CORE"} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]

# ------------------------------- Report ------------------------------------

utl::redirectFileBegin $out_dir/3_timing.rpt
puts [format "%-22s %12s" level $level]
puts [format "%-22s %12.1f" wns_ps [sta::worst_slack -max]]
puts [format "%-22s %12.1f" tns_ps [sta::total_negative_slack -max]]
puts [format "%-22s %12.1f" hold_wns_ps [sta::worst_slack -min]]
functional_view
puts [format "%-22s %12.1f" func_wns_ps [sta::worst_slack -max]]
puts [format "%-22s %12.1f" func_tns_ps [sta::total_negative_slack -max]]
puts [format "%-22s %12d" core_cells $cells]
puts [format "%-22s %12.1f" slvt_pct [expr {100.0 * [dict get $counts SL] / $cells}]]
puts [format "%-22s %12.1f" lvt_pct [expr {100.0 * [dict get $counts L] / $cells}]]
puts [format "%-22s %12.1f" cell_area_um2 $cell_area]
puts [format "%-22s %12.1f" macro_area_um2 $macro_area]
puts [format "%-22s %12.1f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts ""
report_tns
report_wns
report_check_types -max_slew -max_capacitance -max_fanout
puts ""
puts "Worst endpoints, scan selects held at 0"
report_checks -path_delay max -group_path_count 20 -format end
puts ""
puts "Worst paths, scan selects held at 0"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
utl::redirectFileEnd

puts [exec head -12 $out_dir/3_timing.rpt]
