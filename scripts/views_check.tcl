# The capture of report output in the caller's scope (capture_output.tcl).
source [file join [file dirname [file normalize [info script]]] capture_output.tcl]
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}

proc stop {text} {
  puts "FAIL: $text"
  puts "VIEWS CHECK FAIL"
  exit 2
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc optional {name} {
  expr {[info exists ::env($name)] ? $::env($name) : ""}
}

proc view {name} {
  set path $::views/$::level/$name
  if {![file isfile $path] || [file size $path] == 0} {
    stop "missing or empty view: $path"
  }
  return $path
}

proc read_files {command files} {
  foreach file $files {
    if {![file isfile $file]} {
      stop "missing input: $file"
    }
    if {[catch {$command $file} message]} {
      stop "$command $file: $message"
    }
  }
}

set views [setting VIEWS]
set level [setting LEVEL]
set corner [string tolower [setting CORNER]]
set check [setting CHECK]
set mode [setting MODE]
set blocks [optional BLOCKS]
if {$check ni {liberty timing}} {
  stop "CHECK must be liberty or timing, not $check"
}
if {$mode ni {func shift}} {
  stop "MODE must be func or shift, not $mode"
}
set lib_suffix [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
puts "views check: $level, $check, corner $corner, mode $mode"

# LIBERTY ALONE
# Each corner's view of the mode is read first in a session without any other library, as a receiving team would
# read it.
if {$check eq "liberty"} {
  set lib_file [view ${level}_$lib_suffix.lib]
  read_files read_liberty [list $lib_file]
  set cells [get_lib_cells -quiet */$level]
  if {[llength $cells] != 1} {
    stop "[file tail $lib_file] holds [llength $cells] cells named $level"
  }
  capture_output text { report_lib_cell [get_full_name $cells] }

  set ports {}
  set supplies {}
  set arcs {}
  set arc_count 0
  foreach line [split $text \n] {
    if {[regexp {^ (\S+) (input|output|inout)( \S+)?$} $line -> name direction]} {
      dict set ports $name $direction
    } elseif {[regexp {^ (\S+) (power|ground)$} $line -> name type]} {
      dict set supplies $name $type
    } elseif {[regexp {^ (\S+) -> (\S+)$} $line -> from to]} {
      dict set arcs $from 1
      dict set arcs $to 1
      incr arc_count
    } elseif {[regexp {^  [\^v] -> [\^v]$} $line] || [regexp {^  [A-Za-z]} $line]} {
      continue
    } elseif {[regexp {^(Cell|Library|File) } $line] || $line in {"" "Timing arcs"}} {
      continue
    } else {
      fail "unread line in the cell report: $line"
    }
  }
  puts "liberty: [dict size $ports] ports, $arc_count arc sets, supplies [dict keys $supplies]"
  if {![dict size $ports] || !$arc_count} {
    stop "[file tail $lib_file] has no ports or no arcs"
  }
  foreach {name type} {VDD power VSS ground} {
    if {![dict exists $supplies $name] || [dict get $supplies $name] ne $type} {
      fail "[file tail $lib_file] has no $type pin $name"
    }
  }
}

# LINK
# The netlist view is linked to the cell, SRAM and block LEF views, and the blocks inside are timed by their Liberty
# views of the mode alone.
set lefs [concat [setting TECH_LEF] [setting CELL_LEFS] [optional MACRO_LEFS]]
set libs [concat [setting CELL_LIBS] [optional MACRO_LIBS]]
foreach block $blocks {
  lappend lefs [file join $views $block $block.lef]
  lappend libs [file join $views $block ${block}_$lib_suffix.lib]
}
if {$check eq "liberty"} {
  lappend lefs [view $level.lef]
}
read_files read_lef $lefs
read_files read_liberty $libs
read_files read_verilog [list [view $level.v]]
if {[catch {link_design $level} message]} {
  stop "link_design $level: $message"
}
set boxes {}
foreach cell [get_cells *] {
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    lappend boxes [get_full_name $cell]
  }
}
if {[llength $boxes]} {
  stop "[llength $boxes] instances have no Liberty view, such as [lindex $boxes 0]"
}

# BLOCK PINS
# The link drops a connection that the block's LEF or Liberty view lacks, with a warning only, so the two views
# must agree and every pin of each copy must come out connected.
foreach block $blocks {
  set lib_pins [lmap pin [get_lib_pins -of_objects [get_lib_cells */$block]] { get_property $pin name }]
  set lef_pins {}
  foreach mterm [[[ord::get_db] findMaster $block] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend lef_pins [$mterm getName]
    }
  }
  if {[lsort $lib_pins] ne [lsort $lef_pins]} {
    fail "the LEF and Liberty views of $block differ in their signal pins ([llength $lef_pins] and [llength $lib_pins])"
  }
  set instances [get_cells -quiet * -filter "ref_name == $block"]
  set open {}
  foreach instance $instances {
    foreach pin [get_pins -of_objects $instance] {
      if {[get_nets -quiet -of_objects $pin] in {"" NULL}} {
        lappend open [get_full_name $pin]
      }
    }
  }
  puts "block $block: [llength $instances] instances by their views, [llength $open] pins unconnected"
  if {![llength $instances] || [llength $open]} {
    fail "$block has [llength $instances] instances and [llength $open] unconnected pins, such as [lindex $open 0]"
  }
}

