# SECOND ROUTE
if { [info exists ::env(ROUTE_AGAIN)] && $::env(ROUTE_AGAIN) } {
  source $::env(FLOW_DIR)/route_again.tcl
}

# DEF FOR SIGN-OFF'S EXTRACTION
# The steps after routing time on sign-off's extraction of this layout, which its extractor reads as DEF.
write_def $::env(RESULTS_DIR)/5_2_route.def
