source [file join [file dirname [info script]] common.tcl]

# The final database is the last ECO round's, or the detailed route's when
# the flow runs no round, written with its DEF for the GDS and the picture.
read_db $build_dir/$::env(FINAL_SOURCE).odb

# Verilator refuses a netlist in which a net has an instance's name, so such
# a net takes the suffix _net.
set block [ord::get_db_block]
set renamed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    if {[$block findNet ${name}_net] ne "NULL" || ![$net rename ${name}_net]} {
      utl::error FLW 61 "net $name, named like an instance, could not be renamed"
    }
    lappend renamed $name
  }
}
puts "final: [llength $renamed] nets named like an instance renamed: [join $renamed {, }]"
write_stage final
write_def $build_dir/final.def
