# Layout picture of a placed or routed level, from its DEF, for the README and run records.
# Environment: DEF, OUT, TECH_LEF, CELL_LEFS (space separated), optional WIDTH in pixels.

foreach name {DEF OUT TECH_LEF CELL_LEFS} {
  if {![info exists ::env($name)]} {
    puts "LAYOUT PICTURE FAIL: $name is not set"
    exit 1
  }
}

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set width 900
if {[info exists ::env(WIDTH)]} {
  set width $::env(WIDTH)
}

# VIEW
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible true

# Wires can be left out, so that the placed cells show.
if {[info exists ::env(WIRES)] && $::env(WIRES) eq "0"} {
  gui::set_display_controls "Nets/*" visible false
}

# HIGHLIGHT
# Cells whose names match HIGHLIGHT are drawn in the first highlight colour, and AREA (x0 y0 x1 y1 in um)
# limits the picture to a window around them.
if {[info exists ::env(HIGHLIGHT)] && $::env(HIGHLIGHT) ne ""} {
  set count [select -type Inst -name $::env(HIGHLIGHT) -highlight 0]
  if {$count == 0} {
    puts "LAYOUT PICTURE FAIL: no cell matches $::env(HIGHLIGHT)"
    exit 1
  }
  puts "highlighted $count cells"
}
if {[info exists ::env(AREA)] && $::env(AREA) ne ""} {
  save_image -area $::env(AREA) -width $width $::env(OUT)
} else {
  save_image -width $width $::env(OUT)
}
if {![file exists $::env(OUT)]} {
  puts "LAYOUT PICTURE FAIL: no picture written"
  exit 1
}
puts "LAYOUT PICTURE $::env(OUT)"
