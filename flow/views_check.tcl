source [file join [file dirname [info script]] common.tcl]

# Each hand-off view is read back once: the abstract and the timing models
# in one session, each netlist in its own, linked against the kit's Liberty.
set views_dir $::env(VIEW_DIR)
set part $::env(VIEW_CHECK)

proc fail {message} {
  utl::error FLW 60 "views: $message"
}

if {$part eq "models"} {
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $views_dir/galeras_tsw.lef
  set master [[ord::get_db] findMaster galeras_tsw]
  if {$master eq "NULL"} {
    fail "galeras_tsw.lef holds no galeras_tsw"
  }
  set lef_pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  puts "views: galeras_tsw.lef, [$master getWidth] by [$master getHeight] units, [llength $lef_pins] pins"

  foreach suffix {ss tt ff} {
    read_liberty $views_dir/galeras_tsw_$suffix.lib
    set cell [get_lib_cells -quiet galeras_tsw_$suffix/galeras_tsw]
    if {$cell eq ""} {
      fail "galeras_tsw_$suffix.lib holds no galeras_tsw"
    }
    # a bus is listed both whole and by bit; the bits are compared
    set names [lmap pin [get_lib_pins galeras_tsw_$suffix/galeras_tsw/*] {get_name $pin}]
    set buses [lsort -unique [lmap name $names {regsub {\[[0-9]+\]$} $name {}}]]
    set buses [lmap name $buses {expr {"$name\[0\]" in $names ? $name : [continue]}}]
    set lib_pins [lsort [lmap name $names {expr {$name in $buses ? [continue] : $name}}]]
    if {$lib_pins ne $lef_pins} {
      fail "galeras_tsw_$suffix.lib has [llength $lib_pins] pins and galeras_tsw.lef [llength $lef_pins], not the same"
    }
    puts "views: galeras_tsw_$suffix.lib, [llength $lib_pins] pins as in the LEF"
  }
  exit
}

# OpenROAD links a netlist only into a database with a technology
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $build_dir/views/$master.lef
}

# netlist with the wires and constraints of every corner
if {$part eq "netlist"} {
  define_corners ss tt ff
  foreach {suffix lib} [list ss $slow_lib tt $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib ff $fast_lib] {
    read_liberty -corner $suffix $lib
    foreach master $sram_masters {
      read_liberty -corner $suffix $build_dir/views/$master.lib
    }
  }
  read_verilog $views_dir/galeras_tsw.v
  link_design galeras_tsw
  puts "views: galeras_tsw.v, [llength [get_cells *]] instances"
  foreach suffix {ss tt ff} {
    read_spef -corner $suffix $views_dir/galeras_tsw_$suffix.spef
  }
  read_sdc $views_dir/galeras_tsw_func.sdc
  foreach suffix {ss tt ff} {
    puts [format "views: galeras_tsw_$suffix.spef and galeras_tsw_func.sdc, setup %.3f ns, hold %.3f ns" \
      [sta::time_sta_ui [sta::worst_slack_scene $suffix max]] [sta::time_sta_ui [sta::worst_slack_scene $suffix min]]]
  }
} elseif {$part eq "supplies"} {
  load_libraries
  read_verilog $views_dir/galeras_tsw_supplies.v
  link_design galeras_tsw
  puts "views: galeras_tsw_supplies.v, [llength [get_cells *]] instances"
  read_sdc $views_dir/galeras_tsw_shift.sdc
  puts "views: galeras_tsw_shift.sdc, clocks [lmap clock [all_clocks] {get_name $clock}]"
} else {
  fail "unknown part $part"
}
