# ---------------------------------------------------------------------------
# common.tcl  Database, libraries and constraints of a stage
# ---------------------------------------------------------------------------

set level    $::env(LEVEL)
set out_dir  $::env(OUT_DIR)
set platform $::env(PLATFORM)

proc load_stage {database} {
  source $::platform/liberty_suppressions.tcl
  foreach lib [concat $::env(STA_LIB_FILES) $::env(MACRO_LIBS) $::env(EXTRA_LIBS)] {
    read_liberty $lib
  }
  read_db $database
  source $::platform/setRC.tcl
}

proc load_constraints {} {
  read_sdc $::env(SDC_FILE)
  set_timing_derate -early 0.95
  set_timing_derate -late  1.05
  set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
}

# Holds the scan select pins of flops and clock gates at 0, as in the
# functional mode. Scan enable itself is a shift-mode signal at 10 ns.
proc functional_view {} {
  set scan_cells [get_cells -quiet -hierarchical -filter "ref_name =~ SDF* || ref_name =~ ICG*"]
  set scan_selects [get_pins -quiet -of_objects $scan_cells -filter "lib_pin_name == SE"]
  set block_selects [get_pins -quiet -of_objects [get_cells -quiet -filter "is_macro"] -filter "lib_pin_name == scan_en"]
  set scan_selects [concat $scan_selects $block_selects]
  if {[llength $scan_selects]} {
    set_case_analysis 0 $scan_selects
  }
}

proc save_stage {name} {
  write_db $::out_dir/$name.odb
}
