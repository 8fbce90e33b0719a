# ---------------------------------------------------------------------------
# detail_route.tcl  Detailed routing and antenna check
# ---------------------------------------------------------------------------

source flow/common.tcl
read_db $out_dir/5_1_grt.odb
file mkdir $out_dir/reports

# ------------------------------- Route -------------------------------------

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route \
  -droute_end_iter      $::env(DETAIL_ROUTE_ITERATIONS) \
  -output_drc           $out_dir/reports/5_2_route_drc.rpt \
  -output_maze          $out_dir/reports/5_2_maze.log \
  -drc_report_iter_step 10 \
  -verbose 1

# ------------------------------- Antennas ----------------------------------

check_antennas -report_file $out_dir/reports/5_2_antenna.rpt

save_stage 5_2_route
