Release run of 461d378, and repair on the global route's wires
===============================================================

This session ran ``make signoff`` on 8 threads in a clean clone of commit
``461d378`` as the release run of issue 12, from synthesis to the sign-off
command, and beside it a scratch trial on that run's route database that
found the cause of the worst setup paths and a repair for it.

The one change before the run (``461d378``): the ECO stage's shift session
calls ``join_corridor 1``, so that an antenna diode that straddles the
corridor fence's edge joins the corridor group there, and the ECO's
legalization, which moves the fence's cells, puts it wholly inside. On the
detailed database of ``49a715c`` two such diodes failed the floorplan rule
``corridor_contents`` (``runs/closure_pass8.rst``).

The release run
---------------

A clean clone of ``461d378`` with an empty build folder ran ``make signoff``
on 8 threads from 16:38 UTC. It ended after 13,758 s (3 h 49 min) with exit
1, because the sign-off is open and ``tests/clocks`` fails; every stage,
report, check and hand-off view was built. For part of the detailed route
and the ECO, the scratch sessions below ran beside it on 3 to 6 threads.

.. table:: Stages of the release run (8 threads)

   ====================================  ==========================================
   Figure                                Value
   ====================================  ==========================================
   synthesis to the route stage          26 minutes; the stages repeat those of
                                         ``152cc32`` and ``49a715c`` exactly
   global route after the trees          overflow 1,155; core -3.505 ns, TNS
                                         -669.446 ns on 1,004 endpoints on its wires
   antenna round on the global route     1,513 jumpers on 1,266 nets, 11,298 diodes
   detailed route                        80,358, 37,385, 34,391, 4,038, 350, 43, 30,
                                         20, 20, 0 violations; 45 min 30 s
   antennas on the routed wires          662 nets (``check_antennas``)
   ECO, functional session               2,043 slew and 149 capacitance violations:
                                         1,861 cells resized, 120 buffers; 1,059
                                         setup endpoints: 1,503 cells resized, 152
                                         pin swaps; hold repair on 310 endpoints
   ECO, shift session                    hold repair on 223 endpoints; 131 cells
                                         joined the corridor group; 4,323 cells
                                         new, resized or moved, 10,084 nets touched
   ECO route                             jumper round 2,710 then 1,813 nets; 78,421,
                                         36,729, 33,499, 4,121, 254, 36, 2, 2, 0
                                         violations in about 42 minutes
   ``make reports``, functional, ss      setup -2.886 ns, TNS -490.426 ns on 785
                                         endpoints
   ``make reports``, functional, ff      hold -0.406 ns (core, 8 endpoints), rx3
                                         -0.217 ns (4)
   ====================================  ==========================================

The sign-off command's run ended::

   SIGNOFF OPEN galeras_tsw (not signed off): 24 passed; open: antenna, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

(the clone lies outside the project's folder, so ``lock`` had nothing to
compare there; ``signoff lock`` passes in the project). Its open items:

.. table:: Sign-off classes, 152cc32's detailed stage against the release run of 461d378

   ==========  =========================================  ===========================================
   Class       152cc32, ECO_ROUNDS=0                      461d378, release run (ECO round)
   ==========  =========================================  ===========================================
   antenna     662 nets                                   1,052 nets (``_008876_`` on met3 at
                                                          ``g_tx_port[0].u_tx_port.pipe_last[0]_reg/D``,
                                                          ratio 2,272 against 400)
   slack       setup -3.878 ns ss (1,338); hold -0.149    setup -2.913 ns ss on 782 endpoints (TNS
               ns ff (211), -0.288 ns tt (88); shift      -499.2 ns, ``u_header_stage.u_fdb.flag_set[0]_reg``
               hold -0.611 ns ss (42)                     to ``entry_valid[229]_reg``); hold -0.921 ns
                                                          ss, -0.832 tt, -0.426 ff on 9 to 14 endpoints
                                                          in functional mode and up to 183 in shift
                                                          mode, worst into
                                                          ``u_tx_select.bus_wdata[10]_reg/SCD``; minimum
                                                          pulse width -0.443 ns at
                                                          ``u_tx_select.bus_wdata[14]_reg/CLK`` (5 pins)
   clocks      clock slew 1,082.6 ps tt (864 pins); port  clock slew 2,717.7 ps tt on 889 pins
               skew core 0.688 ns, test 1.241 ns, ss      (``u_tx_select.bus_wdata[14]_reg/CLK``); core
                                                          port skew 0.654 ns ss; test port skew passes
   electrical  12,755 slew, 1,771 capacitance pins, ss    3,015 slew pins (worst 8.535 ns at
                                                          ``g_port[2].u_mii_rx.rxd_in[1]_reg/D``) and
                                                          323 capacitance pins (692.8 fF against
                                                          209.7 fF) at ss
   ir, power   pass                                       pass: 0.68% (12.2 mV), 146.6 mW
   others      routing, drc, lvs, equiv, gatesim and the  the same pass, and the test port skew
               rest pass
   ==========  =========================================  ===========================================

