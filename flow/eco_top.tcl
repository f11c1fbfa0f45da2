source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_BASE_ODB) $::env(ECO_BASE_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(ECO_PATCH)
set report [open $::env(ECO_REPORT) w]

proc note {text} {
  upvar report report
  puts $text
  puts $report $text
}

# SIGN-OFF PARASITICS
# The slack before the edits is read on the extraction that sign-off made of the base layout.
read_spef -corner slow $::env(ECO_SPEF_DIR)/SS.spef
read_spef -corner fast $::env(ECO_SPEF_DIR)/FF.spef

set endpoint_pins {}
foreach endpoint $eco_endpoints {
  lappend endpoint_pins [get_pins "[lindex $endpoint 0]/[lindex $endpoint 1]"]
}
proc endpoint_slack {pins type} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin [expr {$type eq "max" ? "slack_max" : "slack_min"}]]
    if {$slack < $worst} { set worst $slack }
  }
  return $worst
}
note [format "before: setup slack %.1f ps, hold slack %.1f ps at the changed registers" \
  [endpoint_slack $endpoint_pins max] [endpoint_slack $endpoint_pins min]]
report_checks -path_delay max -to $endpoint_pins -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $::env(ECO_TIMING_BEFORE)

# FILL AND ROUTING STATE
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# TARGETS
# Each new cell is aimed at the mean place of the changed registers that it feeds.
array set consumers {}
array set output_of {}
foreach connection $eco_connections {
  lassign $connection cell pin kind name
  if {$kind ne "new"} { continue }
  set mterm [[[$db findMaster [lindex [lsearch -inline -index 0 $eco_cells $cell] 1]] findMTerm $pin] getIoType]
  if {$mterm eq "OUTPUT"} {
    set output_of($name) $cell
  } else {
    lappend consumers($name) $cell
  }
}
foreach endpoint $eco_endpoints {
  lassign $endpoint inst pin kind name
  if {$kind eq "new"} { lappend consumers($name) "@$inst" }
}
proc register_centre {inst_name} {
  upvar block block
  set box [[$block findInst $inst_name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc cell_registers {cell} {
  upvar output_of output_of consumers consumers
  global eco_connections
  set registers {}
  foreach net [array names output_of] {
    if {$output_of($net) ne $cell || ![info exists consumers($net)]} { continue }
    foreach consumer $consumers($net) {
      if {[string index $consumer 0] eq "@"} {
        lappend registers [string range $consumer 1 end]
      } else {
        lappend registers {*}[cell_registers $consumer]
      }
    }
  }
  return [lsort -unique $registers]
}
array set target {}
foreach cell $eco_cells {
  set name [lindex $cell 0]
  set xs {}
  set ys {}
  foreach register [cell_registers $name] {
    lassign [register_centre $register] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} { error "$name feeds no changed register" }
  set target($name) [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

# NET REFERENCES
# A signal that repair has repeated is tapped on the copy nearest to the new load, of the same polarity. A
# port is reached behind its input buffer, where it has one.
proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  foreach iterm [$net getITerms] {
    set xy [$iterm getAvgXY]
    if {[lindex $xy 0]} { return [lrange $xy 1 2] }
  }
  return {}
}
proc same_signal_nets {net} {
  set found [list $net]
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item current parity
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $master] || [string match HB* $master]} {
        set step 0
      } elseif {[string match INV* $master]} {
        set step 1
      } else {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} { continue }
        set next [$output getNet]
        if {[$next getSigType] ne "SIGNAL"} { continue }
        set next_parity [expr {$parity ^ $step}]
        if {$next_parity == 0} { lappend found $next }
        lappend queue [list $next $next_parity]
      }
    }
  }
  return $found
}
proc nearest_net {nets place} {
  set best [lindex $nets 0]
  set best_distance 1e18
  foreach net $nets {
    set xy [driver_place $net]
    if {![llength $xy]} { continue }
    set distance [expr {abs([lindex $xy 0] - [lindex $place 0]) + abs([lindex $xy 1] - [lindex $place 1])}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}
proc reference_net {reference place} {
  upvar block block
  switch [lindex $reference 0] {
    pin {
      set iterm [$block findITerm "[lindex $reference 1]/[lindex $reference 2]"]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "no net on [lindex $reference 1]/[lindex $reference 2]"
      }
      return [nearest_net [same_signal_nets [$iterm getNet]] $place]
    }
    port {
      set bterm [$block findBTerm [lindex $reference 1]]
      if {$bterm eq "NULL"} { error "no port [lindex $reference 1]" }
      set net [$bterm getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        foreach iterm [[[lindex $loads 0] getInst] getITerms] {
          if {[$iterm isOutputSignal]} { return [$iterm getNet] }
        }
      }
      return $net
    }
    new {
      set net [$block findNet [lindex $reference 1]]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block [lindex $reference 1]] }
      return $net
    }
    default { error "unknown reference $reference" }
  }
}

