Clock tree trials and leaves of 12 registers
============================================

The sign-off of ``267691e`` (``runs/closure_pass11.rst``) left the clocks
class open on 765 clock pins over the 150 ps slew limit at tt and on the
core's port skew, and ``tests/clocks`` failing on the core (4.949 ns of
insertion and 1.627 ns of skew at ss). This session judged six changes to
the tree builder on the tree stage, kept one (smaller core and host
leaves), and started ``make signoff`` in a clean clone with it at 10:27
UTC, on the placement that the trials used.

Method
------

A clone of ``a764b14`` with an empty build folder ran ``make place`` on 8
threads from 09:00 UTC (1,288 s: synthesis 5 minutes, global placement 10,
placement 6). Every trial copied that clone's ``place.odb`` into a scratch
build folder of its own, with a copy of the flow in which the settings
named below were appended to ``flow/settings.tcl``, and ran
``flow/cts.tcl`` on 4 threads (165 to 202 s: trunks, trees,
legalization). Each tree database was then read at ss by
``tests/clocks/check.tcl`` and at tt by a scratch script that reads the
larger of ``slew_max_rise`` and ``slew_max_fall`` at every register and
SRAM clock pin (``sta::all_registers -clock_pins``), with wires estimated
from placement. That script was first written with
``set_max_transition -clock_path`` and ``report_check_types``, which listed
no clock pin even at a 10 ps limit, so its counts were not used. No trial
was repaired, routed or extracted; the figures are the tree stage's
estimate before the repair sessions. T0 is the flow as it was; its core
and host figures equal those of the run's own tree stage before this
session's change.

.. table:: Tree stage on the placement of the run (ss insertion and skew from tests/clocks/check.tcl, tt slew from the scratch script)

   =====  =======================================  ==============  ==============  =========  ========
   Trial  Change from T0                           core (ns)       core free /     host skew  clock
                                                   min to max,     gated max (ns)  (ns)       pins over
                                                   skew                                       150 ps tt
   =====  =======================================  ==============  ==============  =========  ========
   T0     none (leaves of at most 22, a clock      3.177 to 3.915  3.435 / 3.915   0.412      660
          gate with more than 3 leaves gets
          splits)
   T1     drivers at the median of their sinks     3.456 to 4.710  4.207 / 4.710   0.547      not read
          instead of the middle of their box
   T2     T1, and the last level of each gate      3.456 to 4.740  4.207 / 4.740   0.547      not read
          tree split four ways
   T3     T2, and leaves of at most 16             3.615 to 4.798  4.397 / 4.798   0.569      65
   T4     clock gates whose registers spread over  3.092 to 3.883  3.517 / 3.883   0.412      743
          600 um cloned, one copy a group (43
          copies)
   T5     as T4 at 400 um (128 copies)             3.078 to 3.881  3.511 / 3.881   0.542      not read
   T6     leaves of at most 16, gates with up to   3.160 to 3.975  3.569 / 3.975   0.592      143
          4 leaves keep their class
   T7     T6, and leaves within 400 um             3.160 to 3.963  3.550 / 3.963   0.589      70
   T8     leaves of at most 12, gates with up to   3.159 to 4.049  3.567 / 4.049   0.490      11
          5 leaves keep their class
   T9     T8 on the core only                      3.159 to 4.049  3.568 / 4.049   0.412      28
   =====  =======================================  ==============  ==============  =========  ========

What they showed:

* The median of the sinks lengthens every reach: the core trunk went from
  1,667 um and 2 inverters to 2,199 um and 4, and every register came
  0.28 ns or more later. The middle of the box is the point whose longest
  reach is shortest, which is what a balanced tree needs; the median only
  minimises the sum. T1 to T3 were not kept.
* A four-way last split of the gate trees (T2) changed nothing that
  counts.
