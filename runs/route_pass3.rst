Routing, third pass: high-fanout nets and global placement
==========================================================

Placement j (``runs/route_pass2.rst``) left 18,450 of overflow in the judged
global route, and the detailed route of the first pass ended with 268,906
violations spread over the whole logic area, not only at the hot spots. This
pass looked at where the wire goes, found the cause in the high-fanout
trees, and changed how global placement treats them (commit ``19c87b9``).
Every run here used placement j's floorplan, power grid and netlist (commit
``2120f4a`` with the corridor join of ``5c1420b``), in a worktree of its
own.

Where the wire goes
-------------------

Half-perimeter lengths of every signal net of placement j's placed
database, each traced back through buffers and inverters to the cell or
port that drives it (``flow/wire_sources.tcl``, summed by
``flow/wire_sources.py``): the 118,380 signal nets sum to 10.76 m, and the
5,284 longer than 500 um to 4.58 m (43%):

.. table:: Signal nets of placement j longer than 500 um, by source

   ===================================  ======  ===========
   Source (through buffers)             Nets    Length (m)
   ===================================  ======  ===========
   ``scan_en``                          863     0.966
   one reset gate (``nand2_1``)         489     0.530
   other gates                          1,073   0.730
   pass-through registers               778     0.820
   other registers and ports            2,081   1.537
   ===================================  ======  ===========

The ``fanout_*`` buffer trees that the flow built for the 36 nets of more
than 64 loads held 1.63 m in 1,725 nets, about 940 um a net. The trees were
built by location from the first quadratic placement and held through
global placement, so every leaf tied 32 loads together, and global placement
then drew the loads of each leaf towards one another, wherever their own
logic was, while their logic drew them apart: each leaf still spanned about
a millimetre at the end.

Placements
----------

.. table:: Placements judged by a global route of the placed database

   ===  ==============================================  =======  ==========  =========  ==========
   Run  High-fanout nets                                Threads  Wire (m)    Core WNS   Overflow
   ===  ==============================================  =======  ==========  =========  ==========
   j    trees from the quadratic placement, held        8        9.59        -1.161     18,450
   k    j's global placement, trees built again after   6        9.59        -1.155     9,938
   l    loads detached during global placement, trees   6        8.07        -0.096     1,414
        built after it
   ===  ==============================================  =======  ==========  =========  ==========

Wire is the legalized half-perimeter length, core WNS is at ss_100C_1v60 on
placement estimates before the clock trees, and overflow is the global
router's total over met1 to met4, judged as in ``runs/route_pass2.rst``
(``make judge``).

- k took j's globally placed database, removed the 1,725 tree buffers, put
  their loads back on the 36 root nets and built the trees again from the
  placed cells (1,755 buffers). The overflow halved. Of the 9,938 left,
  8,275 lay in tiles of no capacity inside GCL, BUF2 and BUF3: 41 nets,
  transmission selection's among them, crossed GCL straight from the pocket
  east of it, and a band of about 56 a tile ran up through BUF3 and BUF2.
  The pocket's only other way out is the 85 um channel below GCL.
- l holds the loads of the 36 nets out of global placement altogether
  (``detach_high_fanout`` in ``flow/fanout.tcl``), and builds the trees from
  the placed cells once it ends (``attach_high_fanout``, then
  ``buffer_high_fanout``). Global placement converged without the divergence
  warning (``GPL-0324``) that j and i had, repair inserted 5,345 buffers
  where j's inserted 6,219, and the per-layer usage of the global route fell
  from 56.5, 51.1, 54.0 and 33.6% to 41.6, 38.2, 35.2 and 23.3% on met1 to
  met4. Transmission selection no longer fills the pocket, and the overflow
  left sits in the centre, on the PSFP table and the FDB's entry bits::

      overflow in the report: 1414
          29      0      0      0      0      0      0      2
           2      0      2     34      0      2      0      0
           0      0      0    321    286      2      0      0
          10     10     41    192    384      0      3      3
           0      0      0      3     19      2      6      5
           0      0      0      0      0      8     18     30

On l's placed database the same script finds 117,446 signal nets of
7.94 m, 2,661 of them longer than 500 um (2.20 m); the tree nets hold 0.27 m
in their 1,725 nets (156 um a net), and ``scan_en`` keeps 23 nets over
500 um (0.02 m) of its 863.

The flow keeps l's treatment (commit ``19c87b9``). A row cut over the
pocket east of GCL was written for k's case but not run, since l no longer
places logic there. The commit also lets the detailed router run up to 21
iterations, where it stopped after two on the unconverged first pass.

