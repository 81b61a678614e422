source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] stages.tcl]

read_db $build_dir/route.odb
set block [ord::get_db_block]

# detailed route
# The detailed router refuses the overflowing guides of a global route from
# another session (DRT-0352), so the global route is made again here with
# congestion allowed, and the detailed router reports what it cannot resolve.
load_libraries
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_congestion_iterations -allow_congestion -verbose

# antennas
# Jumpers and diodes on the global route, before the detailed router reads
# its guides. With congestion allowed, a round takes minutes; on the flat
# netlist of fe5196e the first round found 3,991 nets over the ratio, put
# in 1,469 jumpers and 11,141 diodes, and the second round's diodes could
# not all be legalized (DPL-0036), so one round is run.
if {$antenna_iterations > 0} {
  repair_antennas $diode_master -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin {*}$antenna_options
  connect_supplies
  join_corridor
  check_placement -verbose
}
detailed_route -droute_end_iter $route_end_iteration -or_seed $route_seed \
  -output_drc $build_dir/detail_drc.rpt -verbose 1

# diodes for what the routed wires still break, then the touched nets
# routed again
check_antennas -report_file $build_dir/detail_antenna.rpt
set antenna_nets [ant::antenna_violation_count]
if {$antenna_nets > 0 && $antenna_after_route} {
  repair_antennas $diode_master -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin {*}$antenna_options
  connect_supplies
  detailed_route -droute_end_iter $route_end_iteration -or_seed $route_seed \
    -output_drc $build_dir/detail_drc_antenna.rpt -verbose 1
  check_antennas -report_file $build_dir/detail_antenna_after.rpt
}

# fill
filler_placement $filler_masters
connect_supplies
check_placement -verbose
check_supplies
check_macros

write_stage detail