The ECO round took the setup miss from -3.878 to -2.913 ns and the
electrical violations to a quarter, and left more antenna nets (its route
is a new route of every signal net, with one round of jumpers). The hold
misses, the pulse-width miss and the worst clock slew share one cause: the
leaf ``clock_leaf_core_173`` behind ``u_tx_select.u_bus_gate`` drives 11
registers of the transmission selection's bus and six antenna diodes over
x from 182 to 1,498 um, so its registers are clocked up to 6.37 ns after
the clock pin at ss, 2.4 ns after the core's mean, and a scan path from an
early register into one of them misses hold.

Project checks on the final database:

* ``tests/scan``: 16 of 16 chains shift, 21,635 registers on chains.
* ``tests/clocks``: fails. At ss the core's insertion is 6.372 ns with 2.807
  ns of skew (that leaf), and rx3's skew 0.938 ns (its reset synchronizer's
  second stage at 2.970 ns); host 2.240 and 0.443 ns and the other port
  clocks at most 2.604 and 0.337 ns pass. At tt, on the placement estimate
  (the flow writes no typical SPEF), every clock passes. At ff the core's
  skew is 1.252 ns.
* ``tests/resets``: all 13,527 asynchronous reset pins timed and met. The
  worst recovery is 1.813 ns at ss (core, ``u_tx_select_reset``), the worst
  removal 0.085 ns at ff (tx4 and tx5). The core reset's latest arrival is
  9.318 ns after its launching clock pin at ss, within the 12 ns bound.
* ``tests/floorplan``: every rule passes, ``corridor_contents`` with 1,662
  pass-through cells and no other cell in the fence; 48.3% utilization.
* The clock-stop check of the sign-off's four gate-level runs: 12 stops in
  35,297 core cycles each, no corrupted frame with a good FCS, no frame
  lost at another port, 7 of 7 first frames forwarded.
