# PORT EDGE
# Every signal pin but the clock, which is already placed, goes along the port edge.
set names {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] ne "SIGNAL" || [$bterm getFirstPinPlacementStatus] ne "NONE" } { continue }
  lappend names [$bterm getName]
}
set_io_pin_constraint -region $::env(PORT_EDGE):* -pin_names $names
