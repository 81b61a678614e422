# kit views
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set slow_corner ss_100C_1v60
set slow_lib $cell_lib_dir/sky130_fd_sc_hd__$slow_corner.lib
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set num_threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]

# synthesis
set top galeras_tsw
set abc_period_ps 12000
set abc_driver sky130_fd_sc_hd__buf_2
set abc_load_ff 20
set tie_cell {sky130_fd_sc_hd__conb_1 HI LO}
# The layout is built from a flat netlist, every part mapped for delay.
# With the units kept as modules through mapping (KEEP_UNITS=1), the global
# route after the trees overflowed 1,928 with the core at -4.650 ns when the
# units below were mapped for delay and the rest for area, and 2,160 at
# -6.385 ns with all of them for delay (125,878 cells, 1.041 mm2), against
# 1,155 at -3.505 ns flat (109,496 cells, 0.968 mm2), the same flow from the
# floorplan on (runs/synth_hierarchy.rst). Kept units serve the reports by
# unit (make unit_sizes, make unit_flows), which build their own netlist.
set keep_units [expr {[info exists ::env(KEEP_UNITS)] ? $::env(KEEP_UNITS) : 0}]
set synth_units {
  mii_rx mii_tx async_fifo rx_port tx_port header_stage fdb psfp
  queue_manager tx_select reg_port csr clock_stop pass_through
}
# With the units kept, ABC maps the units below for delay against the slow
# corner, and the other units and the top level by its stock script, which
# maps for area. The
# stock script alone left the core 5.9 ns short at placement, in the PSFP
# table, tx_select and the queue manager. With those three for delay, paths
# from tx_port into the queue manager and from the header stage into the FDB
# hash still missed by 1.02 and 0.33 ns, and without the FDB one from rx_port
# into the queue manager missed by 0.66 ns, so those units follow
# (runs/synth_mapping.rst).
set abc_delay_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
set abc_delay_units {psfp tx_select queue_manager tx_port rx_port header_stage fdb}
set synth_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
}

# scan
set scan_prefix s
set lockup_master sky130_fd_sc_hd__dlxtn_1
# a synchronizer's first stage; the database escapes the brackets of a bus
# index, which the first pattern missed, so that chains 3 and 4 of the clean
# clone ended on one (signoff crossings, runs/route_pass4.rst)
set sync_first_stage {\.stage1(\\?\[[0-9]+\\?\])?_reg$}
set scan_chains {
  0 {rx0 tx0} 1 {rx1 tx1} 2 {rx2 tx2} 3 {rx3 tx3} 4 {rx4 tx4} 5 {rx5 tx5}
  6 {host}
  7 {core} 8 {core} 9 {core} 10 {core} 11 {core} 12 {core} 13 {core} 14 {core} 15 {core}
}

# floorplan
set site unithd
# The outline is the one fixed at RTL freeze (specification, Area and
# outline): 6,963 sites by 836 rows, and margins for the ring that give a
# die of 3,243.5 by 2,317.4 um. The stage reports the utilization that the
# netlist gives, and the floorplan check holds it to the target below.
set core_size {3202.98 2273.92}
set core_margin_sites 44
set core_margin_rows 8
set utilization 0.45
set aspect_ratio 1.4
set corridor_height 300.0
set host_column 150.0
set buffer_orients {R180 MX R180 MX}
set port_band 300.0
set macro_spacing 60.0
set sram_row_grid 6.9
set sram_row_offset 0.8
set macro_halo 10.0
set pin_layer_horizontal met3
set pin_layer_vertical met2
set pin_track_horizontal 0.68
set pin_track_vertical 0.46
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
# capture and input flops of the SRAMs lie within this distance (um,
# Manhattan) of their pins
set sram_neighbour_reach 100.0
# SRAMs whose input flops are placed beside them. The packet buffer's bank
# address flops are left to the placer, because beside the buffer row they
# ended paths from the queue manager's address multiplexers 1.3 mm away and
# failed setup by 1.06 ns after the trees (runs/sram_neighbours.rst).
set sram_input_masters {sky130_sram_1kbyte_1rw1r_32x256_8}

