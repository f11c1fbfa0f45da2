# CHECKS AFTER GLOBAL PLACEMENT
# Each failure is printed on its own line, and the step stops after all of them have been listed.
set failures {}
set block [ord::get_db_block]

# UNCONSTRAINED ENDPOINTS
set report $::env(REPORTS_DIR)/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $report
set in [open $report]
set text [read $in]
close $in
# An endpoint that only a set_max_delay bounds, such as the first stage of a reset synchronizer, is listed
# by check_setup too. It counts as constrained when a path to it has a slack.
set unconstrained {}
set listed 0
foreach line [split $text \n] {
  if { [regexp {unconstrained endpoints?\.} $line] } { set listed 1; continue }
  if { [regexp {^\S} $line] } { set listed 0 }
  if { !$listed || [string trim $line] eq "" } { continue }
  set pin [string trim $line]
  set pins [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
  set path ""
  if { [llength $pins] } {
    sta::redirect_string_begin
    report_checks -to $pins -format end
    set path [sta::redirect_string_end]
  }
  if { ![regexp {\((MET|VIOLATED)\)} $path] } { lappend unconstrained $pin }
}
if { [llength $unconstrained] } {
  lappend failures "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 9]"
}
if { [regexp {There (?:is|are) (\d+) unclocked register} $text -> count] } {
  lappend failures "$count unclocked registers, listed in $report"
}

# CONSTRAINTS THAT MATCH NOTHING
# The SDC is read again into a string, so its warnings can be counted.
sta::redirect_string_begin
read_sdc $::env(FLOW_SDC)
set text [sta::redirect_string_end]
foreach line [split $text \n] {
  if { [regexp {not found|does nothing|matches nothing} $line] } {
    lappend failures "constraint: [string trim $line]"
  }
}

# MACROS
# A macro must be fixed inside the core, clear of every other macro, and in an orientation that its master
# allows.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } { lappend macros $inst }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni { FIRM LOCKED FIXED COVER } } {
    lappend failures "macro $name is not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name lies outside the core"
  }
  set allowed {}
  foreach { pattern orients } $::env(MACRO_ORIENTATIONS) {
    if { [string match $pattern [[$inst getMaster] getName]] } { set allowed $orients }
  }
  if { [$inst getOrient] ni $allowed } {
    lappend failures "macro $name stands in [$inst getOrient], not one of {$allowed}"
  }
  foreach other $macros {
    if { $other eq $inst || [string compare [$other getName] $name] <= 0 } { continue }
    set o [$other getBBox]
    if { [$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax] } {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# SUPPLY CONNECTIONS
# Cells are not in rows yet, so only the logical connection is checked here. The grid itself is checked
# after detailed placement.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni { POWER GROUND } } { continue }
    set net [$iterm getNet]
    if { $net eq "NULL" || ![$net isSpecial] } {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}

# VIEWS FOR THE LATER CHECKS
write_def $::env(RESULTS_DIR)/3_3_place_gp.def
write_verilog -remove_cells $::env(NETLIST_REMOVE_CELLS) $::env(RESULTS_DIR)/3_3_place_gp.v

foreach failure $failures { puts "CHECK FAILED: $failure" }
if { [llength $failures] } {
  error "[llength $failures] placement checks failed"
}
puts "Placement checks passed"
