# ---------------------------------------------------------------------------
# outline_bar.mk  Outline tolerances tighter than either layout meets
# ---------------------------------------------------------------------------

# The partition misses these by its utilization or aspect ratio, and the
# top by its 11.66 um channels.
UTILIZATION_TOLERANCE = 0.001
ASPECT_TOLERANCE      = 0.0001
CHANNEL_MAX_UM        = 6.0
