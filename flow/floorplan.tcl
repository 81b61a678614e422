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
# Utilization counts cells, taps and macros over the core. Taps take a fixed
# share of the row area left beside the macros.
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
set core_area [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($utilization - $tap_share)}]
set margin_x [expr {$core_margin_sites * 0.46}]
set margin_y [expr {$core_margin_rows * 2.72}]
set linear [expr {2.0 * $margin_y * $aspect_ratio + 2.0 * $margin_x}]
set constant [expr {4.0 * $margin_x * $margin_y - $core_area}]
set die_height [expr {($linear + sqrt($linear * $linear - 4.0 * $aspect_ratio * $constant)) / (2.0 * $aspect_ratio)}]
set core_height [snap_near [expr {$die_height - 2.0 * $margin_y}] 2.72]
set core_width [snap_near [expr {$aspect_ratio * $die_height - 2.0 * $margin_x}] 0.46]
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
# south. Side pins of FDB0 and FDB1, and of FDB2 and FDB3, face each other,
# and those of GCL face FDB3. The buffer pairs sit at the west and east
# edges with their data pins facing a shared channel and their side pins
# facing the centre.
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

# SRAM top edges sit 0.8 um above a multiple of 6.9 um, where global routing
# found the most tracks free between the macro pins and the grid.
lassign [macro_size [dict get $roles FDB0]] fdb_width fdb_height
set fdb_top [snap_down [expr {$core_y1 - $corridor_height}] $sram_row_grid $sram_row_offset]
set fdb_bottom [expr {$fdb_top - $fdb_height}]
set x $core_x0
foreach {role orient gap} [list FDB0 MY $fdb_side_channel FDB1 R0 $macro_spacing FDB2 MY $fdb_side_channel \
    FDB3 R0 $fdb_side_channel GCL R0 0] {
  place_sram [dict get $roles $role] $x $fdb_bottom $orient
  set x [snap_up [expr {$x + $fdb_width + $gap}] 0.46 $core_x0]
}
set fdb_row_end [expr {$x}]
if {$fdb_row_end > $core_x1} {
  utl::error FLW 23 [format "FDB and GCL row is %.1f um wide, core only %.1f um" [expr {$fdb_row_end - $core_x0}] $core_width]
}

lassign [macro_size [dict get $roles BUF0]] buffer_width buffer_height
set upper_top [snap_down [expr {$fdb_bottom - $row_channel}] $sram_row_grid $sram_row_offset]
set upper_bottom [expr {$upper_top - $buffer_height}]
set lower_top [snap_down [expr {$upper_bottom - $buffer_data_channel}] $sram_row_grid $sram_row_offset]
set lower_bottom [expr {$lower_top - $buffer_height}]
set east_x [snap_down [expr {$core_x1 - $buffer_width}] 0.46 $core_x0]
place_sram [dict get $roles BUF0] $core_x0 $upper_bottom MY
place_sram [dict get $roles BUF1] $core_x0 $lower_bottom R180
place_sram [dict get $roles BUF2] $east_x $upper_bottom R0
place_sram [dict get $roles BUF3] $east_x $lower_bottom MX
set port_band [expr {$lower_bottom - $macro_halo - $core_y0}]
if {$port_band < $port_band_min} {
  utl::error FLW 24 [format "port band is %.1f um high, at least %.1f needed" $port_band $port_band_min]
}
puts [format "floorplan: corridor %.1f um, FDB row top %.1f um, buffer pairs %.1f to %.1f um, port band %.1f um" \
  [expr {$core_y1 - $fdb_top}] $fdb_top $lower_bottom $upper_top $port_band]

