# A copy of the placed block with FDB1 turned upside down, which the check
# must reject.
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
write_db $build_dir/turned.odb
