# ---------------------------------------------------------------------------
# grid.tcl  Tap cells and power grid
# ---------------------------------------------------------------------------

source flow/common.tcl
read_db $out_dir/2_1_floorplan.odb

# ------------------------------- Taps --------------------------------------

# Rows are cut around each macro by its keep-out, so no cell sits in the
# channel where the macro pins are reached.
tapcell \
  -distance        $::env(TAP_DISTANCE_UM) \
  -tapcell_master  TAPCELL_ASAP7_75t_R \
  -endcap_master   TAPCELL_ASAP7_75t_R \
  -halo_width_x    $::env(MACRO_HALO_UM) \
  -halo_width_y    $::env(MACRO_HALO_UM)

# ------------------------------- Grid --------------------------------------

source $::env(PDN_SCRIPT)
pdngen

# ------------------------------- Checks ------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/2_2_grid.odb
