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
# The lanes' valid and tag registers (u_fanout/g_lane) are not lane
# registers: their inputs come from in_valid and the sequencer in the
# middle, and in a lane band their input paths ran about 400 um to lanes 0
# and 7 and missed setup in func at SS (R18: in_valid to lane 0's valid
# -12.4 ps, the sequencer's tag to lane 7's tag_q[12] -12.1 ps), while
# their outputs into the partitions had 373 to 540 ps of slack. They sit
# in the middle fence (u_fanout/*), so the long run is on the side that
# has the slack.
NORTH_LANE_REGISTERS = u_fanout/lane_data u_fanout/space_q u_bist_ctrl/g_start \
                       g_part_config lane_busy
SOUTH_LANE_REGISTERS = u_retime/g_lane u_retime/out_last u_retime/out_count \
                       u_retime/out_entry g_retime_reset g_part_reset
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
# The core reset's copies, in_ready, out_valid and the credit registers clear
# asynchronously, and the kit has no scan flop with an asynchronous reset.
ASYNC_RESET_FLOPS = core_rst_n* g_part_reset* g_retime_reset* u_fanout/in_ready* u_retime/g_lane*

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
STITCH_EXTRA_SETTINGS = PARTITION_ROW SCAN_GROUP_GATE SHIFT_PERIOD_NS SHIFT_HIGH_NS SCAN_PARTITION_REPORT \
                        HOST_CLOCK_MUX SCAN_HOP_DELAY_CELL SCAN_HOP_DELAY_CELLS STRIP_EARLY_REGISTERS
SCAN_CHAINS       = 8
SCAN_NOT_LAST     = *sync*/stage1*
SCAN_PARTITION_REPORT = build/swa_part/3_4_scan_chains.rpt
SCAN_GROUP_GATE   = u_stagger/g_group\W+(\d)\W+u_gate/u_icg
SHIFT_PERIOD_NS   = 10.0
SHIFT_HIGH_NS     = 0.4
# Each chain visits its host registers first. The hop from them to the
# core registers takes two delay cells, since the flow times the host
# registers on hclk and no hold repair sees that hop in shift.
SCAN_HOP_DELAY_CELL  = HB4xp67_ASAP7_75t_R
SCAN_HOP_DELAY_CELLS = 2

# ------------------------------- Clock tree --------------------------------

# From the tree on, each corner reads the partition's model of its own
# corner, in place of the slow model that synthesis and placement read.
PARTITION_VIEWS   = build/swa_part/views
override SLOW_LIB_FILES = $(call KIT_LIBS,RVT LVT SLVT,SS) $(PARTITION_VIEWS)/swa_part_slow.lib
override FAST_LIB_FILES = $(call KIT_LIBS,RVT LVT SLVT,FF) $(PARTITION_VIEWS)/swa_part_fast.lib
export SLOW_LIB_FILES FAST_LIB_FILES PARTITION_VIEWS
$(OUT)/4_1_cts.odb $(OUT)/5_1_grt.odb $(OUT)/6_eco.odb $(OUT)/6_trim.odb $(OUT)/6_mend.odb $(OUT)/final.odb: private EXTRA_LIBS =