# power grid
# Few wide met4 straps, set side by side in VDD and VSS pairs, leave met4
# tracks and met2 and met3 around the rail stacks to the signals. met5
# carries no signals and stays dense (runs/grid_budget.rst). The feed pairs
# in the SRAM rows' gaps carry the ring's current past the rows: with pairs
# of the regular width alone the drop was 40.5 mV on floorplan I.
set rail_width 0.48
set strap_width_met4 5.6
set feed_width_met4 20.0
set strap_pitch_met4 140.0
set strap_pair_spacing 0.8
set strap_via_columns 2
set strap_width_met5 1.6
set strap_pitch_met5 27.2
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 2.0
set sram_grid_halo 2.0

# placement
set placement_density 0.50
set placement_timing_driven 0
set placement_routability_driven 1
set placement_routability_grt 0
# global-route capacity kept for the detailed router on met1 to met4; met1
# is left mostly to pin access: on placement l the detailed route's first
# iteration left 139,278 violations with these, against 190,995 with 0.2 on
# every layer (runs/route_pass3.rst)
set route_layer_adjustment {met1 0.45 met2 0.35 met3 0.2 met4 0.1}
set placement_padding 0
set setup_repair_margin 0.0
set setup_repair_passes 10
set legalize_displacement {2000 400}
set signal_layers {met1 met4}
# clocks also take met2: on the clock-tree database of 56a284e the global
# route's overflow fell from 1,384 to 286 and the first detailed iteration
# left 74,791 violations against 77,651 (runs/clock_layers.rst)
set clock_layers {met2 met4}
set root_offset 15.0
set fanout_limit 64
set fanout_leaf 32
set fanout_buffer sky130_fd_sc_hd__buf_8
set place_dont_use {
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
}

# checks
# repair buffers may add this much utilization over the floorplan figure
set repair_allowance 0.04
# a pass-through register lies within this distance of the west edge: the
# corridor rows hold about five registers each, with a free space after
# each
set corridor_end 200.0
# Static drop on the clock-tree database (make ir) at the cell power of the
# last sign-off's workload and 6 mW more in each SRAM, against the block's
# half of the 3% limit (runs/grid_budget.rst)
set typical_lib $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
set ir_supply 1.80
set ir_cell_power_mw 90.2
set ir_sram_power_mw 6.0
set ir_budget_pct 1.5
# ohms a cut, from the kit's Magic technology file
set ir_via_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# clock tree
set fast_corner ff_n40C_1v95
set fast_lib $cell_lib_dir/sky130_fd_sc_hd__$fast_corner.lib
# Trunks and splits are clkinv_16 pairs: at ss one drives 800 um of clock
# wire and the next inverters in 0.27 ns, where a clkbuf_16 takes 0.48. The
# core trunk of 1,600 um took 0.16 ns less in two steps than in four.
set cts_inverter sky130_fd_sc_hd__clkinv_16
set cts_trunk_step 1000
set cts_tap_sinks 160
# Leaves of the core and host trees: their taps are halved at the median
# down to at most cts_leaf_sinks. With 22, the core's taps of about 280
# registers gave leaves of 17 or 18, whose clkbuf_16 left 660 clock pins
# over the 150 ps slew limit at tt on the tree stage's estimate (765 at the
# sign-off of 267691e), host leaves among them. With 12 (leaves of 8 or 9)
# 11 were left, for 0.07 to 0.13 ns more core insertion at ss. A clock gate
# keeps its class (cts_gate_leaves) with up to 5 such leaves, 60 registers
# against 66 before. The port trees keep 22 and 3: with 12 their skew rose
# by up to 0.17 ns at ss (runs/closure_pass12.rst).
set cts_leaf_sinks 12
set cts_port_leaf_sinks 22
set cts_leaf_buffer sky130_fd_sc_hd__clkbuf_16
# largest half perimeter of a leaf's registers, um; at 300 the core got 57
# more leaves and its skew at the tree stage rose from 0.727 to 0.848 ns, at
# 600 one core leaf and four host leaves split, the core's skew stayed and
# the host's fell from 0.484 to 0.421 ns (runs/closure_pass9.rst)
set cts_leaf_span 600
set cts_gate_master sky130_fd_sc_hd__sdlclkp_4
set cts_gate_leaves 5
set cts_port_gate_leaves 3
set cts_gate_span 600
set cts_setup_margin 0.0
set cts_setup_passes 10
set cts_hold_margin 0.10
set cts_hold_buffer_percent 10
# delay cells on each root mux's test clock input, until every tree's mean
# arrival in shift mode is within the tolerance (ns) of the latest tree's;
# one clkdlybuf4s50_1 adds about 0.83 ns at ss (runs/route_pass3.rst)
set test_delay_master sky130_fd_sc_hd__clkdlybuf4s50_1
set test_balance_tolerance 0.45

