# ---------------------------------------------------------------------------
# slvt_bar.mk  SLVT bar below the routed partition's share
# ---------------------------------------------------------------------------

# The routed partition has 0.25% SLVT cells, so this bar must fail it.
SLVT_MAX_PCT      = 0.1
