Physical flow
=============

The block is built flat by its own OpenROAD scripts in ``flow/``, driven by
``make``. Every stage reads the database of the stage before it and writes its
own to ``build/flow/``. The outline, regions and power grid that the scripts
build are those of the specification (sections "Area and outline",
"Floorplan" and "Power grid and IR drop"). This document describes how the
scripts build them and how they are checked.

Stages
------

.. table:: Stages and their databases

   ===========  ======================  =========================================================
   Target       Database                Work
   ===========  ======================  =========================================================
   synth        ``synth.v``             Yosys with ``read_slang`` on the files of ``design.json``,
                                        flat, mapped for delay at ss_100C_1v60, SRAMs as black
                                        boxes (units kept as modules with ``KEEP_UNITS=1``)
   floorplan    ``floorplan.odb``       scan flops, outline, SRAMs, keep-outs, corridor fence,
                                        pins, taps
   pdn          ``pdn.odb``             ring, straps, rails, SRAM grids, supply pins
   global       ``global.odb``          fanout trees, global placement, scan chains
   place        ``place.odb``           root muxes, repair, setup repair, legalization,
                                        timing
   cts          ``tree.odb``,           clock trees at the slow corner, then setup and hold
                ``cts_func.odb``,       repair at both corners in functional mode, then hold
                ``cts.odb``             repair in shift mode
   route        ``route.odb``           global route, then two rounds of repair on its wires,
                                        each followed by a new global route
   detail       ``detail.odb``          global route again, antenna jumpers and diodes, detailed
                                        route, fill
   eco          ``eco1_func.odb``,      extraction at ss and ff, repair on the extracted wires
                ``eco1.odb``            in both modes, the touched nets routed again with
                                        antenna jumpers and diodes (the detailed route starts
                                        again after a pin without an access point), a round of
                                        diodes on the routed wires, fill
   final        ``final.odb``,          the last ECO round's database (``ECO_ROUNDS``, 1 by
                ``final.def``           default)
   gds          ``final.gds``           KLayout stream of the DEF with the kit's cell and SRAM
                                        GDS
   reports      ``report_*.txt``        timing on extracted wires, one mode and corner a session
   ===========  ======================  =========================================================

A stage runs again only when the content of its inputs changes. Each stage has
a stamp file that holds the checksums of its scripts and input databases, the
``make`` variables it depends on and its own sections of
``flow/settings.tcl``. The stamp is rewritten only when that text changes, so
a resynthesis that gives the same netlist leaves the later stages alone.
``NUM_THREADS`` (8 by default) is part of every stamp, because placement
results depend on it. ``NUM_STREAMS`` (16 by default, as in the top) is passed to the top.

``make place`` builds the placed database and a picture of it
(``place.png``), ``make floorplan_check`` holds it to the rules below,
``make floorplan_check_fails`` shows that the check rejects a copy with one
SRAM turned and one capture flop moved 150 um from its pin, and ``make
early`` runs the sign-off command's early checks on it. ``make ci`` runs
these, the sign-off command's lock, design, bench, mutant and coverage checks
(``make function``), and the unit and latency tests
(``make unit``). A later clock tree stage sets ``::clock_tree_built``
to 1 and calls ``read_constraints`` again, so that the port budgets follow
the tree.

Synthesis
---------

Synthesis runs without ABC first, with Kogge-Stone carry chains, and maps
the flops to the slow corner's Liberty. ABC then maps each unit against the
same Liberty with a 12 ns target. The units in ``abc_delay_units``
(``flow/settings.tcl``) are mapped for delay, and the other units and the
top level by ABC's stock script, which maps for area
(``runs/synth_mapping.rst``). Flops are named after their registers.
``build/flow/synth_cells.txt`` gives the cell count with and without
buffers, flops, clock gates and area.

The flops of every ``reset_stage`` and ``reset_sync`` carry the ``keep``
attribute, so that each stays a flop of its own. Without it, Yosys merges
the 17 core reset stages that share their clock and input into one flop,
which then drives the reset pins of all their units.

