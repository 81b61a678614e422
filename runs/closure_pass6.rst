Closure runs on floorplan I
===========================

Two clean-clone ``make signoff`` runs on 8 threads took floorplan I
(``runs/floorplan_pass6.rst``) and the power grid of ``runs/grid_budget.rst``
through the flow, with repair on the global route's wires, antenna diodes
and a detailed route without an iteration cap. Both used the flat netlist
(109,346 cells).

First run: commit 6835244
-------------------------

The run was stopped in the route stage, after the global route, because two
things had to change before the detailed route was worth its time.

.. table:: First run up to the global route (8 threads)

   ==========================  ================
   Figure                      Value
   ==========================  ================
   global placement HPWL       7.22 m
   core WNS, TNS at placement  -0.163, -1.444 ns
   utilization at placement    46.9%
   floorplan check             every rule passes
   core WNS, TNS after trees   -0.123, -0.149 ns
   core hold after trees       -0.089 ns
   global route overflow       456 (met4 235, met3 140)
   global route wire           13.54 m
   ==========================  ================

The global route carried the clock trees, with their non-default rules
dropped as the route stage does::

    met1            820536        453421           55.26%             3 /  1 / 52
    met2            995480        454659           45.67%             0 /  2 / 29
    met3            892489        448409           50.24%             3 /  1 / 140
    met4            652284        174772           26.79%             1 /  3 / 235
    Total          3360789       1531261           45.56%             7 /  7 / 456

``make ir`` on the run's clock-tree database read 40.5 mV (2.25%) on VDD and
40.6 mV on VSS, against the block's 27 mV: on floorplan I both SRAM rows
stop the met4 straps, and only the eight pairs that pass the gaps and the
host column reach the ring. The same database with a 20 um feed pair in
each of those places and 5.6 um pairs elsewhere (the grid rebuilt on it by
a scratch copy of ``flow/pdn.tcl``) read 16.2 mV (0.90%) on VDD and 16.9 mV
(0.94%) on VSS, so the feed pairs went into the flow.

Repair on the global route's wires printed its first row and then nothing
for six minutes. A stack sample of the process showed where it was::

    grt::FastRouteCore::mazeRouteMSMD
    grt::GlobalRouter::updateDirtyRoutes(bool)
    est::EstimateParasitics::ensureWireParasitic
    rsz::Resizer::resizeToTargetSlew
    rsz::RepairDesign::makeRepeater

``repair_design`` reroutes every net that it buffers through the router's
maze stage before it goes on, so the route stage now repairs only setup and
hold on the global route's wires.

``tests/clocks`` on the run's clock-tree database (the stock tree builder)
at ss: host 2.484 ns insertion and 0.539 ns skew, which passes now that the
host sinks sit in the north-west corner; core 6.054 and 1.512 ns; rx2, rx4
and rx5 over the 3.0 ns insertion limit (3.098, 3.268 and 3.482 ns); every
transmit clock passes.

Second run: commits 11ea91e to f93acff
---------------------------------------

The second run started from a clean clone of commit ``11ea91e`` (the feed
pairs in the grid, repair on the global route's wires without
``repair_design``) and was continued in the same clone as the flow was
mended, each stage redone only where its inputs had changed:

* ``global_route -end_incremental`` after repair stopped on the overflow
  (``GRT-0232``); it allows congestion now, like the first global route.
* ``repair_timing`` on the global route's wires then made no move in seven
  minutes: the global route put the core at -3.000 ns on 981 endpoints
  (``u_header_stage.u_fdb.learn_full_count[14]_reg/D``), and each move waited
  on the incremental global route (a stack sample again showed
  ``updateDirtyRoutes`` under ``repairSetup``). Repair on the global route's
  wires is left out (``route_repair`` 0).
* Antenna repair found 4,034 nets over the ratio, put in 10,752 diodes, all
  legalized, and the incremental global route after them had not finished
  27 minutes later (``updateDirtyRoutes`` under ``repairAntennas``). Antenna
  repair is left out, at the global route and after the detailed route.
* The detailed router refused ``-droute_end_iter -1`` (``STA-0574``); the
  limit is now its own 64 iterations.

The clock trees of commit ``2d423ec`` came in with the continuation. With
them the run reached, after the trees and functional repair, core -0.183 ns
on 2 endpoints and hold 0.100 ns, shift-mode hold 0.098 ns. The route
stage's global route overflowed by 967 (met4 786, met3 152), 13.33 m of
wire, and put the core at -1.649 ns on its wires; the detailed-route stage's
own global route overflowed by 957 in 3 min 35 s. The feed pairs take met4
capacity from the field: 586,684 met4 resources against 652,284 in the first
run, and met4 carries most of the overflow, though it is the least used
layer (28%).

