source flow/common.tcl
source flow/scan.tcl

set database [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build_dir/place.odb"}]
if {![file exists $database]} {
  puts "check: $database is missing"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc result {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# outline and utilization
set ratio [expr {double([$die dx]) / [$die dy]}]
result outline [expr {abs($ratio - $aspect_ratio) < 0.01}] [format "die %.1f x %.1f um, %.3f:1" [microns [$die dx]] [microns [$die dy]] $ratio]

set area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # fill and decap cells of a routed block are not counted
  if {[regexp {__(fill|decap)_[0-9]+$} [$master getName]]} continue
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set used [expr {$area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
result utilization [expr {$used >= $utilization - 0.01 && $used <= $utilization + $repair_allowance}] \
  [format "%.1f%% of the core, cells, taps and macros" [expr {100.0 * $used}]]

# macros
# orientation, data pin edge, side pin edge, top edge grid and spacing
set expected {
  FDB0 {MY south east} FDB1 {R0 south west} FDB2 {MY south east} FDB3 {R0 south west} GCL {R0 south west}
  BUF0 {R180 north east} BUF1 {MX north west} BUF2 {R180 north east} BUF3 {MX north west}
}
set roles {}
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {(^|[./])u_fdb([0-3])([./]|$)} $name -> - index]} {
    dict set roles FDB$index $inst
  } elseif {[regexp {(^|[./])u_gcl([./]|$)} $name]} {
    dict set roles GCL $inst
  } elseif {[regexp {(^|[./])u_buf([0-3])([./]|$)} $name -> - index]} {
    dict set roles BUF$index $inst
  }
}
result macro_count [expr {[dict size $roles] == 9 && [llength $macros] == 9}] "[dict size $roles] SRAMs found by role"

proc pin_edge {inst pin} {
  set box [$inst getBBox]
  set pin_box [[$inst findITerm $pin] getBBox]
  set distances [list \
    west [expr {[$pin_box xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin_box xMax]}] \
    south [expr {[$pin_box yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin_box yMax]}]]
  set best ""
  foreach {edge distance} $distances {
    if {$best eq "" || $distance < $nearest} {
      set best $edge
      set nearest $distance
    }
  }
  return $best
}

dict for {role spec} $expected {
  if {![dict exists $roles $role]} {
    result macro_$role 0 "not found"
    continue
  }
  set inst [dict get $roles $role]
  lassign $spec orient data side
  set box [$inst getBBox]
  set top [microns [$box yMax]]
  set offset [expr {fmod($top - $sram_row_offset + 1e-6, $sram_row_grid)}]
  set problems {}
  if {[$inst getOrient] ne $orient} {
    lappend problems "orientation [$inst getOrient], expected $orient"
  }
  if {[pin_edge $inst "dout0\[0\]"] ne $data} {
    lappend problems "data pins face [pin_edge $inst {dout0[0]}], expected $data"
  }
  if {[pin_edge $inst csb0] ne $side} {
    lappend problems "side pins face [pin_edge $inst csb0], expected $side"
  }
  if {$offset > 0.01} {
    lappend problems [format "top edge %.2f um is off the %.1f um grid" $top $sram_row_grid]
  }
  result macro_$role [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems ", "] : "$orient, data $data, side $side, top [format %.2f $top]"}]
}

set closest ""
foreach first $macros {
  foreach second $macros {
    if {$first eq $second} continue
    set a [$first getBBox]
    set b [$second getBBox]
    set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    set gap [microns [expr {max($dx, $dy)}]]
    if {$closest eq "" || $gap < $closest} {
      set closest $gap
    }
  }
}
result macro_spacing [expr {$closest >= $macro_spacing - 0.5}] [format "closest SRAMs %.1f um apart" $closest]

