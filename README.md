# Galeras-TSW

Galeras-TSW is the relay of a six-port 100BASE-T1 zonal Ethernet switch. It receives frames on six MII ports, runs the IEEE 802.1Q forwarding process as a pipeline (VLAN classification, a two-way hashed filtering database with learning and aging, per-stream filtering and policing), keeps every frame in an 8 KB shared buffer, and sends it through strict priority behind time-aware gates. Frames of traffic classes 6 and 7 may leave before they have been received in full, and such a frame whose FCS fails is cut short and ends with an inverted FCS. The block is one flat level, `galeras_tsw`, in sky130hd with nine sky130 SRAM macros. The core runs at 83.3 MHz, and the port and core clocks can be stopped.

![Routed block](runs/final_pass7.png)

The picture is the routed database of the detailed stage in the clean-clone run of commit 152cc32 (`runs/closure_pass7.rst`), drawn by `flow/picture.py` from its DEF: cells are coloured by unit (header stage orange, transmission selection purple, queue manager green, receive and transmit ports blue, FIFOs and MII units grey, register path yellow, pass-through red at the corridor's west end, antenna diodes and other top-level cells light blue), SRAMs dark grey (the FDB and gate list row under the corridor, the packet buffer row on the south edge), wires not drawn.

The block is not signed off. A clean clone of commit 152cc32 ran the whole flow on 8 threads with the flat netlist again (109,496 cells; the units kept judged worse at the global route, `runs/synth_hierarchy.rst`), slew and capacitance repair after the trees, one antenna round on the detailed stage's global route, and a new ECO stage that repairs on the extracted wires and routes the block again (`runs/closure_pass7.rst`). The detailed route converged in ten iterations and 41 minutes. Because the ECO's route takes another 45 minutes, the whole sign-off in this session ran on the detailed stage's database (`make signoff ECO_ROUNDS=0` in a second clone of the same commit, 5,256 s from the final database on) and ended SIGNOFF OPEN: routing, DRC, LVS, IR drop, power, goals and every other check pass, and antenna (662 nets), slack (setup -3.878 ns at ss on 1,338 endpoints, hold -0.149 ns at ff), clocks (clock slew 1,082.6 ps at tt, core port skew 0.688 ns) and electrical (12,755 slew and 1,771 capacitance pins) stay open, with `runs/signoff.csv` recorded. The flow's default ECO round then ran to its end in the first clone: on its extracted wires `make reports` reads -3.943 ns at ss on 655 endpoints (TNS -470.8 ns against -1,465.8 ns) and 2,654 slew and 315 capacitance pins; the sign-off command has not run on that database. Release 1.0 waits for the closure issue. A later session made antenna diodes on pass-through nets members of the corridor group (commits b664b64 to 49a715c, `runs/closure_pass8.rst`); its release run of 49a715c had to stop with the session, so no figure here comes from it and release 1.0 has not been made.

The RTL was frozen at commit 11c7a4a and changed after the freeze in commits 9bf4461 and 55dad42 (`runs/route_pass2.rst`). The outline is the one that the floorplan stage derived at commit 55dad42 and now takes from its settings (specification, section "Area and outline"): the core is 3,203.0 by 2,273.9 um (7.283 mm2) and the die 3,243.5 by 2,317.4 um (7.516 mm2).

## Targets and results

Figures marked 152cc32 come from the run of that commit in `runs/closure_pass7.rst` (detailed stage, whole sign-off; ECO round, project reports only). Figures marked f93acff come from the closure run of that commit on floorplan I (`runs/closure_pass6.rst`): its final database, the project's reports and checks on it and the sign-off command's whole run. Figures marked pass 1 come from the whole sign-off run of commit 30a92fe on the database of the first full pass (RTL of commit 11c7a4a), with extracted wires. Figures marked clone come from the clean-clone `make signoff` run of commit dc486ea (`runs/signoff_pass5.rst`): its final database, its timing reports on extracted wires (`make reports`), the project's checks on it and the sign-off command's two runs. Figures marked 441f6f1 come from the clean clone of that commit (`runs/route_pass4.rst`). Figures marked 55dad42 come from the RTL and bench of that commit, and 5312fa7 marks the bench's case data of the merge. The other layout figures name their runs. Setup is at ss_100C_1v60 and hold at ff_n40C_1v95. Every slack that involves an SRAM rests on the macros' typical-only Liberty with a 10% derate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Forwarding decisions at line rate | at most 93 core cycles each | 92.95 | signoff bench, 55dad42 and pass 1 |
| Cut-through latency, C-TAG pop to first transmit FIFO word | at most 12 core cycles | 10, unicast and each copy of a frame flooded to five idle ports | `tests/latency`, 55dad42 |
| Clock stop and restart under traffic | under 50,000 cycles, no corrupted frame with a good FCS, no cost to other ports, a frame 300 cycles after return forwarded | 35,297 cycles, 0, 0, 7 of 7; the same on the clone's final netlist, from each of the sign-off's four gatesim starts (cells without delay) | `tests/clockstop`, 55dad42; clone, `runs/handoff_pass5.rst` |
| Recovery and removal on every reset endpoint | slack at least 0 at ss and ff | all 13,527 asynchronous reset pins timed and met on the extracted wires of 152cc32 (detailed stage): recovery at least 3.342 ns at ss (core), removal at least 0.085 ns at ff (tx5); f93acff: 2.452 and 0.094 ns | `tests/resets`, `runs/closure_pass7.rst` |
| Coverage of the RTL by the bench | 90% of lines and branches | 97.8% lines, 96.8% branches | signoff coverage, 55dad42 (97.8% and 96.8% in pass 1) |
| Mutants | 85% over all modules, 70% in control logic | 26 of 30 (86.7%), 18 of 20 (90%); the four survivors never reach a port, or only after about a million frames (`doc/verification.rst`) | signoff mutants, 5312fa7 |
| No unknown control output after reset, four-state | none | none in 1,500 core cycles | `tests/xstate`, 55dad42 |
| Scan shift through every chain | all 16 chains | 16 of 16 on the final databases of the clone and of 441f6f1, the globally routed database of pass 1, the placed database of commit 2120f4a and run m's clock-tree database (commit 9d14c20) | `tests/scan` |
| Pass-through budgets (10 ns in, 11 ns out) | met at ss, hold at ff | +5.911 ns into the read stage and +4.178 ns out of the write stage at ss, hold +0.373 ns in and +0.270 ns out at ff, both stages at the west end (f93acff) | `runs/closure_pass6.rst` |
| Setup, extracted wires | WNS 0 | -3.878 ns at ss on 1,338 endpoints (152cc32, detailed stage, signoff slack); after the ECO round -3.943 ns on 655 endpoints, TNS -470.8 ns (`make reports`, not signed off); -6.980 ns on f93acff | signoff slack, `runs/closure_pass7.rst` |
| Hold, extracted wires | at least 0 | -0.149 ns at ff on 211 endpoints and -0.288 ns at tt on 88 in functional mode; shift hold -0.611 ns at ss on 42, pt_rd_out output hold -0.140 ns at ss (152cc32, detailed stage); after the ECO round -0.220 ns at ff on 15 (`make reports`) | signoff slack, `runs/closure_pass7.rst` |
| Clock port skew and slew (sign-off) | port skew core 0.5 ns, host 0.6 ns, test clock 1.2 ns; clock slew 150 ps | core port skew 0.688 ns and test 1.241 ns at ss; clock slew 1,082.6 ps at tt on 864 of 21,641 pins (152cc32, detailed stage); f93acff: port skew passed, slew 396 ps | signoff clocks |
| Clock insertion and skew (`tests/clocks`) | core and host 3.5 and 0.6 ns, ports 3.0 and 0.5 ns, every corner | 152cc32, detailed stage: at ss the core fails (5.221 ns, skew 1.592 ns), host (2.267, 0.486 ns) and every port clock (at most 2.458, 0.342 ns) pass; every clock passes at tt; at ff the core skew fails (0.646 ns) | `tests/clocks`, `runs/closure_pass7.rst` |
| Global routing on met1 to met4 | no overflow | 1,155 after the trees on 152cc32 (met4 941, met3 208, met2 6) with the flow's derating and 15 extra iterations; the detailed route still converges | `runs/closure_pass7.rst` |
| Routing, DRC and LVS | clean | pass on 152cc32 (detailed stage, converged in ten iterations, 41 min on 8 threads); the ECO's route also converged | signoff routing, drc, lvs |
| Antennas | none | 662 nets over the ratio on 152cc32 after one antenna round (1,513 jumpers, 11,298 diodes); 2,339 on f93acff without repair | signoff antenna, `runs/closure_pass7.rst` |
| Slew and capacitance | Liberty and sign-off limits | 12,755 slew and 1,771 capacitance pins over at ss on 152cc32 (detailed stage); 2,654 and 315 after the ECO round (`make reports`) | signoff electrical, `runs/closure_pass7.rst` |
| Power and static IR drop | drop at most 3% per rail | 0.59% on VDD and 0.60% on VSS (10.7 and 10.8 mV) on the present grid, power 146.3 mW on the workload (f93acff); 0.74% on the earlier grid (clone of dc486ea) | signoff ir and power, `runs/signoff.csv` |
| Utilization and outline | 45%, 1.4:1 | 45.6% at the floorplan and 47.4% placed with the units kept (every floorplan rule passes, 33 of 33), 46.9% placed flat; 48.7% on the clone's final database; 1.400:1, the outline frozen at 55dad42 | `tests/floorplan`, `runs/synth_mapping.rst` |
| Size | about 40,000 placed cells, NUM_STREAMS in 16 to 40 | 109,496 cells after flat synthesis at NUM_STREAMS 16 (113,581 with the units kept); the specification's planned size is corrected | specification, `runs/synth_hierarchy.rst` |

## Closed and open

Closed: the specification, interface manual and review table under `doc/`; the full RTL with the two PSFP changes after the freeze; the self-checking bench of twelve runs with 97.8% line and 96.8% branch coverage; the unit tests, the cut-through latency test, the four-state run and the clock-stop check; the constraints of both modes; the flow through routing, fill and the GDS, with clock trees and repair at both corners in both modes; the hand-off views and the reset timing check on the final database; floorplan I with both SRAM rows facing one logic field, judged against the earlier floorplan and two other arrangements, and its second design review (`doc/design_review.rst`, findings F1 to F6); the power grid derived from its IR budget with feed straps through the rows' gaps; the clock trees built by the flow against a written insertion budget; unit names on every cell; the scan chains, shifted through in simulation; the floorplan rules check; the outline; a whole sign-off run in both modes on a converged route with routing, DRC, LVS and IR drop clean, recorded in `runs/signoff.csv` and `runs/closure_pass6.rst`.

Open, with their figures in the table above and in `signoff/pending`:

- Slack, electrical and clocks, from the sign-off of 152cc32's detailed stage (`runs/closure_pass7.rst`). The worst paths run through drivers that placement sized for shorter wires. The ECO round, now the flow's default, takes the TNS to a third and the electrical violations to a fifth, but not the WNS, because it routes the whole block again; the sign-off command has not judged its database yet.
- Antennas: 662 nets after one round; a second round cannot legalize its diodes. On 152cc32, 1,111 of the diodes stood in the corridor fence outside its group, which failed the floorplan rule corridor_contents (one of 33); since 49a715c the detailed stage takes 1,109 of them into the group, and on the detailed database of 49a715c the rule fails on the two that straddle the fence's edge (`runs/closure_pass8.rst`).
- Clock trees: core insertion 5.221 ns and skew 1.592 ns at ss, skew 0.646 ns at ff, and clock slew at tt.
- The global route after the trees still overflows by 1,155, mostly on met4; repair on its wires stays off, replaced by the ECO on extracted wires.
- Release 1.0 (issue 12) has not been made: the clean-clone run of 49a715c meant for it (about four hours) could not end within its session (`runs/closure_pass8.rst`).
- The block is 2.7 times the planned cell count; the specification gives the synthesized size.

There is one level, `galeras_tsw`, so flat timing across a hierarchy does not apply.

## Tools

The project needs the machine's `signoff` command, which is its sign-off (only `SIGNOFF PASS` signs off). It also needs Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout with its Python module, Python 3 with NumPy and docutils, GNU make, OpenROAD-flow-scripts under `$FLOW_HOME` (its sky130hd platform views and its KLayout stream script are read in place), and the sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros` under `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks with mutants, unit tests, the latency test and its failure at a limit of 5, the four-state run, the clock-stop check, the flow through placement, the floorplan rules check and its failure on a turned SRAM, the scan shift on the placed database, and the sign-off early checks |
| `make place` | synthesis, floorplan, power grid, global placement and scan stitching, repair and legalization, into `build/flow/` |
| `make judge` | a global route of the placed database, its overflow summed in squares of 400 um and by net |
| `make ir` | the static drop of both rails on the clock-tree database at the last sign-off's cell power and 6 mW in each SRAM; fails above 1.5% |
| `make judge_detail` | the same global route, then one detailed-route iteration; the log's last violation count judges the placement (about an hour on 4 threads) |
| `make gds` | clock trees, repair, global route, antenna round, detailed route, fill, the ECO round on the extracted wires (`ECO_ROUNDS`, 1 by default) and the GDS, from the placed database |
| `make unit_sizes`, `make unit_flows` | cells, area and flops by unit, and the long wire by pair of units, on a netlist synthesized with the units kept (`KEEP_UNITS=1`, in `build/units`) |
| `make reports` | timing on extracted wires in both modes at the slow and fast corners |
| `make resets` | recovery and removal on every reset pin of the final database at ss and ff, listed by domain (`make resets_fails` shows it failing on an open reset pin) |
| `make views` | the hand-off views from the final database into `build/flow/views_out` (GDS, abstract LEF, Liberty at ss, tt and ff, netlists with and without supplies, SPEF at each corner, the SDC of each mode), each read back once; about 12 minutes on one thread |
| `make signoff` | every stage to GDS, the reports, the unit tests, the scan, clock, reset and floorplan checks on the final database and the hand-off views, then `signoff run --record` even when one of those fails, and the clock-stop check of its netlist runs; the run time goes to `build/flow/signoff_time.txt`. Run nothing large beside it: its sign-off command's own process held 14.4 GB when the kernel killed it beside an 8-thread detailed route |
| `WIRE_DB=db.odb WIRE_OUT=f openroad -exit flow/wire_sources.tcl`, then `python3 flow/wire_sources.py f` | each signal net's length with the cell or port behind its buffers, and the nets over 500 um summed by source |
| `openroad -exit flow/net_lengths.tcl`, then `python3 flow/net_lengths.py build/flow/net_lengths.txt` | each signal net's half-perimeter length on the placed database (`NET_STAGE` names another stage), summed by length band, driver and unit |
| `make bench` | the bench on the RTL through the sign-off command |
| `python3 model/generate_cases.py` | regenerates the bench's cases in `tests/cases/` from the reference model |

`build/` is a link to a folder outside the checkout when made by hand, and an ordinary folder in a fresh clone. Every stage is redone when the content of its inputs changes. `make -j3 ci` (through `.ci/run`, with an empty HOME) passed in a clean clone of commit b933b85 in 1,190 s with nothing else running, and in ones of commit 96ca8c0 (floorplan I, the new grid, clock trees and SRAM neighbours) in 1,126 s and of commit 0314b65 (with the units kept and the electrical repair after the trees; later commits change only documents) in 973 s, both with `NUM_THREADS=4` at nice 19 beside a closure run; later, in one of commit ddbabe8 in 608 s, the same way.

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
