source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

load_views
read_verilog $build_dir/synth.v
link_design $top
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_down {value pitch {offset 0.0}} {
  return [expr {floor(($value - $offset) / $pitch + 1e-9) * $pitch + $offset}]
}

proc snap_up {value pitch {offset 0.0}} {
  return [expr {ceil(($value - $offset) / $pitch - 1e-9) * $pitch + $offset}]
}

proc snap_near {value pitch {offset 0.0}} {
  return [expr {round(($value - $offset) / $pitch) * $pitch + $offset}]
}

scan_replace
connect_supplies

# root muxes
set clock_ports {core_clk host_clk mii0_rx_clk mii1_rx_clk mii2_rx_clk mii3_rx_clk mii4_rx_clk mii5_rx_clk
  mii0_tx_clk mii1_tx_clk mii2_tx_clk mii3_tx_clk mii4_tx_clk mii5_tx_clk}
set root_muxes 0
foreach inst [$block getInsts] {
  if {![regexp {__mux2_} [[$inst getMaster] getName]]} continue
  set input [[$inst findITerm A0] getNet]
  if {$input ne "NULL" && [llength [$input getBTerms]] && [[lindex [$input getBTerms] 0] getName] in $clock_ports} {
    incr root_muxes
  }
}
if {$root_muxes != [llength $clock_ports]} {
  utl::error FLW 20 "found $root_muxes root clock muxes, expected [llength $clock_ports]"
}

# outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $core_size core_width core_height
if {abs([snap_near $core_width 0.46] - $core_width) > 1e-6 || abs([snap_near $core_height 2.72] - $core_height) > 1e-6} {
  utl::error FLW 77 "core of $core_width by $core_height um is off the site and row grid"
}
set margin_x [expr {$core_margin_sites * 0.46}]
set margin_y [expr {$core_margin_rows * 2.72}]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/make_tracks.tcl

# macros by role
# The FDB and gate list SRAMs form one row under the corridor, data pins
# south, and the packet buffer SRAMs one row along the south edge, data pins
# north, so that every data pin faces one open logic field between the rows.
# Side pins of FDB0 and FDB1, FDB2 and FDB3, BUF0 and BUF1, and BUF2 and BUF3
# share a gap; the gate list faces the gap to FDB3.
set roles {}
foreach inst [sram_instances] {
  set name [$inst getName]
  if {[regexp {(^|[./])u_fdb([0-3])([./]|$)} $name -> - index]} {
    dict set roles FDB$index $inst
  } elseif {[regexp {(^|[./])u_gcl([./]|$)} $name]} {
    dict set roles GCL $inst
  } elseif {[regexp {(^|[./])u_buf([0-3])([./]|$)} $name -> - index]} {
    dict set roles BUF$index $inst
  } else {
    utl::error FLW 21 "SRAM $name has no role in the floorplan"
  }
}
foreach role {FDB0 FDB1 FDB2 FDB3 GCL BUF0 BUF1 BUF2 BUF3} {
  if {![dict exists $roles $role]} {
    utl::error FLW 22 "no SRAM found for $role"
  }
}

proc place_sram {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]]
}

# Each row spreads its macros evenly between its two ends, the last one
# flush with the east core edge.
proc place_row {roles names orients x0 bottom} {
  set widths 0.0
  foreach role $names {
    lassign [macro_size [dict get $roles $role]] width height
    set widths [expr {$widths + $width}]
  }
  set gap [expr {floor(($::core_x1 - $x0 - $widths) / ([llength $names] - 1) / 0.46) * 0.46}]
  if {$gap < $::macro_spacing} {
    utl::error FLW 23 [format "gaps of %.1f um in the row of %s, at least %.1f needed" $gap $names $::macro_spacing]
  }
  set x $x0
  foreach role $names orient $orients {
    set inst [dict get $roles $role]
    lassign [macro_size $inst] width height
    if {$role eq [lindex $names end]} {
      set x [expr {$::core_x1 - $width}]
    }
    place_sram $inst $x $bottom $orient
    set x [expr {$x + $width + $gap}]
  }
  return $gap
}

