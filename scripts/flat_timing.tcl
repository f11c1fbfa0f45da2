# The capture of report output in the caller's scope (capture_output.tcl).
source [file join [file dirname [file normalize [info script]]] capture_output.tcl]
# LIMITS
set top_module qam_top
set tile_module qam_tile
set sram_cells {fakeram7_64x256 fakeregfile_128x64}
set max_insertion_ps 590.0
set max_skew_ps 100.0
set max_unannotated 10          ;# drivers whose net lacks some or all parasitics
set failures {}

# HELPERS

proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}

proc stop {text} {
  puts "FAIL: $text"
  puts "FLAT TIMING FAIL"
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

proc elapsed {step} {
  puts [format "time after %-22s %5d s" $step [expr {[clock seconds] - $::start_time}]]
}
set start_time [clock seconds]

# CORNER AND MODE
set corner [string tolower [setting CORNER]]
set mode [setting MODE]
if {$corner ni {ss ff}} {
  stop "CORNER must be ss or ff, not $corner"
}
if {$mode ni {func shift}} {
  stop "MODE must be func or shift, not $mode"
}
set sdc_file [file join [file dirname [file normalize [info script]]] .. constraints ${top_module}_$mode.sdc]
if {![file isfile $sdc_file]} {
  stop "no constraints for mode $mode: $sdc_file"
}

# PARASITICS OR DRY RUN
set dry_run [expr {[info exists ::env(DRY_RUN)] && $::env(DRY_RUN) eq "1"}]
if {$dry_run} {
  puts "DRY RUN: no parasitics are read, so wire delays are zero and the figures below are no result"
} else {
  set top_spef [input_file TOP_SPEF]
  set tile_spef [input_file TILE_SPEF]
}
set top_netlist [input_file TOP_NETLIST]
set tile_netlist [input_file TILE_NETLIST]

# LIBERTY
# The SRAM views are typical only, so the same files serve both corners. The kit's second, later RVT FF
# file is left out, as the flow and sign-off read the first.
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set process [string toupper $corner]
foreach vt {LVT SLVT RVT} {
  set libs [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*]]
  set libs [lsearch -all -inline -not $libs *_250407.lib*]
  if {![llength $libs]} {
    stop "no $vt Liberty at $process in $lib_dir"
  }
  foreach lib $libs {
    read_liberty $lib
  }
}
foreach cell $sram_cells {
  if {![file isfile $lib_dir/$cell.lib]} {
    stop "no Liberty for $cell in $lib_dir"
  }
  read_liberty $lib_dir/$cell.lib
}
elapsed liberty

# NETLISTS
read_verilog $top_netlist
read_verilog $tile_netlist
link_design $top_module
elapsed link

set tiles [get_cells -quiet * -filter "ref_name == $tile_module"]
if {![llength $tiles]} {
  stop "no instance of $tile_module in $top_module"
}
foreach tile $tiles {
  if {![get_property $tile is_hierarchical]} {
    stop "[get_full_name $tile] is not linked to the netlist of $tile_module"
  }
}

# A cell without Liberty becomes an empty box. Tap and filler cells have no pins in the netlist and are left so.
set boxes {}
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}
      && [llength [get_pins -quiet -of_objects $cell]]} {
    lappend boxes "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $boxes]} {
  stop "[llength $boxes] connected instances have no Liberty view, such as [lindex $boxes 0]"
}
set srams {}
foreach cell $sram_cells {
  foreach instance [get_cells -quiet -hierarchical * -filter "ref_name == $cell"] {
    lappend srams [get_full_name $instance]
  }
}
puts "design: [llength $tiles] copies of $tile_module, [llength $srams] SRAMs"
elapsed check_netlist

# PARASITICS
# The top is read first. A tile's port net joins the network of the top net that it meets, and a later read of the
# top would replace that network with the top's part alone.
proc read_parasitics {} {
  read_spef $::top_spef
  foreach tile $::tiles {
    read_spef -path [get_full_name $tile] $::tile_spef
  }
}
if {!$dry_run} {
  read_parasitics
  elapsed parasitics
}

# CONSTRAINTS
# The port budgets count from the mean clock arrival, which the SDC measures only once the tree is marked as built.
# The parasitics are read again afterwards, because the SDC's set_load is not seen on nets annotated before it.
if {!$dry_run} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {!$dry_run} {
  read_parasitics
}
elapsed constraints

