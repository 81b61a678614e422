source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] stages.tcl]

# ECO on the routed database
# One round of repair on the wires that the detailed router drew, in two
# sessions, since the shift constraints cannot be read over the functional
# ones. The first (ECO_PART func) repairs slew, capacitance, setup and hold
# in functional mode; the second (ECO_PART shift) repairs hold in shift
# mode, legalizes the new and resized cells alone, counts the nets whose
# pins were added, resized or moved, and routes those nets again, globally
# with an antenna round of jumpers and diodes and then in detail, followed
# by rounds of diodes on the routed wires. Wires come from extraction at ss
# and ff (flow/extract.tcl).
set round $::env(ECO_ROUND)
set part $::env(ECO_PART)
set source [expr {$round == 1 ? "detail" : "eco[expr {$round - 1}]"}]
set snapshot $build_dir/eco${round}_snapshot.tcl

read_db $build_dir/[expr {$part eq "func" ? $source : "eco${round}_func"}].odb
set block [ord::get_db_block]
load_corners
set ::clock_tree_built 1
read_constraints $part
set_parasitic_estimates
set_dont_use $place_dont_use
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
# The resizer refuses an estimate under extracted wires (EST-0104), so a
# net that repair adds has no wire in its figures until the next extraction;
# resizing keeps a net's extracted wire.
read_spef -corner slow $build_dir/${source}_slow.spef
read_spef -corner fast $build_dir/${source}_fast.spef
report_timing_summary $build_dir/eco${round}_${part}_before.txt

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
# The fill stage placed decap cells as well as fill cells, and
# remove_fillers takes only the fill cells (CORE SPACER), so every cell that
# it placed goes by its name.
proc remove_fill {} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "eco: $removed fill and decap cells removed"
}
proc inst_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Buffers that drive antenna diodes alone
# The repair counts a diode's pin as a load: to lighten a critical net, its
# setup repair can move that net's diodes behind a new buffer, which then
# drives nothing but them over the wire between the two. The router's
# antenna check takes a net with no input pin for one without a gate and
# skips it, while the delay cells that the repair buffers with
# (dlymetal6s2s_1, dlymetal6s4s_1) have a gate of 0.126 um2 on their output
# inside the cell, against which that wire is measured on the GDS. Such a
# buffer or inverter is taken out with its diodes and its output net; the
# net that fed it loses a pin, so it is routed again, and the antenna repair
# that follows protects its gates anew.
proc remove_diode_buffers {} {
  global diode_master
  set block [ord::get_db_block]
  set removed 0
  set diodes 0
  set freed {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0} continue
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $diode_master} {
        lappend loads [$iterm getInst]
      } elseif {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        set loads {}
        break
      }
    }
    if {[llength $loads] == 0 || [llength $drivers] != 1} continue
    set driver [lindex $drivers 0]
    set inputs 0
    set outputs 0
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { incr inputs }
      if {[$iterm isOutputSignal]} { incr outputs }
    }
    if {$inputs != 1 || $outputs != 1} {
      puts "eco: [$net getName] drives only diodes from [$driver getName] ([[$driver getMaster] getName]), which is not a buffer, and is left as it is"
      continue
    }
    puts "eco: [$driver getName] ([[$driver getMaster] getName]) drives only the [llength $loads] diodes of [$net getName]; removed with them"
    foreach inst $loads {
      if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} {
        lappend freed $number
      }
      odb::dbInst_destroy $inst
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    incr diodes [llength $loads]
  }
  puts "eco: $removed buffers that drove only diodes removed, with $diodes diodes"
  # The antenna repair names its diodes ANTENNA_ and a number, and it
  # crashed (exit 139) in the shift session on a database from which four of
  # them had been removed here, leaving ANTENNA_1 to ANTENNA_10944 with a
  # gap, so the highest-numbered diodes take the freed names.
  set numbers [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} {
      dict set numbers $number $inst
    }
  }
  set highest [lsort -integer -decreasing [dict keys $numbers]]
  foreach number [lsort -integer $freed] {
    set top [lindex $highest 0]
    if {$top eq "" || $top < $number} break
    set highest [lrange $highest 1 end]
    if {![[dict get $numbers $top] rename ANTENNA_$number]} {
      utl::error FLW 62 "diode ANTENNA_$top could not be renamed ANTENNA_$number"
    }
  }
}

if {$part eq "func"} {
  # Each instance's master and place, and each net's pins, before the edits.
  set before_insts [dict create]
  foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [inst_state $inst]
  }
  set before_nets [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set before_nets [$net getName] [net_pins $net]
  }
  set file [open $snapshot w]
  puts $file [list set before_insts $before_insts]
  puts $file [list set before_nets $before_nets]
  close $file

  # scan_en and test_mode are constant in both modes, so their case analysis
  # is lifted for the electrical repair, as after the trees.
  remove_fill
  unset_case_analysis [get_ports {scan_en test_mode}]
  set_dont_use $eco_weak_buffers
  repair_design
  read_constraints func
  # No gate cloning: on fa3dd91's run the repair cloned 28 gates, one of
  # them (clone6276, of _113847_) 480 um from its driver, an a32oi_1 whose
  # new wire the repair could not see under the extracted ones; at sign-off
  # that driver took 4.49 ns at 0.156 pF and the path to
  # u_header_stage.psfp_rdata[3]_reg missed by 4.649 ns
  # (runs/closure_pass12.rst).
  repair_timing -setup -setup_margin $eco_setup_margin -max_passes $eco_setup_passes -skip_gate_cloning
  unset_dont_use $eco_weak_buffers
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_hold_buffer_percent
  remove_diode_buffers
  write_stage eco${round}_func
  exit
}

