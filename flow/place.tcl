source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_db $build_dir/global.odb
set block [ord::get_db_block]
load_libraries
read_constraints func
set_parasitic_estimates
set_dont_use $place_dont_use

# conb_1 abutting some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# root muxes
# Each clock mux goes next to its pin, so that its tree starts there. It is
# sized up to mux2_8: the RTL's mux2_2 drove the wire to its tree's first
# buffer with a slew of 1.4 ns and took 1.4 ns at ss on the receive clocks
# (runs/route_pass3.rst).
set root_mux_master [[ord::get_db] findMaster sky130_fd_sc_hd__mux2_8]
set clock_ports {core_clk host_clk mii0_rx_clk mii1_rx_clk mii2_rx_clk mii3_rx_clk mii4_rx_clk mii5_rx_clk
  mii0_tx_clk mii1_tx_clk mii2_tx_clk mii3_tx_clk mii4_tx_clk mii5_tx_clk}
set core [$block getCoreArea]
foreach name $clock_ports {
  set pin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [$pin getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + [um $root_offset]), [$core xMax] - [um $root_offset])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + [um $root_offset]), [$core yMax] - [um $root_offset])}]
  foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[regexp {__mux2_} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A0"} {
      $inst setLocation $x $y
      $inst swapMaster $root_mux_master
    }
  }
}

# port buffers
# Every input but the clocks and every output gets a buffer beside its pin,
# so that no port meets logic directly (signoff electrical, 374 ports in
# runs/signoff_pass1.rst).
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

estimate_parasitics -placement
repair_design

# setup repair on the estimated wires, ahead of legalization
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_repair_margin -max_passes $setup_repair_passes

# corridor fence
# The pass-through registers and the repeaters on their paths are fenced
# into the corridor above the FDB row halo, and nothing else may stay there.
set corridor_bottom 0
foreach inst [sram_instances] {
  set corridor_bottom [expr {max($corridor_bottom, [[$inst getBBox] yMax] + [um $macro_halo])}]
}
set region [odb::dbRegion_create $block corridor]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [$core xMin] $corridor_bottom [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region corridor]
foreach inst [corridor_cells] {
  $group addInst $inst
}

# The registers fixed at the corridor ends are freed for legalization,
# because repair may have sized them up in place.
foreach inst [$group getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# The flops fixed beside the SRAMs are freed for the same reason.
foreach flop [dict keys [sram_neighbours]] {
  if {[$flop getPlacementStatus] eq "FIRM"} {
    $flop setPlacementStatus PLACED
  }
}

# repeaters that repair put on the pass-through bus join its fence
# A repeater joins when it lies in the corridor and shares a net with the bus,
# so that a buffer of the host reset tree outside it is never pulled in.
set group [$block findGroup corridor]
set fence [lindex [[$block findRegion corridor] getBoundaries] 0]
set added 1
while {$added} {
  set added 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![is_repeater $inst]} continue
    lassign [inst_center $inst] x y
    if {$x < [$fence xMin] || $x > [$fence xMax] || $y < [$fence yMin] || $y > [$fence yMax]} continue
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
    }
  }
}

connect_supplies
# upsized cells in the densest bins need a wider search than the default window
detailed_placement -max_displacement $legalize_displacement
check_placement -verbose
check_supplies
check_macros

# timing
estimate_parasitics -placement
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks
set problems [utl::redirectStringEnd]

# The second-port clocks of the SRAMs are tied low and are the only pins
# allowed to have no clock.
utl::redirectStringBegin
check_setup -verbose -no_clock
set unclocked {}
foreach line [split [utl::redirectStringEnd] \n] {
  set pin [string trim $line]
  if {$pin eq "" || [string match "Warning:*" $pin]} continue
  set inst [string range $pin 0 [expr {[string last / $pin] - 1}]]
  if {[string match */clk1 $pin] && [lsearch -exact [lmap sram [sram_instances] {$sram getName}] $inst] >= 0} continue
  lappend unclocked $pin
}
if {[llength $unclocked]} {
  append problems "unclocked: [lrange $unclocked 0 19]\n"
}
puts $problems
report_timing_summary $build_dir/place_timing.txt
if {[string trim $problems] ne ""} {
  utl::error FLW 30 "check_setup found unconstrained or unclocked logic"
}

write_stage place
write_def $build_dir/place.def