# ANNOTATION
# A driver whose net reaches no other pin needs no parasitics.
if {!$dry_run} {
  capture_output annotation { report_parasitic_annotation -report_unannotated }
  set section ""
  set sections_found {}
  set unannotated {}
  set dangling 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
      set section whole
      lappend sections_found whole
    } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
      set section partial
      lappend sections_found partial
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
      if {$section eq "whole" && [llength $pin] && (![llength $net]
          || ([llength [get_pins -quiet -of_objects $net]] == 1 && ![llength [get_ports -quiet -of_objects $net]]))} {
        incr dangling
      } else {
        lappend unannotated "$section $name"
      }
    } elseif {$section eq "partial" && [regexp {^  (\S+)$} $line]} {
      continue
    } elseif {[string trim $line] ne ""} {
      fail "unread line in the annotation report: $line"
    }
  }
  if {$sections_found ne {whole partial}} {
    fail "the annotation report has no count of unannotated and partially unannotated drivers"
  }
  puts "annotation: [llength $unannotated] drivers without full parasitics, $dangling dangling drivers left out"
  foreach entry [lrange $unannotated 0 19] {
    puts "  $entry"
  }
  if {[llength $unannotated] > $max_unannotated} {
    fail "[llength $unannotated] drivers lack full parasitics, more than $max_unannotated"
  }
  elapsed annotation
}

# SLACK
puts ""
puts [format "%-6s %12s %14s %10s" check "worst (ps)" "TNS (ps)" violators]
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set violators [sta::endpoint_violation_count $side]
  puts [format "%-6s %12.1f %14.1f %10d" $check $worst $total $violators]
  if {$worst > 1e20} {
    fail "no $check check was timed"
  } elseif {$worst < 0.0} {
    fail [format "%s: worst slack %.1f ps, %d endpoints violate" $check $worst $violators]
  }
}
elapsed slack
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -group_path_count 1 -fields {slew capacitance fanout} -digits 1

# UNCONSTRAINED ENDPOINTS
set clean [capture_output setup_text { check_setup -verbose -unconstrained_endpoints -no_clock }]
puts $setup_text
# The first stages of the reset synchronizers take the asynchronous reset ports, which the SDC bounds by
# set_max_delay alone, with no input delay, so the timer lists them as unconstrained. Such an endpoint is
# accepted when every startpoint of its fan-in is one of those ports.
set bounded_inputs {rst_n ring_rst_n}
set unexplained 0
foreach line [split $setup_text "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} { continue }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    incr unexplained
    continue
  }
  set starts [lmap start [get_fanin -to $pin -startpoints_only -flat] { get_full_name $start }]
  if {[llength $starts] && [llength [lmap start $starts { expr { $start in $bounded_inputs ? [continue] : $start } }]] == 0} {
    puts "bounded by set_max_delay alone: $name"
  } else {
    incr unexplained
  }
}
if {!$clean && $unexplained} {
  fail "check_setup reports $unexplained unconstrained endpoints or unclocked registers"
}
elapsed check_setup

# PORT PATHS
# One group per interface and direction, with the budget that the mode's SDC gives it. Setup is listed at SS and
# hold at both corners. The resets are bounded by set_max_delay alone and have no hold check. The ports that case
# analysis holds, and ring_clk, which the clock mux drops in test mode, have no path and are listed apart.
set interface_groups {
  {"frame input"     in  {s_axis_frame_tdata* s_axis_frame_tvalid s_axis_frame_tlast s_axis_frame_tuser*} {setup hold}}
  {"frame ready"     out {s_axis_frame_tready} {setup hold}}
  {"merged output"   out {m_axis_merge_tdata* m_axis_merge_tvalid m_axis_merge_tlast m_axis_merge_tuser} {setup hold}}
  {"merged ready"    in  {m_axis_merge_tready} {setup hold}}
  {"ring input"      in  {ring_in_valid ring_in_write ring_in_done ring_in_hops* ring_in_addr* ring_in_data*} {setup hold}}
  {"ring output"     out {ring_out_valid ring_out_write ring_out_done ring_out_hops* ring_out_addr* ring_out_data*} {setup hold}}
  {"ring in ready"   out {ring_in_ready} {setup hold}}
  {"ring out ready"  in  {ring_out_ready} {setup hold}}
  {"scan input"      in  {scan_in*} {setup hold}}
  {"scan output"     out {scan_out*} {setup hold}}
}
set scan_enable_group {"scan enable" in {scan_en} {setup hold}}
set reset_group {"resets" in {rst_n ring_rst_n} {setup}}
set port_groups [dict create \
  func [concat $interface_groups [list $reset_group]] \
  shift [concat $interface_groups [list $scan_enable_group $reset_group]]]
