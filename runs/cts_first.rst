Clock trees, first pass
=======================

The first clock tree stage ran on the placement of commit ``bc9f1bb``
(``runs/place_timing_fixes.rst``) and showed three faults of the stock tree
builder on this block. The stage that followed ran with the flow of commit
``9b23b70`` in a clean worktree on 8 threads, from a new placement of the
same netlist made by the flow of commit ``a14646b``.

Faults found
------------

The builder moved each root mux from its pin to the middle of its sinks. The
core mux went from the west edge to (1,654, 949) um, and the port clock
inputs then ran unbuffered across the die, 2.9 ns at the core pin. The muxes
are now fixed beside their pins before the tree is built.

With the muxes in place, the builder left the wire from each mux to the first
buffer of its tree unbuffered (2.86 ns through the core mux). A call of
``repair_clock_nets`` after the tree buffers it. At a limit of 300 um it also
buffered 199 wires inside the trees and added skew, so the limit is 1,000 um,
which only the root wires exceed.

The builder's dummy loads had no master once a second corner's Liberty was
loaded (``CTS-0118``), so the tree is built with the slow corner alone and
repaired in a session with both.

.. table:: Core tree on the placement of bc9f1bb, before repair, at ss

   ======================================  ==============  =========  ==========
   Tree                                    Core insertion  Core skew  Core setup
   ======================================  ==============  =========  ==========
   stock settings, muxes moved             9.6 to 12.6 ns  3.0 ns     -2.59 ns
   muxes fixed at their pins               8.8 to 11.7 ns  2.9 ns     -2.59 ns
   clkbuf_8/16, 150 um, root wires 300 um  7.5 to 10.2 ns  2.7 ns     -2.60 ns
   clkbuf_8/16, 400 um, root wires 1000    4.9 to 7.3 ns   2.4 ns     -1.72 ns
   ======================================  ==============  =========  ==========

The figures of this table are OpenSTA's ``report_clock_latency`` on the
placement's estimated wires. Adding ``-balance_levels`` to the last setting
changed nothing.

The stage
---------

On the new placement the last setting built 2,897 clock buffers and 112 delay
buffers. Repair then ran at both corners in functional mode, and hold in shift
mode in a session of its own.

.. table:: Timing after each step, estimated wires

   ======================  =========  =========  =========  =========
   Step                    Core WNS   Core hold  Host hold  Shift hold
   ======================  =========  =========  =========  =========
   placement (ideal)       -0.661     +0.654     +0.209     \-
   tree, before repair     -1.289     -0.428     -1.306     -2.828
   functional repair       -0.058     +0.100     +0.123     \-
   shift hold repair       \-         \-         \-         +0.100
   ======================  =========  =========  =========  =========

Functional repair resized 99 cells, added 15 setup buffers and 122 hold
buffers, and left 6 core endpoints within 0.058 ns. Shift mode had 871 hold
misses between the trees, which test_clk drives together, and took 1,696 hold
buffers. The receive and transmit clocks meet setup by more than 15 ns and
hold at both corners.

The clock script (``tests/clocks``) on ``cts.odb`` at ss_100C_1v60 with
estimated wires gives the insertion and global skew below, against 3.5 and
0.6 ns for core and host and 3.0 and 0.5 ns for the ports::

   clock  sinks srams     min    mean     max    skew
   core   18038     9   5.548   6.168   6.768   1.220
   host     643     0   3.886   5.330   5.868   1.982
   rx0      408     0   3.470   3.546   3.648   0.178
   rx5      408     0   4.506   4.592   5.023   0.517
   tx0      103     0   2.681   2.758   2.871   0.190
   tx5      103     0   3.567   3.672   3.773   0.206

Every clock but tx0, tx2 and tx3 misses its insertion limit, and core, host,
rx3, rx4 and rx5 miss their skew limit. The port registers were placed near
x = 900 um whatever their port, so the east port clocks cross most of the
die. Fences that held each port's registers in its slice made global
placement diverge (``GPL-0305``, each region read a negative utilization),
and starting those registers in their slices did not keep them there.
