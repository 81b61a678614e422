source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/floorplan.odb
set block [ord::get_db_block]
connect_supplies

# strap pair offset
# Each VDD and VSS pair of met4 straps is centred on the channel between the
# first two SRAMs of the top row. The pitch is about a quarter of that row's
# SRAM pitch, so a pair lands in every channel of the row. pdngen would
# otherwise add a pair of its own, off the pitch, to each channel without
# one, so that its rails reach a strap.
set top_row {}
set top_edge 0
foreach inst [sram_instances] {
  set box [$inst getBBox]
  if {[$box yMax] > $top_edge} {
    set top_edge [$box yMax]
    set top_row {}
  }
  if {[$box yMax] == $top_edge} {
    lappend top_row [list [$box xMin] [$box xMax]]
  }
}
set top_row [lsort -integer -index 0 $top_row]
if {[llength $top_row] < 2} {
  utl::error FLW 28 "top SRAM row has [llength $top_row] SRAMs, two are needed to place the met4 straps"
}
set dbu [$block getDbUnitsPerMicron]
set channel_centre [expr {([lindex $top_row 0 1] + [lindex $top_row 1 0]) / 2.0 / $dbu}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set pair_offset [expr {fmod($channel_centre - $core_left, $strap_pitch_met4) - ($strap_width_met4 + $strap_pair_spacing) / 2}]
set pair_offset [expr {round($pair_offset / 0.005) * 0.005}]

# core grid
# met1 rails under met4 strap pairs and met5 straps, fed from a ring in the
# margin between core and die
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {met4 met5} -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $strap_width_met4 -pitch $strap_pitch_met4 -spacing $strap_pair_spacing -offset $pair_offset -extend_to_core_ring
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
