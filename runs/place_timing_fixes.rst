Placement after the timing fixes
================================

This run placed commit ``bc9f1bb`` in a clean worktree on 8 threads with
``make place``. Three RTL changes went in after ``runs/corridor_fences.rst``:

- tx_select keeps the upper time plus one (``upper_next``) in a register that
  follows the time counter, so the base-time comparison of each list engine
  reads a register instead of a 56-bit increment.
- csr gathers the six counters of each port into one register per port in a
  cycle of its own, and forms the answer from those six registers in the next
  cycle. The counters lie near their ports across the die.
- psfp captures a stream's passed and dropped counts in the read cycle and
  increments them in the update cycle.

The flow also reads SRAM LEF copies with an antenna gate area on every input,
which changes nothing before routing.

.. table:: Before and after

   ==========================  ======================  ======================
   Figure                      corridor_fences, ends   place_timing_fixes
   ==========================  ======================  ======================
   cells after synthesis       104,350                 104,746
   flops                       21,471                  21,732
   die (um)                    3,228.7 by 2,306.6      3,232.9 by 2,309.3
   utilization placed          47.4%                   47.6%
   core WNS at ss (ns)         -2.86                   -0.293
   core TNS (ns)               -19.5                   -4.69
   failing core endpoints      30                      73
   host WNS at ss (ns)         +4.58                   +4.98
   rx and tx WNS (ns)          +14.5, +20.1            +14.28, +20.09
   hold WNS at ss (ns)         0.199                   0.209
   congestion estimate         1.26                    1.27
   ==========================  ======================  ======================

Setup repair before legalization met every core endpoint but one::

   [INFO RSZ-0094] Found 1163 endpoints with setup violations.
          0* | ... |   -6.461 |     -447.6 |    -1892.7 |   1163 | u_header_stage.u_psfp.dropped_count\[95\]_reg/D
       final | ... |   -0.276 |       -0.6 |       -0.3 |      1 | u_queue_manager.walk_cell\[1\]_reg/D

The worst start is the new psfp increment, which now drives the 16 stream
counters directly, and repair buffers it. After legalization 73 core endpoints
fail by at most 0.293 ns, so the trial's bar (core WNS no worse than -0.6 ns,
host and port clocks met) is met at placement. The floorplan check passes 24
of 24 rules on this database. The legalizer's largest move is 220.5 um
(average 1.3 um).

The placer's routing congestion estimate stays at 1.27, with 31.6% of its
tiles over capacity at the last routability iteration, so global routing is
the next risk. Not run in this record: clock trees, routing and any timing
with extracted wires or at the fast corner.
