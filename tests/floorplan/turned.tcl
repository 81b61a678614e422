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
set box [$turned getBBox]
$turned setPlacementStatus PLACED
$turned setOrient R180
$turned setLocation [$box xMin] [$box yMin]
$turned setPlacementStatus FIRM
write_db $build_dir/turned.odb
