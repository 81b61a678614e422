# Galeras-TSW

Galeras-TSW is the relay of a six-port 100BASE-T1 zonal Ethernet switch. It receives frames on six MII ports, runs the IEEE 802.1Q forwarding process as a pipeline (VLAN classification, a two-way hashed filtering database with learning and aging, per-stream filtering and policing), keeps every frame in an 8 KB shared buffer, and sends it through strict priority behind time-aware gates. Frames of traffic classes 6 and 7 may leave before they have been received in full, and such a frame whose FCS fails is cut short and ends with an inverted FCS. The block is one flat level, `galeras_tsw`, in sky130hd with nine sky130 SRAM macros. The core runs at 83.3 MHz, and the port and core clocks can be stopped.

![Placed block](runs/place.png)

The picture is the placement that was routed in the first full pass (`runs/place_spread.rst`, density 0.50, corridor 300 um), drawn by `flow/picture.py`: header stage orange, transmission selection purple, queue manager green, receive and transmit ports blue, FIFOs and MII units grey, register path yellow, pass-through red (at the two corridor ends), SRAMs dark grey.

The block is not signed off. The RTL is frozen at commit 11c7a4a, and the outline at freeze is derived in the specification (section "Area and outline"): core 3,192.4 by 2,265.8 um (7.233 mm2), die 3,232.9 by 2,309.3 um (7.466 mm2).

## Targets and results

Figures come from commit 11c7a4a for the RTL and bench, and from the runs named for the layout. Timing is at ss_100C_1v60 for setup and ff_n40C_1v95 for hold, with wires estimated from placement or global routing; nothing has been extracted yet. Every slack that involves an SRAM rests on the macros' typical-only Liberty with a 10% derate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Forwarding decisions at line rate | at most 93 core cycles each | 92.95 | bench run `workload` (signoff bench, commit 11c7a4a) |
| Cut-through latency, C-TAG pop to first transmit FIFO word | at most 12 core cycles | 10, unicast and each copy of a frame flooded to five idle ports | `tests/latency` |
| Clock stop and restart under traffic | under 50,000 cycles, no corrupted frame with a good FCS, no cost to other ports, a frame 300 cycles after return forwarded | 35,297 cycles, 0, 0, 7 of 7 | `tests/clockstop` on bench run `clockstop` |
| Coverage of the RTL by the bench | 90% of lines and branches | 98.1% lines, 96.7% branches | signoff coverage, commit 11c7a4a |
| Mutants | 26 of 30 over all modules, 14 of 20 in control logic | 26 of 30, 18 of 20 | signoff mutants, commit 11c7a4a |
| No unknown control output after reset, four-state | none | none in 1,500 core cycles | `tests/xstate` |
| Scan shift through every chain | all 16 chains | 16 of 16 on the globally routed database, after clock trees and hold repair in both modes | `tests/scan`, `runs/route_pass1.rst` |
| Core setup after clock trees and repair, estimated wires | WNS 0 | -0.434 ns, 3 endpoints | `runs/place_spread.rst` |
| Core setup on global-route wires | WNS 0 | -5.99 ns, 1,355 endpoints, from detours around the overflow | `runs/route_pass1.rst` |
| Hold after repair, ff, both modes | at least 0 | +0.094 ns functional, +0.100 ns shift; +0.063 ns on global-route wires | `runs/place_spread.rst`, `runs/route_pass1.rst` |
| Clock insertion and skew at ss | core and host 3.5 and 0.6 ns, ports 3.0 and 0.5 ns | core 6.93 and 1.46 ns, host 5.98 and 2.04 ns, ports up to 4.80 and 0.96 ns | `tests/clocks` on the clock-tree database, `runs/route_pass1.rst` |
| Global routing on met1 to met4 | no overflow | 22,083 after two extra iterations, around the PSFP stream table and the receive ports | `runs/route_pass1.rst` |
| Detailed routing | no violation | 268,906 violations after two iterations, 162,248 of them met1 shorts; a GDS was streamed from it | `runs/route_pass1.rst` |
| Antennas | none | 3,505 nets over the ratio on the routed wires after one round of jumpers; diodes could not be legalized | `runs/route_pass1.rst` |
| Utilization and outline | 45%, 1.4:1 | 45.0% at the floorplan, 48.8% on the routed database (119,778 placed cells, 1.355 mm2); 1.400:1 | `tests/floorplan`, signoff placement on the routed database |
| Placement, macros and supply grid of the routed database | legal, every supply pin on the grid | pass, 4 of 4, 11 of 11 and 7 of 7 items | signoff `--only placement,macros,grid`, `runs/route_pass1.rst` |
| Size | about 40,000 placed cells, NUM_STREAMS in 16 to 40 | 104,313 cells after synthesis at NUM_STREAMS 16; the specification's planned size is corrected | `runs/place_pipelined.rst`, specification |

