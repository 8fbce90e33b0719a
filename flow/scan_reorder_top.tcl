# ---------------------------------------------------------------------------
# scan_reorder_top.tcl  Top chain segments reordered by clock leaf
# ---------------------------------------------------------------------------

# A scan hop within one leaf shares its whole clock path and holds by itself.
# Between leaves the derates on the unshared paths broke hold, and on R12's
# tree 757 of the hold repair's delay cells drove scan inputs alone. The core
# registers of each chain's top segment are therefore walked leaf by leaf.

proc chain_buffer {inst} {
  expr {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && ![string match scan_hop_delay_* [$inst getName]]}
}

proc scan_input {iterm} {
  expr {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]}
}

# Scan inputs, ports and hop delay cells reached from a net through buffers
# and delay cells, which may also drive functional loads.
proc hop_loads {net} {
  set inputs  {}
  set ports   {}
  set delays  {}
  set pending [list $net]
  set visited {}
  while {[llength $pending]} {
    set net     [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $visited [$net getId]]} {
      continue
    }
    dict set visited [$net getId] 1
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[scan_input $iterm]} {
        lappend inputs $iterm
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        if {[string match scan_hop_delay_* [$inst getName]]} {
          lappend delays $inst
        }
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return [list $inputs $ports $delays]
}

# Flops of a chain's top segment in shift order, each with whether a hop
# delay cell stands ahead of it.
proc trace_top_segment {chain} {
  set block [ord::get_db_block]
  set partition [lindex $::env(PARTITION_ROW) 0]
  set pin_name "scan_out\[$chain\]"
  set inst [$block findInst $partition]
  if {$inst eq "NULL" || [set pin [$inst findITerm $pin_name]] eq "NULL" || [$pin getNet] eq "NULL"} {
    error "scan reorder: chain $chain has no net on $partition/$pin_name"
  }
  set net [$pin getNet]
  set flops {}
  set delayed {}
  set seen {}
  while {1} {
    lassign [hop_loads $net] inputs ports delays
    if {[llength $inputs] > 1} {
      error "scan reorder: chain $chain has [llength $inputs] scan inputs on net [$net getName]"
    }
    if {![llength $inputs]} {
      break
    }
    set inst [[lindex $inputs 0] getInst]
    if {[dict exists $seen [$inst getId]]} {
      error "scan reorder: chain $chain loops at [$inst getName]"
    }
    dict set seen [$inst getId] 1
    lappend flops $inst
    lappend delayed [llength $delays]
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan reorder: chain $chain stops at [$inst getName], whose QN is open"
    }
  }
  if {$pin_name ni $ports} {
    error "scan reorder: chain $chain does not reach $pin_name after [llength $flops] top flops"
  }
  return [list $flops $delayed]
}

