# The capture of report output in the caller's scope (capture_output.tcl).
source [file join [file dirname [file normalize [info script]]] capture_output.tcl]
# SETTINGS
proc stop {text} {
  puts "HOLD BUFFERS FAIL: $text"
  exit 2
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path] || ![file readable $path]} {
    stop "$name names no readable file: $path"
  }
  return $path
}

set level [setting LEVEL]
set corner [string toupper [setting CORNER]]
set mode [setting MODE]
if {$level ni {qam_tile qam_top}} {
  stop "LEVEL must be qam_tile or qam_top, not $level"
}
if {$corner ni {SS FF}} {
  stop "CORNER must be SS or FF, not $corner"
}
if {$mode ni {func shift}} {
  stop "MODE must be func or shift, not $mode"
}
set netlist [input_file NETLIST]
set spef [input_file SPEF]
set sdc_file [file join [file dirname [file normalize [info script]]] .. constraints ${level}_$mode.sdc]
if {![file isfile $sdc_file]} {
  stop "no constraints for $level in mode $mode: $sdc_file"
}
set out_file [setting OUT]
source [input_file TIMER_SETTINGS]
set start_time [clock seconds]

# LIBERTY
# The SRAM views are typical only and serve both corners. The kit's later RVT FF file is left out, as the
# flow and sign-off read the first.
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  set libs [lsearch -all -inline -not [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] *_250407.lib*]
  if {![llength $libs]} {
    stop "no $vt Liberty at $corner in $lib_dir"
  }
  foreach lib $libs {
    read_liberty $lib
  }
}
if {$level eq "qam_top"} {
  foreach cell {fakeram7_64x256 fakeregfile_128x64} {
    if {![file isfile $lib_dir/$cell.lib]} {
      stop "no Liberty for $cell in $lib_dir"
    }
    read_liberty $lib_dir/$cell.lib
  }
  read_liberty [input_file TILE_LIB]
}

# DESIGN
# The port budgets count from the mean clock arrival once the tree is marked as built. The parasitics are
# read before the SDC for that mean and again after it, since set_load is not seen on nets annotated before.
read_verilog $netlist
link_design $level
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef
puts "design read after [expr {[clock seconds] - $start_time}] s"

# HOLD BUFFERS
set hold_cells [dict create]
foreach cell [get_cells -quiet hold*] {
  set name [get_full_name $cell]
  if {[regexp {^hold\d+$} $name]} {
    dict set hold_cells $name $cell
  }
}
if {![dict size $hold_cells]} {
  stop "no hold buffer in $netlist"
}

proc cell_pin {cell direction} {
  set pins [get_pins -of_objects $cell -filter "direction == $direction"]
  if {[llength $pins] != 1} {
    stop "[get_full_name $cell] has [llength $pins] ${direction} pins, not one"
  }
  return [lindex $pins 0]
}

proc net_driver {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return ""
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers]} {
    return [lindex $drivers 0]
  }
  set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {[llength $ports]} {
    return [lindex $ports 0]
  }
  return ""
}

proc net_loads {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return {}
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  return [concat $loads [get_ports -quiet -of_objects $net -filter "direction == output"]]
}

proc is_port {object} {
  return [expr {[string match *_p_Port $object] || [get_property $object is_port]}]
}

