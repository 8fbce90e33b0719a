# ---------------------------------------------------------------------------
# detail_place.tcl  Legal placement of the standard cells
# ---------------------------------------------------------------------------

source flow/common.tcl
load_stage $out_dir/3_2_resize.odb

set_placement_padding -global -left 0 -right 0
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_3_dplace
