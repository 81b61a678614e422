Routing, fourth pass: the global router's iterations
=====================================================

The third pass left placement l with 20,013 of overflow in a global route
with met1 to met4 derated by 0.45, 0.35, 0.2 and 0.1 and two extra
iterations, mostly horizontal in the centre, and its detailed route did not
converge (``runs/route_pass3.rst``). This pass tried the global router's
own options on l's databases, two placement changes, and ran ``make
signoff`` from a clean clone. Every run was built under ``/var/cache`` in a
worktree or clone of its own; thread counts are given with each.

Global router
-------------

Extra iterations. A global route of l's placed database (the clean-clone
run of ``runs/route_pass3.rst``, commit ``19c87b9``) with the flow's
derating and up to 30 extra iterations, on 4 threads, wrote its congestion
report every fifth iteration:

.. table:: Overflow of l's placed database by extra iterations

   ==========  ==========  =================================================
   Iterations  Overflow    Where
   ==========  ==========  =================================================
   2           20,013      the centre (``runs/route_pass3.rst``)
   5           12,626
   10          4,034
   15          1,952       925 in the square at x 1,600 to 2,000 um, y 800
                           to 1,200 um (the PSFP table), 373 and 248 north
                           of it
   20          2,371
   25          3,597
   ==========  ==========  =================================================

The initial route and the first 15 iterations took about 13 minutes,
iterations 16 to 25 another 24, and the overflow rose again after the
fifteenth; the run was stopped in
its 25th. The third pass had judged every placement with two iterations,
because on the first pass's placements they gained little after the tenth
(``runs/route_first.rst``). The flow now runs 15 (commit ``441f6f1``; for
a few minutes before it, 30 in ``538dec2``). The nets that cross what is
left are the PSFP table's (``dropped_count``, ``tokens``, ``passed_count``,
``max_sdu``, ``rate``) and the FDB's ``entry_age`` and ``entry_static``.

CUGR. The same router's other engine (``global_route -use_cugr``) on l's
route database with the same derating took 69 seconds on 4 threads and left
91,519 nets with overflow and a total wire overflow of 286,583 by its own
count, so it was not pursued.

Placements
----------

Routability from the global router. Global placement with the routability
mode's estimate taken from the global router (``placement_routability_grt
1``) and the flow's derating, on 4 threads from the clean-clone run's
power-grid database: the placer inflated the cells by 148% and could not
reach its target, the placed half-perimeter length was 9.55 m against 6.72 m
for l at the same point, and the core missed setup by 8.945 ns before
repair. The run was stopped in repair and the flow keeps the estimate of
its own.

Partial blockage over the centre. A placement blockage of 1,000 by 1,050 um
(x 1,150 to 2,150 um, y 650 to 1,700 um, over the PSFP table and the FDB's
flag bits of placement l) that lets cells fill only part of its area, made
before the main global placement and removed after it, so that only the
global placer sees it. The placer counts the blocked share as fixed area (a
blockage of 70% maximum density added 29.5% of its area to the fixed
instances), so the table and the flags spread over more rows. Both runs on
the clean-clone run's power-grid database, judged by ``make judge`` with 15
extra iterations:

.. table:: Placements with a partial blockage over the centre

   ====  =============  ==========  ==========  =========  ==========
   Run   Blocked        GPL wire    Wire (m)    Core WNS   Overflow
   ====  =============  ==========  ==========  =========  ==========
   l     none           6.72        8.07        -0.096     1,952
   b     35%            7.24        8.60        -0.183     722
   c     50%            7.20        8.60        -0.101     2,148
   ====  =============  ==========  ==========  =========  ==========

GPL wire is the global placer's half-perimeter length at its end, wire the
legalized half-perimeter length, core WNS at ss_100C_1v60 on placement
estimates; b ran on 3 threads, c on 4, l's figures are those of the third
pass. In b the centre no longer overflows; what is left lies west of it
(287 and 126 in the squares at x 400 to 1,200 um, y 800 to 1,200 um) and in
the north-east (114 and 61), and the nets that cross it are the header
stage's ``vlan_id`` and the PSFP's. In c the FDB's flag bits were pushed
north-east, where 579 and 477 gathered.

Clock trees and global route: the clone against b
-------------------------------------------------

The clean-clone ``make signoff`` run (below) built placement l again at
commit ``441f6f1`` on 8 threads, and b went on from its placement through
the clock-tree and route stages of the same commit on 6 threads:

