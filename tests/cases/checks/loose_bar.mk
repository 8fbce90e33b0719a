# ---------------------------------------------------------------------------
# loose_bar.mk  SLVT bar above the specification's
# ---------------------------------------------------------------------------

# A settings file may only tighten a bar, so the check must reject this one.
SLVT_MAX_PCT      = 40
