# ---------------------------------------------------------------------------
# pdn_swa_part.tcl  Partition grid, M1 and M2 rails, M5 and M6 straps
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------- Standard cells ----------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 -offset 1.080
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.320 -offset 2.160
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------- Macros ------------------------------------

# The macro supply pins are M4 bars across the whole macro, so M5 straps
# over each macro join them to the M6 straps of the core grid.
define_pdn_grid -name macros -macro -cells {fakeram7_128x64 fakeram_256x64} \
  -voltage_domains CORE -halo "$::env(MACRO_HALO_UM) $::env(MACRO_HALO_UM) $::env(MACRO_HALO_UM) $::env(MACRO_HALO_UM)"
add_pdn_stripe  -grid macros -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 -offset 1.080
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
