#########################
Galeras-TSW specification
#########################

Galeras-TSW is the relay of a six-port 100BASE-T1 zonal Ethernet switch. It
receives frames on six MII ports, runs the forwarding process of IEEE 802.1Q
as a pipeline, stores every frame in an 8 KB shared buffer and sends it on the
MII ports that the forwarding decision selects. Frames of traffic classes 6
and 7 can leave before they have been received in full (cut-through). Every
other frame leaves only after its FCS has been checked (store-and-forward).
The block is one flat level, ``galeras_tsw``, in sky130hd with nine sky130
SRAM macros, and its relay runs at 83.3 MHz.

The relay performs the steps of the forwarding process described in "IEEE
802.1Q: the bridge, its architecture, data-plane actions and forwarding
process", section 4 (The forwarding process). Port state and VLAN membership
enforce the active topology and ingress rules, the filtering database selects
the output ports, egress filtering applies the output port's membership,
per-stream filtering and policing extend flow metering, and every frame is
queued by traffic class for transmission selection. Cut-through follows
"Update on Cut-Through Forwarding (CTF)", section 3 (Cut-Through Forwarding
Relay). A stage stalls until the bytes it needs have arrived, and a frame
whose FCS fails is discarded late. An erroneous cut-through frame is shortened
as in section 2.2.3.3 (Frame shortening) of that document, and the maximum-SDU
filter, stream gate and flow meter are the policing tools of its section
2.1.3.2 (Filtering and policing).

Each unit is one module in one file. SRAMs, clock gates, clock multiplexers
and synchronizers are used only through the wrappers ``sram_256x32``,
``sram_512x32``, ``clock_gate``, ``clock_mux``, ``sync_2ff``, ``reset_sync``
and ``reset_stage``.

.. table:: Units

   ================  ==========================  =====================================================
   Unit              Clock                       Function
   ================  ==========================  =====================================================
   mii_rx (x6)       rxN                         preamble and SFD strip, nibbles to words, running
                                                 CRC-32, frame status
   async_fifo (x12)  rxN and core, core and txN  eight entries of 37 bits, Gray pointers
   rx_port (x6)      core                        header words, buffer writes, byte count, port-down
                                                 detection
   header_stage      core                        arbitration, VLAN table, port state, filtering,
                                                 decision
   fdb               core                        filtering database in four 256x32 SRAMs, learning,
                                                 aging
   psfp              core                        maximum-SDU filter, stream gate and meter per stream
   queue_manager     core                        buffer in four 512x32 SRAMs, free list, queues, start
                                                 arbiters
   tx_select         core                        64-bit time, gate control lists, strict priority
   tx_port (x6)      core                        buffer reads, transmit FIFO writes, cut-through abort
   mii_tx (x6)       txN                         preamble, words to nibbles, CRC-32 of the bytes sent
   reg_port, csr     host, core                  register port, host-to-core crossing, status and
                                                 counters
   clock_stop        host, core                  core stop handshake
   pass_through      host                        two register stages in each direction
   ================  ==========================  =====================================================

The plan estimated about 50,000 cells with 24 streams, and the stream count
(``NUM_STREAMS``, 16 to 40) was to be set after the first synthesis to bring
the block nearest 40,000 placed cells. The first synthesis of the whole block
gives 109,070 cells at 24 streams, and a stream costs about 520 cells, so no
stream count in the range comes near 40,000. ``NUM_STREAMS`` is therefore 16,
the count nearest the plan, and the planned size is corrected to the
synthesized figure: 104,350 cells (6,344 of them buffers) and 21,471 flops at
16 streams, in 0.937 mm2 before scan replacement (``runs/place_pipelined.rst``).
No function is removed. The unit sections give the sizes of their units.

========================
Clocks, resets and modes
========================

Every functional clock is asynchronous to every other. A port clock can stop
and restart at any phase, including in the middle of a frame. The core clock
stops only after the core stop handshake on the host clock. The host clock
never stops.

.. table:: Clocks

   ==========  ==========================  =======  ========================================
   SDC clock   Pin                         Period   Domain
   ==========  ==========================  =======  ========================================
   core        core_clk                    12.0 ns  relay, buffer, tables, core sides of the
                                                    FIFOs
   host        host_clk                    20.0 ns  register port, host half of the stop
                                                    handshake, pass-through registers
   rx0 to rx5  mii0_rx_clk to mii5_rx_clk  40.0 ns  MII receive of one port
   tx0 to tx5  mii0_tx_clk to mii5_tx_clk  40.0 ns  MII transmit of one port
   test        test_clk                    40.0 ns  every clock pin in scan shift
   ==========  ==========================  =======  ========================================

The block has two modes. In ``func`` the 14 functional clocks run and
``test_clk`` is unused. In ``shift`` the inputs test_mode and scan_en are 1, a
``clock_mux`` at each of the 14 clock roots selects test_clk, every reset
input is held at 1, and the only clock is ``test``. Every flop is a scan flop
and every domain has clock gates.

