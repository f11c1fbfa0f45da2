export PLACE_DENSITY = 0.55

# SCAN
# Each top chain k runs through chain k mod 2 of tile k div 2 first, so the top's own flops follow a
# lockup latch at the tile's scan output.
export SCAN_CHAINS      = 16
export SCAN_TILE_MASTER = qam_tile
export SCAN_LOCKUP      = DLLx1_ASAP7_75t_L
export SCAN_NOT_LAST    = *first_stage* *_sync.*
export SCAN_NOT_LAST_CLOCK = u_ring_clock_mux.u_mux
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl

# CHECKS AND REPORTS
export MACRO_ORIENTATIONS    = fakeram7_* {R0 MY} fakeregfile_* {R0 MY} qam_tile {R0 MX}
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_lockup_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/report_place.tcl
export NETLIST_REMOVE_CELLS  = TAPCELL* FILLER* DECAP*
