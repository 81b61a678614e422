# Galeras-TSW

Galeras-TSW is the relay of a six-port 100BASE-T1 zonal Ethernet switch. It receives frames on six MII ports, runs the IEEE 802.1Q forwarding process as a pipeline (VLAN classification, a two-way hashed filtering database with learning and aging, per-stream filtering and policing), keeps every frame in an 8 KB shared buffer, and sends it through strict priority behind time-aware gates. Frames of traffic classes 6 and 7 may leave before they have been received in full, and such a frame whose FCS fails is cut short and ends with an inverted FCS. The block is one flat level, `galeras_tsw`, in sky130hd with nine sky130 SRAM macros. The core runs at 83.3 MHz, and the port and core clocks can be stopped.

![Routed block](runs/final_pass9.png)

The picture is the final database of release 1.0, the clean-clone run of commit 461d378 (`runs/closure_pass9.rst`), drawn by `flow/picture.py` from its DEF: cells are coloured by unit (header stage orange, transmission selection purple, queue manager green, receive and transmit ports blue, FIFOs and MII units grey, register path yellow, pass-through red at the corridor's west end, antenna diodes and other top-level cells light blue), SRAMs dark grey (the FDB and gate list row under the corridor, the packet buffer row on the south edge), wires not drawn.

**The block is not signed off.** Release 1.0 is commit 461d378: a clean clone of it ran `make signoff` on 8 threads from an empty build folder in 13,758 s, through the detailed route (converged in ten iterations), the ECO round and its route (converged in nine), the GDS, the reports, the project's checks and every hand-off view, and the sign-off command ended `SIGNOFF OPEN`: 24 checks pass, among them routing, DRC, LVS, equivalence, gate-level simulation, IR drop and power, and antenna (1,052 nets), slack (setup -2.913 ns at ss on 782 endpoints; hold -0.921 ns at ss into one scan input), clocks (clock slew 2,717.7 ps at tt, core port skew 0.654 ns) and electrical (3,015 slew and 323 capacitance pins at ss) stay open. `signoff run --release` on the same database is recorded in the release section below. Every figure of the table below comes from that run unless it names another.

Two flow changes after the release answer its two main causes, each judged on the release run's own databases but not yet run through the detailed route and sign-off: repair on the global route's wires in two rounds (commit 6a9be7c; core -3.505 to -0.651 ns on the global route) and clock leaves split by span (commit 535a319; the leaf that caused the clock slew, pulse-width and hold misses now drives 3 registers over 25 um in place of 11 over 1.3 mm).

The RTL was frozen at commit 11c7a4a and changed after the freeze in commits 9bf4461 and 55dad42 (`runs/route_pass2.rst`). The outline is the one that the floorplan stage derived at commit 55dad42 and now takes from its settings (specification, section "Area and outline"): the core is 3,203.0 by 2,273.9 um (7.283 mm2) and the die 3,243.5 by 2,317.4 um (7.516 mm2).

## Targets and results

Figures marked release come from the release run, the clean-clone `make signoff` of commit 461d378 (`runs/closure_pass9.rst`): its final database after the ECO round, the sign-off command's run on it, the project's checks and reports on it and the sign-off's gate-level runs. Figures marked 152cc32 come from the run of that commit in `runs/closure_pass7.rst` (detailed stage, whole sign-off). Figures marked f93acff come from the closure run of that commit on floorplan I (`runs/closure_pass6.rst`). Figures marked clone come from the clean-clone `make signoff` run of commit dc486ea (`runs/signoff_pass5.rst`). Figures marked 55dad42 come from the RTL and bench of that commit, and 5312fa7 marks the bench's case data of the merge. The other layout figures name their runs. Setup is at ss_100C_1v60 and hold at ff_n40C_1v95 unless a corner is named. Every slack that involves an SRAM rests on the macros' typical-only Liberty with a 10% derate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Forwarding decisions at line rate | at most 93 core cycles each | 92.95 | signoff bench, release |
| Cut-through latency, C-TAG pop to first transmit FIFO word | at most 12 core cycles | 10, unicast and each copy of a frame flooded to five idle ports | `tests/latency`, 55dad42 and the release run |
| Clock stop and restart under traffic | under 50,000 cycles, no corrupted frame with a good FCS, no cost to other ports, a frame 300 cycles after return forwarded | 35,297 cycles, 12 stops (each port's two clocks once, tx3 alone once, the core five times), 0 corrupted frames with a good FCS, 0 frames lost at other ports, 7 of 7 first frames forwarded 320 to 324 cycles after a port's return, on the RTL; the same on the final netlist of the release, from each of the sign-off's four gate-level starts (seed1, seed2, seed3, ones; cells without delay) | `tests/clockstop`, 55dad42; `make clockstop_netlist`, release |
| Recovery and removal on every reset endpoint | slack at least 0 at ss and ff | all 13,527 asynchronous reset pins timed and met on the extracted wires: recovery at least 1.813 ns at ss (core, `u_tx_select_reset`), removal at least 0.085 ns at ff (tx4, tx5); the table by domain is in `doc/integration.rst` | `tests/resets`, release |
| Coverage of the RTL by the bench | 90% of lines and branches | 97.8% lines, 96.8% branches | signoff coverage, release |
| Mutants | 85% over all modules, 70% in control logic | 26 of 30 (86.7%), 18 of 20 (90%); the four survivors never reach a port, or only after about a million frames (`doc/verification.rst`) | signoff mutants, release (the same draw as 5312fa7) |
| No unknown control output after reset, four-state | none | none in 1,500 core cycles | `tests/xstate`, 55dad42 and the release run |
| Scan shift through every chain | all 16 chains | 16 of 16, 21,635 registers on chains, on the final database | `tests/scan`, release |
| Pass-through budgets (10 ns in, 11 ns out) | met at ss, hold at ff | +5.911 ns into the read stage and +4.178 ns out of the write stage at ss, hold +0.373 ns in and +0.270 ns out at ff, both stages at the west end (f93acff) | `runs/closure_pass6.rst` |
| Setup, extracted wires | WNS 0 | -2.913 ns at ss on 782 endpoints, TNS -499.2 ns (u_header_stage.u_fdb.flag_set[0]_reg to entry_valid[229]_reg); -3.878 ns on 152cc32's detailed stage | signoff slack, release |
| Hold, extracted wires | at least 0 | -0.426 ns at ff on 14 endpoints, -0.832 ns at tt on 13 and -0.921 ns at ss on 9 in functional mode, all worst into u_tx_select.bus_wdata[10]_reg/SCD behind the 1.3 mm clock leaf; shift mode up to 183 endpoints at ff; minimum pulse width -0.443 ns at u_tx_select.bus_wdata[14]_reg/CLK | signoff slack, release |
| Clock port skew and slew (sign-off) | port skew core 0.5 ns, host 0.6 ns, test clock 1.2 ns; clock slew 150 ps | core port skew 0.654 ns at ss (cfg_wdata[10]_reg), host and test pass; clock slew 2,717.7 ps at tt on 889 of 21,641 pins (u_tx_select.bus_wdata[14]_reg/CLK) | signoff clocks, release |
| Clock insertion and skew (`tests/clocks`) | core and host 3.5 and 0.6 ns, ports 3.0 and 0.5 ns, every corner | at ss the core fails (6.372 ns, skew 2.807 ns) and rx3's skew (0.938 ns); host (2.240, 0.443 ns) and the other port clocks (at most 2.604, 0.337 ns) pass; at tt every clock passes on the placement estimate; at ff the core skew fails (1.252 ns). Table by clock and corner in `doc/integration.rst` | `tests/clocks`, release |
| Global routing on met1 to met4 | no overflow | 1,155 after the trees (met4 941, met3 208, met2 6) with the flow's derating and 15 extra iterations; the detailed route still converges; 1,095 after the repair rounds of 6a9be7c on the same database | route stage, release; `runs/closure_pass9.rst` |
| Routing, DRC and LVS | clean | pass: the detailed route converged in ten iterations (45 min 30 s on 8 threads) and the ECO's route in nine | signoff routing, drc, lvs, release |
| Antennas | none | 1,052 nets over the ratio after the ECO's route (662 after the detailed stage's round of 1,513 jumpers and 11,298 diodes) | signoff antenna, release |
| Slew and capacitance | Liberty and sign-off limits | 3,015 slew pins (worst 8.535 ns) and 323 capacitance pins (692.8 fF against 209.7 fF) at ss; 12,755 and 1,771 on 152cc32's detailed stage | signoff electrical, release |
| Power and static IR drop | drop at most 3% per rail | 0.68% (12.2 mV), power 146.6 mW on the workload | signoff ir and power, release |
| Utilization and outline | 45%, 1.4:1 | 45.04% at the floorplan, 48.3% on the final database (cells, taps and macros; every floorplan rule passes); 1.400:1, the outline frozen at 55dad42 | `tests/floorplan`, release |
| Size | about 40,000 placed cells, NUM_STREAMS in 16 to 40 | 109,496 cells after flat synthesis at NUM_STREAMS 16; the specification's planned size is corrected | signoff size, release; `runs/synth_hierarchy.rst` |

Recovery and removal by reset domain on the release's final database (`tests/resets`, extracted wires; worst slack in ns over each domain's endpoints behind its synchronizers and reset stages, whose 78 synchronizer flops meet the 12 ns bound from their pins). The core reset reaches its latest flop 9.318 ns after the clock edge at its stage flop at ss, within the 12 ns cycle, and at ff no core reset arrives before the capture clock (the earliest at 1.702 ns, against its flop's clock at 1.468 ns, with 0.135 ns of removal slack).

| Domain | Endpoints | Recovery ss | Removal ss | Recovery ff | Removal ff |
|---|---|---|---|---|---|
| core | 11,976 | 1.813 | 0.360 | 8.173 | 0.093 |
| host | 639 | 15.279 | 1.413 | 17.986 | 0.355 |
| rx0 to rx5 | 75 each | at least 34.780 (rx3) | at least 0.475 (rx5) | at least 37.494 (rx3) | at least 0.128 (rx5) |
| tx0 to tx5 | 64 each | at least 35.739 (tx3) | at least 0.311 (tx5) | at least 37.830 (tx4) | at least 0.085 (tx4, tx5) |

## Closed and open

Closed: the specification, interface manual and review table under `doc/`; the full RTL with the two PSFP changes after the freeze; the self-checking bench of twelve runs with 97.8% line and 96.8% branch coverage; the unit tests, the cut-through latency test, the four-state run and the clock-stop check; the constraints of both modes; the flow through routing, fill and the GDS, with clock trees and repair at both corners in both modes; the hand-off views and the reset timing check on the final database; floorplan I with both SRAM rows facing one logic field, judged against the earlier floorplan and two other arrangements, and its second design review (`doc/design_review.rst`, findings F1 to F6); the power grid derived from its IR budget with feed straps through the rows' gaps; the clock trees built by the flow against a written insertion budget; unit names on every cell; the scan chains, shifted through in simulation; the floorplan rules check, every rule passing on the release's final database; the outline; the release run, a clean-clone `make signoff` of 461d378 from synthesis to every hand-off view in 13,758 s, with routing, DRC, LVS, equivalence, gate-level simulation, IR drop and power clean in both modes, recorded in `runs/signoff.csv` and `runs/closure_pass9.rst`; both required results, recovery and removal on every reset pin and the clock stop on the final netlist, shown on that run.

Open, with their figures in the table above and in `signoff/pending`:

- Slack and electrical: the worst paths run through drivers that placement sized for nets that the global router then detours around the crowded logic field (a nand3_1 whose pins span 258 um drove 0.286 pF on the global route). The ECO round on extracted wires took setup from -3.878 to -2.913 ns and the electrical violations to a quarter. Since 6a9be7c the route stage repairs on the global route's wires in two rounds, which took the core from -3.505 to -0.651 ns there; not yet routed and signed off.
- Clocks, hold and pulse width: one core leaf behind the transmission selection's bus gate drives 11 registers over 1.3 mm; it gives the clock slew of 2.7 ns, the pulse-width miss, the hold misses into a scan input and the core's insertion and skew in `tests/clocks`. Since 535a319 no leaf spans more than 600 um; not yet routed. rx3's skew at ss and the core port skew (0.654 ns) have no identified cause yet.
- Antennas: 1,052 nets after the ECO's route, which routes every signal net again with one round of jumpers; a second diode round cannot legalize its diodes.
- The global route after the trees still overflows by 1,155, mostly on met4, though the detailed route converges.
- The block is 2.7 times the planned cell count; the specification gives the synthesized size.

There is one level, `galeras_tsw`, so flat timing across a hierarchy does not apply.

## Release

Release 1.0 is commit 461d378. Its clean clone ran `make signoff` (13,758 s on 8 threads, `runs/closure_pass9.rst`), which built every stage to the GDS, the reports, the project's checks and every hand-off view, and whose sign-off command ended `SIGNOFF OPEN` with antenna, slack, clocks and electrical open. `signoff run signoff/galeras_tsw.toml --release` on that run's databases, in a clone of 461d378 beside the project's folder so that the lock was compared, ended `SIGNOFF FAIL galeras_tsw (not signed off): 25 passed; failed: antenna, slack, clocks, electrical, record` (lock passes). The record item compares the run with the `runs/signoff.csv` of commit 461d378 itself, which still held the figures of 152cc32 (setup -3.878 against -2.913 ns, hold -0.611 against -0.921 ns); the release run's own record was committed after it, in cbb3170. Release 1.0 is therefore not signed off; each miss stands above and in `signoff/pending` with its figure and cause. Later commits change the flow (6a9be7c, 535a319) and documents only, and have not run through the whole flow.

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