CTS_SCRIPT        = flow/cts_top.tcl
CTS_INPUTS        = flow/clock_report_top.tcl flow/scan_enable_top.tcl flow/scan_reorder_top.tcl $(PARTITION_VIEWS)/swa_part_slow.lib $(PARTITION_VIEWS)/swa_part_fast.lib
CTS_EXTRA_SETTINGS = PARTITION_ROW PARTITION_CLOCK_PIN PARTITION_CLOCK_DRIVER PARTITION_CLOCK_WIRE_UM \
                    PARTITION_PAD_BUFFER PARTITION_TOLERANCE_PS TREE_DELAY_BUFFER TREE_DELAY_ROOT_BUFFER TREE_DELAY_LIMIT \
                    STRIP_EARLY_REGISTERS STRIP_SKEW_BUFFER STRIP_SKEW_BUFFERS SCAN_GROUP_GATE HOLD_DELAY_CELLS \
                    CLOCK_PORT_BUFFER GROUP_GATE_CELL LEAF_ROUNDS LEAF_TOLERANCE_PS LEAF_STEP_PS \
                    HOST_CLOCK_MUX HOST_TEST_EARLY_PS TEST_MODE_PORT HOST_INPUT_PORTS HOST_INPUT_BUFFER CORE_INPUT_BUFFER \
                    SCAN_ENABLE_PORT SCAN_ENABLE_ROOT_BUFFER SCAN_ENABLE_BUFFER SCAN_ENABLE_LEAF_BUFFER \
                    SCAN_ENABLE_LEAF_LOADS SCAN_ENABLE_STEP_UM SCAN_ENABLE_COLUMN_STEP_UM LEAF_SPAN_UM LEAF_RUN_LEVELS \
                    OUTPUT_PORT_BUFFER OUTPUT_PORT_REACH_UM SELECT_REPEATER SELECT_REACH_UM SELECT_STEP_UM \
                    COPY_RUN_BUFFER COPY_RUN_STEP_UM CORE_INPUT_FAR_BUFFER CORE_INPUT_FAR_UM PORT_WINDOW_LATE_PS PORT_WINDOW_EARLY_PS \
                    GATE_ENABLE_BUFFER GATE_ENABLE_REACH_UM CROSSING_BUFFER CROSSING_REACH_UM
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
TREE_DELAY_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
HOST_CLOCK_MUX    = u_hclk_mux
HOST_TEST_EARLY_PS = 30
TEST_MODE_PORT    = test_mode
HOST_INPUT_PORTS  = h*
HOST_INPUT_BUFFER = BUFx2_ASAP7_75t_R
CORE_INPUT_BUFFER = BUFx2_ASAP7_75t_R
# An input with a load farther than this from its pin takes the larger buffer.
CORE_INPUT_FAR_UM = 100
CORE_INPUT_FAR_BUFFER = BUFx4f_ASAP7_75t_R
# A group gate whose enable driver is farther than the reach gets a buffer
# beside it.
GATE_ENABLE_REACH_UM = 20
GATE_ENABLE_BUFFER = BUFx4f_ASAP7_75t_R
# A net between the strips whose pins lie farther than the reach from every
# channel crosses the row through a buffer in the nearest channel.
CROSSING_REACH_UM = 40
CROSSING_BUFFER   = BUFx4f_ASAP7_75t_R
OUTPUT_PORT_BUFFER = BUFx4f_ASAP7_75t_R
OUTPUT_PORT_REACH_UM = 20
# The hclk multiplexer's select runs, held by case analysis in sign-off
SELECT_REPEATER   = BUFx4f_ASAP7_75t_R
SELECT_REACH_UM   = 40
SELECT_STEP_UM    = 80
LEAF_SPAN_UM      = 40
# A run of a split leaf takes its clock from the nearest of its leaf buffer
# and the buffers up to this many levels above it (cts_top.tcl, long leaves).
LEAF_RUN_LEVELS   = 3
# Copies that the tree builder made of gate 0 and the hclk multiplexer go
# back to their originals, through repeaters where the loads are far.
COPY_RUN_BUFFER   = BUFx12f_ASAP7_75t_L
COPY_RUN_STEP_UM  = 100

# scan_en tree: root at the port, a trunk with a repeater every step to one
# driver per shift group, one driver per partition, leaves of at most the
# given number of loads.
SCAN_ENABLE_PORT  = scan_en
SCAN_ENABLE_ROOT_BUFFER = BUFx16f_ASAP7_75t_L
SCAN_ENABLE_BUFFER = BUFx12f_ASAP7_75t_L
SCAN_ENABLE_LEAF_BUFFER = BUFx4f_ASAP7_75t_L
SCAN_ENABLE_LEAF_LOADS = 24
SCAN_ENABLE_STEP_UM = 150
SCAN_ENABLE_COLUMN_STEP_UM = 60
CLOCK_PORT_BUFFER = BUFx16f_ASAP7_75t_L
GROUP_GATE_CELL   = ICGx4_ASAP7_75t_R
LEAF_ROUNDS       = 4
LEAF_TOLERANCE_PS = 15
LEAF_STEP_PS      = 20
TREE_DELAY_LIMIT  = 30
# Every leaf but those of the north strip's input registers is clocked
# late by two buffers. Against the mean of the top's clk registers, the
# north input registers then sit about 30 ps early and the rest about 10 ps
# late at SS, so that the top's ports meet their minimum budgets of 0 by
# clock arrival, and the partition's SDC budgets the boundary's hold into
# the partition. With the older budgets, the south late by four raised the
# top's hold misses from 2,876 to 3,412 endpoints (R07).
# The tag registers are not input registers and sit in the middle with the
# sequencer that feeds them, so they are clocked late with it.
STRIP_EARLY_REGISTERS = u_fanout/lane_data* g_part_config* u_bist_ctrl/g_start*
STRIP_SKEW_BUFFER = BUFx2_ASAP7_75t_R
STRIP_SKEW_BUFFERS = 2
# After the strip offset, a leaf with a port register farther than these from
# the port registers' mean is moved one delay buffer towards it. The routed
# top read up to 11 ps more than the tree stage (R15), against 50. The early
# side is wider, since each buffer there costs hold buffers on in_data.
PORT_WINDOW_LATE_PS  = 35
PORT_WINDOW_EARLY_PS = 40

