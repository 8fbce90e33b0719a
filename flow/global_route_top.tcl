# ---------------------------------------------------------------------------
# global_route_top.tcl  Top global routing with capped hold repair
# ---------------------------------------------------------------------------

source flow/common.tcl
source flow/corners.tcl
source flow/clock_report_top.tcl
load_corners $out_dir/4_1_cts.odb
load_tree_constraints
set_dont_use $::env(SYNTH_DONT_USE)
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
file mkdir $out_dir/reports

# ------------------------------- Route -------------------------------------

# No pin_access ahead of the route. With it, the setup repair's incremental
# reroute crashed in the detailed router's pin access of moved cells
# (segmentation fault in FlexGCWorker::initDesign, 15 minutes in).
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(ROUTING_ADJUSTMENT)
global_route \
  -congestion_iterations  50 \
  -congestion_report_file $out_dir/reports/5_1_congestion.rpt \
  -verbose
estimate_parasitics -global_routing
report_corners routed

# ------------------------------- Repair ------------------------------------

# The tree stage holds its strip crossing buffers through its setup repair,
# which may remove buffers. Held, their input pins stop repair_design from
# buffering the nets into them (RSZ-3006, first trial of T18), so they are
# released here.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match strip_crossing_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

proc reroute_moved {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::out_dir/reports/5_1_congestion_repair.rpt
  estimate_parasitics -global_routing
}

# The hold repair stops at its buffer cap, which bounds the hold buffers'
# share of the area. What it leaves stands in the report.
proc repair_hold {margin} {
  if {[catch {repair_timing -hold -hold_margin $margin -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
    puts "hold repair stopped: $message"
  }
}

set design_margins [list -slew_margin $::env(ROUTE_SLEW_MARGIN_PCT)]
repair_design {*}$design_margins
reroute_moved
if {$::env(ROUTE_SETUP_PASSES) > 0} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_last_gasp -skip_gate_cloning -max_passes $::env(ROUTE_SETUP_PASSES)
}
repair_hold $::env(HOLD_MARGIN_PS)
reroute_moved
repair_design {*}$design_margins
reroute_moved
check_placement -verbose

# ------------------------------- Reports -----------------------------------

utl::redirectFileBegin $out_dir/5_1_grt.rpt
report_corners global_route
puts ""
report_top_clock
puts ""
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts ""
report_checks -path_delay max -group_path_count 10 -format end -scenes slow
report_checks -path_delay min -group_path_count 10 -format end -scenes fast
utl::redirectFileEnd
puts [exec head -16 $out_dir/5_1_grt.rpt]

save_stage 5_1_grt
