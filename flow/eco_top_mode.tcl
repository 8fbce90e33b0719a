# ---------------------------------------------------------------------------
# eco_top_mode.tcl  One sign-off mode and corner of the top's ECO
# ---------------------------------------------------------------------------

source flow/common.tcl

set mode   $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
set task   $::env(ECO_TASK)
set work   $::env(ECO_WORK)
set margin $::env(ECO_HOLD_MARGIN_PS)
set guard  $::env(ECO_SETUP_GUARD_PS)
set sizes  [concat $::env(ECO_HOLD_CELL) $::env(ECO_HOLD_LARGE_CELLS)]

# Setup slack is listed up to this bound; an endpoint that is not listed
# has at least this much.
set setup_bound 1000.0

# ------------------------------- Procedures --------------------------------

proc read_lines {file} {
  set channel [open $file]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  if {[lindex $lines end] ne "end"} {
    error "$file: incomplete, no end line"
  }
  return [lrange $lines 0 end-1]
}

proc endpoint_name {path} {
  return [get_full_name [get_property $path endpoint]]
}

# Worst slack of each endpoint under the limit, over every path group.
proc endpoint_slacks {delay limit} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $limit] {
    set name  [endpoint_name $path]
    set slack [get_property $path slack]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

# The pin that a hold cell goes ahead of, for an endpoint: the endpoint
# itself, or for an output port the input of the cell that drives it (the
# port's buffer or the register's output inverter), which stays the port's
# driver.
proc mend_pin {name} {
  if {[llength [get_pins -quiet $name]]} {
    return $name
  }
  set port [get_ports -quiet $name]
  if {![llength $port] || [get_property $port direction] ne "output"} {
    return ""
  }
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return ""
  }
  set net [get_nets -quiet [[$bterm getNet] getName]]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return ""
  }
  set cell [get_cells -of_objects $driver]
  if {![regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
    return ""
  }
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  if {[llength $inputs] != 1} {
    return ""
  }
  return [get_full_name $inputs]
}

proc endpoint_object {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    return $pin
  }
  return [get_ports $name]
}

proc hold_slack {name} {
  set worst {}
  foreach path [find_timing_paths -path_delay min -to [endpoint_object $name]] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc worst_slack {delay} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return "none"
  }
  return [format %.2f [get_property [lindex $paths 0] slack]]
}

proc driver_cell {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    return {}
  }
  return [get_cells -of_objects $driver]
}

