# Galeras-TSW

Galeras-TSW is the relay of a six-port 100BASE-T1 zonal Ethernet switch. It receives frames on six MII ports, runs the IEEE 802.1Q forwarding process as a pipeline (VLAN classification, a two-way hashed filtering database with learning and aging, per-stream filtering and policing), keeps every frame in an 8 KB shared buffer, and sends it through strict priority behind time-aware gates. Frames of traffic classes 6 and 7 may leave before they have been received in full, and such a frame whose FCS fails is cut short and ends with an inverted FCS. The block is one flat level, `galeras_tsw`, in sky130hd with nine sky130 SRAM macros. The core runs at 83.3 MHz, and the port and core clocks can be stopped.

![Routed block](runs/final_pass4.png)

The picture is the routed database of the clean-clone `make signoff` run of commit 441f6f1 (`runs/route_pass4.rst`), drawn by `flow/picture.py` from its DEF: cells are coloured by unit (header stage orange, transmission selection purple, queue manager green, receive and transmit ports blue, FIFOs and MII units grey, register path yellow, pass-through red at the two corridor ends), SRAMs dark grey, wires not drawn.

The block is not signed off. The detailed route does not converge, and every result that rests on routed wires fails. `make signoff` ran from a clean clone of commit 441f6f1 (`runs/route_pass4.rst`): synthesis to the final database took 2 h 52 min on 8 threads, of which 112 minutes are the detailed-route stage, stopped after its second iteration with 54,010 violations spread evenly over the logic; the GDS, the timing reports, the unit tests and the project's checks followed, then the sign-off command, which the session's end stopped. The last whole sign-off run that ended is the first full pass's (`runs/signoff_pass1.rst`, `SIGNOFF FAIL`, 22 checks pass). Since commit 441f6f1 the global routes run 15 extra iterations, which took the global route's overflow after the trees from 25,785 to 5,924 and the first detailed-route iteration's count from 139,278 to 112,426; commit 51d78f2 adds a partial blockage over the centre that only the global placer sees, which took the judged overflow of the placement from 1,952 to 722 and the second iteration's count from 54,010 to 46,962 (run b, not yet run through `make signoff`). The RTL was frozen at commit 11c7a4a and changed after the freeze in commits 9bf4461 and 55dad42, which take the PSFP stream table's multiplexers off the congested centre (`runs/route_pass2.rst`). The specification (section "Area and outline") derives the outline from the synthesized design: at commit 55dad42 the core is 3,203.0 by 2,273.9 um (7.283 mm2) and the die 3,243.5 by 2,317.4 um (7.516 mm2), against 3,192.4 by 2,265.8 um and 3,232.9 by 2,309.3 um at the freeze.

The placement with the centre blockage (run b of `runs/route_pass4.rst`, same colours) is in `runs/place_pass4_b.png`.

## Targets and results

