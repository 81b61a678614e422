Antennas on the GDS, and a run with a tie cell for each SRAM input
==================================================================

The GDS of the run of ``b00427a`` (``runs/closure_pass15.rst``), measured
with the metal and gates inside the macros, breaks the technology LEF's
met3 side-area rule on net ``net6729`` (driver ``split6745/X``, a split
buffer that the ECO's setup repair put in): a ratio of 5,296 against 2,772.
The sign-off command does not name that net. This record gives what was
measured about the cause, the GDS check that the project now has
(``tests/antenna``), and one layout run, which did not finish.

Views against the GDS
---------------------

KLayout's net extraction of the kit's cell GDS gave, for each of the 1,311
input pins of the cell LEF, the poly over diffusion on that pin's net: each
equals the pin's ANTENNAGATEAREA, and each output's source and drain
diffusion is at least its ANTENNADIFFAREA. The only inputs of the cell LEF
without a gate area are the diode pins and the decap supplies. The SRAM GDS
has 0.6 um2 of gate behind every address, chip select, write enable, data
and mask input, 0.222 um2 behind each clock and no diffusion on any input;
the flow's LEF copies give each input 0.06 um2. Inside the macro, a met3
address pin joins about 26 um2 of met3 (perimeter 136 um).

``tests/antenna/check.py`` was compared with ``check_antennas`` on three
layouts: OpenROAD-flow-scripts' gcd example routed on sky130hd (ratios within
0.4% on met2 to met4, the same limits, the same or higher ratios on met1,
where the check also counts metal drawn inside cells); a hand-drawn met3
net with a branch up to the met4 pin ``din0[0]`` of an SRAM (both 2,123.5
against 2,736.24 on met3, neither counting the SRAM pin there); and a longer
net with five diodes joined only through met4 (both 2,909.5 against
2,736.24, neither counting the diodes). Neither showed a case in which
``check_antennas`` passes what the GDS breaks. The database of the run of
``b00427a`` was on a replaced machine, so ``net6729`` itself was not
measured again, and the cause of the miss on it was not found.

The run
-------

A clean clone of ``565d0f1`` ran ``make synth`` from 15:09 UTC on
2026-12-29 and then ``make signoff NUM_THREADS=12``. It was stopped at 15:31,
in placement, and started again from the floorplan after a pull to
``827639c``, which gives each tied input of the SRAMs' unused port a tie cell
of its own (130 cells in place of 9), since the worst three of the sign-off's
13 antenna nets on ``b00427a`` were the high tie nets to csb1. The clone was
pulled to ``801b95b`` at 15:33 (ECO antenna rounds that route the nets over
the ratio again, with jumpers and diodes on their new global route, in place
of diodes on the routed wires) and to ``5984e7b`` at 18:20 (the tie nets
named by their level, and the final stage renaming nets named like
instances, since Verilator refused the netlist of ``801b95b``'s CI).

.. table:: Stages (12 threads; core setup at ss and functional hold at ff, each stage's own estimate, extracted wires from the detailed route on)

   ====================  ===========  ==========  ==========  ==========  ========
   Stage                 End (UTC)    WNS (ns)    TNS (ns)    Hold (ns)   Overflow
   ====================  ===========  ==========  ==========  ==========  ========
   synthesis             15:17        \-          \-          \-          \-
   placement             15:46        -0.465      -3.976      0.185       \-
   clock trees, repair   15:55        -0.435      -0.595      0.098       \-
   global route          (route)      -5.811      -825.8      -0.172      346
   repair round 2        16:58        -1.983      -29.13      -0.307      325
   detailed route        17:38        -2.461      -285.7      -0.706      \-
   ====================  ===========  ==========  ==========  ==========  ========

Synthesis gave 111,502 cells, as on ``b00427a``. After global placement the
tie cells lay within 120 um of their pins but for 11 of the 130: the read
ports of BUF0 and BUF3 face the core's edge and those of GCL a corner, and
their tie cells lay 400 to 695 um away (``tie_BUF0_csb1`` 694.5 um), so a
tie cell of its own does not shorten those nets. Every stage from the route
on was worse than on ``b00427a`` (repair round 2 -1.983 against -0.664 ns,
overflow 325 against 234; extracted -2.461 against -1.971 ns). The detailed
route converged in eight iterations (78,785 to 0 violations). On its
database ``check_antennas`` found 706 nets over the ratio; ``tests/antenna``
on its GDS (with fill, two processes, about 25 minutes) found 669 nets (69
on met1, 84 on met2, 518 on met3, 27 on met4), every one of them among the
706.

The ECO's functional session ended at 17:46 (hold -1.474 ns in shift mode
before repair, 1,695 hold buffers, against 834 on ``b00427a``). Its route
of the 9,089 touched nets began at 17:56 after one restart at DRT-1231 and
went 321,056, 275,303, 271,856, 231,686, 225,494 and then 224,459 violations
after its twelfth iteration, 101,461 of them met1 shorts and 8,681 met1 off
grid. The run was stopped at 19:21 as not converging; no final database,
GDS or sign-off came from it, and the ECO's new antenna rounds never ran.

The rerouting round alone was then tried on the detailed database
(``remove_fill``, ``check_antennas``, the 706 nets' wires removed, a global
route, ``repair_antennas`` through the ECO's ``place_antenna_diodes``, the
detailed route; a scratch script outside the repository). The repair found
918 violations on the new global route, put in 2,996 diodes and no jumper
(GRT-0243, unable to repair antennas on a net with diodes), and the detailed
route went 138,728, 94,145 and 90,416 violations in three iterations
(mostly met1 shorts), when it was stopped at 20:04.

Decision
--------

Both the per-pin tie cells and the rerouting antenna rounds are taken out
of the flow again (``7f59dc7``), which is that of ``c1505c7`` in floorplan
and ECO; the GDS check and the final stage's renaming stay. The ECO route's
failure to converge was not explained: its only changed input was the
floorplan's tie cells, and the rerouting trial on a clean detailed database
showed the same pattern, so the cause may lie in routing a few hundred nets
again among routed wires with thousands of new diodes rather than in the
ECO's repairs. The antennas of ``b00427a``'s layout, ``net6729`` on the GDS
and the sign-off's 13 nets, stay open.

Not checked
-----------

No layout of the final flow was made in this session. The GDS check has not
run on a final GDS of this flow; on ``b00427a``'s GDS it was not run, since
that GDS was not rebuilt.
