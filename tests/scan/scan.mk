# ---------------------------------------------------------------------------
# scan.mk  Scan shift simulation of the partition and the top
# ---------------------------------------------------------------------------

SCAN_MODELS ?= liberty
SCAN_RUN     = SCAN_MODELS=$(SCAN_MODELS) bash tests/scan/run_scan.sh

.PHONY: scan-sim scan-sim-part scan-sim-bad scan-sim-part-bad

scan-sim:
	$(SCAN_RUN) top chains

scan-sim-part:
	$(SCAN_RUN) part chains

# The expected map swaps u_part3 and u_part4 here, so the bench itself must
# report a failure (exit 2). A missing netlist or a failed build is exit 1.
scan-sim-bad:
	$(SCAN_RUN) top swapped --swap u_part3 u_part4; test $$? -eq 2

scan-sim-part-bad:
	$(SCAN_RUN) part swapped --swap 3 4; test $$? -eq 2
