source flow/common.tcl

# a copy of the final database with the reset pin of one core flop left open
set database [expr {[info exists ::env(RESET_DB)] ? $::env(RESET_DB) : "$build_dir/final.odb"}]
set copy $::env(RESET_BROKEN_DB)
read_db $database

foreach inst [[ord::get_db_block] getInsts] {
  if {![string match u_header_stage.* [$inst getName]]} continue
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  puts "disconnected [$inst getName]/RESET_B from [[$iterm getNet] getName]"
  $iterm disconnect
  break
}
write_db $copy
