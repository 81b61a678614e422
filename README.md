# Galeras-TSW

Galeras-TSW is the relay of a six-port 100BASE-T1 zonal Ethernet switch. It receives frames on six MII ports, runs the IEEE 802.1Q forwarding process as a pipeline (VLAN classification, a two-way hashed filtering database with learning and aging, per-stream filtering and policing), keeps every frame in an 8 KB shared buffer, and sends it through strict priority behind time-aware gates. Frames of traffic classes 6 and 7 may leave before they have been received in full, and such a frame whose FCS fails is cut short and ends with an inverted FCS. The block is one flat level, `galeras_tsw`, in sky130hd with nine sky130 SRAM macros. The core runs at 83.3 MHz, and the port and core clocks can be stopped.

![Placed trial netlist](runs/place.png)

The picture is the placed trial netlist of run `corridor_fences, ends` (commit 95d341d), drawn by `flow/picture.py`: header stage orange, transmission selection purple, queue manager green, receive and transmit ports blue, FIFOs and MII units grey, register path yellow, pass-through red (at the two corridor ends), SRAMs dark grey.

The design is at its first placement. It is not signed off, the RTL is not frozen, and the outline is derived from the current synthesis.

## Targets and results

The placement figures come from commit 95d341d (`runs/corridor_fences.rst`), the others from the runs named. Timing is at ss_100C_1v60 with estimated wires and ideal clocks, so it is a placement estimate, and every slack that involves an SRAM rests on the macros' typical-only Liberty with a 10% derate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Forwarding decisions at line rate | at most 93 core cycles each | 92.94 | bench run `workload` (signoff bench) |
| Cut-through latency, C-TAG pop to first transmit FIFO word | at most 12 core cycles | 10, unicast and each copy of a frame flooded to five idle ports | `tests/latency` |
| Clock stop and restart under traffic | no corrupted frame with a good FCS, no cost to other ports, a frame 300 cycles after return forwarded | met in 34,669 core cycles | bench run `clockstop` |
| Core setup at ss, placed trial | WNS no worse than -0.6 ns | -2.86 ns, 30 endpoints, TNS -19.5 ns | `runs/corridor_fences.rst` |
| Host and port clocks setup at ss, placed trial | met | met (host +4.58 ns, rx +14.5 ns, tx +20.1 ns worst) | `runs/corridor_fences.rst` |
| Hold at ss and ff | met | +0.199 ns at ss before the clock tree; ff not run | `runs/corridor_fences.rst` |
| Recovery and removal at both corners | slack at least 0 | recovery +3.50 ns at ss before the clock tree; removal and ff not run | `runs/corridor_fences.rst` |
| Clock insertion and skew | core and host 3.5 and 0.6 ns, ports 3.0 and 0.5 ns | no clock tree yet | |
| Static IR drop | at most 3% per rail | not run | |
| Utilization and outline | 45%, 1.4:1 | 45.0% at the floorplan, 47.4% placed; die 3,228.7 by 2,306.6 um | `tests/floorplan`, 24 of 24 rules |
| Size | about 40,000 placed cells, NUM_STREAMS in 16 to 40 | 104,350 cells after synthesis at NUM_STREAMS 16; the specification's planned size is corrected | `runs/place_pipelined.rst` |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 25 of 30, 18 of 20 | signoff mutants, `signoff/pending` |

## Closed and open

Closed at this commit: the specification, interface manual and review table under `doc/`; the full RTL at its full size; the self-checking bench of twelve runs, which passes on the RTL (`signoff run --only lock,design,bench`); the unit tests; the cut-through latency test; the constraints of both modes, which pass the sign-off command's early checks on the placed database; the flow through placement with scan chains stitched; and the floorplan rules check.

Open, each listed in `signoff/pending` or in the run records:

- Core setup at the placed trial misses the -0.6 ns bar. The worst path is tx_select's 56-bit time increment into its base-time comparison, then the csr read path (`runs/place_pipelined.rst`, `runs/corridor_fences.rst`).
- The mutant draw over all modules catches 25 of 30 against a bar of 26. The five survivors change nothing that the ports show (`doc/verification.rst`).
- The block is three times the planned cell count, with a cell area 25% above the plan. The specification now gives the synthesized size.
- The placer's routing congestion estimate is 1.26, so global routing may overflow. Nothing has been routed.
- Clock trees, routing, the fast corner, extracted parasitics, power, IR drop, gate-level simulation, equivalence, crossings, DRC, LVS and the whole sign-off run are the next milestone. So are the scan shift simulation through every chain, the four-state Icarus run, and the script that reports clock insertion and skew for each clock.

There is one level, `galeras_tsw`, so flat timing across a hierarchy does not apply.

## Tools

The project needs the machine's `signoff` command, which is its sign-off (only `SIGNOFF PASS` signs off). It also needs Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog, KLayout, Python 3 with NumPy, GNU make, and the sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros` under `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks with mutants, unit tests, the latency test and its failure at a limit of 5, the flow through placement, the floorplan rules check and its failure on a turned SRAM, and the sign-off early checks |
| `make place` | synthesis, floorplan, power grid, global placement and scan stitching, repair and legalization, into `build/flow/` |
| `make bench` | the bench on the RTL through the sign-off command |
| `python3 model/generate_cases.py` | regenerates the bench's cases in `tests/cases/` from the reference model |

`build/` is a link to a folder outside the checkout when made by hand, and an ordinary folder in a fresh clone. Every stage is redone when the content of its inputs changes. `make ci` has not been timed end to end. Global placement alone took 25 minutes on 8 threads and the mutant check 18 minutes on 5.

## Contents

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; the top is `galeras_tsw.sv` |
| `tb/`, `model/`, `tests/cases/` | the top-level bench, the frame-level reference model and its generated cases |
| `tests/unit/`, `tests/latency/`, `tests/floorplan/` | unit tests, the latency test and the floorplan rules check |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | synthesis, scan, floorplan, power grid and placement scripts, with their settings |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface manual, design review, integration notes, verification and flow |
| `runs/` | the run table and a record of each run that decided something |
