Clock trees by design
=====================

The clock tree stage was rebuilt on the floorplan of commit ``499cfec``
(corridor at the north edge, one logic field, buffer SRAMs along the south
edge). Every run started from that commit's placed database, or from a
placement of the same netlist with port slices (below), on 4 threads, with
``flow/cts.tcl``, ``flow/cts_repair.tcl`` and ``flow/cts_shift.tcl`` run
directly on the copied database. Insertion and skew are those of
``tests/clocks/run.sh`` on ``cts.odb``, with wires estimated from placement,
since no route was made.

Stock trees on the new floorplan
--------------------------------

The flow of ``499cfec`` built the trees with ``clock_tree_synthesis``. On the
core it split the root net into a tree for the 261 clock gates and nine
SRAMs, which it counts as macros, and one for the 9,659 free registers::

   [INFO CTS-0011]  Clock net "core_clk_root" for macros has 270 sinks.
   [INFO CTS-0011]  Clock net "core_clk_root_regs" for registers has 9659 sinks.
   [INFO CTS-0102]  Path depth 6 - 7
   [INFO CTS-0033] Balancing latency for clock core
   [INFO CTS-0036]  inserted 93 delay buffers

Each level of its tree was a ``clkbuf_16`` or ``clkbuf_8`` of 0.38 to 0.74 ns
at ss, some driving 0.4 to 0.5 pF, and a gated register waited for the gate
tree, the gate and a tree of up to three levels below the gate. The core
arrived between 4.84 and 6.27 ns at ss, and the receive registers of ports 2
to 5 lay up to 1.8 mm west of their pins (rx5 3.78 ns).

Trials
------

The trunk came first. The root mux (``mux2_8``) took 0.88 ns into the
800 um first trunk segment with 0.9 ns of slew; with an inverter beside the
mux it takes 0.36 ns. A ``clkinv_16`` drives 800 um and the next inverters
in 0.27 ns at ss, where a ``clkbuf_16`` takes 0.48, so the trunk is made of
inverter pairs.

Under such a trunk, ``clock_tree_synthesis -clk_nets`` still built binary
trees of overloaded buffers (0.60 and 0.91 ns a level at 0.42 and 0.49 pF),
and moving the gates and SRAMs from its macro tree onto its register tree
by arrival loaded the register nets with long wires. The best of these
trials left the core at 4.20 to 6.45 ns (skew 2.25) on the placement of
``499cfec``, and the builder under 64 taps of an inverter tree at 3.37 to
5.48 ns. The flow now builds the whole tree itself, as the specification
describes (section "Clock trees"):

.. table:: Core tree at ss after the tree stage, placement of 499cfec

   ==================================================  ============  ============
   Arrangement of the clock gates                      free (ns)     gated (ns)
   ==================================================  ============  ============
   on the register splits two levels above their tap   3.10 to 4.31  3.10 to 5.80
   moved up the register splits by arrival             3.84 to 6.29  3.01 to 6.37
   on their tap                                        3.08 to 3.75  3.47 to 5.76
   split tree of their own, two levels shorter         3.17 to 3.48  3.24 to 4.76
   as above, far gates through two splits              3.29 to 3.60  3.23 to 4.26
   ==================================================  ============  ============

A gate hung far up the register tree loads a net that every register below
it shares, so the gates have their own split tree. The last row is the
flow's arrangement, then with 400 um of gate span and trunk steps of 800 um.
Gates hung six levels short on the trunk's own net made every core register
0.9 ns later, and a trunk of two 800 um steps instead of four of 400 um took
0.16 ns off the core.

Port slices
-----------

The receive registers of each port (FIFO storage, ``mii_rx``, synchronizers
and clock monitor toggles, 408 with 9 gates) and its transmit registers (103
with one gate) were to be kept in a 250 um slice beside their pins. Four
ways failed, and the flow keeps none:

- Placer regions, one a port, stopped global placement: each region read the
  fixed area of the whole core (1.39 mm2 against 0.075 mm2) as its own::

     [INFO GPL-0019] Utilization:                    -1.016 %
     [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

- The registers fixed in their slices from the start of global placement,
  with the routability mode, left the overflow at 0.29 and the wirelength
  at five times its usual value after 3,900 iterations, and the run was
  stopped.
- The registers moved into their slices after placement, with an inclusive
  region each, made the detailed placer move every other cell out of the
  slices, up to 275 um and into the buffer-row gaps, and the core missed
  setup by 12.1 ns.
- The registers moved into their slices after the main global placement,
  keeping their order, with the rest placed again around them in the
  placer's plain mode while they stayed fixed (commit ``b33d62d``, taken
  back in ``8c70195``). Placement timing and the port trees improved, but
  the second placement packed the centre again and the judged global route
  overflowed 35 times as much, on the FDB's age, static and valid bits and
  the PSFP table::

     Total          3153928       1455872           46.16%            12 / 10 / 12956

  With the routability mode the second placement cycled between 0.32 and
  0.87 of overflow for 4,800 iterations and was stopped.

