# clocks
create_clock -name test -period 40.0 [get_ports test_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -hold 0.05 [get_clocks test]
set_clock_uncertainty -setup 1.2 [get_clocks test]

# shift mode
# test_mode high puts test_clk on all 14 clock trees and bypasses every reset
# synchronizer and registered reset stage
set_case_analysis 1 [get_ports test_mode]
# scan_en high shifts every chain and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# reset inputs stay released while shifting, so that no flop is cleared
set_case_analysis 1 [get_ports {core_rst_n host_rst_n mii*_rx_rst_n mii*_tx_rst_n}]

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
set test_edge [at_mean_arrival test]

# scan ports
set_input_delay {*}$test_edge -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$test_edge -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$test_edge -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$test_edge -min 0.0 [get_ports {scan_out[*]}]

# functional ports
# They keep their functional budgets, now against the test clock, which
# drives every register behind them while shifting.
set west_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] core_stop_req}]
set west_outputs [get_ports {reg_ack reg_err reg_rdata[*] core_stop_ack}]
set_input_delay {*}$test_edge -max 9.0 $west_inputs
set_input_delay {*}$test_edge -min 0.0 $west_inputs
set_output_delay {*}$test_edge -max 8.0 $west_outputs
set_output_delay {*}$test_edge -min 0.0 $west_outputs
set bus_inputs [get_ports {pt_wr_in[*] pt_rd_in[*]}]
set bus_outputs [get_ports {pt_wr_out[*] pt_rd_out[*]}]
set_input_delay {*}$test_edge -max 10.0 $bus_inputs
set_input_delay {*}$test_edge -min 0.0 $bus_inputs
set_output_delay {*}$test_edge -max 11.0 $bus_outputs
set_output_delay {*}$test_edge -min 0.0 $bus_outputs
set receive [get_ports {mii*_rxd[*] mii*_rx_dv mii*_rx_er}]
set transmit [get_ports {mii*_txd[*] mii*_tx_en}]
set_input_delay {*}$test_edge -max 22.0 $receive
set_input_delay {*}$test_edge -min 4.0 $receive
set_output_delay {*}$test_edge -max 17.0 $transmit
set_output_delay {*}$test_edge -min 0.0 $transmit
