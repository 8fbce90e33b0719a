# ---------------------------------------------------------------------------
# xcheck.mk  Unknown-value check of swa_top after reset
# ---------------------------------------------------------------------------

XCHECK_NETLIST ?=
XCHECK_RUN      = bash tests/xcheck/run_xcheck.sh

.PHONY: xcheck xcheck-bad xcheck-netlist

xcheck:
	$(XCHECK_RUN) rtl

# The copy of the RTL loses the reset of in_ready, so the bench itself must
# report in_ready unknown (exit 2). A failed build is exit 1.
xcheck-bad:
	$(XCHECK_RUN) bad; test $$? -eq 2
	@echo "xcheck-bad: the bench reported the planted fault"

xcheck-netlist:
	XCHECK_NETLIST=$(XCHECK_NETLIST) $(XCHECK_RUN) netlist
