=========================
Galeras-TSW verification
=========================

The block is tested at its ports by one self-checking testbench,
``tb/galeras_tsw_tb.sv``, written from the specification and the interface
manual without reference to the RTL. The testbench drives the six MII ports,
the register port, the core stop handshake and the pass-through bus, and
judges every frame that leaves a transmit port. Its stimulus and expected
results come from a frame-level reference model in Python,
``model/relay_model.py``, through case scripts that
``model/generate_cases.py`` writes into ``tests/cases``. The cut-through
latency, which cannot be seen at the ports, is measured by a separate project
test in ``tests/latency``. Further project tests hold the clockstop run to the
clock stop requirements (``tests/clockstop``), run the RTL in four states
(``tests/xstate``) and shift every scan chain of the placed netlist
(``tests/scan``).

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
gives (12 bytes for back-to-back frames). Receive data changes at the falling
edge of the receive clock, 20 ns after the rising edge and inside the input
budget. A frame can carry a receive error at a given byte, an extra nibble
(odd length), or end early with rx_dv falling at a given byte (truncation).
Its preamble can also carry one bad nibble (0x7 in place of the seventh 0x5),
or the burst can end after five preamble bytes. Neither burst is a frame, so
neither may leave any port or be counted.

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
            length, truncation, strict, bad preamble nibble, burst that ends in the
            preamble), error byte, expected outcome at each egress port, timing check
            and bytes (FCS included)
   WAIT     wait a number of nanoseconds
   DRAIN    wait until every queued frame has been sent and the wire has been quiet for
            a given time, then check that every expected copy has been seen
   REG      one register access with the expected reg_err and read data under a mask
   EVENT    a reset, a clock stop, a core stop (whole, or its start and its end
            apart), rx_dv and rx_er held across a receive reset, a core stop inside a
            receive reset, a register case that depends on cycle timing, or a core
            access cut off by a host reset or met by a core reset a given time after
            it was accepted
   MARK     the start and end of the workload window, or the reference of the gate
            windows
   IDLE     wait a number of core cycles
   SYNC     wait until a frame has reached a given byte on its receive port (the
            wait ends in the time step of that nibble)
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
                          one, a refused dynamic write, read by key and by index, a read by key
                          that hits in way 1, a write in place, delete, and a delete of a key that
                          is not there; LEARN_FULL written, and saturating at 0xFFFF; learning
                          off; VLAN membership, unknown VIDs and ingress filtering; PVID and
                          default priority; the blocking, learning and disabled states; the
                          filter drop counters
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
                          time against the increment register; on port 3 four class 3 frames of
                          100 bytes queued in each closed entry of a list of 26.0 and 27.5 us
                          entries, each of which must start and end inside its open entry (two
                          of them fit) and follow the one before it with the shortest gap; on
                          all six lists entries of 1 ns that keep the list SRAM busy, where a
                          list write that times out must change nothing, a MAX_SDU write after
                          it must land in its register, and a list read that times out must
                          leave GATE_STATUS and GATE_ENABLE answering at once; on port 5 six
                          open entries of 20.25 to 21.5 us for classes 3 and 7, each with a
                          queued 100-byte class 3 frame, a 28-byte class 7 runt cut through
                          behind it as 12 bytes and an inverted FCS, and a second 100-byte class 3
                          frame queued while the runt is written, which must end inside the open
                          entry or wait for the class 3 entry after it
   +test=badfcs           bad FCS, receive error, odd length and truncation on classes 7 and 6 (cut
                          short) and classes 0 to 5 (dropped); flooded bad frames; runts; a station
                          whose frame was bad is not learned; class 7 frames that end with their
                          tag word, cut short or absent; class 7 fragments of 2, 6 and 10 bytes,
                          absent and counted bad; bursts with a bad preamble nibble or that end
                          in the preamble, absent and not counted; then a good class 7 frame from
                          every port, cut through; the receive and abort counters
   +test=resets           each reset alone in mid-frame (core, host, every receive and transmit
                          port), the status during it, a register access in the first host cycle
                          after it, and frames in both directions of every port afterwards; rx_dv
                          and rx_er held high without a preamble across a 400 ns receive reset of
                          every port, then a frame from each port intact; receive resets held
                          while a core stop completes, on port 0 at 16 points 3 ns apart around
                          the request for the first cell and on port 2 at four points between
                          the first cell and the decision of a class 7 frame to idle port 4; a
                          transmit reset of one clock in a 200-byte frame on port 1, three
                          times with the next frame for port 1 ending 0.26 to 0.36 us after it,
                          where the next frame must follow the cut by at least 24 transmit
                          clocks
   +test=clockstop        each port's receive and transmit clocks stopped in mid-frame, with the
                          port read as down at both levels of the alive flop; the transmit clock
                          of port 3 stopped mid-frame without reset while two stored frames wait
                          in its queues, after which the buffer must read empty; a one-clock
                          receive reset in a cut-through frame, a quiet link and a core stop that
                          completes; a core stop during a long store-and-forward frame; core stops
                          in traffic; a 300-byte frame on every port while the core is stopped
                          for 6 us, which overflows the receive FIFO and must leave cut short
                          (class 7) or not at all (class 0); a frame from and to each port 300
                          core cycles after its return; prints the CLOCKSTOP lines
   +test=regport          identification, scratch, refused addresses and writes; core accesses cut
                          off by a host reset 1 to 61 ns (reads) and 1 to 89 ns (writes) after
                          acceptance in 4 ns steps, with SCRATCH read as 0 afterwards; core
                          accesses met by a core reset 1 to 193 ns after acceptance in 12 ns
                          steps, reads and writes in turn; core accesses against core_stop_req in
                          four phases, accesses during a core reset, port, queue, gate list, class
                          and stream registers written before the core reset and read at their
                          reset values after it, counters after traffic; reads of GATE_STATUS_0
                          met by a core reset 0 to 300 ns after the request in 10 ns steps, each
                          answered with reg_err or 0x00FF0000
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