Figures marked pass 1 come from the whole sign-off run of commit 30a92fe on the database of the first full pass (RTL of commit 11c7a4a), with extracted wires. Figures marked clone come from the clean-clone `make signoff` run of commit 441f6f1 (`runs/route_pass4.rst`): its final database, its timing reports on extracted wires (`make reports`) and the project's checks on it. Figures marked 55dad42 come from the RTL and bench of that commit, and 5312fa7 marks the bench's case data of the merge. The other layout figures name their runs. Setup is at ss_100C_1v60 and hold at ff_n40C_1v95. Every slack that involves an SRAM rests on the macros' typical-only Liberty with a 10% derate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Forwarding decisions at line rate | at most 93 core cycles each | 92.95 | signoff bench, 55dad42 and pass 1 |
| Cut-through latency, C-TAG pop to first transmit FIFO word | at most 12 core cycles | 10, unicast and each copy of a frame flooded to five idle ports | `tests/latency`, 55dad42 |
| Clock stop and restart under traffic | under 50,000 cycles, no corrupted frame with a good FCS, no cost to other ports, a frame 300 cycles after return forwarded | 35,297 cycles, 0, 0, 7 of 7 | `tests/clockstop`, 55dad42 |
| Coverage of the RTL by the bench | 90% of lines and branches | 97.8% lines, 96.8% branches | signoff coverage, 55dad42 (97.8% and 96.8% in pass 1) |
| Mutants | 85% over all modules, 70% in control logic | 26 of 30 (86.7%), 18 of 20 (90%); the four survivors never reach a port, or only after about a million frames (`doc/verification.rst`) | signoff mutants, 5312fa7 |
| No unknown control output after reset, four-state | none | none in 1,500 core cycles | `tests/xstate`, 55dad42 |
| Scan shift through every chain | all 16 chains | 16 of 16 on the final database of the clone, the globally routed database of pass 1, the placed database of commit 2120f4a and run m's clock-tree database (commit 9d14c20) | `tests/scan` |
| Setup, extracted wires | WNS 0 | -16.138 ns on 3,702 core endpoints (clone, `make reports`); -6.653 ns on 2,373 endpoints in pass 1; both from the wires of an unconverged route, with no repair after the global route | clone reports; pass 1, signoff slack |
| Hold, extracted wires | at least 0 | -0.640 ns (core) and -0.592 ns (host) in functional mode, -0.640 ns in shift mode (clone, `make reports`); -0.0008 ns on one endpoint in pass 1 | clone reports; pass 1, signoff slack |
| Clock port skew at ss (sign-off) | core 0.5 ns, host 0.6 ns, test clock 1.2 ns | 0.510, 1.544 and 2.676 ns | pass 1, signoff clocks |
| Clock insertion and skew at ss (`tests/clocks`) | core and host 3.5 and 0.6 ns, ports 3.0 and 0.5 ns | on the clone's routed wires, extracted: core 8.22 and 3.38 ns, host 7.66 and 4.04 ns; ten of twelve port clocks pass, rx4 3.25 ns and rx5 3.69 and 0.58 ns fail; at ff core and host fail on skew (1.51 and 1.41 ns). On run m's clock-tree database (placement parasitics): core 6.09 and 1.46 ns, host 5.39 and 1.51 ns | `tests/clocks`, `runs/route_pass4.rst`, `runs/route_pass3.rst` |
| Global routing on met1 to met4 | no overflow | 5,924 after the trees with the flow's derating of met1 to met4 (0.45, 0.35, 0.2, 0.1) and 15 extra iterations (clone); 2,737 with the centre blockage (run b); 25,785 with two iterations (third pass); 22,083 in pass 1 | `runs/route_pass4.rst`, `runs/route_pass3.rst`, `runs/route_pass1.rst` |
| Routing, DRC and LVS | clean | 96,972 router shorts; 18 of 21 DRC rule items fail (m1.2 22,974); LVS 2,579 shorts and 11,179 wires against the SRAMs' inner met1 (pass 1). The clone's detailed route: 112,426 violations after the first iteration, 54,010 after the second (run b: 104,197 and 46,962) | pass 1, signoff routing, drc, lvs; `runs/route_pass4.rst` |
| Antennas | none | 2,504 nets over the ratio in the router's check after the clone's detailed route; 3,505 in pass 1 | clone `flow/detail.tcl`; pass 1, signoff antenna |
| Slew and capacitance | Liberty and sign-off limits | 22,794 slew and 2,489 capacitance pins over at ss; 374 ports without a buffer (the flow buffers them from commit 2120f4a) | pass 1, signoff electrical |
| Power and static IR drop | drop at most 3% | 169.4 mW at tt on the workload (SRAMs 71.3 mW); 0.82% on VDD, 0.79% on VSS | pass 1, signoff power and ir |
| Utilization and outline | 45%, 1.4:1 | 45.0% at the floorplan, 48.6% on the clone's final database (every floorplan rule passes there), 48.8% routed in pass 1 (119,778 placed cells, 1.355 mm2); 1.400:1 | `tests/floorplan`, signoff placement |
| Size | about 40,000 placed cells, NUM_STREAMS in 16 to 40 | 109,346 cells after synthesis at NUM_STREAMS 16 (55dad42); the specification's planned size is corrected | specification |

## Closed and open

