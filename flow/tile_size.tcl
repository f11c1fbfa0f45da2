source $::env(FLOW_DIR)/scan_cells.tcl

# CORE AREA WITH SCAN FLOPS
# The floorplan is sized before the scan swap, so each flop counts at its scan twin's area here. Dead logic
# goes first, as the floorplan step would remove it anyway.
eliminate_dead_logic
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if { $twin ne "" && ![scan_excluded [$inst getName]] } { set master [$db findMaster $twin] }
  set scan_area [expr { $scan_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu }]
}

# SQUARE OUTLINE
# The outline is frozen, so a netlist change moves the utilization and never the die.
set outer $::env(DIE_SIDE)
set margin $::env(CORE_MARGIN)
set side [expr { $outer - 2 * $margin }]
set ::env(CORE_AREA) [list $margin $margin [expr { $margin + $side }] [expr { $margin + $side }]]
set ::env(DIE_AREA) [list 0 0 $outer $outer]
puts [format "Cells %.1f um2 with scan flops, %.1f%% of the %.2f um square core" $scan_area \
  [expr { 100.0 * $scan_area / ($side * $side) }] $side]

# LAYOUT TOOL SETTINGS
source $::env(LAYOUT_TOOL_SETTINGS)
