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

Mapping by unit
---------------

The floorplan stage now takes the frozen outline, a core of 3,203.0 by
2,273.9 um, so the netlist must fit that core near the 45% target. With
every unit mapped for delay it fits, at 46.0% after the floorplan, but it
has 15% more cells than the flat netlist and leaves the sign-off's size
check a margin of under 0.5%. ABC's stock script maps for area but failed
on paths inside three units. Synthesis now maps the units in
``abc_delay_units`` (``flow/settings.tcl``) with the delay script, and the
other units and the top level with the stock script, both against the 12
ns target. Two ``abc`` passes do this, each on its own selection of
modules. For list E (below) the first maps 17 module instances and the
second 29::

   12.1. Extracting gate netlist of module `\tx_select$galeras_tsw.u_tx_select' to `<abc-temp-dir>/input.blif'..
   12.2. Extracting gate netlist of module `\header_stage$galeras_tsw.u_header_stage' to `<abc-temp-dir>/input.blif'..
   ...
   12.17. Extracting gate netlist of module `\rx_port$galeras_tsw.g_rx_port[0].u_rx_port' to `<abc-temp-dir>/input.blif'..
   13.1. Extracting gate netlist of module `\csr$galeras_tsw.u_csr' to `<abc-temp-dir>/input.blif'..

The list was settled by the placed timing. With the PSFP table, tx_select
and the queue manager alone (list A), 25 core endpoints failed. Twenty of
them lie in the queue manager, and the worst starts in tx_port, where the
area mapping takes 5.4 ns before the path enters the queue manager::

   0.379    1.085 v g_tx_port[3].u_tx_port/_0731_/X (sky130_fd_sc_hd__clkbuf_1)
   0.238    6.131 ^ g_tx_port[3].u_tx_port/_1144_/Y (sky130_fd_sc_hd__nand2_1)
   0.000   11.993 v u_queue_manager/bank_address[27]_reg/D (sky130_fd_sc_hd__sdfrtp_1)
                  -1.023   slack (VIOLATED)

Two more lie in the FDB, the worst on a path that spends 7 ns in the header
stage before the FDB hash (-0.326 ns at ``u_fdb2.addr[6]_reg``). Adding
tx_port, the header stage and the FDB (list B) leaves 7 failing endpoints,
all in units mapped for delay: 3 in the PSFP table, worst -0.469 ns on its
host read data (``cfg_rdata[1]_reg``), and 4 in the queue manager at up to
-0.065 ns. Two more lists were placed to see whether the FDB is needed.
Without it (list C) the core ends at -0.659 ns, on a path from a port reset
synchronizer through rx_port into the queue manager. With rx_port instead
(list D) the FDB path fails again at -0.294 ns, and 21 queue manager
endpoints at up to -0.249 ns. List B with rx_port added (list E) leaves 11
failing endpoints, 5 in the PSFP table at up to -0.152 ns and 6 in the queue
manager at up to -0.113 ns. Lists B and E are the only ones whose failing
endpoints all lie in units mapped for delay, and the flow keeps E, which has
the better worst slack and a quarter of B's overflow.

The five lists and the delay mapping of every unit went through ``make
place`` and ``make judge`` on 4 threads, each in a build folder of its own,
on floorplan I, the present grid and the frozen outline, with the reset
stages kept (below). The flat netlist is the reference of commit
``6835244``, placed on 8 threads from its own checkout with the same
outline. Its judged route and wire were taken here on 4 threads from its
placed database. Placements on 8 and 4 threads differ, and the five lists
show how far the core slack moves with a small change of the netlist, so a
difference of a few tenths of a nanosecond, or of a few tens of overflow, is
noise.

.. table:: Mapping by unit at the frozen outline

   ==============================  ========  ========  ========  ========  ========  ========  ========
   Figure                          Flat      Delay     List A    List B    List C    List D    List E
   ==============================  ========  ========  ========  ========  ========  ========  ========
   units mapped for delay          \-        14        3         6         5         6         7
   cells                           109,346   125,848   104,799   111,943   109,705   111,343   113,581
   cells without buffers           103,313   119,515   99,264    105,992   104,015   105,581   107,558
   flops                           21,619    21,649    21,649    21,649    21,649    21,649    21,649
   cell area (mm2)                 0.965     1.041     0.996     1.006     1.003     1.008     1.011
   cell area after scan (mm2)      1.102     1.178     1.133     1.143     1.140     1.145     1.148
   size check logic cells          103,304   119,506   99,255    105,983   104,006   105,572   107,549
   size check margin               13.9%     0.4%      17.3%     11.7%     13.3%     12.0%     10.4%
   utilization, floorplan          45.0%     46.0%     45.4%     45.6%     45.5%     45.6%     45.6%
   utilization, placed             46.9%     47.9%     47.3%     47.5%     47.3%     47.4%     47.5%
   core WNS (ns)                   -0.163    -0.269    -1.023    -0.469    -0.659    -0.294    -0.152
   core TNS (ns)                   -1.444    -0.514    -11.507   -0.662    -1.196    -2.749    -0.608
   failing core endpoints          26        10        25        7         13        23        11
   host WNS (ns)                   4.607     5.226     4.250     4.153     4.686     3.975     4.375
   placed signal nets              116,622   133,108   112,136   119,193   116,594   118,398   120,724
   placed wire, HPWL (m)           8.304     8.972     8.300     8.856     8.160     8.245     8.819
   judged overflow                 7         240       8         66        6         1         15
   judged global-route wire (m)    12.28     14.12     12.23     13.51     12.13     12.21     13.08
   ==============================  ========  ========  ========  ========  ========  ========  ========