Each domain has its own active-low reset input (core_rst_n, host_rst_n,
miiN_rx_rst_n, miiN_tx_rst_n). A reset is asserted asynchronously and released
through a two-flop ``reset_sync`` in its own domain. The core reset then
passes one more registered stage (``reset_stage``) in each unit, so that every
recovery path of the core is a single register-to-register cycle. Every stage
and synchronizer flop stays a flop of its own in the netlist, also where
stages share their clock and input. The reset of
one domain is carried into a neighbouring domain only as a synchronized reset
indication, and is used there to clear the neighbouring side of a shared FIFO
or handshake. Where the indication is also read as data, its ``reset_sync``
has two more flops behind it, so that it falls at a clock edge of the
neighbouring domain as well as rising at one. The core reads a port reset in
port_up, in the reset of the port's clock-alive detector and in the free count
of the transmit FIFO, which feed the requests to the queue manager. A port reads the core reset in the free count of its receive
FIFO (mii_rx) and in the head entry of its transmit FIFO (mii_tx). A FIFO
side that a reset reaches directly leaves it only after the other side has
been through the synchronized indication, so a clock that is stopped in the
other domain holds both sides in reset until it returns. In
test_mode every reset synchronizer, registered reset stage and synchronized
reset indication is bypassed at its output and passes the reset input of its
domain, so that shifting through these flops never clears the flops behind
them.

=====
Ports
=====

The MII ports are on the south edge in port order, port 0 at the west end. The
register port, the clock-stop handshake and the clock, reset and test inputs
are on the west edge. The pass-through bus enters and leaves at the north ends
of the west and east edges. Every signal, its clock and its budget are listed
in the interface manual.

.. table:: Port groups

   ====================  ========================  =====  =======================================
   Group                 Edge                      Clock  Signals
   ====================  ========================  =====  =======================================
   MII receive N         south                     rxN    miiN_rx_clk, miiN_rxd[3:0], miiN_rx_dv,
                                                          miiN_rx_er, miiN_rx_rst_n
   MII transmit N        south                     txN    miiN_tx_clk, miiN_txd[3:0], miiN_tx_en,
                                                          miiN_tx_rst_n
   Register port         west                      host   reg_req, reg_write, reg_addr[15:0],
                                                          reg_wdata[31:0], reg_ack, reg_err,
                                                          reg_rdata[31:0]
   Core stop             west                      host   core_stop_req, core_stop_ack
   Clocks, resets, test  west                             core_clk, core_rst_n, host_clk,
                                                          host_rst_n, test_clk, test_mode,
                                                          scan_en, scan_in[15:0], scan_out[15:0]
   Pass-through          west and east, north end  host   pt_wr_in[127:0], pt_rd_out[127:0]
                                                          (west), pt_wr_out[127:0],
                                                          pt_rd_in[127:0] (east)
   ====================  ========================  =====  =======================================

=========
Data path
=========

A frame moves through the core in 32-bit words. Byte k of a frame, counted
from the first destination address byte after the SFD, is carried in word k/4
at bits [8(k mod 4)+7 : 8(k mod 4)]. The FCS is carried as the last four bytes
of the frame like any other data, and the transmitter sends exactly the bytes
it is given. MII carries the low nibble of each byte first.

.. table:: Header words

   ====  ========  ====================================================
   Word  Bytes     Contents
   ====  ========  ====================================================
   0     0 to 3    DA bytes 0 to 3
   1     4 to 7    DA bytes 4 and 5, SA bytes 0 and 1
   2     8 to 11   SA bytes 2 to 5
   3     12 to 15  TPID in bytes 12 and 13, TCI in bytes 14 and 15 (the
                   C-TAG word)
   ====  ========  ====================================================

A MAC address is handled as a 48-bit value whose bits [47:40] are byte 0, the
byte written first. The destination is a group address when bit 40 is 1. A
frame is tagged when its TPID is 0x8100. The TCI gives the PCP in bits [15:13]
and the VID in bits [11:0].

Each MII receiver assembles words and writes them with a byte count and first,
last and error flags into its receive FIFO. The core pops the words and writes
every word into the shared buffer as it arrives, whatever the class of the
frame. The header stage decides from words 0 to 3, and the frame is then
either started on its egress ports at once (cut-through) or queued at its end
(store-and-forward). Each transmitting port reads the frame from the buffer
into its transmit FIFO, and its MII transmitter sends it.

At line rate one port delivers a word every 320 ns, which is 26.7 core cycles.
Six receivers and six transmitters at line rate make 12 buffer accesses in
26.7 cycles, spread over four SRAMs that each take one access per cycle, so
the buffer is about 11% busy. The header stage accepts one frame per cycle,
and six ports of back-to-back 64-byte frames (64 bytes, 8 bytes of preamble
and SFD, 12 bytes of gap) offer one frame every 1,120 ns, which is one
forwarding decision every 93.3 core cycles. Neither the buffer nor the
decision rate limits line rate.

