# A copy of the placed block with FDB1 turned upside down and one capture
# flop of BUF2 moved 150 um into the field, which the check must reject.
source flow/common.tcl

read_db $build_dir/place.odb
set turned ""
foreach inst [sram_instances] {
  if {[regexp {(^|[./])u_fdb1([./]|$)} [$inst getName]]} {
    set turned $inst
  }
}
if {$turned eq ""} {
  puts "turned: no FDB1 SRAM"
  exit 1
}
set before [$turned getBBox]
set x0 [$before xMin]
set y0 [$before yMin]
$turned setPlacementStatus PLACED
$turned setOrient R180
set after [$turned getBBox]
lassign [$turned getLocation] x y
$turned setLocation [expr {$x + $x0 - [$after xMin]}] [expr {$y + $y0 - [$after yMin]}]
$turned setPlacementStatus FIRM

set moved ""
foreach {flop pins} [sram_neighbours] {
  set iterm [lindex $pins 0]
  if {[regexp {(^|[./])u_buf2([./]|$)} [[$iterm getInst] getName]] && [regexp {^dout0} [[$iterm getMTerm] getName]]} {
    set moved $flop
    break
  }
}
if {$moved eq ""} {
  puts "turned: no capture flop of BUF2"
  exit 1
}
lassign [$moved getLocation] x y
$moved setLocation $x [expr {$y + [um 150.0]}]
puts "turned: [$moved getName] moved 150 um north"

write_db $build_dir/turned.odb