The units listed in ``synth_units`` (``flow/settings.tcl``) stay modules
through mapping, and ABC maps each of them alone. The elaborator gives every
instance a module of its own, so no module is shared. Clock gates, clock
muxes, synchronizers, reset stages and SRAM wrappers are flattened into the
unit that holds them. ``link_design`` flattens the netlist by name, so a
cell is named by its unit path with ``/`` between units and ``.`` inside a
generate block or a flattened wrapper
(``g_port[0].u_rx_fifo/u_wr_pointer_sync.stage1[0]_reg``). Cells that the
flow adds later have no unit path. ``make unit_sizes`` counts the cells,
area and flops of each unit on the floorplan database and writes the table
of the specification (section "Size by unit"). ``make unit_flows`` sums the
placed wire of the nets of 200 um or more by the pair of units that each
net joins. A net's bounding box is shared among its load units by their
input pins, and a cell that the flow added counts with the unit that drives
it and the units that it feeds.

Floorplan
---------

Every flop is replaced by its scan twin of the same drive (``dfrtp_1`` by
``sdfrtp_1``), with SCE on ``scan_en``. The outline is the one fixed at RTL
freeze (specification, section "Area and outline"): a core of 6,963 sites
by 836 rows from ``core_size``, and the ring margins around it. The stage
stops when the core is off the site or row grid, and writes the utilization
that the netlist gives to ``build/flow/floorplan.txt``.

The SRAMs are found by master and instance name (``u_fdb0`` to ``u_fdb3``,
``u_gcl``, ``u_buf0`` to ``u_buf3``), never by full path.

.. table:: SRAM placement

   ======  =========  ==============================================================
   Role    Orient     Position
   ======  =========  ==============================================================
   FDB0    MY (FN)    FDB row, 150 um from the west core edge
   FDB1    R0 (N)     FDB row, one gap east of FDB0
   FDB2    MY (FN)    FDB row
   FDB3    R0 (N)     FDB row
   GCL     R0 (N)     FDB row, flush with the east core edge
   BUF0    R180 (S)   buffer row, flush with the west core edge
   BUF1    MX (FS)    buffer row, one gap east of BUF0
   BUF2    R180 (S)   buffer row
   BUF3    MX (FS)    buffer row, flush with the east core edge
   ======  =========  ==============================================================

The FDB row hangs 300 um below the north core edge and the buffer row stands
on the south core edge, each row's macros spread evenly between its ends.
Every top edge is moved to 0.8 um above a multiple of 6.9 um, the grid on
which a column of these SRAMs routed without overflow. Rows are cut 10 um
around every SRAM, and soft blockages fill the four gaps of the FDB row and
the three gaps of the buffer row, so that the placer leaves the gap mouths to
the wiring (``runs/route_pass2.rst``). Routing obstructions on met1 and met2
cover each SRAM's whole outline, because the macros' own obstructions stop
0.62 um inside it and wires in that margin touched their inner met1 in the
GDS (``runs/signoff_pass1.rst``).

The corridor runs from the FDB row halo to the north core edge. Its cells
are found by structure: every register and repeater on a path from a
``pt_*`` input to a ``pt_*`` output, two register stages deep. All 512
registers are fixed at the west end. The registers of each bit go into the
row at the same share of the corridor height as their pins hold in the pin
span, in the first free sites from the west edge, each followed by a free
space of its own width. A soft blockage keeps global placement out of the
corridor. After repair the corridor becomes an exclusive region that holds
the registers, the repeaters on their paths and any other repeater of the bus
that lies in it, and the registers are freed so that legalization can fit
those that repair sized up. Fences put in before global placement stopped
it (``runs/corridor_fences.rst``).

Read data of every SRAM arrives after the falling edge of the clock, so the
flops on the SRAM pins are fixed beside the macros before global placement,
which builds the logic around them. They are found by structure: every flop
whose D pin a port 0 read data pin (``dout0``) drives, and every flop that
drives a port 0 input (``addr0``, ``din0``, ``wmask0``, ``csb0``, ``web0``),
in both cases across buffers and inverters alone. Each flop goes into the
free sites nearest its pin by Manhattan distance, outside the halo, and is
followed by a free space of its own width. Flops on data pins therefore sit
in the rows below the FDB row and above the buffer row, at the x of their
pins, and flops on the side pins sit in the rows of the gap beside them,
because those address pins lie up to 184 um from the data edge. The soft
blockages of the gaps keep out global placement only, not fixed cells.

