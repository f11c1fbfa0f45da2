# CLOCK WIRES
# The tree is routed on M4 and up, where M5 has about 19 ohm/um against the 51 of the default estimate.
set_wire_rc -clock -layer M5

# TEST PORT BUFFERS
# The port buffering leaves out inputs under case analysis, so the test controls get their buffer here.
foreach port { scan_en test_mode } {
  set bterm [[ord::get_db_block] findBTerm $port]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0 } { continue }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[$bterm getNet] getName] -buffer_name ${port}_port_buffer \
    -net_name ${port}_buffered
}
