# ---------------------------------------------------------------------------
# mend_top_mode.tcl  One sign-off mode and corner of the top's setup mend
# ---------------------------------------------------------------------------

source flow/common.tcl

set mode   $::env(MEND_MODE)
set corner $::env(MEND_CORNER)
set task   $::env(MEND_TASK)
set target $::env(MEND_SETUP_PS)

# ------------------------------- Database ----------------------------------

# One corner a session, as in the ECO, so that the shift group clocks take
# their latency from this corner alone.
source $::platform/liberty_suppressions.tcl
foreach lib [concat $::env([string toupper $corner]_LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(MEND_DATABASE)
source $::platform/setRC.tcl
read_spef $::env(MEND_SPEF)

set ::clock_tree_built 1
read_sdc sdc/swa_top_$mode.sdc
set_propagated_clock [all_clocks]

set output [open $::env(MEND_RESULT).new w]

# ------------------------------- Measure -----------------------------------

proc worst {delay} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "no $delay path in mode $::mode"
  }
  set slack [get_property [lindex $paths 0] slack]
  foreach path $paths {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return [format %.2f $slack]
}

if {$task eq "measure"} {
  puts $output [list worst_setup [worst max]]
  puts $output [list worst_hold [worst min]]
}

# ------------------------------- Faster cells ------------------------------

# Every RVT logic cell on the worst path of an endpoint under the target is
# listed with its LVT cell, which has the same footprint and pins, so the
# routing stands. Registers and the ECO's delay cells keep their Vt.
if {$task eq "speed"} {
  puts $output [list worst_setup [worst max]]
  set listed {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $target] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set cell   [get_cells -of_objects $pin]
      set name   [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {$name in $listed || [regexp {^(SDF|DFF|ICG|HB)} $master]} {
        continue
      }
      if {[regexp {^(.*)_ASAP7_75t_R$} $master -> base] && [[ord::get_db] findMaster ${base}_ASAP7_75t_L] ne "NULL"} {
        lappend listed $name
        puts $output [list swap $name ${base}_ASAP7_75t_L [format %.2f [get_property $path slack]]]
      }
    }
  }
}

puts $output end
close $output
file rename -force $::env(MEND_RESULT).new $::env(MEND_RESULT)
