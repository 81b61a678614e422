Routing, first full pass
========================

The placement at density 0.50 with the 300 um corridor
(``runs/place_spread.rst``) was routed by the flow of the commits that follow
it, in a clean worktree on 8 threads. The aim of this pass is a routed and
streamed block for a whole sign-off run, however dirty, so the routing stages
were cut to fit the session where they did not converge.

Global route
------------

With 0.2 on every layer and up to 10 extra iterations, the router gave up
the clock nets' non-default rules a few nets at a time (``GRT-0273``), each
time after another round of extra iterations, and had done so 49 times in 15
minutes. The flow now drops the rules from all 747 such nets first. The global
route then took under two minutes::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1           1225717        647628           52.84%             7 /  2 / 5261
   met2           1108959        525876           47.42%             1 / 10 / 7836
   met3            833317        437780           52.53%             4 /  1 / 5058
   met4            509783        176994           34.72%             1 /  5 / 3928
   Total          3677776       1788278           48.62%            13 / 18 / 22083

The overflow of the final congestion report, summed in squares of 400 um,
still lies around the PSFP stream table and the receive ports::

       63      0      0      0      0      0      0     55      0
        3     76      2      0    108     21      0      1      0
        0    116   1240   3966   1101    877    204      0      0
       10   1706   2928   2583    325    248    522    724      0
        3    231    875    135     98    346    795    884      0
        0     14      8     98    742     67     36      0      0

On the global-route wires the core misses setup by 5.99 ns (1,355
endpoints, TNS -1,632 ns) and the crossing bounds by 3.77 ns (84 paths), from
detours through the congested centre; hold is +0.063 ns at ff. Repair on
these wires was left out (``route_repair``), because each incremental route
repeats the extra iterations.

Antennas
--------

``repair_antennas`` found 5,307 nets over the ratio. Its jumpers mended 1,838
and its diodes for the other 3,949 could not be legalized in the congested
centre (``DPL-0036``), which stopped the stage. With jumpers alone four more
rounds mended 11 nets at 3 to 4 minutes each, so the flow makes one round.
The 3,938 nets left go to the detailed route unmended.

Detailed route
--------------

The detailed router refused the overflowing guides (``DRT-0352``, ``Input
route guides are congested``) after eight minutes of pin access, and again
with the stored congestion map cleared. It accepts them when the global route
is made in its own session with congestion allowed, so the detailed-route
stage now does that. Its first iteration then counted 75,484 violations at
40%, after 18 minutes, so the stage was set to stop early. The first
iteration took about an hour on 8 threads and ended with 317,186 violations,
most of them shorts on met1::

   Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
   Cut Spacing          0    275      0     10      0     81      0     72      0
   Metal Spacing        0      0  27138      0  14037      0  10917      0   1007
   Min Hole             0      0     70      0      0      0      0      0      0
   Recheck            104      0   7448      0   4318      0   3798      0   1379
   Short                0     18 164148    328  50350    255  25104    294   6034
   Total wire length = 12881188 um.
   Total number of vias = 1273995.

The detailed router's ``-droute_end_iter 1`` runs a second iteration as well,
which took 53 minutes and left 268,906 violations::

   Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
   Cut Spacing        398      0     12      0     65      0      0      0
   Metal Spacing        0  28960      0  11348      0   7910      0    800
   Short                0 162248     91  41682     30  12484     50   2772
   Total wire length = 12851363 um.

The antenna check on the routed wires found 3,505 nets (5,379 pins) over the
ratio. Fill placed 356,428 cells, and ``final.odb``, ``final.def`` and a
277 MB ``final.gds`` (735 top pin shapes copied to the drawing layers) were
written. A route this far from clean cannot be repaired by more iterations;
the placement has to change first (the PSFP stream table and the receive
ports). A whole sign-off run is not part of this record.

Checks on the databases of this pass
------------------------------------

The floorplan check on ``route.odb`` first stopped after 17 rules
(``FLW-0004``, no pass-through cells found): its trace of the pass-through
bus followed registers, buffers and inverters only, and hold repair had put
delay cells on the bus inputs. With delay cells counted as repeaters
(``is_repeater`` in ``flow/common.tcl``) it ran to the end and passed 23 of 24
rules, with cells, taps and macros at 48.8% of the core after the trees,
repair and jumpers::

   FAIL corridor_contents: 1290 pass-through cells, 265 of them outside, 0 other cells inside

The same trace let the corridor fence leave out the 265 delay cells that hold
repair put on the bus, so they were legalized outside the corridor. The
flow's corridor join now takes them in as well; that was not rerun here.

The scan shift simulation (``tests/scan``) on ``route.odb``, after the
trees, both hold repairs and the antenna jumpers, passed all 16 chains.

The clock script on ``cts.odb`` with estimated wires::

   corner        clock  min    mean   max    skew
   ss_100C_1v60  core   5.473  6.207  6.932  1.459
   ss_100C_1v60  host   3.931  5.369  5.976  2.044
   tt_025C_1v80  core   3.097  3.538  3.939  0.842
   tt_025C_1v80  host   2.161  3.074  3.432  1.271
   ff_n40C_1v95  core   2.110  2.422  2.702  0.593
   ff_n40C_1v95  host   1.454  2.109  2.355  0.901

The port clocks reach 2.8 to 4.8 ns of insertion and 0.08 to 0.96 ns of
skew at ss. Every clock fails at ss, and only the core passes at ff.

The sign-off command's logic group ran on this pass's ``cts.odb`` and
``synth.v`` through a temporary copy of the configuration that named them,
as a preview and not as a sign-off run: size, structure (with the six
lockup latches listed), equivalence of the netlist with the synthesized one,
crossings in both modes, and the comparison of the netlist with the RTL of
commit 11c7a4a (2,974 s), passed. The last shows that the RTL rewritten for
Icarus is the logic that was laid out.

Sign-off checks on the final database
-------------------------------------

The sign-off command's placement, macros and grid checks ran on this
``final.odb`` (``--only placement,macros,grid``, so not a sign-off run) and
passed: 4 of 4, 11 of 11 and 7 of 7 items. Its figures: 119,778 placed cells
(fill, decap and taps aside) in 1.355 mm2, macros 2.092 mm2, core 3,192.4 by
2,265.8 um (7.233 mm2), die 3,232.9 by 2,309.3 um (7.466 mm2), utilization
48.8%. Its antenna check failed on the same 3,505 nets that the flow
counted::

   fail nets: 3505 nets break an antenna rule: _000004_ on met1 at end_bytes[0]_reg/D (ratio 481.61, at most 400.00), ...

Its routing, sdc, constrained, exceptions and slack checks were started on
the same database and had not ended when this record was written.
