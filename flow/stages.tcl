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
# Antenna diodes join on the same terms: the antenna round places them
# beside the gates that they protect without regard to the fence, and a
# diode on a pass-through net in the fence belongs to the corridor. On the
# first run of ddbabe8, two of 1,111 such diodes straddled the fence's edge
# and failed the region check (DPL-0008).
# legalized: a legalization follows, so a diode that straddles the fence's
# edge joins as well and is moved wholly inside.
proc join_corridor {{legalized 0}} {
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
      set diode [expr {[[$inst getMaster] getName] eq $::diode_master}]
      if {[$inst getGroup] ne "NULL" || !([is_repeater $inst] || $diode)} continue
      # Hold delay cells that repair put outside the fence join it as well,
      # so that legalization moves them in; clock buffers outside stay out.
      lassign [inst_center $inst] x y
      set inside [expr {$x >= [$fence xMin] && $x <= [$fence xMax] && $y >= [$fence yMin] && $y <= [$fence yMax]}]
      if {!$inside && ![regexp {__(dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} continue
      # No legalization follows the antenna round, so there a diode joins
      # only when it lies wholly in the fence.
      set box [$inst getBBox]
      if {$diode && !$legalized && ([$box xMin] < [$fence xMin] || [$box xMax] > [$fence xMax] || [$box yMin] < [$fence yMin] || [$box yMax] > [$fence yMax])} continue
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
  puts "corridor: $joined repeaters and diodes joined the fence"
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
  set muxes [dict values [clock_roots]]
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

# clock trees

# The root mux of each clock, found from its functional input, which comes
# from the clock pin: {domain mux}.
proc clock_roots {} {
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {__mux2_} [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A0] getNet]
    if {$input eq "NULL"} continue
    foreach bterm [$input getBTerms] {
      set domain [port_domain [$bterm getName]]
      if {$domain ne ""} {
        dict set roots $domain $inst
      }
    }
  }
  if {[dict size $roots] != 14} {
    utl::error FLW 60 "[dict size $roots] root clock muxes found, 14 expected"
  }
  return $roots
}

# Clock pins below a net, through clock buffers, inverters and clock gates:
# {sinks gates}, where sinks are the register, latch and SRAM clock pins and
# gates the clock gate instances.
proc clock_sinks {net} {
  set sinks {}
  set gates {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__s?dlclkp_[0-9]+$} $master]} {
        lappend gates $inst
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {__(clk)?(buf|inv)_[0-9]+$} $master]} {
        foreach output {X Y} {
          set out [$inst findITerm $output]
          if {$out ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] in {CLK GATE_N clk0}} {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $gates]
}

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [inst_center [$iterm getInst]] x y
  }
  return [list $x $y]
}

# Trunk from a root mux to the middle of its sinks, along an L that leaves
# the mux's edge square. The first inverter sits beside the mux, which is
# too weak to drive a long wire, and the others at most step apart, in
# pairs; the last drives the first splits. A trunk shorter than half a step
# is left to the mux. The trunk nets get the rule. Returns the net that
# carries the sinks, the inverter count and the length.
proc build_trunk {domain mux centre step master_name rule} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set die [$block getDieArea]
  lassign [inst_center $mux] x0 y0
  lassign $centre x1 y1
  set to_side [expr {min($x0 - [$die xMin], [$die xMax] - $x0)}]
  set to_floor [expr {min($y0 - [$die yMin], [$die yMax] - $y0)}]
  set across [expr {$to_side < $to_floor ? "x" : "y"}]
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]
  set length [expr {abs($dx) + abs($dy)}]
  set count [expr {int(ceil($length / double([um $step])))}]
  if {$count % 2} {
    incr count
  }
  set first_index [expr {$length > [um $step] / 2 ? 0 : $count}]
  set output [$mux findITerm X]
  set sink_net [$output getNet]
  set driver $output
  for {set index $first_index} {$index < $count} {incr index} {
    set distance [expr {$length * $index / double($count)}]
    if {$across eq "x"} {
      set first [expr {min($distance, abs($dx))}]
      set x [expr {$x0 + ($dx < 0 ? -$first : $first)}]
      set second [expr {$distance - $first}]
      set y [expr {$y0 + ($dy < 0 ? -$second : $second)}]
    } else {
      set first [expr {min($distance, abs($dy))}]
      set y [expr {$y0 + ($dy < 0 ? -$first : $first)}]
      set second [expr {$distance - $first}]
      set x [expr {$x0 + ($dx < 0 ? -$second : $second)}]
    }
    set name clock_trunk_${domain}_[expr {$index + 1}]
    set inverter [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_in]
    $net setSigType CLOCK
    $driver disconnect
    $driver connect $net
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $sink_net
    $inverter setLocation [expr {round($x)}] [expr {round($y)}]
    $inverter setPlacementStatus PLACED
    assign_ndr -ndr $rule -net [$net getName]
    set driver [$inverter findITerm Y]
  }
  return [list $sink_net [expr {$count - $first_index}] $length]
}

