source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stages.tcl]

# One corner and one mode a session, with wires extracted by the kit's
# rules for that corner, so that no corner's delays leak into another.
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set corners [dict create slow [list $slow_lib max] typical [list $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib nom] fast [list $fast_lib min]]
lassign [dict get $corners $corner] lib rules

read_db $build_dir/final.odb
read_liberty $lib
foreach master $sram_masters {
  read_liberty $build_dir/views/$master.lib
}

set spef $build_dir/final_$corner.spef
if {![file exists $spef]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $spef
}
read_spef $spef

set ::clock_tree_built 1
read_constraints $mode
set prefix $build_dir/report_${mode}_$corner
report_timing_summary $prefix.txt
report_checks -path_delay max -group_path_count 20 -format end > $prefix.setup
report_checks -path_delay min -group_path_count 20 -format end > $prefix.hold
report_checks -path_delay max -fields {slew capacitance fanout} -digits 3 > $prefix.worst_setup
report_checks -path_delay min -fields {slew capacitance fanout} -digits 3 > $prefix.worst_hold
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical
