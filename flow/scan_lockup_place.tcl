# LOCKUP LATCHES AT THE TILES' SCAN OUTPUTS
# A top chain enters at a tile's scan output through a lockup latch, open while clk is low. The path from the
# tile's last flop to the latch has half a cycle, less the tiles' later clock, while the path on from the
# latch to the top's first flop has half a cycle plus that difference. The global placement, which starts
# every cell at the core's centre, left one latch far from its tile: three repeaters on that wire, +17.5 ps of
# flat setup at SS in a trial layout. Each latch is therefore put at its tile's scan output pin here, after
# the global placement, and the detailed placement takes it to the nearest free site. The checks after the
# global placement follow.
set block [ord::get_db_block]
set moved 0
foreach latch [$block getInsts] {
  if { ![string match scan_lockup_* [$latch getName]] } { continue }
  set net [[$latch findITerm D] getNet]
  set pin ""
  if { $net ne "NULL" } {
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } { set pin $term }
    }
  }
  if { $pin eq "" } { error "scan lockup [$latch getName]: no driver on its D input" }
  lassign [$pin getAvgXY] found x y
  if { !$found } { error "scan lockup [$latch getName]: no location for [[$pin getInst] getName]/[[$pin getMTerm] getName]" }
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  incr moved
}
puts "Scan lockup latches put at their tiles' scan outputs: $moved"
source $::env(FLOW_DIR)/placement_checks.tcl