set flush {}
if {[dict exists $roles BUF0] && abs([microns [[[dict get $roles BUF0] getBBox] xMin]] - $core_x0) > 0.01} {
  lappend flush BUF0
}
foreach role {GCL BUF3} {
  if {[dict exists $roles $role] && $core_x1 - [microns [[[dict get $roles $role] getBBox] xMax]] > 0.46} {
    lappend flush $role
  }
}
result macro_edges [expr {![llength $flush]}] [expr {[llength $flush] ? "not flush with the core edge: $flush" : "edge SRAMs flush with the core"}]

# keep-outs
# no row and no cell within the halo of an SRAM
set halo [expr {round($macro_halo * $dbu) - 1}]
set intrusions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intrusions
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intrusions
    }
  }
}
result keep_out [expr {$intrusions == 0}] "$intrusions cells or rows inside an SRAM halo of $macro_halo um"

set soft 0
foreach first {FDB0 BUF0} count {4 3} {
  if {![dict exists $roles $first]} continue
  set row [[dict get $roles $first] getBBox]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box yMin] >= [$row yMin] && [$box yMax] <= [$row yMax]} {
      incr soft
    }
  }
}
result gap_blockages [expr {$soft == 7}] "$soft soft blockages in the gaps of the two SRAM rows"

# corridor
set region [$block findRegion corridor]
if {$region eq "NULL"} {
  result corridor 0 "no corridor region"
} else {
  set box [lindex [$region getBoundaries] 0]
  set height [microns [expr {[$box yMax] - [$box yMin]}]]
  set spans [expr {[$box xMin] == [$core xMin] && [$box xMax] == [$core xMax] && [$box yMax] == [$core yMax]}]
  result corridor_size [expr {$spans && abs($height - $corridor_height) < 20.0}] [format "%.1f um high along the north edge" $height]
  set group [$block findGroup corridor]
  set members [corridor_cells]
  set outside 0
  foreach inst $members {
    set center [inst_center $inst]
    if {[lindex $center 1] < [$box yMin]} {
      incr outside
    }
  }
  # Taps, filler and decap cells join no group and may stand anywhere.
  set strangers 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[$inst getGroup] eq $group || $master_name eq $tap_master} continue
    set filler 0
    foreach pattern $filler_masters {
      if {[string match $pattern $master_name]} {
        set filler 1
      }
    }
    if {$filler} continue
    set cell [$inst getBBox]
    if {[$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
      incr strangers
    }
  }
  result corridor_contents [expr {$outside == 0 && $strangers == 0}] \
    "[llength $members] pass-through cells, $outside of them outside, $strangers other cells inside"
}

set registers 0
set astray 0
foreach inst [corridor_cells] {
  if {![is_register $inst]} continue
  incr registers
  set pin [corridor_pin $inst]
  set box [$inst getBBox]
  if {$pin eq "" || [microns [expr {[$box xMax] - [$die xMin]}]] > $corridor_end} {
    incr astray
  }
}
result corridor_ends [expr {$registers == 512 && $astray == 0}] \
  "$registers pass-through registers, $astray of them more than $corridor_end um from the west edge"

