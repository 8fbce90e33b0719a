# ---------------------------------------------------------------------------
# flat_timing.tcl  Flat setup and hold across partitions and top
# ---------------------------------------------------------------------------

# Not covered here: slew, capacitance, fanout, pulse width and clock-pin
# checks, the typical corner, crosstalk, and coupling between the top's
# wires over a partition and the wires inside it, which neither extraction
# sees. Every copy of the partition reads the same SPEF unless
# FLAT_PART_SPEF_DIR holds a folder for each copy. The macros have a typical
# view only, read at both corners.
#
# A session reads one corner, FLAT_CORNER. With both corners loaded, the
# shift groups' generated clocks took the slow corner's latency up to their
# gates at the fast corner too, and fast hold read up to 90 ps too
# pessimistic (R12: -102.6 ps on in_data[283] in shift).

set failures     {}
set notes        {}
set mode         "no mode"
set partitions   {u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7}
set corner_files {slow SS fast FF}

proc stop {message} {
  puts "FLAT TIMING CHECK FAILED: $::mode, $message"
  exit 1
}

proc require {path} {
  if {![file isfile $path]} {
    stop "missing $path"
  }
}

# Any error of the tool or the script ends in the verdict line.
if {[catch {

  # ------------------------------- Inputs ----------------------------------

  set mode     $::env(FLAT_MODE)
  set corner   $::env(FLAT_CORNER)
  if {![dict exists $corner_files $corner]} {
    stop "FLAT_CORNER is '$corner', not one of [dict keys $corner_files]"
  }
  set corner_files [dict create $corner [dict get $corner_files $corner]]
  set part_out $::env(FLAT_PART_OUT)
  set top_out  $::env(FLAT_TOP_OUT)
  set reports  $::env(FLAT_REPORTS)
  # A development switch: without the top's SPEF its wires count as zero.
  set allow_missing_top_spef [expr {[info exists ::env(FLAT_ALLOW_MISSING_TOP_SPEF)] && $::env(FLAT_ALLOW_MISSING_TOP_SPEF)}]

  set sdc_file       sdc/swa_top_$mode.sdc
  set part_netlist   $part_out/layout/final.v
  set top_netlist    $top_out/layout/final.v
  require $sdc_file
  require $part_netlist
  require $top_netlist

  set part_spef_dir [expr {[info exists ::env(FLAT_PART_SPEF_DIR)] ? $::env(FLAT_PART_SPEF_DIR) : ""}]

  set spef_files {}
  set part_spef_files {}
  dict for {corner tag} $corner_files {
    foreach partition $partitions {
      set part_spef [expr {$part_spef_dir eq "" ? "$part_out/parasitics/$tag.spef" : "$part_spef_dir/$partition/$tag.spef"}]
      require $part_spef
      dict set part_spef_files $corner $partition $part_spef
    }
    set top_spef $top_out/parasitics/$tag.spef
    if {[file isfile $top_spef]} {
      dict set spef_files $corner $top_spef
    } elseif {!$allow_missing_top_spef} {
      stop "missing $top_spef"
    }
  }

  set lib_lists [dict filter {slow SLOW_LIB_FILES fast FAST_LIB_FILES} key $corner]
  dict for {corner variable} $lib_lists {
    if {![info exists ::env($variable)] || ![llength $::env($variable)]} {
      stop "no Liberty list in $variable"
    }
    foreach lib [concat $::env($variable) $::env(MACRO_LIBS)] {
      require $lib
    }
  }

  # ------------------------------- Libraries and netlists ------------------

  # The kit's Liberty times a few arcs from output pins, which is harmless.
  suppress_msg 1212
  define_corners {*}[dict keys $corner_files]
  dict for {corner variable} $lib_lists {
    foreach lib [concat $::env($variable) $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }

  if {[llength [get_lib_cells -quiet */swa_part]]} {
    stop "a Liberty model of swa_part is loaded"
  }

  read_verilog $part_netlist
  read_verilog $top_netlist
  link_design swa_top

  foreach partition $partitions {
    set cell [get_cells -quiet $partition]
    if {![llength $cell] || ![get_property $cell is_hierarchical]} {
      stop "$partition is not linked to the partition's netlist"
    }
  }
  set instances {}
  foreach cell [get_cells -quiet * -filter "ref_name == swa_part"] {
    lappend instances [get_full_name $cell]
  }
  if {[lsort $instances] ne [lsort $partitions]} {
    stop "swa_part instances [lsort $instances] differ from [join $partitions]"
  }

  # ------------------------------- Parasitics ------------------------------

  # In this OpenSTA a read_spef without -name starts a corner's parasitics
  # afresh, and one that gives the corner's name adds to them. So the first
  # file of each corner goes without the name. The partitions follow the
  # top, as a later read of the top's SPEF replaces the networks that a
  # partition's SPEF has joined to the top's at its pins. A warning while
  # reading, such as a name that matches nothing, fails the check.
  dict for {corner tag} $corner_files {
    set files {}
    if {[dict exists $spef_files $corner]} {
      lappend files {} [dict get $spef_files $corner]
    }
    foreach partition $partitions {
      lappend files $partition [dict get $part_spef_files $corner $partition]
    }
    set name_option {}
    foreach {path file} $files {
      set path_option [expr {$path eq "" ? {} : [list -path $path]}]
      sta::redirect_string_begin
      set status [catch {read_spef -corner $corner {*}$name_option {*}$path_option $file} error]
      set output [sta::redirect_string_end]
      if {$status} {
        stop "reading $file: $error"
      }
      set messages [regexp -all -inline -line {^(?:Warning|Error).*$} $output]
      if {[llength $messages]} {
        lappend failures "$corner [expr {$path eq "" ? "top" : $path}]: [llength $messages] messages\
          reading $file, first '[lindex $messages 0]'"
      }
      set name_option [list -name $corner]
    }
  }

  # ------------------------------- Annotation ------------------------------

  # A net with loads must carry wire capacitance at every corner, and its
  # driver's network must reach every load. Clock tree dummy loads and spare
  # outputs drive nothing and are left out. A partition's input net is one
  # network from the driver in the top to the loads inside, joined at the
  # partition pin from the top's SPEF and the partition's; it is unreached
  # inside if the partition's SPEF is not read. Without the top's SPEF no
  # network crosses a partition pin, so the nets driven across it are left
  # out.
  set groups $partitions
  if {[dict size $spef_files]} {
    lappend groups top
  }
  set input_pins {}
  foreach partition $partitions {
    foreach pin [get_pins -quiet $partition/* -filter "direction == input"] {
      dict set input_pins [get_full_name $pin] $partition
    }
  }
  set part_pattern "^([join $partitions |])/"
  proc group_of {name} {
    return [expr {[regexp $::part_pattern $name -> partition] ? $partition : "top"}]
  }

  puts [format "%-8s %-6s %-8s %8s %8s %10s %8s %10s" mode corner group nets "no wire" unreached inputs "inner wire"]
  set bare_most   0
  set inner_least -1
  set input_count 0
  dict for {corner tag} $corner_files {
    set scene [sta::find_scene $corner]

    # Loads that the driver's network does not reach
    sta::redirect_string_begin
    report_parasitic_annotation -name $corner -report_unannotated
    set output [sta::redirect_string_end]
    set section none
    set unreached {}
    set driver ""
    foreach line [split $output "\n"] {
      if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line -> partially]} {
        set section [expr {$partially eq "" ? "unannotated" : "partial"}]
      } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line -> load]} {
        dict set unreached $load $driver
      } elseif {!($section eq "partial" && [regexp {^ (\S+)$} $line -> driver]) &&
                !($section eq "unannotated" && [regexp {^ \S+$} $line]) && [string trim $line] ne ""} {
        stop "unparsed line of the $corner annotation report: '$line'"
      }
    }
    if {$section ne "partial"} {
      stop "no count of partially unannotated drivers at $corner"
    }

    set unreached_count {}
    set first_unreached {}
    dict for {load driver} $unreached {
      set group [group_of $load]
      if {![dict size $spef_files] && ([group_of $driver] ne $group || $group eq "top")} {
        continue
      }
      dict incr unreached_count $group
      if {![dict exists $first_unreached $group]} {
        dict set first_unreached $group "$load from $driver"
      }
    }

    set corner_bare  0
    set corner_inner 0
    set corner_inputs 0
    foreach group $groups {
      set nets [expr {$group eq "top" ? [get_nets -quiet *] : [get_nets -quiet $group/*]}]
      if {![llength $nets]} {
        stop "no nets found in $group"
      }
      set loaded 0
      set bare {}
      set inputs 0
      set inner 0
      foreach net $nets {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {![llength $loads]} {
          continue
        }
        incr loaded
        set name [get_full_name $net]
        set is_input [dict exists $input_pins $name]
        set has_wire [expr {[$net wire_capacitance $scene max] > 0}]
        if {$is_input && ![dict size $spef_files]} {
          continue
        }
        if {!$has_wire} {
          lappend bare $name
        }
        if {$is_input} {
          incr inputs
          set reached $has_wire
          foreach load $loads {
            if {[dict exists $unreached [get_full_name $load]]} {
              set reached 0
            }
          }
          incr inner $reached
        }
      }
      set missed [expr {[dict exists $unreached_count $group] ? [dict get $unreached_count $group] : 0}]
      puts [format "%-8s %-6s %-8s %8d %8d %10d %8d %10d" $mode $corner $group $loaded [llength $bare] $missed $inputs $inner]
      if {[llength $bare]} {
        lappend failures "$corner $group: [llength $bare] of $loaded loaded nets without wire, first [lindex $bare 0]"
      }
      if {$missed} {
        lappend failures "$corner $group: $missed loads unreached by their driver's parasitics,\
          first [dict get $first_unreached $group]"
      }
      incr corner_bare [llength $bare]
      incr corner_inner $inner
      incr corner_inputs $inputs
    }
    set bare_most [expr {max($bare_most, $corner_bare)}]
    set inner_least [expr {$inner_least < 0 ? $corner_inner : min($inner_least, $corner_inner)}]
    set input_count $corner_inputs
  }
  lappend notes "$bare_most loaded nets without wire"
  if {[dict size $spef_files]} {
    lappend notes "$inner_least of $input_count loaded partition input nets with their inner wire"
  }

  # ------------------------------- Constraints -----------------------------

  # The port budgets count from the mean clock arrival at the top's own
  # registers (the integration notes' port section). Linked flat, the
  # partitions' 345,000 registers would set that mean: on T18 it came about
  # 30 ps later at SS and read -26.0 ps of setup on in_data, where the top's
  # sign-off read +10.3 ps. The mean of each clock is taken from the top's
  # sign-off run of the same mode and corner, and the SDC uses it in place
  # of its own (::port_mean, in ps). Every input's -min budget is 0 ps from
  # the mean, so the -min input delays of a clock in that run's effective
  # SDC are its mean, and they must all agree. A development run, before
  # the top has a sign-off run, takes the SDC's own mean over every
  # register, with a note. A warning while reading the SDC, such as a name
  # that matches nothing, fails the check.
  set effective $top_out/timing/$mode/[dict get $corner_files $corner]/effective.sdc
  set effective_text ""
  if {$allow_missing_top_spef && ![file isfile $effective]} {
    lappend notes "no $effective: port budgets from the mean over every register"
  } else {
    require $effective
    set channel [open $effective]
    set effective_text [read $channel]
    close $channel
  }
  foreach line [split $effective_text "\n"] {
    if {![string match "set_input_delay *" $line] || [string first " -min " $line] < 0} {
      continue
    }
    if {![regexp {^set_input_delay (-?[0-9.]+) -clock \[get_clocks \{([^\}]+)\}\] -min -add_delay \[get_ports \{[^\}]+\}\]$} \
        $line -> delay clock]} {
      stop "$effective: cannot parse '$line'"
    }
    set mean [expr {$delay * 1000.0}]
    if {[info exists ::port_mean($clock)] && abs($::port_mean($clock) - $mean) > 0.0015} {
      stop "$effective gives $clock two means, $::port_mean($clock) and $mean ps"
    }
    set ::port_mean($clock) $mean
  }
  if {$effective_text ne "" && ![info exists ::port_mean(clk)]} {
    stop "$effective gives no mean arrival for clk"
  }
  foreach clock [lsort [array names ::port_mean]] {
    lappend notes [format "port budgets of %s from a mean arrival of %.3f ps" $clock $::port_mean($clock)]
  }
  set ::clock_tree_built 1
  sta::redirect_string_begin
  set status [catch {read_sdc $sdc_file} error]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$status} {
    stop "reading $sdc_file: $error"
  }
  set messages [regexp -all -inline -line {^(?:Warning|Error).*$} $output]
  if {[llength $messages]} {
    lappend failures "[llength $messages] messages reading $sdc_file, first '[lindex $messages 0]'"
  }
  set_propagated_clock [all_clocks]

  # ------------------------------- Figures ---------------------------------

  # Setup is judged at the slow corner and hold at the fast one. The other two
  # figures are printed only.
  set judged {slow setup fast hold}
  file mkdir $reports
  puts [format "%-8s %-6s %-6s %10s %12s %8s  %s" mode corner check "wns ps" "tns ps" judged "worst path"]
  dict for {corner tag} $corner_files {
    foreach {side check} {max setup min hold} {
      set slack [expr {[sta::time_ui_sta [sta::worst_slack -$side -corner $corner]] * 1e12}]
      set total [expr {[sta::time_ui_sta [sta::total_negative_slack -$side -corner $corner]] * 1e12}]
      set paths [sta::find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1 \
        -sort_by_slack]
      if {![llength $paths] || abs($slack) > 1e9} {
        lappend failures "$corner $check has no constrained path"
        continue
      }
      set worst [lindex $paths 0]
      set startpoint [get_full_name [get_property $worst startpoint]]
      set endpoint [get_full_name [get_property $worst endpoint]]
      set is_judged [expr {[dict get $judged $corner] eq $check}]
      puts [format "%-8s %-6s %-6s %10.1f %12.1f %8s  %s to %s" $mode $corner $check $slack $total \
        [expr {$is_judged ? "yes" : "no"}] $startpoint $endpoint]
      if {$is_judged} {
        lappend notes [format "%s %s WNS %.1f ps TNS %.1f ps" $check $corner $slack $total]
        if {$slack < 0} {
          lappend failures [format "%s %s WNS %.1f ps, TNS %.1f ps, worst path %s to %s" \
            $corner $check $slack $total $startpoint $endpoint]
        }
      }
      report_checks -path_delay $side -corner $corner -group_path_count 20 -sort_by_slack -format end \
        > $reports/${mode}_${corner}_${check}_ends.rpt
      report_checks -path_delay $side -corner $corner -group_path_count 5 -sort_by_slack -format full_clock_expanded \
        -fields {slew capacitance fanout} > $reports/${mode}_${corner}_${check}_paths.rpt
    }
  }

} message]} {
  stop "error: $message"
}

# ------------------------------- Verdict -----------------------------------

if {![dict size $spef_files]} {
  lappend notes "no SPEF of the top, its wires are not counted"
}
foreach failure $failures {
  puts "FLAT TIMING FAIL $failure"
}
set summary [join [concat [list "$mode $corner"] $notes] ", "]
if {[llength $failures]} {
  puts "FLAT TIMING CHECK FAILED: $summary, [llength $failures] findings"
  exit 1
}
puts "FLAT TIMING CHECK PASSED: $summary"
