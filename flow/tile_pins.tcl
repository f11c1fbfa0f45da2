# RELEASED PIN POSITIONS
# The top and the chip are built on the tile's released pins, so every pin goes back where the released
# layout has it. Only a pin that the file does not name is left to the placer.
source $::env(PIN_POSITIONS)

# PORT EDGE
# Every signal pin but the clock, which is already placed, goes along the port edge.
set names {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] ne "SIGNAL" || [$bterm getFirstPinPlacementStatus] ne "NONE" } { continue }
  lappend names [$bterm getName]
}
if { [llength $names] } {
  set_io_pin_constraint -region $::env(PORT_EDGE):* -pin_names $names
}
