# SCAN SHIFT REPAIRS AFTER GLOBAL ROUTING
# Repair at global routing rebuilds the scan_en tree, which the functional constraints leave untimed since
# they hold scan_en low. Slew, load and hold under the shift mode's constraints are therefore repaired again
# on the global routes' parasitics, and the functional constraints are restored for the files that the
# stage writes.
set ::clock_tree_built 1
set shift_sdc $::env(LEVEL_SHIFT_SDC)
source $::env(FLOW_DIR)/shift_constraints.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -min -digits 1

global_route -start_incremental
# The flow's other repairs see no edge on the scan enable's tree, which the functional constraints hold
# low, while sign-off judges its slew in every mode. Under the shift constraints it carries edges, so its
# slew and load are repaired here, with a margin for detailed routing's longer wires.
repair_design -slew_margin 20 -cap_margin 20
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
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
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_shift_hold.rpt
estimate_parasitics -global_routing
report_worst_slack -min -digits 1

source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
