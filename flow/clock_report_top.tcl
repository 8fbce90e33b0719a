# ---------------------------------------------------------------------------
# clock_report_top.tcl  Top clock arrivals by group, strip and partition
# ---------------------------------------------------------------------------

# Midpoint of the partition model's rising clock tree paths at a corner.
proc partition_latency_at {corner} {
  set lib_file [open "$::env(PARTITION_VIEWS)/swa_part_${corner}.lib"]
  set lib_text [read $lib_file]
  close $lib_file
  set paths {}
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type\s*:\s*SIDE_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $lib_text -> value]} {
      error "no $side clock tree path in the $corner partition model"
    }
    lappend paths $value
  }
  return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
}

# The gate of a group as written, and with it every copy of it that the
# tree builder made.
proc group_gates {group} {
  set found {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    if {[regexp $::env(SCAN_GROUP_GATE) [get_full_name $cell] -> index] && $index == $group} {
      lappend found $cell
    }
  }
  return $found
}

proc group_gate {group} {
  foreach cell [group_gates $group] {
    if {[regexp "^$::env(SCAN_GROUP_GATE)\$" [get_full_name $cell]]} {
      return $cell
    }
  }
  error "no gate for shift group $group"
}

# The group of a partition is that of the gate found behind its clock pin
# through buffers.
proc partition_group {name} {
  set block [ord::get_db_block]
  set net [[[$block findInst $name] findITerm $::env(PARTITION_CLOCK_PIN)] getNet]
  while {$net ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {[regexp $::env(SCAN_GROUP_GATE) [$driver getName] -> group]} {
      return $group
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc report_top_clock {} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set die_box [$block getDieArea]
  set middle_y [expr {([$die_box yMin] + [$die_box yMax]) / 2}]
  set corners $::env(CORNERS)
  set latency {}
  foreach corner $corners {
    dict set latency $corner [partition_latency_at $corner]
  }

  # Top registers, every one in group 0, split by strip
  set register_pins {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isBlock]} {
      lappend register_pins $pin
    }
  }
  set times {}
  foreach pin $register_pins {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set strip [expr {[lindex [$inst getLocation] 1] < $middle_y ? "south" : "north"}]
    dict for {corner time} [corner_arrivals $pin] {
      dict lappend times $corner,all $time
      dict lappend times $corner,$strip $time
    }
  }
  set means {}
  foreach corner $corners {
    dict set means $corner [lindex [spread [dict get $times $corner,all]] 1]
  }

  puts "Top register clock arrival (insertion delay), ps"
  puts [format "%-8s %-7s %9s %8s %8s %8s %8s %9s" corner strip registers min mean max spread "vs mean"]
  foreach corner $corners {
    foreach strip {all north south} {
      if {![dict exists $times $corner,$strip]} {
        continue
      }
      set values [dict get $times $corner,$strip]
      lassign [spread $values] low mean high
      puts [format "%-8s %-7s %9d %8.1f %8.1f %8.1f %8.1f %9.1f" $corner $strip [llength $values] $low $mean $high \
        [expr {$high - $low}] [expr {$mean - [dict get $means $corner]}]]
    }
  }

  puts ""
  puts "Group gates and partition clock pins, ps. A partition's registers are"
  puts "taken at its pin arrival plus the midpoint of its model's clock tree paths."
  puts [format "%-8s %-6s %-10s %8s %8s %10s %9s" corner group sink pin latency registers "vs mean"]
  set partition_groups {}
  foreach name $::env(PARTITION_ROW) {
    dict set partition_groups $name [partition_group $name]
  }
  foreach corner $corners {
    for {set group 0} {$group < 4} {incr group} {
      set gate_pin [get_pins -of_objects [group_gate $group] -filter "lib_pin_name == GCLK"]
      puts [format "%-8s %-6d %-10s %8.1f" $corner $group gate [dict get [corner_arrivals $gate_pin] $corner]]
      foreach name $::env(PARTITION_ROW) {
        if {[dict get $partition_groups $name] ne $group} {
          continue
        }
        set time [dict get [corner_arrivals [get_pins $name/$::env(PARTITION_CLOCK_PIN)]] $corner]
        set registers [expr {$time + [dict get $latency $corner]}]
        puts [format "%-8s %-6d %-10s %8.1f %8.1f %10.1f %9.1f" $corner $group $name $time [dict get $latency $corner] \
          $registers [expr {$registers - [dict get $means $corner]}]]
      }
    }
  }

  puts ""
  puts "Top registers on port paths against the mean arrival, ps"
  puts [format "%-8s %-7s %9s %10s %10s" corner side registers "most early" "most late"]
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni {scan_en test_mode}} {
      lappend data_inputs $port
    }
  }
  set sides [dict create \
    input  [clock_pins_of [get_fanout -from $data_inputs -endpoints_only -flat]] \
    output [clock_pins_of [get_fanin -to [all_outputs] -startpoints_only -flat]]]
  foreach corner $corners {
    dict for {side pins} $sides {
      set offsets {}
      foreach pin $pins {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        set corner_times [corner_arrivals $pin]
        if {[dict exists $corner_times $corner]} {
          lappend offsets [expr {[dict get $corner_times $corner] - [dict get $means $corner]}]
        }
      }
      if {[llength $offsets]} {
        lassign [spread $offsets] low mean high
        puts [format "%-8s %-7s %9d %10.1f %10.1f" $corner $side [llength $offsets] $low $high]
      }
    }
  }
  puts ""
  report_clock_skew -setup
  report_clock_skew -hold
}
