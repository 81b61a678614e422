=========================
Galeras-TSW verification
=========================

The block is verified at its ports by one self-checking testbench,
``tb/galeras_tsw_tb.sv``, written from the specification and the interface
manual without reference to the RTL. The testbench drives the six MII ports,
the register port, the core stop handshake and the pass-through bus, and
judges every frame that leaves a transmit port. Its stimulus and expected
results come from a frame-level reference model in Python,
``model/relay_model.py``, through case scripts that
``model/generate_cases.py`` writes into ``tests/cases``. The cut-through
latency, which cannot be seen at the ports, is measured by a separate project
test in ``tests/latency``.

Testbench
=========

The design stands once, as ``dut``, with its default parameters. The
testbench uses no hierarchical reference into it, no DPI and no file output,
and reads only the committed scripts with ``$readmemh``. It is built by
Verilator with ``--binary --timing`` and runs from the project root once for
each run below. Every run passes when its last line is ``BENCH PASS``. The
first failure prints ``BENCH FAIL`` with the run, the simulation time, the
port and the frame, and later failures print ``error:`` lines up to a limit.
A watchdog ends every run with ``BENCH FAIL`` after 3 ms of simulated time.

Clocks and resets
-----------------

.. table:: Clocks applied by the testbench

   ================  ===========  =====================================================
   Clock             Period (ns)  Notes
   ================  ===========  =====================================================
   core_clk          12.0         from ``+period_ns``, 12.05 in the workload run
   host_clk          20.0         never stopped
   miiN_rx_clk       40.0         stopped and restarted in the clockstop run
   miiN_tx_clk       40.0         stopped and restarted in the clockstop run
   test_clk          40.0         runs only in the testmode run, held at 0 otherwise
   ================  ===========  =====================================================

Every clock starts at time zero with its first rising edge half a period
later. A stopped clock holds its level and restarts at a random phase, so that
no pulse is shorter than half a period. In the testmode run test_mode is 1 and
scan_en is 0, so the design takes every clock root from test_clk. The
testbench then runs all its clocks at 40 ns in phase with test_clk, so that its
drivers and monitors keep their usual edges, and releases each reset at a
falling edge of test_clk because the reset then acts from its pin. The random numbers are the testbench's
own (``+seed`` sets them), so a run repeats whatever the simulator's seed.
All resets are asserted at time zero and released one domain at a time. A
reset of one domain alone is released one nanosecond after a host clock edge,
so that a register access raised at the same moment is taken in the first host
cycle after the reset.

MII ports
---------

Each receive port sends the frames queued for it with seven preamble bytes,
the SFD and the frame, low nibble first, followed by the gap that the script
gives (12 bytes for back-to-back frames). Receive data changes a fixed time
after the rising edge of the receive clock, chosen per port to cover both ends
of the input budget (4.0, 22.0, 9.5, 17.5, 13.0 and 20.0 ns for ports 0 to 5).
A frame can carry a receive error at a given byte, an extra nibble (odd
length), or end early with rx_dv falling at a given byte (truncation).

Each transmit port is sampled as the PHY samples it, at the rising edge of its
transmit clock before the design moves its outputs. A frame is judged when
miiN_tx_en falls. The preamble must be seven 0x55 bytes and the SFD, and the
frame is identified by a frame number that every generated frame carries after
its EtherType (0x88B5, then "GT" and a 16-bit number).

.. table:: Expected outcome of a frame at one egress port

   ===================  ===============================================================
   Outcome              Accepted on the wire
   ===================  ===============================================================
   absent               nothing, and a copy that leaves is an error
   intact               the frame byte for byte with its good FCS, exactly once
   shortened            a prefix of the frame at least four bytes shorter than the
                        bytes received, ending with the complement of the CRC of the
                        prefix
   intact or absent     intact, or nothing
   shortened or absent  shortened, or nothing
   any                  intact, or any frame with a bad FCS, or nothing
   ===================  ===============================================================

A frame with a good FCS that the testbench never sent, or one that differs
from the frame it names, fails in every case. A copy with a bad FCS that ends
before its frame number is matched against the frames expected to be cut
short at that port that it is a shortened prefix of. The timing of a copy can also be
checked. A cut-through copy must start on the wire before the last nibble of
the frame has been driven on its receive port, and a store-and-forward copy
only after. A frame can carry a window of times after a reference mark in
which it must start, which the gate cases use. At the end of each drain and of
the run, every intact or shortened copy whose frame has been received must
have been seen.

Resets and clock stops
----------------------

