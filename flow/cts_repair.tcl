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

# REPORTS
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
