# Galeras-TSW

Galeras-TSW is the relay of a six-port 100BASE-T1 zonal Ethernet switch. It receives frames on six MII ports, runs the IEEE 802.1Q forwarding process as a pipeline (VLAN classification, a two-way hashed filtering database with learning and aging, per-stream filtering and policing), keeps every frame in an 8 KB shared buffer, and sends it through strict priority behind time-aware gates. Frames of traffic classes 6 and 7 may leave before they have been received in full, and such a frame whose FCS fails is cut short and ends with an inverted FCS. The block is one flat level, `galeras_tsw`, in sky130hd with nine sky130 SRAM macros. The core runs at 83.3 MHz, and the port and core clocks can be stopped.

![Routed block](runs/final_pass15.png)

The picture is the final database of the run of commit b00427a (`runs/closure_pass15.rst`), drawn by `flow/picture.py` from its DEF: cells are coloured by unit (header stage orange, transmission selection purple, queue manager green, receive and transmit ports blue, FIFOs and MII units grey, register path yellow, pass-through red at the corridor's west end, antenna diodes and other top-level cells light blue), SRAMs dark grey (the FDB and gate list row under the corridor, the packet buffer row on the south edge), wires not drawn.

**The block is not signed off.** The flow at the head differs from the one that made the layout below by the GDS antenna check (`tests/antenna`), the final stage's renaming of any net named like an instance, and the ECO's removal of any buffer that drives only antenna diodes, with those diodes (`runs/antenna_pass17.rst`); the layout of the head's flow (run of e7f89c3) has been through the sign-off command's antenna check and `tests/antenna` only. Every layout figure below comes from the clean-clone `make signoff` of the RTL of commit b00427a, run with the flow of c1505c7, unless it names another source (`runs/closure_pass15.rst`). That RTL mends nine defects found at the block's ports and in its reset crossings after the run of fa3dd91, each with a test that fails before its mend (`runs/rtl_mends.rst`): a frame started while earlier frames still filled the transmit FIFO, or right behind a short frame, could end after its gate closed; a gate list access that timed out left tx_select waiting; the frame after one cut by a transmit reset followed it too closely; port resets and the core reset reached capture flops of the other domain as asynchronous data; a core reset during a register read gave reg_ack without reg_err; a host reset cleared the held register request while csr could sample it; a port whose clock stopped with its alive flop at 1 was marked up after a core reset; and a port reset during a clock stop, which clears the alive flop without a clock edge, showed the stopped port up for up to 12 core cycles (b00427a: each clock detector is now held in reset with the core's view of its port reset). No ECO script or metal patch was made for them: the layout was built again from synthesis, so there is nothing of that kind to run at an older commit.

