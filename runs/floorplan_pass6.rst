Floorplan redesign: both SRAM rows facing one logic field
=========================================================

The fifth routing pass left the detailed route far from converging on the
floorplan of the first full pass, in which the packet buffer SRAMs stood in
two pairs at the west and east edges with their data pins facing a 90 um
channel inside each pair. Every SRAM has its port 0 data pins on one long
edge, on met4, and obstructs met1 to met4 over nearly its whole area, so a
pin faces logic only across that edge. Three arrangements were built from
the flat netlist of the clean clone of commit ``dc486ea`` (the same
``synth.v``), each on 4 threads in a build of its own, and judged against
that clone's placed database (L).

.. table:: Arrangements

   ====  ================================================================
   Run   Arrangement, north to south
   ====  ================================================================
   L     corridor, FDB row (pins south), row channel, buffer pairs at the
         west and east edges with the centre logic between them, port
         band (the floorplan of commit ``dc486ea``)
   B     corridor, FDB row (pins south), centre band, buffer row (pins
         south, facing the port band), port band
   C     as B, buffer row with pins north, facing the centre band
   I     corridor, FDB row (pins south), one open logic field, buffer row
         on the south core edge (pins north), MII pins in its gaps
   ====  ================================================================

B, C and I also move the register port and host pins beside the FDB row and
both pass-through stages to the corridor's west end. C was stopped during
its placement stage, because its global placement ended at 12.92 m of
half-perimeter wire against 7.24 m for L.

Judging the route
-----------------

B's global route (``flow/judge_route.tcl`` as at commit ``4cdcac4``, clock
nets included) overflowed by 27,195, 21,498 of it on met2, in the band of
the buffer row: the header words of the six rx_port instances
(``hdr_sa`` 2,438, ``hold_data`` 936, ``hdr_da`` 701) have to cross the row
through its three gaps to reach the header stage. Its detailed route was
not run.

I's first global route stopped in its second extra iteration::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (124, 229) usage=65535 limit=2200

Before the clock-tree stage each clock is one net of up to 9,930 pins, and
the router's edge count overflowed on the core clock net. The judge now
leaves the 353 clock nets out of the global and detailed route, so L was
judged again with the same script.

.. table:: Judged on 4 threads (global route with 15 extra iterations, then the detailed router's first iteration)

   ====  ==========  ========  ========  ==========  ========  ==========
   Run   HPWL (m)    Core WNS  Core TNS  Overflow    GRT wire  Violations
   ====  ==========  ========  ========  ==========  ========  ==========
   L     7.24        -0.197    -0.854    117         12.92 m   76,633
   B     7.84        -0.499    -3.598    27,195      15.71 m   \-
   I     7.79        -0.167    -2.195    365         13.14 m   72,905
   ====  ==========  ========  ========  ==========  ========  ==========

HPWL is the global placer's last figure (B and I reverted to an earlier
iteration at an overflow of 0.19 and 0.21, against L's 0.10), and core
slack is at ss on placement parasitics after ``flow/place.tcl``. Overflow
and wire are the judge's global route without clock nets (B's with them),
violations the detailed router's count after its first iteration.

I's global route::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            820184        468777           57.16%             2 /  1 / 82
    met2            894527        438048           48.97%             1 /  3 / 111
    met3            841725        423163           50.27%             3 /  1 / 112
    met4            597844        164993           27.60%             0 /  4 / 60
    Total          3154280       1494981           47.40%             6 /  9 / 365

Of I's 365, 345 lay in the 400 um square at the corridor's west end, where
the 512 pass-through registers were packed into the 64 rows of the pin span
(``u_pass_through.wr_stage`` 262, ``rd_stage`` 239); the logic field
overflowed by 20, against L's 117 in its centre. I's detailed router left
4.9% fewer violations than L's. In both, the markers of the router's report
spread evenly over the logic, 1,000 to 1,800 in each 400 um square, mostly
met1 shorts (8,277 of 30,165 in I's report) and met1 spacing (6,065), and
3,244 (L: 3,213) name a supply net. Such an even spread points at causes
that every arrangement shares, such as the grid's via stacks and the local
met1 demand, rather than at the floorplan; the power grid of
``runs/grid_budget.rst`` takes out four fifths of the via stacks.

Decision
--------

I is kept: its logic field has the least overflow of the three, no signal
runs along a channel between macros, and its detailed route is no worse
than L's. Before the next run the corridor registers were spread over the
corridor's height with a free space after each (at most 170 um from the west
edge, against 129 um packed), and the floorplan check follows the new rows,
pins and corridor (``tests/floorplan/check.tcl``: 23 of 24 rules passed on
I's placed database, corridor_ends failing on the 120 um rule of the packed
registers). The pass-through budgets across the corridor, the clock trees
and the drop of the new grid on floorplan I have not been measured yet.

The judges took 23 minutes each for the detailed router's first iteration
(peak 10.1 GB), beside two other runs of 4 threads.
