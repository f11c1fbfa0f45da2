# REPAIR ON GLOBAL ROUTES
# The stock repair of this stage is off and runs here instead, so that hold is repaired once, on the global
# routes' parasitics, with the kit's hold buffers, which the flow's cell list otherwise bars.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# SETUP
estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_setup.rpt

# HOLD
# Setup repair also mends the hold of the ends whose hold its own moves broke, at the clock tree on placement
# parasitics and with the flow's buffers. Those buffers come out here, and hold is repaired once for every end.
set block [ord::get_db_block]
set padding {}
foreach inst [$block getInsts] {
  if { [string match hold* [$inst getName]] } { lappend padding [$inst getName] }
}
puts "Hold buffers of the setup repairs taken out: [llength $padding]"
if { [llength $padding] } {
  remove_buffers [get_cells $padding]
}
# At the top each port's buffer keeps its cell through hold repair, since it feeds every path from its port
# and the handshake inputs have little setup to spare. Sized to a hold cell, the buffer of the merged output's
# ready input took about 45 ps of setup from the readout's registers. The tile's band inputs have over 150 ps,
# and a hold cell in the port's buffer serves all its loads at once.
set port_buffers {}
if { $::env(KEEP_PORT_BUFFERS) } {
  set port_buffers [get_cells -quiet {input* output*}]
}
if { [llength $port_buffers] } {
  set_dont_touch $port_buffers
}
unset_dont_use [get_lib_cells HB*]
estimate_parasitics -global_routing
repair_timing_helper -hold
set_dont_use [get_lib_cells HB*]
# Hold cells are weak, and hold repair can leave one on a long or heavily loaded net. Slew and load are
# repaired once more with the hold cells held, so that a buffer goes behind such a cell and keeps its delay.
# A hold cell free for that repair would also serve as a slow buffer on paths that need their setup.
set hold_cells [get_cells -quiet hold*]
if { [llength $hold_cells] } {
  set_dont_touch $hold_cells
}
repair_design -slew_margin 20 -cap_margin 20
if { [llength $hold_cells] } {
  unset_dont_touch $hold_cells
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_hold.rpt

# SCAN SHIFT
if { [info exists ::env(LEVEL_SHIFT_SDC)] && $::env(LEVEL_SHIFT_SDC) ne "" } {
  source $::env(FLOW_DIR)/grt_shift_hold.tcl
}
if { [llength $port_buffers] } {
  unset_dont_touch $port_buffers
}

# SETUP AFTER HOLD
# Hold repair takes setup slack freely from paths that share a net with an end that needs hold, such as the
# merged output's ready input, whose late loads need hold and whose early ones little setup. Setup is repaired
# once more under the functional constraints, and that repair mends the hold of the ends that its own moves
# touch.
estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_setup_again.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
