# NETS
set names [split [string trim $::env(NETS)] " "]

# DESIGN
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design qam_top
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# SLEW AND LOAD
# The worst slew of each net is taken over its pins, and its load is the extracted total.
puts [format "%-40s %10s %10s" net "slew (ps)" "load (fF)"]
foreach name $names {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      error "no net or port $name"
    }
    set pins [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]
    set pins [concat $pins $port]
    set net [get_nets -quiet -of_objects $port]
  } else {
    set pins [get_pins -of_objects $net]
  }
  set slew 0.0
  foreach pin $pins {
    set value [get_property $pin slew_max]
    if {$value > $slew} {
      set slew $value
    }
  }
  set load [expr {[llength $net] ? [sta::Net_capacitance [lindex $net 0] [sta::cmd_scene] max] * 1e15 : 0.0}]
  puts [format "%-40s %10.1f %10.2f" $name $slew $load]
}