Clock roots
-----------

``tests/clocks`` on l's clock-tree database (``tree.odb``, placement
parasitics, ss_100C_1v60) gave core 6.450 ns of insertion and 1.373 ns of
skew, host 5.978 and 2.083, and the port clocks 2.886 to 4.177 ns, with
rx0, rx1, rx2, rx4, rx5 and tx4 over their 3.0 ns. On rx0 the root mux alone took
1.369 ns: the RTL's ``mux2_2`` drove the 0.180 pF wire to its tree's first
buffer with a slew of 1.444 ns, and that buffer then took 0.724 ns.

Run cx2 sized the 14 root muxes of l's placed database up to ``mux2_8`` and
built the trees again:

.. table:: Insertion and skew at ss_100C_1v60 on the tree database, in ns

   ======  ===============  ===============
   Clock   mux2_2 (l)       mux2_8 (cx2)
   ======  ===============  ===============
   core    6.450, 1.373     6.094, 1.458
   host    5.978, 2.083     5.390, 1.512
   rx0     3.486, 0.106     2.512, 0.111
   rx1     3.095, 0.253     2.345, 0.256
   rx2     3.359, 0.515     2.616, 0.196
   rx3     2.991, 0.560     2.702, 0.172
   rx4     3.360, 0.398     3.114, 0.390
   rx5     4.177, 0.948     3.549, 0.564
   tx0     2.886, 0.426     2.628, 0.426
   tx1     2.999, 0.166     2.215, 0.174
   tx2     2.384, 0.166     1.974, 0.167
   tx3     2.804, 0.179     2.150, 0.183
   tx4     3.521, 0.368     2.393, 0.367
   tx5     2.983, 0.412     2.609, 0.025
   ======  ===============  ===============

Ten port clocks meet both limits with ``mux2_8`` (five with ``mux2_2``); rx4
and rx5 still miss insertion, rx5 skew, and core and host both. The
placement stage now sizes the root muxes up (``flow/place.tcl``).

Shift-mode hold repair and the test clock
-----------------------------------------

