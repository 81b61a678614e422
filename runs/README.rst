Runs
====

Each run that decided something has a record beside this table. Slack is in
ns at ss_100C_1v60 with the flow's estimated parasitics, for the core clock,
which is the only one that fails; hold is at ff_n40C_1v95 from the clock-tree
stage on, at ss before it. Overflow is the global placer's weighted routing
congestion estimate up to placement, and the global router's total overflow
after its fifth or tenth extra iteration from route_first on.

.. table:: Runs

   ========================  ================  =======  =======  =======  ========  =======  ===========
   Run                       Stage reached     WNS      TNS      Hold     Overflow  DRC      Area (mm2)
   ========================  ================  =======  =======  =======  ========  =======  ===========
   synth_mapping             synthesis         -3.55    -1,569   0.047    \-        \-       0.957 cells
   place_fanout              global placement  \-       \-       \-       \-        \-       \-
   place_routability         placement         -7.05    -14,213  0.261    1.50      \-       1.242 cells
   floorplan_check           check             \-       \-       \-       \-        \-       \-
   place_pipelined           placement         -3.67    -25.4    0.237    1.23      \-       1.26 cells
   corridor_fences           global placement  \-       \-       \-       \-        \-       \-
   corridor_fences, ends     placement         -2.86    -19.5    0.199    1.26      \-       1.25 cells
   place_timing_fixes        placement         -0.293   -4.69    0.209    1.27      \-       1.26 cells
   cts_first                 clock trees       -0.058   -0.26    0.100    \-        \-       \-
   route_first               global route      \-       \-       \-       42,133    \-       \-
   place_spread              clock trees       -0.434   -0.47    0.094    62,062    \-       \-
   route_pass1               detailed route    -5.99    -1,632   0.063    22,083    268,906  \-
   signoff_pass1             whole sign-off    -6.65    -3,510   -0.0008  \-        \-       1.355 cells
   route_pass2, i            global route      -0.551   -3.31    -0.205   21,314    \-       \-
   route_pass2, j            global route      -0.524   -2.66    0.091    23,139    \-       \-
   route_pass3, k            placement         -1.155   -8.96    0.577    9,938     \-       \-
   route_pass3, l            global route      -0.008   -0.008   0.100    2,295     \-       \-
   route_pass3, cx4          global route      -1.849   \-       \-       \-        \-       \-
   route_pass3, clone        detailed route    -0.008   -0.008   0.100    2,295     190,995  \-
   route_pass3, m            global route      -0.004   \-       0.083    2,628     \-       \-
   route_pass3, d1           detailed route    \-       \-       \-       25,785    139,278  \-
   route_pass3, d3           detailed route    \-       \-       \-       25,785    76,169   \-
   route_pass3, n1           placement         -0.294   \-       \-       17,265    \-       \-
   route_pass3, n2           placement         -0.443   \-       \-       17,322    \-       \-
   route_pass3, n3           placement         -0.093   \-       \-       23,269    \-       \-
   route_pass4, l15          global route      \-       \-       \-       1,952     \-       \-
   route_pass4, a            placement         -1.196   \-       \-       \-        \-       \-
   route_pass4, b            placement         -0.183   -0.834   0.633    722       \-       \-
   route_pass4, c            placement         -0.101   -0.802   0.654    2,148     \-       \-
   route_pass4, clone        detailed route    -16.138  -10,923  -0.640   5,924     54,010   \-
   route_pass4, b            detailed route    -4.506   -1,293   -0.223   2,737     46,962   \-
   route_pass4, e            detailed route    \-       \-       \-       3,737     99,427   \-
   route_pass4, f            global route      \-       \-       \-       29,421    \-       \-
   route_pass5, L            detailed route    -0.197   -0.854   0.633    779       95,957   \-
   route_pass5, G            detailed route    -2.384   -591.7   0.588    3,454     104,758  \-
   route_pass5, H            detailed route    -0.307   -1.765   0.654    1,537     99,776   \-
   route_pass5, K            detailed route    -0.134   -1.166   0.655    6,374     103,664  \-
   route_pass5, clone        detailed route    -9.708   -2,489   -0.176   2,714     47,563   \-
   signoff_pass5             whole sign-off    -9.722   -2,491   -0.163   \-        \-       \-
   handoff_pass5             hand-off views    -9.708   \-       -0.176   \-        \-       \-
   grid_budget, 27.14        placement         -0.197   -0.854   0.633    779       \-       \-
   grid_budget, 140          placement         -0.369   -1.187   0.634    11        \-       \-
   grid_budget, L on 140     placement         -0.197   -0.854   0.633    7         \-       \-
   floorplan_pass6, L        detailed route    -0.197   -0.854   0.633    117       76,633   \-
   floorplan_pass6, B        global route      -0.499   -3.598   0.335    27,195    \-       \-
   floorplan_pass6, I        detailed route    -0.167   -2.195   0.271    365       72,905   \-
   clock_trees, slices       placement         -0.140   -0.478   0.256    12,956    \-       \-
   clock_trees, slices       clock trees       0.002    0        0.100    \-        \-       \-
   clock_trees, stock        clock trees       -0.536   -6.27    0.100    \-        \-       \-
   clock_trees               clock trees       -0.142   -0.217   0.100    \-        \-       \-
   sram_neighbours, main     placement         -0.209   -1.553   0.295    1         \-       \-
   sram_neighbours, beside   placement         -1.177   -8.490   0.276    12        \-       \-
   sram_neighbours, main     clock trees       -0.328   -1.310   -0.064   \-        \-       \-
   sram_neighbours, beside   clock trees       -1.060   -2.744   0.100    \-        \-       \-
   sram_neighbours, capture  clock trees       -0.222   -0.338   0.099    \-        \-       \-
   synth_hierarchy, flat     placement         -0.197   -0.854   0.268    779       \-       0.965 cells
   synth_hierarchy, unit     placement         -0.059   -0.244   0.325    371       \-       1.040 cells
   synth_hierarchy, d1       detailed route    -0.059   -0.244   0.325    371       103,094  \-
   synth_mapping, stock      placement         -5.859   -1,000   0.286    55        \-       0.950 cells
   synth_mapping, dc2        placement         -0.386   -1.144   0.365    1,574     \-       0.997 cells
   synth_mapping, flat       placement         -0.163   -1.444   0.295    7         \-       0.965 cells
   synth_mapping, delay      placement         -0.269   -0.514   0.297    240       \-       1.041 cells
   synth_mapping, A          placement         -1.023   -11.507  0.279    8         \-       0.996 cells
   synth_mapping, B          placement         -0.469   -0.662   0.274    66        \-       1.006 cells
   synth_mapping, C          placement         -0.659   -1.196   0.308    6         \-       1.003 cells
   synth_mapping, D          placement         -0.294   -2.749   0.306    1         \-       1.008 cells
   synth_mapping, E          placement         -0.152   -0.608   0.324    15        \-       1.011 cells
   closure_pass6, first      global route      -0.123   -0.149   -0.089   456       \-       \-
   closure_pass6, second     global route      -1.649   -473.3   0.010    967       \-       \-
   closure_pass6, third      detailed route    -6.969   -1,860   -0.067   1,033     0        \-
   closure_pass6, sign-off   whole sign-off    -6.980   -1,878   -0.086   \-        \-       1.294 cells
   synth_hierarchy, flat     global route      -3.505   -669.4   -0.085   1,155     \-       0.968 cells
   closure_pass7, detail     whole sign-off    -3.878   -1,481   -0.149   1,155     0        \-
   closure_pass7, ECO        detailed route    -3.943   -470.8   -0.220   \-        0        \-
   closure_pass8             detailed route    \-       \-       \-       1,155     0        \-
   closure_pass9, release    whole sign-off    -2.913   -499.2   -0.426   1,155     0        1.342 cells
   closure_pass9, crit 10    global route      -3.505   -669.4   -0.085   1,155     \-       \-
   closure_pass9, cugr       global route      -15.261  -6,607   -0.795   281,745   \-       \-
   closure_pass9, repair 1   global route      -1.115   -29.09   -0.082   1,077     \-       \-
   closure_pass9, repair 2   global route      -0.721   -17.06   -0.090   1,025     \-       \-
   closure_pass9, 6a9be7c    global route      -0.651   -5.016   -0.062   1,095     \-       \-
   closure_pass10, run       whole sign-off    -3.137   -255.4   -0.034   1,119     0        1.366 cells
   closure_pass11, run A     whole sign-off    -1.930   -106.1   0.006    1,119     0        1.362 cells
   closure_pass11, run B     whole sign-off    -1.924   -107.6   0.006    1,119     0        1.366 cells
   closure_pass12, leaves    clock trees       -0.255   -0.267   0.100    1,384     \-       \-
   closure_pass12, run       whole sign-off    -4.659   -81.2    -0.078   1,384     0        1.394 cells
   closure_pass12, E0        global route      -3.68    -915.9   \-       1,384     77,651   \-
   closure_pass12, E8        global route      -4.26    -567.4   \-       100       84,559   \-
   clock_layers, met3        global route      -3.68    -915.9   \-       1,384     77,651   \-
   clock_layers, met2        global route      -3.38    -769.7   \-       286       74,791   \-
   closure_pass13            final database    -3.659   -753.8   -0.103   265       0        \-
   eco_second_round          ECO round 2       -0.349   \-       0.050    \-        2,138    \-
   closure_pass14            whole sign-off    -4.073   -510.8   -0.056   246       0        1.417 cells
   closure_pass15            whole sign-off    -3.263   -789.3   -0.038   282       0        \-
   antenna_pass16            detailed route    -2.461   -285.7   -0.706   325       0        \-
   antenna_pass17            final database    -3.125   -762.9   -0.042   282       \-       \-
   ========================  ================  =======  =======  =======  ========  =======  ===========