# SRAM top edges sit 0.8 um above a multiple of 6.9 um, where global routing
# found the most tracks free between the macro pins and the grid.
lassign [macro_size [dict get $roles FDB0]] fdb_width fdb_height
set fdb_top [snap_down [expr {$core_y1 - $corridor_height}] $sram_row_grid $sram_row_offset]
set fdb_bottom [expr {$fdb_top - $fdb_height}]
set fdb_gap [place_row $roles {FDB0 FDB1 FDB2 FDB3 GCL} {MY R0 MY R0 R0} [expr {$core_x0 + $host_column}] $fdb_bottom]

lassign [macro_size [dict get $roles BUF0]] buffer_width buffer_height
set buffer_top [snap_up [expr {$core_y0 + $buffer_height}] $sram_row_grid $sram_row_offset]
set buffer_bottom [expr {$buffer_top - $buffer_height}]
set buffer_gap [place_row $roles {BUF0 BUF1 BUF2 BUF3} $buffer_orients $core_x0 $buffer_bottom]
set field [expr {$fdb_bottom - $buffer_top - 2 * $macro_halo}]
set port_band_bottom [expr {$buffer_top + $macro_halo}]
puts [format "floorplan: corridor %.1f um, FDB row %.1f to %.1f um with %.1f um gaps, logic field %.1f um, buffer row %.1f to %.1f um with %.1f um gaps" \
  [expr {$core_y1 - $fdb_top}] $fdb_bottom $fdb_top $fdb_gap $field $buffer_bottom $buffer_top $buffer_gap]

# keep-outs
# Rows are cut around every SRAM by the halo. The gaps between the macros
# of each row get soft blockages, because logic packed there overflowed
# global routing at their mouths.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach row {{FDB0 FDB1 FDB2 FDB3 GCL} {BUF0 BUF1 BUF2 BUF3}} {
  for {set index 0} {$index < [llength $row] - 1} {incr index} {
    set left [[dict get $roles [lindex $row $index]] getBBox]
    set right [[dict get $roles [lindex $row [expr {$index + 1}]]] getBBox]
    create_blockage -soft -region [list [expr {[$left xMax] / double($dbu)}] [expr {[$left yMin] / double($dbu)}] \
      [expr {[$right xMin] / double($dbu)}] [expr {[$left yMax] / double($dbu)}]]
  }
}

# Routing keep-outs over the SRAMs on met1 and met2: the macros' own
# obstructions stop 0.62 um inside their outline, and wires routed in that
# margin touched their inner met1 in the GDS (LVS, runs/signoff_pass1.rst).
set tech [[ord::get_db] getTech]
foreach inst [sram_instances] {
  set box [$inst getBBox]
  foreach layer {met1 met2} {
    odb::dbObstruction_create [ord::get_db_block] [$tech findLayer $layer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# corridor
# A soft blockage keeps global placement out of the corridor, and the
# pass-through registers are fixed at its ends (below). Placement fences the
# corridor once repair has put in the repeaters, because global placement
# diverged on fences that held little or nothing movable.
set corridor_bottom [expr {$fdb_top + $macro_halo}]
create_blockage -region [list $core_x0 $corridor_bottom $core_x1 $core_y1] -soft
set members [corridor_cells]
puts "floorplan: [llength $members] pass-through cells in the corridor"

# ties of the unused ports
# The second port of every SRAM is tied inactive. One tie cell for the
# whole netlist left a constant net that ran past every macro, with 6 ns of
# slew at its far pins, so each SRAM gets a tie cell of its own, which
# global placement puts beside it.
lassign $tie_cell tie_master tie_high tie_low
set tie_lib_master [[ord::get_db] findMaster $tie_master]
dict for {role inst} $roles {
  set tie ""
  set tie_nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set level ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $tie_master} {
        set level [[$other getMTerm] getName]
      }
    }
    if {$level eq ""} continue
    if {$tie eq ""} {
      set tie [odb::dbInst_create $block $tie_lib_master tie_$role]
    }
    if {![dict exists $tie_nets $level]} {
      set own [odb::dbNet_create $block tie_${role}_[string tolower $level]]
      [$tie findITerm $level] connect $own
      dict set tie_nets $level $own
    }
    $iterm disconnect
    $iterm connect [dict get $tie_nets $level]
  }
  if {$tie eq ""} {
    utl::error FLW 29 "SRAM $role has no tied input"
  }
}
connect_supplies

