Clean-clone make signoff of commit dc486ea
==========================================

``make signoff NUM_THREADS=8`` ran in a clean clone of commit ``dc486ea``
with an empty ``build/`` (a link to a folder under ``/var/cache``), started
at 13:39:43. It rebuilt every stage to the GDS, the timing reports, the
unit tests and the project's checks on the final database, then ran
``signoff run signoff/galeras_tsw.toml -j 6 --record``. The flow is the
fourth pass's (``runs/route_pass4.rst``): 15 extra global-route
iterations, the centre blockage, two detailed-route iterations, and the
scan pattern that keeps chains off a synchronizer's first stage.

Stage times
-----------

.. table:: Stage times of the clean-clone run

   =====================  ==========  =========
   Stage                  Written     Minutes
   =====================  ==========  =========
   synth                  13:42:43    3.0
   floorplan              13:43:07    0.4
   pdn                    13:43:28    0.4
   global                 13:48:10    4.7
   place                  13:52:39    4.5
   cts (3 parts)          14:00:54    8.3
   route                  14:17:40    16.8
   detail (final.odb)     15:14:26    56.8
   GDS                    15:15:14    0.8
   timing reports (4)     15:23:18    8.1
   =====================  ==========  =========

Synthesis to the final database took 1 h 35 min; the clone of commit
``441f6f1``, without the centre blockage, took 2 h 52 min beside more runs
(``runs/route_pass4.rst``).
The detailed-route stage's own global route took 11.2 minutes, its first
iteration 20.3 and its second 18.1. The unit tests, the scan, clock and
floorplan checks followed, and the sign-off command started at 15:38.

The sign-off command was killed at 16:18 by the kernel's out-of-memory
killer, 40 minutes in, after an 8-thread detailed route had been started
beside it (``runs/route_pass5.rst``)::

   Out of memory: Killed process 17850 (python3) total-vm:18598000kB, anon-rss:14382684kB
   make signoff: 9485 s, exit 1

So ``--record`` wrote nothing, and the whole time of ``make signoff`` is
not one measured figure. The checks that had not ended were run again
alone in the same clone at 17:21 with ``signoff run
signoff/galeras_tsw.toml -j 6 --only ... --out build/signoff/rest``:
3,779 s (1 h 3 min). The build and the project's checks took 1 h 58 min,
so a whole ``make signoff`` on this machine, with the sign-off alone on
it, takes about 3 h 40 min (1 h 58 min, then 40 and 63 minutes of
sign-off): a sum of parts, not one measured figure, and somewhat more
than one run would take, since the checks that were running at the kill
started again.

Project checks on the final database
------------------------------------

The unit tests passed; the scan shift passed through all 16 chains; the
floorplan check passed every rule (utilization 48.7% of the core, die
3,243.5 by 2,317.4 um, 1.400:1, 16 chains holding 21,619 of 21,619
registers); the clock-stop check passed (12 stops in 35,297 core cycles).
``tests/clocks`` failed, on the extracted wires of ``make reports``
(insertion and skew in ns):

.. table:: Insertion and skew of the routed trees

   ======  ============  ============  ============
   Clock   ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
   ======  ============  ============  ============
   core    6.770, 1.459  3.482, 0.732  2.441, 0.550
   host    6.094, 2.232  3.072, 0.830  2.184, 0.783
   rx0     2.326, 0.237  1.362, 0.097  0.837, 0.067
   rx1     2.323, 0.272  1.329, 0.118  0.833, 0.077
   rx2     2.514, 0.265  1.428, 0.106  0.893, 0.075
   rx3     2.581, 0.254  1.500, 0.120  0.943, 0.081
   rx4     3.000, 0.165  1.702, 0.135  1.093, 0.083
   rx5     3.335, 0.428  1.884, 0.193  1.190, 0.131
   tx0     2.497, 0.438  1.454, 0.215  0.899, 0.141
   tx1     2.112, 0.198  1.198, 0.078  0.752, 0.050
   tx2     1.941, 0.045  1.092, 0.023  0.714, 0.023
   tx3     2.011, 0.148  1.123, 0.040  0.722, 0.030
   tx4     2.233, 0.086  1.273, 0.034  0.801, 0.016
   tx5     2.460, 0.046  1.452, 0.026  0.910, 0.026
   ======  ============  ============  ============

