# ---------------------------------------------------------------------------
# handoff.tcl  Abstract and timing model of the routed partition
# ---------------------------------------------------------------------------

source flow/common.tcl

# One corner per session, because with several corners loaded every view
# takes the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set ::env(STA_LIB_FILES) $::env(VIEW_LIB_FILES)
load_stage $out_dir/final.odb

# write_timing_model counts the input's driving cell into every arc, about
# 25 ps on each, so the SDC's driving cell is not applied in this session.
# The top's own drivers reach these pins.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $out_dir/final.spef

# write_timing_model leaves derates out (the views of R14's partition came
# out byte for byte the same with the SDC's 5% derates on), so the model's
# arcs are nominal. The top derates the delay arcs itself, and its SDC adds
# the part that a setup or hold arc misses, the derate of the paths inside
# the partition, as clock uncertainty at the partitions' clock pins.
set_timing_derate -early 1.0
set_timing_derate -late  1.0

# ------------------------------- Views -------------------------------------

file mkdir $out_dir/views
write_timing_model -library_name ${level}_$corner $out_dir/views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/views/$level.lef
}
report_clock_latency
