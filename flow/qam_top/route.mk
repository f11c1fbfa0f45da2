# CORNERS
# Timing repair sees setup at SS and hold at FF. The SRAMs have one view for both.
export CORNERS        = slow fast
export SRAM_VIEWS     = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_VIEWS) $(TILE_VIEWS)/qam_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_VIEWS) $(TILE_VIEWS)/qam_tile_fast.lib

# CLOCK TREE
# An H-tree from the clock pin to the eight tiles and a delayed root for the top's own registers, with the
# tree builder below that root and the clock gates. The SRAM clock pins join the register tree's leaves.
export HTREE_BUFFER           = BUFx16f_ASAP7_75t_L
export REGISTER_DELAY_BUFFER  = BUFx4f_ASAP7_75t_L
export REGISTER_DELAY_STAGES  = 2
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# The tree builder spends skew on data paths unless a limit bounds it, and the clock budget leaves little.
export CTS_ARGS               = -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -max_skew 40
export PRE_CTS_TCL            = $(FLOW_DIR)/top_clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/top_clock_attach.tcl
# The accumulator and frame buffer SRAMs kept at least 94 ps of setup slack at SS on every input in a trial
# layout, so they may be clocked one tree level (about 40 ps at SS) early, which takes most of the 50 ps SRAM
# hold off their inputs. An early SRAM that the placement's parasitics put more than -SRAM_EARLY_GUARD ps
# before the earliest register at SS goes back to its leaf's level, since skew counts over every flop and
# SRAM, and the frame buffer's SRAMs stay at their leaf's level, since the level above is their clock gate's
# output. The guard is negative because those parasitics read the SRAMs late: in the second release 1.3 run
# the two early SRAMs read 452.8 and 479.2 ps at the tree step and 397.1 and 405.9 ps at sign-off, the
# registers 412.8 ps against 393.1 ps at the earliest. With a guard of +10 ps, four SRAMs read at 396.3 to
# 407.2 ps went back to their leaves (423 to 432 ps at sign-off), and the top needed about 1,000 more hold
# buffers than with them early; one level early they would land near 385 ps, inside the 100 ps skew limit
# of the latest sink, the frame buffer's read clock at 472 ps.
export SRAM_EARLY_CLOCK       = u_accumulator_banks.* u_frame_buffer.*
export SRAM_EARLY_GUARD       = -20
# Hold is repaired at global routing with 5 ps in hand for the routed wires, which took up to 4 ps of it.
export HOLD_SLACK_MARGIN      = 5
export SETUP_SLACK_MARGIN     = 0

# ROUTING
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/grt_repair.tcl
export KEEP_PORT_BUFFERS       = 1
export POST_DETAIL_ROUTE_TCL   = $(FLOW_DIR)/route_def.tcl
export ROUTE_AGAIN             = 1
export FASTROUTE_TCL = $(FLOW_DIR)/top_fastroute.tcl


# THRESHOLD VOLTAGE RECOVERY
# After routing, SLVT cells with 35 ps of setup slack to spare become LVT, and then LVT logic with 45 ps
# becomes RVT. The RVT step keeps more in hand because each swap also moves its neighbours a little.
# The recovery times on sign-off's extraction of the routed top. The flow's own extraction read the window
# buses into the tiles 28.5 ps better than sign-off's.
export PRE_FILLCELL_TCL   = $(FLOW_DIR)/vt_recovery.tcl
export VT_RECOVERY_STEPS  = SL:L:35 L:R:45
export VT_RECOVERY_MARGIN = 30
export VT_RECOVERY_SLEW   = 250
