# THRESHOLD VOLTAGE RECOVERY
# Leakage sets the idle budget. At SS an SLVT cell leaks about six times as much as its LVT twin, and an
# LVT cell seven times as much as its RVT twin. Once the layout is routed, each cell whose worst path
# keeps the step's margin of setup slack moves one threshold up, step by step as VT_RECOVERY_STEPS lists
# them (from, to and margin in ps). Paths that end under VT_RECOVERY_MARGIN are then restored. The twins share their footprint and pins, so the routing stays as it is.
set margin $::env(VT_RECOVERY_MARGIN)
set slew_limit $::env(VT_RECOVERY_SLEW)
set block [ord::get_db_block]
set db [ord::get_db]

# SIGN-OFF'S PARASITICS
# Each corner reads sign-off's extraction of this routed layout. The flow's own extraction read the worst
# paths up to 28.5 ps better.
set_propagated_clock [all_clocks]
proc read_signoff_parasitics {} {
  foreach corner [sta::corners] {
    read_spef -corner [$corner name] $::env(ROUTE_SPEF_DIR)/[dict get {slow SS fast FF} [$corner name]].spef
  }
}
read_signoff_parasitics

# The worst setup slack through a cell is the least at any of its pins, in ps. At a flop's data pin
# that includes its setup time, which a slower twin lengthens.
proc cell_pins {inst {direction ""}} {
  set pins [get_pins -of_objects [get_cells [$inst getName]]]
  if { $direction ne "" } { set pins [get_pins $pins -filter "direction == $direction"] }
  return $pins
}

proc cell_slack {inst} {
  set worst 1e30
  foreach pin [cell_pins $inst] {
    set slack [get_property $pin slack_max]
    if { [string is double -strict $slack] && $slack < $worst } { set worst $slack }
  }
  return $worst
}

# The slowest edge that a cell drives is at the far loads of its nets.
proc worst_slew {inst} {
  set worst 0.0
  foreach pin [cell_pins $inst output] {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
      set slew [get_property $load slew_max]
      if { [string is double -strict $slew] && $slew > $worst } { set worst $slew }
    }
  }
  return $worst
}

proc design_slack {min_max} {
  return [expr { [sta::worst_slack_cmd $min_max] * 1e12 }]
}

# Swapped cells and their former masters, so that paths left under the margin can be restored. The flow
# sources this script inside a procedure, so the table is global, for the procedure below.
set ::former [dict create]

set setup_before [design_slack max]
set hold_before [design_slack min]
set slew_before [sta::max_slew_violation_count]
set load_before [sta::max_capacitance_violation_count]

foreach step $::env(VT_RECOVERY_STEPS) {
  lassign [split $step :] from to step_margin

  # CANDIDATES
  # Clock tree cells keep their threshold, since a slower branch would move the skew. So do flops and
  # latches when they go to RVT, whose clock pins load the tree differently.
  set candidates {}
  set untimed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if { ![string match *_ASAP7_75t_$from $name] || [$master getType] ne "CORE" } { continue }
    if { [string match clk* [$inst getName]] || [string match ICG* $name] } { continue }
    if { $to eq "R" && [regexp {^(DFF|SDF|DHL|DLL)} $name] } { continue }
    set twin [$db findMaster [string range $name 0 end-[string length $from]]$to]
    if { $twin eq "NULL" } { continue }
    # A cell on no timed path keeps its threshold, since neither its slack nor its slew is known here: the
    # flow's constraints hold scan_en by case analysis, so the scan enable's tree carries no edge, while
    # sign-off judges its slew in every mode.
    set slack [cell_slack $inst]
    if { $slack >= 1e29 } { incr untimed; continue }
    lappend candidates [list $inst $twin $slack]
  }
  set candidates [lsort -real -decreasing -index 2 $candidates]

  # SWAPS
  # Cells go from the most slack down. A swap that leaves the cell's worst path under the margin, or an
  # edge at its loads slower than VT_RECOVERY_SLEW ps, is undone.
  set swapped 0
  set undone 0
  foreach candidate $candidates {
    lassign $candidate inst twin slack
    if { $slack < $step_margin } { break }
    set master [$inst getMaster]
    $inst swapMaster $twin
    if { [cell_slack $inst] < $step_margin || [worst_slew $inst] > $slew_limit } {
      $inst swapMaster $master
      incr undone
    } else {
      dict set ::former [$inst getName] $master
      incr swapped
    }
  }
  puts [format "Vt recovery %s to %s: %d candidates, %d swapped, %d undone, %d untimed kept, worst setup %.1f ps, hold %.1f ps" \
    $from $to [llength $candidates] $swapped $undone $untimed [design_slack max] [design_slack min]]
}

# PATHS UNDER THE MARGIN
# Each swap was timed alone, but a twin's other input load also slows the driver of its net for the
# other loads. Swapped cells on the nets of paths that end under the margin go back until none is left.
proc restore {sta_inst} {
  set inst [sta::sta_to_db_inst $sta_inst]
  if { $inst eq "NULL" || ![dict exists $::former [$inst getName]] } { return 0 }
  $inst swapMaster [dict get $::former [$inst getName]]
  dict unset ::former [$inst getName]
  return 1
}

set restored 0
for {set round 0} {$round < 20 && [design_slack max] < $margin} {incr round} {
  foreach path_end [find_timing_paths -path_delay max -group_path_count 500 -slack_max $margin] {
    foreach pin [[$path_end path] pins] {
      incr restored [restore [$pin instance]]
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
        incr restored [restore [$load instance]]
      }
    }
  }
}
puts [format "Vt recovery: %d cells restored on paths under the margin" $restored]

# RESULT
set setup_after [design_slack max]
set hold_after [design_slack min]
set slew_after [sta::max_slew_violation_count]
set load_after [sta::max_capacitance_violation_count]
puts [format "Vt recovery: setup %.1f to %.1f ps, hold %.1f to %.1f ps" $setup_before $setup_after \
  $hold_before $hold_after]
if { $setup_after < min($margin, $setup_before) - 0.5 } {
  error [format "Vt recovery left setup slack at %.1f ps" $setup_after]
}
if { $hold_after < $hold_before - 0.5 } {
  error [format "Vt recovery took hold slack from %.1f to %.1f ps" $hold_before $hold_after]
}
if { $slew_after > $slew_before || $load_after > $load_before } {
  error "Vt recovery broke slew or load limits: $slew_before to $slew_after slew, $load_before to $load_after load"
}

# LAST TIMING
# The worst slack in each mode and corner after the recovery, on sign-off's parasitics, in ps. Nothing after
# this step changes a cell or a wire. Each mode's SDC is read as sign-off reads it, with the tree built and the
# clock's arrivals known, so that the port budgets count from the same mean arrival, and the parasitics are read
# again after it, since a set_load is not seen on nets annotated before it.
proc last_timing {mode} {
  set_propagated_clock [all_clocks]
  read_signoff_parasitics
  foreach corner [sta::corners] {
    set setup [worst_slack -max -corner [$corner name]]
    set hold [worst_slack -min -corner [$corner name]]
    puts [format "Last timing %s %s: setup %.1f ps, hold %.1f ps" $mode [dict get {slow SS fast FF} [$corner name]] \
      $setup $hold]
  }
}
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
last_timing func
set shift_sdc $::env(SHIFT_REPORT_SDC)
source $::env(FLOW_DIR)/shift_constraints.tcl
last_timing shift
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
