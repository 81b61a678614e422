source [file join [file dirname [info script]] settings.tcl]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set_thread_count $num_threads

proc load_libraries {} {
  global slow_lib sram_masters build_dir
  read_liberty $slow_lib
  foreach master $sram_masters {
    read_liberty $build_dir/views/$master.lib
  }
}

proc load_views {} {
  global tech_lef cell_lef sram_masters build_dir
  read_lef $tech_lef
  read_lef $cell_lef
  # run-time copies with an antenna gate area on every input (Makefile)
  foreach master $sram_masters {
    read_lef $build_dir/views/$master.lef
  }
  load_libraries
}

# Messages from the constraints are collected and any name that matches
# nothing stops the run, because OpenSTA only warns about it.
proc read_constraints {mode} {
  utl::redirectStringBegin
  set failed [catch {source constraints/$mode.sdc} message]
  set log [utl::redirectStringEnd]
  puts $log
  if {$failed} {
    utl::error FLW 1 "constraints/$mode.sdc: $message"
  }
  set unmatched [regexp -all -line {^.*(not found|no .* match|matches nothing).*$} $log]
  if {$unmatched} {
    utl::error FLW 2 "constraints/$mode.sdc: $unmatched names match nothing"
  }
}

proc set_parasitic_estimates {} {
  global platform_dir signal_layers clock_layers
  source $platform_dir/setRC.tcl
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB|vccd1)$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB|vssd1)$} -ground
  global_connect
}

# Every supply pin of every instance must sit on VDD or VSS.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    utl::error FLW 3 "$open supply pins are unconnected"
  }
}

proc sram_instances {} {
  global sram_masters
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
      lappend found $inst
    }
  }
  return $found
}

proc write_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}

proc is_register {inst} {
  return [regexp {__s?e?df[a-z]+_[0-9]+$} [[$inst getMaster] getName]]
}

# Delay cells count, since hold repair puts them on the pass-through inputs.
proc is_repeater {inst} {
  return [regexp {__((clk)?(buf|inv)|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} [[$inst getMaster] getName]]
}

# Cells of the pass-through bus: on a path from a pt_* input to a pt_*
# output through registers and repeaters alone.
proc corridor_cells {} {
  set block [ord::get_db_block]
  set forward {}
  set backward {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^pt_(wr|rd)_(in|out)\[} [$bterm getName] -> - direction]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    if {$direction eq "in"} {
      lappend forward [list $net 0]
    } else {
      lappend backward [list $net 0]
    }
  }
  set reached_forward [dict create]
  while {[llength $forward]} {
    set forward [lassign $forward item]
    lassign $item net stages
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        if {[[$iterm getMTerm] getName] ne "D" || $stages >= 2} continue
        set next [expr {$stages + 1}]
      } elseif {[is_repeater $inst]} {
        set next $stages
      } else {
        continue
      }
      if {[dict exists $reached_forward $inst]} continue
      dict set reached_forward $inst 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend forward [list [$output getNet] $next]
        }
      }
    }
  }
  set members {}
  set reached_backward [dict create]
  while {[llength $backward]} {
    set backward [lassign $backward item]
    lassign $item net stages
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $reached_backward $inst]} continue
      if {[is_register $inst]} {
        if {$stages >= 2} continue
        set inputs {D}
        set next [expr {$stages + 1}]
      } elseif {[is_repeater $inst]} {
        set inputs {A}
        set next $stages
      } else {
        continue
      }
      dict set reached_backward $inst 1
      if {[dict exists $reached_forward $inst]} {
        lappend members $inst
      }
      foreach pin $inputs {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          lappend backward [list [$input getNet] $next]
        }
      }
    }
  }
  if {![llength $members]} {
    utl::error FLW 4 "no pass-through cells found"
  }
  return $members
}

