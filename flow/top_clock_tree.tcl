# CLOCK H-TREE OF THE TOP
# clk enters at the south edge and runs up the middle channel to the centre of the band. From there an
# H-tree of equal branches reaches the eight tile clock pins, which face the band in the middle of each
# tile's port edge, and a delay chain feeds the tree of the top's own registers, so that these arrive
# with the tiles' own flops. The tree builder then builds only below the register root and the clock
# gates. SRAM clock pins are taken off here and hung on the register tree's leaves once it stands.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set node_master [$db findMaster $::env(HTREE_BUFFER)]
set delay_master [$db findMaster $::env(REGISTER_DELAY_BUFFER)]

proc clock_location { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list $x $y]
}

# Puts a buffer at a point, on the nearest row, with that row's orientation.
proc clock_buffer { name master input output x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set row_found ""
  set best 1e12
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { $x < [$box xMin] || $x > [$box xMax] } { continue }
    set distance [expr { abs([$box yMin] - $y) }]
    if { $distance < $best } {
      set best $distance
      set row_found $row
    }
  }
  set box [$row_found getBBox]
  set site [[$row_found getSite] getWidth]
  set x [expr { [$box xMin] + (($x - [$box xMin]) / $site) * $site }]
  $inst setOrient [$row_found getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] ne "SIGNAL" } { continue }
    if { [$mterm getIoType] eq "INPUT" } { $iterm connect $input }
    if { [$mterm getIoType] eq "OUTPUT" } { $iterm connect $output }
  }
  return $inst
}

source $::env(FLOW_DIR)/cts_setup.tcl

# SINKS
set clock_net [[$block findBTerm clk] getNet]
set tile_pins {}
set ::sram_clock_pins {}
set register_loads {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if { [$master getName] eq "qam_tile" } {
    lappend tile_pins $iterm
  } else {
    lappend register_loads $iterm
  }
}

# The SRAMs hang on the clock and on the gated clocks. Each pin is stored with the net's driver, so that
# it finds its own tree again.
foreach inst [$block getInsts] {
  if { ![string match fake* [[$inst getMaster] getName]] } { continue }
  foreach iterm [$inst getITerms] {
    if { ![string match *clk [[$iterm getMTerm] getName]] } { continue }
    set net [$iterm getNet]
    if { $net eq "NULL" } { continue }
    set root [list clk_register_root Y]
    foreach driver [$net getITerms] {
      if { [$driver isOutputSignal] } { set root [list [[$driver getInst] getName] [[$driver getMTerm] getName]] }
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] $root]
    if { $net eq $clock_net } {
      set register_loads [lsearch -all -inline -not -exact $register_loads $iterm]
    }
    $iterm disconnect
  }
}
puts "H-tree: [llength $tile_pins] tile clock pins, [llength $::sram_clock_pins] SRAM clock pins taken off"

# NODES
# Tile pins of one column share x. The centre lies midway between the two pin rows, in the band's middle
# channel.
set columns {}
foreach iterm $tile_pins {
  lassign [clock_location $iterm] x y
  dict lappend columns $x $iterm
}
set column_x [lsort -integer [dict keys $columns]]
if { [llength $column_x] != 4 } {
  error "H-tree: expected four tile columns, found [llength $column_x]"
}
set pin_y {}
foreach iterm $tile_pins { lappend pin_y [lindex [clock_location $iterm] 1] }
set centre_y [expr { ([tcl::mathfunc::min {*}$pin_y] + [tcl::mathfunc::max {*}$pin_y]) / 2 }]
set centre_x [expr { ([lindex $column_x 0] + [lindex $column_x 3]) / 2 }]
set west_x [expr { ([lindex $column_x 0] + [lindex $column_x 1]) / 2 }]
set east_x [expr { ([lindex $column_x 2] + [lindex $column_x 3]) / 2 }]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
set port_y [expr { [[$block getCoreArea] yMin] }]

# TRUNK AND BRANCHES
set register_net [odb::dbNet_create $block clk_registers]
foreach iterm $register_loads {
  $iterm disconnect
  $iterm connect $register_net
}
set trunk [odb::dbNet_create $block clk_trunk]
set centre [odb::dbNet_create $block clk_centre]
set half_nets [list [odb::dbNet_create $block clk_west] [odb::dbNet_create $block clk_east]]
set htree_insts [list [clock_buffer clk_root $node_master $clock_net $trunk $port_x $port_y]]
lappend htree_insts [clock_buffer clk_centre_buffer $node_master $trunk $centre $centre_x $centre_y]
foreach net $half_nets x [list $west_x $east_x] side { west east } {
  lappend htree_insts [clock_buffer clk_${side}_buffer $node_master $centre $net $x $centre_y]
}
set htree_nets [list $trunk $centre {*}$half_nets]
foreach x $column_x index { 0 1 2 3 } {
  set column_net [odb::dbNet_create $block clk_column_$index]
  lappend htree_nets $column_net
  set half [lindex $half_nets [expr { $index / 2 }]]
  lappend htree_insts [clock_buffer clk_column_${index}_buffer $node_master $half $column_net $x $centre_y]
  foreach iterm [dict get $columns $x] {
    $iterm disconnect
    $iterm connect $column_net
  }
}

# REGISTER ROOT
# The chain makes up the tiles' own insertion, so that the top's registers meet the tiles' flops.
set input $centre
for { set stage 0 } { $stage < $::env(REGISTER_DELAY_STAGES) } { incr stage } {
  set output [odb::dbNet_create $block clk_register_delay_${stage}_out]
  lappend htree_nets $output
  lappend htree_insts [clock_buffer clk_register_delay_$stage $delay_master $input $output $centre_x [expr { $centre_y + round(2 * $dbu) }]]
  set input $output
}
lappend htree_insts [clock_buffer clk_register_root $node_master $input $register_net $centre_x [expr { $centre_y + round(2 * $dbu) }]]

foreach net $htree_nets { $net setSigType CLOCK }
foreach inst $htree_insts { set_dont_touch [get_cells [$inst getName]] }
foreach net $htree_nets { set_dont_touch [get_nets [$net getName]] }

puts "H-tree: [llength $htree_insts] buffers"
