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

# optimize_mirroring at the end of a long session gave one cell another
# orientation in one build of four (4_1_cts, hold5741), while sessions
# that had only read the database agreed every time. The stage saves its
# legal placement, mirrors it in a session of its own and takes the new
# orientations back.
proc mirror_cells {name} {
  file mkdir $::out_dir/reports
  set ::env(MIRROR_DATABASE) $::out_dir/reports/${name}_legal.odb
  set ::env(MIRROR_LISTING)  $::out_dir/reports/${name}_mirror.txt
  file delete -force $::env(MIRROR_LISTING)
  write_db $::env(MIRROR_DATABASE)
  exec openroad -no_init -no_splash -exit -threads 1 -log $::out_dir/logs/${name}_mirror.log flow/mirror.tcl 2>@1
  set channel [open $::env(MIRROR_LISTING)]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  if {[lindex $lines end] ne "end"} {
    error "$::env(MIRROR_LISTING): incomplete, no end line"
  }
  set block [ord::get_db_block]
  foreach line [lrange $lines 0 end-1] {
    lassign $line name orient x y
    set inst [$block findInst $name]
    if {[llength $line] != 4 || $inst eq "NULL"} {
      error "$::env(MIRROR_LISTING): cannot apply '$line'"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
  }
  puts "mirrored in a session of its own: [expr {[llength $lines] - 1}] cells"
}

proc save_stage {name} {
  write_db $::out_dir/$name.odb
}
