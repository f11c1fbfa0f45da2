# SECOND ROUTE
# The first call stops with violations left where the SRAM pin channels meet the middle channel, or with
# nets unrouted there. A second call starts again from its wires and clears them.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1

# NETS LEFT WITH VIOLATIONS
# Where the second call still leaves violations, the wires of the nets that they name are taken out and
# routed again from their guides, with the rest of the layout in place around them.
proc violating_nets {report} {
  set nets {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^\s*srcs:\s*(.*)$} $line -> sources] } {
      foreach source $sources {
        if { [string match net:* $source] } { lappend nets [string range $source 4 end] }
      }
    }
  }
  close $file
  return [lsort -unique $nets]
}

set block [ord::get_db_block]
for {set round 1} {$round <= 4} {incr round} {
  set nets [violating_nets $drc_report]
  if { ![llength $nets] } { break }
  puts "Route again, round $round: wires of [llength $nets] nets with violations taken out"
  foreach name $nets {
    set net [$block findNet $name]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } { odb::dbWire_destroy [$net getWire] }
  }
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}