# NEW CELLS
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { error "no master $master_name" }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}$target($name)
  $inst setPlacementStatus PLACED
  lappend added $inst
}
set touched_nets {}
set tapped_nets {}
foreach connection $eco_connections {
  set inst [$block findInst [lindex $connection 0]]
  set net [reference_net [lrange $connection 2 end] $target([lindex $connection 0])]
  [$inst findITerm [lindex $connection 1]] connect $net
  lappend touched_nets $net
  if {[lindex $connection 2] ne "new"} { lappend tapped_nets $net }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} { continue }
    if {[$iterm getNet] eq "NULL"} { error "[$inst getName]/[[$iterm getMTerm] getName] is left open" }
  }
}

# ENDPOINTS
set old_nets {}
foreach endpoint $eco_endpoints {
  set iterm [$block findITerm "[lindex $endpoint 0]/[lindex $endpoint 1]"]
  set old [$iterm getNet]
  set net [reference_net [lrange $endpoint 2 end] [register_centre [lindex $endpoint 0]]]
  if {$old eq $net} { continue }
  if {[lindex $endpoint 2] ne "new"} { lappend tapped_nets $net }
  $iterm disconnect
  $iterm connect $net
  lappend old_nets [list $old [lindex $endpoint 0]]
  lappend touched_nets $old $net
}

# DEAD GATES
# A gate whose every output has lost its last load is removed, and the gates before it are looked at again.
proc has_loads {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  return 0
}
set removed {}
set candidates $old_nets
while {[llength $candidates]} {
  set next {}
  foreach candidate $candidates {
    lassign $candidate net register
    if {[catch {$net getName}] || [has_loads $net]} { continue }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { continue }
    set master [$driver getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|DLL|DHL|ICG|ASYNC|TIE)} [$master getName]]} { continue }
    set live 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} { set live 1 }
    }
    if {$live} { continue }
    foreach iterm [$driver getITerms] {
      set input_net [$iterm getNet]
      if {$input_net ne "NULL" && [$iterm isInputSignal]} {
        lappend next [list $input_net $register]
        lappend touched_nets $input_net
      }
    }
    lappend removed [list [$driver getName] [$master getName] $register]
    odb::dbInst_destroy $driver
  }
  set candidates $next
}

# EMPTY NETS
proc live_nets {nets} {
  set kept {}
  foreach net [lsort -unique $nets] {
    if {[catch {$net getName}]} { continue }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    } else {
      lappend kept $net
    }
  }
  return $kept
}
set touched_nets [live_nets $touched_nets]

# PLACEMENT OF THE NEW CELLS
# The new cells are legalized with every other cell locked, so that only they move.
proc legalize_new {block added} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $added $inst] >= 0} { continue }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize_new $block $added

# REPAIR OF THE NEW LOGIC
# Every cell and net of the base is held, apart from the nets that the new cells tap, so that repair only
# sizes the new cells and buffers their nets and the tapped ones. Sign-off's extraction gives long wires
# more slew than the flow's estimate, so repair keeps a quarter of each slew and load limit in hand.
array set base_inst {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0} {
    set base_inst([$inst getName]) 1
    $inst setDoNotTouch 1
  }
}
array set tapped {}
foreach net [lsort -unique $tapped_nets] {
  if {![catch {$net getName}]} { set tapped([$net getName]) 1 }
}
foreach net [$block getNets] {
  if {![string match eco_* [$net getName]] && ![info exists tapped([$net getName])]} { $net setDoNotTouch 1 }
}
# The flow's own cell rules hold for the new cells, so repair adds no RVT cell and no weak size.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
note [format "placed: setup slack %.1f ps, hold slack %.1f ps at the changed registers" \
  [endpoint_slack $endpoint_pins max] [endpoint_slack $endpoint_pins min]]
repair_design -slew_margin 25 -cap_margin 25
repair_timing -setup -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
foreach inst [$block getInsts] {
  if {[info exists base_inst([$inst getName])]} {
    $inst setDoNotTouch 0
  } elseif {[lsearch -exact $added $inst] < 0} {
    lappend added $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { lappend touched_nets [$iterm getNet] }
    }
  }
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set touched_nets [live_nets $touched_nets]
legalize_new $block $added
note [format "repaired: setup slack %.1f ps, hold slack %.1f ps at the changed registers" \
  [endpoint_slack $endpoint_pins max] [endpoint_slack $endpoint_pins min]]
check_placement -verbose

# GLOBAL ROUTE OF THE CHANGED NETS
# Every net that gained or lost a pin is routed again from scratch.
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# TIMING AFTER PLACEMENT
estimate_parasitics -global_routing
note [format "global route estimate: setup slack %.1f ps, hold slack %.1f ps at the changed registers" \
  [endpoint_slack $endpoint_pins max] [endpoint_slack $endpoint_pins min]]

# DETAILED ROUTE
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
if {[info exists ::env(OR_SEED)]} { lappend route_args -or_seed $::env(OR_SEED) }
detailed_route {*}$route_args
source $::env(FLOW_DIR)/route_again.tcl
if {[check_antennas]} {
  repair_antennas
  detailed_route {*}$route_args
}

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# RECORD
note "cells added: [llength $added]"
foreach inst $added {
  note "added [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}
note "cells removed: [llength $removed]"
foreach item $removed {
  lassign $item name master register
  note "removed $name $master, which fed only $register"
}
note "nets routed again: [llength $touched_nets]"
foreach net $touched_nets {
  note "rerouted [$net getName]"
}
close $report

write_db $::env(RESULTS_DIR)/6_1_fill.odb
