# ---------------------------------------------------------------------------
# pdn_swa_top.tcl  Top grid, M7 straps and the M8 and M9 mesh
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------- Top cells and mesh ------------------------

# VDD and VSS alternate every 3.125 um on M8 and M9, 2 um wide (the layers'
# widest) at the long-edge spacing of 1 um and a little more. The bumps
# take turns between the rails at 50 um pitch, so each rail has one bump
# per 5,000 um2, and the current spreads from it through this mesh. With
# the rails alternating every 12.5 um the drop on such a bump array was
# estimated at about twice that of the present mesh, above the top's 2.0%.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 2.160 -offset 1.080
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.320 -offset 2.160
add_pdn_stripe  -grid core -layer M7 -width 0.544 -spacing 3.776 -pitch 8.640 -offset 2.700
add_pdn_stripe  -grid core -layer M8 -width 2.000 -spacing 1.125 -pitch 6.250 -offset 0.625
add_pdn_stripe  -grid core -layer M9 -width 2.000 -spacing 1.125 -pitch 6.250 -offset 0.625
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays break the V6 and V8 spacing rules of the deck.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------- Partitions --------------------------------

# The M7 pitch divides the partition pitch (112.32 um), so every partition
# meets the same M7 straps. At 10.8 um, u_part4's M6 pins met 8 VDD straps
# against 9 on the others, and its pins had the worst VDD drop (R11).

# Each partition brings its own grid up to M6. The M7 straps cross it and
# join its M6 straps.
#
# The keep-out is a whole number of rows, so its north and south edges fall
# on the VSS rail of the first strip row. With the grid held off by the full
# keep-out, that rail got no M2-M5 via over a partition and was fed only from
# the channels, 100 um away at the core edges, the 33.7 mV VSS drop of R11.
# The grid's keep-out therefore stops half a row short north and south.
set rail_halo [expr {$::env(MACRO_HALO_UM) - 0.135}]
define_pdn_grid -name partitions -macro -cells swa_part -voltage_domains CORE \
  -halo "$::env(MACRO_HALO_UM) $rail_halo $::env(MACRO_HALO_UM) $rail_halo"
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
