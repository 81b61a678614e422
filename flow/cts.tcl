source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] stages.tcl]

read_db $build_dir/place.odb
load_corners
read_constraints func
set_parasitic_estimates
set_dont_use $place_dont_use

# conb_1 abutting some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# trees
# One tree for each clock from its root mux. The SRAM clock pins are sinks
# of the core tree like any register.
repair_clock_inverters
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets

# The port budgets count from the mean clock arrival, which is known only
# once the trees exist, so the constraints are read again.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
connect_supplies
detailed_placement -max_displacement $legalize_displacement
estimate_parasitics -placement
report_timing_summary $build_dir/cts_tree_timing.txt

# repair
repair_timing -setup -setup_margin $cts_setup_margin -max_passes $cts_setup_passes
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent
join_corridor
connect_supplies
detailed_placement -max_displacement $legalize_displacement
check_placement -verbose
check_supplies

estimate_parasitics -placement
check_constraints
report_timing_summary $build_dir/cts_func_timing.txt
report_corners $build_dir/cts_func
write_stage cts_func