set held_ports [dict create \
  func {test_mode "case analysis 0" scan_en "case analysis 0"} \
  shift {test_mode "case analysis 1" ring_clk "not a clock in this mode"}]
set corner_checks [dict create ss {setup hold} ff {hold}]

# Each path of a report as a dict, with the budget read from its external delay or max_delay line.
proc port_paths {text} {
  set number {(-?\d+\.\d+)[ \t]+-?\d+\.\d+[ \t]+[\^v]?[ \t]*}
  set paths {}
  foreach block [regexp -all -inline {Startpoint:.*?slack \((?:MET|VIOLATED)\)} $text] {
    if {![regexp {Startpoint: (\S+)} $block -> start] || ![regexp {Endpoint: (\S+)} $block -> end]
        || ![regexp {(-?\d+\.\d+)[ \t]+slack} $block -> slack]} {
      return -code error "unread path: [string range $block 0 200]"
    }
    set clock -
    set reference -
    regexp {(?:input|output) port clocked by (\S+)\)} $block -> clock
    set latencies [lmap {line delay} [regexp -all -inline "${number}clock network delay" $block] { set delay }]
    if {$clock ne "-" && [regexp "${number}input external delay" $block -> budget]} {
      set kind input
      set reference [lindex $latencies 0]
    } elseif {$clock ne "-" && [regexp "${number}output external delay" $block -> budget]} {
      set kind output
      set reference [lindex $latencies end]
    } elseif {[regexp "${number}max_delay" $block -> budget]} {
      set kind "max delay"
    } else {
      return -code error "no budget in the path from $start to $end"
    }
    if {$reference eq ""} {
      return -code error "no clock arrival in the path from $start to $end"
    }
    lappend paths [dict create start $start end $end clock $clock kind $kind budget [expr {abs($budget)}] \
                     reference $reference slack $slack]
  }
  return $paths
}

set claimed [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set claimed [get_full_name $source] clock
  }
}
foreach name [dict keys [dict get $held_ports $mode]] {
  if {![llength [get_ports -quiet $name]]} {
    fail "held port $name is no port"
  }
  dict set claimed $name held
}

puts ""
puts "port paths, corner $corner, mode $mode"
set row_format "%-15s %-4s %5s %5s %-5s %11s %-12s %-8s %9s %10s  %s"
puts [format $row_format group dir ports timed check "budget (ps)" kind clock "at (ps)" "slack (ps)" "worst path"]
foreach group [dict get $port_groups $mode] {
  lassign $group name direction patterns checks
  set ports {}
  foreach pattern $patterns {
    set found [get_ports -quiet $pattern]
    if {![llength $found]} {
      fail "port group $name: $pattern matches no port"
    }
    foreach port $found {
      set port_name [get_full_name $port]
      if {[dict exists $claimed $port_name]} {
        fail "port $port_name is in group $name and also in [dict get $claimed $port_name]"
      }
      dict set claimed $port_name $name
      if {[get_property $port direction] ne [dict get {in input out output} $direction]} {
        fail "port $port_name of group $name is not an ${direction}put"
      }
      lappend ports $port
    }
  }
  if {![llength $ports]} {
    continue
  }
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  foreach check [dict get $corner_checks $corner] {
    if {$check ni $checks} {
      continue
    }
    set delay [dict get {setup max hold min} $check]

    # every port of the group has a timed path
    set untimed {}
    foreach port $ports {
      if {![llength [find_timing_paths $side $port -path_delay $delay]]} {
        lappend untimed [get_full_name $port]
      }
    }
    if {[llength $untimed]} {
      fail "port group $name: [llength $untimed] ports without a timed $check path, such as [lindex $untimed 0]"
    }

    capture_output text { report_checks $side $ports -path_delay $delay -group_path_count 1 -digits 1 }
    if {[catch {port_paths $text} paths]} {
      fail "port group $name, $check: $paths"
      continue
    }
    if {![llength $paths]} {
      fail "port group $name has no timed $check path"
      continue
    }
    set worst [lindex [lsort -real -index end [lmap path $paths { list $path [dict get $path slack] }]] 0 0]
    puts [format $row_format $name $direction [llength $ports] [expr {[llength $ports] - [llength $untimed]}] $check \
            [format %.1f [dict get $worst budget]] [dict get $worst kind] [dict get $worst clock] \
            [dict get $worst reference] [format %.1f [dict get $worst slack]] \
            "[dict get $worst start] -> [dict get $worst end]"]
    if {[dict get $worst slack] < 0.0} {
      fail [format "port group %s: %s slack %.1f ps" $name $check [dict get $worst slack]]
    }
  }
}
foreach port [all_inputs] {
  if {![dict exists $claimed [get_full_name $port]]} {
    fail "input [get_full_name $port] is in no port group"
  }
}
foreach port [all_outputs] {
  if {![dict exists $claimed [get_full_name $port]]} {
    fail "output [get_full_name $port] is in no port group"
  }
}
puts "not timed: [join [lmap {name reason} [dict get $held_ports $mode] { set name "$name ($reason)" }] {, }]"
elapsed port_paths

