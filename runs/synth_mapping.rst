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

Mapping with the units kept
---------------------------

With the units kept as modules (``runs/synth_hierarchy.rst``), ABC maps
each unit alone, and the delay mapping was judged again against two others
under the same 12 ns target: ABC's stock script, which maps for area with
``&nf`` and then buffers and sizes, and the delay mapping behind the stock
script's logic optimization (``&fraig -x``, ``scorr`` and ``dc2`` ahead of
``dch`` and ``map``). Each netlist went through ``make place`` and ``make
judge`` on 4 threads in a build folder of its own, with the scripts of
commit ``64cff34``. Only ``abc_script`` (``flow/settings.tcl``) differed.

.. table:: Mappings of the hierarchical netlist

   ==============================  ==================  ==================  ==================
   Figure                          Delay mapping       Stock script        Optimized, delay
   ==============================  ==================  ==================  ==================
   cells                           125,729             85,844              113,844
   buffers                         6,313               5,698               6,084
   cell area (mm2)                 1.040               0.950               0.997
   die (um)                        3,281.2 by 2,344.6  3,235.6 by 2,312.0  3,259.6 by 2,328.3
   placed signal nets              134,134             94,728              122,350
   placed wire, HPWL (m)           8.983               7.751               8.524
   core WNS, TNS (ns)              -0.059, -0.244      -5.859, -1,000.4    -0.386, -1.144
   failing core endpoints          10                  794                 10
   host WNS (ns)                   6.716               4.219               6.721
   judged overflow                 371                 55                  1,574
   judged global-route wire (m)    14.42               12.22               13.72
   ==============================  ==================  ==================  ==================

The stock script gives 32% fewer cells and 9% less area, 14% less placed
wire and a seventh of the overflow, and its die stays inside the goal of
7,520,000 um2. Its core misses timing by 5.9 ns, which placement repair did
not recover. The worst path lies inside the queue manager, from
``u_queue_manager/record_pending[23]_reg`` to
``u_queue_manager/engine_class[1]_reg``, and the failing endpoints are in
the PSFP table (433), tx_select (185), the queue manager (153), the FDB (19)
and one receive FIFO (4). The optimized delay mapping saves 9% of the cells
but loses 0.33 ns of core slack, and its global route overflows four times
as much as the delay mapping's.

The flow keeps the delay mapping. It is the only one of the three that
comes within 0.1 ns of the core period at placement, and it routes second
best. Its first detailed-route iteration (``make judge_detail``) left
103,094 violations, 7% more than the flat netlist's placement L
(``runs/synth_hierarchy.rst``); the other two were not routed in detail. The stock script routes best, but its 794 failing paths would have
to be mended first, in the RTL or by a tighter target.
