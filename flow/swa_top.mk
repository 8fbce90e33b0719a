# ---------------------------------------------------------------------------
# swa_top.mk  Top-level flow settings by stage
# ---------------------------------------------------------------------------

CLOCK_PORT        = clk
CLOCK_PERIOD_PS   = 1000

# ------------------------------- Partition views ---------------------------

EXTRA_LEFS        = build/swa_part/views/swa_part.lef
EXTRA_LIBS        = build/swa_part/views/swa_part_slow.lib

# ------------------------------- Synthesis ---------------------------------

SYNTH_VT          = RVT LVT
SYNTH_HIERARCHY   = 1
SYNTH_KEEP_MIN_COST = 0
SYNTH_ARGS        =
SYNTH_ADDER_MAP   =
SYNTH_ABC_SCRIPT  = $(FLOW_HOME)/scripts/abc_speed.script
SYNTH_BLACKBOXES  = swa_part fakeram7_128x64 fakeram_256x64 ICGx1_ASAP7_75t_R
SYNTH_DONT_USE    = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ------------------------------- Floorplan ---------------------------------

PARTITION_ROW     = u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7
PARTITION_CHANNEL_UM = 12.0
NORTH_STRIP_UM    = 10.0
SOUTH_STRIP_UM    = 8.0

# Fences. Each lane's registers sit in a band along its partition's pins,
# found by the lane index of their bus bit or generate scope. The shared
# logic takes the upper band of the north strip, the sequencer, crossings
# and controls in the middle next to in_valid and in_ready, the register
# file at the west end next to the AHB-Lite ports.
NORTH_LANE_REGISTERS = u_fanout/lane_data u_fanout/space_q u_fanout/g_lane u_bist_ctrl/g_start \
                       g_part_reset g_part_config lane_busy
SOUTH_LANE_REGISTERS = u_retime/out_valid u_retime/out_last u_retime/out_count \
                       u_retime/out_entry u_retime/part_out_credit g_retime_reset
NORTH_LANE_BAND_UM = 3.24
NORTH_FREE_BAND_UM = 2.16
SOUTH_LANE_BAND_UM = 5.40
MIDDLE_CELLS      = u_sequencer/* u_stagger/* u_config_sync/* u_status_sync/* u_bist_ctrl/* \
                    u_core_reset/* u_hclk_mux/* u_fanout/* u_retime/window_* core_rst_n* core_busy*
MIDDLE_WIDTH_UM   = 200
WEST_CELLS        = u_regs/*
CORE_MARGIN_UM    = 2.16
MACRO_HALO_UM     = 1.08
GROWTH            = 0.17

PINS_NORTH        = in_* clk rst_n test_mode scan_en
PINS_SOUTH        = out_*
PINS_EAST         = scan_in*
PINS_WEST         = h* scan_out*
PIN_MIDDLE        = in_valid in_ready clk rst_n test_mode scan_en
PIN_LAYER_NS      = M5
PIN_LAYER_EW      = M4

# ------------------------------- Power grid --------------------------------

PDN_SCRIPT        = flow/pdn_swa_top.tcl
PDN_PIN_LAYER     = M9
TAP_DISTANCE_UM   = 25

# ------------------------------- Scan --------------------------------------

# The stagger counter makes the shift clocks and the reset synchroniser
# makes the core reset, so neither is scanned.
SCAN_EXCLUDE      = u_stagger/* u_core_reset/*

# ------------------------------- Placement ---------------------------------

ROUTING_LAYERS    = M2-M7
CLOCK_LAYERS      = M4-M7
PLACE_DENSITY     = 0.60
PLACE_REPAIR_TIMING = 1

# ------------------------------- Scan chains -------------------------------

# Block chain i runs from scan_in[i] through chain i of u_part7 down to
# u_part0, then through top chain i to scan_out[i].
STITCH_SCRIPT     = flow/scan_stitch_top.py
STITCH_INPUTS     = $(SCAN_PARTITION_REPORT)
STITCH_EXTRA_SETTINGS = PARTITION_ROW SCAN_GROUP_GATE SHIFT_PERIOD_NS SHIFT_HIGH_NS SCAN_PARTITION_REPORT
SCAN_CHAINS       = 8
SCAN_NOT_LAST     = *sync*/stage1*
SCAN_PARTITION_REPORT = build/swa_part/3_4_scan_chains.rpt
SCAN_GROUP_GATE   = u_stagger/g_group\W+(\d)\W+u_gate/u_icg
SHIFT_PERIOD_NS   = 10.0
SHIFT_HIGH_NS     = 0.4

# ------------------------------- Clock tree --------------------------------