==========
Forwarding
==========

The header stage takes one frame per cycle from the six receive ports in
round-robin order. It classifies the frame to a VID and a priority, matches
the VID in a 16-entry VLAN table, and looks up the destination address and
VLAN in a 512-entry filtering database (FDB). A hit gives the port map of the
entry, and a miss or a group address without a static entry floods the frame
to the members of its VLAN. Ingress filtering drops a frame from a port that
is not a member of the VLAN or not in forwarding state, and egress filtering
keeps only member ports in forwarding state and never the source port. The
traffic class is the priority of the frame (the PCP of its tag, or the default
priority of its port), unless its stream sets an internal priority value.

The FDB has two ways of 256 sets, and each way is addressed by its own hash of
the destination address and VLAN index, so that three stations that share one
way's index can still be learned. Source addresses are learned at the end of a
frame with a good FCS, and dynamic entries age out. Per-stream filtering and
policing applies the maximum SDU, the stream gate and the token-bucket meter
of the stream that the FDB entry names. The decision section below gives the
pipeline, the hashes, the port states, learning, aging and the stream
functions.

===========
Cut-through
===========

A frame is cut through to an egress port when all of these hold in the cycle
of its start:

* its traffic class is 6 or 7;
* the egress port is up, has no frame in transmission and has nothing queued
  at the frame's class or above;
* the gate of the class is open with time left for the class's maximum SDU
  after the rest of the previous frame on the wire.

Every other copy of the frame is queued at the frame end if the frame is good,
and is dropped otherwise.

Each egress port has one start arbiter, which sees the cut-through request of
the decision and the queued start of the transmission selection in the same
cycle, and the grants of the decision one cycle ahead. Two frames are
therefore never started on one port. The cut-through request wins, and the
queued frame stays queued.

The cut-through latency counts core cycles from the pop of the C-TAG word
(cycle 0) to the write of word 0 into a transmit FIFO, both cycles included,
and must not exceed 12 cycles. The path contains two SRAM reads whose data
comes after the falling edge of the clock and must be captured in flops beside
the macro, so each read takes two cycles and neither can share a cycle with
the logic around it.

.. table:: Cut-through budget

   =====  ======================================================
   Cycle  Work
   =====  ======================================================
   0      C-TAG word popped (hdr_pop). Any wait for the pipeline
          or the FDB SRAMs happens before this pop.
   1      hash of DA and VLAN index to the FDB addresses, VLAN
          table match
   2      FDB read, data captured beside the SRAMs
   3      way compare, port map or flood set, ingress filtering
   4      egress filtering, PSFP verdict, traffic class,
          decision registered
   5      start arbiters grant cut-through or enqueue, start
          registered
   6      word-0 read requested and granted, SRAM pins
          registered
   7      address at the macro pins
   8      read data after the falling edge, captured beside the
          SRAM
   9      word 0 written into the transmit FIFO of every granted
          port
   =====  ======================================================

Word 0 reaches the transmit FIFO in cycle 9. Counted with both ends, as the
limit is, the path takes 10 cycles and leaves two. The word-0 read never
waits, because it has first priority at its SRAM and the header stage starts
at most one decision per cycle. The bound holds for an idle port with room in
its transmit FIFO.

A cut-through frame is read from the buffer only behind the receiver. Word w,
other than the last, is read once word w+2 of the frame has been written or
the frame has ended. The transmitter starts on the wire once it holds one word
and a second one waits in its FIFO, so it runs at least eight bytes behind the
receiver.

=================
Buffer and queues
=================

The buffer holds 128 cells of 64 bytes (8 KB) in four 512x32 SRAMs, BUF0 to
BUF3. Word w of a frame's cell c is stored in SRAM (w mod 4) at address 4c +
(w mod 16)/4, so consecutive words of a frame go to consecutive SRAMs. Each
SRAM serves one access per cycle in this order:

#. the read of word 0 of a newly granted cut-through frame;
#. other cut-through reads;
#. store-and-forward reads;
#. receive writes, which the receive FIFOs absorb while they wait.

The header stage starts at most one decision per cycle, so two word-0 reads
never meet, and the word-0 read of a new cut-through frame is never delayed by
other ports refilling from the same SRAM. Reads of one address in one cycle
are merged, and the captured word goes to every port that asked for it. A
flooded cut-through frame therefore costs one read per word however many ports
it goes to.

A frame takes a new cell every 16 words from a free list of 128 cells, and its
cells are linked in order. A frame of classes 0 to 5 takes a new cell only
while more than 12 cells are free, and is dropped when a cell is refused.
Classes 6 and 7 can also take the last 12 cells. The reserve guarantees the
class 6 and 7 frames held in the buffer 12 cells (768 bytes) between them
whatever the best-effort load. Each egress port also has a cap on the cells of
its queued frames (64 after reset), and a frame that would pass the cap is not
queued for that port.

