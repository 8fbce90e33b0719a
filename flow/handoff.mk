# ---------------------------------------------------------------------------
# handoff.mk  Hand-off folder for chip integration and test
# ---------------------------------------------------------------------------

HANDOFF_BUILD ?= build
HANDOFF_DIR   ?= $(HANDOFF_BUILD)/handoff

# The partition's views stage writes into build/ only. A tree elsewhere
# must hold its routed views already, so it is gathered without the stage
# and is never rebuilt from here.
HANDOFF_VIEWS ?= $(if $(filter build build/,$(HANDOFF_BUILD)),swa_part-handoff)

# IR maps as level, workload and sign-off run, both rails of each
HANDOFF_IR    ?= swa_part:dense:swa_part swa_part:shift:swa_part_shift \
                 swa_top:dense:swa_top swa_top:shift:swa_top_shift

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	python3 flow/handoff_folder.py --build $(HANDOFF_BUILD) --out $(HANDOFF_DIR) $(addprefix --ir ,$(HANDOFF_IR))
