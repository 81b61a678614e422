# Both corners are loaded, so that repair sees setup at the slow corner and
# hold at the fast one. The SRAMs have a typical view only, which serves
# both, with the 10% derate of the constraints.
proc load_corners {} {
  global slow_lib fast_lib sram_masters build_dir
  define_corners slow fast
  read_liberty -corner slow $slow_lib
  read_liberty -corner fast $fast_lib
  foreach master $sram_masters {
    read_liberty -corner slow $build_dir/views/$master.lib
    read_liberty -corner fast $build_dir/views/$master.lib
  }
}

# Repeaters that repair put on the pass-through bus join the corridor fence.
# A repeater joins when it lies in the corridor and shares a net with the bus
# or with a member, so that a buffer of another tree is never pulled in.
proc join_corridor {} {
  set block [ord::get_db_block]
  set group [$block findGroup corridor]
  if {$group eq "NULL"} {
    utl::error FLW 40 "no corridor group"
  }
  set fence [lindex [[$block findRegion corridor] getBoundaries] 0]
  set joined 0
  set added 1
  while {$added} {
    set added 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![is_repeater $inst]} continue
      # Hold delay cells that repair put outside the fence join it as well,
      # so that legalization moves them in; clock buffers outside stay out.
      lassign [inst_center $inst] x y
      set inside [expr {$x >= [$fence xMin] && $x <= [$fence xMax] && $y >= [$fence yMin] && $y <= [$fence yMax]}]
      if {!$inside && ![regexp {__(dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} continue
      set touches 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        foreach bterm [$net getBTerms] {
          if {[regexp {^pt_} [$bterm getName]]} {
            set touches 1
          }
        }
        foreach other [$net getITerms] {
          if {[[$other getInst] getGroup] eq $group} {
            set touches 1
          }
        }
      }
      if {$touches} {
        $group addInst $inst
        incr added
        incr joined
      }
    }
  }
  puts "corridor: $joined repeaters joined the fence"
}

# Stops the run when the timer finds unconstrained endpoints or clocks
# that reach nothing but the tied second SRAM ports.
proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks
  set problems [string trim [utl::redirectStringEnd]]
  if {$problems ne ""} {
    puts $problems
    utl::error FLW 41 "check_setup found unconstrained logic"
  }
}

proc report_corners {file} {
  foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -format end > $file.$corner.setup
    report_checks -scenes $corner -path_delay min -group_path_count 5 -format end > $file.$corner.hold
    report_checks -scenes $corner -path_delay max -fields {slew capacitance fanout} -digits 3 > $file.$corner.worst_setup
    report_checks -scenes $corner -path_delay min -fields {slew capacitance fanout} -digits 3 > $file.$corner.worst_hold
    puts "$corner: setup [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $corner max]]] hold [format %.3f [sta::time_sta_ui [sta::worst_slack_scene $corner min]]]"
  }
}

# Registers of the tree below a root clock mux, by instance name without
# escapes: the tree's buffers, inverters and clock gates are followed.
proc tree_registers {mux} {
  set found {}
  set seen {}
  set pending [list [[$mux findITerm X] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {__s?dlclkp_[0-9]+$} $master]} {
        if {$pin eq "CLK"} {
          lappend pending [[$inst findITerm GCLK] getNet]
        }
      } elseif {[regexp {__(clk)?(buf|inv)_[0-9]+$} $master]} {
        foreach output {X Y} {
          set out [$inst findITerm $output]
          if {$out ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } elseif {$pin in {CLK GATE_N}} {
        dict set found [string map {\\ {}} [$inst getName]] 1
      }
    }
  }
  return $found
}

