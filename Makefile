# ---------------------------------------------------------------------------
# Makefile  Layout flow of the partition and the top
# ---------------------------------------------------------------------------

THREADS ?= 8
RELEASE ?= 0
LEVELS   = swa_part swa_top
STAGES   = synth floorplan grid scan gplace resize dplace timing views image stitch cts groute route eco final gds handoff picture
FLOW     = $(MAKE) --no-print-directory -f flow/flow.mk THREADS=$(THREADS)

.PHONY: all ci ci-flow check-floorplan-bad signoff clean $(foreach level,$(LEVELS),$(level) $(addprefix $(level)-,$(STAGES)))

all: swa_part swa_top

# ------------------------------- Levels and stages -------------------------

$(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES))):
	$(FLOW) LEVEL=$(firstword $(subst -, ,$@)) $(lastword $(subst -, ,$@))

swa_part: swa_part-timing swa_part-views swa_part-image swa_part-gds swa_part-handoff swa_part-picture

swa_top: swa_part swa_top-timing swa_top-image swa_top-gds swa_top-picture

# ------------------------------- Sign-off ----------------------------------

# Both levels from a clean checkout to GDS, the sign-off command and the
# project's own checks. flow/signoff.sh builds the top while the
# partition's sign-off runs. Every step runs, and the target fails if any
# of them failed. RELEASE=1 applies the release bars to both levels.
signoff: swa_part
	THREADS=$(THREADS) RELEASE=$(RELEASE) bash flow/signoff.sh

# ------------------------------- CI ----------------------------------------

# The test command: function checks, partition flow to global placement,
# constraint checks of both levels.
ci:
	bash tests/ci.sh


ci-flow:
	$(FLOW) LEVEL=swa_part ci

# The settings of this case break the floorplan targets on purpose, so the
# target passes only when the check rejects them.
check-floorplan-bad: swa_part-gplace
	! openroad -python -no_splash -exit flow/check_floorplan.py build/swa_part/3_1_gplace.odb tests/cases/floorplan_bad/swa_part.mk

include tests/scan/scan.mk
include tests/xcheck/xcheck.mk
include checks/checks.mk
include flow/handoff.mk

clean:
	rm -rf $(addprefix build/,$(LEVELS)) build/flow
