# SCAN HOP WIRE
# For each level's final database: the scan hops (every net from a flop's or lockup latch's output, or a scan
# input port, to a scan flop's SI pin, through the buffers between them) counted with the half-perimeter of
# each such net and the hold buffers on them. A hop's first net also carries the flop's functional loads, which
# are counted with it. A report, which judges nothing: it stops if a database holds no scan flop, or a hop
# cannot be traced back to its source within 32 cells.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set nets {}
set buffers {}
set hops 0
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } { continue }
  set net [[$inst findITerm SI] getNet]
  if { $net eq "NULL" } { error "scan flop [$inst getName] has an open SI pin" }
  incr hops
  for { set depth 0 } { 1 } { incr depth } {
    if { $depth >= 32 } { error "scan hop into [$inst getName] not traced to its source" }
    dict set nets [$net getName] [$net getTermBBox]
    set driver ""
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } { set driver [$term getInst] }
    }
    if { $driver eq "" } { break }
    set master [[$driver getMaster] getName]
    if { ![regexp {^(BUF|HB)} $master] } { break }
    dict set buffers [$driver getName] $master
    set net [[$driver findITerm A] getNet]
  }
}
if { !$hops } { error "no scan flop in $::env(DATABASE)" }
set length 0
dict for {name box} $nets {
  set length [expr { $length + [$box dx] + [$box dy] }]
}
set hold 0
dict for {name master} $buffers {
  if { [string match HB* $master] || [string match hold* $name] } { incr hold }
}
puts [format "SCAN WIRE %s: %d hops, %d nets, %.1f mm of half-perimeter, %d buffers on them, %d of them hold buffers" \
  [$block getName] $hops [dict size $nets] [expr { $length / double($dbu) / 1000 }] [dict size $buffers] $hold]
