# Galeras-TSW

Galeras-TSW is the relay of a six-port 100BASE-T1 zonal Ethernet switch. It receives frames on six MII ports, runs the IEEE 802.1Q forwarding process as a pipeline (VLAN classification, a two-way hashed filtering database with learning and aging, per-stream filtering and policing), keeps every frame in an 8 KB shared buffer, and sends it through strict priority behind time-aware gates. Frames of traffic classes 6 and 7 may leave before they have been received in full, and such a frame whose FCS fails is cut short and ends with an inverted FCS. The block is one flat level, `galeras_tsw`, in sky130hd with nine sky130 SRAM macros. The core runs at 83.3 MHz, and the port and core clocks can be stopped.

![Routed block](runs/final_pass11.png)

The picture is the final database of the run of commit 267691e (run B of `runs/closure_pass11.rst`), drawn by `flow/picture.py` from its DEF: cells are coloured by unit (header stage orange, transmission selection purple, queue manager green, receive and transmit ports blue, FIFOs and MII units grey, register path yellow, pass-through red at the corridor's west end, antenna diodes and other top-level cells light blue), SRAMs dark grey (the FDB and gate list row under the corridor, the packet buffer row on the south edge), wires not drawn.

**The block is not signed off.** Release 1.0 is commit 461d378 (`runs/closure_pass9.rst`). The latest whole run is that of commit 267691e (run B of `runs/closure_pass11.rst`): a clean clone of 639490f ran `make signoff` on 8 threads from an empty build folder (run A, 15,280 s), and a clone of 267691e then ran `make signoff` on a copy of run A's build, in which only the ECO stage and what follows it were built again, since the stamps of every earlier stage hold the same inputs in both commits (run B took 10,395 s from 05:29, partly beside run A's sign-off and CI). Its ECO round routes only the nets that it touched, starting the detailed router again after a pin without an access point, and puts a round of diodes on the routed wires. The sign-off command ended `SIGNOFF OPEN`: 24 checks pass, among them routing, DRC, LVS, equivalence, gate-level simulation, IR drop and power, and every hold, recovery, removal and pulse-width check in both modes; antenna (46 nets; 433 on the run of 58cfd80), slack (setup -1.924 ns at ss on 368 endpoints; -3.137 ns on 534), clocks (clock slew 266.8 ps at tt, core port skew 0.600 ns) and electrical (1,158 slew and 50 capacitance pins at ss; 2,211 and 164) stay open. Every figure of the table below comes from that run unless it names another.

Since that run the clock trees give the core and host leaves of at most 12 registers (commit fa3dd91), which on the tree stage's estimate took the clock pins over the 150 ps slew limit at tt from 660 to 11 (`runs/closure_pass12.rst`, with eight other tree changes judged there and not kept). A clean-clone `make signoff` of fa3dd91 was still running when this README was written; none of its figures are in the table below, which stays that of 267691e.

The RTL was frozen at commit 11c7a4a and changed after the freeze in commits 9bf4461 and 55dad42 (`runs/route_pass2.rst`). The outline is the one that the floorplan stage derived at commit 55dad42 and now takes from its settings (specification, section "Area and outline"): the core is 3,203.0 by 2,273.9 um (7.283 mm2) and the die 3,243.5 by 2,317.4 um (7.516 mm2).

## Targets and results