A core access cut off by a host reset must never be answered, and the read
that follows is answered normally. A write cut off 3 core cycles (36 ns) or
more after it was accepted must have been carried out, while one cut off
sooner may leave the old value or the new one. A core access met by a core
reset must be answered. The answer must be reg_err if it comes more than two
host cycles after core_rst_n falls, because STATUS bit 2 has risen by then,
and must not be reg_err if it comes before the reset. A register written in
such an access reads its reset value of 0 once the reset is over.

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
exercised only by ``tests/scan``.

The interface manual does not say when a write has crossed into the core, so
it leaves open the outcome of a write cut off by a host reset soon after it
was accepted. In the regport run, writes cut off up to 29 ns after acceptance
were dropped and those cut off from 33 ns on were carried out. The testbench
takes a write as crossed after 3 core cycles, as described above, and accepts
either outcome before that.

The gates run declares a gate's end against its reference mark, which lags
the time register by an amount that was not measured, so a frame that ends
less than that lag after its gate closes is not caught. The runt in the
case on port 5 is cut through after 12
bytes only while it starts within about 0.2 us of its scripted time. If a
later timing change moves it out of that window, the runt is stored and
dropped, and the case then fails on its expected outcome.

Code that the runs do not reach is listed under the coverage results.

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

Reset crossings
===============

A two-state simulation of the whole block shows every bit of an edge change
at once, so the crossings of the resets and of the register request are also
tested with skew put in by the testbench. ``tests/unit/crossings/run.sh``
builds ``crossings_tb.sv`` around the whole top with the kit models. When a
request from a port to the queue manager (rxq_alloc_req, txq_read_req)
changes less than 1 ns before a core edge, the testbench lets the grants take
the new request and the allocation record and buffer address the old one,
as capture flops with different wire delays would. The cases assert a
receive reset just before the grant of a frame's first cell and a transmit
reset just before a buffer read, at 0.3 and 0.8 ns before the edge, and a
core reset just before the receive edge that writes a frame's first word
and the transmit edge that loads one. Four more cases pulse a receive or
transmit reset for 1 or 8 port clocks while the core clock is stopped
through the handshake, with the FIFO pointers away from zero. Each case then
sends a frame from every port and checks that every frame leaves intact
exactly once, that nothing else leaves, and that the buffer holds all its
free cells again. A frame cut by a core reset may start up to the fourth
transmit edge after core_rst_n falls, because the port sides of the FIFOs are
cleared at the second or third. In the core-stop cases the port side of the
reset port's FIFO must also show no free slot and no entry until the core
clock returns. Two of them also stop the port's clocks through the reset and
restart them about 12.6 us before the core clock.
Two cases stop the receive or the transmit clock of port 1 with its alive
flop at 1, reset the core, and check that the port stays down for 40 core
cycles after the release and in the earliest PORT_STATUS read.