There are 48 queues, one for each class of each egress port. A frame carries a
reference count of the ports that still have to send it, and its cells go back
to the free list once the receiver has finished it and every port that takes
it has sent or dropped it.

================================
Transmission selection and gates
================================

Each egress port sends the frame of its highest class that has a queued frame
and an open gate (strict priority behind time-aware gates). The gates follow a
gate control list of up to 32 entries for each port, held in one shared 256x32
SRAM at addresses 32p to 32p+31 for port p, against a 64-bit time in
nanoseconds that advances every core cycle. An entry holds the gate state of
the eight classes and an interval. A class may start a frame only while its
gate is open with time left for the rest of the previous frame on the wire and
for the class's maximum SDU, so a frame started under an open gate ends before
the gate closes. While a port's list is
disabled all its gates are open. The control section gives the list engine and
the time registers.

================
Frame shortening
================

A store-and-forward frame with a bad FCS, or one that is truncated, exceeds
its maximum SDU, or loses its receive port, is dropped before transmission. A
cut-through frame in the same case is cut short. Its transmitter sends none of
the words it has not yet sent and ends the frame with the complement of the
CRC of the bytes it did send. The read rule above keeps the end of the frame
unsent when the error becomes known, so an erroneous frame leaves shorter than
it arrived, by the margin that the relay section gives, and never with a good
FCS. A chain of bridges that each shorten a bad frame removes it after a
bounded number of hops, as section 2.2.3.3 of "Update on Cut-Through
Forwarding (CTF)" shows. The transmitter never computes a good FCS for a
frame, it only forwards the one it received.

===================
Reset of one domain
===================

A reset of one domain clears both sides of every FIFO it touches. A port reset
clears the core side of its FIFO through the synchronized reset indication,
and a core reset clears the port sides of all twelve FIFOs in the same way. A
FIFO side in reset shows no free slot to its writer and no entry to its
reader, so no port accepts a word while the logic behind it is in reset.

.. table:: Reset of one domain alone

   =============  ========================================  ========================================  ========================================
   Reset          State cleared                             Seen at the other side                    Register port
   =============  ========================================  ========================================  ========================================
   core_rst_n     every core flop, so the configuration     a frame on a transmit wire ends early     core windows answer reg_err, an
                  returns to its defaults, FDB entries are  with an inverted FCS (FIFO underrun),     outstanding core access gets reg_err,
                  invalid, the queues, free list, stored    frames arriving are dropped at the MII    window 0x0000 to 0x00FF answers and
                  frames, time and counters are lost and    until the core leaves reset, and every    shows the core in reset
                  the gate lists are disabled, and both     port counts as down until the core sees
                  sides of all 12 FIFOs                     its clocks again
   host_rst_n     reg_port except its held request, host    forwarding goes on, pt_wr_out and         no request is acknowledged, and the core
                  halves of the register crossing and of    pt_rd_out are 0, core_stop_ack is 0 and   half of an access in flight drops its
                  the stop handshake, pass-through          a stop request is withdrawn from the      acknowledge
                  registers                                 core until the host leaves reset
   miiN_rx_rst_n  mii_rx N, both sides of receive FIFO N,   the open frame of port N is aborted, so   answered normally, port N reads as
                  port N marked down in rx_port N           its cut-through copies end shortened      receive down
                                                            with an inverted FCS and its stored copy
                                                            is dropped
   miiN_tx_rst_n  mii_tx N, both sides of transmit FIFO N,  miiN_tx_en falls at once, so the frame    answered normally, port N reads as
                  port N marked down in tx_port N, its      on the wire stops without an FCS of its   transmit down
                  frame and queues released                 own, other ports send their copies
                                                            unchanged
   =============  ========================================  ========================================  ========================================

A port leaves reset as it leaves a clock stop (see below), and forwards a
frame that starts 300 core cycles after its reset ends. After a core reset the
switch forwards with its default configuration. Note that a transmit reset
cuts the frame on the wire without the inverted FCS, because mii_tx itself is
in reset. The link partner sees a frame whose last four bytes are arbitrary
data, which it discards as a frame with a bad FCS.

=====================
Clock stop and return
=====================

Port clocks
===========

Every port clock has a clock-alive detector. A flop toggles on every rising
edge of the port clock, is synchronized into the core, and the port is marked
down after 16 core cycles without a change. A running port clock changes it
every 3.3 core cycles. The port is also marked down while its synchronized
reset indication is low, and the detector is held in reset with it, because a
port reset clears the toggle flop without a clock edge: after a port reset the
port is up only once its clock has been seen again. Traffic never judges a clock, because a transmit FIFO
legitimately stays full for 160 core cycles across the gap and preamble
between two frames.

