# ---------------------------------------------------------------------------
# slew_part.tcl  Slew pass on the partition after the ECO's full reroute
# ---------------------------------------------------------------------------

# The ECO stage sizes the drivers of nets within its margin of the slew
# limit, and then routes the whole block again. That reroute can move a net
# past the limit that was well inside it before: in R16 and again in T22,
# u_compactor/window_q[414]$_DFF_P_/D was under the ECO's 288 ps target on
# the routed block and at 333 ps against 320 at SS after the reroute, and
# sign-off failed electrical on that one pin. This stage reads the ECO's
# extracted parasitics of the rerouted block, gives each driver of a net
# whose load slew at SS is within SLEW_PASS_MARGIN_PCT of the limit the
# smallest stronger size of its own cell that brings it under, and routes
# only those nets again, with every other wire kept. No extraction runs in
# this session before the database is saved: in T19 an extraction dropped
# the router's patches from the database saved after it.

source flow/common.tcl
source flow/corners.tcl
source flow/sizes.tcl
load_corners $out_dir/6_eco.odb
set block [ord::get_db_block]
set spef $out_dir/reports/6_eco_after.spef
if {![file exists $spef]} {
  error "slew pass: no extracted parasitics of the ECO stage at $spef"
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
load_tree_constraints 0
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

set limit  $::env(ECO_SLEW_LIMIT_PS)
set target [expr {$limit * (1.0 - $::env(SLEW_PASS_MARGIN_PCT) / 100.0)}]

# ------------------------------- Nets --------------------------------------

set slew_nets {}
foreach net [get_nets -hierarchical *] {
  if {[worst_load_slew $net] >= $target} {
    lappend slew_nets $net
  }
}
puts [format "slew pass: %d nets with a load at or over %.1f ps (limit %.1f ps)" [llength $slew_nets] $target $limit]

global_route -start_incremental
set changed_insts {}
foreach net $slew_nets {
  set name [get_full_name $net]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} {
    puts "slew pass: net $name is driven by a port, no cell to size"
    continue
  }
  set inst [get_cells -of_objects $driver]
  set master [get_property $inst ref_name]
  set sizes [stronger_sizes $master]
  if {![llength $sizes]} {
    puts "slew pass: net $name, driver $master has no stronger size"
    continue
  }
  set before [worst_load_slew $net]
  foreach candidate $sizes {
    replace_cell $inst [lindex $candidate 1]
    if {[worst_load_slew $net] < $target} {
      break
    }
  }
  puts [format "slew pass: net %-36s %-28s -> %-28s %6.1f -> %6.1f ps" $name $master \
    [get_property $inst ref_name] $before [worst_load_slew $net]]
  lappend changed_insts [[sta::sta_to_db_inst $inst] getName]
}

# ------------------------------- Legalize and route ------------------------

# Only the resized cells may move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $changed_insts && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed_nets {}
foreach name $changed_insts {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend changed_nets [$net getName]
    }
  }
}
set changed_nets [lsort -unique $changed_nets]
foreach name $changed_nets {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "slew pass: cells resized [llength $changed_insts], nets routed again [llength $changed_nets]"

set router_violations 0
if {[llength $changed_nets]} {
  detailed_route \
    -output_drc      $out_dir/reports/6_trim_drc.rpt \
    -droute_end_iter $::env(DETAIL_ROUTE_ITERATIONS) \
    -verbose 1
  if {[file exists $out_dir/reports/6_trim_drc.rpt]} {
    set channel [open $out_dir/reports/6_trim_drc.rpt]
    foreach line [split [read $channel] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr router_violations
      }
    }
    close $channel
  }
  check_antennas -report_file $out_dir/reports/6_trim_antenna.rpt
}
puts "slew pass: router violations $router_violations"

save_stage 6_trim

# ------------------------------- Report ------------------------------------

# After the save, so that the extraction cannot reach the saved database.
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $out_dir/reports/6_trim_after.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $out_dir/reports/6_trim_after.spef
}
set worst 0.0
foreach net [get_nets -hierarchical *] {
  set worst [expr {max($worst, [worst_load_slew $net])}]
}
set channel [open $out_dir/6_trim.rpt w]
puts $channel [format "%-24s %12s" stage 6_trim]
puts $channel [format "%-24s %12d" resized [llength $changed_insts]]
puts $channel [format "%-24s %12d" nets_routed [llength $changed_nets]]
puts $channel [format "%-24s %12d" router_violations $router_violations]
puts $channel [format "%-24s %12.1f" worst_load_slew_ps $worst]
close $channel
puts [format "slew pass: worst load slew after %.1f ps" $worst]
