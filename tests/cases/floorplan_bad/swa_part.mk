# ---------------------------------------------------------------------------
# swa_part.mk  Partition settings that break the floorplan targets
# ---------------------------------------------------------------------------

# Each value below differs from the specification on purpose.
UTILIZATION       = 0.70
ROUTING_LAYERS    = M2-M7
CLOCK_LAYERS      = M4-M6
PDN_PIN_LAYER     = M7
PIN_LAYER_NS      = M5
PIN_LAYER_EW      = M4
PINS_NORTH        = in_* cfg_* bist_* busy clk rst_n test_mode scan_en out_*
PINS_SOUTH        =
PINS_EAST         = scan_in*
PINS_WEST         = scan_out*
MACROS_WEST       = u_halo0 u_bank0 u_bank1
MACROS_EAST       = u_halo1 u_bank2 u_bank3 u_bitmap
MACRO_CELL        = u_macro
MACRO_HALO_UM     = 6.00
GROWTH            = 0.17
