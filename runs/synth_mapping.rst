Synthesis mapping
=================

The first synthesis of the integrated RTL at 24 streams was mapped three ways
at ss_100C_1v60, and each netlist was timed with the functional constraints
after ``repair_design -pre_placement``, with no wires. Scan replacement was
not applied.

.. table:: Mappings compared

   ==================================  =======  =========  ==========  ==============  ========
   Mapping                             Cells    Buffers    Area (mm2)  Core WNS (ns)   Core TNS
   ==================================  =======  =========  ==========  ==============  ========
   ``-noabc``, ABC ``map`` for delay   109,070  6,887      0.957       -3.55           -1,569
   stock ABC passes                    82,963   6,353      0.927       -8.83           -7,493
   ``-noabc``, ABC ``map -a``          106,904  6,918      0.951       -7.79           -3,161
   ==================================  =======  =========  ==========  ==============  ========

The stock passes give 24% fewer cells for 3% less area, but their core paths
are more than twice as long, so the flow keeps the delay mapping. Its cells
are mostly two-input gates of the smallest size (16,404 ``nand2_1``, 15,531
``o21ai_0``, 14,528 ``nor2_1``), which is why the count is far above the
planned 40,000 while the area is only 27% above the plan's 0.75 mm2.

The worst core path with the delay mapping runs from
``u_header_stage.learn_port[1]_reg`` to ``u_header_stage.u_fdb.job_set[4]_reg``
through a chain of 14 ``xor2``/``xnor2`` gates of the FDB hash::

   4    0.64    8.42 ^ _137103_/X (sky130_fd_sc_hd__xor2_1)
   ...
                 14.90   data arrival time
                 11.35   data required time
                 -3.55   slack (VIOLATED)

2,132 core endpoints fail before placement, all but a few of them in three
units.

.. table:: Failing core endpoints by unit, delay mapping, no wires

   ==============================  =========  =========
   Unit                            Endpoints  WNS (ns)
   ==============================  =========  =========
   ``u_header_stage.u_fdb``        1,218      -3.17
   ``u_header_stage.u_psfp``       960        -2.68
   ``u_tx_select`` time counter    64         -2.84
   ``u_tx_select`` gate ports      70         -0.84
   ``u_tx_port`` (port 3)          2          -0.15
   ==============================  =========  =========

No mapping choice recovers 3 ns, so these paths need pipelining or a
shallower structure in the RTL (the FDB hash and its address selection, the
PSFP meter update and the 64-bit time adder).