# pins
# Pass-through pins take one met3 track each at the north end of the west
# and east edges, write and read bits alternating, so that every bit runs
# straight across the corridor. The MII ports take the south edge in port
# order.
proc place_edge_pin {name layer x y} {
  if {$layer eq $::pin_layer_horizontal} {
    set size {1.0 0.3}
  } else {
    set size {0.14 1.0}
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

set track_y [expr {[snap_down [expr {($core_y1 + $corridor_bottom) / 2.0 + 128 * $pin_track_horizontal}] $pin_track_horizontal 0.34]}]
for {set bit 127} {$bit >= 0} {incr bit -1} {
  place_edge_pin "pt_wr_in\[$bit\]" $pin_layer_horizontal 0.5 $track_y
  place_edge_pin "pt_wr_out\[$bit\]" $pin_layer_horizontal [expr {$die_width - 0.5}] $track_y
  set track_y [expr {$track_y - $pin_track_horizontal}]
  place_edge_pin "pt_rd_out\[$bit\]" $pin_layer_horizontal 0.5 $track_y
  place_edge_pin "pt_rd_in\[$bit\]" $pin_layer_horizontal [expr {$die_width - 0.5}] $track_y
  set track_y [expr {$track_y - $pin_track_horizontal}]
}

# west pins in three groups, two tracks apart, each centred on the logic
# that it serves: the register port and the core stop handshake beside the
# FDB row, under the west end of the corridor, so that the host domain stays
# in the north-west corner; the core clock and reset beside the logic field;
# the scan and test pins beside the port band
proc place_west_group {names centre} {
  set step [expr {2 * $::pin_track_horizontal}]
  set track_y [snap_down [expr {$centre - [llength $names] * $step / 2.0}] $::pin_track_horizontal 0.34]
  foreach name $names {
    place_edge_pin $name $::pin_layer_horizontal 0.5 $track_y
    set track_y [expr {$track_y + $step}]
  }
}

set host_pins {host_clk host_rst_n core_stop_req core_stop_ack reg_req reg_write reg_ack reg_err}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend host_pins "reg_addr\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend host_pins "reg_wdata\[$bit\]" "reg_rdata\[$bit\]"
}
place_west_group $host_pins [expr {($fdb_bottom + $fdb_top) / 2.0}]
place_west_group {core_clk core_rst_n} [expr {($buffer_top + $fdb_bottom) / 2.0}]

set test_pins {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend test_pins "scan_in\[$bit\]" "scan_out\[$bit\]"
}
lappend test_pins test_clk test_mode scan_en
place_west_group $test_pins [expr {$port_band_bottom + $port_band / 2.0}]

# MII pins come up through the gaps of the buffer row, two ports a gap in
# port order, each port centred on its half of the gap
set step [expr {4 * $pin_track_vertical}]
for {set port 0} {$port < 6} {incr port} {
  set west [[dict get $roles BUF[expr {$port / 2}]] getBBox]
  set east [[dict get $roles BUF[expr {$port / 2 + 1}]] getBBox]
  set gap_x0 [expr {[$west xMax] / double($dbu)}]
  set gap_x1 [expr {[$east xMin] / double($dbu)}]
  set centre [expr {$gap_x0 + (0.25 + 0.5 * ($port % 2)) * ($gap_x1 - $gap_x0)}]
  set names [list mii${port}_rx_clk mii${port}_rx_rst_n]
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend names "mii${port}_rxd\[$bit\]"
  }
  lappend names mii${port}_rx_dv mii${port}_rx_er mii${port}_tx_clk mii${port}_tx_rst_n
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend names "mii${port}_txd\[$bit\]"
  }
  lappend names mii${port}_tx_en
  set track_x [snap_down [expr {$centre - [llength $names] * $step / 2.0}] $pin_track_vertical 0.23]
  foreach name $names {
    place_edge_pin $name $pin_layer_vertical $track_x 0.5
    set track_x [expr {$track_x + $step}]
  }
}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 25 "pins left unplaced: $unplaced"
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -halo_width_x $macro_halo -halo_width_y $macro_halo

