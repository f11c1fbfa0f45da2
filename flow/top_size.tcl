# OUTLINE FROM THE TILE AND SRAM VIEWS
set db [ord::get_db]
set dbu [expr { double([[ord::get_db_block] getDbUnitsPerMicron]) }]
set tile [$db findMaster qam_tile]
set sram [$db findMaster fakeram7_64x256]
set tile_width [expr { [$tile getWidth] / $dbu }]
set tile_height [expr { [$tile getHeight] / $dbu }]
set sram_height [expr { [$sram getHeight] / $dbu }]

set core_width [expr { 2 * $::env(SIDE_COLUMN) + 4 * $tile_width + 3 * $::env(TILE_CHANNEL) }]
set band [expr { 2 * $::env(PORT_CHANNEL) + 2 * $sram_height + $::env(MIDDLE_CHANNEL) }]
set core_height [expr { 2 * $tile_height + $band }]

# Rows are 0.27 um high and sites 0.054 um wide.
set core_width [expr { ceil($core_width / 0.054) * 0.054 }]
set core_height [expr { ceil($core_height / 0.27) * 0.27 }]
set margin $::env(CORE_MARGIN)
set ::env(CORE_AREA) [list $margin $margin [expr { $margin + $core_width }] [expr { $margin + $core_height }]]
set ::env(DIE_AREA) [list 0 0 [expr { 2 * $margin + $core_width }] [expr { 2 * $margin + $core_height }]]
puts [format "Top core %.2f x %.2f um, band %.2f um high" $core_width $core_height $band]
