source $::env(FLOW_DIR)/scan_cells.tcl

# SCAN SWAP
# Each plain flop is replaced by its scan twin under the same name, so the registers still pair with the
# RTL. SI stays open until the chains are stitched by location after the first global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if { $twin eq "" || [scan_excluded [$inst getName]] } { continue }
  set name [$inst getName]
  set nets {}
  foreach pin { CLK D QN } {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach { pin net } $nets {
    if { $net ne "NULL" } { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan swap: $swapped flops"
