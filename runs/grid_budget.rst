Power grid from its IR budget
=============================

The detailed route of the fifth pass did not converge, and 3,295 of its
first-iteration markers named a supply net, mostly met3 and met2 spacing
where signal wires pass the via stacks between the met1 rails and the met4
straps (``runs/route_pass5.rst``). That grid was the platform's stock one:
1.6 um met4 straps at 27.14 um, 118 of each net, each with a stack four
or five cuts wide at every rail of its net. Its drop in the sign-off run of
``runs/signoff_pass5.rst`` was a quarter of the limit::

   VDD: Worstcase IR drop: 1.33e-02 V   Percentage drop  : 0.74 %
   VSS: Worstcase IR drop: 1.34e-02 V   Percentage drop  : 0.74 %

The same run's power report (``power/instances.tsv``) gives 107.5 mW on
the workload, 90.2 mW of it in the cells and 17.3 mW in the SRAMs'
Liberty, and the IR check adds 6 mW to each SRAM (161.5 mW). The
specification (section "Power grid and IR drop") gives the block half of
the 3% limit, 27 mV, and derives the new grid from that figure. The met4 straps are 5.6 um wide at 140 um, in VDD
and VSS pairs 0.8 um apart, centred on the channels of the FDB row, and the
rail stacks are two cuts wide. met5 is unchanged.

Both grids were built from the same synthesized netlist (the synthesis
files of that run's clone, the same RTL and script), the earlier one from
a copy of commit ``4cdcac4`` in a folder of its own, with ``make place``,
``make judge`` and ``make cts`` on 4 threads each, under ``nice``.

Grid
----

Counted on each ``pdn.odb`` and read from the global router's resource
table (``make judge``):

.. table:: The two grids

   ==============================  ==================  ==================
   Figure                          27.14 um, 1.6 um    140 um, 5.6 um
   ==============================  ==================  ==================
   met4 straps, VDD and VSS        118 and 118         23 and 23
   rail stacks                     68,278              13,741
   stack pads on met2 and met3     1.48 to 1.58 um     0.58 to 0.78 um
   met2 resources                  1,454,634           1,655,115
   met3 resources                  1,077,776           1,134,975
   met4 resources                  708,306             753,034
   ==============================  ==================  ==================

The pairs are centred on the FDB row's channels so that none needs a strap
off the pitch. With the pairs moved by 70 um, ``pdngen`` added a pair of its
own to each of those channels and drew 26 straps of each net, and
``check_power_grid`` found every shape connected either way.

Every SRAM's ``vccd1`` and ``vssd1`` are two met4 shapes each, and in both
grids each shape is joined to met5 by 14 or 15 vias (a query on the
databases). ``check_power_grid`` finds every shape connected on both nets,
and the 14 ``PDN-0110`` warnings of a via left out at an SRAM's edge are the
same in both.

Global route
------------

The router's final report (``make judge``, 15 extra iterations, met1 to
met4 derated by 0.45, 0.35, 0.2 and 0.1)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow

   27.14 um grid
   met1            820058        467733           57.04%             2 /  1 / 117
   met2            895506        456732           51.00%             1 /  2 / 290
   met3            842639        430323           51.07%             2 /  1 / 216
   met4            597810        190186           31.81%             0 /  2 / 156
   Total          3156013       1544974           48.95%             5 /  6 / 779

   140 um grid
   met1            820617        420374           51.23%             1 /  0 /  5
   met2            995441        429245           43.12%             0 /  0 /  0
   met3            893361        433368           48.51%             1 /  0 /  4
   met4            649256        178420           27.48%             0 /  1 /  2
   Total          3358675       1461407           43.51%             2 /  1 / 11

.. table:: Placement and global route

   ============================  ================  ================
   Figure                        27.14 um grid     140 um grid
   ============================  ================  ================
   core WNS, TNS at placement    -0.197, -0.854    -0.369, -1.187
   legalized HPWL                8.59 m            8.44 m
   overflow                      779               11
   global-route wire             13.72 m           12.93 m
   ============================  ================  ================

The earlier grid's placement repeats the fifth pass's placement L (WNS,
TNS and an overflow of 779). The two placements ran from their own
power-grid databases and differ. To tell the grid's share from the
placement's, the earlier placed database was given the new grid in a
scratch folder (its supply wires and pins removed, then the commands of
``flow/pdn.tcl``) and judged the same way::

   met1            820360        431718           52.63%             1 /  0 /  3
   met2            995441        436836           43.88%             0 /  0 /  0
   met3            893361        441070           49.37%             1 /  0 /  3
   met4            649256        177934           27.41%             0 /  1 /  1
   Total          3358418       1487558           44.29%             2 /  1 /  7

   [INFO GRT-0018] Total wirelength: 13114133 um