Around a reset or a clock stop some frames have no single outcome. The
testbench relaxes their expectation to *any* by the rules below, so that the
specification's guarantee still holds for them (no corrupted frame leaves with
a good FCS) while every other frame keeps its expectation.

.. table:: Frames relaxed around a disturbance

   ======================  ==================================================================
   Disturbance             Frames relaxed
   ======================  ==================================================================
   receive reset or clock  the open frame of the port, and the port's frames that start
                           before 300 core cycles after the reset or clock returns
   transmit reset or       every copy for the port not yet seen, and copies for the port of
   clock                   frames that start before 300 core cycles after its return
   core reset              every copy not yet seen, at every port, until the traffic around
                           the reset has drained (the learned stations are lost)
   core stop               frames that start from 1 us before core_stop_req until 300 core
                           cycles after core_stop_ack falls
   ======================  ==================================================================

Frames received before a core stop request, and frames between other ports,
are not relaxed, so a port's stop that costs another port a frame fails.
A core stop requested while a receive port is held in reset must be
acknowledged within 5 us, because the port drops its open frame and is then
between frames. A
frame queued with the strict flag keeps its expectation through every
disturbance. The clockstop run uses it for frames that arrive while the core
is stopped, which must end bad.

A port's clocks are stopped twice, one rising edge apart, so that the alive
flop of its clock-alive detector is left once at each level. Each time,
PORT_STATUS is read 40 core cycles after the stop and must show the stopped
direction as down.
Fragments that cannot be identified are accepted only with a bad FCS and only
after a disturbance.

Register port and pass-through bus
----------------------------------

Register accesses follow the interface manual. The request is held until
reg_ack, reg_ack must fall after one cycle, and reg_err and reg_rdata are
compared with the script's expectation. An access without reg_ack within 2,000
host cycles fails. The pass-through bus is compared in every host cycle of
every run: each output must equal the input of two host cycles before. After
a host reset the comparison resumes five cycles after the release. The
passthrough run drives random data and checks that both outputs are zero
while host_rst_n is low.

Case scripts
============

A script is a list of 32-bit words, one command after another. Frames are
queued on their receive port and sent in the background, so the script runs
on while they are on the wire.

.. table:: Script commands

   =======  ===========================================================================
   Command  Action
   =======  ===========================================================================
   FRAME    queue a frame on a receive port, with its gap, flags (receive error, odd
            length, truncation, strict), error byte, expected outcome at each egress
            port, timing check and bytes (FCS included)
   WAIT     wait a number of nanoseconds
   DRAIN    wait until every queued frame has been sent and the wire has been quiet for
            a given time, then check that every expected copy has been seen
   REG      one register access with the expected reg_err and read data under a mask
   EVENT    a reset, a clock stop, a core stop (whole, or its start and its end
            apart), rx_dv and rx_er held across a receive reset, a core stop inside a
            receive reset, or a register case that depends on cycle timing
   MARK     the start and end of the workload window, or the reference of the gate
            windows
   IDLE     wait a number of core cycles
   SYNC     wait until a frame has reached a given byte on its receive port
   SYNC_TX  wait until a transmit port is in the middle of a frame
   WINDOW   the times after the reference in which a frame must start
   UNTIL    wait until a time after the reference
   =======  ===========================================================================

``python3 model/generate_cases.py`` rewrites every script. Each script starts
with a comment that names its generator, and the scripts are committed with
it. Cases that depend on learning let the learning frames drain before the
traffic that relies on them, so that the outcome does not depend on timing.

Runs
====