List A is the PSFP table, tx_select and the queue manager. B adds tx_port,
the header stage and the FDB, C adds tx_port and the header stage, D adds
tx_port, rx_port and the header stage, and E adds all four. The cell figures are
``build/flow/synth_cells.txt``. The size check counts cells without buffers
and ties against its bar of 120,000. Its figure for list E is its own
(below), and the others are the cells without buffers less the nine SRAMs,
which gave its figure for E and for the earlier hierarchical netlist. The
floorplan utilization is ``build/flow/floorplan.txt``, and the placed utilization counts cells, taps
and macros of the placed database as the floorplan check does. Slack is
``build/flow/place_timing.txt`` (ss_100C_1v60, placement parasitics), the
wire is ``flow/net_lengths.tcl`` on the placed database, and the judged
figures are ``make judge`` (clock nets left out).

Against the delay mapping of every unit, list E has 9.7% fewer cells,
2.9% less area and 1.7% less wire, and its judged overflow is 15 against
240. Its core slack is as good, within the noise. Against the flat netlist
it has 3.9% more cells, 4.8% more area and 6.2% more placed wire, and its
size check margin is 10.4% against 13.9%. Its worst core slack is the same
(-0.152 against -0.163 ns), its total is less than half and it fails on 11
endpoints against 26. The flat netlist judges 7 overflow against 15. List
E therefore beats the flat netlist on timing only, by its total, and not on
area or overflow. Mapping the FDB for delay costs most of the wire: nets of
200 um or more among the FDB's own cells carry 0.711 m in list B against
0.451 m in list A. Lists C and D route better than the flat netlist (6 and
1) with less wire, but each fails an endpoint outside its list.

``make unit_flows`` on list E counts 10,719 nets of 200 um or more with
5.32 m of wire, 34.6% of it between units. The largest share between units
is the pass-through bus from its east pins to its registers at the west end
(0.75 m), and the header stage's links to the PSFP table and the FDB
follow (0.08 and 0.07 m).

Reset stages
------------

The flat synthesis merged the 17 core reset stages that share
``core_rst_sync_n`` and the core clock into one flop,
``g_port[0].u_rx_port_reset.stage_reg``, which drove the reset pins of all
their units. The synthesis with the units kept merged them in the same way,
because all the stages sit in the top level. Their flops, and those of every
``reset_sync``, now carry ``keep``, which ``opt_merge`` honours. The stage
flops were counted by instance name in ``synth.v``:

.. table:: Reset flops in the netlist

   ==========================  ==========  ==========  ===========
   Flops                       Flat        Units kept  Keep (E)
   ==========================  ==========  ==========  ===========
   ``reset_stage`` (29)        13          13          29
   ``reset_sync`` (39 by 2)    78          78          78
   ==========================  ==========  ==========  ===========

The 16 flops more are the whole rise in the flop count, from 21,633 to
21,649.

Checks
------

On the placed database of list E:

.. table:: Checks on list E

   ======================================================  ========  =========================================
   Check                                                   Result    Figures
   ======================================================  ========  =========================================
   ``make floorplan_check``                                pass      24 rules, utilization 47.5%
   sign-off ``--early`` (the command of ``make early``)    partial   placement, constrained, exceptions, sdc pass
   ``make scan_check``                                     pass      16 chains, 21,649 flops
   sign-off design, structure, equiv, crossings            pass      equiv 6 of 6, crossings 7 of 7
   sign-off size                                           pass      107,549 logic cells, bar 120,000
   ======================================================  ========  =========================================

A list that names a unit that is not kept as a module stops synthesis::

   ERROR: TCL interpreter returned an error: clock_mux is mapped for delay but is not kept as a unit

The sign-off's netlist checks ran with a copy of ``signoff/galeras_tsw.toml``
under ``build/`` whose ``files.odb`` is the placed database, as in
``runs/synth_hierarchy.rst``. The clock trees, the routes and every routed
check were not run, and no list was judged in the detailed router. The RTL
checks of ``make ci`` do not read the netlist and were not run again.
