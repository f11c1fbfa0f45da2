# CORNERS
# Timing repair sees setup at SS and hold at FF.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# CLOCK TREE
# The tree hangs below the root clock gate at the clock pin. Hold is repaired at global routing with 5 ps in
# hand, of which the routed wires took 2 to 3 ps.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# The leaves drive their sink clusters with BUFx8. Left to size them by load, the tree builder put BUFx12 on
# 80 of the 81 leaves of the free-running branch, and their internal power put the tree 17 uW above release
# 1.2's, which had 78 of its 101 such leaves in BUFx8. In a trial layout, BUFx8 leaves took the tree's
# internal power at TT from 217 to 142 uW and sign-off's power of the tile from 3.344 to 3.255 mW.
# The tree builder spends skew on data paths unless a limit bounds it, and the clock budget leaves little.
export CTS_ARGS               = -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -sink_clustering_buffer BUFx8_ASAP7_75t_L -max_skew 40
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_repair.tcl
export HOLD_SLACK_MARGIN      = 5
export SETUP_SLACK_MARGIN     = 0

# ROUTING
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/grt_repair.tcl
export KEEP_PORT_BUFFERS       = 0
export POST_DETAIL_ROUTE_TCL   = $(FLOW_DIR)/route_def.tcl

# THRESHOLD VOLTAGE RECOVERY
# After routing, SLVT cells with 33 ps of setup slack to spare become LVT, and then LVT logic with 33 ps
# becomes RVT. Swapped cells on paths left under 31 ps go back, since each swap also slows its neighbours
# a little. The recovery times on sign-off's extraction of the routed tile, and the margin keeps the 30 ps
# of setup slack that the tile had at release 1.2.
export PRE_FILLCELL_TCL   = $(FLOW_DIR)/vt_recovery.tcl
export VT_RECOVERY_STEPS  = SL:L:33 L:R:33
export VT_RECOVERY_MARGIN = 31
export VT_RECOVERY_SLEW   = 250
