source [file join [file dirname [info script]] common.tcl]

# Wires of a routed database extracted by the kit's rules for one corner, a
# session each, into $build_dir/<stage>_<corner>.spef.
set stage $::env(EXTRACT_STAGE)
set corner $::env(EXTRACT_CORNER)
set rules [dict get {slow max typical nom fast min} $corner]

read_db $build_dir/$stage.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.$rules.calibre
write_spef $build_dir/${stage}_$corner.spef
