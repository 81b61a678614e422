Synthesis with the units kept
=============================

The flat synthesis named only the flops after their units. ABC named every
gate it made ``_123456_``, so the placed cells and nets could not be traced
to a unit, and the wire between units could not be measured. Synthesis now
reads the RTL with ``read_slang --keep-hierarchy`` and marks the 14 units
of ``synth_units`` with ``keep_hierarchy``. ``synth -flatten`` then
flattens only the wrappers (clock gates, clock muxes, synchronizers, reset
stages, clock monitors and SRAM wrappers) into the unit that holds them, and
ABC maps each unit alone. ``link_design`` flattens the netlist by name, so
that a gate of the FDB is ``u_header_stage/u_fdb/_01234_``.

Both netlists were placed by ``make place`` on 4 threads, each in a
build folder of its own: the flat one from a copy of commit ``4cdcac4``, and
the hierarchical one from this change. The mapping, constraints, floorplan
and placement settings are the same.

.. table:: Flat and hierarchical synthesis, placed on 4 threads

   ==============================  ==================  ==================
   Figure                          Flat                Units kept
   ==============================  ==================  ==================
   cells                           109,346             125,729
   buffers                         6,033               6,313
   cells without buffers           103,313             119,416
   flops                           21,619              21,633
   cell area (mm2)                 0.965               1.040
   cell area after scan (mm2)      1.102               1.177
   die (um)                        3,243.5 by 2,317.4  3,281.2 by 2,344.6
   placed signal nets              117,832             134,134
   placed wire, HPWL (m)           8.588               8.983
   core WNS, TNS (ns)              -0.197, -0.854      -0.059, -0.244
   failing core endpoints          20                  10
   host WNS (ns)                   4.962               6.716
   judged overflow                 779                 371
   judged global-route wire (m)    13.72               14.42
   first detailed iteration        95,957              103,094
   ==============================  ==================  ==================