# Beside the pin, or for a partition's pin just outside the partition's
# nearest edge. A cell put on the pin itself was legalized 64 and 88 um away
# on R12's copy, and its new wire broke setup.
proc cell_place {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set outline [$inst getBBox]
    set gap [expr {1.5 * $dbu}]
    set edges [list \
      [list [expr {$y - [$outline yMin]}] $x [expr {[$outline yMin] - $gap}]] \
      [list [expr {[$outline yMax] - $y}] $x [expr {[$outline yMax] + $gap}]] \
      [list [expr {$x - [$outline xMin]}] [expr {[$outline xMin] - $gap}] $y] \
      [list [expr {[$outline xMax] - $x}] [expr {[$outline xMax] + $gap}] $y]]
    lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
  }
  return [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

proc pin_location {name} {
  return [cell_place [sta::sta_to_db_pin [get_pins $name]]]
}

# A new cell goes between the endpoint and its net, beside the pin, so the
# most recent cell of a chain is the one that drives the endpoint.
proc add_cell {name master} {
  set pin [mend_pin $name]
  if {$pin eq ""} {
    error "no pin to mend $name at"
  }
  insert_buffer -load_pins [get_pins $pin] -buffer_cell $master -location [pin_location $pin] \
    -buffer_name hold_eco_$::mode -net_name hold_eco_${::mode}_net
  set cell [driver_cell [get_pins $pin]]
  if {$cell eq "" || [get_property $cell ref_name] ne $master} {
    error "no $master drives $pin after insert_buffer"
  }
  return $cell
}

# Slow delay of every ECO cell that the endpoint sees through its input.
# A cell beside a pin inside a module takes that module's prefix.
proc chain_delay {name} {
  set total 0.0
  set pin [get_pins [mend_pin $name]]
  while {1} {
    set cell [driver_cell $pin]
    if {$cell eq "" || ![regexp {(^|/)hold_eco_} [get_full_name $cell]]} {
      return $total
    }
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set worst 0.0
    foreach edge [get_timing_edges -from $input -to [get_pins -of_objects $cell -filter "direction == output"]] {
      set worst [tcl::mathfunc::max $worst [get_property $edge delay_max_rise] [get_property $edge delay_max_fall]]
    }
    set total [expr {$total + $worst}]
    set pin $input
  }
}

# Setup or recovery slack left at the slow corner in the worst mode once the
# endpoint's chain is in place.
proc setup_left {name} {
  set left $::setup_bound
  foreach other {func shift capture} {
    set slack $::setup_bound
    if {[dict exists $::setup $other $name]} {
      set slack [dict get $::setup $other $name]
    }
    set left [tcl::mathfunc::min $left $slack]
  }
  return [expr {$left - [chain_delay $name]}]
}

# The last cell of the chain goes one size down, or out at the smallest.
proc shrink {name chain} {
  set cell   [driver_cell [get_pins [mend_pin $name]]]
  set index  [lsearch -exact $::sizes [lindex $chain end]]
  if {$index > 0} {
    set master [lindex $::sizes [expr {$index - 1}]]
    replace_cell $cell $master
    return [lreplace $chain end end $master]
  }
  remove_buffers $cell
  return [lrange $chain 0 end-1]
}

# Cells are added until the endpoint meets the margin, each as small as
# will do. At the slow corner no chain may leave setup under the guard.
proc grow {name chain} {
  set reason ""
  while {[llength $chain] < $::env(ECO_HOLD_CHAIN)} {
    set cell  [add_cell $name [lindex $::sizes 0]]
    lappend chain [lindex $::sizes 0]
    set slack [hold_slack $name]
    foreach master [lrange $::sizes 1 end] {
      if {$slack >= $::margin} {
        break
      }
      replace_cell $cell $master
      set chain [lreplace $chain end end $master]
      set slack [hold_slack $name]
    }
    if {$::corner eq "slow" && [setup_left $name] < $::guard} {
      while {[llength $chain] && [setup_left $name] < $::guard} {
        set chain [shrink $name $chain]
      }
      return [list $chain "setup guard"]
    }
    if {$slack >= $::margin} {
      return [list $chain ""]
    }
    set reason "chain limit"
  }
  return [list $chain $reason]
}

# No cell goes on a net that carries a clock. An output port is mended
# ahead of its driver (mend_pin); an input port, or an output without a
# single buffer or inverter as its driver, is not mended.
proc mendable {name} {
  set mend [mend_pin $name]
  if {$mend eq ""} {
    return "port"
  }
  set pin [get_pins $mend]
  if {[llength [get_property $pin clocks]]} {
    return "clock net"
  }
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] && [llength [get_property $driver clocks]]} {
    return "clock net"
  }
  return ""
}

# ------------------------------- Database ----------------------------------

# Each session times one corner. With both corners in one session the
# shift mode's group clocks took their source latency from the slow corner
# at the fast one, which moved fast hold by up to 90 ps.
source $::platform/liberty_suppressions.tcl
foreach lib [concat $::env([string toupper $corner]_LIB_FILES) $::env(MACRO_LIBS) $::env(EXTRA_LIBS)] {
  read_liberty $lib
}
read_db $::env(ECO_DATABASE)
source $::platform/setRC.tcl
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
read_spef $::env(ECO_SPEF)

# ------------------------------- Earlier mends -----------------------------

