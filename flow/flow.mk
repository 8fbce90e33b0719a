# ---------------------------------------------------------------------------
# flow.mk  Stage rules of one level, rebuilt by content
# ---------------------------------------------------------------------------

LEVEL       ?= swa_part
THREADS     ?= 8
FLOW_HOME   ?= /opt/orfs/flow
PLATFORM    := $(FLOW_HOME)/platforms/asap7
OUT         ?= build/$(LEVEL)
KIT         := build/flow/kit
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

include flow/$(LEVEL).mk

# ------------------------------- Sources -----------------------------------

RTL_FILES   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(LEVEL).json"))["files"]))')
SDC_FILE    ?= sdc/$(LEVEL)_flow.sdc

# ------------------------------- Kit views ---------------------------------

LIB_GROUPS   = AO_%_C_nldm_211120 INVBUF_%_C_nldm_220122 OA_%_C_nldm_211120 SEQ_%_C_nldm_220123 SIMPLE_%_C_nldm_211120
KIT_LIBS     = $(foreach vt,$(1),$(foreach group,$(LIB_GROUPS),$(KIT)/asap7sc7p5t_$(subst _C_,_$(or $(2),SS)_,$(subst %,$(vt),$(group))).lib))
MACRO_NAMES  = fakeram7_128x64 fakeram_256x64
MACRO_LIBS   = $(foreach macro,$(MACRO_NAMES),$(PLATFORM)/lib/NLDM/$(macro).lib)
MACRO_LEFS   = $(foreach macro,$(MACRO_NAMES),$(PLATFORM)/lef/$(macro).lef)
TECH_LEF     = $(PLATFORM)/lef/asap7_tech_1x_201209.lef
CELL_LEFS    = $(foreach tag,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

export LEVEL THREADS FLOW_HOME PLATFORM RTL_FILES SDC_FILE
export TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS EXTRA_LEFS EXTRA_LIBS
export STA_LIB_FILES = $(call KIT_LIBS,RVT LVT SLVT)
export SLOW_LIB_FILES    = $(call KIT_LIBS,RVT LVT SLVT,SS)
export FAST_LIB_FILES    = $(call KIT_LIBS,RVT LVT SLVT,FF)
export TYPICAL_LIB_FILES = $(call KIT_LIBS,RVT LVT SLVT,TT)

$(KIT)/%.lib:
	@mkdir -p $(KIT)
	@if [ -f $(PLATFORM)/lib/NLDM/$*.lib ]; then cp $(PLATFORM)/lib/NLDM/$*.lib $@; else gunzip -c $(PLATFORM)/lib/NLDM/$*.lib.gz > $@; fi

# ------------------------------- Content stamps ----------------------------

# A stage reruns when the hash of its inputs' content and settings changes.
# The stamp file is rewritten only then, so its date moves only then.
define stamp
	@mkdir -p $(OUT)/logs
	@{ sha256sum $(1) | cut -d ' ' -f 1 && echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stage inputs changed: $@"; fi
endef

VALUES = $(foreach name,$(1),$(name)=$($(name)))

OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
PYROAD   = openroad -python -no_splash -exit -threads $(THREADS)
YOSYS    = env TMPDIR=/tmp TERM=xterm yosys

.PHONY: FORCE synth floorplan grid scan gplace resize dplace timing views image ci clean

# ------------------------------- 1 Synthesis -------------------------------

SYNTH_SETTINGS = SYNTH_VT SYNTH_HIERARCHY SYNTH_KEEP_MIN_COST SYNTH_ARGS SYNTH_ADDER_MAP \
                 SYNTH_ABC_SCRIPT SYNTH_BLACKBOXES SYNTH_DONT_USE CLOCK_PERIOD_PS

export SYNTH_LIB_FILES = $(call KIT_LIBS,$(SYNTH_VT))
export MACRO_LIB_FILES = $(MACRO_LIBS) $(EXTRA_LIBS)
export SYNTH_LATCH_MAP = $(PLATFORM)/yoSys/cells_latch_R.v
export SYNTH_TIEHI     = TIEHIx1_ASAP7_75t_R H
export SYNTH_TIELO     = TIELOx1_ASAP7_75t_R L
export SYNTH_BUFFER    = BUFx2_ASAP7_75t_R A Y
export SYNTH_DRIVER_CELL = BUFx2_ASAP7_75t_R
export SYNTH_LOAD_FF   = 3.898
export OUT_DIR         = $(OUT)
export SYNTH_HIERARCHY SYNTH_KEEP_MIN_COST SYNTH_ARGS SYNTH_ADDER_MAP SYNTH_ABC_SCRIPT
export SYNTH_BLACKBOXES SYNTH_DONT_USE CLOCK_PERIOD_PS

$(OUT)/1_synth.hash: FORCE
	$(call stamp,$(RTL_FILES) $(EXTRA_LIBS) flow/synth.tcl,$(call VALUES,$(SYNTH_SETTINGS)))

$(OUT)/1_synth.v: $(OUT)/1_synth.hash $(STA_LIB_FILES)
	$(YOSYS) -q -l $(OUT)/logs/1_synth.log -c flow/synth.tcl
	cat $(OUT)/1_synth_cells.rpt

synth: $(OUT)/1_synth.v

# ------------------------------- 2 Floorplan -------------------------------

FLOORPLAN_SETTINGS = UTILIZATION GROWTH ASPECT CORE_MARGIN_UM MACRO_HALO_UM MACROS_WEST MACROS_EAST \
                     MACRO_CELL PINS_NORTH PINS_SOUTH PINS_EAST PINS_WEST PIN_MIDDLE PIN_LAYER_NS \
                     PIN_LAYER_EW PARTITION_CHANNEL_UM PARTITION_ROW NORTH_STRIP_UM SOUTH_STRIP_UM SCAN_EXCLUDE \
                     NORTH_LANE_REGISTERS SOUTH_LANE_REGISTERS NORTH_LANE_BAND_UM NORTH_FREE_BAND_UM \
                     SOUTH_LANE_BAND_UM MIDDLE_CELLS MIDDLE_WIDTH_UM WEST_CELLS
export $(FLOORPLAN_SETTINGS)

$(OUT)/2_1_floorplan.hash: $(OUT)/1_synth.v FORCE
	$(call stamp,$(OUT)/1_synth.v $(OUT)/1_synth_cells.rpt flow/floorplan.py $(EXTRA_LEFS),$(call VALUES,$(FLOORPLAN_SETTINGS)))

$(OUT)/2_1_floorplan.odb: $(OUT)/2_1_floorplan.hash
	$(PYROAD) flow/floorplan.py 2>&1 | tee $(OUT)/logs/2_1_floorplan.log

floorplan: $(OUT)/2_1_floorplan.odb

# ------------------------------- 2 Power grid and taps ---------------------

GRID_SETTINGS = PDN_SCRIPT PDN_PIN_LAYER TAP_DISTANCE_UM MACRO_HALO_UM
export $(GRID_SETTINGS)

$(OUT)/2_2_grid.hash: $(OUT)/2_1_floorplan.odb FORCE
	$(call stamp,$(OUT)/2_1_floorplan.odb flow/grid.tcl $(PDN_SCRIPT),$(call VALUES,$(GRID_SETTINGS)))

$(OUT)/2_2_grid.odb: $(OUT)/2_2_grid.hash
	$(OPENROAD) -log $(OUT)/logs/2_2_grid.log flow/grid.tcl

grid: $(OUT)/2_2_grid.odb

# ------------------------------- 2 Scan flops ------------------------------

SCAN_SETTINGS = SCAN_EXCLUDE

$(OUT)/2_3_scan.hash: $(OUT)/2_2_grid.odb FORCE
	$(call stamp,$(OUT)/2_2_grid.odb flow/scan_replace.py,$(call VALUES,$(SCAN_SETTINGS)))

$(OUT)/2_3_scan.odb: $(OUT)/2_3_scan.hash
	$(PYROAD) flow/scan_replace.py 2>&1 | tee $(OUT)/logs/2_3_scan.log

scan: $(OUT)/2_3_scan.odb

# ------------------------------- 3 Placement -------------------------------

PLACE_SETTINGS = ROUTING_LAYERS CLOCK_LAYERS PLACE_DENSITY PLACE_REPAIR_TIMING SYNTH_DONT_USE
export $(PLACE_SETTINGS) INPUT_BUFFER

$(OUT)/3_1_gplace.hash: $(OUT)/2_3_scan.odb FORCE
	$(call stamp,$(OUT)/2_3_scan.odb $(SDC_SOURCES) $(EXTRA_LIBS) flow/global_place.tcl flow/common.tcl,$(call VALUES,$(PLACE_SETTINGS)))

$(OUT)/3_1_gplace.odb: $(OUT)/3_1_gplace.hash $(STA_LIB_FILES)
	$(OPENROAD) -log $(OUT)/logs/3_1_gplace.log flow/global_place.tcl

$(OUT)/3_2_resize.hash: $(OUT)/3_1_gplace.odb FORCE
	$(call stamp,$(OUT)/3_1_gplace.odb $(SDC_SOURCES) flow/resize.tcl flow/common.tcl,$(call VALUES,$(PLACE_SETTINGS) INPUT_BUFFER))

$(OUT)/3_2_resize.odb: $(OUT)/3_2_resize.hash
	$(OPENROAD) -log $(OUT)/logs/3_2_resize.log flow/resize.tcl

$(OUT)/3_3_dplace.hash: $(OUT)/3_2_resize.odb FORCE
	$(call stamp,$(OUT)/3_2_resize.odb flow/detail_place.tcl flow/common.tcl,)

$(OUT)/3_3_dplace.odb: $(OUT)/3_3_dplace.hash
	$(OPENROAD) -log $(OUT)/logs/3_3_dplace.log flow/detail_place.tcl

# ------------------------------- Views -------------------------------------

CORNER_slow    = SS
CORNER_fast    = FF
CORNER_typical = TT
VIEW_CORNERS   = slow fast typical

$(OUT)/views.hash: $(OUT)/3_3_dplace.odb FORCE
	$(call stamp,$(OUT)/3_3_dplace.odb $(SDC_SOURCES) flow/views.tcl flow/common.tcl,)

$(OUT)/views/$(LEVEL)_%.lib: $(OUT)/views.hash $(call KIT_LIBS,RVT LVT SLVT,SS) $(call KIT_LIBS,RVT LVT SLVT,FF) $(call KIT_LIBS,RVT LVT SLVT,TT)
	VIEW_CORNER=$* VIEW_LIB_FILES="$(call KIT_LIBS,RVT LVT SLVT,$(CORNER_$*))" \
	  $(OPENROAD) -log $(OUT)/logs/views_$*.log flow/views.tcl

views: $(addprefix $(OUT)/views/$(LEVEL)_,$(addsuffix .lib,$(VIEW_CORNERS)))

gplace: $(OUT)/3_1_gplace.odb
resize: $(OUT)/3_2_resize.odb
dplace: $(OUT)/3_3_dplace.odb

# ------------------------------- 3 Timing report ---------------------------

$(OUT)/3_timing.hash: $(OUT)/3_3_dplace.odb FORCE
	$(call stamp,$(OUT)/3_3_dplace.odb $(SDC_SOURCES) flow/timing.tcl flow/common.tcl,)

$(OUT)/3_timing.rpt: $(OUT)/3_timing.hash
	$(OPENROAD) -log $(OUT)/logs/3_timing.log flow/timing.tcl

timing: $(OUT)/3_timing.rpt

# ------------------------------- 3 Scan chains -----------------------------

# A level may name its own stitch script, further inputs and settings.
STITCH_SCRIPT   ?= flow/scan_stitch.py
STITCH_SETTINGS = SCAN_CHAINS SCAN_COLUMN_UM SCAN_NOT_LAST $(STITCH_EXTRA_SETTINGS)
export $(STITCH_SETTINGS)

$(OUT)/3_4_stitch.hash: $(OUT)/3_3_dplace.odb FORCE
	$(call stamp,$(OUT)/3_3_dplace.odb $(STITCH_SCRIPT) $(STITCH_INPUTS),$(call VALUES,$(STITCH_SETTINGS)))

$(OUT)/3_4_stitch.odb: $(OUT)/3_4_stitch.hash
	$(PYROAD) $(STITCH_SCRIPT) 2>&1 | tee $(OUT)/logs/3_4_stitch.log

# ------------------------------- 4 Clock tree ------------------------------

# A level may name its own tree script, further inputs and settings.
SDC_SOURCES  = $(SDC_FILE) $(wildcard sdc/$(LEVEL)_common.sdc)
CTS_SCRIPT   ?= flow/cts.tcl
CTS_SETTINGS = CORNERS CLOCK_PORT CLOCK_WIRE_LAYER MACRO_CLOCK_PIN MACRO_CLOCK_LEAD_PS MACRO_CLOCK_BUFFER \
               MACRO_TAP_DELAY_PS MACRO_TAP_REACH_UM MACRO_TAP_TOLERANCE_PS \
               CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER_UM \
               SETUP_MARGIN_PS HOLD_MARGIN_PS HOLD_BUFFER_PERCENT SYNTH_DONT_USE $(CTS_EXTRA_SETTINGS)
export $(CTS_SETTINGS)

$(OUT)/4_1_cts.hash: $(OUT)/3_4_stitch.odb FORCE
	$(call stamp,$(OUT)/3_4_stitch.odb $(SDC_SOURCES) $(CTS_SCRIPT) flow/corners.tcl flow/common.tcl flow/mirror.tcl $(CTS_INPUTS),$(call VALUES,$(CTS_SETTINGS) ROUTING_LAYERS CLOCK_LAYERS))

$(OUT)/4_1_cts.odb: $(OUT)/4_1_cts.hash $(SLOW_LIB_FILES) $(FAST_LIB_FILES)
	$(OPENROAD) -log $(OUT)/logs/4_1_cts.log $(CTS_SCRIPT)

.PHONY: stitch cts
stitch: $(OUT)/3_4_stitch.odb
cts: $(OUT)/4_1_cts.odb

# ------------------------------- 5 Routing ---------------------------------

ROUTE_SETTINGS = CORNERS ROUTING_ADJUSTMENT SETUP_MARGIN_PS HOLD_MARGIN_PS HOLD_BUFFER_PERCENT SYNTH_DONT_USE \
                 ROUTE_SLEW_MARGIN_PCT ROUTE_LAST_HOLD_MARGIN_PS
export $(ROUTE_SETTINGS) DETAIL_ROUTE_ITERATIONS FILL_CELLS

# A level may name its own global route script, further inputs and settings.
GRT_SCRIPT ?= flow/global_route.tcl
export $(GRT_EXTRA_SETTINGS)

$(OUT)/5_1_grt.hash: $(OUT)/4_1_cts.odb FORCE
	$(call stamp,$(OUT)/4_1_cts.odb $(SDC_SOURCES) $(GRT_SCRIPT) flow/corners.tcl flow/common.tcl $(GRT_INPUTS),$(call VALUES,$(ROUTE_SETTINGS) ROUTING_LAYERS CLOCK_LAYERS CLOCK_PORT $(GRT_EXTRA_SETTINGS)))

$(OUT)/5_1_grt.odb: $(OUT)/5_1_grt.hash
	$(OPENROAD) -log $(OUT)/logs/5_1_grt.log $(GRT_SCRIPT)

$(OUT)/5_2_route.hash: $(OUT)/5_1_grt.odb FORCE
	$(call stamp,$(OUT)/5_1_grt.odb flow/detail_route.tcl,$(call VALUES,DETAIL_ROUTE_ITERATIONS ROUTING_LAYERS CLOCK_LAYERS))

$(OUT)/5_2_route.odb: $(OUT)/5_2_route.hash
	$(OPENROAD) -log $(OUT)/logs/5_2_route.log flow/detail_route.tcl

# ------------------------------- 6 ECO -------------------------------------

# A level that names an ECO script takes its final database from that stage.
ECO_SCRIPT   ?=
ECO_SETTINGS = ECO_SLEW_MARGIN_PCT ECO_PORT_SKEW_PS ECO_LEAF_MARGIN_PS ECO_LEAF_REACH_UM ECO_HOLD_MARGIN_PS ECO_HOLD_CELL
export $(ECO_SETTINGS) $(ECO_EXTRA_SETTINGS)
# A level that names a trim script takes it after the ECO stage: the top's
# port-register trim, the partition's slew pass.
TRIM_SCRIPT  ?=
TRIM_INPUTS  ?=
# A level that names a mend script takes it after the trim: the top's setup
# mend in the sign-off modes.
MEND_SCRIPT  ?=
MEND_INPUTS  ?=
export ROUTED_STAGE = $(if $(MEND_SCRIPT),6_mend,$(if $(TRIM_SCRIPT),6_trim,$(if $(ECO_SCRIPT),6_eco,5_2_route)))

$(OUT)/6_eco.hash: $(OUT)/5_2_route.odb FORCE
	$(call stamp,$(OUT)/5_2_route.odb $(SDC_SOURCES) $(ECO_SCRIPT) flow/corners.tcl flow/common.tcl $(ECO_INPUTS),$(call VALUES,$(ECO_SETTINGS) CORNERS CLOCK_PORT DETAIL_ROUTE_ITERATIONS $(ECO_EXTRA_SETTINGS)))

$(OUT)/6_eco.odb: $(OUT)/6_eco.hash
	$(OPENROAD) -log $(OUT)/logs/6_eco.log $(ECO_SCRIPT)

$(OUT)/6_trim.hash: $(OUT)/6_eco.odb FORCE
	$(call stamp,$(OUT)/6_eco.odb $(SDC_SOURCES) $(TRIM_SCRIPT) flow/corners.tcl flow/common.tcl $(TRIM_INPUTS),$(call VALUES,CORNERS CLOCK_PORT $(TRIM_SETTINGS)))

$(OUT)/6_trim.odb: $(OUT)/6_trim.hash
	$(OPENROAD) -log $(OUT)/logs/6_trim.log $(TRIM_SCRIPT)

$(OUT)/6_mend.hash: $(OUT)/6_trim.odb FORCE
	$(call stamp,$(OUT)/6_trim.odb $(SDC_SOURCES) $(MEND_SCRIPT) flow/corners.tcl flow/common.tcl $(MEND_INPUTS),$(call VALUES,CORNERS CLOCK_PORT $(MEND_SETTINGS)))

$(OUT)/6_mend.odb: $(OUT)/6_mend.hash
	$(OPENROAD) -log $(OUT)/logs/6_mend.log $(MEND_SCRIPT)

.PHONY: eco
eco: $(OUT)/$(ROUTED_STAGE).odb

# ------------------------------- 6 Final database and GDS ------------------

GDS_FILES = $(foreach tag,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

$(OUT)/final.hash: $(OUT)/$(ROUTED_STAGE).odb FORCE
	$(call stamp,$(OUT)/$(ROUTED_STAGE).odb $(SDC_SOURCES) flow/final.tcl flow/corners.tcl flow/common.tcl,$(call VALUES,CORNERS FILL_CELLS CLOCK_PORT))

$(OUT)/final.odb: $(OUT)/final.hash
	$(OPENROAD) -log $(OUT)/logs/final.log flow/final.tcl

$(OUT)/final.gds: $(OUT)/final.odb flow/gds.py
	klayout -zz -rd def_path=$(OUT)/final.def -rd gds_path=$@ -rd top=$(LEVEL) \
	  -rd tech_file=$(PLATFORM)/KLayout/asap7.lyt -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(EXTRA_LEFS)" \
	  -rd cell_gds="$(GDS_FILES) $(EXTRA_GDS)" -rd allow_empty="$(GDS_ALLOW_EMPTY)" \
	  -r flow/gds.py 2>&1 | tee $(OUT)/logs/gds.log

.PHONY: groute route final gds
groute: $(OUT)/5_1_grt.odb
route: $(OUT)/5_2_route.odb
final: $(OUT)/final.odb
gds: $(OUT)/final.gds

# ------------------------------- 6 Hand-off views --------------------------

# The routed views replace the placed ones under the same names, so they are
# written after those.
$(OUT)/handoff.hash: $(OUT)/final.odb FORCE
	$(call stamp,$(OUT)/final.odb $(OUT)/final.spef $(SDC_SOURCES) flow/handoff.tcl flow/common.tcl,)

$(OUT)/views/handoff_%.done: $(OUT)/handoff.hash | $(addprefix $(OUT)/views/$(LEVEL)_,$(addsuffix .lib,$(VIEW_CORNERS)))
	VIEW_CORNER=$* VIEW_LIB_FILES="$(call KIT_LIBS,RVT LVT SLVT,$(CORNER_$*))" \
	  $(OPENROAD) -log $(OUT)/logs/handoff_$*.log flow/handoff.tcl
	touch $@

.PHONY: handoff
handoff: $(addprefix $(OUT)/views/handoff_,$(addsuffix .done,$(VIEW_CORNERS)))

# ------------------------------- Picture -----------------------------------

IMAGE = doc/images/$(LEVEL)_placed.png

$(OUT)/image.hash: $(OUT)/3_3_dplace.odb FORCE
	$(call stamp,$(OUT)/3_3_dplace.odb flow/image.py,$(call VALUES,IMAGE_SIZE))

$(IMAGE): $(OUT)/image.hash
	@mkdir -p doc/images
	echo "read_db $(OUT)/3_3_dplace.odb; write_def $(OUT)/3_3_dplace.def" > $(OUT)/write_def.tcl
	$(OPENROAD) -log $(OUT)/logs/image.log $(OUT)/write_def.tcl
	klayout -zz -rd def_path=$(OUT)/3_3_dplace.def -rd png_path=$@ \
	  -rd width=$(word 1,$(IMAGE_SIZE)) -rd height=$(word 2,$(IMAGE_SIZE)) -r flow/image.py
	@ls -l $@

image: $(IMAGE)

# The routed picture shows the same layers from the final DEF.
ROUTED_IMAGE = doc/images/$(LEVEL)_routed.png

$(OUT)/routed_image.hash: $(OUT)/final.odb FORCE
	$(call stamp,$(OUT)/final.def flow/image.py,$(call VALUES,IMAGE_SIZE))

$(ROUTED_IMAGE): $(OUT)/routed_image.hash
	@mkdir -p doc/images
	klayout -zz -rd def_path=$(OUT)/final.def -rd png_path=$@ \
	  -rd width=$(word 1,$(IMAGE_SIZE)) -rd height=$(word 2,$(IMAGE_SIZE)) -r flow/image.py
	@ls -l $@

.PHONY: picture
picture: $(ROUTED_IMAGE)

# ------------------------------- CI checks ---------------------------------

ci: $(OUT)/3_1_gplace.odb
	$(OPENROAD) -log $(OUT)/logs/ci_checks.log flow/ci_checks.tcl
	$(PYROAD) flow/check_floorplan.py $(OUT)/3_1_gplace.odb flow/$(LEVEL).mk

clean:
	rm -rf $(OUT)
