# Returns the scan twin of a flop master, or an empty string. SDFH has QN only, as the plain flops that
# synthesis is allowed to use.
proc scan_twin { master_name } {
  if { [regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master_name -> drive vt] } {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc scan_excluded { inst_name } {
  foreach pattern [expr { [info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : "" }] {
    if { [string match $pattern $inst_name] } { return 1 }
  }
  return 0
}
