Run of the RTL with the detector mend
=====================================

Commit ``b00427a`` holds each port's clock detectors in reset with the
core's view of their port reset (item 9 of ``runs/rtl_mends.rst``). The RTL
reaches synthesis, so the layout was built again from an empty build folder
on a new machine. The flow is that of the run of ``752b2ba``
(``runs/closure_pass14.rst``) with one change, made while this run was in
its placement and read only by the ECO stage: commit ``c1505c7`` keeps
buf_1 and clkbuf_1 out of the ECO's electrical and setup repairs, since the
worst setup path of the run of ``752b2ba`` ran through such a buffer
(split6771) that the ECO had put in.

Method
------

A clean clone of ``b00427a`` in a folder outside the checkout ran ``make
signoff NUM_THREADS=12`` from 15:37 UTC on 2026-12-28. The clone was pulled
to ``c1505c7`` at 15:39, during synthesis; that commit changes only
``flow/eco.tcl``, the ECO section of ``flow/settings.tcl`` and documents, so
every stage before the ECO has the inputs of ``b00427a``, and the ECO stage,
which started at 18:13, read those of ``c1505c7``. Beside the run ran the
function checks of the sign-off command on 3 jobs, ``make unit``, CI of
``cd461df`` on 4 threads (1,734 s, ending at 16:33) and ``make unit_sizes`` on 2.
Before the sign-off the clone was pulled to ``39b32f8``, whose later commits
change only documents and the generated unit sizes.

To finish within the session, the outer ``make signoff`` was stopped once
the GDS was written (20:15), while its inner ``make -k gds reports
build/flow/final.png unit final_checks views`` went on, and the sign-off
command (``signoff run signoff/galeras_tsw.toml -j 6 --record``) was started
by hand at 20:16 on the same build, beside the reports, unit tests, checks
and views; ``make clockstop_netlist`` ran after both. These are the steps of
``make signoff`` in another order, on the same files; the whole make's run
time was therefore not measured.

Stages
------

.. table:: Stages of the run (12 threads; core setup at ss and functional hold at ff, on each stage's own wire estimate up to the route stage, on extracted wires from the detailed route on, and in the repair's own figures for the ECO)

   ====================  ===========  ==========  ==========  ==========  ========
   Stage                 End (UTC)    WNS (ns)    TNS (ns)    Hold (ns)   Overflow
   ====================  ===========  ==========  ==========  ==========  ========
   synthesis             15:42        \-          \-          \-          \-
   global placement      15:52        \-          \-          \-          \-
   placement             16:00        -0.515      -3.627      0.182       \-
   clock trees, repair   16:13        -0.186      -0.455      0.100       \-
   global route          (route)      -3.417      -809.3      -0.108      282
   repair round 1        (route)      -1.089      -39.92      -0.092      241
   repair round 2        17:15        -0.664      -26.47      -0.251      234
   detailed route        18:11        -1.971      -451.3      -0.176      \-
   ECO, functional       18:23        -0.278      -4.4        0.050       \-
   final (extracted)     20:14        -3.254      -785.4      0.029       \-
   ====================  ===========  ==========  ==========  ==========  ========

Synthesis gave 111,502 cells (5,947 buffers, 21,954 flops), against 111,478
on ``752b2ba``. The global route after the trees overflowed by 282, and its
two repair rounds left 241 and 234. The second repair round took the core
from -1.089 to -0.664 ns in the stage's own figures, where the run of
``752b2ba`` went from -1.293 to -2.866 ns.

The detailed stage's diode round put in 10,944 diodes on its global route
(4,163 antenna violations before, 3,055 after), and its route went 76,995,
36,442, 32,784, 3,655, 253, 27, 21, 21 and 0 violations in nine iterations
(43 min on 12 threads), leaving 627 nets over the antenna ratio. On its
extracted wires the core reads -1.971 ns on 1,032 endpoints, TNS -451.3 ns,
against -2.731 ns and -256.8 ns on the run of ``752b2ba``.

The ECO's functional session repaired 453 slew violations (305 resized, 79
buffers), then setup to -0.278 ns on 21 endpoints in its own figures (792
resized, 37 buffers, 163 pin swaps; ``u_header_stage.u_psfp.tokens[190]_reg``
worst), against -1.339 ns on the run of ``752b2ba``, then hold to 0.050 ns
with 490 buffers. Its log has over 1,000 RSZ-0075 warnings (makeBufferedNet
failed for a driver); whether the run of ``752b2ba`` had them is not known,
as its logs were on the replaced machine. The shift session repaired hold
from -0.401 ns with 834 buffers, touched 6,535 nets (3,091 instances new,
resized or moved) and put 4,820 diodes on their global route.

The detailed route of the touched nets restarted once at DRT-1231 (four
pins without an access point, among them
``u_queue_manager.record_bytes[25]_reg/RESET_B``) and went 92,860, 49,446,
46,143, 6,859, 1,217, 458, 130, 79, 8, 7 and 0 violations (18:34 to
19:24). 243 nets were then over the antenna ratio, and the three diode
rounds on the routed wires put in 1,215, 301 and 140 diodes (37, 32 and 30
unplaced and removed) and left 51, 27 and 13 nets over the ratio. The final database was written at
20:14 (``runs/final_pass15.png``).

Final database
--------------