Synthesis merges registers of the same function, so some flops serve two
SRAMs. A flop goes midway between its pins when that point lies within 100
um of each of them, and otherwise beside its westernmost pin. The shared
address, select and write flops of FDB0 and FDB1, and of FDB2 and FDB3,
therefore sit in the middle of the gap that both SRAMs' side pins face,
while the write data flops shared by FDB0 and FDB2 sit beside FDB0 and those
shared by FDB1 and FDB3 beside FDB1. Flops that also drive other logic are
placed by their SRAM pins alone. The floorplan log gives the counts.

.. table:: Flops fixed beside the SRAMs

   ========  =======  =====  ==========================
   SRAM      Capture  Input  Input shared with another
   ========  =======  =====  ==========================
   FDB0      32       42     42 (FDB1 10, FDB2 32)
   FDB1      32       30     30 (FDB0 10, FDB3 20)
   FDB2      32       42     42 (FDB3 10, FDB0 32)
   FDB3      32       30     30 (FDB2 10, FDB1 20)
   GCL       32       42     0
   BUF0      32       0      \-
   BUF1      32       0      \-
   BUF2      32       0      \-
   BUF3      32       0      \-
   ========  =======  =====  ==========================

The 402 flops (288 capture and 114 input) stay fixed through global
placement and are freed before legalization, as the corridor registers are.
The chains are stitched by location after global placement, so these flops
join the chain band in which they stand. Their clock gates are placed by
global placement, and the FDB capture gate, which clocks the 128 capture
flops of all four FDB SRAMs, lands between FDB1 and FDB2. Every read data
net then reaches its capture flop without a repeater, and the worst read
keeps 4.57 ns at ss with ideal clocks, against 1.26 ns without the fixed
flops. The input flops of the four buffer SRAMs are left to the placer
(``sram_input_masters``): fixed beside the buffer row, the bank address
flops ended paths from the queue manager's address multiplexers 1.3 mm away,
and the core's worst slack after the clock-tree stage fell from -0.33 to
-1.06 ns, where with them free it is -0.22 ns (``runs/sram_neighbours.rst``).

.. table:: Pins

   ====================================  =====  =====  =========================================
   Pins                                  Edge   Layer  Placement
   ====================================  =====  =====  =========================================
   pt_wr_in, pt_rd_out                   west   met3   centred in the corridor, one track (0.68
                                                       um) apart, write and read bits alternating
   pt_wr_out, pt_rd_in                   east   met3   opposite their partners, so each bit runs
                                                       straight across
   miiN_*                                south  met2   in the gaps of the buffer row, ports 0 and
                                                       1 in the first, each port centred on its
                                                       half of the gap, four tracks apart
   host_clk, host_rst_n, reg_*,          west   met3   beside the FDB row, two tracks apart
   core_stop_*
   core_clk, core_rst_n                  west   met3   beside the middle of the logic field
   test_clk, test_mode, scan_en, scan    west   met3   beside the port band, two tracks apart
   ====================================  =====  =====  =========================================

Taps (``tapvpwrvgnd_1``) are placed every 14 um with the same 10 um halo.

Power grid
----------

.. table:: Grid

   ==========  ==========  ==========  ==========  ======================================
   Layer       Direction   Width (um)  Pitch (um)  Role
   ==========  ==========  ==========  ==========  ======================================
   met1        horizontal  0.48        row         rails
   met4        vertical    5.6         140         straps in VDD and VSS pairs, 0.8 um
                                                   apart, joined to the rails
   met4        vertical    20          \-          feed pairs, one in every gap of the
                                                   SRAM rows and in the host column
   met5        horizontal  1.6         27.2        straps, joined to met4
   met4, met5  ring        5.0         \-          ring between core and die, 2 um out,
                                                   2 um between its two rings
   ==========  ==========  ==========  ==========  ======================================

