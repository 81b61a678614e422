Placement after pipelining
==========================

This run placed the trial netlist of commit ``e7736e8``: the RTL after the
request and grant loops of the relay, the header stage's first cycles, the
PSFP counter updates, the csr read multiplexer and the tx_select list engine
were registered, and the flow with setup repair on estimated wires before
legalization. It ran in a clean worktree of that commit on 8 threads.
Synthesis, floorplan and power grid ran through ``make place``. Global
placement ran inside the single placement script of commit ``e894c9e``
(the same RTL), whose legalization then failed on two upsized cells (``DPL-0036`` on
``load_slew1025`` and ``_130091_``). The stage split that followed writes
the same ``global.odb``, so only repair, legalization and timing were rerun
from it, with a wider legalization window.

.. table:: Before and after

   ==========================  ======================  ======================
   Figure                      place_routability       place_pipelined
   ==========================  ======================  ======================
   cells after synthesis       103,379                 104,350
   flops                       20,779                  21,471
   die (um)                    3,214.9 by 2,295.7      3,228.7 by 2,306.6
   utilization                 47.8%                   47.6% (45.0% at floorplan)
   placed cell area (mm2)      1.242                   about 1.26
   core WNS at ss (ns)         -7.05                   -3.67
   core TNS (ns)               -14,213                 -25.4
   failing core endpoints      6,472                   52
   host, rx and tx clocks      met                     met
   hold WNS at ss (ns)         0.261                   0.237
   congestion estimate         1.50                    1.23
   ==========================  ======================  ======================

Setup repair took the core from -7.86 to -3.75 ns and from 684 to 27 failing
endpoints before legalization::

   [INFO RSZ-0094] Found 684 endpoints with setup violations.
          0* | ... |   -7.859 |     -900.0 |    -1113.4 |    684 | u_tx_select.g_port\[3\].upper_bel
       final | ... |   -3.750 |     -132.6 |      -23.2 |     27 | u_tx_select.g_port\[3\].upper_bel
   [WARNING RSZ-0062] Unable to repair all setup violations.

After legalization 52 core endpoints fail. Two structures hold the worst of
them, and the rest are within 0.82 ns:

.. table:: Failing core endpoints after placement

   ==============================================  =========  ==============
   Register                                        Endpoints  WNS (ns)
   ==============================================  =========  ==============
   ``u_tx_select.g_port[N].upper_below_by_one``    6          -3.67
   ``ch_rdata`` (csr read)                         1          -1.87
   ``u_tx_select.g_port[N].left``                  7          -0.82
   ``u_header_stage.u_psfp.update_passed``         5          -0.72
   ``u_queue_manager.engine_class``                3          -0.30
   twelve other registers                          30         -0.29 to -0.01
   ==============================================  =========  ==============

The worst path runs 30 cells from ``u_tx_select.time_ns[10]_reg`` to
``u_tx_select.g_port[3].upper_below_by_one_reg``. The register compares the
upper 56 bits of the time plus one with the base time, so a 56-bit increment
feeds a 56-bit comparison in one cycle. Comparing the upper time with a
base-minus-one value, computed when the base time is written, removes the
increment from the path. That change, and a second stage for the csr read
path, are the next RTL work. The bar of the trial (core WNS no worse than
-0.6 ns) is not met by this run.

The legalizer moved one cell 2,063 um (average 9.8 um). The loop that adds
repair buffers of the pass-through bus to the corridor fence had also taken
in a buffer of the host reset tree, because it shared a net with a bus
register, and the legalizer then pulled it into the fence. Commit
``86291af`` lets only repeaters that already lie in the corridor join it.
From the same ``global.odb`` the largest move is then 404.6 um, and the
timing summary is the same to the last digit (core -3.669 ns, TNS
-25.356 ns, hold 0.237 ns).

The picture ``runs/place.png`` is drawn from this run's DEF by
``flow/picture.py``. Each 25 um square is coloured by the unit whose named
registers are most numerous there and shaded by how many cells it holds:
header stage orange, tx_select purple, queue_manager green, rx_port blue,
tx_port light blue, FIFOs and MII units grey, csr and register port yellow,
pass-through red, SRAMs dark grey. The queue manager sits in the south-east
while two of its four buffer SRAMs are on the west edge, and the
pass-through registers gather in one place of the corridor rather than at
its ends. Both are floorplan questions for the next run.

Not run: clock tree synthesis, routing, the fast corner, and any timing with
extracted parasitics. The SRAM timing rests on their typical-only Liberty
with a 10% derate, so every slack that involves an SRAM is an estimate.
