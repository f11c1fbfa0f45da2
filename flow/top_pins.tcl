# RELEASED PIN POSITIONS
# The chip is built on the top's released pins, so every pin goes back where the released layout has it. Only
# a pin that the file does not name is left to the rules below.
source $::env(PIN_POSITIONS)

# CLOCK PIN
# clk enters at the middle of the south edge, in the channel between the two middle tiles of the south row.
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]
set middle [expr { ([$die xMin] + [$die xMax]) / 2.0 / $dbu }]
place_pin -pin_name clk -layer $::env(IO_PLACER_V) -location [list $middle 0] -pin_size {0.024 0.192} -force_to_die_boundary

# PIN GROUPS
# Frame input on the west edge and merged output on the east edge, both along the band. Clocks, resets,
# ring and test pins share the middle channel of the south edge.
set tile [[ord::get_db] findMaster qam_tile]
set tile_height [expr { [$tile getHeight] / $dbu }]
set band_low [expr { [$die yMin] / $dbu + $tile_height }]
set band_high [expr { [$die yMax] / $dbu - $tile_height }]
set half_channel [expr { $::env(TILE_CHANNEL) / 2.0 - 0.5 }]
set west {}
set east {}
set south {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ne "SIGNAL" || [$bterm getFirstPinPlacementStatus] ne "NONE" } { continue }
  set name [$bterm getName]
  if { [string match s_axis_frame_* $name] } {
    lappend west $name
  } elseif { [string match m_axis_merge_* $name] } {
    lappend east $name
  } else {
    lappend south $name
  }
}
if { [llength $west] } {
  set_io_pin_constraint -region left:$band_low-$band_high -pin_names $west
}
if { [llength $east] } {
  set_io_pin_constraint -region right:$band_low-$band_high -pin_names $east
}
if { [llength $south] } {
  set_io_pin_constraint -region bottom:[expr { $middle - $half_channel }]-[expr { $middle + $half_channel }] -pin_names $south
}
