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

save_image -width $width $::env(OUT)
if {![file exists $::env(OUT)]} {
  puts "LAYOUT PICTURE FAIL: no picture written"
  exit 1
}
puts "LAYOUT PICTURE $::env(OUT)"
