# TARGETS
array set target {
  qam_tile,square      1
  qam_tile,utilization 58
  qam_top,square       0
  qam_top,tile         qam_tile
  qam_top,channel      12.0
}
set level $::env(LEVEL)
if { ![info exists target($level,square)] } {
  puts "FLOORPLAN FAIL: no targets for level $level"
  exit 1
}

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
if { $block eq "NULL" || [llength [$block getInsts]] == 0 } {
  puts "FLOORPLAN FAIL: $::env(DEF) holds no placed design"
  exit 1
}
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
proc um { value } { return [expr { $value / $::dbu }] }

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
puts [format "%-28s %12s" figure value]
puts [format "%-28s %12.3f" "die width (um)" $die_width]
puts [format "%-28s %12.3f" "die height (um)" $die_height]
puts [format "%-28s %12.1f" "die area (um2)" [expr { $die_width * $die_height }]]
puts [format "%-28s %12.3f" "core width (um)" [um [$core dx]]]
puts [format "%-28s %12.3f" "core height (um)" [um [$core dy]]]
puts [format "%-28s %12.1f" "core area (um2)" $core_area]
if { $target($level,square) && ([$die dx] != [$die dy] || [$core dx] != [$core dy]) } {
  fail [format "outline is %.3f x %.3f um and core %.3f x %.3f um, not square" \
    $die_width $die_height [um [$core dx]] [um [$core dy]]]
}

# UTILIZATION
# Standard cells, taps and macros over the core, the rule of the sign-off placement figure. Fill and
# decap cells are left out.
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    lappend macros $inst
  } elseif { [string match TAPCELL* $name] || [$master getType] eq "CORE_WELLTAP" } {
    set tap_area [expr { $tap_area + $area }]
  } elseif { ![regexp {^(FILLER|DECAP)} $name] && [$master getType] ne "CORE_SPACER" } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set utilization [expr { 100.0 * ($cell_area + $tap_area + $macro_area) / $core_area }]
puts [format "%-28s %12.1f" "standard cells (um2)" $cell_area]
puts [format "%-28s %12.1f" "tap cells (um2)" $tap_area]
puts [format "%-28s %12.1f" "macros (um2)" $macro_area]
puts [format "%-28s %12.2f" "utilization (%)" $utilization]
if { [info exists target($level,utilization)] } {
  puts [format "%-28s %12s" "utilization target (%)" $target($level,utilization)]
}
puts [format "%-28s %12s" "square" [expr { [$die dx] == [$die dy] ? "yes" : "no" }]]

# CHANNELS
# Two macros face each other across a channel when their spans overlap and no third macro stands between
# them. Only a channel between two tiles has a limit.
proc kind_of { inst } {
  return [expr { [[$inst getMaster] getName] eq $::target($::level,tile) ? "tile" : "SRAM" }]
}
proc plain { inst } { return [string map {\\ ""} [$inst getName]] }
proc blocked { xmin ymin xmax ymax skip } {
  foreach inst $::macros {
    if { $inst in $skip } { continue }
    set box [$inst getBBox]
    if { [$box xMin] < $xmax && [$box xMax] > $xmin && [$box yMin] < $ymax && [$box yMax] > $ymin } { return 1 }
  }
  return 0
}

if { [info exists target($level,channel)] } {
  set rows {}
  foreach a $macros {
    set boxa [$a getBBox]
    foreach direction { east north } {
      foreach b $macros {
        if { $a eq $b } { continue }
        set boxb [$b getBBox]
        if { $direction eq "east" } {
          set overlap [expr { min([$boxa yMax], [$boxb yMax]) - max([$boxa yMin], [$boxb yMin]) }]
          set distance [expr { [$boxb xMin] - [$boxa xMax] }]
          set between [list [$boxa xMax] [expr { max([$boxa yMin], [$boxb yMin]) }] \
                            [$boxb xMin] [expr { min([$boxa yMax], [$boxb yMax]) }]]
        } else {
          set overlap [expr { min([$boxa xMax], [$boxb xMax]) - max([$boxa xMin], [$boxb xMin]) }]
          set distance [expr { [$boxb yMin] - [$boxa yMax] }]
          set between [list [expr { max([$boxa xMin], [$boxb xMin]) }] [$boxa yMax] \
                            [expr { min([$boxa xMax], [$boxb xMax]) }] [$boxb yMin]]
        }
        if { $overlap <= 0 || $distance < 0 } { continue }
        if { [blocked {*}$between [list $a $b]] } { continue }
        lappend rows [list [kind_of $a]-[kind_of $b] $direction [plain $a] [plain $b] [um $distance]]
      }
    }
  }

  # A macro side that faces no macro faces the core edge.
  foreach a $macros {
    set box [$a getBBox]
    set sides [list \
      west  [expr { [$box xMin] - [$core xMin] }] [list [$core xMin] [$box yMin] [$box xMin] [$box yMax]] \
      east  [expr { [$core xMax] - [$box xMax] }] [list [$box xMax] [$box yMin] [$core xMax] [$box yMax]] \
      south [expr { [$box yMin] - [$core yMin] }] [list [$box xMin] [$core yMin] [$box xMax] [$box yMin]] \
      north [expr { [$core yMax] - [$box yMax] }] [list [$box xMin] [$box yMax] [$box xMax] [$core yMax]]]
    foreach { side distance between } $sides {
      if { $distance > 0 && ![blocked {*}$between [list $a]] } {
        lappend rows [list [kind_of $a]-edge $side [plain $a] core [um $distance]]
      }
    }
  }

  puts ""
  puts [format "%-10s %-6s %-46s %-46s %10s" channel side from to "width (um)"]
  set tile_channels 0
  foreach row [lsort -index 0 $rows] {
    lassign $row kind side from to width
    puts [format "%-10s %-6s %-46s %-46s %10.3f" $kind $side $from $to $width]
    if { $kind eq "tile-tile" } {
      incr tile_channels
      if { $width > $target($level,channel) } {
        fail [format "channel between %s and %s is %.3f um, over %.1f um" $from $to $width $target($level,channel)]
      }
    }
  }
  if { $tile_channels == 0 } { fail "no channel between two $target($level,tile) instances was found" }
  puts "Channels between tiles: $tile_channels"
}

if { [llength $failures] } {
  puts "FLOORPLAN FAIL: $level, [llength $failures] failures"
  exit 1
}
puts "FLOORPLAN PASS: $level"
