# ---------------------------------------------------------------------------
# views.tcl  Abstract and timing model of a placed partition
# ---------------------------------------------------------------------------

source flow/common.tcl

# One corner per session, because with several corners loaded every view
# takes the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set ::env(STA_LIB_FILES) $::env(VIEW_LIB_FILES)
load_stage $out_dir/3_3_dplace.odb
read_sdc $::env(SDC_FILE)

# write_timing_model leaves derates out (the views of R14's partition came
# out byte for byte the same with the SDC's 5% derates on), so the model's
# arcs are nominal. The top derates the delay arcs itself, and its SDC adds
# the part that a setup or hold arc misses, the derate of the paths inside
# the partition, as clock uncertainty at the partitions' clock pins.
set_timing_derate -early 1.0
set_timing_derate -late  1.0
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# The top's own drivers reach these pins, so the driving cell of the SDC
# is replaced by an ideal edge, else its delay enters every arc.
set_input_transition 0 [all_inputs]
estimate_parasitics -placement

file mkdir $out_dir/views
set model $out_dir/views/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner $model

# Before the clock tree the clock net is one unbuffered net to every flop,
# and the model would carry its 1.5 to 4.7 ns as tree latency. The top is
# timed with ideal clocks until both trees exist, so the latency is zeroed.
set channel [open $model]
set text [read $channel]
close $channel
set tree {(timing_type : m(?:in|ax)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*}
set zeroed [regsub -all $tree $text {\10.0\20.0} text]
set channel [open $model w]
puts -nonewline $channel $text
close $channel
puts "clock tree latency groups set to zero: $zeroed"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/views/$level.lef
}