The continuation pulled in the SRAM neighbours of commit ``5bb8ec6``, whose
floorplan change restarted the flow from the floorplan stage, so the third
run below is the clone at commit ``f93acff`` from the floorplan on.

Electrical repair after the trees
---------------------------------

The third run's global route put the core at -3.331 ns on its wires. A
timing session on its route database, with the same global route, showed
the worst path ending at a PSFP stream's configuration gate: its enable's
driver, an ``o21ai_0``, drove 0.159 pF at 8.4 ns of slew::

     1    0.159    8.400    6.739   16.038 ^ _165648_/Y (sky130_fd_sc_hd__o21ai_0)
                   8.400    0.016   16.054 ^ u_header_stage.u_psfp.g_stream[14].u_config_gate.u_gate/GATE

The clock-tree stage moves every clock gate to the middle of its registers,
after the placement stage's repair, so the gate enables were left long.
On the run's clock-tree database with estimated wires the report listed
853 slew and capacitance violations: the top of the ``scan_en`` tree (16 ns, a
constant net in both modes, which the resizer leaves alone), the gate
enables, and the port-1 tie pins of the SRAMs, which one tie cell drove
across the whole block (6.1 ns).

The clock-tree stage now repairs slew and capacitance before its timing
repair, with the case analysis of ``scan_en`` and ``test_mode`` lifted, and
the floorplan stage gives every SRAM a tie cell of its own. On main's
netlist with the units kept (commit ``e92db7c`` and these changes, 4
threads):

.. table:: Clock-tree database of main, estimated wires at ss

   ==================================  ==========  ==========
   Figure                              Before      After
   ==================================  ==========  ==========
   slew and capacitance violations     817         3
   core WNS after repair (ns)          -0.042      -0.178
   failing core endpoints              1           2
   hold WNS at ff (ns)                 0.100       0.100
   floorplan check                     33 of 33    33 of 33
   ==================================  ==========  ==========

The three left are the first ``fanout`` buffers of one tree at 1.67 to 1.78
ns against 1.5. The placement moved with the new tie cells (core -0.095 ns
before, -0.126 after), so the two WNS figures are within the placement's
noise. Neither change has been through a route yet.

Third run: commit f93acff
-------------------------

The third run is the second run's clone at commit ``f93acff``, redone from
the floorplan stage on the same flat netlist: floorplan I with the SRAM
neighbours (``runs/sram_neighbours.rst``), the grid with feed pairs, the
flow's own clock trees (``runs/clock_trees.rst``), no repair on the global
route's wires and no antenna repair. Its detailed route converged.

.. table:: Third run, 8 threads

   ================================  ==========================
   Figure                            Value
   ================================  ==========================
   core WNS, TNS at placement        -0.588, -2.966 ns (42)
   core WNS, TNS after the trees     -0.431, -0.893 ns (7)
   hold after the trees, ff          0.100 ns, shift 0.095 ns
   route stage's global route        overflow 1,002, 13.62 m
   core WNS on its wires             -3.331 ns
   detailed stage's global route     overflow 1,033, 13.51 m
   detailed route                    0 violations in 38 min
   antenna check after the route     2,339 nets, 3,790 pins
   core setup, extracted, ss         -6.969 ns, 2,089 endpoints
   hold, extracted, ss               -0.108 ns
   slew and capacitance, ss          12,943 violations
   ================================  ==========================

The detailed router, iteration by iteration::

    Start 0th optimization iteration.   Number of violations = 75611.   elapsed 00:08:38
    Start 1st optimization iteration.   Number of violations = 33500.   elapsed 00:09:20
    Start 2nd optimization iteration.   Number of violations = 31737.   elapsed 00:09:02
    Start 3rd optimization iteration.   Number of violations = 4079.    elapsed 00:07:56
    Start 4th optimization iteration.   Number of violations = 376.     elapsed 00:01:59
    Start 5th optimization iteration.   Number of violations = 30.      elapsed 00:00:19
    (three more iterations: 14, 14, 0)
    Complete detail routing.            cpu time = 04:38:32, elapsed time = 00:38:11, peak = 10675.17 (MB)

