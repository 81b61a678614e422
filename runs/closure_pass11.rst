Touched nets alone in the ECO's route, and diodes on its routed wires
=====================================================================

On the run of ``58cfd80`` (``runs/closure_pass10.rst``) the ECO stage took
the detailed stage's wires to -1.123 ns of setup, then removed every signal
wire and routed the block again on a new global route; at sign-off the worst
path was -3.137 ns, and hold, slew and capacitance were missed again on the
new wires. This session changed the ECO stage to route only the nets that it
touched, restarting the detailed router where it stops at a pin without an
access point (DRT-1231), and added a round of diodes on the routed wires. It
judged both on a copy of that run's databases, ran ``make signoff`` in a
clean clone with the first change (run A), and then the ECO stage and
everything after it again with both changes (run B).

The ECO's route
---------------

``flow/eco.tcl`` now removes the wires of the touched nets alone (the nets
whose pins were added, resized or moved). The global router routes only the
nets that have no wire, the antenna round of jumpers and diodes follows on
that route, and the detailed router routes the block. Where it stops with
DRT-1231, the wires of every net on the named instance are removed, those
nets are routed globally in incremental mode (a pin of each is connected
again, since removing a wire leaves the net clean for the incremental
router), and the detailed route starts again, up to six times
(``eco_route_retries``); if it still stops, every signal wire is removed and
the block routed again as before. After it, ``eco_antenna_rounds`` rounds
put diodes on the routed wires with the same handling of unplaced diodes and
of the corridor fence as the round on the global route; the nets that get a
new diode lose their wires and are routed again.

Both settings sit in a new ``eco`` section of ``flow/settings.tcl``, which
only the ECO stage's stamp reads, so that the route and detailed stages keep
their stamps when they change.

Trial on a copy of 58cfd80's databases
--------------------------------------

The stage's shift session ran on copies of the run's ``eco1_func.odb``,
snapshot and extracted wires, in a scratch build folder on 4 threads:

* 1,092 cells new, resized or moved, 3,113 nets touched, 2,738 wires removed;
  the global route routed those 3,113 nets with no overflow (it does not
  count the kept wires).
* Antenna round on that route: 1,351 violations found, 4,680 diodes, 15 of
  them left unplaced by the legalizer (DPL-0036) and removed, 649 joined to
  the corridor group.
* Detailed route: the first attempt stopped in its first iteration at
  ``_112447_/Y`` (DRT-1231); its instance's 6 nets were routed again and the
  second attempt went 93,480, 49,215, 44,543, 7,032, 815, 219, 94, 67, 67, 0
  violations in 1 h 27 min. ``check_antennas``: 235 nets over the ratio.
* One round of diodes on the routed wires: 1,518 diodes (31 unplaced and
  removed, 57 joined to the corridor group), 545 nets routed again, the
  detailed route 24 minutes to 0 violations; 46 nets over the ratio.
* The flow's reports on that database (``flow/report.tcl``, extracted at
  each corner): setup -1.919 ns at ss (TNS -105.4 ns, 361 endpoints), against
  -3.106 ns on the run of ``58cfd80``; hold 0.203 ns ss and 0.026 ns ff in
  functional mode, 0.163 and 0.016 ns in shift mode (-0.170 ns at ff before);
  1,023 lines in the electrical report at ss against 2,195.

The first scratch session stopped with ``missing close-bracket`` in the
middle of the script: the OpenSTA ``source`` that OpenROAD uses reads a
script one command at a time, and the script had been edited while it ran.
From then on no script was edited while a session was running it; the
working copy held the running version until the session ended.

During the round on routed wires a text file named with unprintable bytes
appeared in the working folder; the repair now runs in the build folder.

Run A: a clean clone with the touched-net route
-----------------------------------------------

A clean clone of ``639490f`` with an empty build folder started ``make
signoff`` on 8 threads at 02:50 UTC. ``7172bd4`` (the touched-net route with
restarts; ``eco_antenna_rounds`` 0) was pulled into the clone at 04:02,
during the detailed stage, whose stamp had been written at 03:42; only the
ECO stage reads ``flow/eco.tcl`` and the lines that it adds to the routing
section, and its stamp, written at 04:40, holds them. Every stage up to the
detailed stage gave the same figures as the run of ``58cfd80``: overflow
1,119 after the trees, core -0.943 ns after the route stage's repair rounds,
the detailed route 79,181, 36,521, ... 0, 641 antenna nets; the ECO's
functional session the same -1.123 ns with 18 endpoints left and 258 hold
buffers.