# Host registers take their clock through the hclk multiplexer.
proc host_register {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set driver [$driver getInst]
    if {[string match $::env(HOST_CLOCK_MUX)/* [$driver getName]]} {
      return 1
    }
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc leaf_changes {flops} {
  set changes 0
  foreach previous [lrange $flops 0 end-1] inst [lrange $flops 1 end] {
    if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
      incr changes
    }
  }
  return $changes
}

proc hop_length_um {flops} {
  set length 0
  foreach previous [lrange $flops 0 end-1] inst [lrange $flops 1 end] {
    lassign [$previous getLocation] x0 y0
    lassign [$inst getLocation] x1 y1
    incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc by_x {a b} {
  expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
}

# ------------------------------- Buffers on hops ---------------------------

# Buffers and delay cells that drive only scan inputs, directly or through
# more of their kind, go before the walk, since they served the old order.
# The hop delay cells behind the host registers stay.
set block [ord::get_db_block]
set hop_buffers {}
foreach inst [$block getInsts] {
  if {![chain_buffer $inst] || [$inst isDoNotTouch]} {
    continue
  }
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [set net [$output getNet]] eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      dict set hop_buffers $inst $net
      break
    }
  }
}
set changed 1
while {$changed} {
  set changed 0
  dict for {inst net} $hop_buffers {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![scan_input $iterm] && ![dict exists $hop_buffers [$iterm getInst]]} {
        dict unset hop_buffers $inst
        set changed 1
        break
      }
    }
  }
}
dict for {inst net} $hop_buffers {
  set root [[$inst findITerm A] getNet]
  if {$root eq "NULL"} {
    error "scan reorder: [$inst getName] has an open input"
  }
  set driver [$root getFirstOutput]
  if {$driver ne "NULL" && [dict exists $hop_buffers [$driver getInst]]} {
    continue
  }
  set pending [list $net]
  while {[llength $pending]} {
    set net     [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[scan_input $iterm]} {
        $iterm disconnect
        $iterm connect $root
      } else {
        lappend pending [[[$iterm getInst] getFirstOutput] getNet]
      }
    }
  }
}
dict for {inst net} $hop_buffers {
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "scan reorder: [dict size $hop_buffers] buffers removed from chain hops"

# ------------------------------- Leaf arrivals -----------------------------

# Leaves are grouped by their arrival at SS, latest first, in bins of 20 ps,
# so that a hop between groups goes from a later leaf to an earlier one. On
# R12's tree the hold repair then put 108 delay cells on scan hops, against
# 131 for one group by place alone and 782 for the stitch's order. Bins of
# 10 ps saved 18 more, but their sparse groups left hops of up to 700 um,
# one from a partition's scan_out pin that the setup repair did not buffer.
set scan_reorder_bin_ps 20.0
set die_box [$block getDieArea]
set middle_y [expr {([$die_box yMin] + [$die_box yMax]) / 2}]
sta::worst_slack_cmd max
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [sta::sta_to_db_pin $pin] $pin
}

# ------------------------------- Walk --------------------------------------

set scan_summary {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  lassign [trace_top_segment $chain] segment delayed
  if {[llength $segment] < 3} {
    lappend scan_summary [list $chain [llength $segment] 0 [leaf_changes $segment] [leaf_changes $segment] \
      [hop_length_um $segment] [hop_length_um $segment]]
    continue
  }

  # The host registers, the hop delay cells and the end flop keep their
  # places, and only the core registers between them move.
  set first [lsearch -all -not -exact $delayed 0]
  if {[llength $first] > 1} {
    error "scan reorder: chain $chain passes hop delay cells [llength $first] times"
  }
  if {[llength $first]} {
    set first [lindex $first 0]
  } else {
    set first 0
    while {$first < [llength $segment] - 1 && [host_register [lindex $segment $first]]} {
      incr first
    }
  }
  set core [lrange $segment $first end-1]
  set end_flop [lindex $segment end]
  foreach inst $core {
    if {[host_register $inst]} {
      error "scan reorder: chain $chain has host register [$inst getName] among its core registers"
    }
  }
  if {[llength $core] < 2} {
    lappend scan_summary [list $chain [llength $segment] [llength $core] [leaf_changes $segment] \
      [leaf_changes $segment] [hop_length_um $segment] [hop_length_um $segment]]
    continue
  }
  set entry_net [[[lindex $core 0] findITerm SI] getNet]
  set entry_driver [$entry_net getFirstOutput]
  if {$entry_driver eq "NULL"} {
    error "scan reorder: chain $chain has no driver on [$entry_net getName]"
  }
  set box [$entry_driver getBBox]
  set position [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]

  # Leaves of the core registers
  set leaf_flops {}
  foreach inst $core {
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] eq "NULL" || ![dict exists $clock_pins $clock_pin]} {
      error "scan reorder: [$inst getName] has no clock"
    }
    dict lappend leaf_flops [$clock_pin getNet] $inst
  }
  set latest {}
  set leaves {}
  dict for {net flops} $leaf_flops {
    set total 0.0
    set x 0
    set y 0
    foreach inst $flops {
      set times [corner_arrivals [dict get $clock_pins [$inst findITerm CLK]]]
      if {![dict exists $times slow]} {
        error "scan reorder: [$inst getName] has no $::env(CLOCK_PORT) arrival"
      }
      set total [expr {$total + [dict get $times slow]}]
      lassign [$inst getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set count [llength $flops]
    set arrival [expr {$total / $count}]
    lappend leaves [list $net $arrival [expr {$x / $count}] [expr {$y / $count}]]
    set latest [expr {$latest eq "" ? $arrival : max($latest, $arrival)}]
  }
  set groups {}
  foreach leaf $leaves {
    dict lappend groups [expr {int(($latest - [lindex $leaf 1]) / $scan_reorder_bin_ps)}] $leaf
  }
  set groups [lsort -integer -stride 2 $groups]

  # A group with leaves in both strips is walked one strip at a time, the
  # strip of the previous flop first, and in the last group the strip of the
  # end flop last.
  set end_position [$end_flop getLocation]
  set runs {}
  set strip [expr {[lindex $position 1] >= $middle_y}]
  set last_bin [lindex $groups end-1]
  dict for {bin group} $groups {
    set parts [dict create 0 {} 1 {}]
    foreach leaf $group {
      dict lappend parts [expr {[lindex $leaf 3] >= $middle_y}] $leaf
    }
    if {$bin == $last_bin} {
      set strip [expr {[lindex $end_position 1] < $middle_y}]
    }
    foreach side [list $strip [expr {!$strip}]] {
      if {[llength [dict get $parts $side]]} {
        lappend runs [lsort -integer -index 2 [dict get $parts $side]]
        set strip $side
      }
    }
  }

  # Each run goes from its end nearer the previous flop. The last may go
  # out on every other leaf and back on the rest, so that the chain ends
  # beside the end flop near the scan_out ports. The choice weighs the hops
  # into and out of the run, since one long hop from a QN pin breaks setup
  # where the same length in short hops does not.
  set order {}
  set index 0
  foreach run $runs {
    incr index
    set last [expr {$index == [llength $runs]}]
    set west [lrange [lindex $run 0] 2 3]
    set east [lrange [lindex $run end] 2 3]
    set costs [list \
      east [expr {[distance $position $west] + ($last ? [distance $east $end_position] : 0)}] \
      west [expr {[distance $position $east] + ($last ? [distance $west $end_position] : 0)}]]
    if {$last} {
      lappend costs \
        east_and_back [expr {[distance $position $west] + [distance $west $end_position]}] \
        west_and_back [expr {[distance $position $east] + [distance $east $end_position]}]
    }
    switch [lindex [lsort -real -stride 2 -index 1 $costs] 0] {
      east {
        set legs [list $run increasing]
      }
      west {
        set legs [list [lreverse $run] decreasing]
      }
      east_and_back {
        set legs [list [lmap {a b} $run {set a}] increasing \
          [lreverse [lmap {a b} $run {if {$b eq ""} continue; set b}]] decreasing]
      }
      west_and_back {
        set run [lreverse $run]
        set legs [list [lmap {a b} $run {set a}] decreasing \
          [lreverse [lmap {a b} $run {if {$b eq ""} continue; set b}]] increasing]
      }
    }
    foreach {leg direction} $legs {
      foreach leaf $leg {
        set flops [lsort -command by_x [dict get $leaf_flops [lindex $leaf 0]]]
        if {$direction eq "decreasing"} {
          set flops [lreverse $flops]
        }
        lappend order {*}$flops
      }
    }
    set position [[lindex $order end] getLocation]
  }

  # Scan inputs rejoined
  set net $entry_net
  foreach inst [concat $order [list $end_flop]] {
    set scan_pin [$inst findITerm SI]
    if {[$scan_pin getNet] ne $net} {
      $scan_pin disconnect
      $scan_pin connect $net
    }
    set net [[$inst findITerm QN] getNet]
  }

  set expected [concat [lrange $segment 0 [expr {$first - 1}]] $order [list $end_flop]]
  set traced [lindex [trace_top_segment $chain] 0]
  if {$traced ne $expected} {
    error "scan reorder: chain $chain does not trace in its new order"
  }
  lappend scan_summary [list $chain [llength $segment] [llength $core] [leaf_changes $segment] \
    [leaf_changes $traced] [hop_length_um $segment] [hop_length_um $traced] [llength $runs]]
}
estimate_parasitics -placement

# ------------------------------- Summary -----------------------------------

puts [format "%-6s %9s %9s %7s %9s %9s %12s %12s" chain "top flops" reordered runs \
  "leaf hops" "new" "length um" "new"]
foreach line $scan_summary {
  lassign $line chain flops core before after length new_length run_count
  puts [format "%-6d %9d %9d %7s %9d %9d %12.1f %12.1f" $chain $flops $core $run_count $before $after \
    $length $new_length]
}
