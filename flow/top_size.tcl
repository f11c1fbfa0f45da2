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

# FROZEN OUTLINE
# The die is a fixed size. A tile, SRAM or channel change that no longer fits it stops the floorplan.
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
if { abs(2 * $margin + $core_width - $die_width) > 0.005 || abs(2 * $margin + $core_height - $die_height) > 0.005 } {
  error [format "tiles, SRAMs and channels need a %.2f x %.2f um die, frozen at %.2f x %.2f um" \
    [expr { 2 * $margin + $core_width }] [expr { 2 * $margin + $core_height }] $die_width $die_height]
}
set ::env(CORE_AREA) [list $margin $margin [expr { $die_width - $margin }] [expr { $die_height - $margin }]]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
puts [format "Top die %.2f x %.2f um, band %.2f um high" $die_width $die_height $band]

# LAYOUT TOOL SETTINGS
source $::env(LAYOUT_TOOL_SETTINGS)
