# ---------------------------------------------------------------------------
# global_place.tcl  Global placement
# ---------------------------------------------------------------------------

source flow/common.tcl
load_stage $out_dir/2_3_scan.odb
global_connect
load_constraints

# ------------------------------- Ties --------------------------------------

repair_tie_fanout -separation 2 [get_lib_pins */TIELOx1_ASAP7_75t_R/L]
repair_tie_fanout -separation 2 [get_lib_pins */TIEHIx1_ASAP7_75t_R/H]
global_connect

# ------------------------------- Fences lifted ----------------------------

# The global placer of this build weighs the fixed area of the whole core
# against each fence and diverges (GPL-0304). The fences are lifted for
# global placement and restored for legalization below.
set block  [ord::get_db_block]
set fences {}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set members {}
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      lappend members [$inst getName]
    }
    odb::dbGroup_destroy $group
  }
  lappend fences [list [$region getName] [$region getRegionType] \
    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $members]
  odb::dbRegion_destroy $region
}

# ------------------------------- Placement ---------------------------------

global_placement \
  -density $::env(PLACE_DENSITY) \
  -pad_left 1 \
  -pad_right 1

# ------------------------------- Fences restored ---------------------------

# A tie cell joins the fence of the cell that it drives.
set fence_of {}
foreach fence $fences {
  foreach member [lindex $fence 3] {
    dict set fence_of $member [lindex $fence 0]
  }
}
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal]} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      set load [[$iterm getInst] getName]
      if {[dict exists $fence_of $load]} {
        set index [lsearch -index 0 $fences [dict get $fence_of $load]]
        lset fences $index 3 [concat [lindex $fences $index 3] [list [$inst getName]]]
        break
      }
    }
  }
}

# Each fence's members keep their order in x and in y from the global
# placement, and are spread evenly over the fence by rank.
proc spread_by_rank {values low high} {
  set count  [llength $values]
  set result [lrepeat $count 0]
  set rank   0
  foreach index [lsort -indices -real $values] {
    lset result $index [expr {int($low + ($rank + 0.5) * ($high - $low) / $count)}]
    incr rank
  }
  return $result
}

set dbu        [$block getDbUnitsPerMicron]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

foreach fence $fences {
  lassign $fence name type box members
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]

  set insts {}
  set xs {}
  set ys {}
  foreach member $members {
    set inst [$block findInst $member]
    $group addInst $inst
    lassign [$inst getLocation] x y
    lappend insts $inst
    lappend xs $x
    lappend ys $y
  }
  if {![llength $insts]} {
    continue
  }

  # The last micron and the last row are left for the cells' own size.
  set new_xs [spread_by_rank $xs $x0 [expr {$x1 - $dbu}]]
  set new_ys [spread_by_rank $ys $y0 [expr {$y1 - $row_height}]]
  foreach inst $insts x $new_xs y $new_ys {
    $inst setLocation $x $y
  }
}

if {[llength $fences]} {
  detailed_placement
}

save_stage 3_1_gplace