Closed: the specification, interface manual and review table under `doc/`; the full RTL with the two PSFP changes after the freeze; the self-checking bench of twelve runs with 97.8% line and 96.8% branch coverage; the unit tests, the cut-through latency test, the four-state run and the clock-stop check; the constraints of both modes; the flow through routing, fill and the GDS, with clock trees and repair at both corners in both modes; the scan chains, shifted through in simulation; the floorplan rules check; the outline; a whole sign-off run in both modes, recorded in `runs/signoff.csv` and `runs/signoff_pass1.rst`.

Open, with their figures in the table above and in `signoff/pending`:

- Routing. The detailed route does not converge. In the clone it left 112,426 violations after its first iteration and 54,010 after its second, most of them met1 shorts (30,622), spread evenly over the whole logic at about 1,200 to 1,800 markers a 400 um square, also where the global route shows no overflow; each iteration takes about 40 minutes on 8 threads. More global-route iterations, the centre blockage (run b, 46,962 after two iterations) and one site of padding either side of every cell (run e) each take off a few to a fifth of the count, and heavier derating of met1 overflows the global route (29,421). So the logic area at placement density 0.5 holds more wire than met1 to met4 carry; spreading the logic over the free area that the placement leaves empty in the south-west and south-east is the next step to judge at the detailed route (`runs/route_pass4.rst`). Routing, DRC, LVS, antennas, slew and setup and hold on extracted wires fail as long as the route does not converge.
- Timing on routed wires: the clone's core misses setup by 16.138 ns and hold by 0.640 ns on extracted wires, on nets that the unconverged route lengthened (a flop driving 0.672 pF with an 8.7 ns slew); the global route's 15 iterations already left the core at -10.863 ns on its own wires (b: -4.506 ns). Repair after the global route made no progress in 25 minutes on placement m and is left out of the flow.
- Clock insertion and skew miss their limits at ss for core, host, rx4 and rx5 on the clone's routed wires, and core and host miss skew at ff; the last sign-off's port skew failed for core, host and the test clock. On run m's clock-tree database the latest core register's clock took 2.6 ns at ss from the port to the root of the register tree (root mux, a repeated root wire, a balancing delay buffer), then seven buffer levels of 0.40 to 0.75 ns each (`runs/route_pass4.rst`).
- The whole run time of `make signoff` is not recorded yet. From a clean clone of commit 441f6f1 it reached the final database in 2 h 52 min on 8 threads with the detailed route stopped after two iterations (`flow/settings.tcl`, `route_end_iteration`); the session's end stopped its sign-off command after about an hour, once `crossings` had failed on two scan chains that ended on a synchronizer's first stage (fixed in commit dc486ea, `runs/route_pass4.rst`).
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
| `make gds` | clock trees, repair, routing, fill and the GDS, from the placed database |
| `make reports` | timing on extracted wires in both modes at the slow and fast corners |
| `make signoff` | every stage to GDS, the reports, the unit tests, the scan, clock and floorplan checks on the final database, then `signoff run --record` even when one of those fails; the run time goes to `build/flow/signoff_time.txt` |
| `WIRE_DB=db.odb WIRE_OUT=f openroad -exit flow/wire_sources.tcl`, then `python3 flow/wire_sources.py f` | each signal net's length with the cell or port behind its buffers, and the nets over 500 um summed by source |
| `make bench` | the bench on the RTL through the sign-off command |
| `python3 model/generate_cases.py` | regenerates the bench's cases in `tests/cases/` from the reference model |

`build/` is a link to a folder outside the checkout when made by hand, and an ordinary folder in a fresh clone. Every stage is redone when the content of its inputs changes. `make -j3 ci` (through `.ci/run`, with an empty HOME, at nice 19 beside other runs) passed in a clean clone of commit dc486ea in 1,235 s, and in one of commit 8f692e6 in 3,225 s.

## Contents

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; the top is `galeras_tsw.sv` |
| `tb/`, `model/`, `tests/cases/` | the top-level bench, the frame-level reference model and its generated cases |
| `tests/unit/`, `tests/latency/` | unit tests and the cut-through latency test |
| `tests/scan/`, `tests/xstate/`, `tests/clockstop/`, `tests/clocks/`, `tests/floorplan/` | scan shift, four-state run, clock-stop results, clock insertion and skew, floorplan rules |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing and stream scripts, with their settings |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface manual, design review, integration notes, verification and flow |
| `runs/` | the run table and a record of each run that decided something |
