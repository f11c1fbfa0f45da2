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
# The side is rounded up to whole rows, which are five sites wide as well, so core and die stay square.
set pitch 0.27
set side [expr { ceil(sqrt($scan_area * 100.0 / $::env(TILE_UTILIZATION)) / $pitch) * $pitch }]
set margin $::env(CORE_MARGIN)
set outer [expr { $side + 2 * $margin }]
set ::env(CORE_AREA) [list $margin $margin [expr { $margin + $side }] [expr { $margin + $side }]]
set ::env(DIE_AREA) [list 0 0 $outer $outer]
puts [format "Cells %.1f um2 with scan flops, core %.2f um square, die %.2f um square" $scan_area $side $outer]
