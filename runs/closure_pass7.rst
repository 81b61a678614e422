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

RESULTS_PENDING
