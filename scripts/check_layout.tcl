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
  qam_top,tiles            8
}
set utilization_tolerance 3.0
set orientations {fakeram7_* {R0 MY} fakeregfile_* {R0 MY} qam_tile {R0 MX}}
set pin_edges(qam_tile) {* bottom}
set pin_edges(qam_top) {s_axis_frame_* left m_axis_merge_* right clk bottom ring_* bottom * bottom}
set level $::env(LEVEL)

set failures {}
proc fail { text } {
  lappend ::failures $text
  puts "FAIL: $text"
}

# DESIGN
foreach file [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(DEF)] {
  if { ![file readable $file] } {
    puts "FAIL: cannot read $file"
    exit 1
  }
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]

# A test case edits the layout here, to show that the check fails on it. The edit runs in a scope of its
# own, so that its variables cannot change the check's.
if { [info exists ::env(DEF_EDIT)] && $::env(DEF_EDIT) ne "" } {
  puts "Edit: $::env(DEF_EDIT)"
  apply {{ file } { source $file }} $::env(DEF_EDIT)
}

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
# The target holds for the placed netlist. The clock tree and the repairs after placement add cells, so the
# routed layout's figure is only reported.
set stage [expr { [info exists ::env(STAGE)] ? $::env(STAGE) : "placed" }]
if { $stage ni {placed final} } { fail "stage $stage is neither placed nor final" }
if { $stage eq "placed" && [info exists target($level,utilization)] &&
     abs($utilization - $target($level,utilization)) > $utilization_tolerance } {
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
array set matched {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ne "SIGNAL" } { continue }
  set name [$bterm getName]
  foreach { pattern edge } $pin_edges($level) {
    if { [string match $pattern $name] } { break }
  }
  incr matched($pattern)
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE" } {
    fail "pin $name is not placed"
    continue
  }
  set actual [edge_of [[lindex $pins 0] getBBox] $die]
  if { $actual ne $edge } { fail "pin $name is on the $actual edge, not $edge" }
}
# Every group must hold a pin, so that a renamed port cannot slip past its edge.
foreach { pattern edge } $pin_edges($level) {
  if { ![info exists matched($pattern)] } { fail "no pin matches $pattern" }
  puts "Pins $pattern: [expr { [info exists matched($pattern)] ? $matched($pattern) : 0 }] on the $edge edge"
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
# A channel is the gap between two tiles that face each other with no other macro between them. The band of
# SRAMs between the tile rows is therefore no channel.
proc between { low high box axis } {
  if { $axis eq "x" } { return [expr { [$box xMin] < $high && [$box xMax] > $low }] }
  return [expr { [$box yMin] < $high && [$box yMax] > $low }]
}
if { $level eq "qam_top" } {
  if { $setting(TILE_CHANNEL) > $target($level,channel) } {
    fail "TILE_CHANNEL is $setting(TILE_CHANNEL) um, above $target($level,channel) um"
  }
  set tiles {}
  foreach inst $macros {
    if { [[$inst getMaster] getName] eq "qam_tile" } { lappend tiles $inst }
  }
  if { [llength $tiles] != $target($level,tiles) } {
    fail "[llength $tiles] tiles, not $target($level,tiles)"
  }
  set channels 0
  foreach a $tiles {
    set boxa [$a getBBox]
    foreach b $tiles {
      if { $a eq $b } { continue }
      set boxb [$b getBBox]
      if { [$boxa xMin] < [$boxb xMax] && [$boxb xMin] < [$boxa xMax] &&
           [$boxa yMin] < [$boxb yMax] && [$boxb yMin] < [$boxa yMax] } {
        if { [string compare [$a getName] [$b getName]] < 0 } { fail "tiles [$a getName] and [$b getName] overlap" }
        continue
      }
      # Only pairs with b east or north of a, which counts each channel once
      set overlap_y [expr { min([$boxa yMax], [$boxb yMax]) - max([$boxa yMin], [$boxb yMin]) }]
      set overlap_x [expr { min([$boxa xMax], [$boxb xMax]) - max([$boxa xMin], [$boxb xMin]) }]
      if { $overlap_y > 0 && [$boxb xMin] >= [$boxa xMax] } {
        set gap_low [$boxa xMax]
        set gap_high [$boxb xMin]
        set across x
        set side_low [expr { max([$boxa yMin], [$boxb yMin]) }]
        set side_high [expr { min([$boxa yMax], [$boxb yMax]) }]
      } elseif { $overlap_x > 0 && [$boxb yMin] >= [$boxa yMax] } {
        set gap_low [$boxa yMax]
        set gap_high [$boxb yMin]
        set across y
        set side_low [expr { max([$boxa xMin], [$boxb xMin]) }]
        set side_high [expr { min([$boxa xMax], [$boxb xMax]) }]
      } else {
        continue
      }
      set blocked 0
      foreach inst $macros {
        if { $inst eq $a || $inst eq $b } { continue }
        set box [$inst getBBox]
        set along [expr { $across eq "x" ? "y" : "x" }]
        if { [between $gap_low $gap_high $box $across] && [between $side_low $side_high $box $along] } {
          set blocked 1
          break
        }
      }
      if { $blocked } { continue }
      incr channels
      set width [expr { ($gap_high - $gap_low) / $dbu }]
      puts [format "Channel %s to %s: %.2f um" [$a getName] [$b getName] $width]
      if { $width > $target($level,channel) } {
        fail [format "channel between %s and %s is %.2f um, above %.1f um" [$a getName] [$b getName] $width $target($level,channel)]
      }
    }
  }
  if { $channels == 0 && [llength $tiles] > 1 } { fail "no channel found between the tiles" }
  foreach inst $tiles {
    set north [expr { [[$inst getBBox] yMin] > ([$die yMin] + [$die yMax]) / 2 }]
    set wanted [expr { $north ? "R0" : "MX" }]
    if { [$inst getOrient] ne $wanted } { fail "tile [$inst getName] stands in [$inst getOrient], not $wanted" }
  }
}

# SCAN CHAINS
# Repair puts buffers and inverters on the scan enable and between chained flops, among them the CKINVDC
# inverters that timing repair puts on flop outputs, so both are traced through every such cell by its A and
# Y pins, counting inversions.
set buffers {BUF* HB*}
set inverters {INV* CKINV*}
set chain_elements {
  SDFH*    {SI {QN 1}}
  DLL*     {D {Q 0}}
  qam_tile {scan_in[0] {scan_out[0] 0} scan_in[1] {scan_out[1] 0}}
}

proc inversion_of { inst } {
  set master [[$inst getMaster] getName]
  foreach pattern $::buffers {
    if { [string match $pattern $master] } { return 0 }
  }
  foreach pattern $::inverters {
    if { [string match $pattern $master] } { return 1 }
  }
  return -1
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return [$iterm getInst] }
  }
  return NULL
}