In ``tests/unit/control`` the 49 bits of the held register request reach csr
with delays of their own, 0.02 to 2.42 ns, and a host reset falls from 0.4 ns
after to 2.8 ns before the core edge at which csr samples the synchronized
request. No unit may then see a write other than the one sent.

.. table:: Cases of the crossing benches

   ===========================================  =================================================
   Case                                         Checked
   ===========================================  =================================================
   receive resets at the grant, 0.3 and 0.8 ns  frames after the reset, buffer free again
   transmit resets at the read, 0.3 and 0.8 ns  no lost frame, no long copy with a bad FCS
   core reset at a receive write                no frame with a bad FCS after the reset
   core reset at a transmit load                a cut frame starts by the fourth transmit edge
   receive resets in a core stop, 2 cases       port side holds until the core clock returns
   transmit resets in a core stop, 2 cases      port side holds until the core clock returns
   receive and transmit detectors after a core  port 1 down for 40 core cycles and in the first
   reset, port clock stopped, alive flop at 1   PORT_STATUS read
   receive and transmit detectors after a port  port 1 and its detector down for 40 core cycles
   reset of 40 and 200 ns, port clock stopped,  and in every PORT_STATUS read; the port up within
   alive flop at 1                              300 core cycles of its clock's return, then a
                                                frame each way through it
   host reset against the sampling edge         no unit sees a write mixed from two requests
   (tests/unit/control)
   ===========================================  =================================================

Every case passes on the RTL of commit b00427a. Their results on the RTL
before each mend are in the run records (``runs/rtl_mends.rst``).

Clock-stop check
================

The clockstop run ends with one ``CLOCKSTOP stop`` line for each stop of the
core clock or of a port's clocks, and four ``CLOCKSTOP requirement`` lines. A
stop line gives the clocks stopped, the number of ports busy at the stop, the
core cycle of the stop, of the restart and of the return, the copies lost
between other ports, and the first frame that starts 300 core cycles or more
after the return with its outcome. A port returns at the first rising edge of
the later of its two clocks. An example from the run::

   CLOCKSTOP stop 7 clocks tx3 busy_ports 2 stop_cycle 19351 restart_cycle 19709 return_cycle 19714 stopped_ns 4301.6 other_ports_lost 0 first_frame 65 after_cycles 324 first_frame_after_return forwarded
   CLOCKSTOP requirement first_frame_forwarded 7 of 7

``tests/clockstop/check.py`` builds the testbench with the kit models, makes
the clockstop run with the seed and core period of the sign-off bench, and
holds its lines to the clock stop requirements. Given a log, it checks that
log instead. The check passes only when the run ends with ``BENCH PASS`` and
all of the following hold:

- The run takes fewer than 50,000 core cycles.
- No corrupted frame leaves with a good FCS.
- No port stop costs another port a copy, and the sum over the stops matches
  the requirement line.
- After every port stop the first frame is forwarded, and it starts 300 to
  360 core cycles after the return.
- The receive and transmit clocks of every port are stopped together at
  least once, some port is busy at every port stop, and the core clock is
  stopped at least once under traffic.

A missing requirement line, a requirement reported twice, a CLOCKSTOP line
that does not parse, a run that fails to build, fails or times out, and a
missing log all fail the check.

Four-state simulation
=====================