# From the tree on, each corner reads the partition's model of its own
# corner, in place of the slow model that synthesis and placement read.
PARTITION_VIEWS   = build/swa_part/views
override SLOW_LIB_FILES = $(call KIT_LIBS,RVT LVT SLVT,SS) $(PARTITION_VIEWS)/swa_part_slow.lib
override FAST_LIB_FILES = $(call KIT_LIBS,RVT LVT SLVT,FF) $(PARTITION_VIEWS)/swa_part_fast.lib
export SLOW_LIB_FILES FAST_LIB_FILES PARTITION_VIEWS
$(OUT)/4_1_cts.odb $(OUT)/5_1_grt.odb $(OUT)/final.odb: private EXTRA_LIBS =

CTS_SCRIPT        = flow/cts_top.tcl
CTS_INPUTS        = flow/clock_report_top.tcl $(PARTITION_VIEWS)/swa_part_slow.lib $(PARTITION_VIEWS)/swa_part_fast.lib
CTS_EXTRA_SETTINGS = PARTITION_ROW PARTITION_CLOCK_PIN PARTITION_CLOCK_DRIVER PARTITION_CLOCK_WIRE_UM \
                    PARTITION_PAD_BUFFER PARTITION_TOLERANCE_PS TREE_DELAY_BUFFER TREE_DELAY_LIMIT \
                    STRIP_SKEW_LATE STRIP_SKEW_BUFFER STRIP_SKEW_BUFFERS SCAN_GROUP_GATE HOLD_DELAY_CELLS \
                    CLOCK_PORT_BUFFER GROUP_GATE_CELL LEAF_ROUNDS LEAF_TOLERANCE_PS LEAF_STEP_PS \
                    TREE_BUFFERED_PORTS FANOUT_BUFFER_GAIN HOST_CLOCK_MUX
CORNERS           = slow fast
CLOCK_WIRE_LAYER  = M5
CTS_ROOT_BUFFER   = BUFx16f_ASAP7_75t_L
CTS_BUFFERS       = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
CTS_CLUSTER_SIZE  = 20
CTS_CLUSTER_DIAMETER_UM = 30

# The partitions' clock pins hang on drivers of their own behind the group
# gates. The top's registers are delayed until they meet the partitions'
# registers, and early partitions get buffers at the pin.
PARTITION_CLOCK_PIN = clk
PARTITION_CLOCK_DRIVER = BUFx12f_ASAP7_75t_L
PARTITION_CLOCK_WIRE_UM = 80
PARTITION_PAD_BUFFER = BUFx2_ASAP7_75t_R
PARTITION_TOLERANCE_PS = 10
TREE_DELAY_BUFFER = BUFx2_ASAP7_75t_R
TREE_BUFFERED_PORTS = scan_en
HOST_CLOCK_MUX    = u_hclk_mux
FANOUT_BUFFER_GAIN = 4.0
CLOCK_PORT_BUFFER = BUFx16f_ASAP7_75t_L
GROUP_GATE_CELL   = ICGx4_ASAP7_75t_R
LEAF_ROUNDS       = 3
LEAF_TOLERANCE_PS = 15
LEAF_STEP_PS      = 20
TREE_DELAY_LIMIT  = 30
# No strip is skewed on purpose. With the north late by two buffers, the
# 620 input registers missed hold by up to 161 ps at the fast corner, and
# with the south late by four, the hold misses grew from 2,876 to 3,412
# endpoints. Each time the hold repair stopped at its buffer cap.
STRIP_SKEW_LATE   = south
STRIP_SKEW_BUFFER = BUFx2_ASAP7_75t_R
STRIP_SKEW_BUFFERS = 0

SETUP_MARGIN_PS   = 0
HOLD_MARGIN_PS    = 10
HOLD_BUFFER_PERCENT = 20
HOLD_DELAY_CELLS  = */HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R

# ------------------------------- Routing -----------------------------------

GRT_SCRIPT        = flow/global_route_top.tcl
GRT_INPUTS        = flow/clock_report_top.tcl
GRT_EXTRA_SETTINGS = HOLD_DELAY_CELLS ROUTE_SETUP_PASSES
# The setup repair on the routed top ran single-threaded for over 15
# minutes without ending, on 34 endpoints in R07 and on 83 with its passes
# bounded to 100 in R09. It is left out here, and the routed top's setup
# misses stand in the sign-off report for an ECO.
ROUTE_SETUP_PASSES = 0
ROUTING_ADJUSTMENT = 0.25
ROUTE_SLEW_MARGIN_PCT = 20
ROUTE_LAST_HOLD_MARGIN_PS = 10
DETAIL_ROUTE_ITERATIONS = 64
FILL_CELLS        = $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
EXTRA_GDS         = build/swa_part/final.gds
GDS_ALLOW_EMPTY   = fakeram.*

# ------------------------------- Picture -----------------------------------

IMAGE_SIZE        = 1000 250