# SRAM neighbours
# A flop that serves pins of two SRAMs is held to the nearer of them.
set reach [um $sram_neighbour_reach]
set neighbours [dict create]
foreach {flop pins} [sram_neighbours] {
  lassign [inst_center $flop] x y
  set nearest ""
  foreach iterm $pins {
    lassign [iterm_center $iterm] pin_x pin_y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  set kind [expr {[regexp {^dout0} [[[lindex $pins 0] getMTerm] getName]] ? "capture" : "input"}]
  foreach sram [lsort -unique [lmap iterm $pins {$iterm getInst}]] {
    dict lappend neighbours $sram [list $flop $kind $nearest]
  }
}
dict for {role inst} $roles {
  set capture 0
  set input 0
  set astray 0
  set farthest ""
  foreach entry [expr {[dict exists $neighbours $inst] ? [dict get $neighbours $inst] : {}}] {
    lassign $entry flop kind distance
    incr $kind
    if {$distance > $reach} {
      incr astray
    }
    if {$farthest eq "" || $distance > [lindex $farthest 1]} {
      set farthest [list $flop $distance]
    }
  }
  set read_pins 0
  foreach iterm [$inst getITerms] {
    if {[regexp {^dout0\[} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      incr read_pins
    }
  }
  set wants_input [expr {[[$inst getMaster] getName] in $sram_input_masters}]
  set detail "$capture capture flops for $read_pins read pins and $input input flops, $astray of them more than $sram_neighbour_reach um from their pins"
  if {$farthest ne ""} {
    append detail [format ", farthest %.1f um (%s)" [microns [lindex $farthest 1]] [[lindex $farthest 0] getName]]
  }
  result neighbours_$role [expr {$capture >= $read_pins && $read_pins > 0 && (!$wants_input || $input > 0) && $astray == 0}] $detail
}

# pins
proc pin_box {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
}

proc pin_side {box} {
  lassign $box x0 y0 x1 y1
  set die [$::block getDieArea]
  if {$x0 <= [$die xMin]} {return west}
  if {$x1 >= [$die xMax]} {return east}
  if {$y0 <= [$die yMin]} {return south}
  if {$y1 >= [$die yMax]} {return north}
  return inside
}

set fdb_floor [[[dict get $roles FDB0] getBBox] yMin]
set fdb_roof [[[dict get $roles FDB0] getBBox] yMax]
set field_floor [[[dict get $roles BUF0] getBBox] yMax]
set wrong {}
set corridor_floor [expr {[$region getBoundaries] ne "" ? [[lindex [$region getBoundaries] 0] yMin] : 0}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name in {VDD VSS}} continue
  set box [pin_box $name]
  set side [pin_side $box]
  set layer [lindex $box 4]
  if {[regexp {^pt_(wr_in|rd_out)} $name]} {
    set want west
    set want_layer $pin_layer_horizontal
  } elseif {[regexp {^pt_(wr_out|rd_in)} $name]} {
    set want east
    set want_layer $pin_layer_horizontal
  } elseif {[regexp {^mii[0-5]_} $name]} {
    set want south
    set want_layer $pin_layer_vertical
  } else {
    set want west
    set want_layer $pin_layer_horizontal
  }
  if {$side ne $want || $layer ne $want_layer} {
    lappend wrong "$name $side $layer"
  } elseif {[regexp {^pt_} $name] && [lindex $box 1] < $corridor_floor} {
    lappend wrong "$name below the corridor"
  } elseif {[regexp {^(host_|reg_|core_stop_)} $name] && ([lindex $box 1] < $fdb_floor || [lindex $box 3] > $fdb_roof)} {
    lappend wrong "$name not beside the FDB row"
  } elseif {[regexp {^(core_clk|core_rst_n)$} $name] && ([lindex $box 1] < $field_floor || [lindex $box 3] > $fdb_floor)} {
    lappend wrong "$name not beside the logic field"
  } elseif {[regexp {^(scan_|test_)} $name] && ([lindex $box 1] < $field_floor || [lindex $box 3] > $field_floor + [um $port_band])} {
    lappend wrong "$name not beside the port band"
  }
}
result pin_sides [expr {![llength $wrong]}] [expr {[llength $wrong] ? [lrange $wrong 0 9] : "every pin on its edge and layer"}]

set pitches {}
foreach side {in out} {
  set ys {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^pt_(wr_$side|rd_[expr {$side eq "in" ? "out" : "in"}])" [$bterm getName]]} {
      lappend ys [lindex [pin_box [$bterm getName]] 1]
    }
  }
  set ys [lsort -integer $ys]
  for {set index 1} {$index < [llength $ys]} {incr index} {
    lappend pitches [expr {[lindex $ys $index] - [lindex $ys [expr {$index - 1}]]}]
  }
}
set track [expr {round($pin_track_horizontal * $dbu)}]
set off_track [llength [lsearch -all -integer -not $pitches $track]]
result pass_through_pitch [expr {[llength $pitches] == 510 && $off_track == 0}] \
  "[expr {[llength $pitches] + 2}] pass-through pins, $off_track gaps off the one-track pitch"

# MII pins of ports 2k and 2k+1 lie in the gap between BUFk and BUFk+1,
# in port order from the west
set order_faults 0
set last_x -1
set last_port 0
set pins {}
foreach bterm [$block getBTerms] {
  if {[regexp {^mii([0-5])_} [$bterm getName] -> port]} {
    lappend pins [list [lindex [pin_box [$bterm getName]] 0] $port]
  }
}
foreach pin [lsort -integer -index 0 $pins] {
  lassign $pin x port
  set west [[dict get $roles BUF[expr {$port / 2}]] getBBox]
  set east [[dict get $roles BUF[expr {$port / 2 + 1}]] getBBox]
  if {$x < [$west xMax] || $x > [$east xMin] || $port < $last_port} {
    incr order_faults
  }
  set last_port $port
}
result port_order [expr {[llength $pins] == 90 && $order_faults == 0}] \
  "[llength $pins] MII pins, $order_faults outside their gap of the buffer row or out of port order"

# routing layers
set bad_layers {}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ni {RING STRIPE FOLLOWPIN}} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {met1 met4 met5}} {
        lappend bad_layers "[$net getName] $layer"
      }
    }
  }
}
set layers_ok [expr {[lindex $signal_layers 0] eq "met1" && [lindex $signal_layers end] eq "met4" && ![llength $bad_layers]}]
result routing_layers $layers_ok "signals [join $signal_layers -], grid on met1, met4 and met5[expr {[llength $bad_layers] ? ", stray: [lrange $bad_layers 0 4]" : ""}]"

