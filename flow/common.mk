# PLATFORM
export PLATFORM     = asap7
export CORNER       = WC
# Synthesis maps to LVT and SLVT. RVT joins in the layout, where repairs on paths with slack to spare
# and the threshold recovery after routing swap cells for their RVT twins, for leakage.
export ASAP7_USE_VT = LVT SLVT RVT
export FLOW_DIR     = $(PROJECT_DIR)/flow

# DFFHQx4 has no scan twin, and the scan cells are placed only by the scan swap. From placement on,
# repairs add no new RVT cell, so that the paths they build keep their speed.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* *_ASAP7_75t_R

# PLACEMENT
# The timing-driven placement's own repair passes stay out of the netlist. Kept, they put about 11,200 buffers
# into the top at an overflow of 0.3, with the cells far from their final places, and most stayed.
export GPL_TIMING_DRIVEN      = 1
export GPL_KEEP_OVERFLOW      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS    = 1
export SKIP_LAST_GASP         = 1
