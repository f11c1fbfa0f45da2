# SETTINGS
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "REPAIR BUFFERS FAIL: $name is not set"
    exit 2
  }
  return $::env($name)
}
foreach name {NETLIST SPEF TILE_LIB TIMER_SETTINGS} {
  if {![file isfile [setting $name]]} {
    puts "REPAIR BUFFERS FAIL: $name names no file: $::env($name)"
    exit 2
  }
}
set report_path [setting REPORT]
source $::env(TIMER_SETTINGS)

# LIBERTY
set lib_dir [setting FLOW_HOME]/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach lib [lsearch -all -inline -not [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] *_250407.lib*] {
    read_liberty $lib
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $::env(TILE_LIB)

# DESIGN
read_verilog $::env(NETLIST)
link_design qam_top
# The port budgets count from the mean clock arrival once the tree is marked as built.
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints qam_top_func.sdc]
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
puts [format "design worst setup slack %.1f ps" [sta::worst_slack -max]]

# PINS AROUND EVERY REPAIR BUFFER
# Each repeater's own pins, the driver of the net that feeds it and the loads of the net that it drives,
# so that a chain's ends can be timed as well as its inside.
set pattern {^(hold|rebuffer|split|clone|gate_clone|load_slew|max_length|wire|max_cap|fanout)\d}
set output [open $report_path w]
set seen [dict create]
proc write_pin {output pin} {
  set name [get_full_name $pin]
  if {[dict exists $::seen $name]} { return }
  dict set ::seen $name 1
  set values {}
  foreach property {slack_max arrival_max slew_max} {
    set value [get_property $pin $property]
    if {$value eq "" || [string match *INF* $value]} { set value none }
    lappend values $value
  }
  puts $output "$name [get_property $pin direction] [join $values { }]"
}

set count 0
foreach inst [get_cells *] {
  if {![regexp $pattern [get_full_name $inst]]} { continue }
  incr count
  foreach pin [get_pins -of_objects $inst] {
    write_pin $output $pin
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} { continue }
    if {[get_property $pin direction] eq "input"} {
      set others [get_pins -quiet -of_objects $net -filter "direction == output"]
    } else {
      set others [get_pins -quiet -of_objects $net -filter "direction == input"]
    }
    foreach other $others {
      write_pin $output $other
    }
  }
}
close $output
if {$count == 0} {
  puts "REPAIR BUFFERS FAIL: no repair buffer in the netlist"
  exit 2
}
puts "repair buffers timed: $count, pins written: [dict size $seen]"
