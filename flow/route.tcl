source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] stages.tcl]

read_db $build_dir/cts.odb
load_corners
set ::clock_tree_built 1
read_constraints func
set_parasitic_estimates
set_dont_use $place_dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# The clock nets' non-default rules are dropped. With the route overflowing,
# the router gave them up a few nets at a time, each time after another two
# extra iterations, and had done so 49 times after 15 minutes.
set rules_dropped 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rules_dropped
  }
}
puts "route: non-default rules dropped from $rules_dropped nets"

# global route
# met1 to met4 keep 45, 35, 20 and 10% of their tracks for the detailed
# router, which then left 27% fewer violations after its first iteration
# than with a fifth of every layer, though the global route overflows more
# (runs/route_pass3.rst).
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The overflow that remains after the extra iterations is reported. With the
# high-fanout nets held out of global placement, later iterations still take
# the overflow down (runs/route_pass4.rst).
global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
  -congestion_report_file $build_dir/route_congestion.rpt -congestion_report_iter_step 5 -verbose

# timing on the routed estimate
estimate_parasitics -global_routing
report_timing_summary $build_dir/route_global_timing.txt

# repair on global-route wires
# The worst paths on the global route run through drivers that placement
# sized for shorter wires: the router detours around the crowded logic
# field, so a nand3_1 whose pins span 258 um drove 0.286 pF there at 6.5 ns
# of slew. Each round repairs slew, capacitance and setup on the global
# route's parasitics, outside incremental mode (inside it each move waited
# on the incremental global route, runs/closure_pass6.rst), legalizes, and
# routes the block globally again for the next round's parasitics. On the
# route database of 461d378 two rounds took the core from -3.505 to -0.721
# ns on the global route's wires and the overflow from 1,155 to 1,025
# (runs/closure_pass9.rst).
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  repair_design -slew_margin $route_design_margin -cap_margin $route_design_margin
  repair_timing -setup -setup_margin $cts_setup_margin -max_passes $cts_setup_passes
  join_corridor
  connect_supplies
  detailed_placement -max_displacement $legalize_displacement
  check_placement -verbose
  global_route -congestion_iterations $route_congestion_iterations -allow_congestion \
    -congestion_report_file $build_dir/route_congestion_repair$round.rpt -congestion_report_iter_step 5 -verbose
  estimate_parasitics -global_routing
  report_timing_summary $build_dir/route_repair${round}_timing.txt
}

# Antennas are repaired in the detailed stage, on its own global route, so
# that the jumpers stay in the guides that the detailed router follows.
connect_supplies
check_placement -verbose
check_supplies

# The jumpers leave no global routing for the parasitic estimate
# (EST-0005), so the timing of this stage is the one reported above.
check_constraints
write_stage route