# corridor ends
# Both stages of both directions are fixed at the west end, beside the
# register port, so that the host tree stays in the north-west corner. Each
# direction crosses the die once, through repeaters, between the east pins
# and the registers. The registers of a bit sit in the row at the same share
# of the corridor height as their pins in the pin span, each followed by a
# free space of its own width: packed into the rows of the pin span alone,
# they overflowed the judged global route there (345 of 365).
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_master} continue
  set box [$inst getBBox]
  if {[$box yMin] < [um $corridor_bottom]} continue
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set span_low ""
set span_high ""
foreach bterm [$block getBTerms] {
  if {![regexp {^pt_} [$bterm getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$span_low eq "" || $y < $span_low} {
    set span_low $y
  }
  if {$span_high eq "" || $y > $span_high} {
    set span_high $y
  }
}
set fixed 0
foreach inst $members {
  if {![is_register $inst]} continue
  set pin [corridor_pin $inst]
  if {$pin eq ""} {
    utl::error FLW 26 "[$inst getName] reaches no pass-through pin"
  }
  set pin_box [[lindex [$pin getBPins] 0] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set share [expr {double($pin_y - $span_low) / ($span_high - $span_low)}]
  set target_y [expr {round([um [expr {$corridor_bottom + 2.72}]] + $share * [um [expr {$core_y1 - $corridor_bottom - 5.44}]])}]
  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {$target_y >= [$box yMin] && $target_y < [$box yMax] && [$box xMin] <= [um $core_x0] + 1 && [$box xMax] >= [um $core_x1] - 1} {
      set row $candidate
    }
  }
  if {$row eq ""} {
    utl::error FLW 27 "no full row for the register of pin [$pin getName]"
  }
  set row_box [$row getBBox]
  set width [[$inst getMaster] getWidth]
  set used [expr {[dict exists $taken [$row_box yMin]] ? [dict get $taken [$row_box yMin]] : {}}]
  set x [$row_box xMin]
  while {1} {
    set clear 1
    foreach span $used {
      if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
        set clear 0
      }
    }
    if {$clear} break
    incr x $site_width
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus FIRM
  dict lappend taken [$row_box yMin] [list $x [expr {$x + 2 * $width}]]
  incr fixed
}
puts "floorplan: $fixed pass-through registers fixed at the corridor ends"

# SRAM neighbours
# Read data arrives after the falling edge, so its capture flops and the
# flops on the SRAM inputs are fixed in the free sites nearest their pins,
# each with a free space of its own width after it, and global placement
# builds the logic around them. A flop that serves two SRAMs goes midway
# between its pins when that point lies within reach of both, as for the
# address flops that two SRAMs share across a gap, and otherwise beside its
# westernmost pin.
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set fragments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend fragments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $fragments]]
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc nearest_site {x y width} {
  global row_ys fragments taken site_width row_height
  set best ""
  set best_cost ""
  set start [lsearch -integer -sorted -bisect $row_ys [expr {$y - $row_height / 2}]]
  set below [expr {max($start, 0)}]
  set above [expr {$below + 1}]
  while {$below >= 0 || $above < [llength $row_ys]} {
    set dy_below [expr {$below >= 0 ? abs([lindex $row_ys $below] + $row_height / 2 - $y) : 1e18}]
    set dy_above [expr {$above < [llength $row_ys] ? abs([lindex $row_ys $above] + $row_height / 2 - $y) : 1e18}]
    if {$dy_below <= $dy_above} {
      set row_y [lindex $row_ys $below]
      set dy $dy_below
      incr below -1
    } else {
      set row_y [lindex $row_ys $above]
      set dy $dy_above
      incr above
    }
    if {$best_cost ne "" && $dy >= $best_cost} break
    set used [lsort -integer -index 0 [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]]
    foreach fragment [dict get $fragments $row_y] {
      lassign $fragment row_x0 row_x1 orient
      set free_x0 $row_x0
      foreach span [concat $used [list [list $row_x1 $row_x1]]] {
        lassign $span span_x0 span_x1
        set low [expr {$row_x0 + int(ceil(double($free_x0 - $row_x0) / $site_width)) * $site_width}]
        set high [expr {$row_x0 + int(floor(double(min($span_x0, $row_x1) - 2 * $width - $row_x0) / $site_width)) * $site_width}]
        if {$low <= $high} {
          set want [expr {$row_x0 + round(double($x - $width / 2 - $row_x0) / $site_width) * $site_width}]
          set site_x [expr {min(max($want, $low), $high)}]
          set cost [expr {abs($site_x + $width / 2 - $x) + $dy}]
          if {$best_cost eq "" || $cost < $best_cost} {
            set best_cost $cost
            set best [list $site_x $row_y $orient]
          }
        }
        set free_x0 [expr {max($free_x0, $span_x1)}]
        if {$free_x0 >= $row_x1} break
      }
    }
  }
  return $best
}

