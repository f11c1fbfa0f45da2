# SRAM CLOCK PINS
# An SRAM clock pin loads a net like 50 flops, so each gets a buffer of its own at the level of the leaf
# buffers of its own tree. The buffer stands at the pin and is fed from the net that feeds the nearest leaf
# buffer, so that the SRAM is clocked with the registers around it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set count 0
set early_buffers {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set driver [[$block findInst [lindex $root 0]] findITerm [lindex $root 1]]

  # Leaf buffers of the tree below the pin's old driver: those that clock registers. A buffer that drives only
  # clock gates sits higher in the tree, since the gate and its own branch follow it: an SRAM fed beside such
  # a buffer, 23 um from its pin, was clocked at 290 ps in a trial layout, 98 ps before the earliest register.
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
            set sink_master [[[$sink getInst] getMaster] getName]
            if { [$sink isInputSignal] && ![string match BUF* $sink_master] && ![string match ICG* $sink_master] } {
              set below 1
            }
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
  # higher in the tree instead, through one of the tree builder's buffers, and only where a buffer of the
  # tree builder drives that higher net too. A clock gate, whose branch the SRAM must stay on, and the
  # register root's own delay line are never passed, and a clock gate's own output is never loaded: the
  # frame buffer's eight clock buffers on one gate's output slowed that gate by 37 ps and every register
  # behind it with it.
  set leaf_feed $feed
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
      if { [$above isDoNotTouch] } { continue }
      foreach source [$above getITerms] {
        if { [$source isOutputSignal] && [string match clkbuf_* [[$source getInst] getName]] } {
          set feed $above
          set early 1
        }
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
  if { $early } { lappend early_buffers [list $inst_name/$pin_name $buffer $leaf_feed] }
  incr count
}
detailed_placement

# EARLY SRAM CLOCKS NEAR THE REGISTERS' SPAN
# Skew is judged over every flop and SRAM, so an SRAM fed one level early must not arrive far before the
# earliest register of its clock. Each early SRAM's arrival is read on placement parasitics at the slow corner
# against the earliest of the top's own registers, and one that comes less than SRAM_EARLY_GUARD ps after it
# (more than -SRAM_EARLY_GUARD ps before it, where the guard is negative) goes back to its leaf's level. In the
# first release 1.3 run, with every early feed kept, one accumulator SRAM came 17 ps before the earliest
# register at sign-off.
if { [llength $early_buffers] } {
  set ::clock_tree_built 1
  source $::env(LEVEL_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set macros {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if { [$master isBlock] } { lappend macros [$master getName] }
    }
  }
  # A register that the mode clocks from another clock only (the ring's registers behind the test clock mux)
  # is left out, since its arrival would be that clock's.
  set clocks [lmap clock [get_property [get_pins [lindex $early_buffers 0 0]] clocks] { get_full_name $clock }]
  set earliest 1e30
  set earliest_pin ""
  set latest -1e30
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock [get_clocks $clocks]] {
    if { [get_property [get_property $pin instance] ref_name] in $macros } { continue }
    if { [lmap clock [get_property $pin clocks] { get_full_name $clock }] ne $clocks } { continue }
    set arrival [get_property $pin arrival_max_rise]
    set latest [expr { max($latest, $arrival) }]
    if { $arrival < $earliest } {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
  }
  if { $earliest_pin eq "" } { error "SRAM clocks: no register of the SRAMs' clock found" }
  puts [format "SRAM clocks: registers of %s from %.1f ps (%s) to %.1f ps" $clocks $earliest $earliest_pin $latest]
  set moved 0
  foreach entry $early_buffers {
    lassign $entry pin_name buffer leaf_feed
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    if { $arrival < $earliest + $::env(SRAM_EARLY_GUARD) } {
      foreach pin [$buffer getITerms] {
        if { [$pin isInputSignal] } {
          $pin disconnect
          $pin connect $leaf_feed
        }
      }
      incr moved
      puts [format "SRAM clock %s at %.1f ps, back to its leaf's level" $pin_name $arrival]
    } else {
      puts [format "SRAM clock %s at %.1f ps, one level up" $pin_name $arrival]
    }
  }
  puts "SRAM clocks: [expr { [llength $early_buffers] - $moved }] of [llength $early_buffers] early feeds kept"
}

source $::env(FLOW_DIR)/cts_repair.tcl