proc owner {pin} {
  if {[is_port $pin]} {
    return ""
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

# CHAINS
# A chain is a tree of hold buffers below one driver that is no hold buffer.
set chains {}
set roots 0
dict for {name cell} $hold_cells {
  set driver [net_driver [cell_pin $cell input]]
  if {$driver eq ""} {
    stop "the input of $name has no driver"
  }
  if {[dict exists $hold_cells [owner $driver]]} {
    continue
  }
  set members {}
  set leaves {}
  set queue [list $name]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    lappend members $current
    foreach load [net_loads [cell_pin [dict get $hold_cells $current] output]] {
      set load_owner [owner $load]
      if {[dict exists $hold_cells $load_owner]} {
        lappend queue $load_owner
      } else {
        lappend leaves $load
      }
    }
  }
  lappend chains [dict create root $name driver [get_full_name $driver] members $members leaves $leaves]
}
set chained [tcl::mathop::+ {*}[lmap chain $chains { llength [dict get $chain members] }]]
if {$chained != [dict size $hold_cells]} {
  stop "chains hold $chained of [dict size $hold_cells] hold buffers, so some form a loop"
}
puts "hold buffers: [dict size $hold_cells] in [llength $chains] chains"

# CLOCK PINS AND GATES
set clock_pin_names {rclk CLK clk}
proc clock_pin {cell} {
  foreach name $::clock_pin_names {
    set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == $name"]
    if {[llength $pin]} {
      return [lindex $pin 0]
    }
  }
  return ""
}

set early_arrivals [dict create]
proc early_arrival {pin} {
  set name [get_full_name $pin]
  if {![dict exists $::early_arrivals $name]} {
    capture_output text { report_arrival $pin }
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):} $text -> arrival]} {
      stop "no rising clock arrival at $name: $text"
    }
    dict set ::early_arrivals $name $arrival
  }
  return [dict get $::early_arrivals $name]
}

# Walk up the clock net through buffers, inverters and muxes to the first clock gate.
set gates [dict create]
proc gate_above {pin} {
  set trail {}
  set result -
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      break
    }
    set net_name [get_full_name $net]
    if {[dict exists $::gates $net_name]} {
      set result [dict get $::gates $net_name]
      break
    }
    lappend trail $net_name
    set driver [net_driver $pin]
    if {$driver eq "" || [is_port $driver]} {
      break
    }
    set cell [get_cells -of_objects $driver]
    set lib_cell [get_lib_cells -of_objects $cell]
    if {[get_property $lib_cell is_clock_gate]} {
      set result [get_full_name $cell]
      break
    }
    set next ""
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      if {[llength [get_property $input clocks]]} {
        set next $input
        break
      }
    }
    if {$next eq ""} {
      break
    }
    set pin $next
  }
  foreach net_name $trail {
    dict set ::gates $net_name $result
  }
  return $result
}

proc register_gate {pin} {
  if {$pin eq "" || [is_port $pin]} {
    return -
  }
  set clock [clock_pin [get_cells -of_objects $pin]]
  return [expr {$clock eq "" ? "-" : [gate_above $clock]}]
}

# ROWS
proc ps {value} {
  return [format %.2f [expr {$value * 1e12}]]
}

proc cell_name {pin} {
  if {[is_port $pin]} {
    return port
  }
  return [get_property [get_cells -of_objects $pin] ref_name]
}

set columns {kind chain chain_buffers path_buffers driver endpoint endpoint_cell startpoint start_cell launch_clock
  capture_clock launch_ps capture_ps skew_ps crpr_ps data_ps buffers_ps library_hold_ps uncertainty_ps slack_ps
  slack_without_ps launch_gate capture_gate setup_slack_ps}