# The source of a net behind buffers and inverters, as {source inversions}
proc source_of { net } {
  set inversions 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net eq "NULL" } { return [list "an open pin" $inversions] }
    set ports [lmap bterm [$net getBTerms] { $bterm getName }]
    if { [llength $ports] } { return [list "port [lindex $ports 0]" $inversions] }
    set driver [driver_of $net]
    if { $driver eq "NULL" } { return [list "undriven net [$net getName]" $inversions] }
    set inverts [inversion_of $driver]
    if { $inverts < 0 } { return [list "[$driver getName] ([[$driver getMaster] getName])" $inversions] }
    incr inversions $inverts
    set net [[$driver findITerm A] getNet]
  }
  return [list "a loop of buffers" $inversions]
}

# Scan inputs behind a net, through buffers and inverters, as {inst pin inversions}, and the scan outputs
# that the net reaches, as {port inversions}
proc scan_loads { net } {
  set found {}
  set ports {}
  set queue [list [list $net 0]]
  set seen {}
  while { [llength $queue] } {
    set queue [lassign $queue entry]
    lassign $entry current inversions
    if { [dict exists $seen $current] } { continue }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if { [string match scan_out* [$bterm getName]] } { lappend ports [list [$bterm getName] $inversions] }
    }
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set inverts [inversion_of $inst]
      if { $inverts >= 0 } {
        set output [[$inst findITerm Y] getNet]
        if { $output ne "NULL" } { lappend queue [list $output [expr { $inversions + $inverts }]] }
        continue
      }
      foreach { pattern pins } $::chain_elements {
        if { [string match $pattern [[$inst getMaster] getName]] && [dict exists $pins $pin] } {
          lappend found [list $inst $pin $inversions]
        }
      }
    }
  }
  return [list $found $ports]
}

