# ---------------------------------------------------------------------------
# checks.mk  Own layout and flat timing checks of both levels
# ---------------------------------------------------------------------------

PART_ODB            ?= build/swa_part/final.odb
TOP_ODB             ?= build/swa_top/final.odb
PART_SIGNOFF        ?= build/signoff/swa_part
TOP_SIGNOFF         ?= build/signoff/swa_top
TOP_DEVELOPMENT_ODB ?= build/swa_top/4_1_cts.odb
CHECKS_OUT          ?= build/checks
FLAT_MODES          ?= func shift capture

CHECK_PYTHON = openroad -python -no_splash -exit -threads 1
CHECK_TCL    = openroad -no_splash -no_init -exit -threads 1
CHECK_STA    = sta -no_splash -threads 1 -exit
CHECK_CASES  = tests/cases/checks
DEVELOPMENT  = $(CHECKS_OUT)/swa_top_development

.PHONY: checks checks-part checks-top checks-flat checks-flat-development checks-bad

# ------------------------------- Liberty of the corners --------------------

# The same lists as the flow reads at the slow and fast corners, with the
# macros' typical view at both.
CHECK_PLATFORM   = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
CHECK_KIT        = build/flow/kit
CHECK_LIB_GROUPS = AO_%_C_nldm_211120 INVBUF_%_C_nldm_220122 OA_%_C_nldm_211120 SEQ_%_C_nldm_220123 SIMPLE_%_C_nldm_211120
CHECK_KIT_LIBS   = $(foreach vt,RVT LVT SLVT,$(foreach group,$(CHECK_LIB_GROUPS),$(CHECK_KIT)/asap7sc7p5t_$(subst _C_,_$(1)_,$(subst %,$(vt),$(group))).lib))
CHECK_SLOW_LIBS  = $(call CHECK_KIT_LIBS,SS)
CHECK_FAST_LIBS  = $(call CHECK_KIT_LIBS,FF)
CHECK_MACRO_LIBS = $(foreach macro,fakeram7_128x64 fakeram_256x64,$(CHECK_PLATFORM)/lib/NLDM/$(macro).lib)

$(CHECK_SLOW_LIBS) $(CHECK_FAST_LIBS):
	$(MAKE) --no-print-directory -f flow/flow.mk LEVEL=swa_part $@

# ------------------------------- Commands ----------------------------------

# Each expands to one shell line that adds the name of a failed check to
# $failed, so that every check runs before the target fails.
level_checks = for script in vt_mix hold_buffers outline scan_in_select; do \
                 $(CHECK_PYTHON) checks/$$script.py $(1) || failed="$$failed $$script"; \
               done;

# One sta session for each mode and corner, all at once with one thread
# each. A session reads nine SPEF files and takes about 4 GB. The optional
# fourth argument holds one folder of SPEF files for each partition instance,
# the fifth moves the reports, and the sixth names the corner (slow if not
# given).
flat_command = env FLAT_MODE=$(3) FLAT_CORNER=$(or $(6),slow) FLAT_PART_OUT=$(PART_SIGNOFF) FLAT_TOP_OUT=$(1) \
                 FLAT_ALLOW_MISSING_TOP_SPEF=$(2) FLAT_REPORTS=$(or $(5),$(CHECKS_OUT)/flat) \
                 FLAT_PART_SPEF_DIR=$(4) \
                 SLOW_LIB_FILES="$(CHECK_SLOW_LIBS)" FAST_LIB_FILES="$(CHECK_FAST_LIBS)" \
                 MACRO_LIBS="$(CHECK_MACRO_LIBS)" $(CHECK_STA) checks/flat_timing.tcl

