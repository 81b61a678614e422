set ports {0 1 2 3 4 5}

# clocks
create_clock -name core -period 12.0 [get_ports core_clk]
create_clock -name host -period 20.0 [get_ports host_clk]
foreach port $ports {
  create_clock -name rx$port -period 40.0 [get_ports mii${port}_rx_clk]
  create_clock -name tx$port -period 40.0 [get_ports mii${port}_tx_clk]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# uncertainty
set_clock_uncertainty -hold 0.05 [all_clocks]
set_clock_uncertainty -setup 0.36 [get_clocks core]
set_clock_uncertainty -setup 0.6 [get_clocks host]
set_clock_uncertainty -setup 1.2 [get_clocks {rx* tx*}]

# functional mode
# test_mode low selects the functional clock at all 14 root muxes and takes
# the reset bypasses out of the path
set_case_analysis 0 [get_ports test_mode]
# scan_en low keeps the clock gates under their enables
set_case_analysis 0 [get_ports scan_en]

# electrical
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.5 [current_design]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
set sram_cells [get_lib_cells */sky130_sram_*]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

source /opt/signoff/sdc.tcl

# register port and clock stop
# budgets count from the mean host arrival at the registers, since the chip
# balances its host tree to this block
set host_edge [at_mean_arrival host]
set west_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] core_stop_req}]
set west_outputs [get_ports {reg_ack reg_err reg_rdata[*] core_stop_ack}]
set_input_delay {*}$host_edge -max 9.0 $west_inputs
set_input_delay {*}$host_edge -min 0.0 $west_inputs
set_output_delay {*}$host_edge -max 8.0 $west_outputs
set_output_delay {*}$host_edge -min 0.0 $west_outputs

# pass-through bus
set bus_inputs [get_ports {pt_wr_in[*] pt_rd_in[*]}]
set bus_outputs [get_ports {pt_wr_out[*] pt_rd_out[*]}]
set_input_delay {*}$host_edge -max 10.0 $bus_inputs
set_input_delay {*}$host_edge -min 0.0 $bus_inputs
set_output_delay {*}$host_edge -max 11.0 $bus_outputs
set_output_delay {*}$host_edge -min 0.0 $bus_outputs

# mii ports
# budgets count from the clock at its pin, since the PHY sends clock and data together
foreach port $ports {
  set receive [get_ports "mii${port}_rxd[*] mii${port}_rx_dv mii${port}_rx_er"]
  set_input_delay -clock rx$port -max 22.0 $receive
  set_input_delay -clock rx$port -min 4.0 $receive
  set transmit [get_ports "mii${port}_txd[*] mii${port}_tx_en"]
  set_output_delay -clock tx$port -max 17.0 $transmit
  set_output_delay -clock tx$port -min 0.0 $transmit
}

# scan ports
# Each port is timed against the clock of its end of the chain with a token
# outside delay, which keeps the first and last register of every chain
# constrained while the tester leaves the ports alone.
set chain_clocks {0 rx0 tx0 1 rx1 tx1 2 rx2 tx2 3 rx3 tx3 4 rx4 tx4 5 rx5 tx5 6 host host}
for {set chain 7} {$chain < 16} {incr chain} {
  lappend chain_clocks $chain core core
}
set chain_edges [dict create host $host_edge]
foreach {chain first last} $chain_clocks {
  foreach clock [list $first $last] {
    if {![dict exists $chain_edges $clock]} {
      dict set chain_edges $clock [at_mean_arrival $clock]
    }
  }
  set scan_in [get_ports "scan_in\[$chain\]"]
  set scan_out [get_ports "scan_out\[$chain\]"]
  set_input_delay {*}[dict get $chain_edges $first] -max 1.0 $scan_in
  set_input_delay {*}[dict get $chain_edges $first] -min 0.0 $scan_in
  set_output_delay {*}[dict get $chain_edges $last] -max 1.0 $scan_out
  set_output_delay {*}[dict get $chain_edges $last] -min 0.0 $scan_out
}

# resets
# each reset input is asserted asynchronously and released through a two-flop
# synchronizer, so its wire is only bounded, to one period of the fastest
# domain that it reaches
set reset_ports [get_ports {core_rst_n host_rst_n mii*_rx_rst_n mii*_tx_rst_n}]
set_max_delay 12.0 -ignore_clock_latency -from $reset_ports
# an asynchronous assertion has no hold relation to any clock
set_false_path -hold -from $reset_ports

# crossings between core and the port clocks
foreach port $ports {
  foreach {launch capture} [list rx$port core core rx$port tx$port core core tx$port] {
    # FIFO words, Gray pointers, clock-alive toggles and reset indications cross
    # only through two-flop synchronizers or under a synchronized pointer, so
    # the skew among the bits is bounded to the core period
    set_max_delay 12.0 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    # no hold relation between unrelated clocks
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
  }
}

# crossings between host and core
foreach {launch capture} {host core core host} {
  # the register access and clock-stop handshakes are levels held under a
  # synchronized request, so the skew among the bits is bounded to the core period
  set_max_delay 12.0 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  # no hold relation between unrelated clocks
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# scan links in functional mode
foreach port $ports {
  # the only path from a receive clock to its transmit clock is the lockup
  # latch that joins the two halves of the port chain, which carries data
  # in shift mode alone
  set_max_delay 40.0 -ignore_clock_latency -from [get_clocks rx$port] -to [get_clocks tx$port]
  # no hold relation between unrelated clocks
  set_false_path -hold -from [get_clocks rx$port] -to [get_clocks tx$port]
}