The run started at 15:37 UTC on 2026-12-28 on 12 threads; its clone was pulled to c1505c7 during synthesis, a commit that changes only the ECO stage (buf_1 and clkbuf_1 kept out of its electrical and setup repairs), and its final database was written at 20:14. Its sign-off command (`signoff run --record`, started at 20:16 beside the rest of the run's checks) ended `SIGNOFF OPEN galeras_tsw (not signed off): 24 passed; open: antenna, slack, clocks, electrical` after 4,020 s. Routing, DRC, LVS, equivalence, gate-level simulation (24 of 24 runs), crossings, mutants, coverage, IR drop and power pass, and so does every recovery, removal and pulse-width check; functional hold is met. Setup (-3.263 ns at ss), shift-mode hold (-0.038 ns at ff), clock slew (189.6 ps at tt), slew and capacitance, and 13 antenna nets stay open, with utilization (49.5%) and the core's clock insertion and skew at ss in `tests/clocks`. Both results that the requirements ask for beyond closure hold on this layout: recovery and removal on all 13,716 reset pins at ss and ff (`tests/resets`), and the clock stop on the final netlist from all four of the sign-off's gate-level starts (`make clockstop_netlist`).

## Targets and results

Function figures come from the sign-off command's function checks on the RTL of b00427a (at c1505c7) and from CI's run of cd461df, which holds that RTL and its tests; layout figures from the final database of b00427a's run, the project's checks on it and the sign-off command's run on it. Setup is at ss_100C_1v60 and hold at ff_n40C_1v95 unless a corner is named. Every slack that involves an SRAM rests on the macros' typical-only Liberty with a 10% derate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Forwarding decisions at line rate | at most 93 core cycles each | 92.95 | signoff bench, b00427a |
| Cut-through latency, C-TAG pop to first transmit FIFO word | at most 12 core cycles | 10, unicast and each copy of a frame flooded to five idle ports | `tests/latency`, cd461df |
| Clock stop and restart under traffic | under 50,000 cycles, no corrupted frame with a good FCS, no cost to other ports, a frame 300 cycles after return forwarded | 35,297 cycles, 12 stops (each port's two clocks once, tx3 alone once, the core five times), 0 corrupted frames with a good FCS, 0 frames lost at other ports, 7 of 7 first frames forwarded 320 to 324 cycles after a port's return, on the RTL; the same on the final netlist of b00427a from each of the sign-off's four gate-level starts (seed1, seed2, seed3, ones; cells without delay) | `tests/clockstop`, cd461df and b00427a's run; `make clockstop_netlist`, b00427a |
| Recovery and removal on every reset endpoint | slack at least 0 at ss and ff | all 13,716 asynchronous reset pins timed and met on the extracted wires: recovery at least 3.835 ns at ss (core, `u_tx_select_reset`), removal at least 0.098 ns at ff (core, `g_port[3].u_rx_monitor_reset`); table by domain below | `tests/resets`, b00427a |
| Coverage of the RTL by the bench | 90% of lines and branches | 97.95% lines, 97.26% branches | signoff coverage, b00427a |
| Mutants | 85% over all modules, 70% in control logic | 27 of 30 (90%), 17 of 20 (85%); the survivors are read in the RTL in `doc/verification.rst` | signoff mutants, b00427a |
| No unknown control output after reset, four-state | none | none in 1,500 core cycles | `tests/xstate`, cd461df |
| Scan shift through every chain | all 16 chains | 16 of 16, 21,954 registers on chains, on the final database | `tests/scan`, b00427a |
| Pass-through budgets (10 ns in, 11 ns out) | met at ss, hold at ff | +5.911 ns into the read stage and +4.178 ns out of the write stage at ss, hold +0.373 ns in and +0.270 ns out at ff, both stages at the west end | `runs/closure_pass6.rst`, f93acff |
| Setup, extracted wires | WNS 0 | -3.254 ns at ss on 644 endpoints, TNS -785.4 ns (u_header_stage.u_psfp.update_refill_reg to tokens[298]_reg, through split6731, a dlymetal6s2s_1 that the ECO's setup repair put in to split loads and that drives 0.274 pF of wire it did not see, in 3.20 ns) | flow report; signoff slack (-3.263 ns on 645 endpoints), b00427a |
| Hold, extracted wires | at least 0 | functional hold met (+0.029 ns at ff); -0.027 ns at ff in shift mode in the flow's report, -0.038 ns on 25 endpoints in the sign-off's (g_port[4].u_rx_fifo.entries[28]_reg to g_rx_port[4].u_rx_port.hold_data[28]_reg) | flow report; signoff slack, b00427a |
| Clock port skew and slew (sign-off) | port skew core 0.5 ns, host 0.6 ns, test clock 1.2 ns; clock slew 150 ps | every port skew passes; clock slew 189.6 ps at tt on 93 of 21,960 pins in both modes (g_port[0].u_mii_rx.rxd_in[1]_reg/CLK) | signoff clocks, b00427a |
| Clock insertion and skew (`tests/clocks`) | core and host 3.5 and 0.6 ns, ports 3.0 and 0.5 ns, every corner | fails on the core at ss (3.782 to 5.205 ns, skew 1.423 ns); the host and every port clock pass at ss, and every clock passes at tt and ff | `tests/clocks`, b00427a |
| Global routing on met1 to met4 | no overflow | 282 after the trees, 241 and 234 after the route stage's two repair rounds; the detailed route converges | route stage, b00427a |
| Routing, DRC and LVS | clean | pass: 0 opens, shorts or rule violations on 124,691 signal nets, 236 KLayout DRC rules clean, LVS over 570,558 instances and 124,983 nets clean; the detailed stage converged in nine iterations (43 min on 12 threads), the ECO's route of the touched nets in eleven after one restart at DRT-1231, and each of its three diode rounds | signoff routing, drc, lvs, b00427a |
| Antennas | none | 13 nets over the ratio after the ECO's three diode rounds (627 after the detailed stage, 243 after the ECO's route); on the GDS, with the gates and metal inside the macros, net6729 (driver split6745/X, a split buffer of the ECO) breaks the met3 side-area rule at 5,296 against 2,772, a net that the sign-off does not name | signoff antenna, b00427a (the tie cells of three SRAMs' csb1 on met3: tie_BUF2_hi at 16,456, tie_FDB0_hi at 10,980 and tie_GCL_hi at 10,667, against limits that the SRAM pins' gate area sets); the GDS figure is from a measurement outside the project on that run's GDS. net6729's driver split6745, a dlymetal6s2s_1 of the ECO's setup repair, drove only four antenna diodes: `check_antennas` skips a net without an input pin, and the cell draws a 0.126 um2 gate on its output (`runs/antenna_pass17.rst`) |
| Antennas on the GDS (`tests/antenna`) | none | not run on the handed-off layout's GDS. On the GDS of the head's flow (run of e7f89c3): 15 net pieces on 14 nets over a limit, every net among the 17 of the sign-off's antenna check on that layout, none on the GDS alone; net6729 is not in that layout | `tests/antenna` and `signoff run --only antenna`, e7f89c3 (`runs/antenna_pass17.rst`) |
| Slew and capacitance | Liberty and sign-off limits | 1,208 slew and 81 capacitance pins at ss, 11 and 1 at ff in the flow's report (worst split6731/X at 3.97 ns and 274 fF) | flow report; signoff electrical (1,380 slew and 81 capacitance pins at ss, 292 and 8 at tt, 180 and 1 at ff), b00427a |
| Power and static IR drop | drop at most 3% per rail | VDD 0.72% and VSS 0.74% (12.9 and 13.3 mV), power 156.8 mW on the workload | signoff ir and power, b00427a |
| Utilization and outline | 45%, 1.4:1 | 45.3% at the floorplan, 49.5% on the final database (cells, taps, diodes and macros), which fails the floorplan check's 49% bound (45% and the 4% repair allowance); every other floorplan rule passes; 1.400:1, the outline frozen at 55dad42 | `tests/floorplan`, b00427a |
| Size | about 40,000 placed cells, NUM_STREAMS in 16 to 40 | 111,502 cells after flat synthesis at NUM_STREAMS 16; the specification's planned size is corrected | synthesis, b00427a; `runs/synth_hierarchy.rst` |

Recovery and removal by reset domain on the final database of b00427a (`tests/resets`, extracted wires; worst slack in ns over each domain's endpoints behind its synchronizers and reset stages, whose 150 synchronizer flops meet the 12 ns bound from their pins).

| Domain | Endpoints | Recovery ss | Removal ss | Recovery ff | Removal ff |
|---|---|---|---|---|---|
| core | 12,106 | 3.835 | 0.278 | 8.916 | 0.098 |
| host | 590 | 15.444 | 1.235 | 18.034 | 0.308 |
| rx0 to rx5 | 78 each | at least 35.858 (rx2) | at least 0.257 (rx2) | at least 37.758 (rx2) | at least 0.101 (rx5) |
| tx0 to tx5 | 67 each | at least 36.480 (tx4) | at least 0.423 (tx0) | at least 38.009 (tx4) | at least 0.114 (tx0) |

## Closed and open

Closed: the specification, interface manual and review table under `doc/`; the full RTL with the two PSFP changes after the freeze and the nine mends (9d2f913, de4ce46, 752b2ba, b00427a), each with a case in the bench's gates, resets or regport runs or in `tests/unit/control` and `tests/unit/crossings` that fails before it; the self-checking bench of twelve runs with 97.95% line and 97.26% branch coverage and 27 of 30 mutants caught; the unit tests, the cut-through latency test, the four-state run and the clock-stop check; the constraints of both modes; the flow through routing, fill and the GDS, with clock trees and repair at both corners in both modes; the hand-off views and the reset timing check on the final database; floorplan I with both SRAM rows facing one logic field (`doc/design_review.rst`, findings F1 to F6); the power grid derived from its IR budget; the clock trees built by the flow against a written insertion budget, their nets on met2 to met4; unit names on every cell; the scan chains, shifted through in simulation; the floorplan rules, every one passing except utilization; the outline; both required results on the layout of b00427a, recovery and removal on every reset pin at ss and ff and the clock stop on the final netlist; and the earlier whole runs recorded under `runs/` (release 1.0 at 461d378, 58cfd80, 267691e, fa3dd91, de4ce46, 752b2ba), each with routing, DRC, LVS, equivalence, gate-level simulation, IR drop and power clean.

Open, with their figures above and in `signoff/pending`:

- Setup: -3.254 ns at ss on 644 endpoints. The worst paths run through buffers that the ECO's setup repair put in to split loads, sized for nets whose new wires it could not see: on 752b2ba's run a clkbuf_1 (split6771); with buf_1 and clkbuf_1 kept out of that repair (c1505c7), a dlymetal6s2s_1 delay cell (split6731). A repair that sees the new wires, or that buffers only with strong cells, is the open change; a second ECO round was tried on an earlier run and gives no usable database (`runs/eco_second_round.rst`).
- Hold: -0.038 ns at ff in shift mode on 25 endpoints in the sign-off; functional hold is met.
- Electrical: 1,208 slew and 81 capacitance pins at ss in the flow's report, led by the ECO's split buffers and the diodes on their nets.
- Clocks: the core's insertion and skew at ss in `tests/clocks`, and the sign-off's clock slew at tt (189.6 ps on 93 pins).
- Antennas: on the handed-off layout, 13 nets over the ratio in the sign-off's check after the ECO's three rounds of diodes on the routed wires, the worst the tie cells of three SRAMs' unused csb1 inputs on met3, and on its GDS net6729 (driver split6745/X) at 5,296 against 2,772 on met3, which the sign-off's check, reading the LEF views, does not name. That net was a buffer of the ECO's setup repair driving only antenna diodes; the head's ECO removes such buffers with their diodes. On the layout of the head's flow (run of e7f89c3) the sign-off's antenna check finds 17 nets (the three tie nets, net4920 on met3, three nets on met1 and ten pass-through input nets `pt_wr_in[...]` at 421 to 660 against 400), and `tests/antenna` 14 nets on its GDS, all among those 17 (`runs/antenna_pass17.rst`). The sign-off command cannot see the gates, diffusion and metal inside the cells and SRAMs, so `tests/antenna` stands in for that part (a `tool:` row in `signoff/pending`).
- Utilization: 49.5% on the final database fails the floorplan check's 49% bound.
- The global route after the trees overflows by 282 (234 after the repair rounds), though the detailed route converges.
- The block is 2.8 times the planned cell count; the specification gives the synthesized size.

There is one level, `galeras_tsw`, so flat timing across a hierarchy does not apply.

## Release

Release 1.0 is commit 461d378. Its clean clone ran `make signoff` (13,758 s on 8 threads, `runs/closure_pass9.rst`), which built every stage to the GDS, the reports, the project's checks and every hand-off view, and whose sign-off command ended `SIGNOFF OPEN` with antenna, slack, clocks and electrical open. `signoff run signoff/galeras_tsw.toml --release` on that run's databases, in a clone of 461d378 beside the project's folder so that the lock was compared, ended `SIGNOFF FAIL galeras_tsw (not signed off): 25 passed; failed: antenna, slack, clocks, electrical, record` (lock passes). The record item compares the run with the `runs/signoff.csv` of commit 461d378 itself, which still held the figures of 152cc32 (setup -3.878 against -2.913 ns, hold -0.611 against -0.921 ns); the release run's own record was committed after it, in cbb3170. Release 1.0 is therefore not signed off; each miss stands above and in `signoff/pending` with its figure and cause. Later commits change the flow (6a9be7c, 535a319, aeabab6, 58cfd80, 7172bd4, 267691e) and documents; 58cfd80 and 267691e ran through the whole flow and sign-off (`runs/closure_pass10.rst`, `runs/closure_pass11.rst`), and `signoff run --release` was not run on either.

## Tools

The project needs the machine's `signoff` command, which is its sign-off (only `SIGNOFF PASS` signs off). It also needs Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout with its Python module, Python 3 with NumPy and docutils, GNU make, OpenROAD-flow-scripts under `$FLOW_HOME` (its sky130hd platform views and its KLayout stream script are read in place), and the sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros` under `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks with mutants and coverage, unit tests, the latency test and its failure at a limit of 5, the four-state run, the clock-stop check, the flow through placement, the floorplan rules check and its failure on a turned SRAM, the scan shift on the placed database, the antenna check's bad and clean layouts, and the sign-off early checks |
| `make place` | synthesis, floorplan, power grid, global placement and scan stitching, repair and legalization, into `build/flow/` |
| `make judge` | a global route of the placed database, its overflow summed in squares of 400 um and by net |
| `make ir` | the static drop of both rails on the clock-tree database at the last sign-off's cell power and 6 mW in each SRAM; fails above 1.5% |
| `make judge_detail` | the same global route, then one detailed-route iteration; the log's last violation count judges the placement (about an hour on 4 threads) |
| `make gds` | clock trees, repair, global route, two rounds of repair on its wires each followed by a new global route (since 6a9be7c), antenna round, detailed route, fill, the ECO round on the extracted wires (`ECO_ROUNDS`, 1 by default) and the GDS, from the placed database |
| `make unit_sizes`, `make unit_flows` | cells, area and flops by unit, and the long wire by pair of units, on a netlist synthesized with the units kept (`KEEP_UNITS=1`, in `build/units`) |
| `make reports` | timing on extracted wires in both modes at the slow and fast corners |
| `make resets` | recovery and removal on every reset pin of the final database at ss and ff, listed by domain (`make resets_fails` shows it failing on an open reset pin) |
| `make views` | the hand-off views from the final database into `build/flow/views_out` (GDS, abstract LEF, Liberty at ss, tt and ff, netlists with and without supplies, SPEF at each corner, the SDC of each mode), each read back once; about 12 minutes on one thread |
| `make signoff` | every stage to GDS, the reports, the unit tests, the scan, clock, reset and floorplan checks on the final database and the hand-off views, then `signoff run --record` even when one of those fails, and the clock-stop check of its netlist runs; the run time goes to `build/flow/signoff_time.txt`. Run nothing large beside it: its sign-off command's own process held 14.4 GB when the kernel killed it beside an 8-thread detailed route |
| `WIRE_DB=db.odb WIRE_OUT=f openroad -exit flow/wire_sources.tcl`, then `python3 flow/wire_sources.py f` | each signal net's length with the cell or port behind its buffers, and the nets over 500 um summed by source |
| `openroad -exit flow/net_lengths.tcl`, then `python3 flow/net_lengths.py build/flow/net_lengths.txt` | each signal net's half-perimeter length on the placed database (`NET_STAGE` names another stage), summed by length band, driver and unit |
| `make antenna_check` | antennas on `final.gds` with the gates, diffusion and metal inside the cells and SRAMs (`tests/antenna/run.sh`, also in `make final_checks`; about 25 minutes in two 9 GB processes); `make antenna_fails` shows it failing on two bad generated layouts and passing two clean ones |
| `make bench` | the bench on the RTL through the sign-off command |
| `python3 model/generate_cases.py` | regenerates the bench's cases in `tests/cases/` from the reference model |

`build/` is a link to a folder outside the checkout when made by hand, and an ordinary folder in a fresh clone. Every stage is redone when the content of its inputs changes. `make -j3 ci` (through `.ci/run`, with an empty HOME and `NUM_THREADS=4`) passed in a clean clone of commit 7f59dc7 in 1,269 s with nothing else large running; later commits change only documents and run records (earlier: cd461df, which holds the RTL and tests of b00427a, in 1,734 s).

## Contents

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; the top is `galeras_tsw.sv` |
| `tb/`, `model/`, `tests/cases/` | the top-level bench, the frame-level reference model and its generated cases |
| `tests/unit/`, `tests/latency/` | unit tests and the cut-through latency test |
| `tests/scan/`, `tests/xstate/`, `tests/clockstop/`, `tests/clocks/`, `tests/resets/`, `tests/floorplan/`, `tests/antenna/` | scan shift, four-state run, clock-stop results, clock insertion and skew, recovery and removal, floorplan rules, antennas on the GDS with the macros' contents |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing, stream and view scripts, with their settings |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface manual, design review, integration notes, verification and flow |
| `runs/` | the run table and a record of each run that decided something |
