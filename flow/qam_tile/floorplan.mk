# OUTLINE
# Frozen at the square that 58% utilization of the scan netlist gave (82.89 um, 6,870.8 um2).
export DIE_SIDE          = 82.89
export CORE_MARGIN       = 1.08
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/tile_size.tcl

# LAYERS
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4

# PINS AND CLOCK ROOT
# Pins sit on M5 along the south edge, which faces the band in both rows once the south row is mirrored.
export PORT_EDGE          = bottom
export IO_PLACER_H        = M4
export IO_PLACER_V        = M5
export ROOT_GATE_PATTERN  = u_root_gate*
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/tile_clock_root.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/tile_pins.tcl
export PIN_POSITIONS = $(FLOW_DIR)/qam_tile/pins.tcl

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/tile_pdn.tcl