``tests/xstate/run.sh`` compiles the RTL with Icarus Verilog 13 or later,
together with the kit cell models and quiet copies of the kit SRAM models, and
runs ``tests/xstate/xstate_tb.sv`` in four states. The copies declare the SRAM
array before its first use, which Icarus requires. Every input is driven to a
known value and every clock runs from time zero, the port clocks at phases of
their own. Every reset is held for 400 ns and then released one domain at a
time.

From 40 core cycles after the last release, the testbench samples the outputs
at each falling edge of the core clock for 1,500 core cycles. It makes six
register accesses, a core stop handshake and one broadcast frame on port 0.

.. table:: Outputs judged by the four-state run

   ==================  ==============================================================
   Output              Must be known
   ==================  ==============================================================
   reg_ack, reg_err    at every sample
   core_stop_ack       at every sample
   miiN_tx_en          at every sample
   pt_wr_out           at every sample
   pt_rd_out           at every sample
   scan_out            at every sample
   reg_rdata           while reg_ack is 1
   miiN_txd            while miiN_tx_en is 1
   ==================  ==============================================================

The run also fails unless all six accesses are answered, core_stop_ack rises
and the frame leaves ports 1 to 5. A missing tool, model or design file, a
compile error, a time-out and a log without exactly one verdict all fail it.
The script takes another RTL folder with ``--rtl``, so an edited copy of the
design can be run without touching ``rtl/``.

Note that the check is weak against a missing reset on a control flop. In RTL
simulation an unknown ``if`` condition takes the ``else`` branch, and the
control flops reload from known inputs. No single missing reset that was tried
put an X on a control output.

Scan shift
==========

``tests/scan/run.sh [database]`` checks shift through every scan chain of a
placed or routed database. OpenROAD writes the netlist from the database
without the cells that have only supply pins. ``tests/scan/chains.py`` then
traces the 16 chains from each scan_out back to its scan_in through the SCD
pins of the scan flops, the lockup latches and the repair buffers, and gives
the shift of each chain in clock cycles. The trace fails on a register that
is on no chain or on two, a clock that does not come from test_clk through a
mux selected by test_mode, a change of clock tree without a lockup latch, and
a path that inverts the data. Verilator builds the netlist with the kit cell
and SRAM models.

The testbench holds test_mode, scan_en and every reset at 1. It shifts a
pseudo-random stretch as long as the longest chain plus 256 cycles, then as
many zeros, then as many ones, and compares every scan_out with its scan_in
delayed by the traced shift of its chain. A chain passes with no mismatch. A
missing tool, model or database, a netlist that is not written, a chain that
cannot be traced, a model that does not build and a run that ends without its
summary all fail the check.

``tests/scan/fails.sh`` traces the chains as written but simulates a copy in
which one flop of chain 3 is bypassed, its successor taking SCD from the flop
before it. It passes only when chain 3 fails and the other 15 chains pass.

.. table:: Chains on the placed database

   =======  ===============  ==============  =============================
   Chains   Flops per chain  Lockup latches  Clock trees
   =======  ===============  ==============  =============================
   0 to 5   510              1               miiN_rx_clk, then miiN_tx_clk
   6        643              0               host_clk
   7 to 15  1,999 to 2,014   0               core_clk
   =======  ===============  ==============  =============================

The simulation is two-state, so it shows nothing about unknown values. The
SCE and SCD pins are checked only through the data that the chains shift, and
capture is not simulated.

Results
=======

The figures below come from the bench check of the sign-off command, run by
``make function`` on the integrated RTL at commit 11c7a4a.

.. table:: Results on the integrated RTL

   ===========  =======  ==============  ====================================================
   Run          Outcome  Simulated (us)  Notes
   ===========  =======  ==============  ====================================================
   workload     pass     193             FIGURE decision_cycles 92.95
   cutthrough   pass     247
   fdb          pass     354
   psfp         pass     424             two oversized frames counted as dropped
   gates        pass     208
   badfcs       pass     189             25 copies cut short
   resets       pass     393             3 copies cut short, 3 fragments
   clockstop    pass     438             11 copies cut short, 0 fragments, 35,297 core cycles
   regport      pass     149
   passthrough  pass     14
   admission    pass     328
   testmode     pass     170             4,250 core cycles of 40 ns
   ===========  =======  ==============  ====================================================

