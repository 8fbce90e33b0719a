# ---------------------------------------------------------------------------
# resize.tcl  Slew, capacitance and fanout repair after placement
# ---------------------------------------------------------------------------

source flow/common.tcl
load_stage $out_dir/3_1_gplace.odb
load_constraints

set_dont_use $::env(SYNTH_DONT_USE)

# ------------------------------- Input buffers -----------------------------

# A level may put a buffer at each switching input, so that no port net
# reaches logic directly.
if {$::env(INPUT_BUFFER) ne ""} {
  buffer_ports -inputs -buffer_cell $::env(INPUT_BUFFER)
}

# ------------------------------- Design repair -----------------------------

estimate_parasitics -placement
repair_design
report_design_area

# Setup is repaired in the functional view. With scan enable free at 1 GHz
# the repair spends itself on the enable tree, which shift times at 10 ns.
if {$::env(PLACE_REPAIR_TIMING)} {
  functional_view
  repair_timing -setup -skip_last_gasp
  report_design_area
}

save_stage 3_2_resize
