source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/floorplan.odb
set block [ord::get_db_block]
connect_supplies

# core grid
# met1 rails under met4 straps and met5 straps, fed from a ring in the
# margin between core and die
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {met4 met5} -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset
add_pdn_stripe -grid core_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $strap_width -pitch $strap_pitch_met4 -offset [expr {$strap_pitch_met4 / 2}] -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer met5 -width $strap_width -pitch $strap_pitch_met5 -offset [expr {$strap_pitch_met5 / 2}] -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {met1 met4}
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