# Mean late arrival of the rising edge at the registers of each root mux's
# tree, in ns, with the loaded constraints: {mux {registers mean}}.
proc tree_arrivals {muxes} {
  set trees {}
  foreach mux $muxes {
    dict set trees $mux [tree_registers $mux]
  }
  set sums {}
  foreach pin [sta::all_registers -clock_pins] {
    set name [sta::get_full_name $pin]
    set inst [string range $name 0 [expr {[string last / $name] - 1}]]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    dict for {mux registers} $trees {
      if {[dict exists $registers $inst]} {
        dict lappend sums $mux $arrival
        break
      }
    }
  }
  set result {}
  foreach mux $muxes {
    if {![dict exists $sums $mux]} {
      utl::error FLW 50 "no timed register below [$mux getName]"
    }
    set values [dict get $sums $mux]
    dict set result $mux [list [llength $values] [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]]
  }
  return $result
}

# Puts count delay cells in front of the test clock input (A1) of a root mux.
proc delay_test_input {mux count master} {
  set block [ord::get_db_block]
  set iterm [$mux findITerm A1]
  lassign [inst_center $mux] x y
  for {set index 0} {$index < $count} {incr index} {
    set name test_delay_[incr ::test_delay_count]
    set cell [odb::dbInst_create $block $master $name]
    set net [$iterm getNet]
    set between [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $between
    [$cell findITerm X] connect $between
    [$cell findITerm A] connect $net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set iterm [$cell findITerm A]
  }
}

# Test clock balance, with the shift constraints and placement parasitics
# loaded. In shift mode test_clk drives all 14 trees through their root
# muxes. Each mux's test clock input gets delay cells until the mean arrival
# of its tree lies within the tolerance of the latest tree's, so that paths
# between two trees need no hold repair in shift mode (runs/route_pass3.rst).
proc balance_test_clock {master tolerance} {
  set muxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {clk_mux\.u_mux$} [$inst getName]]} {
      lappend muxes $inst
    }
  }
  if {[llength $muxes] != 14} {
    utl::error FLW 51 "[llength $muxes] root clock muxes found, 14 expected"
  }
  set master [[ord::get_db] findMaster $master]
  if {$master eq "NULL"} {
    utl::error FLW 53 "no delay cell master for the test clock"
  }
  set ::test_delay_count 0
  set unit 0.0
  set pending {}
  set target ""
  for {set round 0} {$round < 4} {incr round} {
    set arrivals [tree_arrivals $muxes]
    # the target is the latest tree's mean before any delay was added
    if {$target eq ""} {
      set target [tcl::mathfunc::max {*}[lmap {mux value} $arrivals {lindex $value 1}]]
    }
    set added 0
    foreach mux $muxes {
      lassign [dict get $arrivals $mux] registers mean
      set deficit [expr {$target - $mean}]
      puts [format "test clock: round %d %-36s %5d registers, mean %.3f ns, %.3f ns behind" \
        $round [$mux getName] $registers $mean $deficit]
      if {$deficit <= $tolerance} continue
      # The first round adds one cell to each tree at least a nanosecond
      # behind, to learn a cell's delay; later rounds as many as the delay
      # left calls for, rounded.
      if {$unit == 0.0} {
        if {$deficit < 1.0} continue
        set count 1
      } else {
        set count [expr {round($deficit / $unit)}]
        if {$count == 0} continue
      }
      delay_test_input $mux $count $master
      dict set pending $mux [list $mean $count]
      incr added $count
    }
    if {$added == 0} {
      break
    }
    estimate_parasitics -placement
    if {$unit == 0.0} {
      set after [tree_arrivals [dict keys $pending]]
      set deltas [lmap {mux value} $pending {expr {[lindex [dict get $after $mux] 1] - [lindex $value 0]}}]
      set unit [expr {[tcl::mathop::+ {*}$deltas] / double([llength $deltas])}]
      puts [format "test clock: %.3f ns a delay cell" $unit]
    }
    set pending {}
  }
  puts "test clock: $::test_delay_count delay cells"
  set arrivals [tree_arrivals $muxes]
  foreach mux $muxes {
    set mean [lindex [dict get $arrivals $mux] 1]
    puts [format "test clock: final %-36s mean %.3f ns" [$mux getName] $mean]
    if {abs($target - $mean) > 2 * $tolerance} {
      utl::error FLW 52 "test clock tree of [$mux getName] stays [format %.3f [expr {$target - $mean}]] ns from the target"
    }
  }
}