# routing
# extra iterations of each global route: with met1 to met4 derated as above,
# placement l's overflow fell from 20,013 after 2 to 12,626 after 5, 4,034
# after 10 and 1,952 after 15 (13 minutes on 4 threads with the first
# route), and was 2,371 after 20 and 3,597 after 25, which took another 24
# minutes (runs/route_pass4.rst)
set route_congestion_iterations 15
# repair on the global route's wires, outside incremental mode
# (flow/route.tcl): rounds of repair, legalization and a new global route;
# the second round of the scratch trial took the core from -0.950 to
# -0.721 ns, with less to gain after it (runs/closure_pass9.rst)
set route_repair_rounds 2
# slew and capacitance margin of that repair, in percent
set route_design_margin 10
set diode_master sky130_fd_sc_hd__diode_2
# Antenna repair runs on the detailed stage's global route (flow/detail.tcl).
# Without -allow_congestion, the incremental global route after the first
# round's 10,752 diodes had not finished in 27 minutes (runs/closure_pass6.rst);
# with it, a round takes minutes.
set antenna_iterations 1
set antenna_ratio_margin 30
set antenna_options {-allow_congestion}
set antenna_after_route 0
# The detailed router runs until it converges or reaches the last of its
# 64 iterations, counted from 0; each iteration's count and time is in
# detail.log.
set route_end_iteration 63
set route_seed 42
# ECO on the routed database (flow/eco.tcl): margins and limits of its
# repair, and the number of rounds, each extracted again before the next
set eco_setup_margin 0.05
set eco_setup_passes 10
set eco_hold_margin 0.05
set eco_hold_buffer_percent 5
set filler_masters {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*}
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
# eco
# Read by the ECO stage alone (flow/eco.tcl). Detailed routes that it starts
# again after a pin without an access point (DRT-1231), and its rounds of
# diodes on the routed wires: on the ECO database of 58cfd80's run, one
# round took the nets over the antenna ratio from 235 to 46
# (runs/closure_pass11.rst). Rounds stop once no net is over the ratio; each
# further one routes only the nets that got diodes (13 to 18 minutes for
# the first).
set eco_route_retries 6
set eco_antenna_rounds 3
# A buffer that the ECO's electrical or setup repair puts in drives a net
# with no wire in the repair's figures (EST-0104, flow/eco.tcl): on
# 752b2ba's run split6771, a clkbuf_1 of the setup repair, drove 27 pins and
# 0.318 pF of routed wire in 4.49 ns on the worst setup path
# (runs/closure_pass14.rst). Those two repairs do without the weakest
# buffers; hold repair keeps them.
set eco_weak_buffers {sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__clkbuf_1}