.. table:: The ECO's shift session in run A (8 threads)

   ====================================  ==========================================
   Figure                                Value
   ====================================  ==========================================
   hold repair in shift mode             53 endpoints, -0.161 to 0.050 ns, 53 buffers
   touched                               1,092 cells, 3,113 nets, 2,738 wires removed
   antenna round on the global route     1,351 violations, 4,680 diodes (15
                                         unplaced and removed, 649 in the corridor
                                         group)
   detailed route                        attempt 1 stopped at ``_112447_/Y``
                                         (DRT-1231) after 5 min; attempt 2 93,480,
                                         49,215, 44,543, 7,032, 815, 219, 94, 67,
                                         67, 0 violations, 44 min 10 s (04:46 to
                                         05:34)
   antennas on the routed wires          235 nets (``check_antennas``)
   ====================================  ==========================================

The whole run took 15,280 s (4 h 15 min; exit 1: sign-off open and
``tests/clocks`` fails), 1,579 s more than the run of ``58cfd80``: the ECO's
route took 48 minutes with its restart against 38, and run B (below) ran
beside the sign-off from 05:29 on. The sign-off command's run ended::

   SIGNOFF OPEN galeras_tsw (not signed off): 24 passed; open: antenna, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

.. table:: Sign-off classes, run of 58cfd80 against run A

   ==========  =========================================  ===========================================
   Class       58cfd80                                    run A (7172bd4's ECO)
   ==========  =========================================  ===========================================
   antenna     433 nets                                   235 nets, among them ``_010032_`` on met3
                                                          at ``u_csr.g_counter[33].u_counter_gate.enable_reg/D``
                                                          (ratio 6,398 against 4,869)
   slack       setup -3.137 ns ss on 534 endpoints, TNS   setup -1.930 ns ss on 360 of 46,976
               -255.4 ns; functional hold -0.034 ns ff    endpoints, TNS -106.1 ns
               (14), shift hold -0.206 ns ff (162),       (``u_tx_select.bus_addr[5]_reg`` to
               output hold -0.028 ns at ``pt_rd_out[3]``  ``upper_next[23]_reg``); every hold, output
                                                          hold and pulse-width item passes in both
                                                          modes at every corner
   clocks      clock slew 260.2 ps tt on 657 pins; core   clock slew 266.5 ps tt on 764 pins
               port skew 0.558 ns ss                      (``u_header_stage.u_psfp.max_sdu[56]_reg/CLK``);
                                                          core port skew 0.590 ns ss
                                                          (``cfg_wdata[10]_reg`` at 4.111 ns, mean
                                                          3.522, 2 of 18 registers)
   electrical  2,211 slew and 164 capacitance pins ss;    970 slew and 49 capacitance pins ss
               394 and 12 tt, 199 and 2 ff                (worst ``g_port[2].u_mii_rx.rxd_in[2]_reg/D``
                                                          5.698 ns; ``wire5993/X`` 309.7 fF against
                                                          81.5 fF); 210 and 2 tt, 171 and 2 ff
   ir, power   VDD 0.65%, VSS 0.68%; 146.8 mW             VDD 0.65% (11.7 mV), VSS 0.67% (12.1 mV);
                                                          146.6 mW
   others      24 pass                                    24 pass, among them routing, drc, lvs,
                                                          equiv, gatesim and the test port skew
   ==========  =========================================  ===========================================

Project checks on run A's final database:

* ``tests/clocks`` fails: at ss the core's insertion is 3.320 to 4.958 ns
  (mean 3.682) with 1.639 ns of skew, latest
  ``u_header_stage.u_fdb.capture_low[46]_reg``; at ff the core's skew is
  0.645 ns (insertion 1.259 to 1.904). Host (2.181 and 0.406 ns at ss) and
  every port clock (at most 2.472 ns, rx3, and 0.417 ns of skew) pass at
  every corner; at tt, on the placement estimate, every clock passes. The
  run of ``58cfd80`` had 4.752 and 1.299 ns at ss and 0.450 ns at ff: its
  ECO routed the clock nets again, while run A keeps the detailed stage's
  clock wires, on which the core was 5.149 and 1.802 ns at ss
  (``tests/clocks`` run on that run's ``detail.odb`` and its extracted
  wires).
* ``tests/resets``: all 13,527 asynchronous reset pins timed and met. Worst
  recovery at ss: core 3.987 ns (``u_header_stage_reset``), host 15.637, rx
  35.824 (rx1), tx 35.825 (tx3); worst removal at ff: core 0.093 ns
  (``g_port[3].u_rx_fifo_rd_reset``), host 0.358, rx 0.126 (rx5), tx 0.083
  (tx4).
* ``tests/scan``: 16 of 16 chains shift, 21,635 registers on chains.
* ``tests/floorplan``: every rule passes, 48.6% utilization.
* The clock-stop check on the RTL: 12 stops in 35,297 core cycles, pass.
  On the final netlist from each of the sign-off's four gate-level starts
  (``make clockstop_netlist``): the same 12 stops, 0 corrupted frames with
  a good FCS, 0 frames lost at other ports, 7 of 7 first frames forwarded
  320 to 324 cycles after a port's return.

Causes found on run A's databases
---------------------------------

* The worst setup path, ``u_tx_select.bus_addr[5]_reg`` to
  ``upper_next[23]_reg``, is launched 4.342 ns after the core's edge and
  captured at 3.136 ns: 1.2 ns of the core's skew stand against it. Its
  first net leaves the register through ``wire5666`` (buf_16 at x = 788,
  y = 1,999 um), whose 0.387 pF reach ``rebuffer4737`` at x = 2,444,
  y = 1,346 um, 1.59 ns for that stage. The ECO's functional repair reported
  the same endpoint at -1.123 ns before the touched nets were routed again;
  it rebuffers no net with extracted wires (RSZ-0075 on 1,000 drivers).
* The core's latest registers hang below the FDB capture gate
  ``u_header_stage.u_fdb.u_capture_gate`` (x = 1,364 um), whose registers
  sit near x = 665 um: its output inverter ``clock_split_core_gate27_1``
  drives 450 um to the next split (0.436 pF, 0.425 ns of wire, 0.975 ns of
  slew at ss). Above it, ``clock_split_core_gates4_6`` drives 12 clock gates
  spread from x = 1,351 to 2,781 um (0.716 pF, 0.694 ns of slew), so that
  the gate itself takes 0.741 ns. The tree stage estimated the core at 3.171
  to 3.898 ns; these wires give the rest.
* The worst slew and capacitance pins are still port 2's receive registers,
  1 mm west of their pins (``wire5993`` drives 309.7 fF at ss).

Run B: the ECO with its diode round
-----------------------------------

``267691e`` turns the round of diodes on the routed wires on
(``eco_antenna_rounds`` 1) and moves the two ECO settings into their own
section. A clone of it, with a copy of run A's build folder up to the
detailed stage (its ECO, final and report files left out), ran ``make
signoff`` on 8 threads from 05:29 UTC, beside run A's sign-off and CI. The
stamps of the synthesis to detailed stages hold the same inputs in
``639490f`` and ``267691e`` (the settings sections that they read are
unchanged, which was compared section by section before the start), so make
rebuilt only the extracted wires of the detailed stage (``flow/extract.tcl``
is newer in a fresh clone), the ECO stage and everything after it. Run B is
therefore the run of ``267691e`` from the detailed stage on, on the same
stages before it as a clean clone of that commit would build.

.. table:: The ECO's shift session in run B (8 threads, beside other runs)

   ====================================  ==========================================
   Figure                                Value
   ====================================  ==========================================
   functional session                    the same as run A: -1.123 ns with 18
                                         endpoints left, 258 hold buffers
   touched, antenna round, first route   the same as run A: restart after
                                         ``_112447_/Y``, then 93,480 ... 0 in ten
                                         iterations, 52 min 45 s; 235 nets over the
                                         antenna ratio
   diode round on the routed wires       550 violations found, 1,518 diodes (31
                                         unplaced and removed, 57 in the corridor
                                         group), 545 nets routed again
   its detailed route                    24,814, 5,043, 4,103, 699, 178, 34, 25,
                                         25, 0 violations; 18 min 30 s with pin
                                         access
   antennas on the routed wires          46 nets (``check_antennas``)
   ====================================  ==========================================

``make signoff`` took 10,395 s (exit 1: sign-off open and ``tests/clocks``
fails), with the ECO stage from 05:29 to 07:02 and the sign-off command's
run beside CI. The sign-off command's run ended::

   SIGNOFF OPEN galeras_tsw (not signed off): 24 passed; open: antenna, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

.. table:: Sign-off classes, run A against run B

   ==========  =========================================  ===========================================
   Class       run A (7172bd4's ECO)                      run B (267691e)
   ==========  =========================================  ===========================================
   antenna     235 nets                                   46 nets, among them ``_036829_`` on met2 at
                                                          ``_096855_/A`` (ratio 554 against 400)
   slack       setup -1.930 ns ss on 360 endpoints, TNS   setup -1.924 ns ss on 368 of 46,977
               -106.1 ns; every other item passes         endpoints, TNS -107.6 ns (the same path);
                                                          every hold, output hold, recovery,
                                                          removal and pulse-width item passes
   clocks      clock slew 266.5 ps tt on 764 pins; core   clock slew 266.8 ps tt on 765 pins; core
               port skew 0.590 ns ss                      port skew 0.600 ns ss (``cfg_wdata[10]_reg``
                                                          at 4.122 ns, mean 3.522)
   electrical  970 slew and 49 capacitance pins ss;       1,158 slew and 50 capacitance pins ss
               210 and 2 tt, 171 and 2 ff                 (worst ``g_port[2].u_mii_rx.rxd_in[2]_reg/D``
                                                          5.778 ns; ``wire5993/X`` 314 fF); 212 and 2
                                                          tt, 171 and 2 ff
   ir, power   VDD 0.65%, VSS 0.67%; 146.6 mW             VDD 0.65% (11.7 mV), VSS 0.67% (12.1 mV);
                                                          146.6 mW
   others      24 pass                                    24 pass, among them routing, drc, lvs,
                                                          equiv, gatesim and the test port skew
   ==========  =========================================  ===========================================

The diode round took the antenna count from 235 to 46, and its 1,518 diodes
added load: 188 more slew pins at ss, the worst of them at the same port 2
receive registers.

Project checks on run B's final database:

* ``tests/clocks`` fails as in run A: at ss the core's insertion is 3.323 to
  4.949 ns (mean 3.683) with 1.627 ns of skew, at ff its skew is 0.642 ns
  (insertion 1.260 to 1.902). Host (2.180, 0.404 ns at ss) and every port
  clock (at most 2.473 and 0.424 ns, rx3) pass at every corner; at tt every
  clock passes on the placement estimate (core 2.319, 0.466 ns).
* ``tests/resets``: all 13,527 asynchronous reset pins timed and met. Worst
  recovery at ss: core 3.977 ns (``u_header_stage_reset``), host 15.638, rx
  35.822 (rx1), tx 35.823 (tx3); worst removal at ff: core 0.093 ns
  (``g_port[3].u_rx_fifo_rd_reset``), host 0.359, rx 0.125 (rx5), tx 0.083
  (tx4 and tx5). The core reset's latest flop is reached 7.548 ns after its
  stage flop's clock at ss.
* ``tests/scan``: 16 of 16 chains shift, 21,635 registers on chains.
* ``tests/floorplan``: every rule passes, 48.6% utilization.
* The clock-stop check on the RTL and on the final netlist from each of the
  sign-off's four gate-level starts: 12 stops in 35,297 core cycles, 0
  corrupted frames with a good FCS, 0 frames lost at other ports, 7 of 7
  first frames forwarded 320 to 324 cycles after a port's return.
* ``make views``: GDS, abstract LEF, Liberty at ss, tt and ff, both
  netlists, SPEF at each corner and both modes' SDC, each written in a
  session of its own and read back.

``runs/signoff.csv`` holds run B's figures (``--record``).

What did not happen
-------------------

* The clock-tree and placement causes above were not acted on: they change
  the tree and placement stages, and a run from there did not fit in the
  session.
* No second ECO round (``ECO_ROUNDS=2``) was run.
* ``signoff run --release`` was not run on either build.
* Run B was not repeated in a clean clone of ``267691e``; its stages before
  the ECO come from run A's clone, with the same stamps.
