# ---------------------------------------------------------------------------
# resize.tcl  Slew, capacitance and fanout repair after placement
# ---------------------------------------------------------------------------

source flow/common.tcl
load_stage $out_dir/3_1_gplace.odb
load_constraints

set_dont_use $::env(SYNTH_DONT_USE)
estimate_parasitics -placement
repair_design
report_design_area

# Placed slack is judged after the usual setup repair, because long buffer
# chains on the reset and scan enable nets hide the logic paths otherwise.
if {$::env(PLACE_REPAIR_TIMING)} {
  repair_timing -setup -skip_last_gasp -repair_tns 0
  report_design_area
}

save_stage 3_2_resize
