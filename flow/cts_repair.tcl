# CONSTRAINTS ON THE TREE
# The port budgets count from the mean clock arrival, which exists only once the tree is built, so the SDC is
# read again here before timing repair.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# TIMING REPAIR
# Every scan input needs a little hold at FF, since its chain neighbour sits next to it. The hold buffers of
# the kit, which synthesis leaves out, do this with one cell an input.
unset_dont_use [get_lib_cells HB*]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# SCAN SHIFT HOLD
# At the top the chains pass from clk flops to the ring flops, which take clk only in test, so the
# functional constraints leave those hops untimed. Hold is repaired once more under the shift mode's
# constraints, which are then replaced by the functional ones again.
if { [info exists ::env(LEVEL_SHIFT_SDC)] && $::env(LEVEL_SHIFT_SDC) ne "" } {
  source $::env(FLOW_DIR)/shift_constraints.tcl
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  report_worst_slack -min -digits 1
  source $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  detailed_placement
}

# REPORTS
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
