Run of the RTL with eight mends
===============================

Commit ``752b2ba`` adds two mends to the six of ``de4ce46``: tx_port counts
the gap and preamble of every recent frame start in words_ahead, and the
clock detectors count changes only from the third core cycle after a core
reset (``runs/rtl_mends.rst``). The RTL reaches synthesis, so the layout was
built again from an empty build folder. The flow is that of the run of
``de4ce46`` (``runs/closure_pass13.rst``), with one ECO round: a second round
was tried on that run's build and gives no usable database
(``runs/eco_second_round.rst``).

Method
------

A clean clone of ``752b2ba`` in a folder outside the checkout ran ``make
signoff NUM_THREADS=12 ECO_ROUNDS=2`` from 22:27 UTC on 2026-12-24. Once the
second ECO round had failed on the earlier build, that make was stopped at
00:13 UTC on 2026-12-25 while its detailed route went on, the clone's flow
files were checked to be those of ``752b2ba``, and ``make signoff
NUM_THREADS=12`` (one ECO round) was started when the detailed route had
written its database (00:37). Every stage's stamp holds the same inputs, so
no stage ran twice. Beside the run ran the second-round trial on 8 threads
until 00:10, the function checks and CI of later commits on 4 threads, and
``make unit_sizes``. The clone was pulled to later commits before the
sign-off, which change only tests, documents and run records.

Stages
------

.. table:: Stages of the run (12 threads; core setup at ss and functional hold at ff, on each stage's own wire estimate up to the route stage, on extracted wires from the detailed route on, and in the repair's own figures for the ECO)

   ====================  ===========  ==========  ==========  ==========  ========
   Stage                 End (UTC)    WNS (ns)    TNS (ns)    Hold (ns)   Overflow
   ====================  ===========  ==========  ==========  ==========  ========
   synthesis             22:27        \-          \-          \-          \-
   global placement      22:35        \-          \-          \-          \-
   placement             22:41        -0.166      -2.124      0.592       \-
   clock trees, repair   22:51        -0.066      -0.236      0.100       \-
   global route          (route)      -5.125      -1,365.0    -0.357      246
   repair round 1        (route)      -1.293      -37.824     -0.400      213
   repair round 2        23:52        -2.866      -273.9      -0.453      208
   detailed route        00:37        -2.731      -256.8      -0.426      \-
   ECO, functional       00:44        -1.339      \-          0.050       \-
   final (extracted)     02:12        -4.064      -508.6      -0.056      \-
   ====================  ===========  ==========  ==========  ==========  ========

Synthesis gave 111,478 cells (5,989 buffers, 21,942 flops), against 109,766
on ``de4ce46``. The global route after the trees overflowed by 246, and its
two repair rounds left 213 and 208. The second repair round took the core
from -1.293 to -2.866 ns in the stage's own figures, on its new global route,
where the run of ``de4ce46`` went from -1.507 to -1.294 ns.

The detailed stage's diode round put in 10,244 diodes and 1,493 jumpers on
its global route (3,773 antenna violations before, 2,811 after), and its
route went 78,684, 36,325, 34,090, 4,878, 534, 107, 13, 8, 7, 7, 1, 1 and 0
violations in thirteen iterations (45 min on 12 threads), leaving 688 nets
over the antenna ratio. On its extracted wires the core reads -2.731 ns on
847 endpoints, TNS -256.8 ns, against -3.099 ns and -186.2 ns on the run of
``de4ce46``.

The ECO's functional session repaired 442 slew and 54 capacitance violations
(281 resized, 34 buffers), then setup to -1.339 ns on 35 endpoints in its own
figures (495 resized, 20 buffers, 140 pin swaps; ``u_tx_select.upper_next``
worst), then hold to 0.050 ns with 500 buffers. The shift session touched
4,298 nets (1,886 instances new, resized or moved) and put 4,980 diodes on
their global route, of which 28 could not be placed.

The detailed route of the touched nets restarted once at DRT-1231
(``u_header_stage.u_fdb.entry_age[324]_reg/RESET_B`` and ``_149958_/Y``) and
went 95,246 ... 14, 14, 0 in ten iterations (00:52 to 01:32). 207 nets were
then over the antenna ratio, and the three diode rounds on the routed wires
put in 1,295, 307 and 158 diodes (24, 21 and 14 unplaced and removed),
routed again in eight, seven and five iterations, and left 47, 16 and 11
nets over the ratio. The final database was written at 02:12
(``runs/final_pass14.png``).

Final database
--------------