# scan chains
# Each chain is followed from scan_in through SCD pins to scan_out, across
# any repeaters that repair put in, and every register it passes must be on
# the tree that its plan names.
proc chain_links {net} {
  set links {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend links [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend links [list register $inst]
      } elseif {$pin eq "D" && [[$inst getMaster] getName] eq $::lockup_master} {
        lappend links [list lockup $inst]
      } elseif {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $links
}

set chain_faults {}
set seen 0
foreach {index domains} $scan_chains {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set trees {}
  set last ""
  set length 0
  set reached_out 0
  while {1} {
    set links [chain_links $net]
    set next ""
    foreach link $links {
      lassign $link kind object
      if {$kind eq "port"} {
        if {[$object getName] eq "scan_out\[$index\]"} {
          set reached_out 1
        }
      } elseif {$next eq ""} {
        set next $object
        set next_kind $kind
      } else {
        lappend chain_faults "chain $index forks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      }
    }
    if {$next eq "" || $reached_out} break
    if {$next_kind eq "lockup"} {
      lappend trees lockup
    } else {
      set clock [$next findITerm CLK]
      if {$clock eq "NULL"} {
        set clock [$next findITerm CLK_N]
      }
      set tree [lindex [clock_domain [$clock getNet]] 0]
      if {[lindex $trees end] ne $tree} {
        lappend trees $tree
      }
      incr length
      set last $next
    }
    set net [[$next findITerm Q] getNet]
  }
  set want [expr {[llength $domains] == 2 ? [list [lindex $domains 0] lockup [lindex $domains 1]] : $domains}]
  if {$trees ne $want} {
    lappend chain_faults "chain $index passes $trees, expected $want"
  } elseif {!$reached_out} {
    lappend chain_faults "chain $index does not reach scan_out"
  } elseif {[regexp $sync_first_stage [$last getName]]} {
    lappend chain_faults "chain $index ends on a synchronizer first stage"
  }
  incr seen $length
}
set registers 0
set plain 0
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    incr registers
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
      incr plain
    }
  }
}
result scan_chains [expr {![llength $chain_faults] && $seen == $registers && $plain == 0}] \
  [expr {[llength $chain_faults] ? [join $chain_faults "; "] : "16 chains hold $seen of $registers registers, each on one tree"}]

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
