source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] stages.tcl]

read_db $build_dir/place.odb
load_libraries
read_constraints func
set_parasitic_estimates
set_dont_use $place_dont_use

# conb_1 abutting some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# trees
# One tree for each clock from its root mux. The SRAM clock pins are sinks
# of the core tree like any register. The trees are built with the slow
# corner alone, because the builder finds no master for its dummy loads in a
# second corner's library (CTS-0118).
# The root muxes stay beside their pins, where the placement put them,
# because the builder would move them to the middle of their sinks.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {clk_mux\.u_mux$} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
repair_clock_inverters
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -repair_clock_nets

# The wire from each root mux at its pin to the tree's first buffer in the
# middle of the sinks is left unbuffered by the builder. Only wires longer
# than any inside a tree are buffered, so the trees keep their balance.
repair_clock_nets -max_wire_length $cts_root_wire

set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
join_corridor
connect_supplies
detailed_placement -max_displacement $legalize_displacement
estimate_parasitics -placement
report_timing_summary $build_dir/cts_tree_timing.txt
write_stage tree