A receive port marked down has its open frame aborted and marked bad for every
egress port, and its rx_port discards words until the next first word. A
transmit port marked down releases the cells of its frame and its queues,
counts as idle for the core stop, and drops new frames. Its abort reaches
mii_tx as a level through a synchronizer of its own, not as a FIFO entry.
mii_tx then flushes its FIFO and, if miiN_tx_en is high, ends the frame with
the complement of the CRC of the bytes sent. It does the same when its FIFO
runs empty in the middle of a frame.

A port comes back when its detector sees the clock again and, for a transmit
port, mii_tx has acknowledged the abort, with or without a reset in between. A
frame that starts 300 core cycles after the port's clocks return is forwarded.
The return takes well under that bound.

.. table:: Return of a transmit port after its clock restarts

   ====================================================================================================================================  ===========
   Step                                                                                                                                  Core cycles
   ====================================================================================================================================  ===========
   toggle seen by the clock-alive detector                                                                                               at most 6
   abort level through the synchronizer in mii_tx, two transmit clocks                                                                   at most 7
   open frame ended with the rest of its preamble, one byte and the inverted FCS, at most 26 transmit clocks, while the FIFO is flushed  at most 87
   abort_ack through the synchronizer in the core                                                                                        at most 3
   abort released, abort_ack fallen and seen in the core, port marked up                                                                 at most 14
   total                                                                                                                                 at most 117
   ====================================================================================================================================  ===========

A receive port is back once its detector sees the clock, within 6 core cycles
of the first edge, and then waits for the next first word.

Core stop
=========

The core clock stops only through the handshake on core_stop_req and
core_stop_ack. After core_stop_req every rx_port accepts no new first word and
the relay starts no new transmission. core_stop_ack rises once every rx_port
is between frames and every frame in transmission has ended. The chip may then
stop core_clk. Stored frames stay in the buffer SRAMs, and the frames that
arrive while the core is stopped are dropped at the MII.

core_stop_ack rises at most 125 us after core_stop_req. The worst case is a
1522-byte class 7 frame that is received and cut through in parallel. Its
transmission of 1,530 bytes with preamble takes 122.4 us and starts about 24
byte times (1.9 us) after the start of its reception, and the request can
arrive no earlier than the frame's first word, about 12 byte times into it.
The request therefore waits at most 122.4 + 1.9 - 1.0 = 123.3 us, plus a few
cycles of synchronization. The bound holds while no stream's maximum SDU is
above 1522 bytes, and grows by 80 ns for every byte above it.

To return, the chip lowers core_stop_req and runs core_clk again. The core
resumes, and core_stop_ack falls once the core has seen the request fall.
reg_port passes core_stop_req to the core only while no core register access
is outstanding, and answers every core access with reg_err from the first
cycle of core_stop_req until core_stop_ack has fallen.

=================
Sizes and margins
=================

Area and outline
================

The first synthesis of the whole block at 24 streams, mapped at the slow
corner with the SRAMs as black boxes and before scan replacement, gives
109,070 cells (6,887 of them buffers), 21,659 flops and 355 clock gates in
0.957 mm2. Scan replacement adds about 6.3 um2 to every flop (sdfrtp_1 against
dfrtp_1), 0.14 mm2 in all, so the cells take about 1.09 mm2. The plan had
estimated 0.75 mm2 from 20,000 scan flops at 28 um2 and 30,000 other cells.
The nine macros take 2.09 mm2.

.. table:: Macro area

   =================================  =====  ================  ==========
   Macro                              Count  Size (um)         Area (mm2)
   =================================  =====  ================  ==========
   sky130_sram_1kbyte_1rw1r_32x256_8  5      479.78 by 397.50  0.954
   sky130_sram_2kbyte_1rw1r_32x512_8  4      683.10 by 416.54  1.138
   total                              9                        2.092
   =================================  =====  ================  ==========

Utilization counts cells, taps and macros over the core area and is 45%. Taps
take 1.6% of the row area beside the macros, so the core needs (1.09 + 2.09 x
0.984) / (0.45 - 0.016) = 7.25 mm2. The die adds a margin of 20 um at the west
and east edges and 22 um at the north and south edges for the ring, and is 1.4
times as wide as it is high. That gives a core of about 3,196 by 2,268 um in a
die of 3,237 by 2,312 um.

At RTL freeze the floorplan stage made the same calculation from the frozen
design at 16 streams (``build/flow/floorplan.txt``). Synthesis gave 104,313
cells, 21,732 flops and 0.943 mm2, and scan replacement brought the cells to
1.081 mm2. With the macros' 2.092 mm2 and the tap share of 1.6%, the core
needs (1.081 + 2.092 x 0.984) / (0.45 - 0.016) = 7.234 mm2. The margins of 20
um and 22 um and the ratio of 1.4 then gave the outline below, which the
floorplan check holds to 1.400:1. The 66,642 taps take 0.083 mm2, and cells,
taps and macros filled 45.0% of the core.

