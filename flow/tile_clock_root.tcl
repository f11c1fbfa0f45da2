# CLOCK PIN
# clk enters at the middle of the port edge, and the root clock gate is placed right behind it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr { ([$die xMin] + [$die xMax]) / 2 }]
place_pin -pin_name clk -layer $::env(IO_PLACER_V) -location [list [expr { double($middle) / $dbu }] 0] \
  -pin_size {0.024 0.192} -force_to_die_boundary

# ROOT CLOCK GATE
# Take the free site nearest the middle of the first row, clear of the tap and end cells already there.
set gate [lindex [get_cells $::env(ROOT_GATE_PATTERN)] 0]
set gate [$block findInst [get_full_name $gate]]
set width [[$gate getMaster] getWidth]
set row [lindex [lsort -command { apply { { a b } { expr { [[$a getBBox] yMin] - [[$b getBBox] yMin] } } } } [$block getRows]] 0]
set site [[$row getSite] getWidth]
set row_box [$row getBBox]
set y [$row_box yMin]
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [$inst isPlaced] && [$box yMin] < [$row_box yMax] && [$box yMax] > $y } {
    lappend taken [list [$box xMin] [$box xMax]]
  }
}
set best ""
for { set step 0 } { $step < 200 && $best eq "" } { incr step } {
  foreach sign { 1 -1 } {
    set x [expr { [$row_box xMin] + (($middle - [$row_box xMin]) / $site + $sign * $step) * $site - ($width / $site / 2) * $site }]
    set free [expr { $x >= [$row_box xMin] && $x + $width <= [$row_box xMax] }]
    foreach span $taken {
      if { $x < [lindex $span 1] && $x + $width > [lindex $span 0] } { set free 0 }
    }
    if { $free } { set best $x; break }
  }
}
$gate setOrient [$row getOrient]
$gate setLocation $best $y
$gate setPlacementStatus FIRM
puts "Root clock gate [$gate getName] at [expr { double($best) / $dbu }] [expr { double($y) / $dbu }]"