# shift mode
source $snapshot
remove_fill
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_hold_buffer_percent
remove_diode_buffers
# The legalization below moves the two antenna diodes that straddled the
# fence's edge on 49a715c's detailed database (runs/closure_pass8.rst) inside.
join_corridor 1

# legalization of the new and resized cells alone
# Cells of the corridor fence stay free: the legalizer places a fence's
# cells together and cannot place a locked one (DPL-0017). Tie cells stay
# free as well, since the legalizer kept a conb_1's padding only while it
# could move it (DPL-0033 at tie_BUF2 when it was locked).
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_insts $name] || [$inst getGroup] ne "NULL"} continue
  if {[[$inst getMaster] getName] eq [lindex $tie_cell 0]} continue
  if {[lindex [dict get $before_insts $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
connect_supplies
set failed [catch {detailed_placement -max_displacement $legalize_displacement} message]
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
# On f93acff's routed database the legalizer could not place 45 of the
# cells around locked ones (DPL-0036), so it then runs with every cell free;
# the cells that it moves have their nets routed again.
if {$failed} {
  puts "eco: legalization around locked cells failed ($message), legalizing with every cell free"
  detailed_placement -max_displacement $legalize_displacement
}
check_placement -verbose
check_supplies

# nets to route again
# A net is routed again when its pins changed, or when one of its
# instances is new, resized or moved.
set changed_insts 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_insts $name] && [dict get $before_insts $name] eq [inst_state $inst]} continue
  incr changed_insts
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] 1
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
puts "eco: $changed_insts instances new, resized or moved; [dict size $touched] nets touched"

