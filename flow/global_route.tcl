# ---------------------------------------------------------------------------
# global_route.tcl  Global routing with repair on routed parasitics
# ---------------------------------------------------------------------------

source flow/common.tcl
source flow/corners.tcl
load_corners $out_dir/4_1_cts.odb
load_tree_constraints
set_dont_use $::env(SYNTH_DONT_USE)
file mkdir $out_dir/reports

# ------------------------------- Route -------------------------------------

set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $::env(ROUTING_ADJUSTMENT)
pin_access
global_route \
  -congestion_iterations  50 \
  -congestion_report_file $out_dir/reports/5_1_congestion.rpt \
  -verbose
estimate_parasitics -global_routing
report_corners routed

# ------------------------------- Repair ------------------------------------

# Each repair moves cells, so the nets that legalisation touched are
# routed again before the next estimate.
proc reroute_moved {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::out_dir/reports/5_1_congestion_repair.rpt
  estimate_parasitics -global_routing
}

# Global-route parasitics read some long nets' slew lower than extraction
# does, so a level may repair slew with a margin.
set design_margins {}
if {$::env(ROUTE_SLEW_MARGIN_PCT) ne ""} {
  set design_margins [list -slew_margin $::env(ROUTE_SLEW_MARGIN_PCT)]
}

repair_design {*}$design_margins
reroute_moved
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
reroute_moved

# Hold buffers on the chain hops and the rerouted wires leave a few slews
# over the limit, so the design is repaired once more.
repair_design {*}$design_margins
reroute_moved

# The second slew repair takes back some of the fast corner's hold margin,
# so a level may repair hold once more after it.
if {$::env(ROUTE_LAST_HOLD_MARGIN_PS) ne ""} {
  repair_timing -hold -hold_margin $::env(ROUTE_LAST_HOLD_MARGIN_PS) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  reroute_moved
}
check_placement -verbose

# ------------------------------- Reports -----------------------------------

utl::redirectFileBegin $out_dir/5_1_grt.rpt
report_corners global_route
puts ""
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts ""
report_checks -path_delay max -group_path_count 10 -format end -scenes slow
report_checks -path_delay min -group_path_count 10 -format end -scenes fast
utl::redirectFileEnd

save_stage 5_1_grt
