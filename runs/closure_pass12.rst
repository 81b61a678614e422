Clock tree trials and leaves of 12 registers
============================================

The sign-off of ``267691e`` (``runs/closure_pass11.rst``) left the clocks
class open on 765 clock pins over the 150 ps slew limit at tt and on the
core's port skew, and ``tests/clocks`` failing on the core (4.949 ns of
insertion and 1.627 ns of skew at ss). This session judged six changes to
the tree builder on the tree stage, kept one (smaller core and host
leaves), and started ``make signoff`` in a clean clone with it at 10:27
UTC, on the placement that the trials used. The next session finished that
run from its ECO stage, read its worst path and clock wires, judged the
routing layers at global route, and took gate cloning out of the ECO.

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

Figures of the stages up to the ECO (from the clone's ``build/flow`` logs):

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

The run's ECO and sign-off
--------------------------

The session that started the run ended at 14:49 UTC during the ECO's shift
session, which stopped every run. ``make signoff`` in the clone then took
21,122 s from 15:21 to 21:16 UTC (exit 1: sign-off open, ``tests/clocks``
and ``tests/floorplan`` fail), of which the ECO's shift session took 15:21
to 18:40. In the next session ``make signoff`` was
started again in the same clone at 15:21 UTC on 8 threads. The functional
session's database and snapshot (``eco1_func.odb``, written at 14:11) were
newer than the stage's stamp and its extracted wires, so make began at the
shift session; every file that the run uses came from the clone's own
stages. The restarted run shared the machine with the scratch sessions
below (up to 10 further threads).

.. table:: The ECO stage of the run (8 threads)

   ====================================  ==========================================
   Figure                                Value
   ====================================  ==========================================
   functional session, on the detailed   before repair core setup -2.623 ns (TNS
   stage's extracted wires               -529.6 ns) and hold -1.022 ns; slew and
                                         capacitance 293 resized, 55 buffers; setup
                                         -2.609 to -2.573 ns in the repair's own
                                         figures, 821 to 112 violating endpoints
                                         (867 resized, 165 pin swaps, 28 cloned);
                                         hold to 0.050 ns with 170 buffers
   shift session                         hold on 70 endpoints, 141 buffers; 1,383
                                         instances new, resized or moved, 3,694 nets
                                         touched, 3,300 wires removed
   antenna round on the global route     4,856 diodes (14 unplaced and removed, 703
                                         joined to the corridor group)
   detailed route of the touched nets    restart after three pins without access
                                         (``wire1978/X``, ``_112447_/Y``,
                                         ``u_queue_manager.queue_tail[229]_reg/RESET_B``),
                                         then 93,583, 49,293, 45,140, 6,704, 807,
                                         126, 18, 0 violations, 15:43 to 17:18
   nets over the antenna ratio           219 after that route
   diode round 1 on the routed wires     1,325 diodes (13 unplaced), 532 nets routed
                                         again: 26,422 ... 0 in nine iterations,
                                         31 min; 37 nets left
   diode round 2                         267 diodes (12 unplaced), 76 nets: 4,719
                                         ... 0 in seven iterations, 24 min; 14 left
   diode round 3                         114 diodes (12 unplaced), 28 nets: 1,585
                                         ... 0 in five iterations, 18 min; 14 left
   ====================================  ==========================================

The third round left the count at 14: the twelve diodes that the legalizer
could not place in each round are removed and their nets stay over the
ratio.

Timing on the final database's extracted wires (``make reports``):

.. table:: Worst slack on the final database (ns)

   =====  ======  ===================  ==========  ==================================
   Mode   Corner  Setup WNS, TNS       Hold WNS    Remark
   =====  ======  ===================  ==========  ==================================
   func   ss      -4.649, -76.0 (181   0.308       run B of ``267691e``: -1.924,
                  core endpoints)                  -107.6
   func   ff      4.557                0.034
   shift  ss      9.697                0.266
   shift  ff      14.494               -0.032 (3   ``g_port[2].u_tx_fifo.u_rd_pointer_sync.stage1[3]_reg``
                                       endpoints)
   =====  ======  ===================  ==========  ==================================

The worst three endpoints are new. ``u_header_stage.psfp_rdata[3]_reg`` is
reached through ``_113846_`` (``a32oi_1``), which drives 0.156 pF at 5.44 ns
of slew, 4.49 ns of delay. On the detailed stage its output net
``_052275_`` had one load, ``_113847_`` beside it; the functional session
cloned ``_113847_`` (now ``nor2_8``) as ``clone6276``, which stands on the
final database at x = 825.7 um, 480 um from the driver at x = 1,304.1 um,
with a diode (``ANTENNA_11419``) beside it on the same net. The
repair timed that move on the old extracted wire, which has no length to
the clone, so it never saw the new wire. ``psfp_rdata[15]_reg`` (-3.78 ns)
and ``psfp_rdata[26]_reg`` (-2.09 ns) follow; their paths were not read.
The tx_select paths of the detailed stage went from -2.623 to -2.00 ns
(``upper_next[20]_reg``). The ECO now sets ``-skip_gate_cloning`` on its
setup repair (commit below); that change has not run.

The sign-off command's run on the final database ended::

   SIGNOFF OPEN galeras_tsw (not signed off): 24 passed; open: antenna, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

.. table:: Sign-off classes, run B of 267691e against this run

   ==========  ===========================================  ===========================================
   Class       run B (267691e)                              this run (fa3dd91)
   ==========  ===========================================  ===========================================
   antenna     46 nets                                      14 nets, among them ``net232`` on met2 at
                                                            ``u_pass_through.wr_stage[31]_reg/D`` (ratio
                                                            462 against 400) and ``tie_GCL_hi`` on met3
                                                            at the GCL SRAM's ``csb1``
   slack       setup -1.924 ns ss on 368 endpoints, TNS     setup -4.659 ns ss on 192 of 46,975
               -107.6 ns; every hold passes                 endpoints, TNS -81.2 ns; hold -0.078 ns ff
                                                            in shift mode on 4 of 46,918 endpoints
   clocks      clock slew 266.8 ps tt on 765 pins; core     clock slew 173.5 ps tt on 50 of 21,641
               port skew 0.600 ns ss                        pins (``u_header_stage.u_psfp.way_valid[0]_reg/CLK``);
                                                            every port skew passes
   electrical  1,158 slew and 50 capacitance pins ss; 212   1,357 slew and 67 capacitance pins ss
               and 2 tt, 171 and 2 ff                       (worst ``g_port[4].u_mii_rx.rxd_in[0]_reg/D``
                                                            5.691 ns; ``wire6252/X`` 304.1 fF); 263 and
                                                            7 tt, 189 and 4 ff
   others      24 pass                                      24 pass, among them routing, drc (6,599 s into the command's run), lvs, equiv, gatesim, mutants, ir (VDD 0.71%, VSS 0.73%) and power (155.6 mW)
   ==========  ===========================================  ===========================================

With the leaves of 12 registers the clock slew fell from 765 pins to 50;
with three diode rounds the antennas fell from 46 to 14; setup is worse by the ECO's
clone, below. Hold in shift mode misses at four synchronizer first stages
at ff by up to 0.078 ns (-0.032 ns on three endpoints in the flow's own
``make reports``).

Project checks on the final database:

* ``tests/clocks`` fails. At ss the core's insertion is 3.480 to 5.248 ns
  (mean 3.970) with 1.768 ns of skew, the earliest register
  ``u_tx_select.g_class[6].size[5]_reg`` and the latest
  ``u_tx_select.bus_wdata[25]_reg``; rx3's skew is 0.647 ns
  (``g_port[3].u_mii_rx.er_in_reg`` at 2.815 ns). At ff the core's skew is
  0.626 ns (1.310 to 1.936 ns). Host (2.158, 0.465 ns at ss) and every other
  port clock pass at every corner; at tt every clock passes on the placement
  estimate (core 2.377, 0.537 ns).
* ``tests/resets``: all 13,527 asynchronous reset pins timed and met. Worst
  recovery at ss: core 3.409 ns (``u_header_stage_reset``), host 15.608, rx
  35.723 (rx3), tx 35.875 (tx3); worst removal at ff: core 0.099 ns
  (``g_port[5].u_tx_fifo_wr_reset``), host 0.344, rx 0.129 (rx5), tx 0.083
  (tx5). The core reset's latest flop,
  ``u_header_stage.u_fdb.entry_age[49]_reg``, is reached 7.937 ns after its
  stage flop's clock at ss.
* ``tests/scan``: 16 of 16 chains shift, 21,635 registers on chains.
* ``tests/floorplan``: 32 rules pass and utilization fails, 49.0% of the
  core in cells, taps, diodes and macros against the bound of 49% (45% and
  the 4% repair allowance); 48.6% on run B.
* The clock-stop check on the RTL: 12 stops in 35,297 core cycles, 0
  corrupted frames with a good FCS, 0 frames lost at other ports, 7 of 7
  first frames forwarded. The same on the final netlist from each of the sign-off's four gate-level starts (``make clockstop_netlist``).
* ``make views`` wrote and read back every hand-off view.

``runs/signoff.csv`` holds this run's figures (``--record``).

The worst setup path on the detailed stage's wires
--------------------------------------------------

A scratch session on 4 threads read the clone's ``detail.odb`` with its
extracted wires at ss and ff (``detail_slow.spef``, ``detail_fast.spef``)
and the functional constraints, and listed the worst 400 setup endpoints
with their startpoints. It read core setup -2.623 ns, TNS -529.6 ns, and
hold -1.022 ns, as the ECO's own report. The seven worst endpoints are
``u_tx_select.upper_next[16..23]_reg/D``, all from
``u_tx_select.bus_addr[5]_reg``; the next 30 are transmission selection's
gate registers and ``cfg_rdata_ts``, all from ``u_tx_select.bus_wdata[27]_reg``.
Both startpoints are register bus registers clocked through the bus clock
gate ``u_tx_select.u_bus_gate.u_gate``. The worst path, at ss::

   clock_trunk_core_2/Y           6  0.648 pF  0.628 ns slew    1.259 ns
   clock_split_core_gates4_1/Y    2  0.452     0.537            2.132
   clock_split_core_gates4_4/Y    9  0.834     0.741            3.001
   u_tx_select.u_bus_gate.u_gate/CLK       1.135 ns slew        3.454
   u_tx_select.u_bus_gate.u_gate/GCLK                           4.391
   clock_split_core_gate1_3/Y     5  0.744     0.712            5.229
   u_tx_select.bus_addr[5]_reg/CLK                              5.903
   data arrival at upper_next[20]_reg/D                        17.104
   capture clock at upper_next[20]_reg/CLK                     15.390 (3.390 after the edge)
   slack                                                       -2.623

The launch comes 2.51 ns after the capture. The data path itself takes
11.20 ns (1.00 ns of clock-to-output, a 0.44 pF first net and a chain of
30 cells); launched at the capture's 3.390 ns it would miss the 12 ns
period, less 0.36 ns of uncertainty and 0.67 ns of setup time, by about
0.1 ns. The skew of the core tree makes the rest of the 2.6 ns.

The clock nets behind it were twice as long on the routed block as on the
tree stage's estimate. A second scratch script read the wire and pin
capacitance at ss of every clock net driven by a trunk, split or leaf
cell, a clock gate or a root mux (3,113 nets), on the run's ``tree.odb``
with wires estimated from placement and on ``detail.odb`` with its
extraction:


.. table:: Clock wire capacitance at ss, tree stage estimate against the detailed stage's extraction (pF, summed by kind of driver)

   ================================  =====  ========  =======  =====
   Driver                            Nets   Estimate  Routed   Ratio
   ================================  =====  ========  =======  =====
   core trunk                        2      0.378     0.607    1.60
   core splits                       126    13.170    13.930   1.06
   core gate trees (above gates)     36     6.450     7.556    1.17
   core gate splits (below gates)    210    6.359     8.076    1.27
   clock gate outputs                323    10.731    11.802   1.10
   core leaves                       2,024  47.294    53.126   1.12
   host trunk, splits and leaves     84     2.293     2.262    0.99
   port trunks, splits and leaves    294    16.030    18.090   1.13
   ================================  =====  ========  =======  =====

On the whole the route adds 10 to 15%, but the nets of the worst path's
clock are among the few that doubled:
``clock_split_core_gates4_4_out`` 0.395 to 0.796 pF of wire,
``clock_split_core_gate1_3_out`` 0.309 to 0.704 pF, ``core_clk_root``
0.198 to 0.403 pF, ``clock_split_core_gates4_1_out`` 0.162 to 0.380 pF.
The tree stage gave 268 clock nets the doubled width and spacing of the
``clock_trunk`` rule; the route stage drops every non-default rule before
its global route (``flow/route.tcl``, since the router gave them up a few
nets at a time under overflow), so the detailed stage's database has none,
and the clock nets route as signals through the same crowded met3 and met4
as the logic. The gate-tree nets are the longest clock nets the builder
makes (the class-4 gates share four taps over the whole core, see above),
so they gain most from a detour. The estimate that judged the trees
(gated max 4.049 ns at ss) thus missed 1.85 ns on this branch.

Routing layers judged at global route
-------------------------------------

Since the routed clock nets were the cause, the next question was whether
the route stage can keep them short. Every clock net is confined to met3
and met4 (``clock_layers`` in the placement section of
``flow/settings.tcl``, unchanged since the first flow commit), met3 being the
only free horizontal signal layer and the most crowded one, and met4
carrying the most overflow (952 of the run's 1,276 after its repair
rounds). Scratch sessions read the run's ``cts.odb`` (the trees after the
repair sessions, before the route stage), dropped the clock nets'
non-default rules as ``flow/route.tcl`` does, and routed the block globally
with the route stage's layer adjustments and 15 extra iterations, then
estimated the wires from that route (``estimate_parasitics
-global_routing``) and read the clock arrivals with the flow's own
``report_clock_arrivals`` and the worst setup slack at ss. Each ran on 2 to
4 threads beside the ECO. E0 is the route stage as it is.

.. table:: Global route of the run's clock-tree database by routing layers (core arrivals at ss on the global route's wires)

   =====  ==========  ==========  ========  ===================  =========  ========
   Trial  Signals     Clocks      Overflow  Core arrivals (ns),  Core WNS   Core TNS
                                            min to max, skew     (ns)       (ns)
   =====  ==========  ==========  ========  ===================  =========  ========
   E0     met1-met4   met3-met4   1,384     3.336-5.194, 1.858   -3.68      -915.9
   E1     met1-met4   met3-met5   12,215    3.116-4.067, 0.951   -1.82      -499.1
   E3     met1-met4   met3-met5   12,215    3.116-4.067, 0.951   -1.82      -499.1
   E4     met1-met4   met2-met4   286       3.505-5.165, 1.660   -3.38      -769.7
   E5     met1-met4   met3-met5   5,272     not read             not read   not read
   E6     met1-met5   met3-met5   976       3.197-4.244, 1.046   -2.13      -701.5
   E7     met1-met4   met2-met5   11,195    3.151-4.129, 0.978   -1.85      -542.0
   E8     met1-met5   met2-met5   100       3.248-4.363, 1.115   -4.26      -567.4
   =====  ==========  ==========  ========  ===================  =========  ========

E3 derated met5 by 97% with ``set_global_routing_layer_adjustment``, which
left its capacity and every figure as in E1; E5 derated it over the whole
die with ``set_global_routing_region_adjustment``.

What they showed:

* The global route already makes the routed clock: E0's estimate puts the
  core at 5.194 ns and 1.858 ns of skew, against 4.049 and 0.890 ns on the
  tree stage's estimate and 5.903 ns at the worst launch on the detailed
  wires. Trees judged on the tree stage miss the detours.
* With met5 open to the clock nets (E1, E7) the core's latest register
  comes 1.1 ns earlier and the skew halves, and core setup on the global
  route goes from -3.68 to -1.82 ns. But when only the clock nets may use
  met5, the overflow grows ninefold on met1 and met3: the global router
  sums the capacity of every layer in its two-dimensional stage, so the
  signal nets count on met5's horizontal tracks that they may not take, and
  the layer assignment leaves them on met1 and met3. Derating met5 over the
  die (E5) halved that and no more.
* Opening met2 to the clock nets (E4) takes met4's overflow from 1,078 to
  4 and the total to 286; the clock nets then keep their detours on met3.
* Opening met5 to the signals as well (E6, E8) removes the excess: with
  clocks on met2 to met5 (E8) the overflow falls to 100 (met3 78, met5 10,
  met1 11, met4 1), total wire from 13.71 to 13.12 m, and the core clock
  comes to 4.363 ns and 1.115 ns of skew. Core TNS on the global route
  improves from -915.9 to -567.4 ns, while the worst path reads -4.26 ns.
* One detailed iteration on E0's and E8's global routes, in the same
  sessions on 3 threads (``detailed_route -droute_end_iter 0``, seed 42),
  left 77,651 violations on E0 (met1 45,647, met2 7,421, met3 8,573, met4
  793; 41 min after 22 min of pin access) and 84,559 on E8 (met1 43,092,
  met2 6,980, met3 8,766, met4 3,320, via4 1,008, met5 3,963; 61 min). E8
  drew 10.49 m of wire against 10.93 m, 0.35 m of it on met5, but its met5
  wires run between the straps of the grid at 27.2 um pitch with no
  capacity kept for the detailed router (met5 has no entry in
  ``route_layer_adjustment``), and the spacing and short markers there and
  on via4 and met4 more than make up for the 2,555 fewer on met1.

Not kept in the flow: E4 and E8 change the placement section's layers, so
judging them needs a run from global placement, and E8's first detailed
iteration is worse. The next attempt at the clock and overflow classes is
E8 with met5 derated for the detailed router and the grid's met5 pitch
checked against the tracks that the signals then need, judged again by one
detailed iteration; E4 alone is the fallback for the overflow. None of these
sessions repaired the trees' wires on the new route, so the slacks above are
only comparable with one another.

What did not happen
-------------------

* The ECO without gate cloning (``c980896``) has not run; its effect on the
  three PSFP endpoints is expected from the path above, not measured.
* The routing-layer trials changed no stage of the flow; none of them was
  repaired, routed to the end or extracted.
* The core's gate trees were not rebuilt; the cause above (gate-tree nets
  detoured on met3 and met4 without their rules) stands for the next
  attempt, with E8's layers or a route of the clock nets before the
  signals.
* The placement of port 4's receive registers, behind the worst slew pins,
  was not read.
* ``signoff run --release`` was not run, and the run was not repeated from
  an empty build folder in one session, so its time is not one measured
  figure.

