# Galeras-TSW

Galeras-TSW is the relay of a six-port 100BASE-T1 zonal Ethernet switch. It receives frames on six MII ports, runs the IEEE 802.1Q forwarding process as a pipeline (VLAN classification, a two-way hashed filtering database with learning and aging, per-stream filtering and policing), keeps every frame in an 8 KB shared buffer, and sends it through strict priority behind time-aware gates. Frames of traffic classes 6 and 7 may leave before they have been received in full, and such a frame whose FCS fails is cut short and ends with an inverted FCS. The block is one flat level, `galeras_tsw`, in sky130hd with nine sky130 SRAM macros. The core runs at 83.3 MHz, and the port and core clocks can be stopped.

![Routed block](runs/final_pass12.png)

The picture is the final database of the run of commit fa3dd91 (`runs/closure_pass12.rst`), drawn by `flow/picture.py` from its DEF: cells are coloured by unit (header stage orange, transmission selection purple, queue manager green, receive and transmit ports blue, FIFOs and MII units grey, register path yellow, pass-through red at the corridor's west end, antenna diodes and other top-level cells light blue), SRAMs dark grey (the FDB and gate list row under the corridor, the packet buffer row on the south edge), wires not drawn.

**The block is not signed off, and the layout of its mended RTL has no sign-off yet.** Six defects of the RTL were found at the block's ports and in its reset crossings after the run of fa3dd91, and are mended in commits 9d2f913 and de4ce46, each with a test that fails before the mend: a frame started under a gate while the previous frame still filled the transmit FIFO could end after the gate closed; a gate list access that timed out left tx_select waiting and carried out a later request as a list access; the frame after one cut by a transmit reset followed it by 20 clocks; a port reset reached the queue manager's capture flops as asynchronous data, and the core reset reached the port sides of the FIFOs the same way; a core reset during a register read gave reg_ack without reg_err and with cleared data; a host reset cleared the held register request while csr could sample it. A clean-clone `make signoff` of de4ce46 started at 15:56 UTC on 2026-12-24 (`runs/closure_pass13.rst`, `runs/final_pass13.png`) and wrote its final database at 20:09: routing converged, with 265 of overflow after the trees against 1,384 on fa3dd91; on its extracted wires core setup is -3.659 ns on 439 endpoints (TNS -753.8 ns) at ss, one reset pin misses recovery by 0.787 ns, functional hold is met at ff and shift hold misses by 0.103 ns, `tests/clocks` fails only at ss (core 5.059 ns and 1.475 ns of skew, rx3 skew 0.671 ns), 19 nets stay over the antenna ratio and utilization is 49.2%. Its worst paths and the recovery miss are drivers that the ECO's diode rounds loaded after its repair. Its sign-off command had passed routing, LVS, equivalence, gate-level simulation (24 of 24 runs), power and IR drop by 21:27 UTC, and left antenna (19 nets), slack (setup -3.665 ns, the recovery miss, shift hold -0.120 ns at ff), clocks (clock slew 210.6 ps at tt on 81 pins) and electrical open, with DRC and the mutants still running. Its crossings check failed because two report flops were listed under their RTL names, which the netlist does not keep; commit d409e2b lists them as the netlist names them, and that check alone then passes 8 of 8 on the same database. The run has no verdict in this README. Every layout figure below is of fa3dd91 and so of the RTL before the mends; the function figures name the commit they come from.

Release 1.0 is commit 461d378 (`runs/closure_pass9.rst`). The latest whole run is the clean-clone `make signoff` of commit fa3dd91 (`runs/closure_pass12.rst`): a clone of a764b14 built synthesis to placement from an empty build folder on 8 threads (1,288 s), pulled fa3dd91, whose stamps of those stages hold the same inputs, and ran `make signoff` from the tree stage at 10:27 UTC on 2026-12-23. That session ended during the ECO stage; `make signoff` in the same clone then finished the ECO and everything after it (21,122 s from 15:21 UTC, partly beside scratch sessions and CI), so the run has no single measured time. The sign-off command ended `SIGNOFF OPEN`: 24 checks pass, among them routing, DRC, LVS, equivalence, gate-level simulation, mutants, IR drop and power, and every recovery, removal and pulse-width check in both modes; antenna (14 nets; 46 on run B of 267691e), slack (setup -4.659 ns at ss on 192 endpoints, whose worst path the ECO made by cloning a gate 480 um from its driver; hold -0.078 ns at ff in shift mode on 4 synchronizer inputs), clocks (clock slew 173.5 ps at tt on 50 pins; 266.8 ps on 765 in run B; the core port skew now passes) and electrical (1,357 slew and 67 capacitance pins at ss, port 4 and port 2 receive registers) stay open. Every figure of the table below comes from that run unless it names another.

Since that run the ECO's setup repair clones no gates (commit c980896), which the run of de4ce46 is the first to use. The same record reads the run's worst paths and clock wires: the core's gate-tree nets were routed up to twice as long as the tree stage estimated, once the route stage had dropped their non-default rules, and a global route of the run's clock-tree database with met5 open to signals and clocks (met2 to met5 for clocks) left an overflow of 100 against 1,384 and the core's latest register 0.83 ns earlier, but a first detailed iteration with more violations (84,559 against 77,651); that layer change is not in the flow. The clock nets on met2 to met4 alone gave 286 and 74,791 (`runs/clock_layers.rst`), and the flow now uses them.

The RTL was frozen at commit 11c7a4a and changed after the freeze in commits 9bf4461 and 55dad42 (`runs/route_pass2.rst`). The outline is the one that the floorplan stage derived at commit 55dad42 and now takes from its settings (specification, section "Area and outline"): the core is 3,203.0 by 2,273.9 um (7.283 mm2) and the die 3,243.5 by 2,317.4 um (7.516 mm2).

## Targets and results

Figures marked fa3dd91 come from the `make signoff` run of that commit (`runs/closure_pass12.rst`): its final database after the ECO round, the sign-off command's run on it, the project's checks and reports on it and the sign-off's gate-level runs. Figures marked 267691e come from run B of `runs/closure_pass11.rst`, and 58cfd80 from the clean-clone run of that commit (`runs/closure_pass10.rst`). Figures marked release come from the release run of commit 461d378 (`runs/closure_pass9.rst`). Figures marked 55dad42 come from the RTL and bench of that commit, and 5312fa7 marks the bench's case data of the merge. Figures marked f93acff come from the closure run of that commit (`runs/closure_pass6.rst`). The other layout figures name their runs. Setup is at ss_100C_1v60 and hold at ff_n40C_1v95 unless a corner is named. Every slack that involves an SRAM rests on the macros' typical-only Liberty with a 10% derate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Forwarding decisions at line rate | at most 93 core cycles each | 92.95 | signoff bench, fd14f81 and the release |
| Cut-through latency, C-TAG pop to first transmit FIFO word | at most 12 core cycles | 10, unicast and each copy of a frame flooded to five idle ports | `tests/latency`, de4ce46 and the release run |
| Clock stop and restart under traffic | under 50,000 cycles, no corrupted frame with a good FCS, no cost to other ports, a frame 300 cycles after return forwarded | 35,297 cycles, 12 stops (each port's two clocks once, tx3 alone once, the core five times), 0 corrupted frames with a good FCS, 0 frames lost at other ports, 7 of 7 first frames forwarded 320 to 324 cycles after a port's return, on the RTL of de4ce46; the same on the final netlist of fa3dd91, from each of the sign-off's four gate-level starts (seed1, seed2, seed3, ones; cells without delay) | `tests/clockstop`, de4ce46; `make clockstop_netlist`, fa3dd91 |
| Recovery and removal on every reset endpoint | slack at least 0 at ss and ff | all 13,527 asynchronous reset pins timed and met on the extracted wires: recovery at least 3.409 ns at ss (core, `u_header_stage_reset`), removal at least 0.083 ns at ff (tx5); the table by domain is in `doc/integration.rst` | `tests/resets`, fa3dd91 |
| Coverage of the RTL by the bench | 90% of lines and branches | 97.8% lines, 97.0% branches | signoff coverage, fd14f81 |
| Mutants | 85% over all modules, 70% in control logic | 26 of 30 (86.7%), 18 of 20 (90%) on the draw of the mended RTL (23 of 30 before the bench cases of fd14f81); the six survivors are read in the RTL in `doc/verification.rst` | signoff mutants, fd14f81 |
| No unknown control output after reset, four-state | none | none in 1,500 core cycles | `tests/xstate`, de4ce46 and the release run |
| Scan shift through every chain | all 16 chains | 16 of 16, 21,635 registers on chains, on the final database | `tests/scan`, fa3dd91 |
| Pass-through budgets (10 ns in, 11 ns out) | met at ss, hold at ff | +5.911 ns into the read stage and +4.178 ns out of the write stage at ss, hold +0.373 ns in and +0.270 ns out at ff, both stages at the west end (f93acff) | `runs/closure_pass6.rst` |
| Setup, extracted wires | WNS 0 | -4.659 ns at ss on 192 endpoints, TNS -81.2 ns (u_header_stage.u_psfp.response_register[2]_reg to psfp_rdata[3]_reg, through an a32oi_1 that drives 0.156 pF since the ECO cloned its load 480 um away); the tx_select paths of the detailed stage, launched 2.5 ns after their capture by the core's gate trees, at -2.00 ns; 267691e: -1.924 ns on 368 endpoints, TNS -107.6 ns | signoff slack, fa3dd91 |
| Hold, extracted wires | at least 0 | -0.078 ns at ff in shift mode on 4 endpoints (g_port[2].u_tx_fifo.u_rd_pointer_sync.stage1[3]_reg and three other synchronizer inputs); met in functional mode at every corner, output hold and minimum pulse width too; 267691e met every hold | signoff slack, fa3dd91 |
| Clock port skew and slew (sign-off) | port skew core 0.5 ns, host 0.6 ns, test clock 1.2 ns; clock slew 150 ps | every port skew passes; clock slew 173.5 ps at tt on 50 of 21,641 pins (u_header_stage.u_psfp.way_valid[0]_reg/CLK; 267691e 266.8 ps on 765 pins, release 2,717.7 ps) | signoff clocks, fa3dd91 |
| Clock insertion and skew (`tests/clocks`) | core and host 3.5 and 0.6 ns, ports 3.0 and 0.5 ns, every corner | fails on the core at ss (3.480 to 5.248 ns, mean 3.970, skew 1.768 ns) and ff (skew 0.626 ns), and on rx3 at ss (skew 0.647 ns, g_port[3].u_mii_rx.er_in_reg at 2.815 ns); host (2.158, 0.465 ns) and every other port clock pass at ss; every clock passes at tt on the placement estimate. 267691e: core 4.949 and 1.627 ns at ss. Table by clock and corner in `doc/integration.rst` | `tests/clocks`, fa3dd91 |
| Global routing on met1 to met4 | no overflow | 1,384 after the trees, 1,233 and 1,276 after the route stage's two repair rounds (267691e: 1,119 and 1,095); the detailed route still converges | route stage, fa3dd91 |
| Routing, DRC and LVS | clean | pass: the detailed stage converged in ten iterations (1 h 34 min on 8 threads, beside other runs); the ECO's route of the touched nets in eight after one restart at DRT-1231, and its three diode rounds in nine, seven and five | signoff routing, drc, lvs, fa3dd91 |
| Antennas | none | 14 nets over the ratio: 2,903 on the detailed stage's global route after its diode round, 219 after the ECO's route with jumpers and 4,856 diodes on its global route, 37, 14 and 14 after its three rounds of 1,325, 267 and 114 diodes on the routed wires, whose 12 unplaced diodes a round are removed (267691e: 46) | signoff antenna, fa3dd91 |
| Slew and capacitance | Liberty and sign-off limits | 1,357 slew pins (worst 5.691 ns, g_port[4].u_mii_rx.rxd_in[0]_reg/D) and 67 capacitance pins (wire6252/X 304.1 fF against 81.5 fF) at ss, 263 and 7 at tt, 189 and 4 at ff; 267691e 1,158 and 50 at ss | signoff electrical, fa3dd91 |
| Power and static IR drop | drop at most 3% per rail | VDD 0.71% (12.7 mV), VSS 0.73% (13.2 mV), power 155.6 mW on the workload (267691e: 0.65%, 0.67%, 146.6 mW) | signoff ir and power, fa3dd91 |
| Utilization and outline | 45%, 1.4:1 | 45.04% at the floorplan, 49.0% on the final database (cells, taps, diodes and macros), which fails the floorplan check's 49% bound (45% and the 4% repair allowance); every other floorplan rule passes; 1.400:1, the outline frozen at 55dad42 | `tests/floorplan`, fa3dd91 |
| Size | about 40,000 placed cells, NUM_STREAMS in 16 to 40 | 109,496 cells after flat synthesis at NUM_STREAMS 16; the specification's planned size is corrected | signoff size, release; `runs/synth_hierarchy.rst` |

Recovery and removal by reset domain on the final database of 267691e (`tests/resets`, extracted wires; worst slack in ns over each domain's endpoints behind its synchronizers and reset stages, whose 78 synchronizer flops meet the 12 ns bound from their pins). The core reset reaches its latest flop 7.548 ns after the clock edge at its stage flop at ss, within the 12 ns cycle.

| Domain | Endpoints | Recovery ss | Removal ss | Recovery ff | Removal ff |
|---|---|---|---|---|---|
| core | 11,976 | 3.977 | 0.355 | 9.097 | 0.093 |
| host | 639 | 15.638 | 1.366 | 18.090 | 0.359 |
| rx0 to rx5 | 75 each | at least 35.822 (rx1) | at least 0.428 (rx5) | at least 37.828 (rx1) | at least 0.125 (rx5) |
| tx0 to tx5 | 64 each | at least 35.823 (tx3) | at least 0.307 (tx5) | at least 37.848 (tx4) | at least 0.083 (tx4, tx5) |

## Closed and open

Closed: the specification, interface manual and review table under `doc/`; the full RTL with the two PSFP changes after the freeze and the mends of the six defects above (9d2f913, de4ce46), with top-level cases in the gates, resets and regport runs, a skewed-request case in `tests/unit/control` and the reset crossing cases of `tests/unit/crossings` (`doc/verification.rst`, section "Reset crossings"); the self-checking bench of twelve runs with 97.8% line and 97.0% branch coverage; the unit tests, the cut-through latency test, the four-state run and the clock-stop check; the constraints of both modes; the flow through routing, fill and the GDS, with clock trees and repair at both corners in both modes; the hand-off views and the reset timing check on the final database; floorplan I with both SRAM rows facing one logic field, judged against the earlier floorplan and two other arrangements, and its second design review (`doc/design_review.rst`, findings F1 to F6); the power grid derived from its IR budget with feed straps through the rows' gaps; the clock trees built by the flow against a written insertion budget; unit names on every cell; the scan chains, shifted through in simulation; the floorplan rules check, every rule passing on the final database of 267691e (utilization fails on that of fa3dd91, under Open); the outline; the release run, a clean-clone `make signoff` of 461d378 from synthesis to every hand-off view in 13,758 s, with routing, DRC, LVS, equivalence, gate-level simulation, IR drop and power clean in both modes, recorded in `runs/closure_pass9.rst`; the clean-clone runs of 58cfd80 (13,701 s, `runs/closure_pass10.rst`) and of 639490f with 7172bd4's ECO (run A, 15,280 s) and the run of 267691e on run A's build (run B, `runs/signoff.csv` and `runs/closure_pass11.rst`), each with the same checks clean, and the clean-clone run of fa3dd91 (`runs/closure_pass12.rst`, `runs/signoff.csv`), with the same checks clean; both required results, recovery and removal on every reset pin and the clock stop on the final netlist, shown on each run; the leaf-span limit of the clock trees (the clock slew fell from 2,717.7 to about 260 ps). Hold was met in both modes at every corner on the run of 267691e and misses in shift mode on that of fa3dd91 (under Open).

Open, with their figures in the table above and in `signoff/pending`:

- The sign-off of the mended RTL: the run of de4ce46 reached its final database, the project's reports and checks on it (figures above and in `runs/closure_pass13.rst`), and most of the sign-off command's checks (above), but no verdict. Its setup (-3.659 ns), its recovery miss, its shift hold, its slew and capacitance pins, its core clock at ss and its utilization are open; the ECO's diode rounds load drivers after its repair, and a repair after the last round is the next change, not yet made. The table's layout figures, the gate-level clock-stop results and the hand-off views are those of fa3dd91, whose RTL has the six defects.
- A port reset pulsed while the port's receive clock is stopped with its alive flop at 1 marks the port up for up to 16 core cycles, against the specification's rule that a port is used only once its clock has been seen. It was found while the clock detector was mended for a core reset (752b2ba) and is not mended; `make misses` runs its case, which fails with a 40 ns pulse (`doc/verification.rst`).

The items below are those of the sign-off of fa3dd91.

- Setup: -4.659 ns at ss on 192 endpoints. The worst three end at the PSFP read registers, behind a gate that the ECO cloned 480 um from its driver on a net whose new wire its repair could not see; the ECO no longer clones gates (c980896, not yet run). The next paths, in transmission selection at -2.00 ns, are launched 2.5 ns after their capture, below clock gates whose gate-tree nets the route drew up to twice as long as the tree stage estimated.
- Hold: -0.078 ns at ff in shift mode at four synchronizer first stages.
- Electrical: 1,357 slew and 67 capacitance pins at ss, the worst at the pin buffers of port 4 and port 2 receive registers; the diodes of the ECO's rounds count as load.
- Clocks: the core's insertion and skew at ss (5.248 and 1.768 ns), its skew at ff (0.626 ns) and rx3's skew at ss (0.647 ns) in `tests/clocks`; clock slew 173.5 ps at tt on 50 pins. On that run the route stage dropped the clock nets' non-default rules and routed them on met3 and met4 among the signals; global routes with other layers are in `runs/closure_pass12.rst`, and the flow now routes them on met2 to met4 (`runs/clock_layers.rst`), which the run of de4ce46 uses.
- Antennas: 14 nets after the ECO's three rounds of diodes on the routed wires.
- Utilization: 49.0% on the final database fails the floorplan check's 49% bound.
- The global route after the trees overflowed by 1,384 on the run of fa3dd91 (1,276 after the repair rounds), though the detailed route converged; with the clocks on met2 to met4 the run of de4ce46 left 265 (305 after the repair rounds).
- The block is 2.7 times the planned cell count; the specification gives the synthesized size.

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
| `make misses` | the cases of known faults that are not mended, which fail on the RTL as it is (`doc/verification.rst`); not part of `make ci` |
| `python3 model/generate_cases.py` | regenerates the bench's cases in `tests/cases/` from the reference model |

`build/` is a link to a folder outside the checkout when made by hand, and an ordinary folder in a fresh clone. Every stage is redone when the content of its inputs changes. `make -j3 ci` (through `.ci/run`, with an empty HOME) passed in a clean clone of commit b933b85 in 1,190 s with nothing else running, and in ones of commit 96ca8c0 (floorplan I, the new grid, clock trees and SRAM neighbours) in 1,126 s and of commit 0314b65 (with the units kept and the electrical repair after the trees; later commits change only documents) in 973 s, both with `NUM_THREADS=4` at nice 19 beside a closure run; later, in one of commit ddbabe8 in 608 s and of commit 461d378 (the release) in about 1,050 s, the same way. Then a clean clone of commit c980896 in 2,056 s with `NUM_THREADS=4` beside the sign-off of the run of fa3dd91. The latest: a clean clone of commit 866a769 (the mended RTL and its tests) in 1,104 s with `NUM_THREADS=4` beside the detailed route of the run of de4ce46; the commits after it change only documents and run records.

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