Limits are 3.5 and 0.6 ns for core and host, 3.0 and 0.5 ns for the port
clocks. At ss core and host fail both and rx5 fails insertion; at tt core
and host fail skew; at ff host fails skew. Against the clone of
``441f6f1`` the core's ss insertion fell from 8.219 to 6.770 ns and host's
from 7.655 to 6.094 ns, on a route that left fewer violations (47,563
against 54,010).

``make reports`` on the extracted wires: the core misses setup at ss by
9.708 ns on 2,066 endpoints (TNS -2,488.9 ns), host by 1.582 ns on one;
hold at ff misses by 0.176 ns (core, 33 endpoints) and 0.088 ns (host);
shift-mode hold by 0.148 ns at ss and 0.176 ns at ff.

Sign-off checks
---------------

In the first run, before it was killed: design, size, structure, bench
(29 of 29), equiv, coverage, placement, grid, crossings (7 of 7: the
chains no longer end on a synchronizer's first stage), power (16 of 16),
gatesim (24 of 24), macros, parasitics, corners and ir passed; lock,
frozen and rebuilt had nothing to judge (the clone has no locked copies
beside it, and ``signoff lock`` passes in the project's checkout). IR
drop is 0.74% on both rails::

   VDD: Worstcase IR drop: 1.33e-02 V   Percentage drop  : 0.74 %
   VSS: Worstcase IR drop: 1.34e-02 V   Percentage drop  : 0.74 %

Three checks failed, in the tool's own lines (shortened to the worst
items)::

   OPEN  antenna      0 of 1 items passed, 1182 s
         fail nets: 2788 nets break an antenna rule: _000000_ on met4 at gate_ok[33]_reg/D
         (ratio 3838.89, at most 2775.60), ...
   OPEN  electrical   7 of 19 items passed, 1764 s
         fail slew/func/ss_100C_1v60: 13501 pins over; worst fanout_1605/A 28.93 ns (at most 1.5)
         fail capacitance/func/ss_100C_1v60: 1995 pins over; worst _102335_/Y 877.9 fF (at most 209.7)
         fail slew/func/tt_025C_1v80: 1027 pins over; worst fanout_1605/A 17.74 ns (at most 1.5)
         fail slew/func/ff_n40C_1v95: 566 pins over; worst fanout_1605/A 12.28 ns (at most 1.5)
   OPEN  slack        34 of 42 items passed, 1768 s
         fail setup/func/ss_100C_1v60: -9.7223 ns (at least 0), u_header_stage.u_psfp.tokens[149]_reg/Q
         to u_header_stage.u_psfp.tokens[147]_reg/D; 2051 of 46940 endpoints miss, by 2491 ns in all
         fail setup/func/tt_025C_1v80: -1.4341 ns (at least 0), u_header_stage.u_psfp.tokens[149]_reg/Q
         to u_header_stage.u_psfp.tokens[135]_reg/D; 25 of 46940 endpoints miss, by 31.87 ns in all
         fail hold/func/ff_n40C_1v95: -0.16336 ns (at least 0), u_tx_select.gcl_wdata[16]_reg/Q to
         u_tx_select.u_gcl.u_macro/din0[16]; 32 of 46723 endpoints miss, by 3.492 ns in all
         fail hold/func/tt_025C_1v80: -0.20605 ns (at least 0), u_tx_select.gcl_wdata[16]_reg/Q to
         u_tx_select.u_gcl.u_macro/din0[16]; 30 of 46723 endpoints miss, by 4.173 ns in all
         fail hold/func/ss_100C_1v60: -0.13319 ns (at least 0), u_tx_select.gcl_wdata[8]_reg/Q to
         u_tx_select.u_gcl.u_macro/din0[8]; 15 of 46723 endpoints miss, by 1.32 ns in all

The shift mode repeats the functional figures for slew, capacitance and
hold. Electrical has no port-buffer item left: every port is buffered. The
hold misses are into the gate control list SRAM's data inputs, at every
corner.

Checks of the second run
------------------------

``--only mutants,rtl,routing,drc,lvs,clocks,sdc,constrained,exceptions,levels,goals,faults,record``
ran from 17:21 to 18:24. mutants (the same six survivors as in
``doc/verification.rst``), rtl, exceptions, constrained and sdc passed;
levels and faults had nothing to judge. Clocks, routing, drc and lvs
failed, in the tool's own lines (shortened; the "[open: ...]" notes, which
quote ``signoff/pending``, are left out)::

   OPEN  clocks       42 of 49 items passed, 1574 s
         fail port_skew/func/ss_100C_1v60/core: 0.67311 ns (at most 0.5), cfg_wdata[24]_reg/CLK at 5.155,
         mean 5.828; 4 of 18 port registers over
         fail port_skew/func/ss_100C_1v60/host: 1.738 ns (at most 0.6), hc_wdata[29]_reg/CLK at 3.675,
         mean 5.413; 81 of 630 port registers over
         fail slew/func/tt_025C_1v80: 620.21 ps (at most 150), u_header_stage.u_fdb.capture_low[3]_reg/CLK;
         215 of 21625 pins over
         fail port_skew/func/tt_025C_1v80/host: 0.9842 ns (at most 0.6), ...; 81 of 630 port registers over
         fail port_skew/func/ff_n40C_1v95/host: 0.61592 ns (at most 0.6), ...; 62 of 630 port registers over
         fail port_skew/shift/ss_100C_1v60/test: 1.2629 ns (at most 1.2), hc_wdata[29]_reg/CLK at 4.931,
         mean 6.193; 70 of 726 port registers over
   OPEN  lvs          9 of 11 items passed, 1980 s
         fail macro/sky130_sram_2kbyte_1rw1r_32x512_8: 17 faults at the macro's edge: a wire touches its
         inner met1 at (635.44, 837.25), ...
         fail shorts: 4868 shorts: VDD [_085726_/VPB (2288.50, 379.44)] with VSS [_085726_/VNB (2288.50, 379.44)] ...
   OPEN  routing      4 of 19 items passed, 2288 s
         fail rules/Metal_Spacing/met1: 8600 in .../routing/violations.txt
         fail rules/Metal_Spacing/met2: 1754 in .../routing/violations.txt
         fail rules/Metal_Spacing/met3: 2601 in .../routing/violations.txt
         fail rules/Short/met1: 20789 in .../routing/violations.txt
         fail rules/Short/met2: 3085 in .../routing/violations.txt
         and 3 more in report.json
   OPEN  drc          3 of 15 items passed, 3760 s
         fail rule/m1.2: 8433 of 'm1.2 : min. m1 spacing : 0.14um'
         fail rule/m3.2: 2504 of 'm3.2 : min. m3 spacing : 0.3um'
         fail rule/m2.2: 1898 of 'm2.2 : min. m2 spacing : 0.14um'
         fail rule/m1.7: 176 of 'm1.7 : min. m1 with holes area : 0.14um²'
         fail rule/ct.2: 93 of 'ct.2 : min. mcon spacing : 0.19um'
         (and m2.7 22, m1.1 20, m4.2 17, m3.7 16, m3.1 10, via.2 4, via3.1_b 2)

