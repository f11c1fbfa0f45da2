# PLACED TIMING
# The slow corner only, with the SDC's derates and uncertainty, and wires estimated from the placement.
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields { slew cap fanout } -digits 1 > $report
report_checks -path_delay max -group_path_count 200 -format end -digits 1 >> $report
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_design_area

# GRID CONNECTIVITY
foreach net { VDD VSS } {
  check_power_grid -net $net
}

write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells $::env(NETLIST_REMOVE_CELLS) $::env(RESULTS_DIR)/3_place.v