* Cloning the spread clock gates (T4, T5) took the FDB capture gate's
  registers off the top (its 142 registers lie in a row 2 mm long and were
  the core's latest in T0), but the gate trees then carried more gates and
  the free registers came 0.08 ns later; core skew rose from 0.739 to 0.791
  and 0.803 ns. Not kept; the patch stays out of the flow.
* The clock slew misses are made by the tree, not by the route: on T0's
  estimate 660 clock pins were already over 150 ps at tt (sign-off counted
  765 on the routed block of ``267691e``). A tap of about 280 core
  registers halved at the median down to at most 22 gives leaves of 17 or
  18, whose ``clkbuf_16`` reaches 0.227 ns. At most 16 already halves
  them to 8 or 9 (1,024 core leaves, as with 12); the pins it left over
  150 ps lie on leaves below clock gates, whose registers are halved from
  their own counts, and on the host tree.
* Leaves of 12 on the port trees (T8) raised their skew by up to 0.17 ns
  (rx3 0.290 to 0.462 ns against the 0.5 ns limit, before any route), and
  T9 left 28 pins over the limit, host registers at 0.166 ns the worst of
  them after the SRAMs' second clock pins. The kept setting is T8
  on the core and host and T0 on the ports.

Kept: leaves of at most 12 registers on the core and host trees
(``cts_leaf_sinks``), a gate keeping its class with up to 5 of them
(``cts_gate_leaves``), and 22 and 3 on the port trees
(``cts_port_leaf_sinks``, ``cts_port_gate_leaves``), commit ``fa3dd91``.
On the run's own tree stage (``build/flow/cts.log`` after legalization)
it gives::

   clock arrivals: core   17941 sinks 3.159 to 4.049 ns, mean 3.445, skew 0.890, free 3.249 to 3.568, gated 3.159 to 4.049
   clock arrivals: host     643 sinks 1.764 to 2.254 ns, mean 1.963, skew 0.490, free 1.854 to 2.254, gated 1.764 to 2.171

and 11 clock pins over 150 ps at tt, two of them the tied second clock
pins of two SRAMs (0.396 ns) and nine registers of one PSFP leaf at
0.156 ns. The price is 0.07 to 0.13 ns more core insertion and 0.15 ns more
core skew at ss on the estimate, on a class that fails either way.

The core clock at the tree stage
--------------------------------

Even on T0's estimate the core misses its limits at ss (3.915 ns, 0.739
ns). Its latest registers are the FDB capture registers: their gate,
``u_header_stage.u_fdb.u_capture_gate.u_gate``, stands at x = 1,368 um in
the middle of 142 registers spread from x = 358 to 2,440 um, behind the
split ``clock_split_core_gates4_6``, which drives 12 clock gates in a box of
1,430 by 528 um; below the gate two levels of splits reach leaves up to
538 um wide. The 48 gates with splits share four such taps, since their
tree has two levels over the whole core.

The clean-clone run of fa3dd91
------------------------------

The clone of ``a764b14`` that made the trials' placement pulled
``aa72285`` (up to three rounds of diodes on the routed wires, in the
``eco`` section only) at 09:39 and started ``make signoff`` on 8 threads;
that run was stopped in its route stage at 10:10, when the trials above
chose the smaller leaves. The clone then pulled ``fa3dd91`` and started
``make signoff`` again at 10:27 UTC. The stamps of synthesis, floorplan,
power grid, global placement and placement hold the same inputs in
``a764b14`` and ``fa3dd91`` (only the clock-tree and ``eco`` sections and
``flow/cts.tcl`` changed), so make began at the tree stage; the build
folder was empty at 09:00 and held only this clone's own stages. The run
shared the machine with the scratch trials, a CI run on 4 threads and
two scratch global routes on 4 threads, so its times are longer than on
a quiet machine.

Figures up to 14:40 UTC, when this record was written (from the clone's
``build/flow`` logs):

* Tree stage: the arrivals given above; functional repair ended at
  -0.255 ns core setup on the placement estimate, hold 0.100 ns at ff.
* Route stage (10:41 to 11:59): overflow 1,384 after the trees (1,119 in
  the run of ``267691e``), 1,233 and 1,276 after its two repair rounds
  (1,095). The stage's own timing after them read core -4.072 ns (TNS
  -22.7 ns, 149 endpoints). A scratch session that read the stage's
  ``route.odb``, routed it globally again with the same settings on 4
  threads and estimated the wires from that route gave core -1.018 ns
  (``u_header_stage.u_fdb.flag_pending_reg`` to ``entry_valid[228]_reg``,
  through a ``nand3_2`` driving 0.319 pF), so the -4.072 ns belongs to the
  stage's last global route and not to the cells. The first repair round
  took 46 minutes, beside CI.
* Detailed stage (11:59 to 13:57): 2,903 antenna violations on its global
  route after the diode round; the detailed route went 79,041, 36,019,
  33,655, 4,355, 554, 79, 7, 2, 2, 0 violations in 1 h 34 min.
* ECO, functional session: on the detailed stage's extracted wires before
  repair, core setup -2.623 ns (TNS -529.6 ns, 931 endpoints) and hold
  -1.022 ns. Its repair and the shift session were running at 14:40.

Not yet known, and not claimed here: the ECO's results, the sign-off
command's verdict, ``tests/clocks`` and the clock slew on routed wires.
The README and ``signoff/pending`` still give the run of ``267691e``.