.. table:: After the clock trees and the route stage's global route

   =====================================  ================  ================
   Figure                                 clone (l)         b
   =====================================  ================  ================
   hold buffers, functional               1,832             1,808
   core WNS after the tree (placement)    -0.004            -0.227
   test clock delay cells                 37                36
   hold buffers, shift mode               994               676
   global-route overflow, 15 iterations   5,964             2,615
   global-route wire (m)                  14.34             14.31
   core WNS, TNS on its wires (ns)        -10.863, -2,899   -4.506, -1,293
   core endpoints failing                 2,474             1,477
   host WNS on its wires (ns)             -1.802            -2.591
   core hold WNS at ff on its wires       -0.223            -0.223
   antenna jumpers                        917               1,396
   =====================================  ================  ================

The clone's clock-tree figures equal run m's of the third pass (1,832, 37,
994), since the flow up to the tree did not change and the thread count was
the same. The global route's 15 iterations took 19.9 minutes in the clone
and 17.5 in b. With a fifth of every layer kept and two iterations, run m's
route had left 2,628 of overflow and the core at -2.074 ns; the derating
and the longer search move wire off the crowded tiles onto detours, which
the core pays for on both placements, less on b.

Detailed route
--------------

Each detailed route makes its own global route first, with the flow's
derating and 15 extra iterations (``flow/detail.tcl``), then pin access
(10 to 13 minutes) and its iterations:

.. table:: Detailed-route violations by iteration

   =====  =======  ===============  ===========  ===========  ==========
   Run    Threads  Global overflow  Iteration 0  Iteration 1  Minutes, 0
   =====  =======  ===============  ===========  ===========  ==========
   d1     8        25,785 (2 it.)   139,278      \-           46
   d3     14       25,785 (2 it.)   139,278      76,169       40
   clone  8        5,924            112,426      54,010       39
   b      6        2,737            104,197      46,962       46
   e      6        3,737            99,427       \-           40
   =====  =======  ===============  ===========  ===========  ==========

d1 and d3 are the third pass's runs on l's route database. The clone's first
iteration left 19% fewer violations than d1, b's 25% fewer; met1 shorts
stayed the largest class (40,955 in the clone, 38,177 in b, 48,307 in d1),
and met1 carried 3.55 m of the clone's 11.35 m and 3.65 m of b's 11.41 m. A
global route that clears most of its overflow, on either placement, thus
changes the detailed router's count far less than it changes its own: the
detailed router's faults lie all over the logic, where the global route
shows none. b's first iteration::

   Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
   Cut Spacing          0    128      0      5      0      5      0      7      0
   Metal Spacing        0      0  13092      0   4768      0   5727      0    116
   Min Hole             0      0     74      0      0      0      0      0      0
   Recheck            272      0   8878      0   4502      0   2732      0   1343
   Short                0     23  38177    181   8492     23  12552     11   3089

Heavier derating of met1 (0.6, 0.45, 0.2 and 0.15, run f) on b's route
database left 29,421 of overflow after 15 iterations, against 2,737, and
was not taken to the detailed router.

Cell padding (run e): b's route database legalized again with one site of
padding on either side of every cell (``set_placement_padding -global
-left 1 -right 1``; average displacement 0.9 um, half-perimeter length up
1%; the padding check then flags four of the fixed root muxes), and routed
as above on 6 threads. Its global route left 3,737 of overflow and its
first iteration 99,427 violations, 5% fewer than b's 104,197; met1 shorts
fell from 38,177 to 33,217::

   Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
   Cut Spacing          0    131      0      6      0      9      0      3      0
   Metal Spacing        0      0  11904      0   4975      0   5885      0    124
   Min Hole             0      0     68      0      3      0      0      0      0
   NS Metal             0      0      1      0      0      0      0      0      0
   Recheck            271      0   8876      0   4484      0   2781      0   1305
   Short                0     35  33217    176   8341     13  13299     10   3510

The clone's second iteration took 39 minutes and left 54,010 violations,
52% fewer than its first (d3: 45%); the whole stage, with its global route,
pin access and both iterations, took 78 minutes of detailed routing::

   Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
   Cut Spacing        111      0      0      0      4      0      0      0
   Metal Spacing        0   9362      0   2336      0   2602      0     39
   Min Hole             0     17      0      1      0      0      0      0
   Recheck              0      6      0      0      0      0      0      0
   Short                0  30622      6   4709      0   3384      1    810

Its report's 20,146 markers, summed in squares of 400 um (north row first,
west column first), lie evenly over the logic, about 1,200 to
1,800 a square, with no hot spot; the squares that the global route had
found crowded hold no more than the rest::

      129      0      0      0      1      6      1     39     11
        0      0      0     28      6      0      0      0      0
        1     21    609   1238   1338    780    103      0      0
        0    241   1797   1265   1829    889    254      1      0
        5    459   1220   1238   1217   1132    539    114      0
       37    326    404    582    500   1021    492    273      0

The detailed router therefore finds the whole logic area short of tracks at
density 0.5, and no longer the centre alone. The antenna check after it
found 2,504 nets over the ratio.