On l's database after the clock-tree stage, a global route with timing on
its wires (the route stage's settings) left the core at -7.088 ns on 1,356
endpoints, though repair after the tree had left -0.008 ns on placement
parasitics. The worst paths ran through chains of up to six
``dlygate4sd3_1`` (1.2 to 1.9 ns each at ss), for example from
``g_port[0].u_rx_fifo.rd_pointer[0]_reg`` to
``g_rx_port[0].u_rx_port.hdr_tag[28]_reg``: -5.806 ns already on placement
parasitics. The shift-mode session of the clock-tree stage had put them
there: in shift mode test_clk drives all 14 trees, whose mean arrivals at
ss lay between 3.613 ns (tx0) and 6.826 ns (core), so every functional path
between two trees was a hold path of up to -2.685 ns in shift mode. The
Liberty gives the scan flops' D pin its hold check whatever SCE is, so the
timer checks these paths although scan_en selects SCD; the session repaired
737 endpoints with 1,309 delay cells, and it cannot see functional setup.

The clock-tree stage now balances the test clock before that repair
(``balance_test_clock`` in ``flow/stages.tcl``): it measures each tree's
mean arrival in shift mode, and puts ``clkdlybuf4s50_1`` cells in front of
each root mux's test clock input until every tree lies within 0.45 ns of the
latest tree's mean before balancing. Run cx4 did this on l's database after
functional repair: one cell added 0.832 ns at ss, 34 cells took every tree
to 6.461 to 7.235 ns (core 6.830), and the shift-mode hold before repair
went from -2.685 to -0.429 ns, with 863 delay cells inserted on 573
endpoints. The same global route then left the core at -1.849 ns (path
delay group +1.89 ns, was -4.10); the worst path now has ``o21ai_0`` cells
driving long wires with slews of 1.4 to 2.9 ns, which repair on the global
route's wires is meant for. In functional mode the delay cells sit on the
muxes' unselected inputs.

make signoff from a clean clone
-------------------------------

``make signoff NUM_THREADS=8`` started at 02:06:48 on a clean clone of commit
``19c87b9`` (placement l's flow), in a folder under ``/var/cache`` with an
empty ``build/``. Each stage's database was written at:

.. table:: Stage times of the clean-clone run

   ==============  ==========  =========
   Stage           Written     Minutes
   ==============  ==========  =========
   synth           02:10:37    3.8
   floorplan       02:11:10    0.6
   pdn             02:11:43    0.6
   global          02:17:59    6.3
   place           02:24:15    6.3
   cts (3 parts)   02:37:44    13.5
   route           02:45:15    7.5
   ==============  ==========  =========

Its databases were the same as l's at 6 threads: 1,716 hold buffers in
functional and 1,309 in shift mode, 2,295 of overflow after the tree, and the
core at -7.088 ns on the global route's wires. The detailed route's pin
access took 10 minutes and its first iteration 54, and ended with 190,995
violations, 107,423 of them met1 shorts::

   Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
   Cut Spacing          0    266      0      5      0      6      0      2      0
   Metal Spacing        0      0  21599      0   8042      0   4440      0     44
   Min Hole             0      0     67      0      1      0      0      0      0
   Recheck            244      0   9363      0   4581      0   1850      0    829
   Short                0     28 107423    265  22095     17   8679      7   1142
   Total wire length = 10121376 um.
   Total wire length on LAYER met1 = 3822929 um.

The run was stopped at 03:59, early in the second iteration, because
iterations of about that length from that count would not have ended within
the session; how far later iterations would have taken the count down was
not measured there. The stages after it (GDS, reports, the project's checks
and the sign-off command) did not run. Its run time is therefore not known; the stages up to
the global route took 38.5 minutes on 8 threads.

Run m: root muxes, test clock balance and repair on the route
--------------------------------------------------------------

Run m took the clean-clone run's globally placed database and ran the
placement, clock-tree and route stages of commit ``9d14c20`` (root muxes
sized up, test clock balance, repair on the global route's wires) on 8
threads. After the tree, functional repair inserted 1,832 hold buffers and
left setup at -0.004 ns (slow) and hold at +0.100 ns (fast); the test clock
balance put in 37 delay cells (0.835 ns each at ss) and brought every tree's
mean shift-mode arrival to 5.891 to 6.631 ns (core 6.227); shift-mode hold
was -0.334 ns before its repair, which then inserted 994 delay cells and
left +0.083 ns. The global route after the tree left 2,628 of overflow, and
on its wires the core missed setup by 2.074 ns on 836 endpoints and the host
by 1.559 ns on 11; hold was positive in every group.

The repair on those wires (``route_repair``) then ran ``repair_design``,
which printed no progress past its first row (125,375 nets left) in 25
minutes; the stage was stopped, and the flow leaves that repair out again.

``tests/clocks`` on m's clock-tree database, in ns (insertion, skew):

.. table:: Insertion and skew of run m, placement parasitics

   ======  ============  ============  ============
   Clock   ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
   ======  ============  ============  ============
   core    6.094, 1.458  3.501, 0.856  2.405, 0.595
   host    5.390, 1.512  3.143, 0.981  2.166, 0.702
   ======  ============  ============  ============

At ss ten of the twelve port clocks meet both limits, as in cx2; rx4 misses
insertion (3.114) and rx5 both (3.549, 0.564). At ff every clock passes but
host, on skew (0.702). rx5's latest register,
``g_port[5].u_rx_fifo.entries[102]_reg``, takes 0.623 ns in its root mux (0.196
pF) and 0.955 ns in two repeaters that ``repair_clock_nets`` put on the wire
to its tree's first buffer, which it puts only on wires longer than 1,000
um: port 5's receive registers lie over a millimetre from its pins.

Run cx5 built m's trees again with sinks clustered by 30 within 100 um (the
flow's 20 within 60), to make the core tree shallower: at ss the core went to
6.202 ns and 1.751 ns of skew, host to 5.113 and 1.235, and the port clocks
stayed as they were, so the flow keeps its clustering.

Global-route capacity on met1
-----------------------------

The global route kept a fifth of every layer (0.2), and met1 carried 3.82 m
of the detailed route's 10.12 m, with met1 shorts the largest class. The
closing notes of the sign-off tool report that adjustments of 0.6, 0.45, 0.2
and 0.15 on met1 to met4 halved a tile's detailed routing. Global routes of
placement m's clock-tree database with heavier adjustments, two extra
iterations, as the route stage:

.. table:: Global route of m's clock-tree database by layer adjustment

   ========================  ==========  ======================================
   met1, met2, met3, met4    Overflow    Where
   ========================  ==========  ======================================
   0.2, 0.2, 0.2, 0.2        2,628       the route stage of m
   0.45, 0.35, 0.2, 0.1      23,317      centre: PSFP ``tokens``, ``rate``,
                                         FDB ``entry_age``, ``entry_static``
   0.6, 0.45, 0.2, 0.15      40,071      the same
   ========================  ==========  ======================================

So the centre holds more wiring than met1 to met4 can carry once met1 is
left to pin access, although its cells fill only 37 to 54% of the rows in
each 400 um square. Placements at lower density were started next
(below).

Run d1 made the detailed route's first iteration alone on the clean-clone
run's route database, with its global route redone at 0.45, 0.35, 0.2 and
0.1 (25,785 of overflow): 139,278 violations against 190,995; the iteration
took 46 minutes on 8 threads. met1 shorts fell from 107,423 to 48,307, met3 shorts rose from
8,679 to 25,534::

   Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
   Cut Spacing          0    141      0      2      0     45      0      4      0
   Metal Spacing        0      0  14667      0   5759      0   8018      0    230
   Min Hole             0      0     52      0      1      0      0      0      0
   Recheck            257      0   8657      0   4674      0   3130      0   1451
   Short                0     29  48307    336  12027    227  25534     81   5649

Its 30,918 markers, summed in 400 um squares (north row first), lie all over
the logic, in the port band as much as in the centre; in the square at x 400
to 800 um, y 0 to 400 um most are met1 spacing and shorts between the CSR's
statistics counter nets::

      194     42     20      1      0     14     26     51      4
        1      1      0    703    391     39      0      0      0
        2     16    756   2341   2475    855    183      0      0
       19    254   2113   2114   2634   1140    337     40      0
       33    814   1835   1856   1794   1388    600    102      0
      183    824    822   1041    696   1310    571    283      0

A run with 0.6, 0.45, 0.2 and 0.15 (d2, 73,241 of global overflow) had
100,639 violations at 80% of its first iteration, against 90,266 for d1 at
the same point, and was stopped.

Run d3 repeated d1 on 14 threads with a second iteration. The first ended
at the same 139,278 violations (about 40 minutes, after 10 of pin access); the
second took 38 minutes and left 76,169, 45% fewer, where the first full
pass's second iteration had taken off 15%::

   Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
   Cut Spacing        126      0      2      0      8      0      1      0
   Metal Spacing        0  10793      0   2834      0   4476      0    266
   Min Hole             0     11      0      1      0      0      0      0
   Recheck              0      7      0      4      0      0      0      0
   Short                0  41062      9   7407      3   7786      1   1372

At that rate the route would need several more iterations of half an hour
or more each; no run went further in this pass. The flow now derates met1
to met4 by 0.45, 0.35, 0.2 and 0.1 for its global routes (``make judge``,
the route stage and the detailed-route stage).

Placements at lower density
---------------------------

Three placements from the clean-clone run's power-grid database, on 4
threads, judged by ``make judge`` with met1 to met4 derated by 0.45, 0.35,
0.2 and 0.1, against l's placed database judged the same way:

.. table:: Placements judged with met1 derated

   ===  =======  ===============  ==========  =========  ==========
   Run  Density  Routability      Wire (m)    Core WNS   Overflow
   ===  =======  ===============  ==========  =========  ==========
   l    0.50     yes              8.07        -0.096     20,013
   n1   0.40     yes, GPL-0324    8.67        -0.294     17,265
   n2   0.35     yes              9.37        -0.443     17,322
   n3   0.40     no               8.12        -0.093     23,269
   ===  =======  ===============  ==========  =========  ==========

On l, 16,904 of the 20,013 are horizontal: met1 and met3 carry the
horizontal wiring, while met4 stays about a quarter used. Lower density took
off about a seventh and brought transmission selection back into the
pocket east of GCL (3,079 in n1's square there); without the routability
mode it was worse. None of these is near a route that the detailed router
can finish, so the flow keeps density 0.50, and none went further.

Where this pass leaves the route
--------------------------------

The global route of the flow's placement now overflows little with a fifth
of each layer kept (2,295 on l, 2,628 on m), against 21,000 to 23,000 before,
and the core setup on its wires improved from -7.088 to -2.074 ns. The
detailed router has not finished it: the first iteration left 190,995
violations, most of them met1 shorts; with met1 derated for the global route
the first iteration left 139,278 and the second 76,169 (run d3), and the
derated global route shows about 20,000 of horizontal overflow in the
centre, on the PSFP stream table and the FDB's entry bits, at 37 to 54% row
use. Closing the route
needs less horizontal wiring there than the placements tried give, or more
horizontal capacity than met1 and met3 leave.

Every database of this pass was built under ``/var/cache`` and is not kept
in the repository; the figures above come from their logs and from
``tests/clocks``, ``tests/floorplan`` and ``tests/scan`` run on them. On m's
clock-tree database the floorplan check passes every rule (utilization
48.6%, 2,051 pass-through cells in the corridor, none outside), and the scan
shift passes all 16 chains.
