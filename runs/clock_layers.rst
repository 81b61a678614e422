Clock nets on met2 to met4
==========================

The run of ``fa3dd91`` (``runs/closure_pass12.rst``) left met4 with most of
the global route's overflow, and its E4 trial took the clock nets' lowest
layer from met3 to met2. That trial was judged at global route only. This
record repeats it against the flow as it was, both through the first
detailed-route iteration, and the flow now keeps E4.

Method
------

A clone of ``56a284e`` with an empty build folder ran ``make cts`` on 8
threads. A scratch script read its ``cts.odb``, dropped the clock nets'
non-default rules (268 nets) as the route stage does, set the flow's layer
adjustments and routed globally with the flow's congestion iterations, then
estimated the wires from that route and reported the worst setup slack, the
total negative slack and the clock skew at ss. The same session then ran one
detailed-route iteration (``detailed_route -droute_end_iter 0``, the flow's
seed) on 4 threads. Only the layer range of the clock nets differed between
the two sessions. Neither was repaired after the route, so the slacks are
only comparable with each other.

Results
-------

.. table:: Clock tree database of 56a284e, global route and first detailed iteration

   ==========================  ================  ================
   Figure                      met3 to met4      met2 to met4
   ==========================  ================  ================
   overflow met1 / 2 / 3 / 4   24 / 24 / 258 /   31 / 20 / 231 /
                               1,078             4
   overflow total              1,384             286
   global wire (m)             13.708            13.715
   core setup WNS (ns)         -3.68             -3.38
   core setup TNS (ns)         -915.89           -769.65
   core setup skew (ns)        3.01              2.44
   violations after the first  77,651            74,791
   detailed iteration
   shorts on met1 / met3 /     33,136 / 6,269 /  32,674 / 5,833 /
   met4                        776               199
   first iteration time        18 min 43 s       18 min 07 s
   ==========================  ================  ================

With met2 open to them, the clock nets leave met4 almost free of overflow and
the first detailed iteration draws 33 mm more wire on met2, with fewer shorts
on met3 and met4. The total wire is unchanged. ``flow/settings.tcl`` now sets
``clock_layers`` to met2 and met4, which changes the placement section of the
flow, so the next run starts from global placement.

Not done: no later detailed iteration, repair or extraction was run on
either route, and the change was not judged on a new placement.
