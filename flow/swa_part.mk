# ---------------------------------------------------------------------------
# swa_part.mk  Partition flow settings by stage
# ---------------------------------------------------------------------------

CLOCK_PORT        = clk
CLOCK_PERIOD_PS   = 1000

# ------------------------------- Synthesis ---------------------------------

# SLVT stays out of synthesis, so that only repair can add it.
SYNTH_VT          = RVT LVT
SYNTH_HIERARCHY   = 1
SYNTH_KEEP_MIN_COST = 0
SYNTH_ARGS        =
SYNTH_ADDER_MAP   =
SYNTH_ABC_SCRIPT  = $(FLOW_HOME)/scripts/abc_speed.script
SYNTH_BLACKBOXES  = fakeram7_128x64 fakeram_256x64 ICGx1_ASAP7_75t_R

# DFFHQx4 has no scan twin, so flops map to DFFHQN and swap to SDFH later.
SYNTH_DONT_USE    = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ------------------------------- Floorplan ---------------------------------

UTILIZATION       = 0.53
# Growth after the scan swap, for the tree, repair and hold buffers.
GROWTH            = 0.17
ASPECT            = 2.0
CORE_MARGIN_UM    = 2.16
MACRO_HALO_UM     = 2.16
MACROS_WEST       = u_halo0 u_bank0 u_bank1 u_bitmap
MACROS_EAST       = u_halo1 u_bank2 u_bank3
MACRO_CELL        = u_macro

PINS_NORTH        = in_* cfg_* bist_* busy clk rst_n test_mode scan_en
PINS_SOUTH        = out_*
PINS_EAST         = scan_in*
PINS_WEST         = scan_out*
PIN_MIDDLE        = clk
PIN_LAYER_NS      = M5
PIN_LAYER_EW      = M4

# ------------------------------- Power grid --------------------------------

PDN_SCRIPT        = flow/pdn_swa_part.tcl
PDN_PIN_LAYER     = M6
TAP_DISTANCE_UM   = 25

# ------------------------------- Scan --------------------------------------

SCAN_EXCLUDE      =
# The partition's reset register clears asynchronously, and the kit has no
# scan flop with an asynchronous reset, so it stays out of the chains.
ASYNC_RESET_FLOPS = reset_n*

# ------------------------------- Placement ---------------------------------

ROUTING_LAYERS    = M2-M6
CLOCK_LAYERS      = M4-M6
PLACE_DENSITY     = 0.60
PLACE_REPAIR_TIMING = 1
# Every switching input gets a buffer at its port, so that the top's wire
# meets one pin.
INPUT_BUFFER      = BUFx2_ASAP7_75t_R

# ------------------------------- Scan chains -------------------------------

SCAN_CHAINS       = 8
# Column width of the walk through each band, near the square root of the
# band height over the flop density.
SCAN_COLUMN_UM    = 2.5
SCAN_NOT_LAST     = *sync*/stage1*

# ------------------------------- Clock tree --------------------------------

CORNERS           = slow fast
CLOCK_WIRE_LAYER  = M5
MACRO_CLOCK_PIN   = clk
MACRO_CLOCK_LEAD_PS = 50
MACRO_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
MACRO_TAP_DELAY_PS = 25
MACRO_TAP_REACH_UM = 60
MACRO_TAP_TOLERANCE_PS = 10
# LVT buffers took the mean insertion delay from 450 to 375 ps and the
# register spread from 150 to 70 ps against RVT ones.
CTS_ROOT_BUFFER   = BUFx16f_ASAP7_75t_L
CTS_BUFFERS       = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
# Clusters of 20 within 30 um left 8 clock pins at 62 ps of slew at the
# typical corner, against 60.
CTS_CLUSTER_SIZE  = 16
CTS_CLUSTER_DIAMETER_UM = 25
SETUP_MARGIN_PS   = 0
HOLD_MARGIN_PS    = 10
HOLD_BUFFER_PERCENT = 20

# ------------------------------- Routing -----------------------------------

ROUTING_ADJUSTMENT = 0.25
# Extracted slews came out up to 9% over the limit on nets that passed on
# global-route parasitics, and the second slew repair took 7 ps of the
# fast corner's hold margin.
ROUTE_SLEW_MARGIN_PCT = 20
ROUTE_LAST_HOLD_MARGIN_PS = 10
DETAIL_ROUTE_ITERATIONS = 64
FILL_CELLS        = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
GDS_ALLOW_EMPTY   = fakeram.*

# ------------------------------- ECO ---------------------------------------

ECO_SCRIPT        = flow/eco.tcl
ECO_SLEW_MARGIN_PCT = 10
# The kit's Liberty limit at SS, which sign-off holds
ECO_SLEW_LIMIT_PS = 320
# A port register later than this at slow moves to a leaf within the reach
# whose registers sit inside the bar less the margin. Without such a leaf,
# its own leaf buffer is upsized.
ECO_PORT_SKEW_PS  = 45
ECO_LEAF_MARGIN_PS = 15
ECO_LEAF_REACH_UM = 30
# Hold endpoints under this margin at FF get a delay cell before the full
# reroute, which moved hold at FF by up to 4 ps (R12).
ECO_HOLD_MARGIN_PS = 8
ECO_HOLD_CELL     = HB1xp67_ASAP7_75t_R
ECO_SETUP_GUARD_PS = 25
ECO_EXTRA_SETTINGS = ECO_SETUP_GUARD_PS ECO_SLEW_LIMIT_PS
ECO_INPUTS        = flow/sizes.tcl

# After the ECO's full reroute, the drivers of nets within this margin of
# the slew limit at SS are sized up and those nets alone routed again. The
# reroute took u_compactor/window_q[414]$_DFF_P_/D from under 288 ps to
# 333 ps against 320 in R16 and in T22.
TRIM_SCRIPT       = flow/slew_part.tcl
TRIM_INPUTS       = flow/sizes.tcl
SLEW_PASS_MARGIN_PCT = 5
TRIM_SETTINGS     = ECO_SLEW_LIMIT_PS SLEW_PASS_MARGIN_PCT DETAIL_ROUTE_ITERATIONS
export TRIM_SETTINGS $(TRIM_SETTINGS)

# ------------------------------- Picture -----------------------------------

IMAGE_SIZE        = 300 600