.. table:: Project reports and checks on the final database (extracted wires)

   ==============================  ==========================================  ================================
   Figure                          b00427a                                     752b2ba
   ==============================  ==========================================  ================================
   core setup, ss                  -3.254 ns on 644 endpoints, TNS -785.4 ns   -4.064 ns on 308, TNS -508.6 ns
   recovery and removal            met on all 13,716 reset pins: recovery      met on 13,704: 3.159 ns at ss,
                                   3.835 ns at ss, removal 0.098 ns at ff      0.070 ns at ff
   hold, ff, functional            met, 0.029 ns                               -0.056 ns on one endpoint
   hold, ff, shift                 -0.027 ns, TNS -0.148 ns                    -0.056 ns on two endpoints
   slew and capacitance pins       1,208 and 81 at ss, 11 and 1 at ff in the   1,325 and 81 at ss, 45 and 3 at
                                   flow's report                               ff
   ``tests/clocks``, ss            core 3.782 to 5.205 ns, skew 1.423 ns       core 3.373 to 5.076 ns, skew
                                   (fail); host and every port pass            1.703 ns; rx2 3.069 ns; rx5
                                                                               skew 0.752 ns (fail)
   ``tests/clocks``, tt and ff     pass                                        tt passes; ff fails on the
                                                                               core's skew, 0.720 ns
   ``tests/resets``                pass at ss and ff, 150 synchronizer flops   pass at ss and ff
                                   within the 12 ns bound
   ``tests/floorplan``             32 of 33 pass; utilization 49.5% fails      49.3% fails
   ``tests/scan``                  16 of 16 chains, 21,954 registers           16 of 16, 21,942
   antenna nets after the ECO      13                                          11
   ==============================  ==========================================  ================================

The twelve new reset stages of the clock detectors (``u_rx_monitor_reset``
and ``u_tx_monitor_reset`` of each port, ten reset pins each) meet recovery
by at least 10.149 ns at ss and removal by at least 0.098 ns at ff
(``g_port[3].u_rx_monitor_reset``, the core domain's worst removal). The
worst recovery is 3.835 ns at ss on the tree of ``u_tx_select_reset``.

The worst setup path has the cause of the run of ``752b2ba`` in another
cell. The path to ``u_header_stage.u_psfp.tokens[298]_reg`` is launched by
``update_refill_reg`` and passes ``split6731``, which the ECO's setup repair
put in to split loads. With buf_1 and clkbuf_1 kept out of that repair, it
chose a dlymetal6s2s_1, a delay cell, which drives 8 pins and 0.274 pF in
3.20 ns at a slew of 3.97 ns; the launching clock also arrives 0.81 ns after
the capturing one. The change of ``c1505c7`` therefore did not remove the
cause: the repair sizes a split buffer for a net with no wire in its figures
(EST-0104), whatever cells it may use. Functional hold is met at every
corner in the flow's report; shift-mode hold misses by 0.027 ns at ff.

The core tree now meets its skew at ff and tt and misses at ss (1.423 ns),
and every port tree passes at every corner, where rx2's insertion and rx5's
skew missed at ss on the run of ``752b2ba``.

Sign-off
--------

The sign-off command (``signoff run -j 6 --record``) ran from 20:16 UTC on
the clone pulled to commit ``39b32f8``, whose flow inputs are those of
``c1505c7``. It ended:

.. code-block:: text

   SIGNOFF OPEN galeras_tsw (not signed off): 24 passed; open: antenna, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
   fail setup/func/ss_100C_1v60: -3.2633 ns (at least 0), u_header_stage.u_psfp.update_refill_reg/Q to u_header_stage.u_psfp.tokens[298]_reg/D; 645 of 47585 endpoints miss, by 789.3 ns in all
   fail hold/shift/ff_n40C_1v95: -0.038415 ns (at least 0), g_port[4].u_rx_fifo.entries[28]_reg/Q to g_rx_port[4].u_rx_port.hold_data[28]_reg/D; 25 of 47545 endpoints miss, by 0.3427 ns in all
   fail slew/func/tt_025C_1v80: 189.61 ps (at most 150), g_port[0].u_mii_rx.rxd_in[1]_reg/CLK; 93 of 21960 pins over
   fail slew/func/ss_100C_1v60: 1380 pins over; worst split6731/X 3.972 ns (at most 1.49), _118535_/B 3.973 ns (at most 1.5)
   fail nets: 13 nets break an antenna rule: tie_FDB0_hi on met3 at u_header_stage.u_fdb.u_fdb0.u_macro/csb1 (ratio 10980.27, at most 10250.72), tie_BUF2_hi on met3 at u_queue_manager.u_buf2.u_macro/csb1 (ratio 16456.27, at most 12163.40), tie_GCL_hi on met3 at u_tx_select.u_gcl.u_macro/csb1 (ratio 10667.33, at most 400.00) and 10 more

Routing (0 opens, shorts or rule violations on 124,691 signal nets), DRC
(236 KLayout rules), LVS (570,558 instances, 124,983 nets, 729 ports),
equivalence, gate-level simulation (24 of 24 runs from four starts),
crossings (8 of 8), mutants (27 of 30 and 17 of 20), coverage, IR drop
(0.72% on VDD, 0.74% on VSS) and power (156.8 mW) pass, as do every
recovery, removal and pulse-width check; functional hold is met at every
corner. The lock is not applicable in a clone outside the project's folder.
The record wrote 14 figures to ``runs/signoff.csv``. The command took 4,020
s (20:16 to 21:23 UTC).

Not checked
-----------

The hand-off views were written and read back by ``make views``, but not
compared with those of earlier runs. The ECO change of ``c1505c7`` was not
tried on any database before this run, and this run gives no figure of the
same layout without it.

Clock stop on the final netlist
-------------------------------

``make clockstop_netlist`` then read the sign-off's gate-level clockstop runs
of the final netlist from its four starts (seed1, seed2, seed3, ones). Each
passed: 12 stops in 35,297 core cycles and 7 of 7 first frames forwarded
after a port's return, with no corrupted frame with a good FCS and no frame
lost at other ports.