# Late rising arrival at every clock pin, by instance name without escapes,
# with the loaded constraints.
proc clock_pin_arrivals {} {
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    set name [sta::get_full_name $pin]
    dict set arrivals [string range $name 0 [expr {[string last / $name] - 1}]] $arrival
  }
  return $arrivals
}

proc value_range {values} {
  set values [lsort -real $values]
  return [list [llength $values] [lindex $values 0] [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}] [lindex $values end]]
}

# Insertion of each tree at its sinks, gated and free apart.
proc report_clock_arrivals {roots} {
  set arrivals [clock_pin_arrivals]
  dict for {domain mux} $roots {
    set free {}
    set gated {}
    lassign [clock_sinks [[$mux findITerm X] getNet]] sinks gates
    set behind {}
    foreach gate $gates {
      foreach iterm [lindex [clock_sinks [[$gate findITerm GCLK] getNet]] 0] {
        dict set behind [$iterm getInst] 1
      }
    }
    foreach iterm $sinks {
      set name [string map {\\ {}} [[$iterm getInst] getName]]
      if {![dict exists $arrivals $name]} continue
      if {[dict exists $behind [$iterm getInst]]} {
        lappend gated [dict get $arrivals $name]
      } else {
        lappend free [dict get $arrivals $name]
      }
    }
    set all [concat $free $gated]
    lassign [value_range $all] count low mean high
    set line [format "clock arrivals: %-5s %6d sinks %.3f to %.3f ns, mean %.3f, skew %.3f" $domain $count $low $high $mean [expr {$high - $low}]]
    if {[llength $gated]} {
      lassign [value_range $free] - free_low free_mean free_high
      lassign [value_range $gated] - gated_low gated_mean gated_high
      append line [format ", free %.3f to %.3f, gated %.3f to %.3f" $free_low $free_high $gated_low $gated_high]
    }
    puts $line
  }
}

# Splits a list of {iterm x y} at the median of the longer side of its box.
proc split_half {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

proc add_driver {master name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm [expr {[$master findMTerm X] ne "NULL" ? "X" : "Y"}]] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $output
}

# Tree of inverters below a trunk, two at each node, one for each half of
# the node's sinks. Each split halves the sinks at the median of the longer
# side of their box, so that every tap serves the same number of sinks, and
# each inverter drives to the middle of its half's box, where the next
# level sits. The nets get the rule, if one is given. Returns the nodes of
# every level, level 0 being the input net: {level {{net points} ...} ...}.
proc build_splits {domain net points levels master_name rule} {
  set master [[ord::get_db] findMaster $master_name]
  set nodes [list [list $net $points]]
  set tree [list 0 $nodes]
  set count 0
  for {set level 1} {$level <= $levels} {incr level} {
    set next {}
    foreach node $nodes {
      lassign $node input members
      lassign [box_middle $members] x y
      foreach half [split_half $members] {
        if {![llength $half]} continue
        set output [add_driver $master clock_split_${domain}_[incr count] $input $x $y]
        if {$rule ne ""} {
          assign_ndr -ndr $rule -net [$output getName]
        }
        lappend next [list $output $half]
      }
    }
    set nodes $next
    lappend tree $level $nodes
  }
  return $tree
}

