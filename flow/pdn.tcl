source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/floorplan.odb
set block [ord::get_db_block]
connect_supplies

# strap places
# Every gap of an SRAM row, and the free column beside a row's first macro,
# carries a wide feed pair of met4 straps, because only there can the
# current of the ring's north and south sides reach the logic field between
# the rows. Pairs of the regular width fill the rest at about the pitch,
# none nearer to a feed pair than half a pitch.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set rows {}
foreach inst [sram_instances] {
  set box [$inst getBBox]
  dict lappend rows [$box yMax] [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}
set feeds {}
dict for {top spans} $rows {
  set edge $core_left
  foreach span [lsort -real -index 0 $spans] {
    lassign $span x0 x1
    if {$x0 - $edge >= 2 * $feed_width_met4 + $strap_pair_spacing + 2 * $sram_grid_halo} {
      lappend feeds [expr {($edge + $x0) / 2.0}]
    }
    set edge $x1
  }
  if {$core_right - $edge >= 2 * $feed_width_met4 + $strap_pair_spacing + 2 * $sram_grid_halo} {
    lappend feeds [expr {($edge + $core_right) / 2.0}]
  }
}
set feeds [lsort -real $feeds]
set regular {}
set count [expr {int(floor(($core_right - $core_left) / $strap_pitch_met4))}]
set first [expr {$core_left + (($core_right - $core_left) - ($count - 1) * $strap_pitch_met4) / 2.0}]
for {set index 0} {$index < $count} {incr index} {
  set x [expr {$first + $index * $strap_pitch_met4}]
  set clear 1
  foreach feed $feeds {
    if {abs($x - $feed) < $strap_pitch_met4 / 2.0} {
      set clear 0
    }
  }
  if {$clear} {
    lappend regular $x
  }
}
puts "pdn: [llength $feeds] feed pairs at [lmap x $feeds {format %.1f $x}], [llength $regular] regular pairs"

# core grid
# met1 rails under met4 strap pairs and met5 straps, fed from a ring in the
# margin between core and die
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {met4 met5} -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
foreach {width centres} [list $feed_width_met4 $feeds $strap_width_met4 $regular] {
  foreach x $centres {
    set offset [expr {round(($x - $core_left - $width - $strap_pair_spacing / 2.0) / 0.005) * 0.005}]
    add_pdn_stripe -grid core_grid -layer met4 -width $width -spacing $strap_pair_spacing -offset $offset \
      -pitch [expr {$core_right - $core_left}] -number_of_straps 1 -extend_to_core_ring
  }
}
add_pdn_stripe -grid core_grid -layer met5 -width $strap_width_met5 -pitch $strap_pitch_met5 -offset [expr {$strap_pitch_met5 / 2}] -extend_to_core_ring

# The rail stacks carry microamperes, so they are kept a few cuts wide to
# leave met2 and met3 tracks beside them free.
add_pdn_connect -grid core_grid -layers {met1 met4} -max_columns $strap_via_columns
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM grids
# the met4 supply pins of every SRAM are joined to the met5 straps above it
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_masters -halo $sram_grid_halo -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

# supply pins
# The ring is the block's supply pin, which is where the chip grid joins it.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  set pin [odb::dbBPin_create $bterm]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box getWireShapeType] ne "RING" || [$box isVia]} continue
      odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  $pin setPlacementStatus FIRM
}

check_supplies
foreach name {VDD VSS} {
  check_power_grid -net $name
}
write_stage pdn
