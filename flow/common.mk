# PLATFORM
export PLATFORM     = asap7
export CORNER       = WC
export ASAP7_USE_VT = LVT SLVT
export FLOW_DIR     = $(PROJECT_DIR)/flow

# DFFHQx4 has no scan twin, and the scan cells are placed only by the scan swap.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN*

# PLACEMENT
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS    = 1
export SKIP_LAST_GASP         = 1