.. table:: Outline at RTL freeze

   ======  ==================  ==========
   Area    Size (um)           Area (mm2)
   ======  ==================  ==========
   core    3,192.4 by 2,265.8  7.233
   die     3,232.9 by 2,309.3  7.466
   ======  ==================  ==========

The RTL changed twice after the freeze, for the reason of a routing report:
the first full pass overflowed global routing most on the PSFP stream table's
multiplexers and broadcasts (``runs/route_pass1.rst``). In commit ``9bf4461``
each stream increments its own passed and dropped counts and selects its own
register for a host read; in commit ``55dad42`` each stream refills and
charges its own token count from its own rate and burst, with only the frame
bytes broadcast. The function and the register map are unchanged. Synthesis
of commit ``55dad42`` gave 109,346 cells (6,033 of them buffers), 21,619
flops and 0.965 mm2, and scan replacement 1.102 mm2, so the floorplan stage
derived the outline below by the same calculation, (1.102 + 2.092 x 0.984) /
(0.45 - 0.016) = 7.283 mm2 at 45.0% (``runs/route_pass2.rst``).

.. table:: Outline from commit 55dad42

   ======  ==================  ==========
   Area    Size (um)           Area (mm2)
   ======  ==================  ==========
   core    3,203.0 by 2,273.9  7.283
   die     3,243.5 by 2,317.4  7.516
   ======  ==================  ==========

This outline is the frozen one, and the sign-off goal ``die_area_um2`` holds
the die to it. The floorplan stage takes the core of 3,203.0 by 2,273.9 um
(6,963 sites by 836 rows) and the margins from its settings, so the
utilization follows the netlist, and the floorplan check holds it near the
45% target at placement (physical flow, section "Floorplan check").

