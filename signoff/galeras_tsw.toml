include = "signoff/galeras_tsw.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
# the flow's run-time copy, with an antenna gate area on every input
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
# the flow's run-time copy, with an antenna gate area on every input
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement; the RTL ties scan_out low"

# scan ports: in functional mode scan_en is 0 and they carry nothing, so they
# get a token budget; in shift mode the tester drives them against test_clk
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# functional ports keep their functional budgets in shift mode, against the
# mean arrival of test_clk, which then drives every clock pin
[[timing.port]]
name = "mii*_rxd"
modes = ["shift"]
input_ns = [4.0, 22.0]

[[timing.port]]
name = "mii*_rx_dv"
modes = ["shift"]
input_ns = [4.0, 22.0]

[[timing.port]]
name = "mii*_rx_er"
modes = ["shift"]
input_ns = [4.0, 22.0]

[[timing.port]]
name = "mii*_txd"
modes = ["shift"]
output_ns = [0.0, 17.0]

[[timing.port]]
name = "mii*_tx_en"
modes = ["shift"]
output_ns = [0.0, 17.0]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "core_stop_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "pt_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 11.0]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join the receive and transmit halves of each port's scan chain"

# crossings
# the completed flops of u_rx_port_reset_sync and u_tx_port_reset_sync keep
# the name of the net that they drive in the netlist, the d input of the
# port-side ready synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["ch_ack_reg", "hc_req_reg", "stop_req_pass_reg", "u_clock_stop.stop_ack_core_reg",
  "g_port[*].u_mii_rx.alive_toggle_reg", "g_port[*].u_mii_tx.alive_toggle_reg",
  "g_port[*].u_mii_tx.abort_reg", "g_port[*].u_mii_tx.abort_ack_reg",
  "g_port[*].u_rx_fifo.rd_pointer[*]_reg", "g_port[*].u_rx_fifo.rd_pointer_gray[*]_reg",
  "g_port[*].u_rx_fifo.u_wr_pointer_sync.d[*]_reg",
  "g_port[*].u_tx_fifo.rd_pointer[*]_reg", "g_port[*].u_tx_fifo.rd_pointer_gray[*]_reg",
  "g_port[*].u_tx_fifo.u_wr_pointer_sync.d[*]_reg",
  "g_port[*].u_rx_core_reset_sync.completed_reg", "g_port[*].u_tx_core_reset_sync.completed_reg",
  "g_port[*].u_rx_fifo_wr_ready_sync.d_reg", "g_port[*].u_tx_fifo_rd_ready_sync.d_reg"]
reason = "handshake levels, clock-alive toggles, Gray-coded FIFO pointers, each port domain's report that it has been through a core reset and the core's report that it has been through a port reset, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["ch_rdata[*]_reg", "ch_err_reg"]
to = ["reg_rdata[*]_reg", "reg_err_reg"]
reason = "the answer is held in csr's flops from before ch_ack rises until the next answer, with no reset, and reg_port takes it on the synchronized ch_ack"

[[crossing]]
scheme = "qualified"
from = ["hc_write_reg", "hc_wdata[*]_reg", "hc_addr[*]_reg"]
to = ["cfg_write_reg", "cfg_wdata[*]_reg", "cfg_addr[*]_reg"]
reason = "the request is held in reg_port's flops from before hc_req rises until the next request, with no reset, and csr takes it on the synchronized hc_req"

[[crossing]]
scheme = "qualified"
from = ["g_port[*].u_rx_fifo.entries[*]_reg", "g_port[*].u_tx_fifo.entries[*]_reg"]
reason = "FIFO words are written before the Gray write pointer moves past them and read only under the synchronized pointer"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["core_rst_n", "mii*_rx_rst_n", "mii*_tx_rst_n"]
to = ["g_port[*].u_rx_core_reset_sync.g_report.asserted_reg", "g_port[*].u_rx_core_reset_sync.completed_reg",
  "g_port[*].u_tx_core_reset_sync.g_report.asserted_reg", "g_port[*].u_tx_core_reset_sync.completed_reg",
  "g_port[*].u_rx_port_reset_sync.g_report.asserted_reg", "g_port[*].u_rx_fifo_wr_ready_sync.d_reg",
  "g_port[*].u_tx_port_reset_sync.g_report.asserted_reg", "g_port[*].u_tx_fifo_rd_ready_sync.d_reg"]
reason = "a reset clears the two report flops of its synchronizer in a neighbouring domain even with that domain's clock stopped, and they set only after the indication behind them has fallen and risen, with 0 at the input of completed at any release, so that the FIFO sides of the reset's own domain stay in reset until the other sides have been cleared"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "host_rst_n", "mii*_rx_rst_n", "mii*_tx_rst_n"]
reason = "each reset input is asserted asynchronously and released through a two-flop reset synchronizer in every domain it reaches, and where a domain reads another domain's reset as data (a port reset in the core, the core reset in each port domain) two more flops of that domain follow, so that the assertion is also seen at a clock edge"