The grid alone took the overflow from 779 to 7 and the global-route wire
from 13.72 to 13.11 m, and the new placement took off another 0.18 m. The
derated capacity rose by 100,000 on met2, 51,000 on met3 and 51,000 on
met4.

Static drop
-----------

``make ir`` ran on the new grid's clock-tree database, and a copy of
``flow/ir.tcl`` that reads another database on the earlier grid's. Every clock runs at its full rate
there, and the cells draw 163.7 mW with every other net still, more than
the workload's 90.2 mW. With the SRAMs (17.3 mW in their Liberty and 6 mW
each) that is 235 mW, of which the tool's total leaves out the SRAMs'
Liberty share (below)::

   cell activity 0.0000, cell power 163.7 mW, clocks alone 163.7 mW
   Total power      : 2.18e-01 W
   Worstcase IR drop: 2.32e-02 V
   Percentage drop  : 1.29 %
   VDD drop 23.20 mV, 1.29% (budget 1.5%)
   VSS drop 23.00 mV, 1.28% (budget 1.5%)

.. table:: Static drop, worst node

   =========================  ================  ================
   Run                        27.14 um grid     140 um grid
   =========================  ================  ================
   sign-off, 161.5 mW         13.3, 13.4 mV     not run
   ``flow/ir.tcl``, 235 mW    18.5, 18.5 mV     23.2, 23.0 mV
   ``flow/ir.tcl``, scaled    12.7 mV           15.9 mV
   to 161.5 mW
   =========================  ================  ================

Scaled to the sign-off's power the estimate of the earlier grid is 5%
below the sign-off's figure, so the new grid is expected near 16.7 mV
(0.93%), 10 mV inside the block's half. The earlier grid's worst node is
the ``vccd1`` pin of buffer SRAM 0 at (361.8, 1303.6) um, as in the
sign-off. The new grid's is a host clock buffer at (719.0, 1324.6) um,
just east of that SRAM, where the nearest strap pair is 95 um away at
814 um (the pair before it stops at the SRAM).

Three things had to be found before the estimate agreed with the
sign-off:

- On the placed database the core clock's root mux drives the whole clock
  as one net, and ``analyze_power_grid`` drew 3.614 mA from its node, 93
  mV below the supply with the new grid. On the clock-tree database that
  node is unremarkable.
- A power given with ``set_pdnsim_inst_power`` is added to the instance's
  Liberty power in the solution, though the report's total shows the given
  figure. That mux drew 3.614 mA with no power given, with 1 nW, and with
  every instance given 0.1 uW, and 4.169 mA with 1 mW. Each SRAM is
  therefore given only its 6 mW.
- With the ring's met4 sides in the supply pins the tool fed the grid from
  all four sides, and gave 7.2 mV (earlier grid) and 8.8 mV (new grid)
  before the SRAM power was corrected. The sign-off feeds each net at its
  pins' highest layer, so ``flow/ir.tcl`` leaves only the met5 sides in the
  pins it reads.

The check fails as it should on a bad input: given the new grid's placed
database in place of the clock-tree one, it stopped with::

   VDD drop 190.00 mV, 10.56% (budget 1.5%)
   VSS drop 172.00 mV, 9.56% (budget 1.5%)
   [ERROR FLW-0074] static drop over the block's budget of 1.5% on VDD VSS

The sign-off's own check cannot run before routing. ``signoff run
signoff/galeras_tsw.toml --only ir`` stopped at once::

   ERROR ir           0 of 1 items passed, 0 s
           error run: files.odb: there is no file build/flow/final.odb

and it takes its power from the workload on the final netlist with
extracted parasitics.

Not run or not checked
----------------------

No detailed route was run on the new grid, so its count of supply-net
markers is unknown, and the sign-off's ir, grid, macros and DRC checks have
not seen it. The wide met4 straps have not been through the kit's DRC
deck. Current density was not judged. ``make ci`` was not run. Its
floorplan check passes every rule on the new placed database, and its
early sign-off checks were not run. The estimate's cell power is the
clocks' at full rate, 1.8 times the workload's, and its margin to the 1.5%
budget is 0.21%. Its worst node is a large clock buffer 95 um from its
strap pair, a local drop on the met1 rails that the estimate includes but
no sum in the specification does.
