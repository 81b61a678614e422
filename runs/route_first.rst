Global route of the first clock-tree database
=============================================

Global routing of ``cts.odb`` from ``runs/cts_first.rst`` (placement density
0.60, corridor 220 um) did not converge. With met1 to met4 derated by 0.45,
0.35, 0.15 and 0.15 the router was still in its extra iterations after 15 of
100, at about two minutes each, and the run was stopped. Two shorter runs
from the same database then compared the derating, each with 30 iterations
and a congestion report every five.

.. table:: Total overflow, summed over the congestion report

   =================================  ============  =============
   Derating met1, met2, met3, met4    Iteration 5   Iteration 10
   =================================  ============  =============
   0.3, 0.25, 0.15, 0.15              54,981        56,272
   0.2 on every layer                 60,225        42,133
   =================================  ============  =============

The overflow of the second run at iteration 10, summed in squares of 400 um
(west at the left, north at the top), lies in three places::

     2476   1159      0      0      0      0      0    320     39
     1331     84      0      0      0      0      0      0      0
        0      0      1      1      1     10    356      0      0
        2     92    338   2700   6618   7178   3465      0      0
      190   4878    293   4270    139     27     29    115      0
        0    189   1339   2668   1515    257     53      0      0

- The centre of the core (x from 1,200 to 2,800 um, y from 1,200 to 1,600
  um), where the header stage and PSFP sit at the placement's density of 0.60
  while the east of the core stands empty. The worst squares list the PSFP
  stream counters and their clock nets.
- The south-west, around the receive ports and the queue manager.
- The north-west end of the corridor, where 256 pass-through pins enter on
  met3 and the 512 bits of both directions leave east on met1 and met3 alone.

The next placement lowers the target density to 0.50 and raises the corridor
to 300 um, and global routing keeps 0.2 on every layer with 50 iterations.
Not run from this database: repair on global-route wires, antennas, detailed
routing.
