Closure run with the flat netlist, antenna round and ECO stage
==============================================================

A clean clone of commit ``953f65f`` ran ``make signoff`` on 8 threads. It
took in three later commits, each before the stage that reads the changed
file, by ``git pull`` in the clone: ``c59465e`` and ``a9e7005`` changed only
``flow/eco.tcl`` and documents while the detailed route ran, and ``3fd2895``
changed ``flow/eco.tcl`` after the ECO's shift session had failed
(below), when the run was stopped and ``make signoff`` started again in the
same clone. Every stage follows the content of its inputs, so the stages
up to the detailed route are those of ``3fd2895`` as well, and the ECO
stage and everything after it ran on ``3fd2895``.

What changed since the closure run of f93acff (``runs/closure_pass6.rst``):

- the flat netlist again, every part mapped for delay, after three netlists
  were judged at the global route (``runs/synth_hierarchy.rst``, last
  section): 109,496 cells, 0.968 mm2;
- slew and capacitance repair after the clock trees, with scan_en and
  test_mode free, and one tie cell per SRAM (merged before, first routed
  here);
- one round of antenna repair on the detailed stage's own global route,
  with ``-allow_congestion``;
- an ECO stage on the routed database (``flow/extract.tcl``,
  ``flow/eco.tcl``).

Stages up to the detailed route
-------------------------------

.. table:: Stages of the run (8 threads)

   ====================================  ==========================================
   Figure                                Value
   ====================================  ==========================================
   cells after synthesis                 109,496 (6,068 buffers, 21,635 flops)
   utilization at the floorplan          45.04%
   core WNS, TNS at placement            -0.095, -0.501 ns
   core WNS, TNS after the trees         -0.241, -0.251 ns (placement parasitics)
   global route after the trees          overflow 1,155 (met4 941, met3 208, met2 6)
   core WNS, TNS on the global route     -3.505, -669.446 ns (1,004 endpoints)
   antenna round on the global route     4,018 nets over the ratio, 1,513 jumpers on
                                         1,266 nets, then 11,298 diodes for 3,027
   detailed route                        80,358, 37,385, 34,391, 4,038, 350, 43, 30,
                                         20, 20, 0 violations; 41 min 14 s
   antennas on the routed wires          662 nets, 825 pins (``check_antennas``)
   core on extracted wires, before ECO   -3.874 ns at ss, TNS -1,465.778 ns on 1,424
                                         endpoints; hold -0.154 ns
   ====================================  ==========================================

The antenna round took minutes where the round without
``-allow_congestion`` had not finished in 27 (``runs/closure_pass6.rst``).
On the route stage of the same netlist a second round could not legalize
37 of its diodes (``DPL-0036``), so the flow runs one. After the detailed
route, 662 nets break the ratio, against 2,339 on f93acff with no repair.

ECO stage
---------

The ECO was developed on f93acff's routed database (``runs/closure_pass6.rst``)
in a scratch build, and changed four times before it ran here:

#. With the resizer's placement estimate loaded under the extracted wires,
   ``repair_design`` stopped at once (``EST-0104 inconsistent parasitics
   state``). The ECO reads the SPEF files alone; ``repair_timing`` then
   needs ``set_wire_rc`` for its buffer lengths (``RSZ-0089``), and its
   rebuffering mostly fails (``RSZ-0075 makeBufferedNet failed``), so the
   round works mainly by sizing: on f93acff, 1,896 cells resized by
   ``repair_design`` and 1,419 by setup repair, which took the ss setup
   slack on the session's view from -2.667 to -0.855 ns.
#. The shift constraints cannot be read over the functional ones in one
   session (``FLW-0001``: an input delay with a reference pin that OpenSTA
   cannot replace), so the round runs as a functional and a shift session.
#. ``remove_fillers`` takes only ``CORE SPACER`` cells; the fill stage's
   decap cells are ``CORE`` and left the rows full, so legalization of
   3,882 new and resized cells failed (``DPL-0036``). The fill stage's
   cells now go by name (234,686 on f93acff).
#. With only the touched nets' wires removed (9,257 of them), the detailed
   router stopped 5 minutes into its first iteration with
   ``[ERROR DRT-1231] Pin u_tx_select.base_time\[119\]_reg/RESET_B does not
   have access point``, on a net that had kept its wire. The ECO now
   removes every signal wire and routes the block again with its antenna
   round; on f93acff that route passed 60% of its first iteration without
   the error before the scratch run was stopped.

In this run the first shift session then failed at its placement check::

   [WARNING DPL-0011] Padding check failed (1).
    tie_BUF2
   [ERROR DPL-0033] detailed placement checks failed.

The legalizer had placed a new cell beside the tie cell tie_BUF2, which was
locked as an unchanged cell, and kept its padding only while it could move
it. Tie cells now stay free (``3fd2895``), and the run was started again.
Its shift session then failed in its antenna round, whose diodes could not
all be legalized among the 11,298 of the detailed stage (``DPL-0036``); the
ECO's round now puts in jumpers alone (``d0dd353``). The third start routed
the block again to convergence (78,649, 37,186, 33,354 ... 0 violations),
and the fill's placement check then failed::

   [WARNING DPL-0011] Padding check failed (7).
    _173350_
    _173351_
    tie_BUF0
   ...
   [ERROR DPL-0033] detailed placement checks failed.

