source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] stages.tcl]

read_db $build_dir/place.odb
load_libraries
read_constraints func
set_parasitic_estimates
set_dont_use $place_dont_use

# conb_1 abutting some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# root muxes stay beside their pins
set roots [clock_roots]
dict for {domain mux} $roots {
  $mux setPlacementStatus FIRM
}

# clock gates
set gate_master [[ord::get_db] findMaster $cts_gate_master]
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {__sdlclkp_[0-9]+$} [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
    $inst swapMaster $gate_master
    incr resized
  }
}
puts "clock gates: $resized resized to $cts_gate_master"

# trunks and trees
# The trees are built by the flow's own procedures (stages.tcl). The tree
# builder put six to seven buffer levels under the core root, kept the
# clock gates and SRAMs on a tree of their own, balanced by 93 delay
# buffers, and left 1.4 ns of core skew at ss (runs/clock_trees.rst).
# A tree gets as many levels of splits as bring its taps under the tap
# size, and an even count, so that every register sees the clock's own
# polarity; at least two, so that its gates have a net to hang on above
# the taps.
create_ndr -name clock_trunk -spacing {*2} -width {*2}
dict for {domain mux} $roots {
  set root_net [[$mux findITerm X] getNet]
  set points {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {__s?dlclkp_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
      lappend points [list $iterm {*}[iterm_location $iterm]]
    }
  }
  set levels 2
  while {[llength $points] > $cts_tap_sinks * (1 << $levels)} {
    incr levels 2
  }
  lassign [build_trunk $domain $mux [box_middle $points] $cts_trunk_step $cts_inverter clock_trunk] net inverters length
  set port [regexp {^[rt]x[0-5]$} $domain]
  set leaf_sinks [expr {$port ? $cts_port_leaf_sinks : $cts_leaf_sinks}]
  set gate_leaves [expr {$port ? $cts_port_gate_leaves : $cts_gate_leaves}]
  build_tree $domain $net $levels $leaf_sinks $cts_leaf_span $cts_gate_span $gate_leaves $cts_inverter $cts_leaf_buffer clock_trunk
  puts [format "trunk: %-5s %.0f um from the mux, %d inverters" $domain [expr {$length / 1000.0}] $inverters]
}

set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_clock_arrivals $roots
join_corridor
connect_supplies
detailed_placement -max_displacement $legalize_displacement
estimate_parasitics -placement
report_clock_arrivals $roots
report_timing_summary $build_dir/cts_tree_timing.txt
write_stage tree
