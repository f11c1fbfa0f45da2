# CORNERS
# Timing repair sees setup at SS and hold at FF.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# CLOCK TREE
# The tree hangs below the root clock gate at the clock pin. Hold repair keeps 10 ps in hand, since hold
# inside a tile reads a few ps worse in flat timing than in the tile alone.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# The tree builder spends skew on data paths unless a limit bounds it, and the clock budget leaves little.
export CTS_ARGS               = -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -max_skew 40
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export HOLD_SLACK_MARGIN      = 10
export SETUP_SLACK_MARGIN     = 0

# ROUTING
export SKIP_INCREMENTAL_REPAIR = 0

# THRESHOLD VOLTAGE RECOVERY
# After routing, SLVT cells with 25 ps of setup slack to spare become LVT, and then LVT logic with 35 ps
# becomes RVT. The RVT step keeps more in hand because each swap also moves its neighbours a little.
# Sign-off reads the tile about 6 ps better than the flow, and flat timing a few ps worse.
export PRE_FILLCELL_TCL   = $(FLOW_DIR)/vt_recovery.tcl
export VT_RECOVERY_STEPS  = SL:L:25 L:R:35
export VT_RECOVERY_MARGIN = 20
export VT_RECOVERY_SLEW   = 250