The SRAM rows are found by query, and a feed pair is centred in every gap
between two macros of a row and in any free column of at least 45 um beside
a row's end, eight in all. Regular pairs are spread evenly over the core
width at the pitch, leaving out any that would come within half a pitch of
a feed pair, 15 in all. Each pair is one ``add_pdn_stripe`` of one strap a
net. The via stacks from the
rails to met4 are two cuts wide, so that their met2 and met3 pads are 0.58
to 0.78 um wide. Each SRAM has a macro grid that joins its met4 ``vccd1``
and ``vssd1`` pins to the met5 straps above it, with 14 or 15 vias on each
pin. The ring shapes are the block's ``VDD`` and ``VSS`` pins, so the chip
grid joins the block there and the drop is computed from them. The stage
fails if any supply pin is left unconnected or ``check_power_grid`` finds a
floating shape.

``make ir`` estimates the static drop on the clock-tree database with
``analyze_power_grid``, fed at the met5 sides of the ring as the sign-off
feeds it. Every net but the clocks gets one switching activity, set so
that the cells draw the cell power of the last sign-off, or none when the
clocks alone draw more at their full rate, as they do here. Each SRAM draws
its Liberty power and 6 mW. Vias get the kit's resistances (mcon, via,
via2, via3 and via4 at 9.3, 4.5, 3.41, 3.41 and 0.38 ohm a cut). The target
fails when either rail drops more than 1.5%, the block's share of the
limit.

Placement
---------

Every net with more than 64 loads (``scan_en``, the resets, wide selects)
is held out of global placement: its loads are disconnected before the first
quadratic placement and connected again once global placement ends, and the
net then gets a tree of ``buf_8`` built from the placed loads, at most 32 on
each. Trees built before global placement tied each leaf's loads together
and left the leaves about a millimetre long (``runs/route_pass3.rst``). Global placement is
routability-driven, with the placer's own congestion estimate, at a target
density of 0.50. It is not timing-driven, because the resizer step of
timing-driven placement rebuffers every driver of the netlist and would take
hours (``runs/place_fanout.rst``). Without the routability mode, with the
global router's estimate in it, or at a density of 0.38, the global route
overflowed more (``runs/route_pass2.rst``). The partial blockage over the
centre that the earlier floorplan needed (``runs/route_pass4.rst``) is not
used in the open logic field. The pass-through registers and the flops
beside the SRAMs stay fixed through global placement, so the logic that
feeds and reads the SRAMs is drawn to the macro edges. The chains are then
stitched (below), each root clock mux is moved 15 um inside its clock pin
and sized up to ``mux2_8``, every input but the clocks and every output gets
a buffer (``buffer_ports``),
``repair_design`` fixes slew, capacitance and fanout,
``repair_timing -setup`` works on the estimated wires for up to ten passes,
the corridor registers and the flops beside the SRAMs are freed, and the
cells are legalized. The stage fails on an illegal placement, an illegal
SRAM, an unconnected supply, a name in the constraints that matches nothing, an
endpoint that ``check_setup`` finds unconstrained, or a register pin without
a clock other than the tied second-port clocks of the SRAMs. Timing is
reported at ss_100C_1v60 with the slow Liberty, the derates and uncertainty
of ``constraints/func.sdc`` and parasitics estimated from placement with the
kit's layer values, per path group, in ``build/flow/place_timing.txt``.
``build/flow/place.png`` shows the placed block. ``make judge`` routes the
placed database globally with the route stage's settings and sums the
overflow in squares of 400 um and by net (``flow/congestion.py``), so that a
placement can be judged before the clock trees. The clock nets are left out
of that route, because before the trees the core clock is one net of 9,930
pins, on which the global router's edge count overflowed (``GRT-0229``,
``runs/floorplan_pass6.rst``).

