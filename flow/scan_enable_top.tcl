# ---------------------------------------------------------------------------
# scan_enable_top.tcl  Buffer tree of the top's scan enable
# ---------------------------------------------------------------------------

# The placement repair buffers scan_en, about 3,200 loads across the row, as
# a daisy chain of about 40 load buffers: u_part7 saw it 3.5 ns after the
# port at SS in R11. That chain is taken out here and the net is built again
# as a tree: the root at the port, a repeated trunk along the north strip to
# one driver per shift group, one driver per partition above its scan_en
# pin, and under that driver the partition's pin, the leaf buffers of the
# top's registers in the north strip above it and a driver in the south
# strip for the leaves there. The tree is marked dont_touch, so that the
# later repairs leave it as built.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set scan_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]

# ------------------------------- Old buffers -------------------------------

set scan_tree_insts {}
set scan_tree_nets  {}
set old_buffers {}
set sinks       {}
set pending     [list [$scan_port getNet]]
while {[llength $pending]} {
  set net     [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend old_buffers [$inst getName]
      lappend pending [[$inst getFirstOutput] getNet]
    } else {
      lappend sinks $iterm
    }
  }
}
if {[llength $old_buffers]} {
  remove_buffers {*}$old_buffers
}
set root_net [$scan_port getNet]
puts "scan_en: [llength $old_buffers] buffers removed, [llength $sinks] loads"

# ------------------------------- Helpers -----------------------------------

proc scan_buffer {master name x y input_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set net [odb::dbNet_create $block "${name}_net"]
  [$inst findITerm Y] connect $net
  lappend ::scan_tree_insts $inst
  lappend ::scan_tree_nets $net
  return $net
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# A straight run of repeaters from a point to another, one every step.
# Returns the net at the far end.
proc scan_trunk {net name x0 y0 x1 y1 step} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil(double($length) / $step)))}]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set x [expr {$x0 + ($x1 - $x0) * $stage / $stages}]
    set y [expr {$y0 + ($y1 - $y0) * $stage / $stages}]
    set net [scan_buffer $::env(SCAN_ENABLE_BUFFER) "${name}_$stage" $x $y $net]
  }
  return $net
}

proc centre_of {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# ------------------------------- Loads by column ---------------------------

set partitions {}
foreach name $::env(PARTITION_ROW) {
  lappend partitions [$block findInst $name]
}
set column_loads {}
set partition_pins {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict set partition_pins [$inst getName] $iterm
    continue
  }
  lassign [$inst getLocation] x y
  set column 0
  set best  ""
  foreach partition $partitions {
    set box [$partition getBBox]
    set distance [expr {abs($x - ([$box xMin] + [$box xMax]) / 2)}]
    if {$best eq "" || $distance < $best} {
      set best   $distance
      set column [lsearch -exact $partitions $partition]
    }
  }
  set box  [[lindex $partitions $column] getBBox]
  set side [expr {$y >= [$box yMax] ? "north" : "south"}]
  dict lappend column_loads "$column $side" $iterm
}

# ------------------------------- Trunk and group drivers -------------------

