set final [info exists ::env(POWER_TOP_NETLIST)]
set start_time [clock milliseconds]
set step_time $start_time
set step_times {}

proc step_done {step} {
  set now [clock milliseconds]
  lappend ::step_times [list $step [expr {($now - $::step_time) / 1000.0}]]
  puts [format "power: %s took %.1f s" $step [expr {($now - $::step_time) / 1000.0}]]
  set ::step_time $now
}

# LIBRARIES
# The macros have typical views only, so the same file stands in at both corners.
define_corners ss tt
foreach lib $::env(POWER_LIBS_SS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(POWER_LIBS_TT) {
  read_liberty -corner tt $lib
}
foreach lib $::env(POWER_MACRO_LIBS) {
  read_liberty -corner ss $lib
  read_liberty -corner tt $lib
}

step_done liberty

# DESIGN
# The final netlists of both levels are linked flat, with each tile copy under its instance. The SDC comes before the
# parasitics, so that its port loads are part of the annotated nets. The top's SPEF is read first, because a tile's
# port net joins the network of the top net that it meets, and a later read of the top would drop that part.
set tiles {}
if {$final} {
  read_verilog $::env(POWER_TOP_NETLIST)
  read_verilog $::env(POWER_TILE_NETLIST)
  link_design $::env(POWER_TOP_MODULE)
  set tiles [get_cells -quiet * -filter "ref_name == $::env(POWER_TILE_MODULE)"]
  if {![llength $tiles]} {
    error "no instance of $::env(POWER_TILE_MODULE) in $::env(POWER_TOP_MODULE)"
  }
  foreach tile $tiles {
    if {![get_property $tile is_hierarchical]} {
      error "[get_full_name $tile] is not linked to the tile netlist"
    }
  }
  read_sdc $::env(POWER_SDC)
  set_propagated_clock [all_clocks]
  step_done netlists
  read_spef $::env(POWER_TOP_SPEF)
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(POWER_TILE_SPEF)
  }
  step_done parasitics

  # Up to 1,000 drivers may lack parasitics, because adder outputs that drive nothing are left out of some
  # extractions. A tile copy without its SPEF leaves about 20,000.
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers\.} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers\.} $annotation -> partial]} {
    error "unread annotation report: $annotation"
  }
  puts "power: $unannotated drivers without parasitics, $partial partly annotated"
  if {$unannotated + $partial > 1000} {
    error "$unannotated drivers without parasitics and $partial partly annotated"
  }
} else {
  foreach lef $::env(POWER_LEFS) {
    read_lef $lef
  }
  read_def $::env(POWER_DEF)
  read_sdc $::env(POWER_SDC)
  source $::env(POWER_RC)
  step_done placed_design
}

# PINS TO ANNOTATE
# Every flop, clock gate and macro output and every data input port takes its activity from the simulation.
# Flop names are the RTL register bits with the synthesis suffix after the dollar sign.
set sram_cells $::env(POWER_SRAM_CELLS)
set block_cells $::env(POWER_BLOCK_CELLS)
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set flops {}
set macros {}
set sram_instances {}
set tile_names [lmap tile $tiles {get_full_name $tile}]
set tile_cells [dict create]
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  if {[regexp {^([^/]+)/} [get_full_name $cell] -> region] && $region in $tile_names} {
    dict lappend tile_cells $region $cell
  }
  set master [get_property $cell ref_name]
  if {$master in $sram_cells} {
    lappend sram_instances [get_full_name $cell]
  }
  if {$master in $sram_cells || $master in $block_cells} {
    lappend macros $cell
  } elseif {[string match $::env(POWER_CLOCK_GATE_CELLS) $master]} {
    lappend flops $cell
  }
}
foreach cell [all_registers -cells] {
  set master [get_property $cell ref_name]
  if {$master ni $sram_cells && $master ni $block_cells} {
    lappend flops $cell
  }
}
puts "power: [llength $flops] flops and clock gates, [llength $macros] macros and blocks"