The SRAM Liberty sets a 0.04 ns transition limit on the address and mask
pins, which no cell meets, so the flow reads a run-time copy in
``build/flow/views/`` without it. The constraints set a limit of 1.5 ns on
the whole design, and the SRAM Liberty's own default of 0.5 ns applies to the
SRAM pins in the flow.

Clock trees
-----------

The trees follow the budget of the specification (section "Clock trees")
and are built by the flow's own procedures in ``flow/stages.tcl`` rather
than by ``clock_tree_synthesis``. On this floorplan the builder put six to
seven buffer levels of 0.38 to 0.74 ns under the core root, kept the 261
clock gates and nine SRAMs on a tree of their own, balanced by 93 delay
buffers, and left 6.27 ns of insertion and 1.43 ns of skew on the core at
ss (``runs/clock_trees.rst``).

The root muxes, found from their functional input at a clock pin, stay
fixed beside their pins, where placement put them. The 323 clock gates are
sized up to ``sdlclkp_4``. For each clock the trunk runs from the mux along
an L, first away from the mux's edge, to the middle of the box of the
registers on the mux's output, with a ``clkinv_16`` beside the mux and
others at most 1,000 um apart (``cts_trunk_step``), in pairs; a trunk under
half a step is left to the mux. The trunk's nets and the splits' get the
rule ``clock_trunk``, of double width and spacing. Below the trunk the
registers and SRAM clock pins are split at the median of the longer side of
their box, with two ``clkinv_16`` at each node that drive to the middle of
each half. The number of levels is even, at least two, and large enough
that a tap serves at most 160 registers (``cts_tap_sinks``), six for the
core. Each tap drives ``clkbuf_16`` leaves, which the same median split
forms: at most 12 registers on the core and host trees
(``cts_leaf_sinks``), at most 22 on the port trees
(``cts_port_leaf_sinks``). Leaves of up to 22 on the core left 660 clock
pins over the 150 ps slew limit at tt on the tree stage's estimate
(``runs/closure_pass12.rst``).

Each clock gate moves to the middle of its registers and drives them
through leaves of its own. Where those would be more than five on the core
and host (``cts_gate_leaves``) or three on a port (``cts_port_gate_leaves``), or the registers spread over more than 600 um of half
perimeter (``cts_gate_span``), the gate drives two levels of splits to its
leaves instead. The gates of a clock form a split tree of their own from
the end of the trunk, two levels shorter than the registers' tree, or four
for gates with splits, so that a gate's registers are clocked with the
free ones. A gate's clock pin hung on a net of the registers' tree above
its tap, the first arrangement tried, loaded those nets with long wires to
far gates and made the free registers up to 2 ns later.

The port registers are left where global placement puts them, some of
them over a millimetre west of their pins, and the port trees reach them
within their limits. Slices of the port band beside each port's pins, held
through a second global placement, shortened the port trees by about
0.4 ns but packed the centre again and raised the judged global-route
overflow from 365 to 12,956 (``runs/clock_trees.rst``).

The constraints are then read again with ``::clock_tree_built`` set, so that
the port budgets count from the built trees. Slew and capacitance are
repaired again first, because the trees move every clock gate to its
registers and leave the gate enables long (817 violations on estimated
wires without this repair, 3 with it, ``runs/closure_pass6.rst``); the case
analysis of ``scan_en`` and ``test_mode`` is lifted for it, since the
resizer leaves constant nets alone and their trees span the die. Setup and
hold are then repaired with the slow and fast Liberty loaded together (the SRAMs' typical view serves
both), a hold margin of 0.1 ns, and legalization. Hold in shift mode is
repaired in a session of its own with ``constraints/shift.sdc``, because the
functional constraints hold ``scan_en`` at 0. Before that repair the session
balances the test clock: in shift mode ``test_clk`` drives all 14 trees,
whose mean arrivals differ by up to 1.1 ns at ss, so ``clkdlybuf4s50_1``
cells go in front of each root mux's test clock input until every tree's
mean arrival lies within 0.45 ns of the latest tree's. Without it the
shift-mode repair put delay cells on functional paths between trees that the
core clock also times (``runs/route_pass3.rst``). Repeaters that repair puts on
the pass-through bus join the corridor fence before each legalization.

