source [file join [file dirname [info script]] common.tcl]

set database [expr {[info exists ::env(UNIT_DB)] ? $::env(UNIT_DB) : "$build_dir/place.odb"}]
set table [expr {[info exists ::env(UNIT_TABLE)] ? $::env(UNIT_TABLE) : "$build_dir/unit_flows.txt"}]
set minimum_um 200.0
if {![file exists $database]} {
  utl::error FLW 70 "no database $database"
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_pins {CLK CLK_N GATE GATE_N clk0 clk1}

proc port_unit {name} {
  if {[regexp {^pt_(wr_in|rd_out)\[} $name]} {
    return pins_pt_west
  } elseif {[regexp {^pt_} $name]} {
    return pins_pt_east
  } elseif {[regexp {^(mii[0-5])_} $name -> port]} {
    return pins_$port
  }
  return pins_west
}

# Cells added by the flow (repair and fanout buffers, hold delays, lockup
# latches) carry no unit path, so a net through them is followed back to its
# driving unit and forward to the units that it feeds.
proc is_added {inst} {
  global lockup_master
  if {[string first / [$inst getName]] >= 0} {
    return 0
  }
  return [expr {[is_repeater $inst] || [[$inst getMaster] getName] eq $lockup_master}]
}

proc source_unit {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        return [port_unit [$bterm getName]]
      }
      return undriven
    }
    if {![is_added $driver]} {
      return [cell_unit $driver]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm D]
    }
    set net [$input getNet]
  }
  utl::error FLW 71 "no source within 64 added cells of [$net getName]"
}

# units fed by a net, with their count of input pins
proc sink_units {net} {
  global sink_cache
  if {[info exists sink_cache($net)]} {
    return $sink_cache($net)
  }
  set counts [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_added $inst] && [[$iterm getMTerm] getName] in {A D}} {
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        dict for {unit count} [sink_units [$output getNet]] {
          dict incr counts $unit $count
        }
      }
    } else {
      dict incr counts [cell_unit $inst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      dict incr counts [port_unit [$bterm getName]]
    }
  }
  set sink_cache($net) $counts
  return $counts
}

# Each long net's horizontal and vertical extent is split over the unit
# pairs that it joins, in proportion to the input pins that each load unit
# has on the net and on the added cells behind it.
set out [open $table w]
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set clocked 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in $clock_pins} {
      set clocked 1
      break
    }
  }
  if {$clocked} continue
  set box [$net getTermBBox]
  set horizontal [expr {[$box dx] / double($dbu)}]
  set vertical [expr {[$box dy] / double($dbu)}]
  if {$horizontal + $vertical < $minimum_um} continue
  set loads [sink_units $net]
  set total [tcl::mathop::+ 0 {*}[dict values $loads]]
  if {$total == 0} continue
  set from [source_unit $net]
  dict for {unit count} $loads {
    set share [expr {double($count) / $total}]
    puts $out [format "%s %s %.2f %.2f %s" $from $unit [expr {$share * $horizontal}] [expr {$share * $vertical}] [$net getName]]
  }
  incr nets
}
close $out
if {$nets == 0} {
  utl::error FLW 72 "no signal net of $minimum_um um or more in $database"
}
puts "unit flows: $nets nets of $minimum_um um or more from $database in $table"
