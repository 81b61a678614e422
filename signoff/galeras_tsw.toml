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