The cell figures are ``build/flow/synth_cells.txt``, the die is the
floorplan stage's, the wire is ``flow/net_lengths.tcl`` on the placed
database, and the slack is ``build/flow/place_timing.txt`` (ss_100C_1v60,
placement parasitics). The judged figures are ``make judge`` on the placed
database (the route stage's global route without clock trees, 4 threads),
and the detailed figure is the violation count after the first iteration of
``make judge_detail``. The flat run reproduces placement L of
``runs/route_pass5.rst`` in every figure, so L's detailed count stands for
it.

The generic netlists differ little (119,450 cells flat, 120,958 with the
units kept), so the growth comes from ABC, and the mapped netlist has
16,103 more cells that are not buffers. It is not ABC's buffering or
sizing: without ``buffer``, ``upsize`` and ``dnsize`` the hierarchical
netlist still had 119,416 cells that are not buffers. The likely cause is
that a unit mapped alone can neither share logic with its neighbours nor
simplify against the way they use its outputs, but this was not traced
gate by gate. The 14 flops more are also not traced.

The floorplan stage derives the outline from the cell area, so the die
grew by 2.4% to 7.693 mm2. That is above the 7,520,000 um2 that the goal
``die_area_um2`` allows, so the sign-off's goals check will fail on this
netlist until the outline is fixed or the logic shrinks. The sign-off's
``size`` check passes with 119,407 logic cells against its bar of 120,000
(1.5 times the planned 80,000), a margin of 0.5%.

The placed core slack is better with the units kept, and the global route
overflows half as much for 5% more wire, on a die that is 2.4% larger. The
detailed router does not follow the overflow: ``make judge_detail`` on the
hierarchical placed database (31 minutes of detailed routing on 4 threads,
10.5 GB at its peak) left 103,094 violations after the first iteration,
40,014 of them met1 shorts, against 95,957 and 35,159 for placement L
(``runs/route_pass5.rst``). The larger die and the different netlist both
move the placement, so none of these differences is credited to the
hierarchy alone.

::

   Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
   Metal Spacing        0      0  14471      0   4859      0   5242      0     20
   Recheck            227      0  10161      0   5319      0   2535      0   1223
   Short                0     31  40014    207   6843      0  10042      3   1704
   [INFO DRT-0199]   Number of violations = 103094.

Flow changes
------------

The first hierarchical placement stopped at its last step::

   unclocked: u_header_stage/u_fdb/u_fdb0.u_macro/clk1 ... u_tx_select/u_gcl.u_macro/clk1
   [ERROR FLW-0030] check_setup found unconstrained or unclocked logic

``flow/place.tcl`` lets the tied second-port clocks of the SRAMs through by
instance name, and took the instance as the part of the pin name before the
first ``/``. It now takes the part before the last one.

Flops are still named after the register that they hold, but now always
in the unit where the register is written. The flat synthesis had named 14
of the sign-off's crossing registers after a wire of the top level or of the
unit that reads them (``ch_ack_reg``, ``hc_req_reg``,
``g_port[*].u_mii_tx.abort_reg``), and they are now the writing unit's
(``u_csr.ch_ack_reg``, ``u_reg_port.hc_req_reg``,
``g_tx_port[*].u_tx_port.abort_reg``). Crossings failed on the old names
once::

   FAIL  crossings    3 of 7 items passed, 115 s
           fail unlisted/func: 91 crossings with no [[crossing]] entry: g_tx_port[0].u_tx_port.abort_reg (core) to g_port[0].u_mii_tx.u_abort_sync.stage1_reg (tx0), ...

Names that the flow looks up (the root muxes ``...clk_mux.u_mux``, the SRAM
roles, the synchronizer first stages and the port slices ``g_port[N].``)
are unchanged, because the wrappers and generate blocks still join names
with ``.``.

Wire by unit pair
-----------------

``make unit_flows`` (``flow/unit_flows.tcl``, summed by
``flow/unit_flows.py``) read the hierarchical placed database. Of the
10,696 nets of 200 um or more, which carry 5.05 m of half-perimeter wire,
20.4% of the wire joins two units and the rest stays within one. The
largest flows between units::

   10696 nets of 200 um or more, 3.539 m horizontal and 1.506 m vertical
   each net's bounding box is split over driver-to-load unit pairs by load pins; cells added by the
   flow count with the unit that drives them and the units that they feed
   
   between units: 264 pairs, 20.4% of the wire
   unit pair                                                 horiz m   vert m   nets
   u_header_stage - u_header_stage/u_psfp                     0.0389   0.0359    180
   BUF3 - u_queue_manager                                     0.0384   0.0174     79
   BUF2 - u_queue_manager                                     0.0351   0.0168     74
   u_csr - u_tx_select                                        0.0378   0.0088    113
   u_header_stage - u_header_stage/u_fdb                      0.0072   0.0389    182
   BUF0 - u_queue_manager                                     0.0208   0.0188     63
   u_csr - u_header_stage                                     0.0233   0.0071     92
   BUF1 - u_queue_manager                                     0.0151   0.0145     75
   FDB3 - u_header_stage/u_fdb                                0.0245   0.0033     48
   u_csr - u_queue_manager                                    0.0155   0.0046     63
   u_pass_through - u_reg_port                                0.0003   0.0194     28
   u_header_stage/u_psfp - u_queue_manager                    0.0117   0.0050     54
   g_tx_port[1].u_tx_port - u_queue_manager                   0.0120   0.0037    166
   g_port[3].u_rx_fifo - g_rx_port[3].u_rx_port               0.0060   0.0097     39
   g_tx_port[3].u_tx_port - u_queue_manager                   0.0112   0.0038    162
   g_tx_port[2].u_tx_port - u_queue_manager                   0.0114   0.0035    161
   g_tx_port[0].u_tx_port - u_queue_manager                   0.0112   0.0036    165
   g_tx_port[4].u_tx_port - u_queue_manager                   0.0113   0.0035    164
   g_tx_port[5].u_tx_port - u_queue_manager                   0.0107   0.0034    160
   FDB0 - u_header_stage/u_fdb                                0.0111   0.0029     44
   top - u_pass_through                                       0.0052   0.0074     24
   GCL - u_tx_select                                          0.0012   0.0107     41
   pins_west - top                                            0.0112   0.0007     15
   g_port[0].u_rx_fifo - g_rx_port[0].u_rx_port               0.0099   0.0020     32
   g_port[4].u_rx_fifo - g_rx_port[4].u_rx_port               0.0061   0.0057     33
   FDB2 - u_header_stage/u_fdb                                0.0075   0.0031     46
   u_header_stage - u_queue_manager                           0.0073   0.0033     50
   g_port[5].u_mii_rx - pins_mii5                             0.0100   0.0005      6
   pins_west - u_reg_port                                     0.0042   0.0062     43
   FDB1 - u_header_stage/u_fdb                                0.0079   0.0023     42

The units that spread furthest over their own wire::

   within one unit: 44 units
   unit pair                                                 horiz m   vert m   nets
   u_header_stage/u_psfp                                      0.7033   0.3064   2283
   u_pass_through                                             0.8125   0.0111    773
   u_queue_manager                                            0.5491   0.2632   2305
   u_header_stage/u_fdb                                       0.3690   0.2002   1550
   u_tx_select                                                0.1985   0.1949   1092
   u_header_stage                                             0.0691   0.0750    486

The PSFP table, the queue manager and the FDB hold 2.4 m of long wire among
their own cells, against 1.0 m between all pairs of units, so a floorplan
that only brings units together leaves most of the long wire in place.
The pass-through bus is the corridor crossing, 256 bits across the die.
Scan links are few among the long nets: nets whose only loads are scan
inputs carry 0.031 m of the 1.03 m between units.

The script fails on a bad input, as these runs showed::

   [ERROR FLW-0070] no database build/missing.odb
   unit_flows.py: build/try/empty.txt is empty
   unit_flows.py: line 2 unreadable: u_x u_y 3.0 x n2
   unit_flows.py: [Errno 2] No such file or directory: 'build/try/none.txt'

Each of them exited with status 1. On the flat placed database every gate
falls into ``top``, and 91% of the long wire counted as within one unit.

Checks
------

On the hierarchical placed database:

.. table:: Checks on the hierarchical netlist

   ======================================================  ========  =========================================
   Check                                                   Result    Figures
   ======================================================  ========  =========================================
   ``make floorplan_check``                                pass      24 rules, utilization 47.0%
   ``make floorplan_check_fails``                          pass      FDB1 turned is rejected
   ``make early``                                          partial   placement, exceptions, constrained, sdc pass
   ``make scan_check``                                     pass      16 chains, 21,633 flops
   ``tests/scan/fails.sh``                                 pass      chain 3 with a bypassed flop fails alone
   sign-off design, structure, equiv, crossings            pass      equiv 6 of 6, crossings 7 of 7
   sign-off size                                           pass      119,407 logic cells, bar 120,000
   sign-off lock, levels                                   n/a       no lock to compare here, one level
   ======================================================  ========  =========================================

The sign-off's equiv, structure and crossings read the final netlist from
``files.odb``, and no final database was built. They were run with a copy
of ``signoff/galeras_tsw.toml`` under ``build/`` whose ``files.odb`` is
the placed database, so equiv proved the placed netlist (scan flops, repair
and fanout buffers) equal to the hierarchical ``synth.v``. The clock trees,
the route stage and every routed check were not run. The RTL checks of ``make
ci`` (``make function`` and ``make unit``) do not read the netlist and were
not run again.

Flat against units kept at the global route
-------------------------------------------

After the closure run of f93acff (flat netlist, ``runs/closure_pass6.rst``)
and the merge of the units kept, the electrical repair after the trees and
the SRAM tie cells, three netlists went from synthesis to the route stage's
global route (after the trees, 15 extra congestion iterations, slack on the
global route's wires at ss_100C_1v60) in clean clones of 5307c5f on 4
threads each, with the same flow from the floorplan on:

.. table:: Netlists at the global route

   ================================================  ========  ========  ========  =========  ========  ========
   Netlist                                           Cells     Area      Core WNS  Core WNS   Overflow  met4
                                                               (mm2)     trees     global                overflow
   ================================================  ========  ========  ========  =========  ========  ========
   units kept, 7 units for delay, rest for area      113,581   1.011     -0.178    -4.650     1,928     936
   units kept, every unit for delay                  125,878   1.041     -0.095    -6.385     2,160     1,055
   flat, every part for delay                        109,496   0.968     -0.241    -3.505     1,155     941
   ================================================  ========  ========  ========  =========  ========  ========

The cells and area are ``synth_cells.txt``, the slack after the trees is
``cts_func_timing.txt`` (placement parasitics) and the global figures are
``route_global_timing.txt`` and the final congestion report of
``route.log``. The kept units judged better on the trees' estimate, but
their global route overflowed more and their slack on the routed estimate
was worse, as in the comparison above; with every unit mapped for delay the
netlist grew by 12,297 cells. The layout is therefore built flat again, and
the units are kept only for the reports by unit: ``make unit_sizes`` and
``make unit_flows`` synthesize with ``KEEP_UNITS=1`` into ``build/units``.
The first row is the route stage of main's head in ``runs/closure_pass6.rst``
(8 threads), the other two were run for this comparison.
