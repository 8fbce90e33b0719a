# ---------------------------------------------------------------------------
# synth.tcl  Yosys synthesis at the slow corner
# ---------------------------------------------------------------------------

yosys -import

set top       $::env(LEVEL)
set out_dir   $::env(OUT_DIR)
set lib_files $::env(SYNTH_LIB_FILES)

# ------------------------------- Libraries ---------------------------------

foreach lib [concat $lib_files $::env(MACRO_LIB_FILES)] {
  read_liberty -lib $lib
}

set dont_use_args {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}

set liberty_args {}
foreach lib $lib_files {
  lappend liberty_args -liberty $lib
}

# ------------------------------- Elaboration -------------------------------

# Macros and hardened blocks stay black boxes, so the RTL's own models of
# them never reach the netlist.
set slang_args [list --top $top -D SYNTHESIS --ignore-assertions --keep-hierarchy]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init

hierarchy -check -top $top

# Registers on wires marked keep stay one per wire. The attribute has to sit
# on the cell, or opt_merge folds equal per-lane registers into one.
yosys proc
setattr -set keep 1 w:* a:keep %i %ci1 t:\$dff t:\$adff %u t:\$aldff %u %i

# ------------------------------- Generic synthesis -------------------------

if {$::env(SYNTH_HIERARCHY)} {
  synth -top $top -run :fine
  keep_hierarchy -min_cost $::env(SYNTH_KEEP_MIN_COST)
  synth -top $top -flatten -run coarse:fine {*}$::env(SYNTH_ARGS)
} else {
  scratchpad -set flatten.separator /
  synth -top $top -flatten -run :fine {*}$::env(SYNTH_ARGS)
}
synth -top $top -run fine: {*}$::env(SYNTH_ARGS)

chformal -remove
delete t:\$print
renames -wire
opt -purge

# ------------------------------- Mapping -----------------------------------

if {$::env(SYNTH_ADDER_MAP) ne ""} {
  extract_fa
  techmap -map $::env(SYNTH_ADDER_MAP)
  techmap
  opt -fast -purge
}

techmap -map $::env(SYNTH_LATCH_MAP)

# dfflibmap reads one Liberty file, so flops come from the first Vt only.
dfflibmap -liberty [lindex $lib_files [lsearch -glob $lib_files *SEQ*]] {*}$dont_use_args
opt
setundef -zero

set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $::env(SYNTH_DRIVER_CELL)"
puts $channel "set_load $::env(SYNTH_LOAD_FF)"
close $channel

abc -script $::env(SYNTH_ABC_SCRIPT) {*}$liberty_args {*}$dont_use_args \
  -constr $constraint_file -D $::env(CLOCK_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(SYNTH_TIEHI) -locell {*}$::env(SYNTH_TIELO)
insbuf -buf {*}$::env(SYNTH_BUFFER)

# ------------------------------- Reports -----------------------------------

tee -o $out_dir/1_synth_check.rpt check
check -assert -mapped
tee -o $out_dir/1_synth_stat.rpt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

# Logic cells leave out buffers, ties and macros.
set stat [tee -q -s result.json stat -json -top $top {*}$liberty_args]
set module [dict get $stat design]
set logic_cells 0
set all_cells 0
foreach {cell count} [dict get $module num_cells_by_type] {
  incr all_cells $count
  if {[regexp {^(BUF|HB|TIEHI|TIELO)} $cell]} {
    continue
  }
  if {[lsearch -exact $::env(SYNTH_BLACKBOXES) $cell] >= 0} {
    continue
  }
  incr logic_cells $count
}
set channel [open $out_dir/1_synth_cells.rpt w]
puts $channel [format "%-14s %8d" all_cells $all_cells]
puts $channel [format "%-14s %8d" logic_cells $logic_cells]
puts $channel [format "%-14s %10.1f" area_um2 [dict get $module area]]
close $channel
