# ---------------------------------------------------------------------------
# hold_bar.mk  Hold-buffer bar below the routed partition's share
# ---------------------------------------------------------------------------

# The routed partition's hold buffers take 6.5% of its cell area.
HOLD_AREA_MAX_PCT = 1.0