Synthesis keeps the units as modules, and ABC maps seven of them for delay
and the others for area (``runs/synth_mapping.rst``, section "Mapping by
unit"). It gives 113,581 cells in 1.011 mm2, and scan replacement brings the
cells to 1.148 mm2. With the macros and 0.084 mm2 of taps, the block fills
45.6% of the core at the floorplan and 47.5% after placement repair. With
every unit mapped for delay the figures would be 46.0% and 47.9%.

Size by unit
============

Synthesis keeps every unit as a module of its own, so every cell carries the
path of its unit instance (``u_header_stage/u_fdb``) once the flow has
flattened the netlist. The table counts the cells of each unit after scan
replacement, as the floorplan stage holds them, with the SRAMs by their
floorplan role. The six instances of a port unit share a row, and the top
level (``top``, and ``g_port[0:5]`` for each port) holds the clock muxes,
reset synchronizers and reset stages. The PSFP table, tx_select, the queue
manager, tx_port, rx_port, the header stage and the FDB are mapped for
delay, and the other units for area. The figures come from the synthesis
of run ``synth_mapping`` (``runs/synth_mapping.rst``, section "Mapping by
unit"), and ``make unit_sizes`` writes the table again from the floorplan
database.

.. include:: specification/unit_sizes.rst

Floorplan
=========

.. table:: Regions from north to south

   ===============  ===========  ======================================================
   Region           Height (um)  Contents
   ===============  ===========  ======================================================
   Corridor         301          pass-through registers at the west end and the
                                 repeaters of both directions
   FDB and GCL row  398          FDB0 (FN), FDB1 (N), FDB2 (FN), FDB3 (N), GCL (N),
                                 data pins facing south
   Logic field      1,135        header stage, PSFP, FDB control, transmission
                                 selection, queue manager, and in its lowest 300 um
                                 the six port slices and the buffer datapath
   Buffer row       417          BUF0 (S), BUF1 (FS), BUF2 (S), BUF3 (FS), data pins
                                 facing north
   ===============  ===========  ======================================================

Every SRAM has its port 0 pins on one long edge and the adjacent short side,
all on met4 or met3, and obstructs met1 to met4 over nearly its whole area.
Both rows therefore face their pin edges into one open logic field, so that
each data pin is reached by a short vertical wire on met2 or met4, and no
signal has to run along a channel between macros. The FDB and GCL row starts
150 um from the west core edge and ends flush with the east edge, five macros
of 479.78 um with gaps of 163 um. The buffer row spans the core width, four
macros of 683.10 um flush with both edges and gaps of 156 um, and sits on the
south core edge. The side pins of FDB0 and FDB1, FDB2 and FDB3, BUF0 and
BUF1, and BUF2 and BUF3 face each other across a shared gap, and those of GCL
face FDB3. Every top edge lies 0.8 um above a multiple of 6.9 um.

The receive words enter the buffer and the transmit words leave it in the
port band just above the buffer row, and the header words of all six ports
reach the header stage without crossing a macro. The MII pins come up to the
port band through the gaps of the buffer row, ports 0 and 1 in the first gap,
2 and 3 in the second, 4 and 5 in the third. Each port uses 15 of the about
340 met2 tracks of its gap. The register port and the core stop handshake
have their pins on the west edge beside the FDB row, in the 150 um column
that the row leaves free, and the core clock and reset beside the middle of
the field.

The corridor height comes from its pins. Each end has 256 pass-through pins on
met3 at one track pitch of 0.68 um, a span of 174 um, and the corridor adds
clearance above the FDB row's halo. The 128 wires of each direction run on
met1 and met3 across the full width, 256 horizontal tracks besides the
repeaters' own wiring, and the corridor is 300 um high. At 220 um global routing overflowed at its north-west end
(``runs/route_first.rst``). Both register stages of both directions sit at
the west end, beside the register port, so that the host tree stays in the
north-west corner, and each direction crosses the die once through repeaters
between the east pins and its registers.

The port slices hold mii_rx, mii_tx, both FIFOs, rx_port and tx_port, about
0.30 mm2 of cells. Read data of every SRAM arrives after the falling edge of
the clock and is captured in flops placed within 100 um of the macro pins. No
SRAM uses its second port, whose pins are tied inactive by a tie cell of
each SRAM's own, so that no constant net runs from one macro to the next.

Power grid and IR drop
======================

The grid is met1 rails under vertical met4 straps and horizontal met5
straps, with the met4 supply pins of every SRAM joined to met5. It is fed
from a ring at the block edge, whose shapes are the block's supply pins.
The limit is 3% per rail, 54 mV at 1.80 V. The chip grid's drop adds to the
block's, so the block takes half, 27 mV (1.5%), and leaves 27 mV to the chip.

.. table:: Grid sizes

   =====  ==========  ==========  ======================  ======================
   Layer  Width (um)  Pitch (um)  Sheet (ohm per square)  Per net (ohm per
                                                          square)
   =====  ==========  ==========  ======================  ======================
   met1   0.48        row         0.125                   \-
   met4   5.6         140         0.047                   1.18
   met5   1.6         27.2        0.0285                  0.48
   =====  ==========  ==========  ======================  ======================

The current is that of the last sign-off run's workload with 6 mW more in
each SRAM: 90.2 mW in the cells and 71.3 mW in the nine SRAMs, 161.5 mW or
89.7 mA on each rail (``runs/grid_budget.rst``). The drop is taken from the
met5 sides of the ring, on the north and south edges, so the current reaches
the logic down the met4 straps. Both SRAM rows stop the straps over most of
the core width, the FDB and GCL row over 2,399 um and the buffer row over
2,732 um, so the logic field between them is fed only through the gaps of
the rows and the 150 um column beside FDB0, eight places in all. Each of
them carries a feed pair of 20 um straps, and 5.6 um pairs at about 140 um
fill the rest of the width.

A uniform load fed from one edge drops J R L^2 / 2, where R is the met4
straps' resistance per net, 0.047 x pitch / width ohm per square. The cells'
50.1 mA over the 5.19 mm2 that the SRAMs leave is J = 9.65 mA/mm2. Over the
field's 1,135 um, fed from both rows, L is about 570 um and the drop along
the 5.6 um pairs (1.18 ohm per square) is 1.8 mV. The current of the field
then has to pass the rows in the feed pairs: about 50 mA over some 420 um of
row height in eight pairs of 20 um (0.047 x 420 / 20 = 1.0 ohm a strap, 0.12
ohm for eight in parallel) drops 6 mV. The met5 straps carry the current
sideways from the feed pairs to the regular ones, where J R L^2 / 8 over the
longest 800 um between feeds at 0.48 ohm per square adds about 0.4 mV.

A met1 rail serves two rows, 9.65 mA/mm2 over 5.44 um, and fed from strap
pairs 140 um apart at 0.26 ohm/um it drops I R p^2 / 8 = 0.03 mV.
A rail stack of two cuts on each of via, via2 and via3 is 5.7 ohm and
carries 7.4 uA, 0.04 mV. The sums leave out the local peaks at the SRAMs
and the clock buffers, which the analysis on the clock-tree database
includes.

Straps of one width share per pitch give the same resistance in any number,
but every strap costs a band of met4 tracks and a via stack down to met1 at
each rail of its net, and these stacks block met2 and met3. The met4
straps are therefore few and wide, set in VDD and VSS pairs 0.8 um apart so
that each pair blocks one band, and the rail stacks are only two cuts wide.
The feed pairs sit in the gaps, where the signals need few met4 tracks. met5
carries no signals, so dense met5 straps cost no routing. They spread the
current across the SRAM rows and into the SRAMs' met4 pins.

The static drop is checked before routing with ``make ir``, on the
clock-tree database, against the block's 1.5%. Every clock runs there at
its full rate, so the cells draw 159.7 mW, more than in the workload. On the
clock-tree database of floorplan I the grid without feed pairs dropped 40.5
mV (2.25%) on VDD, and with them 16.2 mV (0.90%) on VDD and 16.9 mV (0.94%)
on VSS (``runs/closure_pass6.rst``).

Clock trees
===========

Each clock has one tree from its ``clock_mux``, which is placed beside the
clock pin. A trunk of ``clkinv_16`` pairs, on wires of double width and
spacing, runs from the mux to the middle of the tree's registers. From there
the registers are split in halves of equal count, two inverters at each
node, until a tap serves at most 160 of them, and each tap drives
``clkbuf_16`` leaves of at most 12 registers on the core and host trees and
22 on the port trees, whose registers span at most 600 um (half perimeter),
below a clock gate as well. A leaf of 17 or 18 core registers already
exceeds the 150 ps clock slew limit at tt before routing. The SRAM clock pins are
registers of the core tree. An inverter pair is used because at ss it
drives a clock wire about twice as fast as a ``clkbuf_16``, and the even
count of splits keeps the clock's polarity at every register.

Each clock gate sits in the middle of its own registers and drives them
through its own leaves. The gates have a tree of splits of their own from
the end of the trunk, two levels shorter than the registers' tree, because a
gate and its leaves take about as long as two splits and a leaf. A gate
whose registers need more than five leaves (three on a port tree), or lie
more than 600 um apart
(half perimeter), drives two levels of splits to them and hangs four levels
short.

The port registers stay where placement puts them, and each port tree
reaches them from its pin in the buffer-row gap. Every chain of scan flops stays within one clock tree, or changes tree only
through a lockup latch.

.. table:: Clock tree targets at every corner

   ==========  ===============  ==============
   Clock       Insertion delay  Skew
   ==========  ===============  ==============
   core, host  at most 3.5 ns   at most 0.6 ns
   rxN, txN    at most 3.0 ns   at most 0.5 ns
   ==========  ===============  ==============

The port insertion bound protects hold at the MII inputs. Receive data can
change 4 ns after the clock at the pin, and a capture clock that arrives 3.0
ns late still leaves about 1 ns for the hold time and the 50 ps hold
uncertainty without delay cells. The host budgets count from the mean clock
arrival, so host insertion cancels out of them and only its skew counts. On
the core tree the skew bound matters most at the SRAMs, where the read data
captured at the rising edge arrives only half a cycle after the falling edge,
and for the core reset, which must reach every flop of a unit from its
registered stage within one 12 ns cycle at ss without arriving before the
clock at ff.

The budget below takes the stage delays from the kit's ss_100C_1v60
Liberty for the rising edge at the clock pin, with wires at the kit's
estimate for clock nets (0.157 ohm and 0.215 fF per um). A ``clkinv_16``
driving 400 um and two inverters takes 0.21 ns, and 0.27 ns at 800 um. The
``mux2_8`` takes 0.38 ns into the first trunk inverter, a ``sdlclkp_4``
0.45 ns into 0.04 pF, and a ``clkbuf_16`` leaf 0.35 ns into 0.1 pF, which is
22 register clock pins and about 250 um of wire (0.12 ns of slew at tt).
The sums include the 5% late derate of the constraints.

.. table:: Insertion budget at ss_100C_1v60 (ns)

   ==============================  =====  =====  ==========
   Stage                           core   host   rxN, txN
   ==============================  =====  =====  ==========
   Clock pin (buf_2 drive)         0.09   0.09   0.09
   Root mux, ``mux2_8``            0.38   0.38   0.38
   Trunk, inverters                0.56   0.44   0.42
   Register splits                 1.30   0.85   0.40
   Gate splits and ``sdlclkp_4``   1.35   0.85   0.45
   Leaf, ``clkbuf_16``             0.35   0.35   0.35
   Sum to a free register          2.81   2.22   1.72
   Sum to a gated register         2.87   2.22   1.77
   Limit                           3.50   3.50   3.00
   ==============================  =====  =====  ==========

The core trunk runs 1,600 um in two steps of 800 um, and its registers
take six levels of splits; the host tree takes four and every port tree
two. The skew budget is the difference between the gated and free
paths (0.06 ns), the spread of leaf loads between 0.05 and 0.12 pF (0.07
ns) and of split wires (0.15 ns), 0.28 ns in all against 0.6 and 0.5 ns.

On the estimated wires of the clock tree stage the core tree arrives
between 3.13 and 4.02 ns at ss, 0.52 ns over its insertion limit and
0.29 ns over its skew limit, because the splits carry more wire than the
budget allows and a gate and its leaves take 0.2 to 0.6 ns longer than two
splits and a leaf. The host tree misses its skew limit at ss by 0.10 ns on
one gate whose 49 registers lie far apart. Every port tree at ss, and every
tree at tt and ff, meets its limits (``runs/clock_trees.rst``).

.. include:: specification/ports.rst

.. include:: specification/decision.rst

.. include:: specification/relay.rst

.. include:: specification/control.rst
