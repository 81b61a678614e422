Routability-driven placement
============================

The integrated block (16 streams, 103,379 cells and 20,779 flops after
synthesis) was placed routability-driven only, after the timing-driven
attempts in ``runs/place_fanout.rst``. Global placement took about 20
minutes on 8 threads, and repair and legalization another 20.

.. table:: After placement

   =========================  ===============================================
   Figure                     Value
   =========================  ===============================================
   die                        3,214.9 by 2,295.7 um, 1.400:1
   placed cells               112,108, 1.242 mm2, taps aside
   utilization                47.8% (45.0% at the floorplan)
   high-fanout trees          1,750 ``buf_8`` in 37 trees
   repair_design              6,989 buffers in 8,559 nets, 8,234 resized
   legalization               9.5 um mean displacement, HPWL +10%
   routing congestion         1.50 weighted, 32.7% of the tiles over
   =========================  ===============================================

The placer could not reach its congestion target and kept its best state::

   [INFO GPL-0047] Routability iteration weighted routing congestion: 1.5033
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

Every clock but core meets setup and hold with margin. The core clock fails
in 6,472 endpoints, mostly of the units that already failed before
placement, now with wires:

.. table:: Failing core endpoints by unit after placement

   =================================  ===========  ========
   Unit                               Endpoints    WNS (ns)
   =================================  ===========  ========
   ``u_header_stage.u_fdb``           1,194        -6.58
   ``u_header_stage.u_psfp``          984          -5.15
   ``u_queue_manager``                about 1,500  -4.30
   ``g_rx_port[N].u_rx_port``         317          -6.68
   ``u_tx_select.g_port[N]``          264          -5.17
   ``g_port[N].u_tx_fifo``            240          -2.21
   ``g_tx_port[N].u_tx_port``         186          -7.05
   =================================  ===========  ========

The worst path runs from ``g_tx_port[1].u_tx_port.state[0]_reg`` to
``g_tx_port[4].u_tx_port.word[8]_reg`` through 34 gates, several of them
small drivers with 1 ns transitions::

   10    0.18    1.43    1.23   12.33 v _094975_/Y (sky130_fd_sc_hd__nand2_2)
   ...
                                 17.86   data arrival time
                                 10.81   data required time
                                 -7.05   slack (VIOLATED)

No timing repair runs at this stage, so part of the miss is sizing that
``repair_timing`` will recover. The depth of these paths is not: at about
0.3 ns a gate at the slow corner, 34 gates do not fit 12 ns, and the FDB
hash, the PSFP meter, the queue updates and the cross-port buffer read
selection need another pipeline stage or a shallower structure. Hold is met
everywhere at this corner (0.261 ns worst, on a reset recovery path), and
the fast corner was not run.