With receive data at the falling edge, the twelve runs took 33.6 s of
simulation together, against 39.2 s with the fixed per-port delays, measured
in alternation on the same machine. The sign-off command reported 43 s and
47 s for them in two runs on a loaded machine, over the 40 s above which its
note warns that the gate-level and mutant checks become slow. After every run
that drains its traffic the buffer reads empty (128 free cells, 64 free
descriptors, no queued cell). The latency test measured 10 core cycles for
every copy, unicast and flooded, and fails as expected when given a limit
of 5.

Project tests
-------------

``make unit`` runs the four-state simulation and the clock-stop check after
the unit and latency tests. ``make ci`` also runs the scan shift on the
placed database and ``tests/antenna/fails.sh``. ``tests/scan/fails.sh`` is
run by hand. The antenna check on the GDS (``tests/antenna``) runs in ``make
final_checks``; its figures are in the layout's run record.

.. table:: Results of the project tests

   ===============  =======  ==========================================================
   Test             Outcome  Figures
   ===============  =======  ==========================================================
   tests/clockstop  pass     12 stops in 35,297 core cycles, 0 corrupted frames with a
                             good FCS, 0 copies lost at other ports, first frame
                             forwarded after 7 of 7 port stops
   tests/xstate     pass     0 unknown samples, 6 of 6 accesses answered, core stop
                             acknowledged, the frame sent on ports 1 to 5
   tests/scan       pass     16 of 16 chains on the placed database, 21,732 registers
                             on the chains, about 6.6 minutes with a Verilator build of
                             2.7 GB on 4 threads
   ===============  =======  ==========================================================

Each test was also seen to fail on a bad input.

.. table:: Faults that the project tests were seen to catch

   ===============  ==========================================================================
   Test             Bad input and result
   ===============  ==========================================================================
   tests/clockstop  edited logs of the clockstop run, each failing: a lost count, a missing
                    requirement line, a first frame marked lost, a garbled line, a run of
                    51,234 core cycles, a missing file, and a log of another run
   tests/xstate     the reset of core_reset_caught in reg_port removed (reg_rdata unknown
                    while valid), and the reset of the list state in tx_select removed (no
                    frame leaves)
   tests/scan       one SCD in chain 3 reconnected by ``tests/scan/fails.sh``, so that chain
                    3 fails with 1,183 errors and the other 15 chains pass
   tests/antenna    ``tests/antenna/fails.sh``: a 1 mm met3 wire into an inverter fails
                    (ratio 6,530.51 against 2,736.24), and a 155 um met3 wire joined to its
                    driver only through met4 fails (1,035.56 against 400); the same wire
                    joined below met4, and a 20 um wire, pass
   ===============  ==========================================================================

Coverage
--------

The sign-off coverage check, over the twelve runs, gave these figures before
and after the bench changes of commit 11c7a4a (the reset sweeps against
register accesses, the FDB cases, and the preamble and fragment cases).

.. table:: Coverage of the RTL

   ========  ======================  ======================
   Measure   Before                  After
   ========  ======================  ======================
   Lines     96.3% (2,272 of 2,360)  98.1% (2,314 of 2,360)
   Branches  94.3% (884 of 937)      96.7% (906 of 937)
   ========  ======================  ======================

.. table:: Coverage by module at commit 11c7a4a

   =============  =====  ========
   Module         Lines  Branches
   =============  =====  ========
   csr            100%   97.8%
   fdb            94.5%  92.4%
   rx_port        94.3%  91.0%
   queue_manager  100%   100%
   reg_port       100%   100%
   mii_rx         100%   100%
   =============  =====  ========

The code below is not reached by any run. Each item is a weakness of the
testbench rather than an exclusion.