# The pass-through pin that a corridor register serves: the pt_* port it
# reaches from its D or Q pin through repeaters alone.
proc corridor_pin {inst} {
  set nets [list [[$inst findITerm D] getNet] [[$inst findITerm Q] getNet]]
  set seen [dict create $inst 1]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[regexp {^pt_} [$bterm getName]]} {
        return $bterm
      }
    }
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {[dict exists $seen $other] || ![is_repeater $other]} continue
      dict set seen $other 1
      foreach pin [$other getITerms] {
        if {[$pin isInputSignal] || [$pin isOutputSignal]} {
          lappend nets [$pin getNet]
        }
      }
    }
  }
  return ""
}

# Flops beside the SRAMs: each flop whose D pin a port-0 read data pin
# drives, and, for the masters in sram_input_masters, each flop that drives
# a port-0 address, data, mask, select or write pin, across buffers and
# inverters alone. Returns a dictionary from
# flop to the SRAM pins it serves, read data pins first.
proc sram_neighbours {} {
  set served [dict create]
  foreach sram [sram_instances] {
    foreach iterm [$sram getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[regexp {^dout0\[} $pin]} {
        foreach flop [capture_flops $net] {
          dict set served $flop [linsert [expr {[dict exists $served $flop] ? [dict get $served $flop] : {}}] 0 $iterm]
        }
      } elseif {[regexp {^(addr0|din0|wmask0)\[|^(csb0|web0)$} $pin] && [[$sram getMaster] getName] in $::sram_input_masters} {
        set flop [input_flop $net]
        if {$flop ne ""} {
          dict lappend served $flop $iterm
        }
      }
    }
  }
  return $served
}

proc capture_flops {net} {
  set flops {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          lappend flops $inst
        }
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

proc input_flop {net} {
  set seen [dict create]
  while {$net ne "NULL" && ![dict exists $seen $net]} {
    dict set seen $net 1
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[is_register $driver]} {
      return $driver
    }
    if {![is_repeater $driver]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAMs must be fixed inside the core, on the manufacturing grid, apart
# from each other.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  set faults 0
  foreach inst [sram_instances] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro $name is not fixed"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr faults
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        puts "macro $name overlaps $other"
        incr faults
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$faults} {
    utl::error FLW 5 "$faults illegal macro placements"
  }
  puts "macros: [expr {[llength $boxes] / 2}] SRAMs placed legally"
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Worst and total negative slack of each path group, setup and hold, in ns.
proc report_timing_summary {file} {
  set out [open $file w]
  puts $out [format "%-24s %10s %10s %10s %10s %8s" group setup_wns setup_tns hold_wns hold_tns failing]
  foreach group [lsort [sta::path_group_names]] {
    set row [list $group]
    set failing 0
    foreach delay {max min} {
      set worst [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1]
      if {![llength $worst]} {
        lappend row - -
        continue
      }
      set wns [sta::time_sta_ui [[lindex $worst 0] slack]]
      set tns 0.0
      foreach end [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1000000 \
          -endpoint_path_count 1 -slack_max 0] {
        set tns [expr {$tns + [sta::time_sta_ui [$end slack]]}]
        incr failing
      }
      lappend row [format %.3f $wns] [format %.3f $tns]
    }
    lappend row $failing
    puts $out [format "%-24s %10s %10s %10s %10s %8s" {*}$row]
  }
  puts $out ""
  puts $out "setup wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
  puts $out "setup tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
  puts $out "hold wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
  puts $out "hold tns [format %.3f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
  close $out
  puts [exec cat $file]
}

# The unit of a cell from its name: the path of the module instance that
# holds it, the port of glue in a port's generate block, or top. SRAMs go by
# their floorplan role.
proc cell_unit {inst} {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    if {[regexp {(^|[./])u_(fdb|buf)([0-3])([./]|$)} $name -> - kind index]} {
      return [string toupper $kind]$index
    }
    if {[regexp {(^|[./])u_gcl([./]|$)} $name]} {
      return GCL
    }
  }
  set slash [string last / $name]
  if {$slash >= 0} {
    return [string range $name 0 [expr {$slash - 1}]]
  }
  if {[regexp {^(g_port\[[0-9]+\])\.} $name -> port]} {
    return $port
  }
  return top
}
