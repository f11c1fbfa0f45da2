if {![info exists ::env(DATABASES)] || [llength $::env(DATABASES)] == 0} {
  puts "STAGE CELLS FAIL: DATABASES names no database"
  exit 2
}
foreach path $::env(DATABASES) {
  if {![file isfile $path]} {
    puts "STAGE CELLS FAIL: no such database: $path"
    exit 2
  }
}

# KINDS BY NAME
# The first pattern that matches wins. The clock tree builder names its buffers clkbuf_*, and the clock
# attach script adds clk_sram_buffer_* and clk_register_delay_*.
set kinds {
  hold       {^hold\d}
  rebuffer   {^rebuffer\d}
  split      {^split\d}
  clone      {^clone\d}
  gate_clone {^gate_clone\d}
  load_slew  {^load_slew\d}
  max_length {^max_length\d}
  wire       {^wire\d}
  max_cap    {^max_cap\d}
  fanout     {^fanout\d}
  clock      {^(clkbuf|clkload|clknet|cts|clk_)}
  input      {^input\d}
  output     {^output\d}
  remap      {^remap\d}
  eco        {^eco_\d}
}
set columns [concat {stage} [dict keys $kinds] {synthesis macros physical total}]

set widths {}
foreach column $columns {
  lappend widths [expr {$column eq "stage" ? 29 : max(7, [string length $column] + 1)}]
}
proc row {widths values} {
  set line ""
  foreach width $widths value $values {
    if {$line eq ""} {
      append line [format "%-*s" $width $value]
    } else {
      append line [format "%*s" $width $value]
    }
  }
  puts $line
}
row $widths $columns

# COUNT EACH DATABASE
# A second read_db stops on a loaded design, so the database is cleared between files.
foreach path $::env(DATABASES) {
  read_db $path
  set block [ord::get_db_block]
  set counts [dict create]
  foreach column [lrange $columns 1 end] {
    dict set counts $column 0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr counts macros
    } elseif {[$inst isPhysicalOnly] || [regexp {^(FILLER|PHY_EDGE_ROW|TAP_|TAPCELL|DECAP)} [$inst getName]]} {
      dict incr counts physical
    } else {
      set name [string trimleft [$inst getName] "\\"]
      set kind synthesis
      foreach {candidate pattern} $kinds {
        if {[regexp $pattern $name]} {
          set kind $candidate
          break
        }
      }
      dict incr counts $kind
    }
    dict incr counts total
  }
  set values [list "[$block getName] [file rootname [file tail $path]]"]
  foreach column [lrange $columns 1 end] {
    lappend values [dict get $counts $column]
  }
  row $widths $values
  ord::clear
}