# The tree stage repairs setup with this margin on placement parasitics. At
# 0, in_valid's path to the sequencer read -5.1 ps on the routed top and
# -29.0 ps after the ECO's full reroute (R13), which no later stage repairs.
SETUP_MARGIN_PS   = 25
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

# ------------------------------- ECO ---------------------------------------

# Hold and removal in every sign-off mode, each mode and corner in a session
# of its own, mended by delay cells on the routed top. The flow's own
# repairs see only the flow SDC, where the host registers run on hclk alone.
ECO_SCRIPT           = flow/eco_top.tcl
ECO_INPUTS           = flow/eco_top_mode.tcl sdc/swa_top_func.sdc sdc/swa_top_shift.sdc sdc/swa_top_capture.sdc
ECO_EXTRA_SETTINGS   = ECO_HOLD_LARGE_CELLS ECO_HOLD_CHAIN ECO_SETUP_GUARD_PS ECO_ROUNDS ECO_DRIVE_CELL HOLD_DELAY_CELLS \
                       ECO_SETUP_MARGIN_PS ECO_SETUP_PASSES ECO_INPUT_BUFFER ECO_HOLD_REACH_UM ECO_SLEW_LIMIT_PS
ECO_HOLD_MARGIN_PS   = 8
ECO_HOLD_CELL        = HB1xp67_ASAP7_75t_R
ECO_HOLD_LARGE_CELLS = HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
ECO_HOLD_CHAIN       = 3
ECO_SETUP_GUARD_PS   = 10
ECO_ROUNDS           = 3
# A hold cell drives no partition pin and no load farther than the reach:
# a buffer of ECO_DRIVE_CELL beside it takes such loads. The slew step
# sizes drivers to the margin under the specification's limit.
ECO_DRIVE_CELL       = BUFx12f_ASAP7_75t_R
ECO_HOLD_REACH_UM    = 20
ECO_SLEW_LIMIT_PS    = 320
ECO_SLEW_MARGIN_PCT  = 15
# Setup repair in the func view after the first round's full reroute. Left
# out: on R13's routed top it stopped with RSZ-0074, and in the next trial it
# sized with wire-load parasitics and removed five buffers whose nets it did
# not hand to the reroute.
ECO_SETUP_MARGIN_PS  = 5
ECO_SETUP_PASSES     = 0
ECO_INPUT_BUFFER     = BUFx6f_ASAP7_75t_R

# ------------------------------- Trim --------------------------------------

# Port registers later than the limit after the mean at either corner have
# the delay buffers ahead of their leaf swapped to a faster Vt, one a round.
TRIM_SCRIPT          = flow/trim_top.tcl
TRIM_LATE_PS         = 45
# A leaf whose registers have under TRIM_SETUP_GUARD_PS of setup is trimmed
# only to TRIM_HARD_LATE_PS (trim_top.tcl).
TRIM_HARD_LATE_PS    = 48
TRIM_SETUP_GUARD_PS  = 15
TRIM_ROUNDS          = 14
TRIM_VT_STEPS        = BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
TRIM_SETTINGS        = TRIM_LATE_PS TRIM_HARD_LATE_PS TRIM_SETUP_GUARD_PS TRIM_ROUNDS TRIM_VT_STEPS SCAN_ENABLE_PORT TEST_MODE_PORT
export TRIM_SETTINGS $(TRIM_SETTINGS)

# ------------------------------- Mend --------------------------------------

# Setup in the sign-off modes at SS, mended by Vt swaps on the worst paths
# of the endpoints under the target, which is the ECO's setup guard.
MEND_SCRIPT          = flow/mend_top.tcl
MEND_INPUTS          = flow/mend_top_mode.tcl sdc/swa_top_func.sdc sdc/swa_top_shift.sdc sdc/swa_top_capture.sdc
MEND_SETUP_PS        = 10
MEND_ROUNDS          = 3
MEND_SETTINGS        = MEND_SETUP_PS MEND_ROUNDS
export MEND_SETTINGS $(MEND_SETTINGS)

# ------------------------------- Picture -----------------------------------

IMAGE_SIZE        = 1000 250