if {$check eq "liberty"} {

  # LEF
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL" || $master eq ""} {
    stop "$level.lef holds no macro $level"
  }
  set pins {}
  set lef_supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set lef_supplies [$mterm getName] [$mterm getSigType]
    } else {
      lappend pins [$mterm getName]
    }
    if {![llength [$mterm getMPins]]} {
      fail "LEF pin [$mterm getName] has no shape"
    }
  }
  set obstructions [llength [$master getObstructions]]
  puts "lef: [llength $pins] signal pins, supplies [dict keys $lef_supplies], $obstructions obstructions"
  if {[lsort -stride 2 $lef_supplies] ne {VDD POWER VSS GROUND}} {
    fail "LEF supply pins are {$lef_supplies}, not VDD and VSS"
  }
  if {!$obstructions} {
    fail "LEF has no obstructions"
  }

  # PORTS
  set names [dict create Liberty [dict keys $ports] LEF $pins netlist [lmap port [get_ports *] { get_full_name $port }]]
  foreach {first second} {Liberty LEF LEF netlist netlist Liberty} {
    set missing {}
    foreach name [dict get $names $first] {
      if {$name ni [dict get $names $second]} {
        lappend missing $name
      }
    }
    if {[llength $missing]} {
      fail "[llength $missing] ports of the $first view are missing in the $second view, such as [lindex $missing 0]"
    }
  }

  # ARCS
  # A port may go without arcs only when the mode holds it by case analysis, when no cell reads it, or when the mode's
  # constraints name it only for its driving cell or load (ring_clk in shift mode, where test_mode selects clk).
  set stream [open [view ${level}_$mode.sdc]]
  set sdc_text [read $stream]
  close $stream
  set held [lmap {match name} [regexp -all -inline {set_case_analysis \S+ \[get_ports \{?([^\]\}]+)\}?\]} $sdc_text] {
    set name
  }]
  set constrained {}
  foreach line [split $sdc_text \n] {
    if {[regexp {^set_(driving_cell|load) } $line]} {
      continue
    }
    foreach {match names} [regexp -all -inline {\[get_ports \{?([^\]\}]+)\}?\]} $line] {
      foreach name $names {
        dict set constrained $name 1
      }
    }
  }
  set exempt {}
  set bare {}
  foreach name [dict keys $ports] {
    if {[dict exists $arcs $name]} {
      continue
    }
    set port [get_ports -quiet $name]
    set net [expr {[llength $port] ? [get_nets -quiet -of_objects $port] : ""}]
    if {$name in $held} {
      lappend exempt "$name (held)"
    } elseif {[dict get $ports $name] eq "input" && ($net in {"" NULL} || ![llength [get_pins -quiet -of_objects $net]])} {
      lappend exempt "$name (unread)"
    } elseif {![dict exists $constrained $name]} {
      lappend exempt "$name (not timed in $mode)"
    } else {
      lappend bare $name
    }
  }
  puts "ports without arcs, as expected: [llength $exempt]"
  foreach entry $exempt {
    puts "  $entry"
  }
  if {[llength $bare]} {
    fail "[llength $bare] ports have no arc, such as [lrange $bare 0 4]"
  }
}