Routing
-------

Global routing keeps 45, 35, 20 and 10% of the tracks of met1 to met4 for
the detailed router, so that met1 stays mostly for pin access, and stops
after 15 extra iterations with its overflow reported: on placement l the
overflow fell from 20,013 after two to 1,952 after 15 and rose again after
that (``runs/route_pass4.rst``). Repair of
slew, capacitance, setup and hold on the global route's wires
(``route_repair``) is left out: while the route overflowed, each incremental
route repeated the extra iterations, and on placement m its
``repair_design`` printed no progress past its first row in 25 minutes
(``runs/route_pass3.rst``).
The SRAM inputs carry an antenna gate area of 0.06 um2 in the flow's LEF
copies, since the kit's LEF gives none and the router would otherwise treat a
wire into an SRAM pin as harmless. Every input of the kit's cell LEF already
has a gate area, and every one equals the poly over diffusion that its GDS
draws on that pin (1,311 inputs measured with KLayout); the SRAMs' GDS draws
0.6 um2 of gate behind each address, chip select, write enable, data and mask
input and 0.222 um2 behind each clock, so 0.06 is the smaller figure.

The detailed router refuses overflowing guides from another session
(``DRT-0352``), so the detailed-route stage makes the global route again with
congestion allowed. ``repair_antennas`` then runs one round on that global
route with a ratio margin of 30% and ``-allow_congestion``, so that its
jumpers stay in the guides that the detailed router reads: without
``-allow_congestion`` the incremental route after its diodes had not finished
in 27 minutes (``runs/closure_pass6.rst``), with it the round takes minutes,
and a second round could not legalize all its diodes (``DPL-0036``). The
detailed router runs until it converges or reaches its 64th iteration, on
met1 to met4. ``make judge_detail`` runs the global route and the first
detailed-route iteration on a placed database, to judge a placement by the
router's own count. Fill and decap cells close the rows.

ECO
---

The last repair is made on the wires that the detailed router drew
(``flow/eco.tcl``), since the global route's estimate of them was several
nanoseconds short of the extracted wires on the core paths
(``runs/closure_pass6.rst``). ``flow/extract.tcl`` extracts the routed
database at ss and at ff, a session each. The functional session reads both
SPEF files, removes the fill and decap cells, repairs slew and capacitance
(with scan_en and test_mode free, as after the trees), then setup and hold;
the shift session repairs hold in shift mode. After the repairs of each
session, a buffer or inverter whose output net has antenna diodes as its only
pins is removed with those diodes and that net: the setup repair counts a
diode as a load and can move a net's diodes behind a new buffer, and
``check_antennas`` skips a net without an input pin, while the delay cells
that the repair buffers with (``dlymetal6s2s_1``, ``dlymetal6s4s_1``) draw a
0.126 um2 gate on their output inside the cell, which the GDS measures that
wire against. The shift session then legalizes the new and resized
cells with the others locked (or every cell free if that fails), removes the
wires of every net whose pins were added, resized or moved, and routes those
nets again, globally (the global router takes only nets without a wire) and
then in detail, before fill closes the rows. The resizer refuses an estimate
under extracted wires, so a net that it adds has no wire in its figures until
the reports extract the result again.
The GDS is streamed by KLayout from ``final.def`` with the kit's cell GDS
and the SRAM GDS, through a technology file whose LEF paths count from the
DEF's folder. The DEF reader puts the block's pins on the pin datatype alone,
so ``flow/pins.py`` copies the top cell's pin shapes to the drawing datatype
that the DRC deck reads.

