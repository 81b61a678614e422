High-fanout nets in placement
=============================

``scan_en`` reaches the SCE pin of all 20,571 scan flops and every clock
gate, and each unit's reset reaches thousands of flops. On an earlier netlist
of the same size, ``repair_design`` spent over ten minutes on its first such
net, rebuilding the Steiner tree of the whole net after every buffer it
added. The flow therefore builds a buffer tree by location for every net
with more than 64 loads, from a first quadratic placement, with at most 32
loads on a buffer: 1,791 ``buf_8`` in 48 trees on the integrated block (16
streams, 106,081 cells after synthesis).

The first placement of the integrated block still did not get past the
first timing-driven step of global placement. A stack sample 37 minutes into
the step showed the resizer rebuffering::

   #8  rsz::Resizer::findResizeSlacks(bool) ()
   #9  gpl::TimingBase::executeTimingDriven(bool) ()
   #10 gpl::NesterovPlace::runTimingDriven(...) ()

The resizer imports a whole buffer tree as one net and takes it apart again,
so the trees gave it back the 20,000-load nets. The placement was stopped,
and the tree nets are now held with dont-touch during global placement and
released for ``repair_design``.

With the trees held, the repair part of the first timing-driven step took
five minutes, but the rebuffering that follows it ran at about 650 driver
pins a minute::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 239, overflow: 0.634, keep resizer changes at: 1, HPWL: 2662816840
   ...
      Iter   |    Area   | Removed | Inserted |   Pins
             |           | Buffers | Buffers  | Remaining
   -------------------------------------------------------
           0 |     +0.0% |       0 |        0 |     97236
        9700 |     -0.1% |     315 |      133 |     87536

Each of the two timing-driven steps would have taken over two hours, far
beyond what a placement in CI can spend, so global placement now runs
routability-driven only (``placement_timing_driven`` in the settings), and
the timing after placement shows what that costs.

.. table:: Placement attempts

   =========================================  ========================================
   Attempt                                    Outcome
   =========================================  ========================================
   trees, timing-driven                       stopped after 37 minutes in the first
                                              timing-driven step
   trees held, timing-driven                  stopped after 20 minutes, 10% of the
                                              first rebuffering done
   trees held, routability-driven             see ``runs/README.rst``
   =========================================  ========================================
