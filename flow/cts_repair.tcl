source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] stages.tcl]

# The port budgets count from the mean clock arrival, which is known only
# once the trees exist, so the constraints are read with the trees built.
read_db $build_dir/tree.odb
load_corners
set ::clock_tree_built 1
read_constraints func
set_parasitic_estimates
set_dont_use $place_dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
estimate_parasitics -placement

# repair
# The trees move every clock gate to its registers, which leaves the gate
# enables long and unrepaired (an o21ai_0 drove 0.159 pF at 8.4 ns of slew
# on the global route), so slew and capacitance are repaired again here.
# scan_en and test_mode are constant in both modes, and the resizer leaves
# constant nets alone, so their case analysis is lifted for this repair.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
read_constraints func
estimate_parasitics -placement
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
