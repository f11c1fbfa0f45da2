# The capture of report output in the caller's scope (capture_output.tcl).
source [file join [file dirname [file normalize [info script]]] capture_output.tcl]
# LIBRARIES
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

# DESIGN
# Linked and annotated as the release's power estimate did, so that its figures come back before anything is dumped.
read_verilog $::env(POWER_TOP_NETLIST)
read_verilog $::env(POWER_TILE_NETLIST)
link_design $::env(POWER_TOP_MODULE)
set tiles [get_cells -quiet * -filter "ref_name == $::env(POWER_TILE_MODULE)"]
if {[llength $tiles] != 8} {
  error "[llength $tiles] instances of $::env(POWER_TILE_MODULE) in $::env(POWER_TOP_MODULE), not 8"
}
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(POWER_TILE_SPEF)
}
capture_output annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers\.} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers\.} $annotation -> partial]} {
  error "unread annotation report: $annotation"
}
puts "trace: $unannotated drivers without parasitics, $partial partly annotated"
if {$unannotated + $partial > 1000} {
  error "$unannotated drivers without parasitics and $partial partly annotated"
}

# PINS OF THE RELEASE ESTIMATE
# Flop, clock-gate and macro outputs and the data input ports, found and keyed exactly as the release's script did.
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
set tile_names [lmap tile $tiles {get_full_name $tile}]
set region_cells [dict create top {}]
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set region top
  if {[regexp {^([^/]+)/} [get_full_name $cell] -> part] && $part in $tile_names} {
    set region $part
  }
  dict lappend region_cells $region $cell
  set master [get_property $cell ref_name]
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
puts "trace: [llength $flops] flops and clock gates, [llength $macros] macros and blocks"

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

# RELEASE ANNOTATION
# Both procedures are those of the release's script, unchanged.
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

# DUMP
# Every leaf cell of a traced region with its three components, and every output pin with the activity that the
# timer used and its net's capacitance, so that a net's toggle rate can be set beside its switching power.
set corner $::env(TRACE_CORNER)
set scene [sta::find_scene $corner]
set regions $::env(TRACE_REGIONS)
foreach region $regions {
  if {![dict exists $region_cells $region]} {
    error "no region $region"
  }
}

# The timer recomputes every cell's power after a pin's activity is read, so all cells are done before any pin.
proc dump {label} {
  global region_cells regions scene corner
  report_power -scene $corner
  foreach region $regions {
    set instances [open [file join $::env(TRACE_OUT) "$label.$region.instances.tsv"] w]
    puts $instances "instance\tcell\tinternal_w\tswitching_w\tleakage_w"
    set sum 0.0
    foreach cell [dict get $region_cells $region] {
      lassign [sta::instance_power $cell $scene] internal switching leakage
      set sum [expr {$sum + $internal + $switching + $leakage}]
      puts $instances "[get_full_name $cell]\t[get_property $cell ref_name]\t$internal\t$switching\t$leakage"
    }
    close $instances
    puts [format "trace: %s %s %s %.4f mW" $label $region $corner [expr {$sum * 1e3}]]
  }
  foreach region $regions {
    set pins [open [file join $::env(TRACE_OUT) "$label.$region.pins.tsv"] w]
    puts $pins "pin\tnet\tdensity_per_s\tduty\torigin\tcapacitance_f"
    foreach cell [dict get $region_cells $region] {
      foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net] || $net eq "NULL"} {
          continue
        }
        lassign [get_property $pin activity] density duty origin
        set capacitance [sta::Net_capacitance $net $scene max]
        puts $pins "[get_full_name $pin]\t[get_full_name $net]\t$density\t$duty\t$origin\t$capacitance"
      }
    }
    close $pins
  }
}

set activity [read_activity $::env(POWER_ACTIVITY)]
dict for {region count} [annotate $activity $targets $input_ports] {
  lassign $count matched missed ports_missed
  puts "trace: release $region, $matched pins matched, $missed by group mean, $ports_missed input ports unmatched"
}
dump release

# GATE-LEVEL ANNOTATION
# The same session then reads every pin's activity from the gate-level SAIF, which replaces what was set above.
if {[info exists ::env(TRACE_SAIF)]} {
  read_saif -scope $::env(TRACE_SCOPE) $::env(TRACE_SAIF)
  capture_output annotation { report_activity_annotation }
  if {![regexp {(?n)^saif\s+(\d+)\s*$} $annotation -> annotated]
      || ![regexp {(?n)^unannotated\s+(\d+)\s*$} $annotation -> missing]} {
    error "unread activity annotation report: [string range $annotation 0 400]"
  }
  puts "trace: gate level, $annotated pins from the activity file, $missing without"
  if {$missing > 0} {
    error "$missing pins without gate-level activity"
  }
  dump gate
}