.. table:: Code not reached

   =========  ===============================================  ==========================================
   Module     Code                                             Note
   =========  ===============================================  ==========================================
   csr        watchdog answer for a unit that does not answer  no port stimulus makes a unit miss its
              within 64 cycles                                 answer
   fdb        aging                                            one period is at least 786 us of
                                                               simulation
   fdb        sequencer waiting for a lookup cycle (near       needs a learn and a lookup that collide
              lines 530 and 546 of fdb.sv)                     in exactly one cycle
   fdb        case defaults                                    appear unreachable
   rx_port    refusal of a frame's first cell
   rx_port    frames of 2,048 bytes or more                    no run sends one
   mii_tx     abort while waiting to start a frame
   tx_select  read of TIME_LEFT                                no run reads it
   tx_port    a few races
   =========  ===============================================  ==========================================

Mutants
-------

The sign-off mutant check, run on the twelve runs with the RTL of commit
b00427a (its function checks at c1505c7), catches 27 of the 30 mutants drawn
over all modules (90%, against a bar of 85%) and 17 of the 20 drawn in control logic (85%,
against a bar of 70%). Four further mutants were proved equivalent and one
was set aside, and none of them is counted. Four checks of the bench aim at
mutants that reach a port. The resets run asserts the port 0 receive resets
of its core stop sweep where rx_port waits for its first cell, and adds
one-clock receive resets of port 2 between a class 7 frame's first cell and
its decision, each followed by a frame from port 0 that must reach port 4.
The gates run holds a class 2 frame on port 4 to the next entry after a
cut-through copy that was cut after fewer than ten words, whose start counts
five words ahead, and on port 2 holds a class 3 frame behind a class 7 runt
that leaves eight data words, whose start is then the eighth in the count of
words_ahead. The psfp run passes a second frame on every other stream, so
that the passed and dropped counts share no bit.

The cutthrough run holds the flooded copy on port 4 to the transmit edge on
which every copy starts, 520 to 560 ns after byte 16 begins on port 2. The
window pins the copy to one transmit edge, so any change of a cycle on the
cut-through path, or of the transmit clocks' phase in that run, fails it and
the 540 ns must be measured again. The failure prints the measured time.

The survivors below were read in the RTL and give the reason that no run at
the ports shows them. No run has been made with any of them in place.

.. table:: Survivors that the ports cannot show

   ==========================  ========================  ================================================
   Place                       Change                    Reason
   ==========================  ========================  ================================================
   psfp, read select of        response_register[0]      The compare drives only bit 20 of stream 10's
   REG_DROPPED                 stuck at 1                read word, which then returns the dropped count
                                                         for a read of the passed count. The two counts
                                                         differ in bit 20 only after more than 2^20
                                                         frames of one stream, about 7 s at line rate.
   mii_rx of port 0, er_in     never reset               er_in is used only with dv_in, which is reset,
                                                         and both load from the pins at the first edge
                                                         after the release.
   receive FIFO 0, entry 7     clock gate CLK inverted   The entry loads in the middle of its write cycle
                                                         the data that the next rising edge would load,
                                                         and it is read only after the write pointer,
                                                         which still moves at the rising edge, has crossed.
   clock_monitor of transmit   settle[0] stuck at 1      Changes are counted from the first cycle after a
   port 2                                                core reset, so a stopped transmit clock whose
                                                         alive flop is 1 marks the detector up for 16
                                                         cycles. tx_up also waits for mii_tx to raise and
                                                         then lower its abort acknowledge, which it cannot
                                                         do with its clock stopped, so no port and no
                                                         register shows the detector. After a port reset
                                                         the synchronizer and the alive flop are both 0,
                                                         so the mutant changes nothing there.
   transmit FIFO 1             write taken when full     tx_port writes only while fifo_free exceeds the
                                                         reads in its pipeline, so a write never meets a
                                                         full FIFO.
   port 3, first stage of the  never reset               The report that it carries is cleared by the same
   synchronizer that releases                            pin, so the stage loads 0 at the first transmit
   the transmit FIFO's read                              edge after the clock returns, while the pin's own
   side                                                  synchronizer still holds the output stage in
                                                         reset. The read side then leaves reset one edge
                                                         sooner, and only once the core has been through
                                                         the reset. Two crossing cases with the port's
                                                         clocks stopped through the reset pass with this
                                                         change in a scratch copy of the RTL.
   ==========================  ========================  ================================================
