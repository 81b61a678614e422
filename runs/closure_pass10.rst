Run of the repair rounds and leaf spans, and diodes in the ECO
==============================================================

This session ran ``make signoff`` on 8 threads in a clean clone of the
project, with the two changes of the last session that had been judged only
on release 1.0's databases: the route stage's repair rounds on the global
route's wires (``6a9be7c``) and clock leaves bounded by span (``535a319``).
Beside it, scratch sessions on release 1.0's ECO databases (4 threads each,
so 12 threads ran for most of the run) tried four ways to leave fewer nets
over the antenna ratio after the ECO, and one of them went into the run
before its ECO stage began.

The run
-------

A clean clone of ``07748f5`` with an empty build folder started ``make
signoff`` on 8 threads at 21:58 UTC. Two commits were pulled into the clone
while it ran, each before the first stage that reads the file it changes:

- ``aeabab6`` at 22:30, during the route stage: ``flow/views.tcl`` and
  ``doc/integration.rst`` (the timing models without the inputs' driving
  cell, below). Only ``make views`` reads that script.
- ``58cfd80`` at 22:55, during the detailed stage: ``flow/eco.tcl`` (diodes
  in the ECO's antenna round, below). Only the ECO stage reads it, and its
  stamp, written at 23:35, holds that file's content.

Every stage thus ran on the same inputs as in a clean clone of
``58cfd80``; such a clone was not run separately.

.. table:: Stages of the run (8 threads)

   ====================================  ==========================================
   Figure                                Value
   ====================================  ==========================================
   synthesis to the clock trees          18 minutes (21:58 to 22:16)
   clock trees                           core 513 leaves, 17,941 sinks 3.171 to
                                         3.898 ns, skew 0.727 ns; host 36 leaves,
                                         skew 0.421 ns (tree stage, ss, placement
                                         estimate); setup -0.227 ns, hold 0.100 ns
                                         after its repair
   route stage                           34 min; overflow 1,119, 1,113, 1,095 after
                                         the global route and each repair round;
                                         core -2.834, -1.319, -0.943 ns (TNS
                                         -8.155 ns, 155 endpoints), hold -0.177 ns
   antenna round on the global route     1,487 jumpers on 1,255 nets, 11,020 diodes
   detailed route                        79,181, 36,521, 33,201, 4,515, 270, 12, 7,
                                         6, 6, 0 violations; 44 min (22:50 to
                                         23:35)
   antennas on the routed wires          641 nets (``check_antennas``)
   ECO, extracted wires before it        core setup -1.718 ns, TNS -246.0 ns on
                                         652 endpoints; hold -0.420 ns
   ECO, functional session               481 slew and 75 capacitance violations:
                                         312 cells resized, 50 buffers; 596 setup
                                         endpoints: 464 cells resized, 13 cloned,
                                         85 pin swaps, -1.735 to -1.123 ns with 18
                                         endpoints left; hold repair on 226
                                         endpoints (258 buffers), -0.420 to 0.050 ns
   ECO, shift session                    1,092 cells new, resized or moved, 3,113
                                         nets touched
   ECO route                             jumper round 2,703 then 1,792 nets, 1,222
                                         jumpers, 6,256 diodes (839 in the corridor
                                         group), none left unplaced; detailed route
                                         78,779, 35,907, 33,454, 4,314, 349, 54,
                                         20, 19, 19, 0 violations in 37 min 45 s;
                                         433 nets over the antenna ratio
   ``make reports``, functional, ss      setup -3.106 ns, TNS -249.8 ns
   ``make reports``, ff                  hold -0.005 ns functional, -0.170 ns shift
   whole run                             13,701 s (3 h 48 min), exit 1 (sign-off
                                         open, ``tests/clocks`` fails at ss)
   ====================================  ==========================================

The sign-off command's run ended::

   SIGNOFF OPEN galeras_tsw (not signed off): 24 passed; open: antenna, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

(the clone lies outside the project's folder, so ``lock`` had nothing to
compare there; ``signoff lock`` passes in the project).

.. table:: Sign-off classes, release 1.0 against this run

   ==========  =========================================  ===========================================
   Class       461d378, release 1.0                       58cfd80, this run
   ==========  =========================================  ===========================================
   antenna     1,052 nets                                 433 nets (``_009030_`` on met2 at
                                                          ``u_header_stage.local_rdata[4]_reg/D``,
                                                          ratio 653 against 400)
   slack       setup -2.913 ns ss on 782 endpoints, TNS   setup -3.137 ns ss on 534 endpoints, TNS
               -499.2 ns; hold -0.921 ns ss, -0.832 tt,   -255.4 ns (``u_header_stage.u_fdb.flag_way_reg``
               -0.426 ff into                             to ``entry_valid[229]_reg``); functional hold
               ``u_tx_select.bus_wdata[10]_reg/SCD``;     passes at ss, -0.0001 ns tt (1 endpoint),
               pulse width -0.443 ns                      -0.034 ns ff (14, ``g_port[1].u_tx_fifo``);
                                                          shift hold -0.054 ns ss (1), -0.180 ns tt
                                                          (65), -0.206 ns ff (162), worst
                                                          ``g_port[3].u_rx_fifo.entries[124]_reg`` to
                                                          ``g_rx_port[3].u_rx_port.hdr_tag[13]_reg/D``;
                                                          output hold in shift mode -0.028 ns at
                                                          ``pt_rd_out[3]`` (tt 4, ff 6); pulse width
                                                          passes
   clocks      clock slew 2,717.7 ps tt on 889 pins;      clock slew 260.2 ps tt on 657 pins
               core port skew 0.654 ns ss                 (``u_header_stage.u_psfp.max_sdu[56]_reg/CLK``);
                                                          core port skew 0.558 ns ss
                                                          (``cfg_wdata[10]_reg``, 2 of 18 registers)
   electrical  3,015 slew and 323 capacitance pins, ss    2,211 slew pins (worst 5.936 ns at
                                                          ``g_port[2].u_mii_rx.rxd_in[2]_reg/D``) and
                                                          164 capacitance pins (692.2 fF at
                                                          ``_150942_/X`` against 353.4 fF) at ss;
                                                          394 and 12 at tt, 199 and 2 at ff
   ir, power   0.68% (12.2 mV), 146.6 mW                  VDD 0.65% (11.7 mV), VSS 0.68%; 146.8 mW
   others      24 pass                                    24 pass, among them routing, drc, lvs,
                                                          equiv, gatesim and the test port skew
   ==========  =========================================  ===========================================

The leaf span of ``535a319`` removed the leaf that spanned 1.3 mm: the
clock slew fell to a tenth, the pulse-width miss and the functional hold
misses at ss behind that leaf are gone, and ``tests/clocks`` now fails only
the core at ss. The repair rounds of ``6a9be7c`` took setup on the detailed
stage's extracted wires from -3.878 (``152cc32``) to -1.718 ns, and the
ECO's functional session to -1.123 ns on those wires with 18 endpoints
left; but the ECO routes every net again, and on the new wires the worst
path is -3.137 ns. Its net ``_072591_`` (the ``nand3_2`` ``_137229_``)
spans 365 by 6 um between 11 pins but carries 418 fF at ss on the ECO's
route, with 5.2 ns of slew; the same endpoint was the worst of release 1.0.
The worst slew pin has one cause that this run shows plainly: the port 2
receive registers ``g_port[2].u_mii_rx.rxd_in[*]_reg`` stand at x = 552 to
582 um, and their pins ``mii2_rxd[*]`` at x = 1,552 to 1,575 um on the south
edge, so a ``clkbuf_1`` beside each pin drives 1 mm of wire. The floorplan
rule ``port_order`` checks the pins' order, not where each port's slice
stands.

Project checks on the final database:

* ``tests/scan``: 16 of 16 chains shift, 21,635 registers on chains.
* ``tests/clocks``: fails at ss on the core alone: insertion 3.453 to
  4.752 ns (mean 3.858), skew 1.299 ns (latest
  ``u_header_stage.u_fdb.capture_high[14]_reg``). Host 2.162 and 0.388 ns;
  the port clocks at most 2.455 ns (rx5) and 0.376 ns of skew (rx2); rx3
  0.358 ns, against 0.938 on release 1.0. At tt (on the placement
  estimate, no typical SPEF yet) every clock passes, core 2.302 and 0.448 ns; at ff every clock
  passes, core 1.751 and 0.450 ns (1.252 ns of skew on release 1.0).
* ``tests/resets``: all 13,527 asynchronous reset pins timed and met. Worst
  recovery at ss: core 3.515 ns (``u_header_stage_reset``), host 15.702,
  rx 35.802 (rx1), tx 35.798 (tx3); worst removal at ff: core 0.091 ns
  (``g_port[3].u_rx_fifo_rd_reset``), host 0.352, rx 0.127 (rx5), tx 0.084
  (tx5). The core reset's latest arrival is 7.869 ns after its launching
  clock pin at ss.
* ``tests/floorplan``: 33 rules pass; ``corridor_contents`` with 1,548
  pass-through cells and no other cell in the fence; 48.6% utilization.
* The clock-stop check, on the RTL and on the final netlist from each of the
  sign-off's four gate-level starts: 12 stops in 35,297 core cycles, no
  corrupted frame with a good FCS, no frame lost at another port, 7 of 7
  first frames forwarded.
* ``make views``: GDS, abstract LEF, Liberty at ss, tt and ff (core_clk arc
  3.170, 1.787 and 1.199 ns), both netlists (136,643 instances without
  supplies), SPEF at each corner and both modes' SDC, each read back.

``runs/signoff.csv`` holds the run's figures (``--record``).

Antennas after the ECO
----------------------

Release 1.0's ECO left 1,052 nets over the antenna ratio, where its detailed
stage had left 662: the ECO removes every signal wire and routes the block
again with a round of jumpers alone. ``check_antennas`` on release 1.0's ECO
database counts the same 1,052 nets as the sign-off command. Three ways were
tried first, each on a copy of release 1.0's databases in a scratch folder with
the stage's own script, 4 threads:

1. Route the touched nets alone. The shift session's snapshot gave 4,323
   cells new, resized or moved and 10,084 nets touched; the nets of every
   cell within three sites of a changed one in its row added 6,103, and
   15,467 wires were removed. The global route ended with an overflow of
   811; the detailed router's pin access then stopped at
   ``hc_wdata[10]_reg/RESET_B`` (DRT-1231, a pin without an access point) on
   a net that had kept its wire, as it had at
   ``u_tx_select.base_time[119]_reg/RESET_B`` on ``f93acff``'s database.
2. Diodes on the routed wires of the ECO database, then the detailed router
   again, as the stock flow does after its route. ``repair_antennas`` found
   1,939 violations with its 30% margin and put in 1,242 diodes; its
   legalizer could not place 18 (DPL-0036): 11 on ``tie_GCL_hi``, the tie
   net of the GCL SRAM's unused port, whose pins sit at the core's
   north-east corner 400 um from its tie cell, and 7 on ``net4490``, a
   pass-through net in the corridor fence. With the fence admitting other
   cells during the repair, those 18 removed, the new diodes over the fence
   joined to its group and set from FIRM to PLACED (four straddled its
   southern edge), the legalizer moved them at most 14.2 um. The detailed
   router then stopped in its first iteration at
   ``u_tx_select.g_port[2].following_gates[2]_reg/RESET_B`` (DRT-1231), a
   register that no diode had moved.
3. Diodes as well as jumpers on the ECO's own global route, before its
   detailed route, with the same handling of the fence and of unplaced
   diodes, and the new diodes legalized under an incremental global route.
   On release 1.0's ECO database: 1,813 nets after the jumpers, 6,490
   diodes, none unplaced, 820 joined to the corridor group, at most 3.6 um
   of legalization. The detailed route went 79,307, 36,912, 32,729,
   3,716, 247, 79, 16, 12, 8, 8, 0 in 1 h 12 min on 4 threads, and
   ``check_antennas`` then found 446 nets over the ratio, against 1,052.

The third went into the run (``58cfd80``), where it left 433 nets. The
first two are not in the flow; the cause of DRT-1231 beside kept wires was
not found.

A fourth trial removed the detailed stage's diodes before the ECO's round,
since ``repair_antennas`` skips every net that already has a diode
(GRT-0243). On the same database the round then put in 10,762 diodes, the
route converged, and 602 nets stayed over the ratio, more than the 446 of
the third way, so the change was not kept.

Views without the driving cell
------------------------------

``write_timing_model`` counts the constraints' ``set_driving_cell`` (buf_2
on every input, clock pins included) into every arc from an input, where
the chip's own drivers come on top of the model. ``flow/views.tcl`` now
reads the constraints with that command held back, writes the models, and
applies it before it writes the SDC. On release 1.0's final database at ss,
the core_clk arc's first value fell from 3.390 to 3.276 ns, host_clk from
1.709 to 1.584 ns, and mii0_rx_clk from 1.683 to 1.563 ns. OpenSTA's
``set_drive 0`` after the driving cell changed nothing (3.390 ns), since the
cell takes precedence. The written SDC keeps the driving cells; one port
budget's reference pin (``scan_in[2]``, rx2) differs from release 1.0's SDC,
since the pins' arrivals shift by slightly different amounts.

What did not happen
-------------------

* No second ECO round (``ECO_ROUNDS=2``) was run: after the run there was
  no time left in the session for its route and a sign-off.
* The causes found here were not acted on: the port 2 receive slice placed
  1 mm from its pins, the ``nand3_2`` net of the worst setup path, the tie
  net of the GCL SRAM's unused port (one tie cell 400 um from pins at the
  core's corner), and the core's insertion at ss.
* ``signoff run --release`` was not run on this build.