# Removes the wires of the named nets, or of every signal net.
proc destroy_wires {{names {}}} {
  set block [ord::get_db_block]
  set nets [expr {[llength $names] ? [lmap name $names {$block findNet $name}] : [$block getNets]}]
  set destroyed 0
  foreach net $nets {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: $destroyed wires removed"
  return $destroyed
}

# antennas on the global route
# Jumpers and diodes, as in the detailed stage, for the nets that the new
# global route takes over the ratio with its margin. The legalizer inside
# the repair could not place 18 diodes on release 1.0's routed database
# (DPL-0036): 11 on the tie net of the GCL SRAM's unused port, whose gates
# sit at the core's corner, and 7 on a pass-through net in the corridor
# fence. Those are removed and their nets left as they are; the fence
# admits other cells while the repair places its diodes, every new diode
# over it then joins its group, and the new diodes are legalized with the
# cells outside the group locked, under an incremental global route
# (runs/closure_pass10.rst).
# With reroute set, the nets that get a new diode lose their wires and are
# routed again by the incremental global route.
proc place_antenna_diodes {{reroute 0}} {
  global build_dir diode_master antenna_iterations antenna_ratio_margin antenna_options legalize_displacement
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  set region [$block findRegion corridor]
  $region setRegionType INCLUSIVE
  # During the first round on routed wires (58cfd80's ECO database) a text
  # file named with unprintable bytes appeared in the working folder, so
  # the repair runs in the build folder.
  set folder [pwd]
  cd $build_dir
  utl::redirectStringBegin
  set failed [catch {repair_antennas $diode_master -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin {*}$antenna_options} message]
  set log [utl::redirectStringEnd]
  cd $folder
  $region setRegionType EXCLUSIVE
  puts $log
  if {$failed && ![string match *DPL-0036* $message]} {
    error $message
  }
  set unplaced [regexp -all -inline -line {DPL-0035\]\s+(\S+)$} $log]
  foreach {line name} $unplaced {
    odb::dbInst_destroy [$block findInst $name]
  }
  puts "eco: [expr {[llength $unplaced] / 2}] diodes that could not be placed removed"
  connect_supplies
  set group [$block findGroup corridor]
  set fence [lindex [$region getBoundaries] 0]
  set new 0
  set joined 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    incr new
    # the repair leaves its diodes FIRM, which the legalizer does not move
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    if {[$box xMax] > [$fence xMin] && [$box xMin] < [$fence xMax] && [$box yMax] > [$fence yMin] && [$box yMin] < [$fence yMax]} {
      $group addInst $inst
      incr joined
    }
  }
  puts "eco: $new new diodes, $joined of them over the corridor fence joined its group"
  global_route -start_incremental
  if {$reroute} {
    set names [diode_nets $before]
    destroy_wires $names
    mark_nets $names
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![dict exists $before [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set failed [catch {detailed_placement -max_displacement $legalize_displacement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    puts "eco: legalization of the diodes around locked cells failed ($message), legalizing with every cell free"
    detailed_placement -max_displacement $legalize_displacement
  }
  global_route -end_incremental -allow_congestion
  check_placement -verbose
}

# Marks the named nets for the incremental global route: removing a wire
# leaves a net clean for it, so one pin of each is connected again.
proc mark_nets {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} continue
    set iterm [lindex $iterms 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# Routes the block in detail. Beside wires that were kept, the detailed
# router can stop in its first iteration at a pin without an access point
# (DRT-1231): u_tx_select.base_time[119]_reg/RESET_B on f93acff's database,
# hc_wdata[10]_reg/RESET_B and u_tx_select.g_port[2].following_gates[2]_reg/RESET_B
# on 461d378's (runs/closure_pass10.rst). The wires of every net on each
# instance that it names are then removed, those nets are routed again
# globally in incremental mode, and the detailed route starts again, up to
# eco_route_retries times.
proc route_detail {label} {
  global build_dir route_end_iteration route_seed eco_route_retries
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    puts "eco: detailed route $label, attempt $attempt, at [clock format [clock seconds] -format %T]"
    utl::teeStringBegin
    set failed [catch {detailed_route -droute_end_iter $route_end_iteration -or_seed $route_seed \
      -output_drc $build_dir/${label}_drc.rpt -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      puts "eco: detailed route $label done at [clock format [clock seconds] -format %T]"
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {[llength $pins] == 0 || $attempt > $eco_route_retries} {
      error "detailed route $label stopped on attempt $attempt: $message"
    }
    set names {}
    foreach {line pin} $pins {
      set inst [$block findInst [regsub {/[^/]+$} $pin {}]]
      if {$inst eq "NULL"} {
        error "detailed route $label: no instance for $pin"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lappend names [$net getName]
      }
    }
    set names [lsort -unique $names]
    puts "eco: [expr {[llength $pins] / 2}] pins without an access point ([join [lmap {line pin} $pins {set pin}] {, }]), [llength $names] nets routed again"
    global_route -start_incremental
    destroy_wires $names
    mark_nets $names
    global_route -end_incremental -allow_congestion
  }
}

# Nets whose pins lie on a new diode.
proc diode_nets {before} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend names [$net getName]
      }
    }
  }
  return [lsort -unique $names]
}

# the touched nets routed again
# Only the touched nets lose their wires; the rest keep theirs and the
# guides of the detailed stage's global route, on whose wires the repair
# above was timed. The ECO of 58cfd80's run routed every signal net again on
# a new global route, and the worst setup path went from -1.123 ns after the
# repair to -3.137 ns at sign-off on a net rerouted longer
# (runs/closure_pass10.rst). The global router routes only the nets that
# have no wire (3,113 on that run's database); the antenna round of jumpers
# and diodes follows on that route. On the same database the first detailed
# route stopped at _112447_/Y (DRT-1231) and the second passed it.
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
destroy_wires [dict keys $touched]
puts "eco: global route at [clock format [clock seconds] -format %T]"
global_route -congestion_iterations $route_congestion_iterations -allow_congestion -verbose \
  -congestion_report_file $build_dir/eco${round}_congestion.rpt
if {$antenna_iterations > 0} {
  place_antenna_diodes
}
# Should the detailed route stop for another cause, or after its retries,
# every signal wire is removed and the block routed again globally and in
# detail, as the ECO of 58cfd80 did.
if {[catch {route_detail eco${round}} message]} {
  puts "eco: $message; every signal net routed again"
  destroy_wires
  global_route -congestion_iterations $route_congestion_iterations -allow_congestion -verbose \
    -congestion_report_file $build_dir/eco${round}_congestion_all.rpt
  if {$antenna_iterations > 0} {
    place_antenna_diodes
  }
  route_detail eco${round}_all
}
check_antennas -report_file $build_dir/eco${round}_antenna.rpt
puts "eco: [ant::antenna_violation_count] nets over the antenna ratio"

# antennas on the routed wires
# The wires that were kept carry the detailed stage's antenna violations,
# and the repair above does not see them. Diodes go in on the routed wires,
# the nets that get one lose their wires and are routed again.
for {set antenna_round 1} {$antenna_round <= $eco_antenna_rounds && [ant::antenna_violation_count] > 0} {incr antenna_round} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  place_antenna_diodes 1
  set names [diode_nets $before]
  puts "eco: antenna round $antenna_round, [llength $names] nets with new diodes"
  if {[llength $names] == 0} break
  route_detail eco${round}_antenna$antenna_round
  check_antennas -report_file $build_dir/eco${round}_antenna$antenna_round.rpt
  puts "eco: [ant::antenna_violation_count] nets over the antenna ratio"
}

# The fill closes the rows around the tie cells as in the detailed stage,
# which sets no padding: with the conb_1 padding of the legalization still
# set, check_placement failed on seven tie cells after the fill (DPL-0033).
set_placement_padding -masters [lindex $tie_cell 0] -left 0 -right 0
filler_placement $filler_masters
connect_supplies
check_placement -verbose
check_supplies
check_macros
write_stage eco$round
