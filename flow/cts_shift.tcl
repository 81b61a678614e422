source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] stages.tcl]

# Hold in shift mode, where test_clk drives all 14 trees and the chains
# shift. The functional constraints hold scan_en low, so these paths are
# repaired in a session of their own, once the test clock's branches to the
# 14 trees are balanced.
read_db $build_dir/cts_func.odb
load_corners
set ::clock_tree_built 1
read_constraints shift
set_parasitic_estimates
set_dont_use $place_dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

estimate_parasitics -placement
balance_test_clock $test_delay_master $test_balance_tolerance
estimate_parasitics -placement
report_timing_summary $build_dir/cts_shift_before.txt
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_hold_buffer_percent
join_corridor
connect_supplies
detailed_placement -max_displacement $legalize_displacement
check_placement -verbose
check_supplies

estimate_parasitics -placement
check_constraints
report_timing_summary $build_dir/cts_shift_timing.txt
report_corners $build_dir/cts_shift
write_stage cts