The tie cells' padding from the legalization was still set when the fill
closed the rows; the detailed stage fills with none. The padding is now
cleared before the fill (``152cc32``), and the clone, pulled to
``152cc32``, ran ``make signoff`` a fourth time from the ECO on. Every
restart of the ECO repeated its functional session, since its stamp holds
the whole of ``flow/eco.tcl``.

Two databases of 152cc32
------------------------

The ECO's route takes about 45 minutes, so the fourth start could not give
a whole sign-off within the session. The stages up to the detailed route of
the clone were therefore copied into a second clone of ``152cc32``, where
``make signoff ECO_ROUNDS=0`` made the detailed stage's database the final
one and ran the whole sign-off on it. Its stamps matched, so it reran no
stage before the final database. Both runs used 8 threads.

Sign-off of the detailed stage's database (ECO_ROUNDS=0)
--------------------------------------------------------

``make signoff ECO_ROUNDS=0`` took 5,256 s from the final database on, and
ended ``SIGNOFF OPEN``: every check passes or is pending. ``runs/signoff.csv``
holds its record.

.. table:: Sign-off classes, f93acff against 152cc32 (detailed stage)

   ==========  =========================================  =========================================
   Class       f93acff (``runs/closure_pass6.rst``)       152cc32, ECO_ROUNDS=0
   ==========  =========================================  =========================================
   routing     pass                                       pass
   drc, lvs    pass                                       pass
   antenna     2,339 nets                                 662 nets
   slack       setup -6.980 ns ss (2,094 endpoints);      setup -3.878 ns ss (1,338); hold -0.149 ns
               hold -0.086 ns ff (68)                     ff (211), -0.288 ns tt (88); shift hold
                                                          -0.611 ns ss (42), pt_rd_out output hold
                                                          -0.140 ns ss (56 of 337)
   clocks      clock slew 396 ps tt (819 pins)            clock slew 1,082.6 ps tt (864 pins); port
                                                          skew core 0.688 ns ss, test 1.241 ns ss
   electrical  11,231 slew, 1,786 capacitance pins, ss    12,755 slew, 1,771 capacitance pins, ss
   ir, power   0.59%, 0.60%; 146.3 mW                     pass
   goals       pass                                       pass
   ==========  =========================================  =========================================

The worst setup path runs from ``u_queue_manager.link_cell[0]_reg`` to
``g_tx_port[0].u_tx_port.txq_link_next[3]_reg`` through a buf_2 that drives
0.411 pF at 3.1 ns of slew and an o32a_1 that drives 0.302 pF at 4.8 ns:
drivers that placement sized for shorter wires. Many of the worst slews are
on nets with antenna diodes (``ANTENNA_3561/DIODE`` at 5.114 ns).

Project checks on the same database: ``tests/scan`` 16 of 16 chains;
``tests/resets`` every one of 13,527 reset pins timed and met, recovery at
least 3.342 ns at ss (core) and removal at least 0.085 ns at ff (tx5);
``tests/clocks`` at ss core 5.221 ns insertion and 1.592 ns skew (fail),
host 2.267 and 0.486 ns, ports at most 2.458 and 0.342 ns; at tt every clock
passes; at ff core skew 0.646 ns fails; the clock-stop check of the
sign-off's netlist runs passes (12 stops in 35,297 core cycles, no
corrupted frame with a good FCS). ``tests/floorplan`` fails one rule of 33,
``corridor_contents``: 1,111 antenna diodes of the detailed stage stand in
the corridor fence, which the antenna round does not respect.

ECO round (ECO_ROUNDS=1, the flow's default)
--------------------------------------------

In the first clone the fourth start ran the ECO to its end: the functional
session resized 1,861 cells and put in 120 buffers for 2,043 slew and 149
capacitance violations, then resized 1,503 cells, swapped pins on 152 and
cloned 23 for setup (-2.757 to -1.090 ns on the session's view, where new
nets have no wire), and put in 340 hold buffers; the shift session put in
236 hold buffers. 4,078 cells were new, resized or moved. The antenna
round of jumpers found 2,693 nets and left 1,775 on the global route, and
the detailed route converged (78,649, 37,186, 33,354 ... 9, 9, 0).
``make reports`` on the result, extracted again:

.. table:: Extracted timing before and after the ECO (make reports)

   ===============================  ===================  ===================
   Figure                           detailed stage       after the ECO
   ===============================  ===================  ===================
   core setup WNS, TNS at ss        -3.874, -1,465.8 ns  -3.943, -470.8 ns
   core endpoints failing at ss     1,335                655
   core hold at ff                  -0.134 ns (92)       -0.220 ns (15)
   shift hold at ss                 -0.542 ns            -0.313 ns (5)
   slew, capacitance pins at ss     12,587, 1,771        2,654, 315
   ===============================  ===================  ===================

The round took the total negative slack to a third and the electrical
violations to a fifth, but not the worst path
(``u_header_stage.u_fdb.capture_low[52]_reg`` to ``host_status[0]_reg``),
since the routed-again block has new wires that the repair never saw. The
sign-off command had not run on this database when the session was
landed; its ``make signoff`` was still running, so these figures are the
project's own reports only.
