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

# port slices
# The quadratic placement draws each port's MII side west, towards the
# relay. Its registers start the main placement from random places in the
# port's slice of the port band, below its pins.
set block [ord::get_db_block]
set core [$block getCoreArea]
set floorplan [open $build_dir/floorplan.txt]
set floorplan_figures [read $floorplan]
close $floorplan
set port_band [dict get $floorplan_figures port_band_um]
set port_band_bottom [dict get $floorplan_figures port_band_bottom_um]
set slice [expr {[$core dx] / 6.0}]
expr {srand(1)}
foreach inst [$block getInsts] {
  if {![regexp {^g_port\\\[([0-5])\\\]\.} [$inst getName] -> port]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set x [expr {round([$core xMin] + ($port + rand()) * $slice)}]
  set y [expr {round([um $port_band_bottom] + rand() * [um $port_band])}]
  $inst setLocation $x $y
}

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
attach_high_fanout $held
set tree_nets [buffer_high_fanout $fanout_limit $fanout_leaf $fanout_buffer]

scan_stitch
write_stage global
