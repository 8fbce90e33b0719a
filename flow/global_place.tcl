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

# ------------------------------- Placement ---------------------------------

global_placement \
  -density $::env(PLACE_DENSITY) \
  -pad_left 1 \
  -pad_right 1

save_stage 3_1_gplace
