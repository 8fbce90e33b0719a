# ---------------------------------------------------------------------------
# mend_top.tcl  Setup mend of the routed top by Vt swaps
# ---------------------------------------------------------------------------

# The flow times the top with its own SDC, where the host registers run on
# hclk alone, and the ECO repairs no setup. A setup miss in a sign-off mode
# is mended here: each RVT logic cell on the worst path of an endpoint under
# MEND_SETUP_PS at SS is swapped to LVT, a few ps each, with no new route.
# The stage fails unless every mode then meets setup at SS and hold at both
# corners.

source flow/common.tcl
source flow/corners.tcl
load_corners $out_dir/6_trim.odb
set block [ord::get_db_block]
set work  $out_dir/reports/6_mend
file delete -force $work
file mkdir $work

set modes {func shift capture}

# ------------------------------- Sessions ----------------------------------

proc run_sessions {database task corners} {
  set ::env(MEND_DATABASE) $database
  set ::env(MEND_SPEF)     $::out_dir/reports/6_eco_after.spef
  set ::env(MEND_TASK)     $task
  set sessions {}
  foreach mode $::modes {
    foreach corner $corners {
      set ::env(MEND_MODE)   $mode
      set ::env(MEND_CORNER) $corner
      set ::env(MEND_RESULT) $::work/${mode}_${corner}_$task.txt
      file delete -force $::env(MEND_RESULT)
      set log $::work/${mode}_${corner}_$task.log
      lappend sessions [list [open "|openroad -no_init -no_splash -exit -threads 1 -log $log flow/mend_top_mode.tcl 2>@1" r] \
                          $log $::env(MEND_RESULT) $mode $corner]
    }
  }
  set results {}
  foreach session $sessions {
    lassign $session channel log file mode corner
    read $channel
    if {[catch {close $channel} message]} {
      error "session failed, see $log: $message"
    }
    set channel [open $file]
    set lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    if {[lindex $lines end] ne "end"} {
      error "$file: incomplete, no end line"
    }
    dict set results $mode $corner [lrange $lines 0 end-1]
  }
  return $results
}

proc result_value {lines key} {
  foreach line $lines {
    if {[lindex $line 0] eq $key} {
      return [lindex $line 1]
    }
  }
  error "no $key in a session's result"
}

# ------------------------------- Rounds ------------------------------------

set database $out_dir/6_trim.odb
set swapped  0
for {set round 1} {$round <= $::env(MEND_ROUNDS)} {incr round} {
  set results [run_sessions $database speed slow]
  set swaps {}
  foreach mode $modes {
    set lines [dict get $results $mode slow]
    puts "round $round: $mode worst setup at SS [result_value $lines worst_setup] ps"
    foreach line $lines {
      if {[lindex $line 0] eq "swap"} {
        dict set swaps [lindex $line 1] [lindex $line 2]
      }
    }
  }
  if {![dict size $swaps]} {
    break
  }
  dict for {name master} $swaps {
    set inst [$block findInst $name]
    set cell [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $cell eq "NULL"} {
      error "cannot swap $name to $master"
    }
    puts "round $round: $name [[$inst getMaster] getName] -> $master"
    $inst swapMaster $cell
    incr swapped
  }
  set database $work/round$round.odb
  write_db $database
}
puts "cells swapped to LVT: $swapped"

# ------------------------------- Check -------------------------------------

set results [run_sessions $database measure {slow fast}]
set failed {}
foreach mode $modes {
  foreach corner {slow fast} {
    set lines [dict get $results $mode $corner]
    set setup [result_value $lines worst_setup]
    set hold  [result_value $lines worst_hold]
    puts "$mode $corner: worst setup $setup ps, worst hold $hold ps"
    if {($corner eq "slow" && $setup < 0) || $hold < 0} {
      lappend failed "$mode $corner"
    }
  }
}
if {[llength $failed]} {
  error "setup at SS or hold misses after the mend: [join $failed {, }]"
}

save_stage 6_mend