b's second iteration took 42 minutes on 6 threads and left 46,962
violations, 13% fewer than the clone's (met1 shorts 26,778 against
30,622); its antenna check found 2,801 nets. Its 20,124 markers moved out
of the centre, which the blockage thinned, into the squares west of it::

       98      0      0      2      0     21      1     39     18
        0      1      0      0      0     29      0      0      0
        1    125   1476    530    782    973    513      0      0
        1    543   1920    902    372    915    350     10      0
      101    478   1938    890    815    953    479    310      0
      282    438    861    841    548    755    466    347      0

Neither route is near converging after two iterations, and each iteration
costs 40 to 46 minutes of 6 to 8 threads (about 4 to 5 CPU hours).

make signoff from a clean clone
-------------------------------

``make signoff NUM_THREADS=8`` started at 08:52:17 in a clean clone of
commit ``441f6f1`` (placement l's flow, 15 extra global-route iterations,
two detailed-route iterations) with an empty ``build/``. Each stage's
output was written at:

.. table:: Stage times of the clean-clone run

   =====================  ==========  =========
   Stage                  Written     Minutes
   =====================  ==========  =========
   synth                  08:56:37    4.3
   floorplan              08:57:03    0.4
   pdn                    08:57:37    0.6
   global                 09:05:07    7.5
   place                  09:11:27    6.3
   cts (3 parts)          09:26:18    14.8
   route                  09:52:37    26.3
   detail (final.odb)     11:44:32    111.9
   GDS                    11:45:51    1.3
   timing reports (4)     12:00:07    14.3
   =====================  ==========  =========

The route stage's global route took 19.9 of its 26.3 minutes, and the
detailed-route stage's own global route 20.7 minutes before pin access. The
unit tests and the project's checks on the final database followed, and
the sign-off command started at about 12:25. By 13:30 it had reported
``crossings`` as failing: scan chains 3 and 4 ended on the first stage of
a bus synchronizer, ``g_port[3].u_tx_fifo.u_wr_pointer_sync.stage1[1]_reg``
and its port 4 twin, whose escaped brackets the flow's pattern missed
(fixed in commit ``dc486ea``). The session's end then stopped the run, so
neither the sign-off's other results nor the whole run time were
recorded; its log was lost with the machine.

On the extracted wires of its final database (``make reports``), the core
misses setup at ss by 16.138 ns on 3,702 endpoints and the asynchronous
group by 2.561 ns; hold at ff misses by 0.640 ns (core) and 0.592 ns
(host). The worst setup path starts at ``u_header_stage.u_fdb.flag_set[1]_reg``,
whose ``sdfrtp_1`` drives 0.672 pF with a slew of 8.7 ns, and passes an
``inv_1`` that drives 1.041 pF (12.6 ns): wires that the unconverged route
lengthened, with no repair after the global route.

Clock trees
-----------

``tests/clocks`` on the clone's final database, with wires extracted by the
reports (``final_slow.spef`` and so on), in ns (insertion, skew):

.. table:: Insertion and skew of the clone's routed trees

   ======  ============  ============  ============
   Clock   ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
   ======  ============  ============  ============
   core    8.219, 3.375  3.501, 0.856  3.243, 1.514
   host    7.655, 4.043  3.143, 0.981  2.729, 1.407
   rx4     3.246, 0.375  1.758, 0.187  1.150, 0.107
   rx5     3.687, 0.576  2.006, 0.291  1.303, 0.184
   ======  ============  ============  ============

At tt core fails on insertion by a picosecond and on skew, host on skew;
rx4 and rx5 pass there and at ff. The other ten port clocks pass at every
corner (at ss 1.928 to 2.636 ns of insertion). The routed trees are worse than run m's on placement
parasitics (core 6.094 and 1.458 ns), since the unconverged route also
detoured and shorted clock nets.

On run m's clock-tree database (placement parasitics, ss), the latest core
register, ``u_queue_manager.node_bytes[27][5]_reg``, takes its clock through
the root mux (0.717 ns, ending at 0.813), a ``buf_16`` repeater on the root
wire (0.620), a balancing ``clkbuf_16`` (0.501), a second repeater (0.380)
and the register tree's root buffer (0.298), which it reaches at 2.612 ns;
seven levels of ``clkbuf_16`` and ``clkbuf_8`` then take 0.40 to 0.75 ns
each, to 6.094 ns. The earliest, ``u_tx_select.g_class[0].size[5]_reg``,
passes six buffers of the gate tree and a clock gate (``sdlclkp_2``, 0.429
ns) and arrives at 4.635 ns. Meeting 3.5 ns at ss needs fewer and faster
levels than the tree builder makes here; no run of this pass tried that.
