set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set core [$block getCoreArea]

proc um { value } { return [expr { round($value * $::dbu) }] }

# Places a macro with its bounding box starting at x y. The placer moves it onto the site grid and puts its
# pins on the routing tracks, which a mirrored copy would otherwise miss.
proc place { inst x y orient } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# Brackets in the settings' names are literal, and the database escapes them in instance names.
proc find_one { pattern } {
  set pattern [string map {[ \\[ ] \\]} $pattern]
  set found {}
  foreach inst [$::block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if { [[$inst getMaster] isBlock] && [string match $pattern $name] } { lappend found $inst }
  }
  if { [llength $found] != 1 } { error "[llength $found] macros match $pattern" }
  return [lindex $found 0]
}

# TILES
# Tiles 0 to 3 form the north row and 4 to 7 the mirrored south row, both in name order from west to east.
set tiles {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "qam_tile" } { lappend tiles [list [$inst getName] $inst] }
}
set tiles [lmap entry [lsort -dictionary -index 0 $tiles] { lindex $entry 1 }]
set left [expr { [$core xMin] / $dbu }]
set bottom [expr { [$core yMin] / $dbu }]
set top [expr { [$core yMax] / $dbu }]
set tile_width [expr { [[[lindex $tiles 0] getMaster] getWidth] / $dbu }]
set tile_height [expr { [[[lindex $tiles 0] getMaster] getHeight] / $dbu }]
# The tile pitch is rounded down to 0.432 um, a whole number of sites (0.054) and of the pin layer's tracks
# (0.048), so that the placer's snap to tracks moves every tile alike and no channel grows past its setting.
set grid 0.432
set pitch [expr { floor(($tile_width + $::env(TILE_CHANNEL)) / $grid + 1e-6) * $grid }]
foreach inst $tiles index [lsearch -all $tiles *] {
  set x [expr { $left + $::env(SIDE_COLUMN) + ($index % 4) * $pitch }]
  if { $index < 4 } {
    place $inst $x [expr { $top - $tile_height }] R0
  } else {
    place $inst $x $bottom MX
  }
}

# SRAM ROWS
# The north row hangs from the band's top edge and the south row stands on its bottom edge, each a port
# channel away from the tiles.
set band_top [expr { $top - $tile_height - $::env(PORT_CHANNEL) }]
set band_bottom [expr { $bottom + $tile_height + $::env(PORT_CHANNEL) }]
foreach { row patterns channels } [list north $::env(NORTH_SRAMS) $::env(NORTH_CHANNELS) \
                                           south $::env(SOUTH_SRAMS) $::env(SOUTH_CHANNELS)] {
  set x [expr { $left + $::env(BAND_START) }]
  foreach { west east } $patterns channel $channels {
    foreach pattern [list $west $east] orient $::env(PAIR_ORIENTS) gap [list $channel $::env(PAIR_GAP)] {
      set inst [find_one $pattern]
      set width [expr { [[$inst getMaster] getWidth] / $dbu }]
      set height [expr { [[$inst getMaster] getHeight] / $dbu }]
      set y [expr { $row eq "north" ? $band_top - $height : $band_bottom }]
      place $inst $x $y $orient
      set x [expr { $x + $width + $gap }]
    }
  }
}

# REGISTER FILE PIN EDGES
# The register file's supply stripes on M4 end 48 nm from its pins. Where the M5 and M3 tracks (144 nm
# common pitch) met the pin edge at other offsets, the router's pin access ran into the stripes, so each
# register file is moved east by up to 143 nm onto the offset that routed clean in both orientations.
set pitch [um 0.144]
foreach inst [$block getInsts] {
  if { ![string match fakeregfile* [[$inst getMaster] getName]] } { continue }
  set box [$inst getBBox]
  if { [$inst getOrient] eq "MY" } {
    set edge [$box xMax]
    set offset [um 0.056]
  } else {
    set edge [$box xMin]
    set offset [um 0.132]
  }
  set shift [expr { (($offset - $edge) % $pitch + $pitch) % $pitch }]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr { $x + $shift }] $y
  $inst setPlacementStatus FIRM
}

# KEEP-OUTS
# A hard blockage around each SRAM keeps cells off its pin edge, since global placement does not see the
# rows that are cut there.
set halo [um $::env(MACRO_HALO)]
foreach inst [$block getInsts] {
  if { ![string match fake* [[$inst getMaster] getName]] } { continue }
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
    [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]
}
