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
set synth_units {
  mii_rx mii_tx async_fifo rx_port tx_port header_stage fdb psfp
  queue_manager tx_select reg_port csr clock_stop pass_through
}
# ABC mapping for delay against the slow corner; an empty script takes
# ABC's stock script, which maps for area and left the core 5.9 ns short at
# placement (runs/synth_mapping.rst)
set abc_script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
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
set utilization 0.45
set aspect_ratio 1.4
set core_margin_sites 44
set core_margin_rows 8
set tap_share 0.016
set corridor_height 300.0
set row_channel 80.0
set fdb_side_channel 80.0
set macro_spacing 60.0
set buffer_data_channel 90.0
set sram_row_grid 6.9
set sram_row_offset 0.8
set macro_halo 10.0
set port_band_min 250.0
set pin_layer_horizontal met3
set pin_layer_vertical met2
set pin_track_horizontal 0.68
set pin_track_vertical 0.46
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# power grid
set rail_width 0.48
set strap_width 1.6
set strap_pitch_met4 27.14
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
# a blockage (x0 y0 x1 y1 in um) over the PSFP table and the FDB's flag bits
# that only the global placer sees, and the share of its area that cells may
# fill (percent): 35% blocked took placement l's judged overflow from 1,952
# to 722 and 50% to 2,148 (runs/route_pass4.rst)
set placement_centre_blockage {1150 650 2150 1700}
set placement_centre_density 65.0
set setup_repair_margin 0.0
set setup_repair_passes 10
set legalize_displacement {2000 400}
set signal_layers {met1 met4}
set clock_layers {met3 met4}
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
# a pass-through register lies within this distance of the edge of its pin
set corridor_end 120.0

# clock tree
set fast_corner ff_n40C_1v95
set fast_lib $cell_lib_dir/sky130_fd_sc_hd__$fast_corner.lib
set cts_buffers {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set cts_cluster_size 20
set cts_cluster_diameter 60
set cts_buffer_distance 400
set cts_root_wire 1000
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
# repair on the global route's wires: on placement m its repair_design
# printed no progress past its first row in 25 minutes (runs/route_pass3.rst)
set route_repair 0
set diode_master sky130_fd_sc_hd__diode_2
set antenna_iterations 1
set antenna_ratio_margin 30
set antenna_options {-jumper_only}
set antenna_after_route 0
# The detailed router stops after this iteration (counted from 0) if it has
# not converged. On placement l it left 139,278 violations after its first
# iteration and 76,169 after its second, about 40 minutes each
# (runs/route_pass3.rst), so more iterations would not end within a working
# session; two keep make signoff to about five hours until a placement
# routes.
set route_end_iteration 1
set route_seed 42
set filler_masters {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*}
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