set replayed 0
foreach file $::env(ECO_REPLAY) {
  foreach line [read_lines $file] {
    if {[lindex $line 0] ne "mend"} {
      continue
    }
    foreach master [lrange $line 2 end] {
      add_cell [lindex $line 1] $master
      incr replayed
    }
  }
}
puts "cells replayed: $replayed"

# ------------------------------- Mode constraints --------------------------

set ::clock_tree_built 1
read_sdc sdc/swa_top_$mode.sdc
set_propagated_clock [all_clocks]

set output [open $work/${mode}_${corner}_$task.txt.new w]

# ------------------------------- Survey and measure ------------------------

if {$task in {survey measure}} {
  set holds [endpoint_slacks min $margin]
  puts $output [list worst_hold [worst_slack min]]
  puts $output [list under_margin [dict size $holds]]
  set violated 0
  foreach slack [dict values $holds] {
    if {$slack < 0} {
      incr violated
    }
  }
  puts $output [list under_zero $violated]
  dict for {name slack} $holds {
    puts $output [list endpoint $name [format %.2f $slack]]
  }
  if {$corner eq "slow"} {
    puts $output [list worst_setup [worst_slack max]]
    if {$task eq "survey"} {
      dict for {name slack} [endpoint_slacks max $setup_bound] {
        puts $output [list setup $name [format %.2f $slack]]
      }
    }
  }
}

# ------------------------------- Hold cells on setup paths -----------------

# The flow's hold repair puts its delay cells where one cell serves many
# endpoints, on the trunk of an input such as in_valid or hresetn, and the
# routed wire then broke setup through them (R13: -181 ps in func, -62 ps in
# shift at SS). Every such cell on the worst path of a setup miss is listed
# for removal, and the mend puts the hold delay back beside the endpoints.
if {$task eq "unhold"} {
  set listed {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[regexp {(^|/)hold\d+$} $name] && [regexp {^(HB|BUF)} [get_property $cell ref_name]] && $name ni $listed} {
        lappend listed $name
        puts $output [list unhold $name]
      }
    }
  }
}

# ------------------------------- Mend --------------------------------------

if {$task eq "mend"} {
  set setup {}
  foreach other {func shift capture} {
    foreach line [read_lines $work/${other}_slow_survey.txt] {
      if {[lindex $line 0] eq "setup"} {
        dict set setup $other [lindex $line 1] [lindex $line 2]
      }
    }
  }

  # The fast session's chains are checked here against the setup guard
  # at the slow corner, which that session cannot time.
  set chains {}
  if {$corner eq "slow"} {
    foreach line [read_lines $work/${mode}_fast_mend.txt] {
      if {[lindex $line 0] ne "mend"} {
        continue
      }
      set name  [lindex $line 1]
      set chain {}
      foreach master [lrange $line 2 end] {
        add_cell $name $master
        lappend chain $master
      }
      while {[llength $chain] && [setup_left $name] < $guard} {
        set chain [shrink $name $chain]
      }
      if {[llength $chain] < [llength $line] - 2} {
        puts $output [list left $name fast "setup guard"]
      }
      dict set chains $name $chain
    }
  }

  set holds [endpoint_slacks min $margin]
  dict for {name slack} $holds {
    set reason [mendable $name]
    if {$reason eq ""} {
      set chain {}
      if {[dict exists $chains $name]} {
        set chain [dict get $chains $name]
      }
      lassign [grow $name $chain] chain reason
      dict set chains $name $chain
      puts $output [list mended $name $corner [format %.2f $slack] [format %.2f [hold_slack $name]]]
    }
    if {$reason ne ""} {
      puts $output [list left $name $corner $reason]
    }
  }
  dict for {name chain} $chains {
    if {[llength $chain]} {
      puts $output [list mend $name {*}$chain]
    }
  }
}

puts $output end
close $output
file rename -force $work/${mode}_${corner}_$task.txt.new $work/${mode}_${corner}_$task.txt
