Routing, second pass: the PSFP stream table and the placer
==========================================================

The first full pass overflowed global routing most on the PSFP stream
table's nets (``runs/route_pass1.rst``). This pass changed the PSFP RTL twice
and tried the placer's modes, judging each placement by a global route of the
placed database before the clock-tree stage (``make judge``:
``flow/judge_route.tcl`` with the route stage's layers, 0.2 on every layer
and two extra iterations, the clock nets' non-default rules dropped, summed
by ``flow/congestion.py``). Every run was on 8 threads in a clean worktree;
none reached detailed routing.

RTL changes
-----------

- Commit ``9bf4461``: each stream increments its own passed and dropped
  counts, and selects its own register for a host read, so the stream
  multiplexers carry 57 bits a stream for updates and 32 for reads, where
  they carried 121 and 138. Synthesis: 104,984 cells, 21,668 flops.
- Commit ``55dad42``: each stream refills and charges its own token count
  from its own rate and burst, so no stream multiplexer or token broadcast
  crosses the table; only the frame bytes (18 bits) are broadcast. The read
  cycle's stream multiplexers of the update are gone. Synthesis: 109,346
  cells (6,033 buffers), 21,619 flops, 0.965 mm2, against 104,313 and 0.943
  mm2 at the freeze. The same commit puts soft blockages over the buffer
  pairs' data channels, whose mouths overflowed when the placer put logic in
  them (placements g and h below).

The bench passes 29 of 29 on both; the unit tests, the latency test, the
four-state run and the clock-stop check pass on ``55dad42``.

Placements
----------

.. table:: Placements judged by a global route of the placed database

   ===  ========  =====================================  =======  ==========  =========  ==========
   Run  RTL       Placer                                 Density  Wire (m)    Core WNS   Overflow
   ===  ========  =====================================  =======  ==========  =========  ==========
   p1   11c7a4a   routability (the first full pass)      0.50     9.55        -0.168     14,065
   a    9bf4461   routability, diverged (GPL-0324)       0.50     11.48       -0.578     33,365
   b    9bf4461   no routability mode                    0.50     8.19        -0.189     46,465
   c    9bf4461   no routability mode, 1 site padding    0.50     9.13        -0.316     32,941
   d    9bf4461   routability, 1 site padding            0.50     10.76       -0.382     28,036
   e    9bf4461   routability, global-router estimate    0.50     12.44       -0.479     83,912
   f    9bf4461   no routability mode                    0.38     9.28        -0.187     35,409
   g    9bf4461   routability                            0.38     11.08       -0.259     51,565
   h    55dad42   routability                            0.38     11.94       -1.216     48,851
   i    55dad42   routability, diverged (GPL-0324)       0.50     10.95       -0.750     17,537
   ===  ========  =====================================  =======  ==========  =========  ==========

Wire is the legalized half-perimeter length; core WNS is at ss_100C_1v60 on
placement estimates, before the clock trees; overflow is the global router's
total over met1 to met4.

- Without the routability mode (b, c, f) the placer packs the stream table to
  the target density and the centre overflows most: one square of 400 um
  held 9,929 in b and 11,880 in f, nearly all on ``tokens``, ``rate``,
  ``burst`` and the counters. This led to commit ``55dad42``.
- The routability mode with its own estimate (a, d, g) spreads the centre but
  lengthens the wires by 12 to 40%, and twice (a, i) its inflation diverged
  at the end and the placer went back to an iteration at an overflow near
  0.19.
- With the global router's estimate (e) the placer inflated the cells by 18%,
  and the wires and the overflow were the worst of all.
- At density 0.38 without channel blockages (g) transmission selection and
  the receive FIFOs were placed in the buffer pairs' data channels, and the
  squares at the channel mouths overflowed (6,818 at x 2,400 to 2,800 um, y
  800 to 1,200 um, and 3,296 at the west channel). With the blockages of
  commit ``55dad42`` (h) the east channel's square fell to 751, and the
  overflow moved north, below GCL (13,426 at x 2,400 to 2,800 um, y 1,200 to
  1,600 um).

Placement i is the best of this RTL, and no placement beat p1. Its overflow
lies in the north-east, between GCL and BUF2, on transmission selection's time
and base-time registers and the FDB's age and valid bits; the stream table no
longer appears among the worst nets.

Placement i through global routing
----------------------------------

