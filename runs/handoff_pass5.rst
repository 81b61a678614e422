Reset timing, hand-off views and clock stop on the clean clone's database
=========================================================================

The final database of the clean-clone ``make signoff`` run of commit
``dc486ea`` (``runs/signoff_pass5.rst``) was linked into the build folder of
another worktree, with its SPEF at ss and ff and its timing reports, and the
GDS copied. ``make resets``, ``make resets_fails`` and ``make views`` then
ran there on one thread each, with ``-o`` on the database, the GDS and the
reports so that make took them as made. The route of that database does not
converge (47,563 detailed-route violations), so every figure below is one of
an unconverged route and will move with the next one.

Reset endpoints
---------------

``tests/resets`` reads the database with the kit's Liberty and the clone's
extracted wires of one corner, applies ``constraints/func.sdc`` after the
trees, and finds the worst late and early path into each RESET_B and SET_B
pin of the netlist. Of the 13,511 such pins, 13,433 are timed for recovery
and removal against their own clock, and 78 are the two flops of the 39
``reset_sync`` instances, which only the 12 ns bound on the reset inputs
times. None is untimed and none fails. The session at ss took 126 s and
the one at ff 147 s.

.. table:: Reset endpoints by domain, worst slack in ns

   ======  ==========  ============  ==========  ==========  ==========  ==========  ==========
   Domain  Recovery    Synchronizer  Recovery    Removal     Recovery    Removal     12 ns
           endpoints   flops         at ss       at ss       at ff       at ff       bound
   ======  ==========  ============  ==========  ==========  ==========  ==========  ==========
   core    11,960      26            2.438       0.356       8.603       0.100       10.513
   host    639         4             10.910      1.004       16.282      0.320       11.156
   rx0     75          4             35.108      0.452       37.672      0.125       10.615
   rx1     75          4             35.306      0.627       37.668      0.181       10.272
   rx2     75          4             36.363      0.540       37.988      0.172       10.193
   rx3     75          4             36.314      0.405       37.970      0.124       9.749
   rx4     75          4             36.148      0.843       37.904      0.257       9.660
   rx5     75          4             35.952      0.445       37.851      0.158       9.642
   tx0     64          4             36.180      0.353       37.912      0.093       9.493
   tx1     64          4             36.103      0.497       37.900      0.161       9.728
   tx2     64          4             36.530      0.318       38.042      0.082       9.669
   tx3     64          4             36.721      0.450       38.108      0.141       9.643
   tx4     64          4             36.571      0.487       38.052      0.151       9.625
   tx5     64          4             36.876      0.352       38.116      0.093       9.580
   ======  ==========  ============  ==========  ==========  ==========  ==========  ==========

The bound column is the worst slack of the synchronizer flops over both
corners. The figures agree with the clone's ``make reports``, whose
asynchronous group reads 2.438 ns of recovery at ss and 0.082 ns of removal
at ff.

The check lists each domain by the flop that launches the worst recovery
path. In the core, 11,743 reset pins hang on one flop,
``g_port[0].u_rx_port_reset.stage_reg``. Synthesis merged the 17
``reset_stage`` flops that share the synchronized core reset (those of
header_stage, queue_manager, tx_select, csr, clock_stop and the six
rx_port and tx_port slices) into that one, because their inputs are equal.
The specification places one stage in each unit, so that each unit's reset
tree starts in the unit. The twelve FIFO-side stages, whose input also
takes a port's reset indication, and ``u_core_reset_sync`` (13 pins) stay
apart. Timing is met with the merged flop, and the release still comes on
the third core edge, so nothing was changed here. Keeping the stages apart
needs synthesis to leave them unmerged, which was not tried.

The core reset's arrival, from the same sessions::

   ss: tree of g_port[0].u_rx_port_reset, latest reset: u_header_stage.u_fdb.entry_valid[290]_reg/RESET_B,
       arrival 14.656 ns, 8.646 ns after the launching clock pin (6.010 ns), capture clock 5.603 ns,
       required 17.861 ns, recovery slack 3.204 ns
   ff: tree of g_port[0].u_rx_port_reset, earliest reset: u_header_stage.u_psfp.passed_count[115]_reg/RESET_B,
       arrival 3.965 ns, 2.008 ns after the launching clock pin (1.957 ns), capture clock 1.974 ns,
       required 2.186 ns, removal slack 1.780 ns
   ff: core domain, earliest reset: g_port[4].u_rx_fifo_rd_reset.stage_reg/RESET_B from
       g_port[4].u_rx_port_reset_sync, arrival 2.321 ns, 0.343 ns after the launching clock pin
       (1.978 ns), capture clock 2.187 ns, required 2.213 ns, removal slack 0.108 ns