.. table:: Project reports and checks on the final database (extracted wires)

   ==============================  ==========================================  ================================
   Figure                          752b2ba                                     de4ce46
   ==============================  ==========================================  ================================
   core setup, ss                  -4.064 ns on 308 endpoints, TNS -508.6 ns   -3.659 ns on 439, TNS -753.8 ns
   recovery and removal            met on all 13,704 reset pins: recovery      one recovery miss, -0.787 ns
                                   3.159 ns at ss, removal 0.070 ns at ff
   hold, ff, functional            -0.056 ns on one endpoint                   met, 0.019 ns
   hold, ff, shift                 -0.056 ns on two endpoints, TNS -0.058 ns   -0.103 ns, TNS -1.025 ns
   slew and capacitance pins       1,325 and 81 at ss, 45 and 3 at ff in the   1,409 and 87 at ss
                                   flow's report
   ``tests/clocks``, ss            core 3.373 to 5.076 ns, skew 1.703 ns;      core 5.059 ns, skew 1.475 ns;
                                   rx2 3.069 ns; rx5 skew 0.752 ns (fail)      rx3 skew 0.671 ns
   ``tests/clocks``, ff and tt     tt passes; ff fails on the core's skew,     pass
                                   0.720 ns
   ``tests/resets``                pass at ss and ff, 150 synchronizer flops   13,608 pins; one recovery miss
                                   within the 12 ns bound
   ``tests/floorplan``             32 of 33 pass; utilization 49.3% fails      49.2% fails
   ``tests/scan``                  16 of 16 chains, 21,942 registers           16 of 16, 21,846
   antenna nets after the ECO      11                                          19
   ==============================  ==========================================  ================================

Recovery now holds on every reset pin: the worst is 3.159 ns at ss on the
tree of ``u_header_stage_reset``, and the worst removal 0.070 ns at ff. The
worst setup paths have the same cause as on the run of ``de4ce46``. The path
to ``u_header_stage.u_psfp.tokens[166]_reg`` is launched by
``update_refill_reg`` and passes ``split6771``, a clkbuf_1 that the ECO's
setup repair put in to split loads. It drives 27 pins and 0.318 pF, among
them the diodes that the later antenna rounds hung on its net, and takes
4.49 ns at a slew of 5.77 ns. The worst slew pins are the diodes on that
net and the D pin of ``g_port[5].u_mii_rx.rxd_in[0]_reg`` behind
``wire6754`` (5.96 ns). The one functional hold miss at ff is the scan input
of ``u_header_stage.u_fdb.capture_low[37]_reg`` from
``u_tx_select.bus_addr[1]_reg`` (-0.056 ns), which the ECO's hold repair had
met by its margin on the detailed stage's wires.

The clock trees changed with the new placement: the core's skew at ss rose
to 1.703 ns, and the receive trees of ports 2 and 5 now miss at ss, where
rx3 missed on the run of ``de4ce46``.

Sign-off
--------

``make signoff`` ran the sign-off command (``signoff run -j 6 --record``)
from 02:38 to 03:44 UTC on the clone pulled to commit ``209420c``, whose
flow inputs are those of ``752b2ba``. It ended:

.. code-block:: text

   SIGNOFF OPEN galeras_tsw (not signed off): 24 passed; open: antenna, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record
   fail setup/func/ss_100C_1v60: -4.0728 ns (at least 0), u_header_stage.u_psfp.update_refill_reg/Q to u_header_stage.u_psfp.tokens[166]_reg/D; 311 of 47588 endpoints miss
   fail hold/func/ff_n40C_1v95: -0.055643 ns (at least 0), u_tx_select.bus_addr[1]_reg/Q to u_header_stage.u_fdb.capture_low[37]_reg/SCD; 2 of 47330 endpoints miss
   fail slew/func/tt_025C_1v80: 191.16 ps (at most 150), u_header_stage.u_fdb.capture_static[1]_reg/CLK; 74 of 21948 pins over
   fail slew/func/ss_100C_1v60: 1497 pins over; worst g_port[5].u_mii_rx.rxd_in[0]_reg/D 5.956 ns (at most 1.5)
   fail nets: 11 nets break an antenna rule: tie_GCL_hi on met3 at u_tx_select.u_gcl.u_macro/csb1 (ratio 10667.33, at most 400.00)

Routing (0 opens, shorts or rule violations on 124,090 signal nets), DRC
(236 KLayout rules), LVS (567,866 instances), equivalence, gate-level
simulation (24 of 24 runs from four starts), crossings (8 of 8), mutants (27
of 30 and 17 of 20), coverage, IR drop (0.69% on each rail) and power (156.2
mW) pass, as do every recovery, removal and pulse-width check. The lock is
not applicable in a clone outside the project's folder. The record wrote 14
figures to ``runs/signoff.csv``.

Not checked
-----------

The hand-off views were written and read back by ``make views``, but not
compared with those of earlier runs.

Clock stop on the final netlist
-------------------------------

``make clockstop_netlist`` then read the sign-off's gate-level clockstop runs
of the final netlist from its four starts (seed1, seed2, seed3, ones). Each
passed: 12 stops in 35,297 core cycles, no corrupted frame with a good FCS,
no frame lost at other ports, and 7 of 7 first frames forwarded 320 to 324
core cycles after a port's return. ``make signoff`` reported 10,728 s from
its restart at 00:37, with exit status 1 because the sign-off is open.
