# Aalst-ENC targets without a sign-off bar
#
# The sign-off command has no limit for these two targets of the specification,
# so the project's own cell and floorplan checks read them from this file.

# SLVT cells as a share of the standard cells, in percent
slvt_share_max_pct = 32.0

# synthesized cell area plus macro area over the core area, in percent
starting_utilization_pct = 46.0
starting_utilization_tolerance_pct = 1.0
