Run of the mended RTL
=====================

Commits ``9d2f913`` and ``de4ce46`` mend six defects of the RTL that were
found after the run of ``fa3dd91`` (``runs/closure_pass12.rst``), and
``flow/settings.tcl`` carries the clock nets on met2 to met4
(``runs/clock_layers.rst``). Both changes reach synthesis and placement, so
the layout was built again from an empty build folder.

Method
------

A clean clone of ``de4ce46`` in a folder outside the checkout ran ``make
signoff NUM_THREADS=8`` from 15:56 UTC on 2026-12-24. Beside it ran the
function checks and unit tests of the mended RTL (up to 4 threads), four
Verilator builds of the crossings bench, and from 17:12 the CI run of
``866a769`` on 4 threads. The run's commit differs from the CI's only in
tests, documents and run records, none of which a flow stage reads.

Stages
------

.. table:: Stages of the run (8 threads; core setup at ss and functional hold at ff, on each stage's own wire estimate up to the route stage, on extracted wires from the detailed route on, and in the repair's own figures for the ECO)

   ====================  ===========  ==========  ==========  ==========  ========
   Stage                 End (UTC)    WNS (ns)    TNS (ns)    Hold (ns)   Overflow
   ====================  ===========  ==========  ==========  ==========  ========
   synthesis             15:58        \-          \-          \-          \-
   global placement      16:04        \-          \-          \-          \-
   placement             16:08        -0.377      -1.749      0.588       \-
   clock trees, repair   16:17        -0.210      -0.285      0.100       \-
   global route          16:25        -4.900      -1,021.1    -0.198      265
   repair round 1        16:59        -1.507      -22.393     -0.350      269
   repair round 2        17:09        -1.294      -20.081     -0.185      305
   detailed route        18:07        -3.099      -186.2      -0.227      \-
   ECO, functional       18:15        -0.776      \-          0.050       \-
   final (extracted)     20:09        -3.659      -753.8      0.019       \-
   ====================  ===========  ==========  ==========  ==========  ========

Synthesis gave 109,766 cells of 0.974 mm2 before scan replacement, and
placement 118,838 cells with taps. The global route after the trees
overflowed by 265 (met1 15, met2 33, met3 211, met4 6), against 1,384 on the
run of ``fa3dd91``, whose met4 alone carried 1,078; its two repair rounds
left 1,233 and 1,276 there, and 269 and 305 here. The stage's own timing
after the second round reads core -1.294 ns on 250 endpoints, against
-4.072 ns on that run.

The detailed route went 78,816, 38,408, 33,983, 4,545, 398, 109, 34 and 0
violations in eight iterations (57 min, against ten iterations and 1 h 34
min on the run of ``fa3dd91``), and left 667 nets over the antenna ratio.
Its row gives the core at ss on the extracted wires, as the ECO read them
(``eco1_func_before.txt``): -3.099 ns on 904 endpoints, TNS -186.2 ns,
against -2.623 ns and -529.6 ns at the same point of that run. A scratch
session read the same wires: the worst path runs from
``u_header_stage.u_psfp.response_register[2]_reg`` to
``u_header_stage.psfp_rdata[18]_reg``, and its last 1.5 ns are one net,
``wire960`` (buf_12), with 12 loads and 0.637 pF, whose slew at the
endpoint is 2.8 ns. The next endpoints are PSFP read data, an FDB entry,
tx_port 0's ``txq_link_next`` and tx_select's ``upper_next``, down to -0.83
ns at the 30th.

The ECO's functional session repaired 474 slew and 61 capacitance
violations (313 resized, 38 buffers), then setup from 623 endpoints to 11
in its own figures (-0.776 ns, 410 resized, 15 buffers, 63 pin swaps, no
cloning), then hold to 0.050 ns with 686 buffers. The shift session and the
antenna round followed (1,906 instances new, resized or moved, 4,412 nets
touched, 4,786 diodes on the global route of which 16 could not be
placed). The detailed route of the touched nets restarted once at
DRT-1231 (``_109819_/Y``) and its first iteration left 92,961 violations.

The ECO's detailed route of the touched nets went 92,961 ... 10, 10, 0 in
twelve iterations (18:25 to 19:20). 233 nets were then over the antenna
ratio, and the three diode rounds on the routed wires put in 1,545, 552 and
276 diodes (31, 28 and 24 unplaced and removed), routed again in nine,
seven and five iterations, and left 62, 29 and 19 nets over the ratio. The
final database was written at 20:09 (``runs/final_pass13.png``).

Final database
--------------

