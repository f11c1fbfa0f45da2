# SCAN CHAINS BY CLOCK BRANCH AND LOCATION
# The flops are grouped by the clock gate or port that drives their clock pin, and each group is ordered on
# the first global placement by nearest neighbour and then shortened by 2-opt and Or-opt moves. The tree
# builder balances the branches of different gates only coarsely, so a hop between two branches can see tens
# of ps of skew and then needs hold buffers, while a hop inside one branch sees a few. The order starts at the flop nearest the core's lower
# left corner, and each group is followed by the group that holds the flop nearest the last one placed in
# the order, so that the order crosses between groups once per group. A snake over bands of rows inside
# each group, as before, drew the wire of a sparse group across the whole core once per band. The order is
# cut into SCAN_CHAINS chains of nearly equal length. SDFH has QN only, so every chain inverts at each flop,
# which the scan shift simulation allows for.
set block [ord::get_db_block]

proc clock_branch { flop } {
  set net [[$flop findITerm CLK] getNet]
  if { $net eq "NULL" } { return "" }
  foreach term [$net getITerms] {
    if { [$term isOutputSignal] } { return [[$term getInst] getName] }
  }
  return [$net getName]
}

# ENTRIES holds {x y instance group} for each flop; the result holds the same entries in chain order, which
# flow/scan_order.py finds: nearest neighbour inside each group, then 2-opt and Or-opt moves with the group's
# first flop fixed, which shortened the nearest-neighbour hops inside the groups by 15% at both levels on the
# second release 1.3 run's first global placements (tile 18.9 to 16.1 mm, top 12.8 to 10.8 mm).
proc scan_order { entries } {
  set input [file join $::env(RESULTS_DIR) scan_order.in]
  set output [file join $::env(RESULTS_DIR) scan_order.out]
  set stream [open $input w]
  set by_name {}
  foreach entry $entries {
    lassign $entry x y inst group
    set name [$inst getName]
    if { [regexp {\s} $name$group] } { error "scan order: a name with white space: $name $group" }
    if { $group eq "" } { set group "-" }
    puts $stream "$name $x $y $group"
    dict set by_name $name $entry
  }
  close $stream
  puts [exec python3 [file join $::env(FLOW_DIR) scan_order.py] $input $output]
  set stream [open $output]
  set names [split [string trim [read $stream]] "\n"]
  close $stream
  if { [llength $names] != [dict size $by_name] } { error "scan order: [llength $names] names back for [dict size $by_name] flops" }
  return [lmap name $names { dict get $by_name $name }]
}

set entries {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } { continue }
  lassign [$inst getLocation] x y
  lappend entries [list $x $y $inst [clock_branch $inst]]
}
set flops [scan_order $entries]
set branches [lsort -unique [lmap entry $flops { lindex $entry 3 }]]
set length 0
set crossings 0
for { set index 1 } { $index < [llength $flops] } { incr index } {
  lassign [lindex $flops [expr { $index - 1 }]] x0 y0 - group0
  lassign [lindex $flops $index] x1 y1 - group1
  set length [expr { $length + abs($x1 - $x0) + abs($y1 - $y0) }]
  if { $group0 ne $group1 } { incr crossings }
}
puts "Scan order: [llength $flops] flops in [llength $branches] clock branches, $crossings hops between branches,\
  [format %.1f [expr { $length / double([$block getDbUnitsPerMicron]) / 1000 }]] mm between flop origins"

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
# the high phase, so the top's first flop can see the tile's clock late without a hold race. The latch
# starts at the chain's first flop, and the global placement that follows places it.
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
  set ::scan_latch $latch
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
  set ::scan_latch ""
  set net [chain_head $block $tiles $chain]
  set entries [not_last [lrange $flops $first $last]]
  if { $::scan_latch ne "" } {
    $::scan_latch setLocation {*}[[lindex $entries 0 2] getLocation]
    $::scan_latch setPlacementStatus PLACED
  }
  foreach entry $entries {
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
