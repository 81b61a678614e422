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