``tests/antenna`` checks antennas on that GDS, with the gates, diffusion and
metal inside the cells and SRAMs as drawn, which the router's and the
sign-off command's antenna checks read from the LEF views instead. For each
layer that the technology LEF gives an antenna rule, the layout is connected
from diffusion and poly up to that layer alone, as it stands while the layer
is etched; on each net of the top cell, the metal's side area (perimeter
times the LEF thickness) or the cut's area is divided by the gate area on the
net and compared with the LEF's limit at the source and drain diffusion on
the net, so a driver or diode counts only where a layer at or below the
metal joins it. On OpenROAD-flow-scripts' gcd example routed on sky130hd it
gave the partial side-area ratios of ``check_antennas`` within 0.4% on met2
to met4 and the same limits, and on met1 the same or higher ratios. On a
hand-drawn met3 net with a branch up to an SRAM's met4 pin, both gave
2,123.5 against 2,736.24 on met3, neither counting the SRAM pin there; on a
longer one with five diodes joined to it only through met4, both gave 2,909.5
against 2,736.24, counting none of the diodes. On the detailed stage's
database of this block (``runs/antenna_pass16.rst``) every one of the 669
nets that it found over a limit was among the 706 that ``check_antennas``
found. It checks the layers in two processes (``ANTENNA_JOBS``) of about 9 GB
each, about 25 minutes on the routed block with its fill.
``tests/antenna/fails.sh`` (in ``make ci``) draws four small layouts with
``tests/antenna/cases.py`` and requires the check to pass a short wire and a
155 um met3 wire joined to its driver below met4, and to fail a 1 mm met3
wire and the 155 um wire joined to its driver only through met4.

Scan chains
-----------

.. table:: Chains

   ============  ======================================================================
   Chain         Contents
   ============  ======================================================================
   0 to 5        port N: its receive domain, a ``dlxtn_1`` lockup latch, its transmit
                 domain
   6             host domain
   7 to 15       core domain, in nine bands of equal length from south to north
   ============  ======================================================================

The domain of a flop is found by tracing its clock pin back through clock
gates, buffers and inverters to the root mux, whose functional input names the
clock. Falling-edge flops lead their chain. Within a chain or band the flops
run east along the lower half and back west along the upper half, so that
every chain starts and ends near its pins on the west edge. The lockup latch is
open while the receive clock is low, which gives the first transmit flop half a
cycle of hold margin against the skew between the two trees.

A synchronizer's first stage (``stage1`` of ``sync_2ff`` or ``reset_sync``)
always goes directly before its second stage, whose D pin it already drives,
so its output gains no new load and no chain ends on it. The register that
drives ``scan_out`` never drives another port.

Floorplan check
---------------

``tests/floorplan/check.tcl`` reads ``build/flow/place.odb`` (or the database
in ``FLOORPLAN_DB``) and the settings, and fails when it cannot read either.

.. table:: Rules

   ====================  ==================================================================
   Rule                  Holds when
   ====================  ==================================================================
   outline               the die is 1.4 times as wide as high, within 0.01
   utilization           cells, taps and macros fill 44% to 49% of the core, which allows
                         for the repair buffers
   macro roles           nine SRAMs are found by role
   macro orientation     each role has its orientation, data pins and side pins on the
                         edges in the SRAM placement table, and its top edge on the grid
   macro spacing         no two SRAMs are closer than 60 um
   macro edges           BUF0 touches the west core edge, GCL and BUF3 the east
   keep-outs             no cell and no row lies within 10 um of an SRAM, and the seven
                         soft blockages in the row gaps exist
   corridor              the fence spans the core width along the north edge, about 300
                         um high, holds every pass-through cell and nothing else but taps
   corridor ends         every pass-through register lies within 200 um of the west
                         edge
   SRAM neighbours       every connected read pin of every SRAM has a capture flop, the
                         FDB and GCL SRAMs have input flops, and each of them lies
                         within 100 um (Manhattan, cell centre to pin centre) of the
                         nearest SRAM pin that it serves
   pin sides             every pin is on its edge and layer, and each west group lies
                         beside its region
   pass-through pitch    the 512 pass-through pins are one met3 track apart
   port order            every MII pin lies in its gap of the buffer row, in port
                         order
   routing layers        signals on met1 to met4, grid shapes only on met1, met4, met5
   scan chains           every register is a scan flop on one of the 16 chains, each
                         chain stays on its trees, reaches its scan_out and does not end
                         on a synchronizer's first stage
   ====================  ==================================================================