Placement i went through the clock-tree stage and the route stage of the
flow. After the tree and repair at both corners, the core misses setup by
0.551 ns on 13 endpoints at ss, one core endpoint misses hold by 0.205 ns at
ff, and shift hold is +0.096 ns. Global routing after the tree::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1           1240217        725779           58.52%            12 /  1 / 6879
   met2           1118664        587591           52.53%             1 /  8 / 8492
   met3            842639        470736           55.86%             7 /  1 / 3370
   met4            513260        192332           37.47%             1 /  5 / 2573

The total, 21,314, is the first pass's 22,083 in a different place: summed in
squares of 400 um (north at the top), half of it lies in two squares below GCL
and west of BUF2::

      416      0      0      0      0      0      0     29      0
        2      8      2      0      0    394   3318     20      0
        0      0     26     33     42    954   7124   3179     91
       43    158    249    467    111    256    820    941     35
       32    265    222    281     57      7     41    181      0
        3     12      4     15      4    170    704    117      0

The worst nets there are ``u_tx_select`` ``base_time``, ``time_ns``,
``time_set_low`` and the clock trees of its gated base-time registers, and
``u_fdb`` ``entry_age``, ``entry_static`` and ``entry_valid``. With that
overflow the pass stopped before detailed routing.

Clock insertion and skew on that database (``tests/clocks``), in ns:

.. table:: Insertion and global skew per clock

   ======  ================  ================  ==========
   Clock   ss_100C_1v60      ff_n40C_1v95      Limit
   ======  ================  ================  ==========
   core    7.503, 1.581      2.891, 0.591      3.5, 0.6
   host    5.891, 2.029      2.319, 0.894      3.5, 0.6
   rx0-5   2.975-4.543,      1.141-1.786,      3.0, 0.5
           0.145-0.878       0.068-0.352
   tx0-5   2.038-3.521,      0.761-1.259,      3.0, 0.5
           0.094-0.314       0.032-0.088
   ======  ================  ================  ==========

At ss only rx0, tx1, tx2 and tx3 meet both limits; at ff every clock but host
does. The latest core sinks are PSFP registers and the latest host sinks are
pass-through registers at the corridor's east end.

On that globally routed database the floorplan check fails two of its rules:
utilization is 49.1%, over the 49% that the floorplan's 45% and the repair
allowance of 4 points give, and 160 of 1,558 pass-through cells lie outside
the corridor.

Placement j: port buffers and SRAM obstructions
------------------------------------------------

The whole sign-off run (``runs/signoff_pass1.rst``) found 374 ports that meet
logic directly and wires that touch the SRAMs' inner met1, so commit
``2120f4a`` puts a ``buf_4`` on every input but the clocks and on every output
(374 and 337), and routing obstructions on met1 and met2 over each SRAM's
whole outline. With placement i's floorplan and settings, placement j judged at
18,450 of overflow with the core at -1.161 ns (52 endpoints) before the
tree; the floorplan check, the scan shift through all 16 chains and the
sign-off early checks pass on it. Through the clock-tree stage the core
misses setup by 0.524 ns on 11 endpoints at ss, and hold is +0.100 ns in
functional and +0.091 ns in shift mode at ff. Global routing after the tree
left 23,139 of overflow (met1 7,637, met2 8,728, met3 3,962, met4 2,812), and
on the global-route wires the core misses by 7.10 ns on 1,618 endpoints.

The corridor join took in only repeaters that lay inside the fence, so the
hold delay cells that repair put just below it stayed out (all 160 cells
outside on placement i are ``dlygate4sd3_1``). The join now takes delay cells
outside the fence too, and legalization moves them in. With that, the
clock-tree stage of placement j passes the floorplan check's corridor rule
(2,018 pass-through cells, none outside) and fails only utilization (49.1%);
core setup after repair is -0.524 ns on 11 endpoints, hold +0.100 ns, shift
hold +0.081 ns.

A placement with a soft blockage over the pocket east of GCL and above BUF2
was started to keep transmission selection out of it; its global placement
had not converged after 3,700 iterations (overflow 0.26, wire length rising
past 36 m), and it was stopped. A placement with a row channel of 200 um in
place of 80 (the buffer pairs 117 um lower, the port band 436 um high), to
widen the 85 um gap between BUF2 and the FDB row through which the pocket's
wires pass, ended the same way: its routability stage reached 1.290 on the
placer's estimate, against 1.473 for i, but afterwards the overflow stayed
near 0.26 and the wire length passed 49 m by iteration 2,900, and it was
stopped. Both runs left the placer less free area than i; why it did not
converge after its routability stage was not found.
