# The capture of report output in the caller's scope (capture_output.tcl).
source [file join [file dirname [file normalize [info script]]] capture_output.tcl]
set start_time [clock milliseconds]
set step_time $start_time
set step_times {}

proc step_done {step} {
  set now [clock milliseconds]
  lappend ::step_times [list $step [expr {($now - $::step_time) / 1000.0}]]
  puts [format "power: %s took %.1f s" $step [expr {($now - $::step_time) / 1000.0}]]
  set ::step_time $now
}

# LIBRARIES
# The macros have typical views only, so the same file stands in at both corners.
define_corners ss tt
foreach lib $::env(POWER_LIBS_SS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(POWER_LIBS_TT) {
  read_liberty -corner tt $lib
}
foreach lib $::env(POWER_MACRO_LIBS) {
  read_liberty -corner ss $lib
  read_liberty -corner tt $lib
}
step_done liberty

# DESIGN
# The final netlists of both levels are linked flat, with each tile copy under its instance. The SDC comes before the
# parasitics, so that its port loads are part of the annotated nets. The top's SPEF is read first, because a tile's
# port net joins the network of the top net that it meets, and a later read of the top would drop that part.
read_verilog $::env(POWER_TOP_NETLIST)
read_verilog $::env(POWER_TILE_NETLIST)
link_design $::env(POWER_TOP_MODULE)
set tiles [get_cells -quiet * -filter "ref_name == $::env(POWER_TILE_MODULE)"]
if {[llength $tiles] != 8} {
  error "[llength $tiles] instances of $::env(POWER_TILE_MODULE) in $::env(POWER_TOP_MODULE), not 8"
}
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
step_done netlists
read_spef $::env(POWER_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(POWER_TILE_SPEF)
}
step_done parasitics

# Up to 1,000 drivers may lack parasitics, because adder outputs that drive nothing are left out of some
# extractions. A tile copy without its SPEF leaves about 20,000.
capture_output annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers\.} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers\.} $annotation -> partial]} {
  error "unread annotation report: $annotation"
}
puts "power: $unannotated drivers without parasitics, $partial partly annotated"
if {$unannotated + $partial > 1000} {
  error "$unannotated drivers without parasitics and $partial partly annotated"
}

# CELLS BY REGION
# Each tile copy is the sum of its cells, and the top keeps the rest. SRAM power comes from the specification's
# rule, so the macros are left out of the logic figures.
set sram_cells $::env(POWER_SRAM_CELLS)
set tile_names [lmap tile $tiles {get_full_name $tile}]
set region_cells [dict create top {}]
set sram_instances {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set master [get_property $cell ref_name]
  if {$master in $sram_cells} {
    lappend sram_instances [get_full_name $cell]
    continue
  }
  set region top
  if {[regexp {^([^/]+)/} [get_full_name $cell] -> part] && $part in $tile_names} {
    set region $part
  }
  dict lappend region_cells $region $cell
}

# PER-INSTANCE REPORT
# POWER_INSTANCES names WINDOW:REGION:CORNER triples whose cells are each written with their three components.
set instance_lists [expr {[info exists ::env(POWER_INSTANCES)] ? $::env(POWER_INSTANCES) : ""}]

# POWER PER WORKLOAD AND CORNER
# Every pin takes its activity from the gate-level simulation of the same netlists. A pin that the file does not
# name keeps no default: it is counted, listed and fails the run.
set result [open $::env(POWER_RESULT) w]
foreach name $sram_instances {
  puts $result "sram $name [get_property [get_cells $name] ref_name]"
}
foreach file_name [list $::env(POWER_ACTIVITY)] {
  set label [file rootname [file tail $file_name]]
  read_saif -scope $::env(POWER_SCOPE) $file_name
  capture_output annotation { report_activity_annotation -report_unannotated }
  if {![regexp {(?n)^saif\s+(\d+)\s*$} $annotation -> annotated]
      || ![regexp {(?n)^unannotated\s+(\d+)\s*$} $annotation -> missing]} {
    error "unread activity annotation report: [string range $annotation 0 400]"
  }
  set listing [open [file join [file dirname $::env(POWER_RESULT)] "$label.unannotated"] w]
  puts $listing $annotation
  close $listing
  puts $result [list annotation $label $annotated $missing]
  puts "power: $label, $annotated pins from the activity file, $missing without"
  step_done "annotation $label"

  foreach corner {ss tt} {
    set sta_corner [sta::find_scene $corner]
    report_power -scene $corner
    dict for {region cells} $region_cells {
      set internal 0.0
      set switching 0.0
      set leakage 0.0
      set listing ""
      if {"$label:$region:$corner" in $instance_lists} {
        set listing [open [file join [file dirname $::env(POWER_RESULT)] "$label.$region.$corner.instances.tsv"] w]
        puts $listing "instance\tcell\tinternal_w\tswitching_w\tleakage_w"
      }
      foreach cell $cells {
        lassign [sta::instance_power $cell $sta_corner] cell_internal cell_switching cell_leakage
        set internal [expr {$internal + $cell_internal}]
        set switching [expr {$switching + $cell_switching}]
        set leakage [expr {$leakage + $cell_leakage}]
        if {$listing ne ""} {
          puts $listing "[get_full_name $cell]\t[get_property $cell ref_name]\t$cell_internal\t$cell_switching\t$cell_leakage"
        }
      }
      if {$listing ne ""} {
        close $listing
      }
      set total [expr {$internal + $switching + $leakage}]
      puts $result "power $label.$region $corner $internal $switching $leakage $total"
    }
    step_done "power $label $corner"
  }
}
foreach entry $step_times {
  lassign $entry step seconds
  puts $result "time $seconds $step"
}
close $result
