source [file join [file dirname [info script]] common.tcl]

# The drop is taken on the clock-tree database. On the placed one each root
# mux drives its whole clock as one net, and the core clock's mux drew 3.6 mA
# from one node, 93 mV below the supply (runs/grid_budget.rst).
read_db $build_dir/cts.odb
set block [ord::get_db_block]

# feed points
# The sign-off feeds each supply at its block pin on the pin's highest layer,
# here the met5 sides of the ring, so the met4 sides leave the pin.
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set top 0
  set shapes {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set top [expr {max($top, [$layer getRoutingLevel])}]
      lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  foreach shape $shapes {
    if {[[lindex $shape 0] getRoutingLevel] == $top} {
      odb::dbBox_create $pin {*}$shape
    }
  }
  $pin setPlacementStatus FIRM
}

read_liberty $typical_lib
foreach master $sram_masters {
  read_liberty $build_dir/views/$master.lib
}
set ::clock_tree_built 1
read_constraints func
set_parasitic_estimates
estimate_parasitics -placement

# The flow's RC settings carry via resistances fitted for signal wires, far
# below the kit's for via3 and via4, so the grid gets the kit's own.
foreach {layer ohms} $ir_via_resistance {
  set_layer_rc -via $layer -resistance [expr {$ohms * 1e-3}]
}

proc cell_power_mw {activity} {
  set_power_activity -global -activity $activity
  utl::redirectStringBegin
  report_power
  set report [utl::redirectStringEnd]
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> total]
      || ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> macro]} {
    utl::error FLW 70 "report_power gave no total or macro line"
  }
  return [expr {($total - $macro) * 1e3}]
}

# cell power
# No workload runs before the final netlist, so every net but the clocks
# gets one switching activity, chosen so that the cells draw the cell power
# of the last sign-off. The clocks run at their full rate here, unlike in the
# workload, and if they alone draw more, the other nets are left still and
# the estimate stays above the sign-off's power.
set clocks_only [cell_power_mw 0.0]
set busy [cell_power_mw 0.05]
if {$busy <= $clocks_only} {
  utl::error FLW 71 "cell power does not rise with activity ($clocks_only, $busy mW)"
}
set activity [expr {max(0.0, 0.05 * ($ir_cell_power_mw - $clocks_only) / ($busy - $clocks_only))}]
set cells [cell_power_mw $activity]
puts "cell activity [format %.4f $activity], cell power [format %.1f $cells] mW, clocks alone [format %.1f $clocks_only] mW"

# SRAM power
# analyze_power_grid adds a power given with set_pdnsim_inst_power to the
# instance's Liberty power instead of replacing it (a mux given 1 mW drew
# 0.555 mA more, runs/grid_budget.rst), so each SRAM is given only the 6 mW
# that its Liberty lacks.
foreach inst [sram_instances] {
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$ir_sram_power_mw * 1e-3}]
}

# drop from the ring
set failed {}
foreach name {VDD VSS} {
  set_pdnsim_net_voltage -net $name -voltage [expr {$name eq "VDD" ? $ir_supply : 0.0}]
  utl::redirectStringBegin
  analyze_power_grid -net $name -voltage_file $build_dir/ir_$name.csv
  set report [utl::redirectStringEnd]
  puts $report
  if {![regexp -line {Worstcase IR drop:\s*(\S+) V} $report -> drop]} {
    utl::error FLW 73 "analyze_power_grid gave no worst-case drop for $name"
  }
  set percent [expr {100.0 * $drop / $ir_supply}]
  puts "$name drop [format %.2f [expr {$drop * 1e3}]] mV, [format %.2f $percent]% (budget $ir_budget_pct%)"
  if {$percent > $ir_budget_pct} {
    lappend failed $name
  }
}
if {[llength $failed]} {
  utl::error FLW 74 "static drop over the block's budget of $ir_budget_pct% on $failed"
}
