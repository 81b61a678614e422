# Half-perimeter length of every signal net of a database, with the cell or
# port that drives it traced back through buffers and inverters, one net a
# line: length (um), source, net. Summed by flow/wire_sources.py.
# Usage: WIRE_DB=db.odb WIRE_OUT=file openroad -exit flow/wire_sources.tcl
read_db $::env(WIRE_DB)
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc net_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return "port:[$net getName]"
    }
    if {![regexp {__(clk)?(buf|inv|dlygate|dlymetal)[a-z0-9]*_[0-9]+$} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set input NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return [$driver getName]
    }
    set net $input
  }
  utl::error FLW 60 "no source within 64 repeaters of [$net getName]"
}

set out [open $::env(WIRE_OUT) w]
set count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  set box [$net getTermBBox]
  puts $out "[format %.1f [expr {([$box dx] + [$box dy]) / 1000.0}]] [net_source $net] [$net getName]"
  incr count
}
close $out
if {$count == 0} {
  utl::error FLW 61 "no signal nets in $::env(WIRE_DB)"
}
puts "wire: $count signal nets"
