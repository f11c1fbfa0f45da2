# SHIFT MODE OVER THE FUNCTIONAL CONSTRAINTS
# The shift SDC is read on top of the functional one, which holds scan_en low and, at the top, clocks the
# ring flops with ring_clk. Both are taken off first, or every scan_en path would stay untimed in the shift pass.
unset_case_analysis [get_ports scan_en]
if { [llength [get_clocks -quiet ring_clk]] } {
  delete_clock [get_clocks ring_clk]
}
source $shift_sdc
