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
   ==============================  ==================  ==================

The cell figures are ``build/flow/synth_cells.txt``, the die is the
floorplan stage's, the wire is ``flow/net_lengths.tcl`` on the placed
database, and the slack is ``build/flow/place_timing.txt`` (ss_100C_1v60,
placement parasitics). The judged figures are ``make judge`` on the placed
database (the route stage's global route without clock trees, 4 threads).
The flat run reproduces placement L of ``runs/route_pass5.rst`` in every
figure.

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
larger die and the different netlist both move the placement, so the gain
is not credited to the hierarchy alone.

Flow changes
------------

The first hierarchical placement stopped at its last step::

   unclocked: u_header_stage/u_fdb/u_fdb0.u_macro/clk1 ... u_tx_select/u_gcl.u_macro/clk1
   [ERROR FLW-0030] check_setup found unconstrained or unclocked logic

``flow/place.tcl`` lets the tied second-port clocks of the SRAMs through by
instance name, and took the instance as the part of the pin name before the
first ``/``. It now takes the part before the last one.

Flops are still named after the register that they hold, but now in the
unit where the register is written. Fourteen of the sign-off's crossing names
had been the top level's net names (``ch_ack_reg``, ``hc_req_reg``,
``g_port[*].u_mii_tx.abort_reg``), and are now the unit's
(``u_csr.ch_ack_reg``, ``u_reg_port.hc_req_reg``,
``g_tx_port[*].u_tx_port.abort_reg``). Crossings failed on them once::

   FAIL  crossings    3 of 7 items passed, 115 s
           fail unlisted/func: 91 crossings with no [[crossing]] entry: g_tx_port[0].u_tx_port.abort_reg (core) to g_port[0].u_mii_tx.u_abort_sync.stage1_reg (tx0), ...

Names that the flow looks up (the root muxes ``...clk_mux.u_mux``, the SRAM
roles, the synchronizer first stages and the port slices ``g_port[N].``)
are unchanged, because the wrappers and generate blocks still join names
with ``.``.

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
   sign-off design, structure, equiv, crossings            pass      equiv 6 of 6, crossings 7 of 7
   sign-off size                                           pass      119,407 logic cells, bar 120,000
   sign-off lock, levels                                   n/a       no lock to compare here, one level
   ======================================================  ========  =========================================

The sign-off's equiv, structure and crossings read the final netlist from
``files.odb``, and no final database was built. They were run with a copy
of ``signoff/galeras_tsw.toml`` under ``build/`` whose ``files.odb`` is
the placed database, so equiv proved the placed netlist (scan flops, repair
and fanout buffers) equal to the hierarchical ``synth.v``. The route, the
clock trees and every routed check were not run. The RTL checks of ``make
ci`` (``make function`` and ``make unit``) do not read the netlist and were
not run again.
