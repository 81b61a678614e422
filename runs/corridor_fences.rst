Corridor end fences
===================

The placed trial (``runs/place_pipelined.rst``) showed the pass-through
registers gathered in one place of the corridor, where the plan puts them at
its two ends beside their pins. Commit ``90cbc46`` fenced each direction's
registers into a 120 um region at the end of its pins and the repeaters into
the stretch between, with a check rule that holds every register to its end.

From the same synthesized netlist, global placement of the full block then
stopped at its first iteration::

   [INFO GPL-0030] Number of bins:                      4
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being -nan. Re-run with a smaller init_density_pe
   Error: global.tcl, 29 GPL-0304

One of the new fences got a bin grid of four bins, and the placer cannot
spread cells in it. The fences and the rule were taken back (commit
``f653039``), so the flow is again the one that placed the trial. Regions of
a few hundred cells need a placement of their own (or a density and bin
setting that gives them a usable grid) before the ends can be fenced; that
is open.

Registers fixed at the ends
---------------------------

A second attempt fixed each pass-through register in the row of its pin, in
the first free sites from that edge, and kept the single corridor fence
around them. Global placement then diverged on the fence, which held only a
few movable tree buffers::

   [WARNING GPL-0323] Divergence detected between consecutive iterations
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,...

The third attempt, now in the flow, has no fence during global placement: a
soft blockage keeps other cells out of the corridor, the registers stay
fixed at the ends, and placement makes the corridor an exclusive fence after
repair. Legalization first failed on 159 overlaps, because repair had sized
fixed registers up in place (``sdfrtp_1`` to ``sdfrtp_4`` over a tap), so
the registers are freed before legalization.

.. table:: Before and after, same synthesized netlist

   ============================  ==================  ==================
   Figure                        place_pipelined     corridor ends
   ============================  ==================  ==================
   registers within 120 um of    0 of 512            512 of 512
   the edge of their pins
   core WNS at ss (ns)           -3.669              -2.857
   core TNS (ns)                 -25.4               -19.5
   failing core endpoints        52                  30
   host WNS at ss (ns)           5.40                4.58
   hold WNS at ss (ns)           0.237               0.199
   largest legalization move     404.6 um            222.7 um
   floorplan check               23 of 23            24 of 24
   ============================  ==================  ==================

The host clock loses 0.8 ns, since each direction of the bus now crosses the
die in one host cycle between its two stages, and keeps 4.6 ns. The core
figures move with the placement of the rest of the block and are not a
result of the corridor change. The run used a separate build folder
(``build/flow_ends``) from the ``global.odb`` of this flow.
