set level $::env(LEVEL)
set out $::env(OUT)

# DESIGN
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# NETLISTS
# The plain netlist leaves out the cells that have no Liberty (taps, fill and decap), as the flow's own does. The
# netlist with supply pins keeps every instance, since each of them connects to the rails.
if {[info exists ::env(NETLISTS)] && $::env(NETLISTS) eq "1"} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![llength [get_lib_cells -quiet [$master getName]]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/$level.v
  write_verilog -include_pwr_gnd $out/${level}_pg.v
}

# CONSTRAINTS
# The port budgets count from the mean clock arrival, which the SDC measures only once the tree is marked as built.
# The written file names the reference register of each budget, so it needs no helper procedures.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc $out/${level}_$::env(MODE).sdc
