# SETTINGS
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "LEVEL SLACK FAIL: $name is not set"
    exit 2
  }
  return $::env($name)
}
foreach name {NETLIST SPEF} {
  if {![file isfile [setting $name]]} {
    puts "LEVEL SLACK FAIL: $name names no file: $::env($name)"
    exit 2
  }
}
set level [setting LEVEL]
set corner [string toupper [setting CORNER]]
set mode [setting MODE]
if {$level ni {qam_tile qam_top} || $corner ni {SS FF} || $mode ni {func shift}} {
  puts "LEVEL SLACK FAIL: no such run: $level $corner $mode"
  exit 2
}
source [setting TIMER_SETTINGS]

# LIBERTY
set lib_dir [setting FLOW_HOME]/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT RVT} {
  foreach lib [lsearch -all -inline -not [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] *_250407.lib*] {
    read_liberty $lib
  }
}
if {$level eq "qam_top"} {
  read_liberty $lib_dir/fakeram7_64x256.lib
  read_liberty $lib_dir/fakeregfile_128x64.lib
  if {![file isfile [setting TILE_LIB]]} {
    puts "LEVEL SLACK FAIL: TILE_LIB names no file: $::env(TILE_LIB)"
    exit 2
  }
  read_liberty $::env(TILE_LIB)
}

# DESIGN
# The port budgets count from the mean clock arrival once the tree is marked as built, so the SDC is read
# again once the parasitics give the clock its arrivals. The parasitics are read again after it, since a
# set_load is not seen on nets annotated before it.
read_verilog $::env(NETLIST)
link_design $level
set ::clock_tree_built 1
set sdc [file join [file dirname [info script]] .. constraints ${level}_$mode.sdc]
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# WORST SLACK
puts [format "LEVEL SLACK %s %s %s: setup %.1f ps, hold %.1f ps" $level $mode $corner \
  [worst_slack -max] [worst_slack -min]]
