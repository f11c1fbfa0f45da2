# SRAM CLOCK PINS
# An SRAM clock pin loads a net like 50 flops, so each gets a buffer of its own at the level of the leaf
# buffers of its own tree. The buffer stands at the pin and is fed from the net that feeds the nearest leaf
# buffer, so that the SRAM is clocked with the registers around it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set driver [[$block findInst [lindex $root 0]] findITerm [lindex $root 1]]

  # Leaf buffers of the tree below the pin's old driver
  set leaves {}
  set queue [list [$driver getNet]]
  while { [llength $queue] } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach load [$net getITerms] {
      if { ![$load isInputSignal] } { continue }
      set inst [$load getInst]
      if { ![string match BUF* [[$inst getMaster] getName]] || [string match clk_sram_buffer_* [$inst getName]] } { continue }
      set below 0
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          lappend queue [$output getNet]
          foreach sink [[$output getNet] getITerms] {
            if { [$sink isInputSignal] && ![string match BUF* [[[$sink getInst] getMaster] getName]] } { set below 1 }
          }
        }
      }
      if { $below } { lappend leaves $inst }
    }
  }

  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $distance < $best_distance } {
      set best_distance $distance
      set best $leaf
    }
  }
  if { $best eq "" } {
    error "SRAM clock $inst_name/$pin_name: no leaf buffer below [lindex $root 0]"
  }

  set feed ""
  foreach input [$best getITerms] {
    if { [$input isInputSignal] } { set feed [$input getNet] }
  }

  # The pin's own wire and load clock an SRAM some 40 ps after the registers of its leaf, which the SRAM's
  # 50 ps hold then adds to every input. SRAMs with setup to spare on their inputs are fed from one level
  # higher in the tree instead, through one of the tree builder's buffers. A clock gate, whose branch the SRAM
  # must stay on, and the register root's own delay line are never passed.
  set early 0
  foreach pattern $::env(SRAM_EARLY_CLOCK) {
    if { [string match $pattern $inst_name] } { set early 1 }
  }
  if { $early } {
    set early 0
    foreach term [$feed getITerms] {
      set parent [$term getInst]
      if { ![$term isOutputSignal] || ![string match clkbuf_* [$parent getName]] } { continue }
      set above [[$parent findITerm A] getNet]
      if { ![$above isDoNotTouch] } {
        set feed $above
        set early 1
      }
    }
  }

  # A pin far from every leaf of its tree gets a strong buffer beside that leaf to drive the long wire,
  # since a buffer at the pin would hang the wire on the leaf's own feed and slow every leaf there.
  set net [odb::dbNet_create $block clk_sram_$count]
  $net setSigType CLOCK
  if { $best_distance > 40 * $dbu } {
    set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
    lassign [$best getLocation] buffer_x buffer_y
    set buffer_x [expr { $buffer_x + [[$best getMaster] getWidth] }]
  } else {
    set master [$best getMaster]
    set buffer_x [expr { $pin_x - [$master getWidth] }]
    set buffer_y $pin_y
  }
  set buffer [odb::dbInst_create $block $master clk_sram_buffer_$count]
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  foreach pin [$buffer getITerms] {
    if { [$pin isInputSignal] } { $pin connect $feed }
    if { [$pin isOutputSignal] } { $pin connect $net }
  }
  $iterm connect $net
  puts "SRAM clock $inst_name/$pin_name fed beside leaf [$best getName], [expr { $best_distance / $dbu }] um away[expr { $early ? ", one level up" : "" }]"
  incr count
}
detailed_placement

source $::env(FLOW_DIR)/cts_repair.tcl