So the core reset lands 8.6 ns after the clock edge at its stage flop at
ss, within the 12 ns cycle, and at ff its earliest arrival in the main tree
comes 2.0 ns after the capture clock at that flop. The closest removal in
the core domain is the short path from a port's reset indication to its
FIFO stage, 0.108 ns at ff.

``make resets_fails`` wrote a copy of the database with
``u_header_stage.after_last[1]_reg/RESET_B`` disconnected and ran the check
on it with the clone's wires. It failed at both corners, as it must::

   reset pins in the netlist: 13511, listed: 13510, untimed or timed otherwise: 1
   fault: u_header_stage.after_last[1]_reg/RESET_B is untimed
   RESETS FAIL ss_100C_1v60

Hand-off views
--------------

``make views`` wrote the views into ``build/flow/views_out`` and read each
back. The times are the sessions' own, on one thread.

.. table:: Time of each part of make views

   =====================================  ==========  ==========
   Part                                   Session     Seconds
   =====================================  ==========  ==========
   read database and Liberty              each        4 to 5
   read SPEF                              each        35 to 39
   extract wires at tt (nominal rules)    tt          85
   constraints after the trees            func, ss    75
   constraints after the trees            func, tt    84
   constraints after the trees            func, ff    71
   constraints after the trees            shift, ss   26
   write_sdc                              ss          under 1
   copy SPEF                              each        under 1
   write_timing_model                     ss, tt, ff  30, 37, 36
   write_abstract_lef                     ss          19
   write_verilog, both netlists           ss          4
   whole session                          func, ss    169
   whole session                          func, tt    245
   whole session                          func, ff    150
   whole session                          shift, ss   70
   copy and read the GDS (KLayout)        \-          9
   read LEF and the three Liberty models  \-          2
   netlist, three SPEF and func SDC       \-          159
   netlist with supplies and shift SDC    \-          27
   make views                             \-          834
   =====================================  ==========  ==========

The whole sessions include OpenROAD's start and end. In a clean ``make
signoff`` the typical wires are extracted as here, since ``make reports``
extracts only ss and ff. The read-back printed::

   views: galeras_tsw.lef, 3243460 by 2317440 units, 729 pins
   views: galeras_tsw_ss.lib, 729 pins as in the LEF
   views: galeras_tsw.v, 124480 instances
   views: galeras_tsw_ss.spef and galeras_tsw_func.sdc, setup -9.708 ns, hold -0.148 ns
   views: galeras_tsw_tt.spef and galeras_tsw_func.sdc, setup -1.415 ns, hold -0.220 ns
   views: galeras_tsw_ff.spef and galeras_tsw_func.sdc, setup 3.528 ns, hold -0.176 ns
   views: galeras_tsw_supplies.v, 557218 instances
   views: galeras_tsw_shift.sdc, clocks test
   views: build/flow/views_out/galeras_tsw.gds, galeras_tsw of 3243.46 by 2317.44 um, 514 cells

The netlist with its written SDC and the three SPEF files gives the same
worst setup at ss (-9.708 ns) and hold at ff (-0.176 ns) as the clone's
``make reports`` on the database, and at tt -1.415 ns of setup against the
sign-off's -1.434 ns. The netlist without supplies leaves out 432,738
filler, decap and tap cells. Each model carries its own corner's delays:
reg_ack follows host_clk by 7.18, 3.94 and 2.52 ns at the smallest load in
the ss, tt and ff models. Two faults of the first attempts were fixed
before this run: Tcl's ``file copy`` copied the link to the clone's SPEF
instead of the file, and a ``return`` at the top of an OpenROAD script stops
it with an error. KLayout also ends with status 0 when a script raises
SystemExit with a message, so the GDS read-back prints its fault and exits
with status 1 instead (``flow/pins.py`` still raises SystemExit, so its check
for pin shapes cannot fail the GDS target).

Clock insertion
---------------

