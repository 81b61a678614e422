=========================
Galeras-TSW design review
=========================

The plan of the block was reviewed before design work against the requirements
alone. Each finding rests on a concrete case worked through the plan or on a
recomputed budget. The plan was corrected for every finding except R14.
Findings R15 and R16 come from a second reading of the plan, after it was
fixed, and their fixes are in the relay units.

The runs named in the last column are runs of the testbench
``tb/galeras_tsw_tb.sv``. The unit tests are under ``tests/unit/``, the
cut-through latency test is ``tests/latency``, the clock-stop check of the
clockstop run is ``tests/clockstop`` and the floorplan check is
``tests/floorplan``. The scan shift simulation, ``tests/scan``, has been run
on the placed database only. The global route that R11 names has not been run
yet.

.. table:: Findings

   ===  ==================================  ===========  ==================================  ================================
   ID   Failing case                        Severity     Fix                                 Covered by
   ===  ==================================  ===========  ==================================  ================================
   R1   Back-to-back 64-byte frames to one  serious      Every port clock has a clock-alive  workload run with no frame lost,
        port keep its transmit FIFO full                 detector, a toggle flop             clockstop run
        without a pop for 160 core cycles                synchronized into the core, and
        at every frame boundary. A rule                  the port is marked down after 16
        that judges the transmit clock by                core cycles without a change.
        FIFO progress marks the healthy
        port down and flushes its queue.
   R2   The clock of transmit port 3 stops  serious      The abort reaches mii_tx as a       clockstop run, tests/clockstop,
        mid-frame without a reset. Its                   synchronized level, and mii_tx      tests/unit/relay, tests/unit/ports
        abort waits behind a full FIFO,                  flushes its FIFO and ends the
        the port could only return through               frame with an inverted FCS, as it
        a reset, and core_stop_ack waits                 also does on an underrun. A down
        forever for the frame to end.                    port releases its cells, counts as
                                                         idle for the core stop, and
                                                         returns when its clock is seen and
                                                         the abort is acknowledged.
   R3   The core stops while port 1         serious      A core reset clears the port sides  resets run, clockstop run,
        receives a 1,000-byte                            of all twelve FIFOs through         tests/unit/ports
        store-and-forward frame, and the                 synchronized indications. mii_rx
        tail of the next frame closes it                 keeps the last FIFO slot for a
        with a good status, so a spliced                 last entry with the error flag.
        frame leaves with a good FCS.                    core_stop_ack waits until every
        After a core reset alone, stale                  rx_port is between frames, and no
        FIFO entries are sent again.                     new frame is taken after
                                                         core_stop_req.
   R4   In scan shift the registered reset  serious      In test_mode the reset_stage        tests/scan on the placed
        stage behind reset_sync is a scan                wrapper bypasses every registered   database
        flop, so every 0 shifted through                 reset stage and every synchronized
        it clears its whole unit and                     reset indication at its output.
        breaks the chains.
   R5   An FDB read and core_stop_req       serious      reg_port passes core_stop_req on    regport run, resets run,
        arrive together. The core                        only with no core access            tests/unit/control
        acknowledges the stop before the                 outstanding and answers core
        read completes, so the host port                 accesses with reg_err until
        hangs through the sleep, or an                   core_stop_ack has fallen. A
        error answer leaves the crossing                 synchronized core-in-reset flag
        armed and a phantom write                        answers an outstanding access with
        completes after the restart.                     reg_err and clears the host half
                                                         of the level handshake.
   R6   Class 7 frames from ports 0 and 1   serious      Each egress port has one start      cutthrough run, tests/unit/relay
        to idle port 5 are popped one                    arbiter that takes both requests
        cycle apart. The second decision                 in one cycle and sees the grants
        cannot see the grant of the first,               of the decision one cycle ahead.
        so port 5 gets two starts, and the               The loser is enqueued.
        transmission selection can start a
        queued frame in the same cycle.
   R7   A flooded class 7 frame goes to     serious      Reads of one SRAM address in one    tests/latency, cutthrough run,
        five idle ports. Word 0 of every                 cycle are merged and the word goes  tests/unit/relay
        frame is in BUF0, which serves one               to every port that asked for it.
        read per cycle, so the fifth copy                Cut-through reads are served
        enters its FIFO 13 cycles after                  first.
        the pop.
   R8   Six flows of 1522-byte              serious      Classes 0 to 5 take a new cell      admission run, tests/unit/relay
        store-and-forward frames at line                 only while more than 12 cells are
        rate hold at least 24 cells each,                free, classes 6 and 7 may use the
        144 against 128, and a cut-through               last 12, and each egress port has
        frame already on the wire is cut                 a cap on queued cells.
        short when the free list runs out.
   R9   With one index for both FDB ways,   minor        Each way has a hash of its own,     fdb run, tests/unit/decision
        64 learned stations put three into               and a static entry may replace a
        one set in about 42% of cases, and               dynamic one in a full set.
        the third station is flooded for
        as long as it sends.
   R10  The clock, chip select and address  serious      The west pair is BUF0 (FN) over     tests/floorplan
        pins of the 512x32 SRAM are on its               BUF1 (S) and the east pair BUF2
        west side. In N or FS orientation                (N) over BUF3 (FS). An 80 um
        at the west edge they face the die               channel below the FDB and GCL row
        boundary.                                        takes the pins of the macros above
                                                         the buffer pairs.
   R11  The 256 pass-through pins at each   serious      The corridor is 300 um high with    tests/floorplan, runs/ record of
        end need 174 um on met3 at one pin               the pins on met3 at one-track       the global route
        per track. A 150 um corridor has                 pitch, and the height is taken
        room for 220 at most, and the rest               from the port band.
        would land beside FDB0 and GCL.
   R12  0.55 mm2 of cells is 11 um2 a cell  minor        The plan uses 0.75 mm2 of cells     runs/ record of the first
        at 50,000 cells, while a scan flop               and a core of about 2,970 by 2,120  synthesis
        takes 26 to 31 um2. At the planned               um. The outline is fixed at RTL
        unit sizes no stream count in                    freeze from the synthesized area,
        range brings the block near 40,000               and the planned size is corrected
        cells.                                           if the block is off it with the
                                                         stream count in range.
   R13  Running the PHY clocks 0.4% fast    serious      The workload runs the core 0.4%     workload run (FIGURE
        to reach 93 cycles per decision                  slow (12.05 ns) with the PHY        decision_cycles and the activity
        breaks the power check, which                    clocks at 40.0 ns, which gives      for power)
        allows a clock only to run slower                92.95 core cycles per decision at
        than its period.                                 line rate.
   R14  The locked ceiling of 80,000 cells  not adopted  The cell counts of the              runs/ record of the first
        is twice the planned size, so a                  requirements are estimates, and     synthesis
        synthesis far above 40,000 cells                 synthesis settings alone move the
        would still pass.                                count by half, so the limit is a
                                                         ceiling at twice the planned size.
                                                         The planned 40,000 placed cells
                                                         are tracked by the project's own
                                                         count and corrected in the
                                                         specification if the block is off
                                                         them.
   R15  A one-clock receive reset pulse     serious      The synchronized port reset         clockstop run, tests/unit/relay
        clears both FIFO sides while a                   indication marks the port down
        cut-through frame is received, so                like a stopped clock, which aborts
        the frame's last entry never                     the open frame.
        comes. The toggle stops for fewer
        than 16 core cycles and the
        clock-alive detector does not
        fire, so the egress port stays
        busy and the core stop never
        completes.
   R16  Five tx_ports refill from one       serious      The word-0 read of a newly granted  tests/unit/relay, tests/latency
        buffer SRAM in the cycle of a new                cut-through frame has priority
        cut-through frame's word-0 read.                 over every other buffer access,
        The read could be delayed by five                and the header pipeline starts at
        cycles, 14 cycles in all.                        most one decision per cycle, so
                                                         two such reads never meet.
   ===  ==================================  ===========  ==================================  ================================

