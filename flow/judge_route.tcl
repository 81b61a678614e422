# Global route of the placed database, to judge a placement's congestion
# before the clock-tree stage: the route stage's layers, capacity and
# extra iterations, with the clock nets' non-default rules dropped as there.
# Writes build/flow/judge_congestion.rpt; flow/congestion.py sums it.
source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/place.odb
load_libraries
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# Clock nets are left out. Before the trees each is one net of up to 9,930
# pins, on which the global router's edge count overflowed (GRT-0229).
set clock_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
  if {[$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 2000} {
    $net setSpecial
    incr clock_nets
  }
}
puts "judge: $clock_nets clock nets left out"
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
  -congestion_report_file $build_dir/judge_congestion.rpt -verbose
