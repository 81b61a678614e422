# Writes each signal net's half-perimeter length (um, from cell centres and
# port boxes), its pin count, its driver's master and the named units among
# its cells, one net a line, to judge where a placement's wire goes.
# Reads $build_dir/$env(NET_STAGE).odb (default place) and writes
# $build_dir/net_lengths.txt; flow/net_lengths.py sums it.
source [file join [file dirname [info script]] common.tcl]

set stage [expr {[info exists ::env(NET_STAGE)] ? $::env(NET_STAGE) : "place"}]
read_db $build_dir/$stage.odb
set block [ord::get_db_block]
set out [open $build_dir/net_lengths.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set xs {}; set ys {}; set driver port; set units {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$iterm isOutputSignal]} {
      set driver [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] ""]
    }
    if {[regexp {^([a-z_]+(\\\[[0-9]+\\\])?[./][a-z_]+)} [$inst getName] -> unit]} {
      lappend units [regsub -all {\\\[[0-9]+\\\]} $unit {[]}]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} continue
  set xs [lsort -integer $xs]; set ys [lsort -integer $ys]
  set length [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / 1000.0}]
  set units [lsort -unique $units]
  puts $out "[$net getName] [llength $xs] $length $driver [expr {[llength $units] ? [join $units ,] : "-"}]"
}
close $out
