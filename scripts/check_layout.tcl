# Holds a placed level and its flow settings to the floorplan and scan targets.
# Run as: LEVEL=qam_tile DEF=... TECH_LEF=... CELL_LEFS="..." openroad -no_init -exit scripts/check_layout.tcl

# TARGETS
array set target {
  qam_tile,utilization     58
  qam_tile,top_layer       M6
  qam_tile,grid_layers     {M1 M2 M5 M6}
  qam_tile,chains          2
  qam_tile,square          1
  qam_top,top_layer        M7
  qam_top,grid_layers      {M1 M2 M5 M6 M7 M8 M9}
  qam_top,chains           16
  qam_top,square           0
  qam_top,channel          12.0
}
set utilization_tolerance 3.0
set orientations {fakeram7_* {R0 MY} fakeregfile_* {R0 MY} qam_tile {R0 MX}}
set pin_edges(qam_tile) {* bottom}
set pin_edges(qam_top) {s_axis_frame_* left m_axis_merge_* right * bottom}
set level $::env(LEVEL)

set failures {}
proc fail { text } {
  lappend ::failures $text
  puts "FAIL: $text"
}

# DESIGN
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

# FLOW SETTINGS
# Every export of the level's settings files, read as make would see them without expansion.
array set setting {}
foreach file [glob flow/$level/*.mk] {
  set in [open $file]
  foreach line [split [read $in] \n] {
    if { [regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } { set setting($name) $value }
  }
  close $in
}

# ROUTING LAYERS
if { $setting(MAX_ROUTING_LAYER) ne $target($level,top_layer) } {
  fail "MAX_ROUTING_LAYER is $setting(MAX_ROUTING_LAYER), not $target($level,top_layer)"
}
set tech [ord::get_db_tech]
set top_number [[$tech findLayer $target($level,top_layer)] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if { [$bterm getSigType] eq "SIGNAL" && [$layer getRoutingLevel] > $top_number } {
        fail "pin [$bterm getName] is on [$layer getName], above $target($level,top_layer)"
      }
    }
  }
}
foreach net [$block getNets] {
  if { ![$net isSpecial] } { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      # Via stacks leave short landing pieces on the layers between straps.
      if { [$box isVia] || $layer eq "NULL" || max([$box getDX], [$box getDY]) < $dbu } { continue }
      if { [$layer getName] ni $target($level,grid_layers) } {
        fail "grid of [$net getName] has a wire on [$layer getName]"
        break
      }
    }
  }
}

# OUTLINE AND UTILIZATION
set die [$block getDieArea]
set core [$block getCoreArea]
set width [expr { [$die dx] / $dbu }]
set height [expr { [$die dy] / $dbu }]
if { $target($level,square) && abs($width - $height) > 0.3 } {
  fail [format "outline is %.2f x %.2f um, not square" $width $height]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match TAPCELL* [$master getName]] || [$master getType] ne "CORE" } { continue }
  set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu }]
}
set core_area [expr { [$core dx] * [$core dy] / $dbu / $dbu }]
set utilization [expr { 100.0 * $cell_area / $core_area }]
puts [format "Outline %.2f x %.2f um, cells %.1f um2, utilization %.1f%%" $width $height $cell_area $utilization]
if { [info exists target($level,utilization)] && abs($utilization - $target($level,utilization)) > $utilization_tolerance } {
  fail [format "utilization is %.1f%%, not %s%% within %.0f points" $utilization $target($level,utilization) $utilization_tolerance]
}

# PIN SIDES
proc edge_of { box die } {
  set distances [list \
    left [expr { [$box xMin] - [$die xMin] }] right [expr { [$die xMax] - [$box xMax] }] \
    bottom [expr { [$box yMin] - [$die yMin] }] top [expr { [$die yMax] - [$box yMax] }]]
  set best ""
  foreach { edge distance } $distances {
    if { $best eq "" || $distance < $nearest } { set best $edge; set nearest $distance }
  }
  return $best
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ne "SIGNAL" } { continue }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE" } {
    fail "pin $name is not placed"
    continue
  }
  foreach { pattern edge } $pin_edges($level) {
    if { [string match $pattern $name] } { break }
  }
  set actual [edge_of [[lindex $pins 0] getBBox] $die]
  if { $actual ne $edge } { fail "pin $name is on the $actual edge, not $edge" }
}

# CLOCK ROOT OF THE TILE
if { $level eq "qam_tile" } {
  set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set middle [expr { ([$die xMin] + [$die xMax]) / 2.0 }]
  set offset [expr { abs(([$clock_box xMin] + [$clock_box xMax]) / 2.0 - $middle) / $dbu }]
  if { $offset > 1.0 } { fail [format "clk pin is %.2f um from the middle of the port edge" $offset] }
  set gate [$block findInst u_root_gate.u_icg]
  if { $gate eq "NULL" } {
    fail "root clock gate u_root_gate.u_icg not found"
  } else {
    set gate_box [$gate getBBox]
    set distance [expr { (abs([$gate_box xMin] - [$clock_box xMin]) + abs([$gate_box yMin] - [$clock_box yMin])) / $dbu }]
    if { $distance > 5.0 } { fail [format "root clock gate is %.1f um from the clk pin" $distance] }
  }
}

# MACROS AND KEEP-OUTS
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } { lappend macros $inst }
}
set halo [expr { [info exists setting(MACRO_HALO)] ? $setting(MACRO_HALO) : 0 }]
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set allowed {}
  foreach { pattern orients } $orientations {
    if { [string match $pattern $master] } { set allowed $orients }
  }
  if { [$inst getOrient] ni $allowed } { fail "macro [$inst getName] stands in [$inst getOrient], not one of {$allowed}" }
  if { [$inst getPlacementStatus] ni { FIRM LOCKED FIXED COVER } } { fail "macro [$inst getName] is not fixed" }
}
if { $halo > 0 } {
  set margin [expr { round($halo * $dbu) }]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]] } { continue }
    # Centres are judged, since a globally placed cell may still lap over a blockage's edge.
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    foreach macro $macros {
      if { ![string match fake* [[$macro getMaster] getName]] } { continue }
      set keep [$macro getBBox]
      if { $x > [$keep xMin] - $margin && $x < [$keep xMax] + $margin &&
           $y > [$keep yMin] - $margin && $y < [$keep yMax] + $margin } {
        fail "cell [$inst getName] lies in the keep-out of [$macro getName]"
        break
      }
    }
  }
}

# TILE CHANNELS
if { $level eq "qam_top" } {
  set tiles {}
  foreach inst $macros {
    if { [[$inst getMaster] getName] eq "qam_tile" } { lappend tiles $inst }
  }
  foreach a $tiles {
    foreach b $tiles {
      set boxa [$a getBBox]
      set boxb [$b getBBox]
      set overlap_y [expr { min([$boxa yMax], [$boxb yMax]) - max([$boxa yMin], [$boxb yMin]) }]
      set gap [expr { ([$boxb xMin] - [$boxa xMax]) / $dbu }]
      if { $overlap_y > 0 && $gap > 0 && $gap < 3 * $target($level,channel) && $gap > $target($level,channel) } {
        fail [format "channel between [$a getName] and [$b getName] is %.2f um" $gap]
      }
    }
  }
  foreach inst $tiles {
    set north [expr { [[$inst getBBox] yMin] > ([$die yMin] + [$die yMax]) / 2 }]
    set wanted [expr { $north ? "R0" : "MX" }]
    if { [$inst getOrient] ne $wanted } { fail "tile [$inst getName] stands in [$inst getOrient], not $wanted" }
  }
}

# SCAN CHAINS
# A chain runs from scan_in[k] to scan_out[k] through SI and QN of scan flops, scan_in and scan_out of
# tiles, and D and Q of lockup latches.
set through {SDFH* {SI QN} DLL* {D Q} qam_tile {scan_in[0] scan_out[0] scan_in[1] scan_out[1]}}

proc driver_net { net } {
  while { $net ne "NULL" } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } { set driver [$iterm getInst] }
    }
    if { $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]] } { return $net }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}
set plain 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match DFFHQN* $master] } { incr plain }
  if { [string match SDFH* $master] } {
    incr scan_flops
    set enable [driver_net [[$inst findITerm SE] getNet]]
    if { $enable eq "NULL" || [lsearch -exact [lmap b [$enable getBTerms] { $b getName }] scan_en] < 0 } {
      fail "[$inst getName] has SE off scan_en"
    }
  }
}
if { $plain } { fail "$plain flops are not scan flops" }
# The loads of a net, also those behind the buffers and inverters that repair puts in.
proc loads { net } {
  set found {}
  set nets [list $net]
  while { [llength $nets] } {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      if { [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}
proc reaches_port { net name } {
  set nets [list $net]
  while { [llength $nets] } {
    set nets [lassign $nets current]
    if { $current eq "NULL" } { continue }
    if { [lsearch -exact [lmap b [$current getBTerms] { $b getName }] $name] >= 0 } { return 1 }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}

set stitched 0
for { set chain 0 } { $chain < $target($level,chains) } { incr chain } {
  set bterm [$block findBTerm scan_in\[$chain\]]
  set net [expr { $bterm eq "NULL" ? "NULL" : [$bterm getNet] }]
  set length 0
  set ends 0
  while { $net ne "NULL" && $length <= $scan_flops } {
    if { [reaches_port $net scan_out\[$chain\]] } {
      set ends 1
      break
    }
    set next "NULL"
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      foreach { pattern pairs } $through {
        if { ![string match $pattern [[$inst getMaster] getName]] } { continue }
        foreach { input output } $pairs {
          if { $pin eq $input } { set next [[$inst findITerm $output] getNet] }
        }
      }
      if { $next ne "NULL" } {
        if { [string match SDFH* [[$inst getMaster] getName]] } { incr length }
        break
      }
    }
    set net $next
  }
  if { !$ends } { fail "chain $chain does not run from scan_in\[$chain\] to scan_out\[$chain\]" }
  puts "Chain $chain: $length scan flops"
  incr stitched $length
}
if { $stitched != $scan_flops } { fail "$stitched of $scan_flops scan flops are on the chains" }

if { [llength $failures] } {
  puts "Layout check of $level: [llength $failures] failures"
  exit 1
}
puts "Layout check of $level passed"