# CLOCK INSERTION AND SKEW
# Each sink counts with the late arrival of the rising edge, derate included, so the insertion is the worst that the
# tree gives at this corner. Latches and clock gates are no sinks.
set clock_name clk
set falling [all_registers -clock_pins -edge_triggered -fall_clock $clock_name]
if {[llength $falling]} {
  fail "[llength $falling] registers take the falling edge of $clock_name, which this measure does not cover"
}
set found_srams {}
set arrivals {}
set group_arrivals {}
# A register that this mode clocks from another clock only (the ring flops behind the test clock mux in the
# functional mode) is no sink of this clock, and the pin's own arrival would give that clock's.
set other_clock 0
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock_name] {
  set name [get_full_name $pin]
  capture_output text { report_arrival $pin }
  if {![regexp "\\($clock_name \\^\\) r (\\S+):(\\S+)" $text -> early arrival]} {
    incr other_clock
    continue
  }
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    fail "no arrival of $clock_name at $name"
    continue
  }
  set instance [file dirname $name]
  if {[regexp {^(u_tile_\d+)/} $name -> tile_name]} {
    set group $tile_name
  } elseif {$instance in $srams} {
    set group sram
    lappend found_srams $instance
  } else {
    set group top
  }
  lappend arrivals [list $arrival $name]
  dict lappend group_arrivals $group $arrival
}
puts "registers clocked by another clock in this mode: $other_clock"
if {![llength $arrivals]} {
  stop "$clock_name reaches no register"
}
foreach instance $srams {
  if {$instance ni $found_srams} {
    fail "$clock_name does not reach the SRAM $instance"
  }
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest earliest_pin
lassign [lindex $arrivals end] latest latest_pin
set skew [expr {$latest - $earliest}]

puts ""
puts [format "%-10s %7s %10s %10s %9s" group sinks "min (ps)" "max (ps)" "skew (ps)"]
foreach group [lsort [dict keys $group_arrivals]] {
  set times [dict get $group_arrivals $group]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "%-10s %7d %10.1f %10.1f %9.1f" $group [llength $times] $low $high [expr {$high - $low}]]
}
puts [format "%-10s %7d %10.1f %10.1f %9.1f" all [llength $arrivals] $earliest $latest $skew]
puts "earliest sink: $earliest_pin"
puts "latest sink:   $latest_pin"
if {[info exists ::env(SINK_REPORT)]} {
  set stream [open $::env(SINK_REPORT) w]
  foreach entry $arrivals {
    puts $stream [format "%.2f %s" {*}$entry]
  }
  close $stream
}

# The specification sets the insertion and skew at SS. FF is reported only.
if {$corner eq "ss"} {
  if {$latest > $max_insertion_ps} {
    fail [format "insertion delay %.1f ps at %s, limit %.0f ps" $latest $latest_pin $max_insertion_ps]
  }
  if {$skew > $max_skew_ps} {
    fail [format "skew %.1f ps, limit %.0f ps" $skew $max_skew_ps]
  }
}
elapsed clock

# VERDICT
puts ""
puts "flat timing: $top_module, corner $corner, mode $mode, [expr {$dry_run ? "no parasitics" : "SPEF of both levels"}]"
if {$dry_run} {
  puts "[llength $failures] misses in a dry run"
  puts "FLAT TIMING DRY RUN"
  exit 3
}
if {[llength $failures]} {
  puts "[llength $failures] misses"
  puts "FLAT TIMING FAIL"
  exit 1
}
puts "FLAT TIMING PASS"
