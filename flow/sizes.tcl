# ---------------------------------------------------------------------------
# sizes.tcl  Load slew and drive sizes, for the partition's slew repairs
# ---------------------------------------------------------------------------

proc worst_load_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set slew [get_property $pin slew_max_rise]
    set worst [tcl::mathfunc::max $worst $slew [get_property $pin slew_max_fall]]
  }
  return $worst
}

# Drive strength of a library cell's name: x2 is 2, xp5 is 0.5, xp33 is
# 0.33, x1p5 is 1.5; the f suffix is the same strength.
proc cell_size {name} {
  if {![regexp {^(.*?)x(p?[0-9]+(?:p[0-9]+)?)f?_ASAP7_75t_(.*)$} $name all base size flavor]} {
    return {}
  }
  if {[string index $size 0] eq "p"} {
    set value "0.[string range $size 1 end]"
  } else {
    set value [string map {p .} $size]
  }
  return [list $base $value $flavor]
}

# The stronger sizes of a cell's own function and threshold voltage, weakest
# first. Until R16 the sizes were read as whole numbers only, so a driver of
# size xp33, xp5 or xp67 had no stronger size.
proc stronger_sizes {master} {
  set parsed [cell_size $master]
  if {![llength $parsed]} {
    return {}
  }
  lassign $parsed base size flavor
  set sizes {}
  foreach cell [get_lib_cells -quiet */${base}x*_ASAP7_75t_${flavor}] {
    set other [cell_size [get_name $cell]]
    if {[llength $other] && [lindex $other 0] eq $base && [lindex $other 2] eq $flavor
        && [lindex $other 1] > $size} {
      lappend sizes [list [lindex $other 1] [get_name $cell]]
    }
  }
  return [lsort -real -index 0 -unique $sizes]
}