# TIMING
if {$check eq "timing"} {
  read_files read_sdc [list [view ${level}_$mode.sdc]]
  read_files read_spef [list [view ${level}_$corner.spef]]

  # ANNOTATION
  # A driver whose net reaches no other pin needs no parasitics.
  capture_output annotation { report_parasitic_annotation -report_unannotated }
  set unannotated 0
  set counts 0
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
      incr counts
    } elseif {[regexp {^ {1,2}(\S+)$} $line -> name]} {
      set pin [get_pins -quiet $name]
      set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
      if {$net ni {"" NULL} && ([llength [get_pins -quiet -of_objects $net]] > 1 || [llength [get_ports -quiet -of_objects $net]])} {
        incr unannotated
      }
    } elseif {[string trim $line] ne ""} {
      fail "unread line in the annotation report: $line"
    }
  }
  if {$counts != 2} {
    fail "the annotation report has no count of unannotated drivers"
  }
  puts "annotation: $unannotated loaded drivers without full parasitics"
  if {$unannotated} {
    fail "$unannotated loaded drivers lack parasitics from ${level}_$corner.spef"
  }

  # SLACK
  puts ""
  puts [format "%-6s %12s %14s %10s" check "worst (ps)" "TNS (ps)" violators]
  set worst {}
  foreach {name side} {setup max hold min} {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    puts [format "%-6s %12.1f %14.1f %10d" $name $slack $total [sta::endpoint_violation_count $side]]
    if {$slack > 1e20} {
      fail "no $name check was timed"
    }
    dict set worst $name $slack
  }
  report_checks -path_delay max -group_path_count 1 -digits 1
  report_checks -path_delay min -group_path_count 1 -digits 1

  # BLOCK INPUTS
  # Paths into a block's input pins are timed by its Liberty view of the mode alone. The tiles' scan_en, for one, has
  # arcs in the shift views only.
  foreach block $blocks {
    set inputs [get_pins -of_objects [get_cells * -filter "ref_name == $block"] -filter "direction == input"]
    foreach {name side} {setup max hold min} {
      capture_output text { report_checks -path_delay $side -to $inputs -format end -digits 1 }
      if {[regexp -line {^(\S+) \(\S+\) +-?[0-9.]+ +-?[0-9.]+ +(-?[0-9.]+) } $text -> pin slack]} {
        puts "block $block inputs: worst $name $slack ps at $pin"
      } else {
        fail "no $name path into the inputs of $block"
      }
    }
  }

  # FLAT COMPARISON
  # The flat figures come from the flat timing script's log of the same corner and mode.
  if {[info exists ::env(FLAT_LOG)]} {
    set flat_log $::env(FLAT_LOG)
    if {![file isfile $flat_log]} {
      stop "no flat timing log: $flat_log"
    }
    set stream [open $flat_log]
    set flat_text [read $stream]
    close $stream
    puts ""
    puts [format "%-6s %12s %12s %12s" check "views (ps)" "flat (ps)" "difference"]
    foreach name {setup hold} {
      if {![regexp -line "^$name +(-?\[0-9.\]+) +" $flat_text -> flat]} {
        fail "no $name figure in $flat_log"
        continue
      }
      set slack [dict get $worst $name]
      puts [format "%-6s %12.1f %12.1f %12.1f" $name $slack $flat [expr {$slack - $flat}]]
    }
  }
}

# VERDICT
puts ""
if {[llength $failures]} {
  puts "[llength $failures] misses"
  puts "VIEWS CHECK FAIL"
  exit 1
}
puts "VIEWS CHECK PASS"