## Closed and open

Closed: the specification, interface manual and review table under `doc/`; the full RTL, frozen at commit 11c7a4a; the self-checking bench of twelve runs with 98.1% line and 96.7% branch coverage; mutants above both bars; the unit tests, the cut-through latency test, the four-state run and the clock-stop check; the constraints of both modes; the flow through clock trees with repair at both corners in both modes; the scan chains, shifted through in simulation; the floorplan rules check; the outline at freeze.

Open, with their figures in the table above and in `signoff/pending`:

- Routing. Global routing overflows around the PSFP stream table in the centre of the core and around the receive ports, and the detailed route ended with 268,906 violations after two iterations (`runs/route_pass1.rst`). The placement has to change before the route can close. A GDS was streamed from that route; DRC, LVS, extracted timing, power, IR drop and the whole sign-off run are not in this commit.
- Clock insertion and skew miss their limits at ss in every domain. The port registers are placed near x = 900 um whatever their port; fencing them into their slices made global placement diverge, and starting them in their slices did not keep them there.
- Antennas: 3,505 nets over the ratio on the routed wires after the jumpers, since the diodes could not be legalized in the congested centre.
- Setup on global-route wires misses by 5.99 ns, because of the detours, and repair on those wires is left out while the route overflows.
- The block is 2.6 times the planned cell count; the specification gives the synthesized size.

There is one level, `galeras_tsw`, so flat timing across a hierarchy does not apply.

## Tools

The project needs the machine's `signoff` command, which is its sign-off (only `SIGNOFF PASS` signs off). It also needs Yosys with `read_slang`, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout with its Python module, Python 3 with NumPy and docutils, GNU make, OpenROAD-flow-scripts under `$FLOW_HOME` (its sky130hd platform views and its KLayout stream script are read in place), and the sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros` under `$PDK_ROOT`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks with mutants, unit tests, the latency test and its failure at a limit of 5, the four-state run, the clock-stop check, the flow through placement, the floorplan rules check and its failure on a turned SRAM, the scan shift on the placed database, and the sign-off early checks |
| `make place` | synthesis, floorplan, power grid, global placement and scan stitching, repair and legalization, into `build/flow/` |
| `make gds` | clock trees, repair, routing, fill and the GDS, from the placed database |
| `make reports` | timing on extracted wires in both modes at the slow and fast corners |
| `make -k signoff` | every stage to GDS, the reports, the unit tests, the scan, clock and floorplan checks on the final database, then `signoff run` |
| `make bench` | the bench on the RTL through the sign-off command |
| `python3 model/generate_cases.py` | regenerates the bench's cases in `tests/cases/` from the reference model |

`build/` is a link to a folder outside the checkout when made by hand, and an ordinary folder in a fresh clone. Every stage is redone when the content of its inputs changes. On 8 threads synthesis took 4 minutes, global placement 13, placement 10 and the clock-tree stage 15. `make ci` took 35 minutes in CI before the scan check and the clock-tree stages were added.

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
