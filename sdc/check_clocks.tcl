# ---------------------------------------------------------------------------
# check_clocks.tcl  Expected clock at every register and macro
# ---------------------------------------------------------------------------

# Run from the project's root:
#   CHECK_LEVEL=swa_top CHECK_MODE=shift CHECK_DESIGN=build/swa_top/3_3_dplace.odb \
#     openroad -no_init -exit sdc/check_clocks.tcl
# CHECK_DESIGN is a database or a synthesized netlist. CHECK_SDC defaults to
# sdc/LEVEL_MODE.sdc, and CHECK_VIEWS lists the LEF and Liberty files of
# hardened blocks, defaulting to the partition's views under build/swa_part.

# ------------------------------- Expected clocks ---------------------------

# Each clock pin is traced back through buffers, inverters and clock gates to
# its root: the port clk, one of the four group gates of swa_stagger (group0
# to group3), or the hclk multiplexer (host). The first row that matches the
# level, mode and root gives the one clock that its active edge must carry.
set expected {
  swa_part  *        clk     clk
  swa_top   func     clk     clk
  swa_top   func     group*  clk
  swa_top   func     host    hclk
  swa_top   shift    clk     clk
  swa_top   shift    group0  shift_g0
  swa_top   shift    group1  shift_g1
  swa_top   shift    group2  shift_g2
  swa_top   shift    group3  shift_g3
  swa_top   shift    host    shift_g0
  swa_top   capture  *       clk
}

set group_gates {u_stagger/g_group\[*\].u_gate/u_icg}
set host_mux    u_hclk_mux/*

# ------------------------------- Design ------------------------------------

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "CHECK_CLOCKS FAIL: $name is not set"
    exit 1
  }
  return $default
}

set level   [setting CHECK_LEVEL ""]
set mode    [setting CHECK_MODE ""]
set design  [setting CHECK_DESIGN ""]
set sdc     [setting CHECK_SDC sdc/${level}_${mode}.sdc]
set views   [setting CHECK_VIEWS "build/swa_part/views/swa_part.lef build/swa_part/views/swa_part_slow.lib"]
set kit     $::env(FLOW_HOME)/platforms/asap7

foreach path [list $design $sdc] {
  if {![file exists $path]} {
    puts "CHECK_CLOCKS FAIL: $path does not exist"
    exit 1
  }
}

foreach group {AO_RVT INVBUF_RVT OA_RVT SEQ_RVT SIMPLE_RVT AO_LVT INVBUF_LVT OA_LVT SEQ_LVT SIMPLE_LVT
               AO_SLVT INVBUF_SLVT OA_SLVT SEQ_SLVT SIMPLE_SLVT} {
  read_liberty [lindex [glob $kit/lib/NLDM/asap7sc7p5t_${group}_SS_nldm_*] 0]
}
foreach macro {fakeram7_128x64 fakeram_256x64} {
  read_liberty $kit/lib/NLDM/$macro.lib
}

if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_lef $kit/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro {fakeram7_128x64 fakeram_256x64} {
    read_lef $kit/lef/$macro.lef
  }
}
if {$level eq "swa_top"} {
  foreach view $views {
    if {![file exists $view]} {
      puts "CHECK_CLOCKS FAIL: the hardened block's view $view does not exist"
      exit 1
    }
    if {[file extension $view] eq ".lef" && [file extension $design] ne ".odb"} {
      read_lef $view
    } elseif {[file extension $view] eq ".lib"} {
      read_liberty $view
    }
  }
}
if {[file extension $design] ne ".odb"} {
  read_verilog $design
  link_design $level
}

set clock_tree_built 1
source $sdc

# ------------------------------- Clock pins --------------------------------

# Register clock pins (the SRAM macros among them), and the clock pins of
# hardened blocks, which have no register of their own in the netlist.
set clock_pins [sta::all_registers -clock_pins]
foreach instance [[ord::get_db_block] getInsts] {
  if {![[$instance getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -quiet [$instance getName]/*] {
    set port [$pin liberty_port]
    if {$port ne "NULL" && [get_property $port is_clock]} {
      lappend clock_pins $pin
    }
  }
}
set clock_pins [lsort -unique $clock_pins]

# ------------------------------- Roots -------------------------------------

proc driver_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set ports [get_ports -quiet -of_objects $net]
  if {[llength $ports]} {
    return [list port [get_full_name [lindex $ports 0]]]
  }
  set pins [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $pins]} {
    return [list pin [lindex $pins 0]]
  }
  return ""
}

# Walk back from a clock pin to the port, group gate or multiplexer that
# feeds it.
proc clock_root {pin} {
  for {set step 0} {$step < 64} {incr step} {
    set driver [driver_of $pin]
    if {$driver eq ""} {
      return undriven
    }
    lassign $driver kind driver
    if {$kind eq "port"} {
      return $driver
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {[string match $::group_gates $name]} {
      regexp {\[([0-9])\]} $name -> group
      return group$group
    }
    if {[string match $::host_mux $name]} {
      return host
    }
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      set pin [get_pins $name/CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set pin [get_pins $name/A]
    } else {
      return "logic at $name"
    }
  }
  return "a chain of over 64 cells"
}

# ------------------------------- Clocks at a pin ---------------------------

# The edge that a register acts on, from its clock-to-output arcs; rise when
# the cell has none, as for a hardened block's clock pin.
proc active_edge {vertex} {
  set active rise
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
    }
  }
  $edges finish
  return $active
}

# Clocks whose edges reach the pin as its active transition, at either path
# side. A clock that a gate blocks reaches it with its other edge only.
proc clocks_at {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  set found {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock (?:prop|ideal)\)} [$path tag] -> clock]} {
        lappend found $clock
      }
    }
    $paths finish
  }
  return [lsort -unique $found]
}

# ------------------------------- Check -------------------------------------

sta::worst_slack_cmd max

set checked 0
set failures {}
foreach pin $clock_pins {
  incr checked
  set name [get_full_name $pin]
  set root [clock_root $pin]
  set want ""
  foreach {row_level row_mode row_root row_clock} $expected {
    if {[string match $row_level $level] && [string match $row_mode $mode] && [string match $row_root $root]} {
      set want $row_clock
      break
    }
  }
  set have [clocks_at $pin]
  if {$want eq ""} {
    lappend failures "$name: root $root has no expected clock in $mode"
  } elseif {![llength $have]} {
    lappend failures "$name: unclocked, expected $want (root $root)"
  } elseif {$have ne [list $want]} {
    lappend failures "$name: clocked by [join $have {, }], expected $want (root $root)"
  }
}

foreach line [lrange $failures 0 19] {
  puts "  $line"
}
if {[llength $failures] > 20} {
  puts "  and [expr {[llength $failures] - 20}] more"
}
if {$checked == 0} {
  puts "CHECK_CLOCKS FAIL $level $mode: no register or macro clock pin was found"
  exit 1
}
if {[llength $failures]} {
  puts "CHECK_CLOCKS FAIL $level $mode: [llength $failures] of $checked clock pins"
  exit 1
}
puts "CHECK_CLOCKS PASS $level $mode: $checked clock pins"