.. table:: Runs (one plusargs entry each)

   =====================  =========================================================================
   Run                    Drives and checks
   =====================  =========================================================================
   +test=workload         six ports at line rate with back-to-back 64-byte frames, each port to the
   +period_ns=12.05       next (ports 0, 2 and 4 class 7, the others untagged), after one learning
                          frame per port; no frame lost on any egress port; the receive and
                          transmit counters; prints the decision figure and gives the activity
                          for power
   +test=cutthrough       every class on six idle ports at once, cut through for classes 6 and 7
                          and stored otherwise; pairs of class 7 frames from ports 0 and 1 to idle
                          port 5 whose tags arrive together or within one core cycle, of which one
                          must cut through and both arrive intact; six frames whose tags arrive in
                          one core cycle; flooded class 6 and 7 frames cut through to five idle
                          ports; a class 7 frame to a busy port is stored
   +test=fdb              reset values; flooding, learning and unicast; a station that moves; three
                          stations on one way 0 set and a fourth that is not learned (LEARN_FULL);
                          static unicast and group entries, a static entry that replaces a dynamic
                          one, a refused dynamic write, read by key and by index, a write in place
                          and delete; learning off; VLAN membership, unknown VIDs
                          and ingress filtering; PVID and default priority; the blocking, learning
                          and disabled states; the filter drop counters
   +test=psfp             reset values; maximum SDU (a stored frame dropped, a cut-through frame cut
                          short); stream gate; meter with exact token accounting, refill and
                          saturation; internal priority value (an untagged frame cut through);
                          a frame dropped under a closed gate and one passed under an open gate
                          for every other stream; frames passed and dropped read for all 16
                          streams; meter rate and burst size written and read back for all 16
                          streams
   +test=gates            a gate control list on port 3 against the time: frames wait for their
                          gate and for time left, cut through under an open gate, and go at once
                          when the list is disabled; the same list on port 2, where a refused
                          write of BASE_TIME_HIGH while the list is pending is the last access
                          before its base time, and a class 0 frame queued under the closed gate
                          starts within 900 ns of its opening; list status, refused accesses, the
                          time against the increment register
   +test=badfcs           bad FCS, receive error, odd length and truncation on classes 7 and 6 (cut
                          short) and classes 0 to 5 (dropped); flooded bad frames; runts; a station
                          whose frame was bad is not learned; the receive and abort counters; class
                          7 frames that end with their tag word, cut short or absent
   +test=resets           each reset alone in mid-frame (core, host, every receive and transmit
                          port), the status during it, a register access in the first host cycle
                          after it, and frames in both directions of every port afterwards; rx_dv
                          and rx_er held high without a preamble across a 400 ns receive reset of
                          every port, then a frame from each port intact; receive resets held
                          while a core stop completes, on port 0 at 16 points 3 ns apart around
                          the request for the first cell and on port 2 at four points between
                          the first cell and the decision of a class 7 frame to idle port 4
   +test=clockstop        each port's receive and transmit clocks stopped in mid-frame, with the
                          port read as down at both levels of the alive flop; a transmit clock
                          stopped mid-frame without reset; a one-clock receive reset in a
                          cut-through frame, a quiet link and a core stop that completes; a core
                          stop during a long store-and-forward frame; core stops in traffic; a
                          300-byte frame on every port while the core is stopped for 6 us, which
                          overflows the receive FIFO and must leave cut short (class 7) or not at
                          all (class 0); a frame from and to each port 300 core cycles after its
                          return; about 34,500 core cycles
   +test=regport          identification, scratch, refused addresses and writes, core accesses
                          against core_stop_req in four phases, accesses during a core reset,
                          port, queue, gate list, class and stream registers written before the
                          core reset and read at their reset values after it, counters after
                          traffic
   +test=passthrough      random data on both pass-through directions and a host reset
   +test=admission        1522-byte best-effort frames on five ports at once with a class 7 flow;
                          no class 7 frame is cut short or lost
   +test=testmode         test_mode 1 and scan_en 0 with every domain on test_clk: register and
                          pass-through accesses, learning and unicast from every port, four
                          frames 2 bytes apart on every port, each receive and transmit reset read
                          as down while it is held and a register
                          access in the first host cycle after it, a host reset of the
                          pass-through bus, the counters and an empty buffer
   =====================  =========================================================================

The register cases expect the outcomes of the interface manual. An access in
the first host cycle after a core reset answers reg_err (STATUS bit 2 is
still 1), one after a host reset is answered normally, and one after a port
reset is answered normally. During a port reset the port reads as down, and
during a core reset STATUS bit 2 reads 1.

Figures
-------

The workload run prints ``FIGURE decision_cycles N``, the core cycles counted
by the testbench between two marks divided by the number of frames whose
reception ended between them (one forwarding decision each). The marks are
the ends of frames 3 and 17 of port 0, so every port contributes the same
number of frames (84 decisions in all). A frame lost anywhere fails the run.
At line rate the figure is (64 + 8 + 12) x 80 ns / 6 / 12.05 ns = 92.95 core
cycles.

Not covered
-----------

An FDB entry ages out no sooner than one period of 65,536 core cycles after
AGE_PERIOD is written, and only at the second period end if it was learned
before the first. That is over 1.5 ms of simulation, about 20 s at the speed
of the full design, which the 40 s budget of all runs cannot hold. The fdb run
checks the aging registers only, and aging removal is left to the unit
testbench of the decision. scan_en is held at 0 in every run, so scan shift is
not exercised here.

Reference model
===============

