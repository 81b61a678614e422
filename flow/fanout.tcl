# Splits a list of {iterm x y} into groups of at most size, halving along the
# longer side each time.
proc split_points {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $size] [split_points [lrange $sorted $half end] $size]]
}

# Nets with more loads than the limit get a buffer tree built by location
# after global placement, ahead of repair. Repair rebuilds a Steiner tree of
# the whole net after every buffer it adds, which stalled it for many
# minutes on scan_en, with a load on every flop, and on the reset nets.
# The tree nets are returned.
proc buffer_high_fanout {limit leaf master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set group [$block findGroup corridor]
  set count 0
  set trees 0
  set tree_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] <= $limit} continue
    set points {}
    set clock 0
    foreach iterm $iterms {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] in {CLK CLK_N GATE GATE_N}} {
        set clock 1
        break
      }
      lassign [inst_center [$iterm getInst]] x y
      lappend points [list $iterm $x $y]
    }
    if {$clock || [llength $points] <= $limit} continue

    set level $points
    while {[llength $level] > $leaf} {
      set next {}
      foreach members [split_points $level $leaf] {
        incr count
        set buffer [odb::dbInst_create $block $master fanout_$count]
        set output [odb::dbNet_create $block fanout_net_$count]
        lappend tree_nets $output
        [$buffer findITerm X] connect $output
        set sum_x 0
        set sum_y 0
        set corridor 1
        foreach member $members {
          lassign $member iterm x y
          if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
          }
          $iterm connect $output
          incr sum_x $x
          incr sum_y $y
          if {$group eq "NULL" || [[$iterm getInst] getGroup] ne $group} {
            set corridor 0
          }
        }
        set x [expr {$sum_x / [llength $members]}]
        set y [expr {$sum_y / [llength $members]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        if {$corridor} {
          $group addInst $buffer
        }
        lappend next [list [$buffer findITerm A] $x $y]
      }
      set level $next
    }
    foreach member $level {
      set iterm [lindex $member 0]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect $net
      }
    }
    lappend tree_nets $net
    incr trees
  }
  puts "fanout: $count buffers in $trees trees"
  return $tree_nets
}

# Nets with more loads than the limit are held out of global placement:
# their loads are disconnected, and the list of {net loads} returned for
# attach_high_fanout. A tree built before global placement tied each group
# of 32 loads together, wherever their own logic drew them.
proc detach_high_fanout {limit} {
  set block [ord::get_db_block]
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] <= $limit} continue
    set loads {}
    set clock 0
    foreach iterm $iterms {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] in {CLK CLK_N GATE GATE_N}} {
        set clock 1
        break
      }
      lappend loads $iterm
    }
    if {$clock || [llength $loads] <= $limit} continue
    foreach iterm $loads {
      $iterm disconnect
    }
    lappend held [list $net $loads]
  }
  puts "fanout: [llength $held] nets held out of placement"
  return $held
}

proc attach_high_fanout {held} {
  foreach entry $held {
    lassign $entry net loads
    foreach iterm $loads {
      $iterm connect $net
    }
  }
}
