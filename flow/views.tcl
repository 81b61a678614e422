source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] stages.tcl]

# One corner and one mode a session: with several corners loaded, the fast
# model would get the slow corner's delays.
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEW_DIR)
set corners [dict create \
  slow [list $slow_lib max ss] \
  typical [list $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib nom tt] \
  fast [list $fast_lib min ff]]
lassign [dict get $corners $corner] lib rules suffix

proc timed {label script} {
  set start [clock milliseconds]
  uplevel 1 $script
  puts [format "views: %s %.1f s" $label [expr {([clock milliseconds] - $start) / 1000.0}]]
}

timed "read $corner" {
  read_db $build_dir/final.odb
  read_liberty $lib
  foreach master $sram_masters {
    read_liberty $build_dir/views/$master.lib
  }
}

# the same extracted wires as the timing reports
set spef $build_dir/final_$corner.spef
if {![file exists $spef]} {
  timed "extract $corner" {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rc_rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $spef
  }
}
timed "parasitics $corner" {
  read_spef $spef
}

# The input driving cells are held back while the timing model is written:
# write_timing_model counts an input's driving cell into every arc from it,
# and the chip's own drivers come on top of the model. They are applied
# before the SDC is written, which keeps them.
set ::clock_tree_built 1
set driving_cells {}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  lappend ::driving_cells $args
}
timed "constraints $mode" {
  read_constraints $mode
}
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
if {[llength $driving_cells] == 0} {
  utl::error FLW 60 "constraints/$mode.sdc sets no input driving cell"
}
proc apply_driving_cells {} {
  foreach command $::driving_cells {
    set_driving_cell {*}$command
  }
}

if {$mode eq "func"} {
  # a copy of the file, not of a link to it
  timed "spef $suffix" {
    exec cp -L $spef $views_dir/galeras_tsw_$suffix.spef
  }
  timed "liberty $suffix" {
    write_timing_model -library_name galeras_tsw_$suffix -cell_name galeras_tsw $views_dir/galeras_tsw_$suffix.lib
  }
}

# constraints as applied after the trees, with each port budget's reference
# pin chosen at the slow corner
apply_driving_cells
if {$corner eq "slow"} {
  timed "sdc $mode" {
    write_sdc -no_timestamp -digits 4 $views_dir/galeras_tsw_$mode.sdc
  }
}
if {$mode ne "func"} {
  exit
}

if {$corner eq "slow"} {
  timed "lef" {
    write_abstract_lef -bloat_occupied_layers $views_dir/galeras_tsw.lef
  }
  # filler, decap and tap cells have no signal pin, so the netlist without
  # supplies leaves them out; the one with supplies keeps every cell for LVS
  set physical_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {__(fill|decap|tapvpwrvgnd)_[0-9]+$} [$master getName]]} {
        lappend physical_masters [$master getName]
      }
    }
  }
  timed "netlist" {
    write_verilog -remove_cells $physical_masters $views_dir/galeras_tsw.v
    write_verilog -include_pwr_gnd $views_dir/galeras_tsw_supplies.v
  }
}