flat_checks = mkdir -p $(CHECKS_OUT)/flat; \
              pids=""; \
              for mode in $(FLAT_MODES); do \
                for corner in slow fast; do \
                  $(call flat_command,$(1),$(2),$$mode,,,$$corner) > $(CHECKS_OUT)/flat/$${mode}_$$corner.log 2>&1 & \
                  pids="$$pids $$!"; \
                done; \
              done; \
              for pid in $$pids; do wait $$pid || failed="$$failed flat_timing"; done; \
              for mode in $(FLAT_MODES); do \
                for corner in slow fast; do \
                  grep -aE "^(mode|$$mode) |^FLAT TIMING" $(CHECKS_OUT)/flat/$${mode}_$$corner.log; \
                done; \
              done;

verdict = test -z "$$failed" || { echo "checks failed:$$failed"; exit 1; }

# ------------------------------- Levels ------------------------------------

checks: checks-part checks-top

checks-part:
	@failed=""; \
	$(call level_checks,$(PART_ODB)) \
	$(verdict)

checks-top: $(CHECK_SLOW_LIBS) $(CHECK_FAST_LIBS)
	@failed=""; \
	$(call level_checks,$(TOP_ODB)) \
	$(call flat_checks,$(TOP_SIGNOFF),0) \
	$(verdict)

checks-flat: $(CHECK_SLOW_LIBS) $(CHECK_FAST_LIBS)
	@failed=""; \
	$(call flat_checks,$(TOP_SIGNOFF),0) \
	$(verdict)

# Until the top has a sign-off run, its netlist is written from a placed
# database, and the flat check runs without the top's SPEF.
$(DEVELOPMENT)/layout/final.v: $(TOP_DEVELOPMENT_ODB)
	CHECKS_ODB=$< CHECKS_NETLIST=$@ $(CHECK_TCL) checks/write_netlist.tcl

checks-flat-development: $(DEVELOPMENT)/layout/final.v $(CHECK_SLOW_LIBS) $(CHECK_FAST_LIBS)
	@failed=""; \
	$(call flat_checks,$(DEVELOPMENT),1) \
	$(verdict)

# ------------------------------- Bad inputs --------------------------------

# A bad case passes only when its check fails for the reason named.
define expect_failure
	@mkdir -p $(CHECKS_OUT)/bad
	@$(2) > $(CHECKS_OUT)/bad/$(1).log 2>&1; \
	status=$$?; \
	grep -a 'CHECK ' $(CHECKS_OUT)/bad/$(1).log; \
	if [ $$status -ne 0 ] && grep -aqE '$(3)' $(CHECKS_OUT)/bad/$(1).log; then \
	  echo "bad case $(1): failed as expected"; \
	else \
	  echo "bad case $(1): did not fail for the reason expected"; \
	  exit 1; \
	fi
endef

# Each partition instance gets links to the partition's SPEF files. Then
# u_part5 loses its slow SPEF in one copy, and in the other keeps the header,
# name map, ports and first net of both. The reader rejects a SPEF without
# nets, so one is kept for the file to read cleanly.
BAD_PARTITIONS = u_part0 u_part1 u_part2 u_part3 u_part4 u_part5 u_part6 u_part7
BAD_PART_SPEF  = $(CHECKS_OUT)/bad/part_spef
# The top's sign-off folder with one north input's -min delay changed in
# the effective SDC of func at SS, so that the mean arrival it gives for clk
# disagrees with the other inputs'.
BAD_TOP_MEAN   = $(CHECKS_OUT)/bad/top_mean

part_spef_links = rm -rf $(1); \
                  for partition in $(BAD_PARTITIONS); do \
                    mkdir -p $(1)/$$partition; \
                    for tag in SS FF; do \
                      ln -s $(abspath $(PART_SIGNOFF))/parasitics/$$tag.spef $(1)/$$partition/$$tag.spef; \
                    done; \
                  done

