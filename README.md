# Galeras-TSW

Galeras-TSW is the relay of a six-port 100BASE-T1 zonal Ethernet switch. It receives frames on six MII ports, runs the IEEE 802.1Q forwarding process as a pipeline (VLAN classification, a two-way hashed filtering database with learning and aging, per-stream filtering and policing), keeps every frame in an 8 KB shared buffer, and sends it through strict priority behind time-aware gates. Frames of traffic classes 6 and 7 may leave before they have been received in full, and such a frame whose FCS fails is cut short and ends with an inverted FCS. The block is one flat level, `galeras_tsw`, in sky130hd with nine sky130 SRAM macros. The core runs at 83.3 MHz, and the port and core clocks can be stopped.

![Routed block](runs/final_pass14.png)

The picture is the final database of the run of commit 752b2ba (`runs/closure_pass14.rst`), drawn by `flow/picture.py` from its DEF: cells are coloured by unit (header stage orange, transmission selection purple, queue manager green, receive and transmit ports blue, FIFOs and MII units grey, register path yellow, pass-through red at the corridor's west end, antenna diodes and other top-level cells light blue), SRAMs dark grey (the FDB and gate list row under the corridor, the packet buffer row on the south edge), wires not drawn.

**The block is not signed off.** Every figure below comes from the clean-clone `make signoff` of commit 752b2ba unless it names another source (`runs/closure_pass14.rst`). That RTL mends eight defects found at the block's ports and in its reset crossings after the run of fa3dd91, each with a test that fails before its mend (`runs/rtl_mends.rst`): a frame started while earlier frames still filled the transmit FIFO, or right behind a short frame, could end after its gate closed; a gate list access that timed out left tx_select waiting; the frame after one cut by a transmit reset followed it too closely; port resets and the core reset reached capture flops of the other domain as asynchronous data; a core reset during a register read gave reg_ack without reg_err; a host reset cleared the held register request while csr could sample it; and a port whose clock stopped with its alive flop at 1 was marked up after a core reset. No ECO script or metal patch was made for them: the layout was built again from synthesis, so there is nothing of that kind to run at an older commit.

Commit b00427a mends a ninth defect (`runs/rtl_mends.rst`): a port reset clears the port's alive flop without a clock edge, and the clock detector took that change for a clock seen, so a short receive reset during a receive clock stop showed the stopped port up for up to 12 core cycles. Each port's two clock detectors are now held in reset with the core's view of their port reset; the crossings cases of such a reset on both sides, at 40 and 200 ns, fail before the mend and pass after it, in `make ci`. A clean-clone `make signoff` of b00427a started at 15:37 UTC on 2026-12-28; until its record lands, the layout figures here are those of 752b2ba, whose RTL lacks this mend.

The run started at 22:27 UTC on 2026-12-24 on 12 threads, was stopped during its detailed route so that it would keep one ECO round, and went on from there (`runs/closure_pass14.rst`); its final database was written at 02:12. Its sign-off command (`signoff run --record`, 02:38 to 03:44 UTC) ended `SIGNOFF OPEN galeras_tsw (not signed off): 24 passed; open: antenna, slack, clocks, electrical`. Routing, DRC, LVS, equivalence, gate-level simulation (24 of 24 runs), crossings, mutants, coverage, IR drop and power pass, and so does every recovery, removal and pulse-width check in both modes: both results that the requirements ask for beyond closure hold on this layout. Setup (-4.073 ns at ss), hold (-0.056 ns at ff), clock slew (191.2 ps at tt), slew and capacitance, and 11 antenna nets stay open, with utilization (49.3%) and the clock insertion and skew of `tests/clocks`.

## Targets and results

Function figures come from CI's run of commit 466ccac (the RTL of 752b2ba with the bench cases of the mends), layout figures from the final database of 752b2ba's run, the project's checks on it and the sign-off command's run on it. Setup is at ss_100C_1v60 and hold at ff_n40C_1v95 unless a corner is named. Every slack that involves an SRAM rests on the macros' typical-only Liberty with a 10% derate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Forwarding decisions at line rate | at most 93 core cycles each | 92.95 | signoff bench, 466ccac |
| Cut-through latency, C-TAG pop to first transmit FIFO word | at most 12 core cycles | 10, unicast and each copy of a frame flooded to five idle ports | `tests/latency`, 466ccac |
| Clock stop and restart under traffic | under 50,000 cycles, no corrupted frame with a good FCS, no cost to other ports, a frame 300 cycles after return forwarded | 35,297 cycles, 12 stops (each port's two clocks once, tx3 alone once, the core five times), 0 corrupted frames with a good FCS, 0 frames lost at other ports, 7 of 7 first frames forwarded 320 to 324 cycles after a port's return, on the RTL; the same on the final netlist of 752b2ba from each of the sign-off's four gate-level starts (seed1, seed2, seed3, ones; cells without delay) | `tests/clockstop`, 466ccac and 752b2ba's run; `make clockstop_netlist`, 752b2ba |
| Recovery and removal on every reset endpoint | slack at least 0 at ss and ff | all 13,704 asynchronous reset pins timed and met on the extracted wires: recovery at least 3.159 ns at ss (core, `u_header_stage_reset`), removal at least 0.070 ns at ff (core); table by domain below | `tests/resets`, 752b2ba |
| Coverage of the RTL by the bench | 90% of lines and branches | 97.95% lines, 97.26% branches | signoff coverage, 466ccac |
| Mutants | 85% over all modules, 70% in control logic | 27 of 30 (90%), 17 of 20 (85%); the survivors are read in the RTL in `doc/verification.rst` | signoff mutants, 466ccac |
| No unknown control output after reset, four-state | none | none in 1,500 core cycles | `tests/xstate`, 466ccac |
| Scan shift through every chain | all 16 chains | 16 of 16, 21,942 registers on chains, on the final database | `tests/scan`, 752b2ba |
| Pass-through budgets (10 ns in, 11 ns out) | met at ss, hold at ff | +5.911 ns into the read stage and +4.178 ns out of the write stage at ss, hold +0.373 ns in and +0.270 ns out at ff, both stages at the west end | `runs/closure_pass6.rst`, f93acff |
| Setup, extracted wires | WNS 0 | -4.064 ns at ss on 308 endpoints, TNS -508.6 ns (u_header_stage.u_psfp.update_refill_reg to tokens[166]_reg, through split6771, a clkbuf_1 that the ECO put in and whose net its later diode rounds loaded to 0.318 pF) | flow report; signoff slack (-4.073 ns on 311 endpoints), 752b2ba |
| Hold, extracted wires | at least 0 | -0.056 ns at ff on one functional endpoint (scan input of u_header_stage.u_fdb.capture_low[37]_reg) and on two in shift mode; met at ss | flow report; signoff slack (-0.0556 ns at ff, -0.0257 ns at tt), 752b2ba |
| Clock port skew and slew (sign-off) | port skew core 0.5 ns, host 0.6 ns, test clock 1.2 ns; clock slew 150 ps | every port skew passes; clock slew 191.2 ps at tt on 74 of 21,948 pins (u_header_stage.u_fdb.capture_static[1]_reg/CLK) | signoff clocks, 752b2ba |
| Clock insertion and skew (`tests/clocks`) | core and host 3.5 and 0.6 ns, ports 3.0 and 0.5 ns, every corner | fails on the core at ss (3.373 to 5.076 ns, skew 1.703 ns) and ff (skew 0.720 ns), on rx2's insertion at ss (3.069 ns) and rx5's skew at ss (0.752 ns); host and every other port clock pass; every clock passes at tt | `tests/clocks`, 752b2ba |
| Global routing on met1 to met4 | no overflow | 246 after the trees, 213 and 208 after the route stage's two repair rounds; the detailed route converges | route stage, 752b2ba |
| Routing, DRC and LVS | clean | pass: 0 opens, shorts or rule violations on 124,090 signal nets, 236 KLayout DRC rules clean, LVS over 567,866 instances and 124,382 nets clean; the detailed stage converged in thirteen iterations (45 min on 12 threads), the ECO's route of the touched nets in ten after one restart at DRT-1231, and its three diode rounds in eight, seven and five | signoff routing, drc, lvs, 752b2ba |
| Antennas | none | 11 nets over the ratio after the ECO's three diode rounds (688 after the detailed stage, 207 after the ECO's route) | signoff antenna, 752b2ba (tie_GCL_hi on met3 at the GCL SRAM's csb1 at a ratio of 10,667 against 400, the rest pass-through hold buffers up to 476) |
| Slew and capacitance | Liberty and sign-off limits | 1,325 slew and 81 capacitance pins at ss, 45 and 3 at ff in the flow's report (worst g_port[5].u_mii_rx.rxd_in[0]_reg/D at 5.96 ns, and the diodes on split6771's net) | flow report; signoff electrical (1,497 slew and 81 capacitance pins at ss, 308 and 8 at tt, 215 and 3 at ff), 752b2ba |
| Power and static IR drop | drop at most 3% per rail | VDD and VSS 0.69% (12.4 and 12.5 mV), power 156.2 mW on the workload | signoff ir and power, 752b2ba |
| Utilization and outline | 45%, 1.4:1 | 45.04% at the floorplan, 49.3% on the final database (cells, taps, diodes and macros), which fails the floorplan check's 49% bound (45% and the 4% repair allowance); every other floorplan rule passes; 1.400:1, the outline frozen at 55dad42 | `tests/floorplan`, 752b2ba |
| Size | about 40,000 placed cells, NUM_STREAMS in 16 to 40 | 111,478 cells after flat synthesis at NUM_STREAMS 16; the specification's planned size is corrected | synthesis, 752b2ba; `runs/synth_hierarchy.rst` |

Recovery and removal by reset domain on the final database of 752b2ba (`tests/resets`, extracted wires; worst slack in ns over each domain's endpoints behind its synchronizers and reset stages, whose 150 synchronizer flops meet the 12 ns bound from their pins). The core reset reaches its latest flop 8.237 ns after the clock edge at its stage flop at ss, within the 12 ns cycle.

| Domain | Endpoints | Recovery ss | Removal ss | Recovery ff | Removal ff |
|---|---|---|---|---|---|
| core | 12,094 | 3.159 | 0.272 | 8.791 | 0.070 |
| host | 590 | 15.549 | 0.574 | 18.057 | 0.138 |
| rx0 to rx5 | 78 each | at least 36.137 (rx5) | at least 0.364 (rx5) | at least 37.909 (rx5) | at least 0.093 (rx5) |
| tx0 to tx5 | 67 each | at least 35.482 (tx2) | at least 0.394 (tx1) | at least 37.743 (tx2) | at least 0.103 (tx1) |

## Closed and open

Closed: the specification, interface manual and review table under `doc/`; the full RTL with the two PSFP changes after the freeze and the eight mends (9d2f913, de4ce46, 752b2ba), each with a case in the bench's gates, resets or regport runs or in `tests/unit/control` and `tests/unit/crossings` that fails before it; the self-checking bench of twelve runs with 97.95% line and 97.26% branch coverage and 27 of 30 mutants caught; the unit tests, the cut-through latency test, the four-state run and the clock-stop check; the constraints of both modes; the flow through routing, fill and the GDS, with clock trees and repair at both corners in both modes; the hand-off views and the reset timing check on the final database; floorplan I with both SRAM rows facing one logic field (`doc/design_review.rst`, findings F1 to F6); the power grid derived from its IR budget; the clock trees built by the flow against a written insertion budget, their nets on met2 to met4; unit names on every cell; the scan chains, shifted through in simulation; the floorplan rules, every one passing except utilization; the outline; both required results on the layout of 752b2ba, recovery and removal on every reset pin at ss and ff and the clock stop on the final netlist; and the earlier whole runs recorded under `runs/` (release 1.0 at 461d378, 58cfd80, 267691e, fa3dd91, de4ce46), each with routing, DRC, LVS, equivalence, gate-level simulation, IR drop and power clean.

Open, with their figures above and in `signoff/pending`:

- Setup: -4.064 ns at ss on 308 endpoints. The worst paths run through buffers that the ECO's setup repair put in and sized for the extracted wires, whose nets its later diode rounds then loaded (split6771, a clkbuf_1 at 0.318 pF). A repair that sees the diodes is the open change: a second ECO round was tried and gives no usable database (`runs/eco_second_round.rst`).
- Hold: -0.056 ns at ff on one functional and two shift-mode endpoints.
- Electrical: 1,325 slew and 81 capacitance pins at ss in the flow's report, mostly diodes and the pins that share their nets.
- Clocks: the core's insertion and skew at ss and its skew at ff, rx2's insertion and rx5's skew at ss in `tests/clocks`, and the sign-off's clock slew (figures above).
- Antennas: 11 nets after the ECO's three rounds of diodes on the routed wires.
- Utilization: 49.3% on the final database fails the floorplan check's 49% bound.
- The global route after the trees overflows by 246 (208 after the repair rounds), though the detailed route converges.
- The block is 2.8 times the planned cell count; the specification gives the synthesized size.

There is one level, `galeras_tsw`, so flat timing across a hierarchy does not apply.

## Release

Release 1.0 is commit 461d378. Its clean clone ran `make signoff` (13,758 s on 8 threads, `runs/closure_pass9.rst`), which built every stage to the GDS, the reports, the project's checks and every hand-off view, and whose sign-off command ended `SIGNOFF OPEN` with antenna, slack, clocks and electrical open. `signoff run signoff/galeras_tsw.toml --release` on that run's databases, in a clone of 461d378 beside the project's folder so that the lock was compared, ended `SIGNOFF FAIL galeras_tsw (not signed off): 25 passed; failed: antenna, slack, clocks, electrical, record` (lock passes). The record item compares the run with the `runs/signoff.csv` of commit 461d378 itself, which still held the figures of 152cc32 (setup -3.878 against -2.913 ns, hold -0.611 against -0.921 ns); the release run's own record was committed after it, in cbb3170. Release 1.0 is therefore not signed off; each miss stands above and in `signoff/pending` with its figure and cause. Later commits change the flow (6a9be7c, 535a319, aeabab6, 58cfd80, 7172bd4, 267691e) and documents; 58cfd80 and 267691e ran through the whole flow and sign-off (`runs/closure_pass10.rst`, `runs/closure_pass11.rst`), and `signoff run --release` was not run on either.

## Tools

The project needs the machine's `signoff` command, which is its sign-off (only `SIGNOFF PASS` signs off). It also needs Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout with its Python module, Python 3 with NumPy and docutils, GNU make, OpenROAD-flow-scripts under `$FLOW_HOME` (its sky130hd platform views and its KLayout stream script are read in place), and the sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros` under `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks with mutants and coverage, unit tests, the latency test and its failure at a limit of 5, the four-state run, the clock-stop check, the flow through placement, the floorplan rules check and its failure on a turned SRAM, the scan shift on the placed database, and the sign-off early checks |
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
| `make bench` | the bench on the RTL through the sign-off command |
| `python3 model/generate_cases.py` | regenerates the bench's cases in `tests/cases/` from the reference model |

`build/` is a link to a folder outside the checkout when made by hand, and an ordinary folder in a fresh clone. Every stage is redone when the content of its inputs changes. `make -j3 ci` (through `.ci/run`, with an empty HOME and `NUM_THREADS=4`) passed in a clean clone of commit cd461df, which holds the RTL and tests of b00427a, in 1,734 s beside the clock-tree and route stages of that RTL's layout run (earlier: 5e35e97 in 1,205 s with nothing else running).

## Contents

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; the top is `galeras_tsw.sv` |
| `tb/`, `model/`, `tests/cases/` | the top-level bench, the frame-level reference model and its generated cases |
| `tests/unit/`, `tests/latency/` | unit tests and the cut-through latency test |
| `tests/scan/`, `tests/xstate/`, `tests/clockstop/`, `tests/clocks/`, `tests/resets/`, `tests/floorplan/` | scan shift, four-state run, clock-stop results, clock insertion and skew, recovery and removal, floorplan rules |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing, stream and view scripts, with their settings |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface manual, design review, integration notes, verification and flow |
| `runs/` | the run table and a record of each run that decided something |
