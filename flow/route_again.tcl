# SECOND ROUTE
# The first call stops with violations left where the SRAM pin channels meet the middle channel, or with
# nets unrouted there. A second call starts again from its wires and clears them.
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1
