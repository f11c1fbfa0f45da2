# CONSTRAINTS ON THE TREE
# The port budgets count from the mean clock arrival, which exists only once the tree is built, so the SDC is
# read again here before timing repair.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

# SETUP REPAIR
# Hold waits for global routing, where the skew is nearer its final value. Repaired here on placement
# parasitics, hold took about half of the top's hold buffers onto paths that routing then left with slack.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose

# REPORTS
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