.. table:: Placement, same netlist

   ==========================  ==============  ==============
   Figure                      499cfec         port slices
   ==========================  ==============  ==============
   core WNS at ss (ns)         -0.167          -0.140
   core TNS (ns)               -2.195          -0.478
   legalized wirelength (m)    8.75            7.49
   repair buffers              4,609           4,043
   judged overflow             365             12,956
   judged wirelength (m)       13.14           12.95
   floorplan check             24 of 24        24 of 24
   ==========================  ==============  ==============

Result
------

On the placement of ``499cfec`` the stage ran in 79 s for the trees, 157 s
for functional repair and 108 s for shift-mode repair. It made 26 trunk
inverters, 530 split inverters and 1,307 leaf buffers (the stock trees
2,623 buffers and 1,615 dummy loads), and put the rule ``clock_trunk`` on
292 nets. The core tree has six levels of splits, the host four, every port
tree two. From ``build/flow/cts.log`` after legalization::

   clock arrivals: core   17925 sinks 3.125 to 4.020 ns, mean 3.320, skew 0.894, free 3.125 to 3.434, gated 3.154 to 4.020
   clock arrivals: host     643 sinks 2.145 to 2.847 ns, mean 2.384, skew 0.701, free 2.275 to 2.431, gated 2.145 to 2.847

.. table:: Insertion and global skew at ss_100C_1v60 (ns)

   =====  ==============  ==============  ==============  ==============
   Clock  last full       stock trees,    own trees,      own trees,
          build, old      placement of    placement of    port slices
          floorplan,      499cfec         499cfec         (taken back)
          extracted
   =====  ==============  ==============  ==============  ==============
   core   6.770 / 1.459   6.266 / 1.428   4.020 / 0.894   3.838 / 0.702
   host   6.094 / 2.232   2.810 / 0.331   2.847 / 0.701   2.288 / 0.353
   rx0-5  2.33 to 3.335   2.771 to 3.775  2.032 to 2.366  1.896 to 1.955
                          / 0.392 to      / 0.160 to      / 0.339 to
                          0.601           0.242           0.400
   tx0-5  1.94 to 2.50    2.220 to 2.462  1.735 to 1.850  1.690 to 1.793
                          / 0.018 to      / 0.221 to      / 0.228 to
                          0.361           0.300           0.318
   =====  ==============  ==============  ==============  ==============

.. table:: tests/clocks at every corner, placement of 499cfec

   =============  ===============================  ===============================
   Corner         stock trees                      own trees
   =============  ===============================  ===============================
   ss_100C_1v60   FAIL: core, rx2 to rx5           FAIL: core (4.020 ns, 0.894 ns),
                                                   host skew (0.701 ns)
   tt_025C_1v80   FAIL: core (3.564 ns, 0.808 ns)  PASS (core 2.350 ns, 0.513 ns)
   ff_n40C_1v95   PASS                             PASS
   =============  ===============================  ===============================

.. table:: Timing after each step of the stage, placement of 499cfec, core at ss, hold at ff (ns)

   =========================  ==================  ==================
   Step                       stock trees         own trees
   =========================  ==================  ==================
   trees, before repair       -0.761 / -61.54     -1.349 / -114.06
   functional repair          -0.536 / -6.270     -0.142 / -0.217
   failing core endpoints     37                  7
   hold buffers, functional   1,658               408
   host setup                 +0.182              +0.150
   hold at ff                 0.100               0.100
   shift mode, hold buffers   180                 109
   shift mode, hold           0.088               0.095
   test clock delay cells     34                  9
   =========================  ==================  ==================

Before repair the worst core paths end at clock gate enables, which are
longer now that each gate sits at its registers; repair resized 196 cells
and added 21 buffers. The last column of the insertion table is the same
flow on the slice placement, whose functional repair met every core path
(+0.002 ns).

Open and unchecked
------------------

The core misses its limits at ss by 0.52 ns of insertion and 0.29 ns of
skew. Its free registers arrive between 3.13 and 3.43 ns. The late ones are
gated: a ``sdlclkp_4`` driving two or three leaves takes 0.55 to 0.65 ns,
more than the two splits it stands for, and gates whose registers lie apart
reach them through two splits and long leaf wires. The free paths are 0.3
to 0.6 ns longer than the budget's 2.81 ns and the gated ones up to 1.2 ns
longer than its 2.87 ns: the splits carry more wire than the budget's 400
and 800 um, and a gate takes 0.55 to 0.65 ns in place of 0.45. The host
misses its skew limit at ss by 0.10 ns on the register port's request gate,
whose 49 registers lie far apart (2.847 ns against 2.43 for the latest free
register). The port registers stay over a millimetre west of their pins on
this placement, and the port trees meet their limits there.

Every figure here is on wires estimated from placement; no route or
extraction was made and the sign-off command was not run. The route stage
(``flow/route.tcl``) still drops every non-default rule before its global
route, so the trunk rule reaches ``cts.odb`` but not yet the routed wires.
The old floorplan's figures in the first column are those of its last full
build and were not made again.