Figures marked 267691e come from the `make signoff` run of that commit (run B of `runs/closure_pass11.rst`): its final database after the ECO round, the sign-off command's run on it, the project's checks and reports on it and the sign-off's gate-level runs. Figures marked 58cfd80 come from the clean-clone run of that commit (`runs/closure_pass10.rst`). Figures marked release come from the release run of commit 461d378 (`runs/closure_pass9.rst`). Figures marked 55dad42 come from the RTL and bench of that commit, and 5312fa7 marks the bench's case data of the merge. Figures marked f93acff come from the closure run of that commit (`runs/closure_pass6.rst`). The other layout figures name their runs. Setup is at ss_100C_1v60 and hold at ff_n40C_1v95 unless a corner is named. Every slack that involves an SRAM rests on the macros' typical-only Liberty with a 10% derate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Forwarding decisions at line rate | at most 93 core cycles each | 92.95 | signoff bench, release |
| Cut-through latency, C-TAG pop to first transmit FIFO word | at most 12 core cycles | 10, unicast and each copy of a frame flooded to five idle ports | `tests/latency`, 55dad42 and the release run |
| Clock stop and restart under traffic | under 50,000 cycles, no corrupted frame with a good FCS, no cost to other ports, a frame 300 cycles after return forwarded | 35,297 cycles, 12 stops (each port's two clocks once, tx3 alone once, the core five times), 0 corrupted frames with a good FCS, 0 frames lost at other ports, 7 of 7 first frames forwarded 320 to 324 cycles after a port's return, on the RTL; the same on the final netlist of 267691e, from each of the sign-off's four gate-level starts (seed1, seed2, seed3, ones; cells without delay) | `tests/clockstop`, 55dad42; `make clockstop_netlist`, 267691e |
| Recovery and removal on every reset endpoint | slack at least 0 at ss and ff | all 13,527 asynchronous reset pins timed and met on the extracted wires: recovery at least 3.977 ns at ss (core, `u_header_stage_reset`), removal at least 0.083 ns at ff (tx4, tx5); the table by domain is in `doc/integration.rst` | `tests/resets`, 267691e |
| Coverage of the RTL by the bench | 90% of lines and branches | 97.8% lines, 96.8% branches | signoff coverage, release |
| Mutants | 85% over all modules, 70% in control logic | 26 of 30 (86.7%), 18 of 20 (90%); the four survivors never reach a port, or only after about a million frames (`doc/verification.rst`) | signoff mutants, release (the same draw as 5312fa7) |
| No unknown control output after reset, four-state | none | none in 1,500 core cycles | `tests/xstate`, 55dad42 and the release run |
| Scan shift through every chain | all 16 chains | 16 of 16, 21,635 registers on chains, on the final database | `tests/scan`, 267691e |
| Pass-through budgets (10 ns in, 11 ns out) | met at ss, hold at ff | +5.911 ns into the read stage and +4.178 ns out of the write stage at ss, hold +0.373 ns in and +0.270 ns out at ff, both stages at the west end (f93acff) | `runs/closure_pass6.rst` |
| Setup, extracted wires | WNS 0 | -1.924 ns at ss on 368 endpoints, TNS -107.6 ns (u_tx_select.bus_addr[5]_reg to upper_next[23]_reg, launched 1.2 ns after its capture by the core's skew, through a 0.387 pF net over 1.65 mm); 58cfd80: -3.137 ns on 534 endpoints, TNS -255.4 ns | signoff slack, 267691e |
| Hold, extracted wires | at least 0 | met in both modes at ss, tt and ff, output hold and minimum pulse width too (58cfd80: -0.034 ns at ff in functional mode, -0.206 ns at ff in shift mode) | signoff slack, 267691e |
| Clock port skew and slew (sign-off) | port skew core 0.5 ns, host 0.6 ns, test clock 1.2 ns; clock slew 150 ps | core port skew 0.600 ns at ss (cfg_wdata[10]_reg, 2 of 18 port registers), host and test pass; clock slew 266.8 ps at tt on 765 of 21,641 pins (u_header_stage.u_psfp.max_sdu[56]_reg/CLK; 58cfd80 260.2 ps, release 2,717.7 ps) | signoff clocks, 267691e |
| Clock insertion and skew (`tests/clocks`) | core and host 3.5 and 0.6 ns, ports 3.0 and 0.5 ns, every corner | only the core fails: at ss 4.949 ns (mean 3.683 ns) with 1.627 ns of skew, at ff 0.642 ns of skew; host (2.180, 0.404 ns) and every port clock (at most 2.473, 0.424 ns, rx3) pass at ss; every clock passes at tt on the placement estimate. 58cfd80, whose ECO routed the clock nets again: 4.752 and 1.299 ns at ss, 0.450 ns at ff. Table by clock and corner in `doc/integration.rst` | `tests/clocks`, 267691e |
| Global routing on met1 to met4 | no overflow | 1,119 after the trees, 1,095 after the route stage's two repair rounds, with the flow's derating and 15 extra iterations; the detailed route still converges | route stage, run A (the same in 58cfd80) |
| Routing, DRC and LVS | clean | pass: the detailed route converged in ten iterations (44 min on 8 threads, run A); the ECO's route of the touched nets in ten after one restart at DRT-1231, and its route after the diode round in nine | signoff routing, drc, lvs, 267691e |
| Antennas | none | 46 nets over the ratio: 641 after the detailed stage, 235 after the ECO's route with jumpers and 4,680 diodes on its global route, 46 after its round of 1,518 diodes on the routed wires (58cfd80: 433; release 1,052) | signoff antenna, 267691e |
| Slew and capacitance | Liberty and sign-off limits | 1,158 slew pins (worst 5.778 ns, port 2's receive registers 1 mm from their pins) and 50 capacitance pins (314 fF against 81.5 fF) at ss; 970 and 49 before the diode round (run A); 58cfd80 2,211 and 164 | signoff electrical, 267691e |
| Power and static IR drop | drop at most 3% per rail | VDD 0.65% (11.7 mV), VSS 0.67% (12.1 mV), power 146.6 mW on the workload | signoff ir and power, 267691e |
| Utilization and outline | 45%, 1.4:1 | 45.04% at the floorplan, 48.6% on the final database (cells, taps and macros; every floorplan rule passes); 1.400:1, the outline frozen at 55dad42 | `tests/floorplan`, 267691e |
| Size | about 40,000 placed cells, NUM_STREAMS in 16 to 40 | 109,496 cells after flat synthesis at NUM_STREAMS 16; the specification's planned size is corrected | signoff size, release; `runs/synth_hierarchy.rst` |

Recovery and removal by reset domain on the final database of 267691e (`tests/resets`, extracted wires; worst slack in ns over each domain's endpoints behind its synchronizers and reset stages, whose 78 synchronizer flops meet the 12 ns bound from their pins). The core reset reaches its latest flop 7.548 ns after the clock edge at its stage flop at ss, within the 12 ns cycle.

| Domain | Endpoints | Recovery ss | Removal ss | Recovery ff | Removal ff |
|---|---|---|---|---|---|
| core | 11,976 | 3.977 | 0.355 | 9.097 | 0.093 |
| host | 639 | 15.638 | 1.366 | 18.090 | 0.359 |
| rx0 to rx5 | 75 each | at least 35.822 (rx1) | at least 0.428 (rx5) | at least 37.828 (rx1) | at least 0.125 (rx5) |
| tx0 to tx5 | 64 each | at least 35.823 (tx3) | at least 0.307 (tx5) | at least 37.848 (tx4) | at least 0.083 (tx4, tx5) |

## Closed and open

Closed: the specification, interface manual and review table under `doc/`; the full RTL with the two PSFP changes after the freeze; the self-checking bench of twelve runs with 97.8% line and 96.8% branch coverage; the unit tests, the cut-through latency test, the four-state run and the clock-stop check; the constraints of both modes; the flow through routing, fill and the GDS, with clock trees and repair at both corners in both modes; the hand-off views and the reset timing check on the final database; floorplan I with both SRAM rows facing one logic field, judged against the earlier floorplan and two other arrangements, and its second design review (`doc/design_review.rst`, findings F1 to F6); the power grid derived from its IR budget with feed straps through the rows' gaps; the clock trees built by the flow against a written insertion budget; unit names on every cell; the scan chains, shifted through in simulation; the floorplan rules check, every rule passing on the final database of 267691e; the outline; the release run, a clean-clone `make signoff` of 461d378 from synthesis to every hand-off view in 13,758 s, with routing, DRC, LVS, equivalence, gate-level simulation, IR drop and power clean in both modes, recorded in `runs/closure_pass9.rst`; the clean-clone runs of 58cfd80 (13,701 s, `runs/closure_pass10.rst`) and of 639490f with 7172bd4's ECO (run A, 15,280 s) and the run of 267691e on run A's build (run B, `runs/signoff.csv` and `runs/closure_pass11.rst`), each with the same checks clean; both required results, recovery and removal on every reset pin and the clock stop on the final netlist, shown on each run; the leaf-span limit of the clock trees (the clock slew fell from 2,717.7 to about 260 ps); hold in both modes at every corner, met on the run of 267691e since the ECO no longer routes the untouched nets again.

Open, with their figures in the table above and in `signoff/pending`:

- Setup: -1.924 ns at ss on 368 endpoints. The worst path, u_tx_select.bus_addr[5]_reg to upper_next[23]_reg, is launched 1.2 ns after its capture by the core's skew, and its first net carries 0.387 pF over 1.65 mm; the ECO's repair, which rebuffers no net with extracted wires (RSZ-0075), left it at -1.123 ns before the touched nets were routed again.
- Electrical: the worst slew pins are port 2's receive registers, placed 1 mm west of their pins, where a buffer at each pin drives the wire; the floorplan rules check the pins' order, not where each port's slice stands. The diodes of the ECO's round on routed wires count as load: 970 slew pins before it, 1,158 after.
- Clocks: the core's insertion and skew at ss (4.949 and 1.627 ns) and its skew at ff (0.642 ns) in `tests/clocks`, the clock slew of 266.8 ps at tt and the core port skew (0.600 ns, cfg_wdata[10]_reg). The latest registers hang below the FDB capture gate, placed 700 um from them behind a 450 um split, under a split that drives 12 clock gates spread over 1.4 mm; the ECO now keeps the detailed stage's clock wires.
- Antennas: 46 nets after the ECO's round of diodes on the routed wires (235 before it).
- The global route after the trees still overflows by 1,119 (1,095 after the repair rounds), though the detailed route converges.
- The block is 2.7 times the planned cell count; the specification gives the synthesized size.

There is one level, `galeras_tsw`, so flat timing across a hierarchy does not apply.

## Release

Release 1.0 is commit 461d378. Its clean clone ran `make signoff` (13,758 s on 8 threads, `runs/closure_pass9.rst`), which built every stage to the GDS, the reports, the project's checks and every hand-off view, and whose sign-off command ended `SIGNOFF OPEN` with antenna, slack, clocks and electrical open. `signoff run signoff/galeras_tsw.toml --release` on that run's databases, in a clone of 461d378 beside the project's folder so that the lock was compared, ended `SIGNOFF FAIL galeras_tsw (not signed off): 25 passed; failed: antenna, slack, clocks, electrical, record` (lock passes). The record item compares the run with the `runs/signoff.csv` of commit 461d378 itself, which still held the figures of 152cc32 (setup -3.878 against -2.913 ns, hold -0.611 against -0.921 ns); the release run's own record was committed after it, in cbb3170. Release 1.0 is therefore not signed off; each miss stands above and in `signoff/pending` with its figure and cause. Later commits change the flow (6a9be7c, 535a319, aeabab6, 58cfd80, 7172bd4, 267691e) and documents; 58cfd80 and 267691e ran through the whole flow and sign-off (`runs/closure_pass10.rst`, `runs/closure_pass11.rst`), and `signoff run --release` was not run on either.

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

`build/` is a link to a folder outside the checkout when made by hand, and an ordinary folder in a fresh clone. Every stage is redone when the content of its inputs changes. `make -j3 ci` (through `.ci/run`, with an empty HOME) passed in a clean clone of commit b933b85 in 1,190 s with nothing else running, and in ones of commit 96ca8c0 (floorplan I, the new grid, clock trees and SRAM neighbours) in 1,126 s and of commit 0314b65 (with the units kept and the electrical repair after the trees; later commits change only documents) in 973 s, both with `NUM_THREADS=4` at nice 19 beside a closure run; later, in one of commit ddbabe8 in 608 s and of commit 461d378 (the release) in about 1,050 s, the same way.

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