set reach [um $sram_neighbour_reach]
set counts [dict create]
foreach {flop pins} [sram_neighbours] {
  set centers [lmap iterm $pins {iterm_center $iterm}]
  if {[regexp {^dout0} [[[lindex $pins 0] getMTerm] getName]]} {
    set target [lindex $centers 0]
  } else {
    set x [expr {round([tcl::mathop::+ {*}[lmap center $centers {lindex $center 0}]] / double([llength $centers]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap center $centers {lindex $center 1}]] / double([llength $centers]))}]
    set target [list $x $y]
    foreach center $centers {
      if {abs([lindex $center 0] - $x) + abs([lindex $center 1] - $y) > $reach} {
        set target [lindex [lsort -integer -index 0 $centers] 0]
      }
    }
  }
  lassign $target x y
  set width [[$flop getMaster] getWidth]
  set site [nearest_site $x $y $width]
  if {$site eq ""} {
    utl::error FLW 28 "no free site for [$flop getName]"
  }
  lassign $site site_x row_y orient
  $flop setOrient $orient
  $flop setLocation $site_x $row_y
  $flop setPlacementStatus FIRM
  dict lappend taken $row_y [list $site_x [expr {$site_x + 2 * $width}]]
  set nearest ""
  foreach iterm $pins center $centers {
    set to_pin [expr {abs($site_x + $width / 2 - [lindex $center 0]) + abs($row_y + $row_height / 2 - [lindex $center 1])}]
    if {$nearest eq "" || $to_pin < $nearest} {
      set nearest $to_pin
      set beside [[$iterm getInst] getName]
    }
  }
  if {$nearest > $reach} {
    utl::error FLW 29 [format "%s lies %.1f um from its nearest SRAM pin" [$flop getName] [expr {$nearest / double($dbu)}]]
  }
  if {![dict exists $counts "$beside farthest"] || $nearest > [dict get $counts "$beside farthest"]} {
    dict set counts "$beside farthest" $nearest
  }
  set srams [lsort -unique [lmap iterm $pins {[$iterm getInst] getName}]]
  set kind [expr {[regexp {^dout0} [[[lindex $pins 0] getMTerm] getName]] ? "capture" : "input"}]
  foreach sram $srams {
    dict incr counts "$sram $kind"
    if {[llength $srams] > 1} {
      dict incr counts "$sram shared"
    }
  }
}
dict for {role inst} $roles {
  set name [$inst getName]
  foreach key {capture input shared farthest} {
    if {![dict exists $counts "$name $key"]} {
      dict set counts "$name $key" 0
    }
  }
  puts [format "floorplan: %s has %d capture and %d input flops fixed beside the SRAMs, %d of them shared with another SRAM, farthest beside it %.1f um" \
    $role [dict get $counts "$name capture"] [dict get $counts "$name input"] [dict get $counts "$name shared"] \
    [expr {[dict get $counts "$name farthest"] / double($dbu)}]]
}

set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set master [$inst getMaster]
    set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set used [expr {($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: taps %.0f um2, utilization %.1f%%" $tap_area [expr {100.0 * $used}]]

set file [open $build_dir/floorplan.txt w]
foreach {key value} [list cell_area_um2 $cell_area macro_area_um2 $macro_area tap_area_um2 $tap_area \
    core_width_um $core_width core_height_um $core_height die_width_um $die_width die_height_um $die_height \
    utilization [format %.4f $used] corridor_bottom_um $corridor_bottom fdb_top_um $fdb_top \
    buffer_top_um $buffer_top buffer_bottom_um $buffer_bottom port_band_bottom_um $port_band_bottom port_band_um $port_band field_um $field] {
  puts $file "$key $value"
}
close $file

check_macros
write_stage floorplan
