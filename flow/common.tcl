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

proc save_stage {name} {
  write_db $::out_dir/$name.odb
}
