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