# keep-outs
# Rows are cut around every SRAM by the halo. The channels between the FDB
# row macros get soft blockages, because logic packed there overflowed
# global routing at their mouths.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set fdb_row {FDB0 FDB1 FDB2 FDB3 GCL}
for {set index 0} {$index < 4} {incr index} {
  set left [[dict get $roles [lindex $fdb_row $index]] getBBox]
  set right [[dict get $roles [lindex $fdb_row [expr {$index + 1}]]] getBBox]
  set region [list [expr {[$left xMax] / double($dbu)}] $fdb_bottom [expr {[$right xMin] / double($dbu)}] $fdb_top]
  create_blockage -region $region -soft
}
# The data channel of each buffer pair is kept for the wires to the SRAM
# pins that face it: logic placed there overflowed global routing at the
# channel mouths (runs/route_pass2.rst).
foreach {upper lower} {BUF0 BUF1 BUF2 BUF3} {
  set top [[dict get $roles $upper] getBBox]
  set bottom [[dict get $roles $lower] getBBox]
  set region [list [expr {min([$top xMin], [$bottom xMin]) / double($dbu)}] [expr {[$bottom yMax] / double($dbu)}] \
    [expr {max([$top xMax], [$bottom xMax]) / double($dbu)}] [expr {[$top yMin] / double($dbu)}]]
  create_blockage -region $region -soft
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

# pins
# Pass-through pins take one met3 track each at the north end of the west
# and east edges, write and read bits alternating, so that every bit runs
# straight across the corridor. The MII ports take the south edge in port
# order, and the rest of the west pins sit beside the port band.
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

set west_pins {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend west_pins "scan_in\[$bit\]" "scan_out\[$bit\]"
}
lappend west_pins test_clk test_mode scan_en core_clk core_rst_n host_clk host_rst_n core_stop_req core_stop_ack
lappend west_pins reg_req reg_write reg_ack reg_err
for {set bit 0} {$bit < 16} {incr bit} {
  lappend west_pins "reg_addr\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend west_pins "reg_wdata\[$bit\]" "reg_rdata\[$bit\]"
}
set step [expr {2 * $pin_track_horizontal}]
set track_y [snap_down [expr {$core_y0 + ($port_band - [llength $west_pins] * $step) / 2.0}] $pin_track_horizontal 0.34]
foreach name $west_pins {
  place_edge_pin $name $pin_layer_horizontal 0.5 $track_y
  set track_y [expr {$track_y + $step}]
}

set slice [expr {$core_width / 6.0}]
set step [expr {4 * $pin_track_vertical}]
for {set port 0} {$port < 6} {incr port} {
  set names [list mii${port}_rx_clk mii${port}_rx_rst_n]
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend names "mii${port}_rxd\[$bit\]"
  }
  lappend names mii${port}_rx_dv mii${port}_rx_er mii${port}_tx_clk mii${port}_tx_rst_n
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend names "mii${port}_txd\[$bit\]"
  }
  lappend names mii${port}_tx_en
  set track_x [snap_down [expr {$core_x0 + ($port + 0.5) * $slice - [llength $names] * $step / 2.0}] $pin_track_vertical 0.23]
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
# Each pass-through register is fixed in the row of the pin that it serves,
# in the first free sites from that edge, so that the first write stage and
# the second read stage sit at the west end, the other two at the east end,
# and each direction crosses the die once, between its two stages.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_master} continue
  set box [$inst getBBox]
  if {[$box yMin] < [um $corridor_bottom]} continue
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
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
  set west [expr {[$pin_box xMin] <= [[$block getDieArea] xMin]}]
  set row ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {$pin_y >= [$box yMin] && $pin_y < [$box yMax] && [$box xMin] <= [um $core_x0] + 1 && [$box xMax] >= [um $core_x1] - 1} {
      set row $candidate
    }
  }
  if {$row eq ""} {
    utl::error FLW 27 "no full row beside pin [$pin getName]"
  }
  set row_box [$row getBBox]
  set width [[$inst getMaster] getWidth]
  set used [expr {[dict exists $taken [$row_box yMin]] ? [dict get $taken [$row_box yMin]] : {}}]
  set step [expr {$west ? $site_width : -$site_width}]
  set x [expr {$west ? [$row_box xMin] : [$row_box xMax] - $width}]
  while {1} {
    set clear 1
    foreach span $used {
      if {$x < [lindex $span 1] && [lindex $span 0] < $x + $width} {
        set clear 0
      }
    }
    if {$clear} break
    incr x $step
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus FIRM
  dict lappend taken [$row_box yMin] [list $x [expr {$x + $width}]]
  incr fixed
}
puts "floorplan: $fixed pass-through registers fixed at the corridor ends"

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
    buffer_top_um $upper_top buffer_bottom_um $lower_bottom port_band_um $port_band] {
  puts $file "$key $value"
}
close $file

check_macros
write_stage floorplan
