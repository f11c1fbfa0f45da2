# CLOCK WIRES
# The tree is routed on M4 and up, where M5 has about 19 ohm/um against the 51 of the default estimate.
set_wire_rc -clock -layer M5
