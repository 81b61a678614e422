# The detailed router's first iteration on the placed database, to judge a
# placement's routability where the global route's overflow says too little:
# the route stage's layers, capacity and extra iterations, then one
# iteration of detailed routing. Writes build/flow/judge_detail_drc.rpt;
# the log's last "Number of violations" line is the figure.
source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/place.odb
load_libraries
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
  -congestion_report_file $build_dir/judge_congestion.rpt -verbose
detailed_route -droute_end_iter 0 -or_seed $route_seed \
  -output_drc $build_dir/judge_detail_drc.rpt -verbose 1