``tests/clocks/check.tcl`` ran at tt_025C_1v80 on the typical wires that
``make views`` extracted, which the clone's run did not have (it estimated
them from placement). The ss and ff rows are the clone's own run of
``tests/clocks`` on its extracted wires. Mean and latest register, in ns
from the pin:

.. table:: Insertion of each tree, mean and latest

   ======  ============  ============  ============
   Clock   ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
   ======  ============  ============  ============
   core    6.12, 6.77    3.38, 3.74    2.19, 2.44
   host    5.66, 6.09    3.15, 3.40    2.03, 2.18
   rx0     2.25, 2.33    1.23, 1.26    0.81, 0.84
   rx1     2.24, 2.32    1.23, 1.27    0.81, 0.83
   rx2     2.42, 2.51    1.32, 1.37    0.86, 0.89
   rx3     2.51, 2.58    1.38, 1.42    0.91, 0.94
   rx4     2.90, 3.00    1.59, 1.68    1.04, 1.09
   rx5     3.21, 3.33    1.77, 1.83    1.15, 1.19
   tx0     2.22, 2.50    1.23, 1.37    0.81, 0.90
   tx1     1.99, 2.11    1.09, 1.14    0.72, 0.75
   tx2     1.91, 1.94    1.06, 1.07    0.70, 0.71
   tx3     1.92, 2.01    1.06, 1.09    0.70, 0.72
   tx4     2.19, 2.23    1.21, 1.22    0.79, 0.80
   tx5     2.43, 2.46    1.36, 1.37    0.90, 0.91
   ======  ============  ============  ============

On the extracted typical wires the core's latest register is at 3.738 ns
and its skew 0.819 ns (3.482 and 0.732 ns estimated), and host's 3.395 and
1.258 ns (3.072 and 0.830 ns estimated), so core now also misses insertion
at tt.

Clock stop on the netlist
-------------------------

The sign-off's gatesim check runs every bench run on the final netlist,
with the cells' Liberty functions and no delay, from three random starts and
from all ones, and keeps each log as
``gatesim/final/run.test=clockstop.{seed1,seed2,seed3,ones}.log`` under its
output folder. ``tests/clockstop/check.py`` reads such a log as it reads its
own RTL run. On the clone's four logs it passed each time with the RTL's
figures: 12 stops in 35,297 core cycles, no corrupted frame with a good FCS,
no copy lost between other ports, and 7 of 7 first frames forwarded, 320 to
324 core cycles after a port's return. Each run took 136 to 146 s of
Verilator time. ``make clockstop_netlist`` now reads the four logs after the
sign-off command in ``make signoff``. It failed on an empty output folder
(no log) and on a copy of a log with ``corrupted_good_fcs 1``.

Exceptions from receive to transmit
-----------------------------------

The functional constraints bound every path from rxN to txN by 40 ns with
the reason that the lockup latch between the halves of the port's chain is
its only path. A session with ``constraints/func.sdc`` on the clone's
database listed every path between the two clocks of each port, both ways.
Each port has exactly one, and none runs from txN to rxN::

   rx0 to tx0: 1 paths   scan_lockup_0/Q -> mii0_txd[3]_reg/SCD
   rx1 to tx1: 1 paths   scan_lockup_1/Q -> mii1_txd[0]_reg/SCD
   rx2 to tx2: 1 paths   scan_lockup_2/Q -> g_port[2].u_mii_tx.alive_toggle_reg/SCD
   rx3 to tx3: 1 paths   scan_lockup_3/Q -> g_port[3].u_mii_tx.alive_toggle_reg/SCD
   rx4 to tx4: 1 paths   scan_lockup_4/Q -> g_port[4].u_tx_reset_sync.stage1_reg/SCD
   rx5 to tx5: 1 paths   scan_lockup_5/Q -> g_port[5].u_tx_reset_sync.stage1_reg/SCD

This holds for this netlist only, since the chains are stitched by
location, and no check repeats it.

Not run
-------

``make signoff`` was not run whole, so the views and the reset check were
not run from a clean checkout inside it. The Liberty models were not held
against flat timing of the block, and the written SDC was not given to the
sign-off command. The GDS view is the flow's GDS, copied and opened, and was
not checked again. The clock-stop case ran on the netlist with cells that
have no delay, so no run with the routed delays was made.