# One row for the worst hold path to an endpoint, through the chain's first buffer where there is one.
# slack_without takes out the delay from the first buffer's input to the last buffer's output on the path. It
# is an estimate, because the wire that the buffers split and the load on the driver change as well.
proc path_row {stream kind chain endpoint} {
  set options [list -to $endpoint -path_delay min -group_path_count 1 -endpoint_path_count 1]
  set chain_id -
  set chain_buffers 0
  set driver -
  if {$chain ne ""} {
    set root [dict get $chain root]
    lappend options -through [cell_pin [dict get $::hold_cells $root] input]
    set chain_id $root
    set chain_buffers [llength [dict get $chain members]]
    set driver [dict get $chain driver]
  }
  set setup [get_property $endpoint slack_max]
  set setup [expr {[string is double -strict $setup] && abs($setup) < 1e20 ? [format %.2f $setup] : "-"}]
  set path_end [lindex [find_timing_paths {*}$options] 0]
  set head [list $kind $chain_id $chain_buffers]
  if {$path_end eq "" || ![$path_end is_check]} {
    puts $stream [join [concat $head [list - $driver [get_full_name $endpoint] [cell_name $endpoint]] \
                          [lrepeat 12 -] untimed - - [register_gate $endpoint] $setup] \t]
    return 0
  }

  set points [$path_end points]
  set start [[lindex $points 0] pin]
  set path_buffers 0
  set first_in ""
  set last_out ""
  foreach point $points {
    set pin [$point pin]
    if {[is_port $pin]} {
      continue
    }
    if {![dict exists $::hold_cells [owner $pin]]} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      if {$first_in eq ""} {
        set first_in [$point arrival]
      }
    } else {
      set last_out [$point arrival]
      incr path_buffers
    }
  }
  set buffers [expr {$first_in eq "" ? 0.0 : $last_out - $first_in}]

  # A port starts at its own arrival, which is the input delay's reference plus the driving cell.
  if {[is_port $start]} {
    set launch [expr {[[lindex $points 0] arrival] * 1e12}]
  } else {
    set clock [clock_pin [get_cells -of_objects $start]]
    if {$clock eq ""} {
      stop "no clock pin on the startpoint [get_full_name $start]"
    }
    set launch [early_arrival $clock]
  }
  set capture [$path_end target_clk_arrival]
  set crpr [$path_end check_crpr]
  set margin [$path_end margin]
  set required [$path_end data_required_time]
  set arrival [$path_end data_arrival_time]
  set slack [$path_end slack]
  set uncertainty [expr {$required - $capture - $crpr - $margin}]
  set launch_clock [get_name [$path_end startpoint_clock]]
  set capture_clock [get_name [$path_end target_clk]]
  set row [concat $head [list $path_buffers $driver [get_full_name $endpoint] [cell_name $endpoint] \
    [get_full_name $start] [cell_name $start] $launch_clock $capture_clock [format %.2f $launch] [ps $capture] \
    [format %.2f [expr {$capture * 1e12 - $launch}]] [ps $crpr] [format %.2f [expr {$arrival * 1e12 - $launch}]] \
    [ps $buffers] [ps $margin] [ps $uncertainty] [ps $slack] [ps [expr {$slack - $buffers}]] \
    [register_gate $start] [register_gate $endpoint] $setup]]
  puts $stream [join $row \t]
  return 1
}

# ENDPOINTS OF EACH CHAIN
set stream [open $out_file w]
puts $stream "# $level $corner $mode"
puts $stream [join $columns \t]
set timed 0
set untimed 0
set endpoint_count 0
foreach chain $chains {
  set endpoints [dict create]
  # A leaf that case analysis holds constant in this mode (scan_en in func) reaches no endpoint, so it
  # stands for itself and gets an untimed row.
  foreach leaf [dict get $chain leaves] {
    set found [get_fanout -from $leaf -endpoints_only -flat]
    if {![llength $found]} {
      set found [list $leaf]
    }
    foreach endpoint $found {
      dict set endpoints [get_full_name $endpoint] $endpoint
    }
  }
  dict for {name endpoint} $endpoints {
    incr endpoint_count
    if {[path_row $stream hold $chain $endpoint]} {
      incr timed
    } else {
      incr untimed
    }
  }
}
puts "chain endpoints: $endpoint_count, $timed with a hold path, $untimed without"

# EVERY SCAN HOP
set hops 0
foreach pin [get_pins -quiet -hierarchical */SI] {
  if {[get_property $pin lib_pin_name] ne "SI"} {
    continue
  }
  path_row $stream hop "" $pin
  incr hops
}
if {!$hops} {
  stop "no scan input in $level"
}
close $stream
puts "scan hops: $hops"
puts "HOLD BUFFERS DONE $level $corner $mode after [expr {[clock seconds] - $start_time}] s"