set core      [$block getCoreArea]
set row       [[[ord::get_db] findMaster $::env(SCAN_ENABLE_BUFFER)] getHeight]
set step      [expr {$::env(SCAN_ENABLE_STEP_UM) * $dbu}]
set column_step [expr {$::env(SCAN_ENABLE_COLUMN_STEP_UM) * $dbu}]
set row_top   [[[lindex $partitions 0] getBBox] yMax]
set north_y   [expr {$row_top + 2 * $row}]
set port_box  [$scan_port getBBox]
set port_x    [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y    [expr {[$core yMax] - 2 * $row}]
set root_net  [scan_buffer $::env(SCAN_ENABLE_ROOT_BUFFER) scan_enable_root $port_x $root_y $root_net]

set group_nets {}
set group_count [expr {[llength $partitions] / 2}]
for {set group 0} {$group < $group_count} {incr group} {
  set west [[lindex $partitions [expr {2 * $group}]] getBBox]
  set east [[lindex $partitions [expr {2 * $group + 1}]] getBBox]
  set group_x [expr {([$west xMax] + [$east xMin]) / 2}]
  dict set group_nets $group [scan_trunk $root_net scan_enable_group${group} $port_x $root_y $group_x $north_y $step]
}

# ------------------------------- Partition drivers -------------------------

set leaf_count 0
foreach partition $partitions {
  set column [lsearch -exact $partitions $partition]
  set name   [$partition getName]
  set box    [$partition getBBox]
  set pin    [dict get $partition_pins $name]
  set pin_box [$pin getBBox]
  set pin_x  [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set group_net [dict get $group_nets [expr {$column / 2}]]
  set column_net [scan_buffer $::env(SCAN_ENABLE_BUFFER) scan_enable_${name} $pin_x $north_y $group_net]
  move_loads [list $pin] $column_net

  # South strip driver, at the foot of a repeated run down the channel west
  # of the partition (east of u_part0, which has no channel to its west).
  # Unrepeated, that run left 1.09 ns of slew at the driver's input (R12).
  set side_nets [dict create north $column_net]
  if {[dict exists $column_loads "$column south"]} {
    if {$column == 0} {
      set neighbour [[lindex $partitions 1] getBBox]
      set channel_x [expr {([$box xMax] + [$neighbour xMin]) / 2 + 4 * $row}]
    } else {
      set neighbour [[lindex $partitions [expr {$column - 1}]] getBBox]
      set channel_x [expr {([$neighbour xMax] + [$box xMin]) / 2 - 2 * $row}]
    }
    set south_y [expr {[$core yMin] + 2 * $row}]
    set across  [expr {abs($channel_x - $pin_x)}]
    set length  [expr {$across + abs($north_y - $south_y)}]
    set stages  [expr {max(1, int(ceil(double($length) / $column_step)))}]
    set net $column_net
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set distance [expr {double($stage) * $length / $stages}]
      if {$distance <= $across} {
        set x [expr {$pin_x + ($channel_x > $pin_x ? $distance : -$distance)}]
        set y $north_y
      } else {
        set x $channel_x
        set y [expr {$north_y - ($distance - $across)}]
      }
      set buffer_name [expr {$stage == $stages ? "scan_enable_${name}_south" : "scan_enable_${name}_column_$stage"}]
      set net [scan_buffer $::env(SCAN_ENABLE_BUFFER) $buffer_name $x $y $net]
    }
    dict set side_nets south $net
  }

  # Leaf buffers, each on a run of loads along x
  foreach side {north south} {
    if {![dict exists $column_loads "$column $side"]} {
      continue
    }
    set loads [lsort -command {apply {{a b} {
      expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
    }}} [dict get $column_loads "$column $side"]]
    set runs [expr {int(ceil(double([llength $loads]) / $::env(SCAN_ENABLE_LEAF_LOADS)))}]
    set size [expr {int(ceil(double([llength $loads]) / $runs))}]
    for {set run 0} {$run < $runs} {incr run} {
      set members [lrange $loads [expr {$run * $size}] [expr {($run + 1) * $size - 1}]]
      lassign [centre_of $members] x y
      set leaf_net [scan_buffer $::env(SCAN_ENABLE_LEAF_BUFFER) scan_enable_${name}_${side}_$run $x $y [dict get $side_nets $side]]
      move_loads $members $leaf_net
      incr leaf_count
    }
  }
}
puts "scan_en tree: $group_count group drivers, [llength $partitions] partition drivers, $leaf_count leaf buffers"

# ------------------------------- Held ---------------------------------------

# The supplies are joined first: global_connect skips dont_touch cells, and
# R12's tree stood on no supply net in sign-off's grid check.
global_connect
foreach inst $scan_tree_insts {
  $inst setDoNotTouch 1
}
foreach net [concat [list [$scan_port getNet]] $scan_tree_nets] {
  $net setDoNotTouch 1
}
