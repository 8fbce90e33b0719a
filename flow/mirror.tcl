# ---------------------------------------------------------------------------
# mirror.tcl  Cell mirroring of a saved database, in a session of its own
# ---------------------------------------------------------------------------

read_db $::env(MIRROR_DATABASE)
set block [ord::get_db_block]

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getOrient]
}
optimize_mirroring

set channel [open $::env(MIRROR_LISTING) w]
foreach inst [$block getInsts] {
  if {[$inst getOrient] ne [dict get $before [$inst getName]]} {
    puts $channel [list [$inst getName] [$inst getOrient] {*}[$inst getLocation]]
  }
}
puts $channel end
close $channel
