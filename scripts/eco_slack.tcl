# SETTINGS
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ECO SLACK FAIL: $name is not set"
    exit 2
  }
  return $::env($name)
}
foreach name {NETLIST SPEF TILE_LIB PATCH REPORT} {
  if {![file isfile [setting $name]]} {
    puts "ECO SLACK FAIL: $name names no file: $::env($name)"
    exit 2
  }
}
set corner [string toupper [setting CORNER]]
set mode [setting MODE]
set label [setting LABEL]
source [setting TIMER_SETTINGS]

# LIBERTY
set lib_dir [setting FLOW_HOME]/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach lib [lsearch -all -inline -not [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] *_250407.lib*] {
    read_liberty $lib
  }
}
read_liberty $lib_dir/fakeram7_64x256.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $::env(TILE_LIB)

# DESIGN
read_verilog $::env(NETLIST)
link_design qam_top
# The port budgets count from the mean clock arrival once the tree is marked as built, and the parasitics are
# read after the SDC, whose set_load is not seen on nets annotated before it.
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints qam_top_$mode.sdc]
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# CHANGED LOGIC
# The changed registers' data pins, and the drivers of every net that the ECO created, tapped or left, where
# the design has them.
source $::env(PATCH)
set endpoints {}
foreach endpoint $eco_endpoints {
  lappend endpoints [get_pins "[lindex $endpoint 0]/[lindex $endpoint 1]"]
}
set drivers {}
set report [open $::env(REPORT)]
foreach line [split [read $report] "\n"] {
  if {![regexp {^rerouted (\S+)$} $line -> name]} { continue }
  set net [get_nets -quiet $name]
  if {![llength $net]} { continue }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    lappend drivers $pin
  }
}
close $report

proc worst {pins property} {
  set result 1e9
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack < $result} { set result $slack }
  }
  return $result
}
set kind [expr {$corner eq "SS" ? "setup" : "hold"}]
set property [expr {$corner eq "SS" ? "slack_max" : "slack_min"}]
puts [format "ECO SLACK %s %s %s %s: changed registers %.1f ps, through changed nets %.1f ps (%d drivers), design %.1f ps" \
  $label $mode $corner $kind [worst $endpoints $property] [worst $drivers $property] [llength $drivers] \
  [expr {$corner eq "SS" ? [sta::worst_slack -max] : [sta::worst_slack -min]}]]
