# SCAN CHAINS BY CLOCK BRANCH AND LOCATION
# The flops are grouped by the clock gate or port that drives their clock pin, and ordered in a snake over
# bands of rows from the first global placement within each group. The tree builder balances the branches
# of different gates only coarsely, so a hop between two branches can see tens of ps of skew and then needs
# hold buffers, while a hop inside one branch sees a few. The groups follow one another by the snake position
# of their first flop, and the order is cut into SCAN_CHAINS chains of nearly equal length. SDFH has QN only,
# so every chain inverts at each flop, which the scan shift simulation allows for.
set block [ord::get_db_block]
set band [expr { 8 * [[[lindex [$block getRows] 0] getSite] getHeight] }]

proc clock_branch { flop } {
  set net [[$flop findITerm CLK] getNet]
  if { $net eq "NULL" } { return "" }
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } { return [[$term getInst] getName] }
  }
  return [$net getName]
}

set flops {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } { continue }
  set box [$inst getBBox]
  set row [expr { [$box yMin] / $band }]
  set x [expr { $row % 2 ? -[$box xMin] : [$box xMin] }]
  lappend flops [list $row $x $inst [clock_branch $inst]]
}
# lsort is a merge sort, so the second sort keeps the order of the first within a band
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]

set branches {}
foreach entry $flops {
  dict lappend branches [lindex $entry 3] $entry
}
set flops [concat {*}[dict values $branches]]
puts "Scan order: [llength $flops] flops in [dict size $branches] clock branches"

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# At the top, chain k enters chain k mod 2 of tile k div 2 by the RTL's own wiring, and the stitched part
# starts at that tile's scan output with a lockup latch on the tile's clock. The latch holds the bit through
# the high phase, so the top's first flop can see the tile's clock late without a hold race.
set tiles {}
if { [info exists ::env(SCAN_TILE_MASTER)] } {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $::env(SCAN_TILE_MASTER) } { lappend tiles [list [$inst getName] $inst] }
  }
  set tiles [lmap entry [lsort -dictionary -index 0 $tiles] { lindex $entry 1 }]
}

proc chain_head { block tiles chain } {
  if { ![llength $tiles] } { return [port_net $block scan_in\[$chain\]] }
  set tile [lindex $tiles [expr { $chain / 2 }]]
  set output [$tile findITerm scan_out\[[expr { $chain % 2 }]\]]
  set net [$output getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block [$tile getName]_scan_out_$chain]
    $output connect $net
  }
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_LOCKUP)] scan_lockup_$chain]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect [[$tile findITerm clk] getNet]
  set net [odb::dbNet_create $block scan_lockup_${chain}_q]
  [$latch findITerm Q] connect $net
  return $net
}

# A chain must not end on a synchronizer's first stage, nor on a flop of another clock domain, whose
# output would reach the scan port on clk in the functional mode. The last flop that may end the chain
# moves to its end.
proc can_end { flop } {
  foreach pattern [expr { [info exists ::env(SCAN_NOT_LAST)] ? $::env(SCAN_NOT_LAST) : "" }] {
    if { [string match $pattern [$flop getName]] } { return 0 }
  }
  # The clock is traced back through clock gates (CLK) and buffers (A) to its source.
  set drivers [expr { [info exists ::env(SCAN_NOT_LAST_CLOCK)] ? $::env(SCAN_NOT_LAST_CLOCK) : "" }]
  set clock [[$flop findITerm CLK] getNet]
  for { set depth 0 } { $depth < 16 && $clock ne "NULL" } { incr depth } {
    set source NULL
    foreach term [$clock getITerms] {
      if { [$term isOutputSignal] } { set source [$term getInst] }
    }
    if { $source eq "NULL" } { return 1 }
    foreach driver $drivers {
      if { [string match $driver [$source getName]] } { return 0 }
    }
    set input [$source findITerm CLK]
    if { $input eq "NULL" } { set input [$source findITerm A] }
    if { $input eq "NULL" } { return 1 }
    set clock [$input getNet]
  }
  return 1
}

proc not_last { entries } {
  for { set index [expr { [llength $entries] - 1 }] } { $index >= 0 } { incr index -1 } {
    set entry [lindex $entries $index]
    if { [can_end [lindex $entry 2]] } {
      return [concat [lreplace $entries $index $index] [list $entry]]
    }
  }
  error "no flop of the chain may end it"
}

set chains $::env(SCAN_CHAINS)
set count [llength $flops]
for { set chain 0 } { $chain < $chains } { incr chain } {
  set first [expr { $chain * $count / $chains }]
  set last [expr { ($chain + 1) * $count / $chains - 1 }]
  set net [chain_head $block $tiles $chain]
  foreach entry [not_last [lrange $flops $first $last]] {
    set flop [lindex $entry 2]
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block [$flop getName]_scan]
      $output connect $net
    }
  }

  # The RTL ties scan_out low. Drop the tie cell and drive the port from the last flop of the chain.
  set out [$block findBTerm scan_out\[$chain\]]
  set tied [$out getNet]
  $out disconnect
  if { $tied ne "NULL" } {
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if { [string match TIE* [[$inst getMaster] getName]] && [llength [$tied getITerms]] == 1 } {
        odb::dbInst_destroy $inst
      }
    }
    if { [llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0 } { odb::dbNet_destroy $tied }
  }
  $out connect $net
  puts "Scan chain $chain: [expr { $last - $first + 1 }] flops"
}

# Cells made here take their supplies from the grid's connection rules.
global_connect