The clean clone of commit ``dc486ea`` had 104,927 and 47,563 after its
first two iterations and took 8.6% off in a third; here the third
iteration (the router's second stage of rip-up) took 87% off and the route
closed in nine iterations.

The timing on extracted wires fails for the reason that the second run's
global route showed: the worst path ends at a PSFP configuration gate whose
enable's ``o21ai_0`` drives 0.216 pF at 11.4 ns of slew, and the
12,943 slew and capacitance violations are the gate enables, the
``scan_en`` tree and the SRAM tie nets. The electrical repair after the trees
and the SRAM tie cells (above) came after this run's clock-tree stage; they
are the next run's first test.

The project's checks on the third run's final database, extracted wires:

.. table:: Third run, project checks

   ===============================  =============================================
   Check                            Result
   ===============================  =============================================
   tests/clocks at ss               core 4.819 ns insertion, 1.328 ns skew: fail;
                                    host 2.360 and 0.503 ns, every port clock
                                    (at most 2.482 and 0.422 ns): pass
   tests/clocks at tt and ff        every clock passes (core 2.342 and 0.462 ns at
                                    tt, 1.757 and 0.449 ns at ff)
   tests/resets at ss and ff        pass; recovery at least 2.452 ns at ss,
                                    removal at least 0.094 ns at ff
   floorplan check                  every rule passes
   pass-through inputs, ss          +5.911 ns (pt_rd_in to rd_stage)
   pass-through outputs, ss         +4.178 ns (wr_stage to pt_wr_out)
   pass-through hold, ff            +0.373 ns in, +0.270 ns out
   ===============================  =============================================

The pass-through figures are a timing session of their own on the final
database with the run's SPEF, one corner a session, from and to the
``pt_*`` ports with the functional constraints, whose budgets count from
the host tree's mean arrival.

Main's head to the global route
-------------------------------

Main's head (commit ``e92db7c`` with the electrical repair after the trees
and the SRAM tie cells: units kept and mapped by unit) was taken to the
route stage on 4 threads, to see the changes before a full run. Its global
route after the trees overflowed by 1,928 (met4 936, met3 634, met1 244),
against 1,002 for the flat netlist of the third run, and the core's setup
on its wires was -4.650 ns on 1,311 endpoints, hold -0.483 ns. The worst
paths now end in the queue manager (``walk_cell``) and the header stage's
forwarding registers, through weak cells on long wires (an ``inv_1`` with
0.131 pF), no longer at clock gate enables. The hierarchical netlist's
wire is 6% longer at placement (``runs/synth_mapping.rst``) and its first
detailed iteration was 7% worse on the earlier floorplan
(``runs/synth_hierarchy.rst``), so whether the next full run takes the
flat netlist or the units kept is still to be judged.

Sign-off of the third run
-------------------------

``make signoff`` ran to its end in the third run's clone: from the
floorplan stage to the sign-off command and the clock-stop check of its
netlist runs in 8,728 s (2 h 25 min) on 8 threads, with the synthesis of
the same clone before it (the netlist did not change). It is the first
whole sign-off with ``--record`` since pass 1, and ``runs/signoff.csv``
holds its figures::

    SIGNOFF FAIL galeras_tsw (not signed off): 20 passed; failed: routing, drc, lvs, goals, record; open: antenna, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults
    make signoff: 8728 s, exit 1

Routing, DRC, LVS, goals and record failed only on their pending rows::

    FAIL  routing      6 of 7 items passed, 1556 s
            fail pending/*: nothing fails under the pending row galeras_tsw:routing: remove the row
    FAIL  lvs          11 of 12 items passed, 1503 s
            fail pending/*: nothing fails under the pending row galeras_tsw:lvs: remove the row
    FAIL  drc          3 of 4 items passed, 2826 s
            fail pending/*: nothing fails under the pending row galeras_tsw:drc: remove the row

so the route, its GDS and its netlist are clean, and those five rows have
left ``signoff/pending``. The misses that remain:

.. table:: Sign-off of the third run against the clean clone of dc486ea

   ===========  ==========================================  ==========================================
   Check        dc486ea                                     f93acff
   ===========  ==========================================  ==========================================
   routing      40,105 markers                              pass
   drc          12 of 15 rule items fail                    pass
   lvs          4,868 shorts, 17 wires at an SRAM edge      pass
   antenna      2,788 nets                                  2,339 nets (no antenna repair)
   slack        setup -9.722 ns at ss on 2,051 endpoints,   setup -6.980 ns at ss on 2,094, hold
                hold -0.163 ns at ff                        -0.086 ns at ff (68), shift-mode hold
                                                            -0.177 ns at ff (119)
   clocks       port skew core 0.673, host 1.738, test      port skew passes; clock slew 396 ps at
                1.263 ns; clock slew 620 ps at tt           tt on 819 pins
   electrical   13,501 slew and 1,995 capacitance pins      11,231 slew and 1,786 capacitance pins
   ir           0.74% on both rails (earlier grid)          0.59% on VDD, 0.60% on VSS
   record       not recorded                                recorded
   ===========  ==========================================  ==========================================

The project's own checks passed in the same run but for ``tests/clocks``
(core at ss): the scan shift through all 16 chains, the unit tests, the
latency test and its failure at 5 cycles, the four-state run, the reset
check at ss and ff, the floorplan check, the hand-off views with their
read-back, and the clock-stop check on all four gatesim runs of the
netlist (12 stops in 35,297 core cycles, 7 of 7 first frames forwarded).
