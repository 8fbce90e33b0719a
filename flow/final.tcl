# ---------------------------------------------------------------------------
# final.tcl  Fill, final database, netlist and parasitics
# ---------------------------------------------------------------------------

source flow/common.tcl
source flow/corners.tcl
load_corners $out_dir/$::env(ROUTED_STAGE).odb
load_tree_constraints

# ------------------------------- Fill --------------------------------------

# Plain fillers only, of every Vt, since a gap takes the implant of its
# neighbours. Decap cells placed after routing can break spacing to the
# wires above them.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# ------------------------------- Final views -------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage final
write_def $out_dir/final.def
write_verilog $out_dir/final.v
write_sdc $out_dir/final.sdc

# ------------------------------- Parasitics --------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $out_dir/final.spef
}

# ------------------------------- Reports -----------------------------------

utl::redirectFileBegin $out_dir/final.rpt
report_corners final
puts ""
report_clock_arrivals
puts ""
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts ""
report_checks -path_delay max -group_path_count 10 -format end -scenes slow
report_checks -path_delay min -group_path_count 10 -format end -scenes fast
utl::redirectFileEnd
puts [exec head -20 $out_dir/final.rpt]