checks-bad: $(PART_ODB) $(TOP_DEVELOPMENT_ODB) $(DEVELOPMENT)/layout/final.v $(CHECK_SLOW_LIBS) $(CHECK_FAST_LIBS) \
            $(PART_SIGNOFF)/parasitics/SS.spef $(PART_SIGNOFF)/parasitics/FF.spef
	@$(call part_spef_links,$(BAD_PART_SPEF)_missing); \
	mv $(BAD_PART_SPEF)_missing/u_part5/SS.spef $(BAD_PART_SPEF)_missing/u_part5/SS.spef.left_out
	@$(call part_spef_links,$(BAD_PART_SPEF)_empty); \
	for tag in SS FF; do \
	  rm $(BAD_PART_SPEF)_empty/u_part5/$$tag.spef; \
	  awk '{print} /^\*END/ {exit}' $(PART_SIGNOFF)/parasitics/$$tag.spef > $(BAD_PART_SPEF)_empty/u_part5/$$tag.spef; \
	done
	@rm -rf $(BAD_TOP_MEAN); mkdir -p $(BAD_TOP_MEAN)/layout $(BAD_TOP_MEAN)/parasitics $(BAD_TOP_MEAN)/timing/func/SS; \
	ln -s $(abspath $(TOP_SIGNOFF))/layout/final.v $(BAD_TOP_MEAN)/layout/final.v; \
	ln -s $(abspath $(TOP_SIGNOFF))/parasitics/SS.spef $(BAD_TOP_MEAN)/parasitics/SS.spef; \
	sed -E '/^set_input_delay .* -min .*\[get_ports \{in_valid\}\]$$/s/^set_input_delay [-0-9.]+ /set_input_delay 0.123456 /' \
	  $(TOP_SIGNOFF)/timing/func/SS/effective.sdc > $(BAD_TOP_MEAN)/timing/func/SS/effective.sdc
	$(call expect_failure,vt_mix,$(CHECK_PYTHON) checks/vt_mix.py $(PART_ODB) $(CHECK_CASES)/slvt_bar.mk,FAIL SLVT .* bar 0.1%)
	$(call expect_failure,loose_bar,$(CHECK_PYTHON) checks/vt_mix.py $(PART_ODB) $(CHECK_CASES)/loose_bar.mk,FAIL settings: SLVT_MAX_PCT)
	$(call expect_failure,hold_buffers,$(CHECK_PYTHON) checks/hold_buffers.py $(PART_ODB) $(CHECK_CASES)/hold_bar.mk,FAIL hold buffers .* bar under 1%)
	$(call expect_failure,scan_in_select,$(CHECK_PYTHON) checks/scan_in_select.py $(PART_ODB) $(CHECK_CASES)/scan_select_swapped,FAIL SDFHx1_ASAP7_75t_R: next_state .* depends on SI with SE low)
	$(call expect_failure,outline_part,$(CHECK_PYTHON) checks/outline.py $(PART_ODB) $(CHECK_CASES)/outline_bar.mk,FAIL (utilization|core height))
	$(call expect_failure,outline_top,$(CHECK_PYTHON) checks/outline.py $(TOP_DEVELOPMENT_ODB) $(CHECK_CASES)/outline_bar.mk,FAIL channel u_part)
	$(call expect_failure,flat_timing,$(call flat_command,$(DEVELOPMENT),0,func),FAILED: func. missing $(DEVELOPMENT)/parasitics/SS.spef)
	$(call expect_failure,flat_part_missing,$(call flat_command,$(TOP_SIGNOFF),0,func,$(BAD_PART_SPEF)_missing,$(CHECKS_OUT)/bad/flat),FAILED: func. missing $(BAD_PART_SPEF)_missing/u_part5/SS.spef)
	$(call expect_failure,flat_port_mean,$(call flat_command,$(BAD_TOP_MEAN),0,func,,$(CHECKS_OUT)/bad/flat),gives clk two means)
	$(call expect_failure,flat_part_empty,$(call flat_command,$(TOP_SIGNOFF),0,func,$(BAD_PART_SPEF)_empty,$(CHECKS_OUT)/bad/flat),FAIL slow u_part5: [0-9]+ of [0-9]+ loaded nets without wire)