Closure floorplan
-----------------

The floorplan of the closure work (both SRAM rows facing one logic field,
the buffer row on the south edge with the MII pins in its gaps, the host
pins and both pass-through stages at the north-west, met4 straps in 5.6 um
pairs at 140 um) was reviewed again against the requirements and the changed
specification, with the placed database of the first closure run to check
the stated numbers. The cases that held are the outline and local density
(the field at 33%, no 200 um bin above 51%), the track counts in every gap
(at most 50 of 221 met2 and 20 of about 140 met4 tracks that the global
route leaves), the cut-through count of 10 cycles with positive slack on the
long paths, the pass-through budgets (+6.98 ns on input and +5.19 ns on
output across 3.2 mm), the MII budgets and the host tree (farthest sink 875
um from its root).

.. table:: Findings on the closure floorplan

   ===  ==================================  ===========  ==================================  ================================
   ID   Failing case                        Severity     Fix                                 Covered by
   ===  ==================================  ===========  ==================================  ================================
   F1   The field is fed only through the   serious      A 20 um feed pair in every gap of   make ir on the clock-tree
        gaps of the two SRAM rows, eight                 both rows and in the host column.   database (16.2 mV, 0.90%), the
        straps a net. A resistor model of                The derivation in the               sign-off ir check
        the placed grid gives 24.2 mV                    specification counts the two
        against 11.9 mV for the derivation               blocked edges.
        that assumed a feed along the
        south edge, about 30 mV at
        sign-off against the block's 27.
   F2   Read data capture flops and the     moderate     Every capture flop and the input    floorplan check rule
        flops that drive SRAM inputs are                 flops of the FDB and GCL SRAMs are  neighbours_* (100 um), seen to
        placed freely. Every capture flop                found by query and fixed beside     fail on a moved flop;
        of FDB3 lies beyond 100 um, the                  their pins before placement.        runs/sram_neighbours.rst
        farthest 1,723 um away, and the                  The buffer SRAMs' bank address
        FDB3 half-cycle read keeps 1.09 ns               flops stay with the placer, since
        at ss with ideal clocks.                         beside the row they cost 1.06 ns
                                                         of core setup.
   F3   The farthest core flop is 3,573     serious      An insertion budget for every       tests/clocks on the routed
        um from the west-edge root mux.                  tree and designed trees: an         database. Open: core 4.819 ns
        With buffers every 400 um a                      inverter trunk of double width and  and 1.328 ns skew at ss
        straight path already takes 3.9                  spacing with 1,000 um steps,        (runs/closure_pass6.rst)
        ns at ss, over the 3.5 ns limit.                 median splits and leaves of 22.
   F4   Port slices spread over 1.5 mm,     moderate     Port slices held in global          tests/clocks on the clock-tree
        so the receive trees of ports 4                  placement were tried and taken      database: every port clock
        and 5 reach 2.2 to 2.3 mm from                   back (judged overflow 12,956); the  passes, rx at most 2.366 ns
        their roots, 2.95 to 3.19 ns                     designed port trees of two levels
        against the 3.0 ns limit.                        meet the limits without them.
   F5   The specification counts 512        minor        The texts are corrected.            \-
        corridor tracks for 256 wires, has
        the host tree serve both corridor
        ends, and a grid comment gives the
        wrong pitch ratio.
   F6   Synthesis merges the registered     minor        Each reset stage is kept as its     count of reset stage flops in
        core reset stages of the units                   own flop through synthesis.         the synthesized netlist
        into one flop, which drives the
        reset pins of 11,022 flops, so
        the structure of the
        specification is not built.
   ===  ==================================  ===========  ==================================  ================================
