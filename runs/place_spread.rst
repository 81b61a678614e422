Placement spread for routing
============================

After ``runs/route_first.rst`` the flow of commit ``d28c6e8`` placed the
frozen RTL (commit ``11c7a4a``) with a target density of 0.50 and a 300 um
corridor, and took it through the clock-tree stage in a clean worktree on 8
threads. A second worktree ran the same with a density of 0.38 from the same
floorplan, uncommitted, to see whether a wider spread paid for itself.

.. table:: The two placements through the clock-tree stage

   ===================================  ==============  ==============
   Figure                               density 0.50    density 0.38
   ===================================  ==============  ==============
   placer's congestion estimate         1.266           1.221
   legalized wire length (um)           9,550,683       10,721,315
   core WNS placed, ideal clocks (ns)   -0.168          -0.663
   core WNS after the tree (ns)         -0.920          -3.498
   core WNS after repair (ns)           -0.434, 3       -0.493, 52
   hold at ff after repair (ns)         +0.094          +0.087
   shift hold at ff after repair (ns)   +0.100          +0.049
   ===================================  ==============  ==============

The lower density lengthened the wires by 12% and left 52 core endpoints
failing against 3, so the 0.50 placement was routed. Global routing of it,
with 0.2 on every layer, had 62,062 of overflow after five extra iterations.
The corridor no longer overflows; the overflow now lies almost all in one
square of 400 um in the centre (x from 1,200 to 1,600 um, y from 1,200 to
1,600 um), where the PSFP stream table sits::

       69      0      0      0      0      0      0      9      6
       60     80      0      0     68      0      0      0      0
       51     44   2882  20257   1358   1013    262     44      0
      103    868   3755  11258   1663    622   1112    883      0
      477   1615   2601     54     45    558   1507   1054      0
        0   1731    767    413   1436   2925    412      0      0

The nets that cross the worst squares most often are PSFP's: the 16 streams'
passed and dropped counters, their gated clock nets, the increment that is
broadcast to all 16 counters, and the stream read multiplexers. Flat
synthesis leaves their logic unnamed, so a padding or a fence can reach only
the registers. That is the next placement change; it was not run.