set targets {}
foreach cell $flops {
  set name [get_full_name $cell]
  regsub {\$.*$} $name {} key
  if {[string match $::env(POWER_CLOCK_GATE_CELLS) [get_property $cell ref_name]]} {
    append key .GCLK
  }
  regsub {[.\[].*$} $name {} group
  set region [expr {[regexp {^([^/]+)/} $name -> part] ? $part : "top"}]
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set inverted [string match QN [get_property $pin lib_pin_name]]
    lappend targets [list $pin $key $inverted $group $region]
  }
}
foreach cell $macros {
  set name [get_full_name $cell]
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    lappend targets [list $pin $name.[get_property $pin lib_pin_name] 0 macro top]
  }
}
set input_ports {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend input_ports $port
  }
}

# CLOCK NETS
# A net driven by a clock port is charged here in full, because the power report charges a net to its driving cell
# and a port has none. The final netlists have their clock tree, whose nets are charged to its buffers and gates.
# The placed netlist has none, and clocks stay ideal so that flops see ideal edges. The wire of each of its clock
# nets comes from a Steiner estimate with the clocks propagated.
if {!$final} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
set clock_nets {}
foreach corner {ss tt} {
  set sta_corner [sta::find_scene $corner]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set net [get_nets -quiet -of_objects $source]
      if {![llength $net] || $net eq "NULL"} {
        # The Verilog reader gives a top-level port no net of its own, so the net is found by the port's name.
        set net [get_nets [get_full_name $source]]
      }
      set capacitance [sta::Net_capacitance $net $sta_corner max]
      lappend clock_nets [list $corner port [get_full_name $source] $capacitance [get_property $clock period]]
    }
  }
  if {$final} {
    continue
  }
  foreach cell $flops {
    if {[string match $::env(POWER_CLOCK_GATE_CELLS) [get_property $cell ref_name]]} {
      set pin [get_pins -of_objects $cell -filter "direction == output"]
      set net [get_nets -of_objects $pin]
      regsub {\$.*$} [get_full_name $cell] {} key
      lappend clock_nets [list $corner gate $key.GCLK [sta::Net_wire_capacitance $net $sta_corner max] 0]
    }
  }
}
if {!$final} {
  unset_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
set clock_period [get_property [get_clocks $::env(POWER_MAIN_CLOCK)] period]

proc clock_wire_power {clock_nets corner voltage activity clock_period} {
  set power 0.0
  foreach clock_net $clock_nets {
    lassign $clock_net net_corner kind key capacitance period
    if {$net_corner ne $corner} {
      continue
    }
    # Capacitance is in farads and periods in the libraries' picoseconds.
    if {$kind eq "port"} {
      set toggles_per_second [expr {2.0 / ($period * 1e-12)}]
    } elseif {[dict exists $activity $key]} {
      set toggles_per_second [expr {[lindex [dict get $activity $key] 0] / ($clock_period * 1e-12)}]
    } else {
      set toggles_per_second [expr {2.0 / ($clock_period * 1e-12)}]
    }
    set power [expr {$power + 0.5 * $capacitance * $voltage * $voltage * $toggles_per_second}]
  }
  return $power
}

# ANNOTATION
# A pin whose signal the simulation does not name takes the mean of its group (the first part of its name), or
# of all flops, and is counted so that the caller can judge the match.
proc read_activity {file_name} {
  set stream [open $file_name]
  set activity [dict create]
  while {[gets $stream line] >= 0} {
    lassign $line name toggles duty
    dict set activity $name [list $toggles $duty]
  }
  close $stream
  return $activity
}

proc annotate {activity targets input_ports} {
  set sums [dict create]
  set matched [dict create top 0]
  set means [dict create top 0]
  set missed {}
  foreach target $targets {
    lassign $target pin key inverted group region
    if {[dict exists $activity $key]} {
      lassign [dict get $activity $key] toggles duty
      if {$inverted} {
        set duty [expr {1.0 - $duty}]
      }
      set_power_activity -pins $pin -activity $toggles -duty $duty
      dict lappend sums $group $toggles
      dict lappend sums all $toggles
      dict incr matched $region
    } else {
      lappend missed [list $pin $group $region]
    }
  }
  foreach miss $missed {
    lassign $miss pin group region
    set key [expr {[dict exists $sums $group] ? $group : "all"}]
    set values [expr {[dict exists $sums $key] ? [dict get $sums $key] : {0.0}}]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set_power_activity -pins $pin -activity $mean -duty 0.5
    dict incr means $region
  }
  set ports_missed 0
  foreach port $input_ports {
    set key [get_full_name $port]
    if {[dict exists $activity $key]} {
      lassign [dict get $activity $key] toggles duty
      set_power_activity -input_ports $port -activity $toggles -duty $duty
    } else {
      set_power_activity -input_ports $port -activity 0.0 -duty 0.0
      incr ports_missed
    }
  }
  foreach miss [lrange $missed 0 4] {
    puts "power: no signal for [get_full_name [lindex $miss 0]]"
  }
  set counts [dict create]
  foreach region [lsort -unique [concat [dict keys $matched] [dict keys $means]]] {
    dict incr matched $region 0
    dict incr means $region 0
    set ports [expr {$region eq "top" ? $ports_missed : 0}]
    dict set counts $region [list [dict get $matched $region] [dict get $means $region] $ports]
  }
  return $counts
}

# POWER PER WORKLOAD AND CORNER
# Macro power from Liberty is taken out here, because the SRAM figures come from their enable activity.
set result [open $::env(POWER_RESULT) w]
foreach name $sram_instances {
  puts $result "sram $name [get_property [get_cells $name] ref_name]"
}
foreach file_name $::env(POWER_ACTIVITY) {
  set label [file rootname [file tail $file_name]]
  set activity [read_activity $file_name]
  dict for {region count} [annotate $activity $targets $input_ports] {
    lassign $count matched missed ports_missed
    set name [expr {$final ? "$label.$region" : $label}]
    puts $result [list match $name $matched $missed $ports_missed]
    puts "power: $name, $matched pins matched, $missed by group mean, $ports_missed input ports unmatched"
  }
  step_done "annotation $label"

  # In the final netlists each tile copy is reported on its own, and the top keeps the rest.
  foreach {corner voltage} $::env(POWER_VOLTAGES) {
    set sta_corner [sta::find_scene $corner]
    report_power -scene $corner
    set macro_internal 0.0
    set macro_leakage 0.0
    foreach name $sram_instances {
      lassign [sta::instance_power [sta::find_instance $name] $sta_corner] internal switching leakage
      set macro_internal [expr {$macro_internal + $internal}]
      set macro_leakage [expr {$macro_leakage + $leakage}]
    }
    lassign [sta::design_power $sta_corner] internal switching leakage
    set clock_wire [clock_wire_power $clock_nets $corner $voltage $activity $clock_period]
    set internal [expr {$internal - $macro_internal}]
    set leakage [expr {$leakage - $macro_leakage}]
    # Each tile copy is the sum of its cells, because not every tool reports a hierarchical instance.
    dict for {tile cells} $tile_cells {
      set tile_internal 0.0
      set tile_switching 0.0
      set tile_leakage 0.0
      foreach cell $cells {
        lassign [sta::instance_power $cell $sta_corner] cell_internal cell_switching cell_leakage
        set tile_internal [expr {$tile_internal + $cell_internal}]
        set tile_switching [expr {$tile_switching + $cell_switching}]
        set tile_leakage [expr {$tile_leakage + $cell_leakage}]
      }
      set tile_total [expr {$tile_internal + $tile_switching + $tile_leakage}]
      puts $result "power $label.$tile $corner $tile_internal $tile_switching $tile_leakage $tile_total 0.0"
      set internal [expr {$internal - $tile_internal}]
      set switching [expr {$switching - $tile_switching}]
      set leakage [expr {$leakage - $tile_leakage}]
    }
    set total [expr {$internal + $switching + $leakage + $clock_wire}]
    set name [expr {$final ? "$label.top" : $label}]
    puts $result "power $name $corner $internal $switching $leakage $total $clock_wire"
    step_done "power $label $corner"
  }
}
foreach entry $step_times {
  lassign $entry step seconds
  puts $result "time $seconds $step"
}
close $result