* ``make views``: GDS, abstract LEF, Liberty at ss, tt and ff, both
  netlists, SPEF at each corner and both modes' SDC, each read back
  (``views_check``: the Liberty models have the LEF's 729 pins).

``runs/signoff.csv`` holds the run's figures (``--record``).

Release verdict
---------------

``signoff run signoff/galeras_tsw.toml -j 6 --release`` then ran on the same
build folder from a clone of ``461d378`` beside the project's folder, so that
the lock was compared (its own ``--out``; 20:34 to 21:27 UTC)::

   SIGNOFF FAIL galeras_tsw (not signed off): 25 passed; failed: antenna, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults

``lock`` passed. The four open classes fail under the release bars with the
figures above. ``record`` failed on two figures, because it compares with
the ``runs/signoff.csv`` of ``461d378``, which still held ``152cc32``'s::

   fail hold_slack_ns: -0.92106, recorded as -0.61129 (within 0.24)
   fail setup_slack_ns: -2.9127, recorded as -3.8784 (within 0.24)

The release run's own record was committed after the run. Release 1.0 is
therefore recorded as not signed off.

Why setup fails on the global route
-----------------------------------

The release run's route stage repeated ``152cc32``'s global route exactly
(overflow 1,155, core -3.505 ns and TNS -669.446 ns on 1,004 endpoints on
the global route's wires), while the same database on the placement
estimate reads -0.239 ns on 3 endpoints. A scratch session on 4 threads
read the run's ``route.odb`` (nothing was written into its build), routed
it globally again with the flow's settings (303 s) and reported the worst
core path at ss::

   Startpoint: u_header_stage.u_fdb.flag_way_reg
   Endpoint: u_header_stage.u_fdb.entry_valid[167]_reg
   Fanout      Cap     Slew    Delay     Time   Description
        5    0.286    6.549    5.322   15.041 v _137466_/Y (sky130_fd_sc_hd__nand3_1)
   ...
                                     -3.505   slack (VIOLATED)

The pins of that net (``_072766_``) span 258 um of half-perimeter, for which
the placement estimate gives about 0.05 pF; 0.286 pF is wire for about six
times that length. The router detours the net around the crowded field of
the FDB, and the driver that placement sized for the short net cannot
drive the long one. The same holds along the other failing paths: the
session counted 6,490 slew and capacitance violations on the global
route's wires (``report_check_types -violators``).

Trials on the route database
----------------------------

.. table:: Global route and its timing, core at ss (scratch sessions, route.odb of 461d378)

   ==================================================  ========  ==========  =========  ==========  ==========  ======
   Trial                                               Overflow  WNS (ns)    TNS (ns)   Endpoints   Violators   Time
   ==================================================  ========  ==========  =========  ==========  ==========  ======
   flow's global route (as the route stage)            1,155     -3.505      -669.446   1,004       6,490       303 s
   ``-critical_nets_percentage 10`` (3 threads)        1,155     -3.505      -669.446   1,004       6,490       410 s
   ``-use_cugr`` (3 threads)                           281,745   -15.261     -6,606.7   4,110       18,092      38 s
   repair round 1, then global route again             1,077     -1.115      -29.094    137         282         29 min
   repair round 2 (new session), global route again    1,025     -0.721      -17.061    116         151         15 min
   ==================================================  ========  ==========  =========  ==========  ==========  ======

The timing-driven option of the global router changed nothing on this
database; the CUGR router finished in 38 s but left 281,745 of wire
overflow, and both were set aside.

A repair round runs ``repair_design -slew_margin 10 -cap_margin 10`` and
``repair_timing -setup`` on the global route's parasitics outside
incremental mode, then ``join_corridor``, ``detailed_placement`` and a new
global route. In the first round repair_design found 1,897 slew and 112
capacitance violations and took 1,012 s (1,843 cells resized, 455 buffers
in 1,077 nets); setup repair took 510 s on 787 endpoints (695 cells
resized, 91 buffers, 52 pin swaps; -0.558 ns on the session's view, where
the new nets have no route); legalization moved one cell 605.3 um. The new
global route (249 s) read -1.115 ns. A second session routed that result
globally again (317 s; -0.950 ns, the router's own variation from one
session to the next) and ran a second round: 217 slew and 35 capacitance
violations, 191 cells resized and 94 buffers in 185 s, setup repair of 101
endpoints in 116 s, and after its global route -0.721 ns on 116 endpoints.
Hold on the global route's wires stayed between -0.073 and -0.090 ns, where
the route stage reads -0.085; the ECO stage repairs hold on extracted
wires.

After two rounds the worst core path starts at a late launch clock:
``u_tx_select.bus_addr[5]_reg`` is clocked at 4.327 ns through
``u_tx_select.u_bus_gate`` and ``clock_leaf_core_173``, a ``clkbuf_16``
that drives 0.535 pF to 11 registers at 0.79 ns of slew. These registers of
the transmission selection's bus stand far apart, and the same leaves carry
the sign-off's worst clock slew (``u_tx_select.bus_wdata[14]_reg/CLK``,
``runs/closure_pass7.rst``). That leaf is the next cause; the repair does not
touch clock nets.

The route stage now runs two such rounds (``flow/route.tcl``,
``route_repair_rounds`` in ``flow/settings.tcl``; the incremental repair
block that was switched off is gone). ``flow/route.tcl`` of the new commit
then ran alone on a copy of the release run's ``cts.odb`` (4 threads, a
scratch build folder): its first round repeated the trial's (overflow
1,077, -1.115 ns), its second, in the same session, read -0.651 ns with
TNS -5.016 ns on 72 endpoints and an overflow of 1,095, with hold -0.062
ns; the stage took 41 minutes, against about 5 without the rounds, and its
placement and constraint checks passed. During repair the estimator
warned about pins without a route on new nets (``EST-0026``, up to its
message limit of 1,001); each round's report follows a new global route.

Clock leaves by span
--------------------

The tree builder grouped each tap's or gate's registers into leaves by
count alone. ``flow/cts.tcl`` of ``535a319`` also splits a leaf whose
registers span more than ``cts_leaf_span`` (half perimeter). It ran alone on
a copy of the release run's ``place.odb`` (4 threads), read at the tree
stage's first report on the placement estimate, ss:

.. table:: Tree stage on 461d378's placement by leaf span

   ========  ===========  ===========  ============  ============
   Span      core leaves  host leaves  core skew     host skew
   ========  ===========  ===========  ============  ============
   none      512          32           0.727 ns      0.484 ns
   300 um    569          41           0.848 ns      0.418 ns
   600 um    513          36           0.727 ns      0.421 ns
   ========  ===========  ===========  ============  ============

At 300 um the more numerous leaves load the last splits and the free
registers come later (3.593 against 3.440 ns), so 600 um was kept: the bus
leaf then drives ``u_tx_select.bus_wdata[10]``, ``[11]`` and ``[14]`` over
about 25 um, and nothing else in the core changes. The effect after the
route, where that leaf failed, is not measured yet.

A detailed route of the repaired route
--------------------------------------

``flow/detail.tcl`` ran on the route database of the trial of ``6a9be7c``
(6 threads): its antenna round put in 1,454 jumpers on 1,221 nets and
11,011 diodes, its global route overflowed by 1,007, and the detailed route
went 79,090, 36,322 and 32,463 violations in its first three iterations,
against 80,358, 37,385 and 34,391 in the release run. It was stopped there,
because the sign-off command's process then held 12.2 GB beside it and
such a process was once killed for want of memory.

What did not happen
-------------------

The whole flow has not run with the repair rounds or the leaf span: the
release run was already in its detailed route when the trials ended, and a
second run of about four hours did not fit in the session. The converged
detailed route, the ECO and the sign-off of a database built so are
therefore not known, and no figure of the README's table comes from the
trials.