.. table:: Project reports and checks on the final database (extracted wires)

   ==============================  ==========================================  ================================
   Figure                          de4ce46                                     fa3dd91
   ==============================  ==========================================  ================================
   core setup, ss                  -3.659 ns on 439 endpoints, TNS -753.8 ns   -4.659 ns on 192, TNS -81.2 ns
   recovery, ss                    -0.787 ns at one pin (below)                met
   hold, ff, functional            met, 0.019 ns                               met
   hold, ff, shift                 -0.103 ns, TNS -1.025 ns, port 4 receive    -0.078 ns on 4 endpoints
                                   registers
   slew and capacitance pins, ss   1,409 and 87 in the flow's report           1,357 and 67 in the sign-off
   ``tests/clocks``, core at ss    3.584 to 5.059 ns, skew 1.475 ns (fails)    3.480 to 5.248 ns, skew 1.768
   ``tests/clocks``, rx3 skew, ss  0.671 ns (fails)                            0.647 ns
   ``tests/clocks``, ff and tt     pass (core skew 0.549 ns at ff)             core skew 0.626 ns at ff fails
   ``tests/resets``                13,608 reset pins timed, 150 synchronizer   13,527 pins, 78 flops; met
                                   flops within the 12 ns bound; one
                                   recovery miss at ss
   ``tests/floorplan``             32 of 33 pass; utilization 49.2% fails      49.0% fails
   ``tests/scan``                  16 of 16 chains, 21,846 registers           16 of 16, 21,635
   antenna nets after the ECO      19                                          14
   ==============================  ==========================================  ================================

The ECO made the worst paths of the final database itself. Its repair ran
on the detailed stage's wires before its three diode rounds, and each round
hangs diodes on the nets over the ratio without repairing their drivers
again. The one recovery miss shows it: ``wire6494`` (clkbuf_1) drives the
reset of ``g_tx_port[2].u_tx_port.ev_tx_abort_reg`` and eleven diodes, 0.453
pF, with a slew of 8.36 ns, from the stage flop of
``g_port[2].u_tx_port_reset``. The worst setup paths end at the PSFP meter's
``tokens`` registers (-3.66 ns at ``tokens[234]``), launched by
``update_refill_reg`` through ``split6522`` (buf_1, 0.225 pF, 3.16 ns of
delay). The ten worst slew pins are diodes and the reset pin on
``wire6494``'s net. Between the detailed stage and the final database the
core's TNS went from -186.2 to -753.8 ns.

The next change follows from this: a repair of slew, capacitance and
setup on the extracted wires after the last diode round, with its own route
of the touched nets, or diodes that are placed only where the driver can
take them. That change was not made or judged here.

The unit tests of the run's own commit ran on the final database's stage:
the crossings bench of ``de4ce46`` failed its core-reset case at a transmit
load (a cut frame that starts 100 ns after core_rst_n falls), which the
bench of ``a3dfb6c`` accepts under the documented clearing time; every
other unit test passed.

Sign-off command
----------------

``make signoff`` started the sign-off command at about 20:40. By 21:27 it
had reported these checks (the rest, DRC, mutants, levels, goals, faults and
the record, were still running):

.. table:: Sign-off checks of the run of de4ce46 reported by 21:27

   ============  =======  ==========================================================
   Check         Result   Figures
   ============  =======  ==========================================================
   design        pass     14 of 14
   size          pass     2 of 2
   bench         pass     29 of 29
   structure     pass     7 of 7
   equiv         pass     6 of 6
   coverage      pass     3 of 3
   placement     pass     4 of 4
   grid          pass     7 of 7
   macros        pass     11 of 11
   parasitics    pass     3 of 3
   corners       pass     12 of 12
   power         pass     16 of 16
   ir            pass     2 of 2
   gatesim       pass     24 of 24
   lvs           pass     11 of 11
   routing       pass     6 of 6
   sdc           pass     34 of 34
   constrained   pass     19 of 19
   exceptions    pass     3 of 3
   crossings     fail     4 of 8: the completed flops of u_rx/tx_port_reset_sync
                          are named after the net that they drive in the netlist,
                          so the entries of ``de4ce46`` matched nothing; with the
                          entries of ``d409e2b`` a run of this check alone on the
                          same final database passes 8 of 8
   antenna       open     19 nets (u_pass_through.rd_stage[48] on met2 at ratio
                          1,586, tie_GCL_hi on met3 at the GCL SRAM's csb1)
   electrical    open     slew 1,582, 305 and 204 pins at ss, tt and ff (worst the
                          diodes on wire6494's net, 8.542 ns at ss); capacitance
                          87, 7 and 4 pins (wire6494/X 453.1 fF)
   slack         open     setup -3.665 ns at ss on 440 endpoints (update_refill_reg
                          to tokens[234]_reg); recovery -0.791 ns at ss at one pin;
                          shift hold -0.120 ns at ff on 43 endpoints and -0.027 ns
                          at tt on one (port 4 receive registers)
   clocks        open     clock slew 210.6 ps at tt on 81 of 21,852 pins
                          (u_tx_select.bus_wdata[12]_reg/CLK); port skews pass
   ============  =======  ==========================================================

What did not happen
-------------------

The session that started the run ended while the sign-off command was still
running DRC and the mutants, so the run has no sign-off verdict, no
clock-stop check of its gate-level runs (``make clockstop_netlist``) and no
measured total time. With the crossing entries of ``de4ce46`` its verdict
could not have been better than SIGNOFF FAIL.
The build folder of the run stays at ``/var/cache/galeras_tsw/run6`` on the
machine that ran it, where ``make signoff`` would go on from the views.
