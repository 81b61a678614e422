source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] fanout.tcl]

read_db $build_dir/pdn.odb
set block [ord::get_db_block]
load_libraries
read_constraints func
set_parasitic_estimates
set_dont_use $place_dont_use

# conb_1 abutting some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# High-fanout nets are held out of global placement and get their buffer
# trees from the placed cells afterwards.
set held [detach_high_fanout $fanout_limit]
global_placement -skip_nesterov_place -density $placement_density

# Timing-driven placement is left off. Its resizer step rebuffered 9,700 of
# 97,236 driver pins in 15 minutes, over two hours for each of its two steps.
# Routability-driven placement inflates cells where its congestion estimate
# overflows. Without the mode the PSFP stream table overflowed three times as
# much; with its estimate taken from the global router
# (placement_routability_grt) it inflated the cells by 18% and left the
# longest wires and the most overflow of the placements tried
# (runs/route_pass2.rst).
set modes {}
if {$placement_routability_driven} {
  lappend modes -routability_driven
  if {$placement_routability_grt} {
    lappend modes -routability_use_grt
    foreach {layer adjustment} $route_layer_adjustment {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
}
if {$placement_timing_driven} {
  lappend modes -timing_driven
}
# partial blockage over the centre
# The PSFP table and the FDB's flag bits overflowed the global route in the
# centre. A blockage that only the global placer sees keeps part of that
# area free of cells, so that they spread over more rows: 722 of overflow
# against 1,952 without it (runs/route_pass4.rst).
set centre_blockage {}
if {[llength $placement_centre_blockage]} {
  lassign $placement_centre_blockage x0 y0 x1 y1
  set centre_blockage [odb::dbBlockage_create $block [um $x0] [um $y0] [um $x1] [um $y1]]
  $centre_blockage setMaxDensity $placement_centre_density
}
global_placement -skip_initial_place {*}$modes -density $placement_density \
  -pad_left $placement_padding -pad_right $placement_padding
if {$centre_blockage ne ""} {
  odb::dbBlockage_destroy $centre_blockage
}

# port slices
# The placement draws each port's MII side west, towards the relay, and its
# port clocks then crossed the die. The registers and clock gates of each
# port's receive and transmit clocks, found by tracing their clock pins to
# the root muxes, move to a slice of the port band beside the buffer row gap
# that their pins come through, even ports west of the gap's middle and odd
# ports east of it, in their order in x and in y. They stay fixed while the
# rest is placed again around them, in the placer's plain mode: with the
# routability mode and the registers fixed from the start the placement had
# not converged after 3,900 iterations. The placer's regions read the fixed
# area of the whole core into each slice and diverged (GPL-0305), and the
# detailed placer keeps every other cell out of a region, so the slices end
# with this placement.
set floorplan [open $build_dir/floorplan.txt]
set floorplan_figures [read $floorplan]
close $floorplan
set port_band [dict get $floorplan_figures port_band_um]
set port_band_bottom [dict get $floorplan_figures port_band_bottom_um]
set slice_width 250.0
set members {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  if {[regexp {^[rt]x([0-5])$} [lindex [clock_domain [$clock getNet]] 0] -> port]} {
    dict lappend members $port $inst
  }
}
set pin_centres {}
for {set port 0} {$port < 6} {incr port} {
  set xs {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^mii${port}_" [$bterm getName]]} {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    }
  }
  lappend pin_centres [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
}
set fixed {}
for {set port 0} {$port < 6} {incr port} {
  if {![dict exists $members $port]} {
    utl::error FLW 31 "no registers found on the clocks of port $port"
  }
  set pair [expr {$port - $port % 2}]
  set middle [expr {round(([lindex $pin_centres $pair] + [lindex $pin_centres [expr {$pair + 1}]]) / 2.0)}]
  set x0 [expr {$port % 2 ? $middle : $middle - [um $slice_width]}]
  set y0 [um $port_band_bottom]
  set insts [dict get $members $port]
  set count [llength $insts]
  set places [lmap inst $insts {concat [list $inst] [inst_center $inst]}]
  set rank 0
  foreach place [lsort -integer -index 1 $places] {
    [lindex $place 0] setLocation [expr {round($x0 + ($rank + 0.5) / $count * [um $slice_width])}] 0
    incr rank
  }
  set rank 0
  foreach place [lsort -integer -index 2 $places] {
    set inst [lindex $place 0]
    $inst setLocation [lindex [$inst getLocation] 0] [expr {round($y0 + ($rank + 0.5) / $count * [um $port_band])}]
    $inst setPlacementStatus FIRM
    lappend fixed $inst
    incr rank
  }
  puts [format "port slices: port %d, %d registers from x %.1f um" $port $count [expr {$x0 / double([$block getDbUnitsPerMicron])}]]
}
global_placement -skip_initial_place -density $placement_density \
  -pad_left $placement_padding -pad_right $placement_padding
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

attach_high_fanout $held
set tree_nets [buffer_high_fanout $fanout_limit $fanout_leaf $fanout_buffer]

scan_stitch
write_stage global