# SCAN ENABLE
# The scan enable of every scan flop, clock gate and tile must be scan_en behind buffers and an even
# number of inverters.
set plain 0
set scan_flops 0
set clock_gates 0
set tile_count 0
set enable_faults {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match DFF* $master] } { incr plain }
  if { [string match SDFH* $master] } {
    incr scan_flops
    set pin SE
  } elseif { [string match ICG* $master] } {
    incr clock_gates
    set pin SE
  } elseif { $master eq "qam_tile" } {
    incr tile_count
    set pin scan_en
  } else {
    continue
  }
  lassign [source_of [[$inst findITerm $pin] getNet]] source inversions
  if { $source ne "port scan_en" } {
    lappend enable_faults "[$inst getName]/$pin comes from $source"
  } elseif { $inversions % 2 } {
    lappend enable_faults "[$inst getName]/$pin is scan_en inverted $inversions times"
  }
}
if { $plain } { fail "$plain flops are not scan flops" }
if { [llength $enable_faults] } {
  foreach fault [lrange $enable_faults 0 9] { puts "  $fault" }
  fail "[llength $enable_faults] scan enable pins are not scan_en, first [lindex $enable_faults 0]"
}
puts "Scan enable: $scan_flops scan flops, $clock_gates clock gates, $tile_count tiles, [llength $enable_faults] faults"

# CHAINS
# A chain runs from scan_in[k] to scan_out[k] through SI and QN of scan flops, D and Q of lockup latches,
# and at the top through one scan chain of a tile.
set ports_in 0
set ports_out 0
foreach bterm [$block getBTerms] {
  if { [string match {scan_in\[*\]} [$bterm getName]] } { incr ports_in }
  if { [string match {scan_out\[*\]} [$bterm getName]] } { incr ports_out }
}
if { $ports_in != $target($level,chains) || $ports_out != $target($level,chains) } {
  fail "$ports_in scan inputs and $ports_out scan outputs, not $target($level,chains) chains"
}
set stitched 0
set used {}
for { set chain 0 } { $chain < $target($level,chains) } { incr chain } {
  set bterm [$block findBTerm scan_in\[$chain\]]
  set net [expr { $bterm eq "NULL" ? "NULL" : [$bterm getNet] }]
  set length 0
  set inversions 0
  set passed {}
  set visited {}
  set fault ""
  while { $fault eq "" } {
    if { $net eq "NULL" } {
      set fault "is open after $length scan flops"
      break
    }
    lassign [scan_loads $net] found ports
    if { [llength $ports] } {
      lassign [lindex $ports 0] end through
      if { [llength $ports] > 1 } {
        set fault "reaches [llength $ports] scan outputs after $length scan flops"
      } elseif { $end ne "scan_out\[$chain\]" } {
        set fault "runs to $end after $length scan flops"
      }
      incr inversions $through
      break
    }
    if { [llength $found] == 0 } {
      set fault "breaks after $length scan flops at net [$net getName]"
      break
    }
    if { [llength $found] > 1 } {
      set names [lmap entry [lrange $found 0 3] { string cat [[lindex $entry 0] getName] / [lindex $entry 1] }]
      set fault "forks after $length scan flops into [join $names {, }]"
      break
    }
    lassign [lindex $found 0] inst pin through
    if { [dict exists $visited $inst] } {
      set fault "loops back to [$inst getName] after $length scan flops"
      break
    }
    dict set visited $inst 1
    set master [[$inst getMaster] getName]
    foreach { pattern pins } $chain_elements {
      if { [string match $pattern $master] } { lassign [dict get $pins $pin] output inverts }
    }
    incr inversions [expr { $through + $inverts }]
    if { [string match SDFH* $master] } { incr length }
    if { [[$inst getMaster] isBlock] } {
      set key [$inst getName]/$pin
      if { [dict exists $used $key] } { fail "tile chain $key is on chains [dict get $used $key] and $chain" }
      dict set used $key $chain
      lappend passed $key
    }
    set net [[$inst findITerm $output] getNet]
  }
  if { $fault ne "" } { fail "chain $chain $fault" }
  set polarity [expr { $inversions % 2 ? "inverting" : "not inverting" }]
  if { [llength $passed] } {
    puts "Chain $chain: $length scan flops and tile chain [join $passed {, }], $polarity outside the tiles"
  } else {
    puts "Chain $chain: $length scan flops, $polarity"
  }
  incr stitched $length
}

# Every tile chain is on exactly one top chain.
foreach inst $macros {
  if { [[$inst getMaster] getName] ne "qam_tile" } { continue }
  foreach iterm [$inst getITerms] {
    set key [$inst getName]/[[$iterm getMTerm] getName]
    if { [string match scan_in* [[$iterm getMTerm] getName]] && ![dict exists $used $key] } {
      fail "tile chain $key is on no chain"
    }
  }
}
if { $stitched != $scan_flops } { fail "$stitched of $scan_flops scan flops are on the chains" }

if { [llength $failures] } {
  puts "Layout check of $level: [llength $failures] failures"
  exit 1
}
puts "Layout check of $level passed"