The routing check's list holds 40,105 markers: met1 shorts 20,789, metal
spacing 13,004, met2 shorts 3,085, met3 2,625, met4 491, cut faults 91 and
min-hole faults 20. Against pass 1 (96,972 shorts; m1.2 22,974) every
class named there fell, and LVS no longer finds 11,179 wires against the
SRAMs' inner met1, only 17 at one 2 kbyte SRAM's edge.

Two checks failed for reasons of the split run or of the record::

   ERROR goals        0 of 1 items passed, 0 s
         error bench_decision_cycles: this run measured no figure bench_decision_cycles; ...
   FAIL  record       5 of 6 items passed, 0 s
         fail wire_length_um: 1.1372e+07, recorded as 1.2851e+07 (within 2.57e+05)

The goal's figure comes from the bench, which ran (and passed, 29 of 29)
in the first run, so the second run could not judge it. The record check
compares with ``runs/signoff.csv``, written by the whole run of pass 1:
this route is 11.37 m long against its 12.85 m. Neither run wrote a new
row (the first was killed before it could, and an ``--only`` run is no
sign-off), so the record stays that of pass 1 until a whole run with
``--record`` ends.

Over the two runs, 20 checks passed, the 7 that rest on routed wires
failed (routing, antenna, drc, lvs, slack, clocks, electrical), and goals
and record failed as above. It is not a sign-off: the command judged no
single run whole.