# Sinks in groups of at most size, each within a box of at most span
# (half perimeter, dbu), halved along the longer side.
proc leaf_groups {points size span} {
  set groups [list $points]
  set done {}
  while {[llength $groups]} {
    set groups [lassign $groups group]
    set xs [lmap point $group {lindex $point 1}]
    set ys [lmap point $group {lindex $point 2}]
    set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $group] > 1 && ([llength $group] > $size || $extent > $span)} {
      lappend groups {*}[split_half $group]
    } else {
      lappend done $group
    }
  }
  return $done
}

# Leaf buffers below a net, one for each group of its sinks, in the middle
# of the group's box.
proc build_leaves {domain net groups master_name} {
  set master [[ord::get_db] findMaster $master_name]
  foreach group $groups {
    lassign [box_middle $group] x y
    set output [add_driver $master clock_leaf_${domain}_[incr ::clock_leaf_count] $net $x $y]
    foreach point $group {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $output
    }
  }
  return [llength $groups]
}

# The tree of a clock below its trunk. Registers and SRAMs are split down
# to the taps and hang on leaf buffers there. The clock gates get a tree of
# splits of their own, two levels shorter, since a gate and its leaves take
# about as long as two splits and a leaf. Each gate moves to the middle of
# its registers, which hang on its own leaf buffers. Where these are more
# than gate_leaves, or its registers spread over more than gate_span (half
# perimeter), the gate drives two levels of splits to the leaves and its
# tree is four levels shorter than the registers', which get at least four
# levels then. No leaf spans more than leaf_span (half perimeter): on the
# release run of 461d378 one leaf behind the transmission selection's bus
# gate drove 11 registers over 1.3 mm, and after the route its clock slew
# was 2.7 ns at tt (runs/closure_pass9.rst). Hung six levels short, on the
# trunk's own net, such gates loaded it with wires across the core and made
# every register 0.9 ns later.
proc build_tree {domain net levels leaf_size leaf_span gate_span gate_leaves inverter buffer rule} {
  set span [um $leaf_span]
  set points {}
  set gate_points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {__s?dlclkp_[0-9]+$} [[$inst getMaster] getName]]} {
      set gated {}
      foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend gated [list $load {*}[iterm_location $load]]
        }
      }
      lassign [box_middle $gated] x y
      $inst setLocation [expr {round($x)}] [expr {round($y)}]
      set gclk [[$inst findITerm GCLK] getNet]
      if {[llength [leaf_groups $gated $leaf_size inf]] > $gate_leaves || [llength [leaf_groups $gated inf [um $gate_span]]] > 1} {
        foreach point $gated {
          [lindex $point 0] disconnect
        }
        set gate_tree [build_splits ${domain}_gate[incr ::clock_gate_count] $gclk $gated 2 $inverter ""]
        foreach node [dict get $gate_tree 2] {
          lassign $node tap members
          build_leaves $domain $tap [leaf_groups $members $leaf_size $span] $buffer
        }
        set class 4
      } else {
        build_leaves $domain $gclk [leaf_groups $gated $leaf_size $span] $buffer
        set class 2
      }
      $iterm disconnect
      dict lappend gate_points $class [list $iterm [expr {round($x)}] [expr {round($y)}]]
    } else {
      lappend points [list $iterm {*}[iterm_location $iterm]]
    }
  }
  set levels [tcl::mathfunc::max $levels {*}[dict keys $gate_points]]
  set tree [build_splits $domain $net $points $levels $inverter $rule]
  set leaves 0
  foreach node [dict get $tree $levels] {
    lassign $node tap members
    incr leaves [build_leaves $domain $tap [leaf_groups $members $leaf_size $span] $buffer]
  }

  set gates 0
  dict for {class members} $gate_points {
    set gate_levels [expr {max(0, $levels - $class)}]
    set gate_tree [build_splits ${domain}_gates$class $net $members $gate_levels $inverter $rule]
    foreach node [dict get $gate_tree $gate_levels] {
      lassign $node tap members
      foreach point $members {
        [lindex $point 0] connect $tap
        incr gates
      }
    }
  }
  puts [format "tree: %-5s %d levels of splits, %d leaf buffers, %d clock gates" $domain $levels $leaves $gates]
}

proc box_middle {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}