``model/relay_model.py`` is the relay at frame level, written from the
specification with the Python standard library only. It classifies a frame to
its VID and priority, applies port state, VLAN membership and ingress
filtering, looks up and learns stations in the two ways of the filtering
database with the specification's hashes, floods misses and group addresses
without a static entry, applies egress filtering, and takes the PSFP verdict
of the stream that the entry names (gate, meter, maximum SDU and internal
priority value). Host writes of the database follow the command rules, so a
full set, a refused learn and a static entry that replaces a dynamic one come
out as in the design. From the decision the model gives the outcome of each
copy: intact, shortened for a bad or oversized cut-through frame, or absent.

The model has no clock. It does not age entries on its own, the meter is
refilled only where a script says so, and it has no buffer. The scripts
therefore keep egress ports idle where cut-through matters, let learning
frames drain before the traffic that relies on them, and mark copies that
admission may drop as *intact or absent*. The generator also keeps the counts
that the event counters must show.

Cut-through latency
===================

``tests/latency/run.sh [limit]`` builds ``tests/latency/latency_tb.sv`` with
the RTL and the kit models and fails when a figure exceeds the limit (12 by
default). The testbench probes ``dut.hdr_pop`` (the C-TAG pop, cycle 0) and
``dut.txf_write`` with the first flag of ``dut.txf_wdata``, and counts the
core cycles from the pop through the write of word 0, both included, as the
budget table counts them. It measures a unicast class 7 frame, a unicast class
6 frame and a flooded class 7 frame to each of five idle ports.

Results
=======

On the integrated RTL, run through ``signoff run --only design,bench``:

.. table:: Results on the integrated RTL

   ===========  =======  ==============  ====================================================
   Run          Outcome  Simulated (us)  Notes
   ===========  =======  ==============  ====================================================
   workload     pass     193             FIGURE decision_cycles 92.94
   cutthrough   pass     247
   fdb          pass     331
   psfp         pass     424             two oversized frames counted as dropped
   gates        pass     208
   badfcs       pass     168             25 copies cut short, two of them 8 bytes long
   resets       pass     393             3 copies cut short, 3 fragments
   clockstop    pass     428             10 copies cut short, 1 fragment, 34,473 core cycles
   regport      pass     88
   passthrough  pass     14
   admission    pass     327             three of five best-effort frames dropped
   testmode     pass     164             4,089 core cycles of 40 ns
   ===========  =======  ==============  ====================================================

The twelve runs took 56 s of simulation together on a shared machine under
load, above the 40 s that the sign-off check allows, and the clockstop run
alone took 15 s of it. After every run that
drains its traffic the buffer reads empty (128 free cells, 64 free
descriptors, no queued cell). The latency test measured 10 core cycles for
every copy, unicast and flooded, and fails as expected when given a limit
of 5.

Mutants
-------

The sign-off mutant check, run on the twelve runs, catches 25 of the 30
mutants drawn over all modules (the bar is 26, so one short) and 18 of the 20
drawn in control logic. Every survivor was given a test in the runs above, and
each of those tests passes with the mutant in place, because the changes below
never reach a port.

.. table:: Survivors that the ports cannot show

   ==========================  ========================  ================================================
   Place                       Change                    Reason
   ==========================  ========================  ================================================
   tx_port of port 4,          start_read stuck at 0     The word-0 read is then made from RUN two core
   start_read                                            cycles later. Every copy still leaves intact, at
                                                         most one transmit clock later, and a cut-through
                                                         copy takes 12 cycles, which the budget allows. A
                                                         copy whose receiver ends bad in those two cycles
                                                         leaves nothing instead of a short prefix, which
                                                         the specification also allows.
   rx_port of port 5,          never reset               The cell is loaded by every grant, and a write
   current_cell                                          request that carries it is raised only after the
                                                         grant of the frame's first cell, so a value left
                                                         from before a core reset is never used.
   mii_rx of port 0, er_in     never reset               er_in is used only with dv_in, which is reset,
                                                         and both load from the pins at the first edge
                                                         after the release.
   clock_monitor of receive    first synchronizer stage  After a core reset the stage passes the alive
   port 1                      never reset               flop one core cycle sooner, so rx_up can change
                                                         one cycle earlier.
   receive FIFO 0, entry 7     clock gate CLK inverted   The entry loads in the middle of its write cycle
                                                         the data that the next rising edge would load,
                                                         and it is read only after the write pointer,
                                                         which still moves at the rising edge, has crossed.
   tx_port of port 4,          abort entry written, or   An abort entry is then written for a copy aborted
   wrote_any                   wrote_any kept, before    before its first word. It has no first flag, and
                               the first word            mii_tx drops such an entry between frames.
   transmit FIFO 1             write taken when full     tx_port writes only while fifo_free exceeds the
                                                         reads in its pipeline, so a write never meets a
                                                         full FIFO.
   ==========================  ========================  ================================================
