proc var { name { default "" } } {
  if { [info exists ::env($name)] } { return [string trim $::env($name)] }
  return $default
}

set top [var DESIGN_NAME]
set out [var SYNTH_DIR]
file mkdir $out

# LIBRARIES
# LVT comes first, so it sets the units and gives flops and clock buffers. Macros come last.
set_thread_count [var NUM_CORES 1]
read_liberty -dont_use [var DONT_USE_CELLS] {*}[var SYNTH_LIBS] {*}[var MACRO_LIBS]
foreach file [var SYNTH_LEFS] { read_lef $file }
flow_source [var SET_RC_TCL]
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer -none

# DESIGN
set options { -ignore_assertions }
foreach module [var SYNTH_BLACKBOXES] { lappend options -blackbox $module }
read_rtl -top $top {*}$options {*}[var RTL_FILES]

# Registers must pair by name with the RTL for the equivalence check, and store the true value so that the
# scan swap to the QN-only scan flops keeps the function. The wrapped clock gates stay as instantiated.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names
set_clock_gating -off
set_dont_touch [get_cells -quiet -hier *u_icg*]

read_sdc -read_dir [var SDC_DIR .] [var SDC_FILE]
foreach file [var SYNTH_SDC] { read_sdc $file }

# SYNTHESIS
synthesize -effort [var SYNTH_EFFORT medium] -stages $out/stages
write_netlist $out/synth.v

# REPORTS
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_checks -path_count 20 > $out/paths.rpt
report_estimate > $out/estimate.rpt