The synthesis figures are before placement, with no wires, and include no
scan replacement. The SRAM timing rests on their typical-only Liberty with a
10% derate, so every slack that involves an SRAM is an estimate.

The route_pass3 k row is placement timing and the judged overflow of the
placed database; the l row is timing after the clock-tree stage on
placement parasitics and the overflow of the global route after it; the cx4
row is the core's setup on that global route's wires, after the test clock
balance (l's own was -7.088 ns there).

The clone row is the clean-clone ``make signoff`` run, stopped in the
detailed route's second iteration; its DRC figure is the count after the
first. The m row is after the clock-tree stage, with shift-mode hold; the
n rows are judged with met1 to met4 derated by 0.45, 0.35, 0.2 and 0.1
(l: 20,013 so). The d rows are detailed routes of the clone's route
database with met1 to met4 derated the same way for their global route,
one iteration (d1) and two (d3).

The route_pass4 rows judge overflow with met1 to met4 derated by 0.45,
0.35, 0.2 and 0.1 and 15 extra iterations (f: 0.6, 0.45, 0.2, 0.15). l15 is
placement l's placed database judged so; a was stopped in repair, and its
WNS is the last that repair printed; the b and c placement rows are
placement timing and the judged overflow of the placed database. The
clone row is the clean-clone ``make signoff`` run of commit ``441f6f1``: its
WNS and TNS are the project's reports on extracted wires (core, ss), its
hold the core's at ff there, its overflow the detailed-route stage's global
route, and its DRC the count after two iterations. The b detailed-route row
gives the core's timing on the route stage's global-route wires, its
overflow that of the detailed-route stage's global route, and the count
after two iterations; e is one iteration.

The route_pass5 L, G, H and K rows are placements judged by ``make
judge_detail``: placement timing, the overflow of the judge's global route
(no clock tree, the flow's derating and 15 extra iterations) and the count
after one detailed-route iteration. The clone row is the clean-clone ``make
signoff`` run of commit ``dc486ea``, given as in route_pass4.

The grid_budget rows are placements of one netlist on the earlier grid
(met4 straps at 27.14 um) and on the present one (140 um): placement
timing and the overflow of ``make judge`` (the flow's derating and 15 extra
iterations). The L on 140 row is the earlier grid's placement, which
repeats route_pass5 L, judged with the present grid put in place of its
own.

The floorplan_pass6 rows judge floorplans L, B and I of the flat netlist
with ``make judge_detail`` on 4 threads, clock nets left out of its routes:
placement timing, the judge's global-route overflow (B's with clock nets)
and the count after one detailed-route iteration.

The clock_trees rows start from the placed database of commit ``499cfec``
(the stock row with that commit's clock tree stage, the last row with the
flow's own trees) or from the placement with port slices of the same
netlist, since taken back (the slices rows: placement timing and its judged
overflow, then the own trees). The clock tree rows give timing after
functional repair on estimated wires.

The sram_neighbours placement rows are placements of one netlist on 2
threads, without and with the SRAM capture and input flops fixed beside
their pins: placement timing and the overflow of ``make judge``. The clock
tree rows are the clock-tree stage after repair at both corners, main's
from its reference run on 8 threads; the capture row places only the
capture flops of the buffer SRAMs beside them, on 4 threads.

The closure_pass6 rows are the closure runs on floorplan I: the first and
second give the clock-tree stage's timing and the route stage's global
route (the second's WNS and TNS on that route's wires), the third the
project's reports on extracted wires (core setup at ss, hold at ff), the
detailed-route stage's global route and the router's final count. The
sign-off row is the sign-off command's timing on the third run (setup at ss,
hold at ff in functional mode) and its recorded cell area.

DRC is the detailed router's violation count at the end of its last iteration.
The signoff_pass5 row is the sign-off command's timing on the clean clone
of ``dc486ea``, over two runs (the first was killed for want of memory);
its DRC and LVS counts are in its record. The signoff_pass1 row is the sign-off command's own timing on extracted wires
of the route_pass1 database; its DRC and LVS counts are in its record.

The closure_pass9 release row is the sign-off command's timing on release
1.0 (setup at ss, hold at ff in functional mode), the route stage's overflow,
the ECO route's final count and the recorded cell area. The other
closure_pass9 rows are trials on the route database of the release
run of ``461d378``, in scratch sessions on 3 or 4 threads: the core's
timing on the global route's wires at ss (hold over both corners) and that
route's overflow, for the timing-driven global route (crit 10), the CUGR
router (its total wire overflow), one and two rounds of repair on the
global route's wires with a new global route after each, and the route
stage of ``6a9be7c`` run alone on a copy of the release run's clock-tree
database.

The closure_pass10 row is the sign-off command's timing on the clean-clone
run of ``58cfd80`` (setup at ss, hold at ff in functional mode), the route
stage's overflow after the trees (1,095 after its two repair rounds), the
ECO route's final count and the recorded cell area. Its scratch trials on
release 1.0's ECO databases are counted in antenna nets and are in the
record only.

The closure_pass11 run A row is the sign-off command's timing on the
clean-clone run of ``639490f`` with ``7172bd4`` pulled before its ECO stage
(setup at ss; hold is the recorded worst over both modes and every corner,
all met), the route stage's overflow after the trees, the ECO route's final
count and the recorded cell area. The run B row is the same for the run of
``267691e`` on run A's build, whose ECO adds a round of diodes on the routed
wires; its ECO route's final count is that of the route after the round.

The closure_pass12 run row is the same for the clean-clone run of
``fa3dd91`` (hold is the shift mode's at ff, the only one missed); its ECO
route's final count is that of the third diode round. The E0 and E8 rows
are scratch global routes of that run's clock-tree database, with the route
stage's layers (E0) and with met5 open to signals and clocks (E8): the
timing is on the global route's estimate before any repair, and the DRC
column is the count after one detailed iteration.

The closure_pass13 row is the clean-clone ``make signoff`` run of
``de4ce46``, the mended RTL, up to its final database: the project's reports
on extracted wires (core at ss, hold the shift mode's at ff, the only one
missed), the overflow of the route stage's global route after the trees and
the count after the ECO's last detailed route.

The clock_layers rows are the same kind of scratch route on the clock-tree
database of ``56a284e``, with the clock nets on met3 to met4 (the flow then,
which gives E0's figures again) and on met2 to met4 (the flow now).

The synth_hierarchy rows place the flat netlist and the one with the units
kept, both on 4 threads: placement timing, the overflow of ``make judge`` on
the placed database, and the synthesized cell area before scan replacement;
the d1 row adds the count after the first iteration of ``make judge_detail``
on the unit row's placed database.
The synth_mapping stock and dc2 rows give the same figures for ABC's stock
script and for the delay mapping behind ``dc2``, both with the units kept;
the unit row is the delay mapping.
The synth_mapping flat, delay and A to E rows are placements on the frozen
outline, with the same figures: the flat netlist of commit ``6835244``
placed on 8 threads, every unit mapped for delay, and five lists of units
mapped for delay with the rest for area, all with the reset stages kept. E
is the flow's list.
The closure_pass15 row gives the sign-off's setup at ss and its worst hold,
which is in shift mode at ff (functional hold is met), the overflow of the
route stage's global route after the trees, and the DRC count of the
sign-off's routing check; its cell area was not read.
The antenna_pass17 row gives the flow's reports on the final database
(extracted wires), its hold the worst in shift mode at ff (functional hold
0.033 ns); the sign-off ran only its antenna check on that layout.
