source [file join [file dirname [info script]] common.tcl]

# The final database is the last ECO round's, or the detailed route's when
# the flow runs no round, written with its DEF for the GDS and the picture.
read_db $build_dir/$::env(FINAL_SOURCE).odb
write_stage final
write_def $build_dir/final.def
