Routing, fifth pass: placement density judged at the detailed route
====================================================================

The fourth pass ended with the detailed route far from converging and the
guess that the logic area at placement density 0.5 holds more wire than
met1 to met4 carry, so that spreading the logic over the free area would
help (``runs/route_pass4.rst``). This pass judged that guess with the
detailed router's first iteration (``make judge_detail``, commit
``0beab90``), measured where the wire goes (``flow/net_lengths.tcl`` and
``flow/net_lengths.py``), and ran ``make signoff`` from a clean clone of
commit ``dc486ea`` (``runs/signoff_pass5.rst``). Every run was built under
``/var/cache`` in a clone or worktree of its own.

Placements judged at the detailed route
---------------------------------------

Each placement started from the clean clone's power-grid database. L is
the clone's own placed database (the flow at ``dc486ea``: density 0.5,
routability-driven, the centre blockage, 8 threads). G, H and K changed one
setting in ``flow/settings.tcl`` and ran ``flow/global.tcl`` and
``flow/place.tcl`` on 3 threads. ``flow/judge_detail.tcl`` then ran the
route stage's global route (met1 to met4 derated by 0.45, 0.35, 0.2 and
0.1, 15 extra iterations, no clock tree) and one iteration of the detailed
router, on 4 threads for G and L and 3 for H and K.

.. table:: Placements judged by the detailed router's first iteration

   ====  ===========================  ==========  ========  ==========  ==========  ===========
   Run   Change from the flow         HPWL (m)    Core WNS  Overflow    GRT wire    Violations
   ====  ===========================  ==========  ========  ==========  ==========  ===========
   L     none                         8.595       -0.197    779         13.72 m     95,957
   G     ``placement_density`` 0.35   9.667       -2.384    3,454       15.59 m     104,758
   H     ``placement_density`` 0.60   8.157       -0.307    1,537       13.18 m     99,776
   K     routability mode off         7.860       -0.134    6,374       13.08 m     103,664
   ====  ===========================  ==========  ========  ==========  ==========  ===========

HPWL is the legalized half-perimeter wire length after ``flow/place.tcl``,
and the core's WNS is its setup slack at ss on placement parasitics there
(L: 20 failing endpoints; G: 793, TNS -591.7 ns). Overflow and GRT wire are
the judge's global route; violations are the detailed router's count after
its first iteration.

Spreading the logic (G) lengthened the wire by 12% and cost 2.2 ns of core
slack; its global route overflowed four times as much, in the north-east
and north-west of the logic (993 and 565 in two 400 um squares), and its
first detailed iteration left 9% more violations than L's. Packing it
tighter (H) or leaving out the routability mode (K) shortened the wire by
5% and 9% but overflowed more, and left 4% and 8% more violations than L.
No placement setting tried beats the flow's, so the guess of the fourth
pass is wrong: the logic's density is not what the router runs short of.

L's first iteration, by kind (the router's table):

::

    Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
    Cut Spacing          0    136      0      1      0      5      0      3      0
    Metal Spacing        0      0  12474      0   4348      0   4971      0     40
    Min Hole             0      0     65      0      0      0      0      0      0
    Recheck            228      0  10053      0   5410      0   2381      0   1209
    Short                0     26  35159    178   7165      8  10271      4   1822
    Total wire length on LAYER met1 = 3455634 um.
    Total wire length on LAYER met2 = 3260819 um.
    Total wire length on LAYER met3 = 2956068 um.
    Total wire length on LAYER met4 = 1272747 um.

Of the 30,426 markers that its report lists, 7,596 are met1 shorts between
two signal nets and 247 between a net and a cell; 3,295 name a supply net,
mostly spacing on met3 (2,027) and met2 (1,019), where signal wires pass
the grid's via stacks between the met1 rails and the met4 straps.
The router puts as much wire on met1 as on met2, and met4 carries the
least (34% of its derated capacity in the global route against 52 to 60%
on the others).

Where the wire goes
-------------------

``flow/net_lengths.tcl`` on L's placed database (cell centres and port
boxes, clock nets left out), summed by ``flow/net_lengths.py``:

::

    nets 117832, half-perimeter length 8.588 m
           0 to     20 um:  64045 nets, 0.470 m
          20 to     50 um:  20097 nets, 0.648 m
          50 to    100 um:  12286 nets, 0.880 m
         100 to    200 um:  10154 nets, 1.400 m
         200 to    500 um:   8070 nets, 2.564 m
         500 to   1000 um:   2297 nets, 1.567 m
        1000 to    inf um:    883 nets, 1.059 m
    nets of 200 um and more: 11250, 5.190 m; by driver
         3.214 m   5974 nets  buf
         0.661 m   1419 nets  sdfrtp
         0.389 m   1049 nets  inv

Nets of 200 um and more are a tenth of the nets and carry 60% of the
length. Buffers drive 62% of that: 1,542 ``buf_16`` nets average 876 um
and 1,036 ``buf_12`` nets 550 um (the placement stage's repair on long
wires). 3.39 m of the 5.19 m connect only cells without a unit's name
(synthesized gates and repair buffers); of the named ones, the FDB
(0.228 m), the packet buffer (0.182 m), the PSFP (0.166 m) and the two
pass-through stages (0.116 and 0.115 m) lead. On G the same count gave
9.617 m, with 6.216 m in nets of 200 um and more.

The wire that the router cannot place is mostly in long connections
between units and SRAMs across the die, not in local logic, so spreading
only lengthens it. The next step is to shorten those connections: the
units' places relative to their SRAMs and to each other in the floorplan,
judged by the same table and ``make judge_detail``. No run of this pass
tried that.

Later iterations
----------------

The fourth pass stopped every detailed route after two iterations. The
detailed-route stage was run again on the clean clone's route database
(``flow/detail.tcl`` with ``route_end_iteration`` 9, 8 threads) to see
whether later iterations converge:

::

    [INFO DRT-0195] Start 0th optimization iteration.
    [INFO DRT-0199]   Number of violations = 104927.
    [INFO DRT-0267] cpu time = 02:14:31, elapsed time = 00:17:31, memory = 10966.53 (MB), peak = 11107.25 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 47563.
    [INFO DRT-0267] cpu time = 02:03:23, elapsed time = 00:16:03, memory = 10998.11 (MB), peak = 11354.98 (MB)
    [INFO DRT-0195] Start 2nd optimization iteration.
    [INFO DRT-0199]   Number of violations = 43465.
    [INFO DRT-0267] cpu time = 01:52:43, elapsed time = 00:14:44, memory = 11059.22 (MB), peak = 11354.98 (MB)

The first two counts equal the clone's own. The third iteration took off
only 8.6% in 15 minutes. This run started at 16:14, while the clean clone's
sign-off command was running; at 16:18 the kernel's out-of-memory killer
stopped the sign-off (its process held 14.4 GB, this route up to 11 GB),
which was not seen until an hour later (``runs/signoff_pass5.rst``). The
route was then stopped in its fourth iteration so that the sign-off's
remaining checks could run alone. At that rate the route would not converge in any number of
iterations that a session holds, which agrees with the placements above:
the wire has to get shorter.

Run times
---------

G's global placement took 147 s and its placement stage 434 s on 3
threads; H's 251 and 286 s; K's 94 and 279 s. The judges took 3,439 s (L), 3,333 s (G), 4,837 s (H) and 5,157 s (K):
global routes of 9 to 12 minutes, then pin access and first iterations of
37 and 33 minutes on 4 threads (L, G) and 50 and 54 on 3 (H, K), beside
the clean-clone run and each other.
