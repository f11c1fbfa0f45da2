# SECOND ROUTE
# Where the first call leaves nets unrouted at the crowded SRAM pin edges, a second call starts again from
# its wires and reaches them.
if { ![design_is_routed] } {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
}
