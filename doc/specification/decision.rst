===================
Forwarding decision
===================

The header stage (``header_stage``) takes the header of one frame per cycle
from the six receive ports and registers its forwarding decision four clock
edges later. It contains the filtering database (``fdb``), which owns the four
FDB SRAMs, and the per-stream filtering and policing (``psfp``). All three
run on the core clock and reset, and their registers sit in the windows
0x1000, 0x2000 and 0x3000 of the register map.

.. table:: header_stage ports

   ================  =====  ====================================================
   Port              Width  Use
   ================  =====  ====================================================
   clk, rst_n        1      core clock and the unit's registered core reset
   scan_en           1      SCE of the unit's clock gates
   hdr_valid         6      port p holds words 0 to 2 and has word 3 at the head
                            of its FIFO
   hdr_da, hdr_sa    288    destination and source address of port p in bits
                            [48p+47:48p], byte 0 in the top byte
   hdr_tag           192    word 3 of port p in bits [32p+31:32p]
   hdr_pop           6      pop of word 3, at most one bit per cycle
   end_valid         6      last word of port p's presented frame written
   end_good          6      status of that frame
   end_bytes         66     its length in bytes, port p in bits [11p+10:11p]
   dec_valid         1      decision valid, a flop loaded at the end of cycle 4
   dec_port          3      source port
   dec_egress        6      egress ports, 0 to drop the frame
   dec_class         3      traffic class
   dec_cut           1      class 6 or 7
   dec_max_sdu       11     length limit in bytes, DA through FCS
   ev_drop_filter    6      pulse for the source port of a decision with
                            dec_egress 0
   cfg_req           1      register request, held until cfg_ack
   cfg_write         1      write when 1, read when 0
   cfg_addr          16     byte address, windows 0x1000 to 0x3FFF
   cfg_wdata         32     write data
   cfg_ack           1      one-cycle answer to a request
   cfg_err           1      with cfg_ack, the address is unmapped or refused
   cfg_rdata         32     with cfg_ack, the read data
   ================  =====  ====================================================

The parameter NUM_STREAMS (default 24) sets the number of streams and may lie
between 16 and 40.

Pipeline
========

.. table:: Decision pipeline

   =====  ===========================================================================
   Cycle  Work
   =====  ===========================================================================
   -2     hdr_valid registered, the held header classified to a VID and priority
   -1     round-robin choice of a ready port from the registered requests, its DA,
          VID and priority registered
   0      hdr_pop, VLAN table match, both FDB hashes into the SRAM input flops, SA
          into the port's context
   1      FDB addresses registered into the SRAMs at the end of the cycle, member
          set of the VLAN
   2      FDB read of both ways, data and flags captured beside the SRAMs
   3      way compare, port map or flood set, ingress filtering, PSFP verdict of
          the stream of each way
   4      egress filtering, PSFP verdict of the way that forwards, traffic class,
          dec_* registered
   =====  ===========================================================================

hdr_pop is a flop ANDed with hdr_valid, so a header is popped two cycles
after hdr_valid rises at the earliest. dec_valid is high in cycle 5, where the
start arbiters use it. The pipeline never stalls and holds up to four frames
after their pop. The choice of cycle -1 leaves out the port popped in the
same cycle, so a burst of ready ports is popped one per cycle. The FDB lookup
has first use of the SRAMs, so a ready header is never held back by learning,
aging or a host command. A ready port waits only for the round-robin order and
while its previous frame is not finished (decision in the pipeline, frame end
not yet charged, or its learn not yet done). At line rate the next header of a
port arrives more than 200 cycles after the end of its previous frame, and
that wait does not occur.

A dropped frame has dec_egress 0, and its class and maximum SDU are still
given. ev_drop_filter rises with dec_valid for the source port of every
dropped frame, whatever the reason.

Classification and VLANs
------------------------

A frame is tagged when its TPID (bytes 12 and 13) is 0x8100. A tagged frame
takes its VID and PCP from the tag. A priority-tagged frame (VID 0) takes the
PVID of its port and the PCP of its tag. An untagged frame takes the PVID and
the default priority of its port. The VID is matched against the 16 entries
of the VLAN table. The lowest matching valid entry gives the VLAN index (its
number) and the member set, and a VID that matches no entry drops the frame.

The traffic class is the frame's priority, or the internal priority value of
its stream where the stream sets one. dec_cut is set for classes 6 and 7.

.. table:: Port states

   ==========  =======================  =========  ====================
   State       Frames received          Learning   Egress port
   ==========  =======================  =========  ====================
   disabled    dropped                  no         never
   blocking    dropped                  no         never
   learning    dropped                  yes        never
   forwarding  forwarded                yes        yes
   ==========  =======================  =========  ====================

All ports reset to forwarding with PVID 1 and default priority 0, and VLAN
entry 0 resets to VID 1 with all six ports as members. Reserved group
addresses get no special treatment, and the host filters them with static
entries whose port map is 0.

Filtering
---------

A lookup hit on a unicast destination gives the entry's port map. A group
destination (bit 40 of the DA set) uses an entry only if it is static. Every
other frame is flooded to the member set of its VLAN.

Ingress filtering drops the frame unless its VID is in the table, its source
port is a member of the VLAN and the source port is in forwarding state.
Egress filtering keeps the ports of the forward set that are members of the
VLAN and in forwarding state, and removes the source port. The PSFP verdict
then may drop the frame.

Filtering database
==================

The FDB has 512 entries in two ways of 256 sets. Each entry is 64 bits, held
in one word of each of the two SRAMs of its way. Way 0 lies in FDB0 and FDB1
(instances ``u_fdb0`` and ``u_fdb1`` of fdb) and way 1 in FDB2 and FDB3
(``u_fdb2`` and ``u_fdb3``).

.. table:: FDB entry

   =======  ==============  ==================================
   Bits     Field           SRAM
   =======  ==============  ==================================
   47:0     MAC address     31:0 in FDB0 or FDB2, 47:32 in
                            bits 15:0 of FDB1 or FDB3
   51:48    VLAN index      FDB1 or FDB3, bits 19:16
   57:52    port map        FDB1 or FDB3, bits 25:20
   63:58    stream handle   FDB1 or FDB3, bits 31:26
   =======  ==============  ==================================

The valid, static and age flags of the 512 entries are flops in fdb. An
entry is written in one cycle into both SRAMs of its way.

Hashes
------

The key is the 52-bit value {VLAN index, MAC address}. Each way has its own
hash of the key, which gives its set. Both hashes are linear, so each set is
the XOR of a part from the address and a part from the VLAN index.

* Way 0 takes the exclusive OR of the six address bytes and the VLAN index
  (in the low four bits).
* Way 1 takes the CRC-8 of the key with the polynomial x^8 + x^4 + x^3 + x^2 + 1
  (0x1D), an initial value of 0 and no final inversion, fed from key bit 51
  down to bit 0.

Together the two hashes have rank 16, so the keys that share a way 0 set
spread evenly over the way 1 sets. Three stations in VLAN index 0 that share
way 0 set 3 are all learned:

.. table:: Three stations on one way 0 set

   =================  ===========  ===========  ===========================
   Station            Way 0 set    Way 1 set    Learned into
   =================  ===========  ===========  ===========================
   02:00:00:00:00:01  3            145          way 0, set 3
   02:00:00:00:01:00  3            192          way 1, set 192
   02:00:00:01:00:00  3            3            way 1, set 3
   =================  ===========  ===========  ===========================

A fourth station whose way 0 set is 3 and whose way 1 set is also taken is
not learned until one of the two entries goes.

Lookup against learning, aging and commands
-------------------------------------------

Learns, aging steps and host commands go through one sequencer, one at a
time. It hashes the key into its own address registers, reads both ways,
compares, and writes at most one way. The SRAM inputs are flops, so every
access is claimed a cycle ahead. The sequencer claims one only in a cycle
without a pop, and otherwise waits.

The flags that a lookup compares are sampled in its SRAM read cycle (cycle
2) and captured with the data. The sequencer changes an entry's flags at the
edge after the SRAM write of that entry, so a lookup that reads the old data
also sees the old flags, and one that reads the new data sees the new flags.
A delete or an aging step changes only flags, and the lookup sees the entry
either as it was or as removed. A lookup can therefore never match a
half-written entry, and every decision uses one entry as it was at one
instant.

Learning
--------

The header stage keeps a context for each port: the SA of the frame (taken
at the pop), its VLAN index, its stream, its verdict and whether it may be
learned. A frame may be learned when its source port is in learning or
forwarding state and a member of the VLAN, the VID is known, and the SA is a
unicast address. At end_valid with end_good, such a frame is queued for
learning with its port, and the learns of the six ports are taken in
round-robin order. CONTROL[0] of the fdb registers turns learning off.

.. table:: Learning

   ===============================================  ====================================
   Set contents                                     Action
   ===============================================  ====================================
   static entry for the key                         none
   dynamic entry for the key, same port             age flag set
   dynamic entry for the key, other port            port map changed, age flag set, the
                                                    stream handle kept
   no entry, a way free                             new dynamic entry in the free way
                                                    (way 0 first), stream handle 63
   no entry, both ways taken                        none, LEARN_FULL counts it
   ===============================================  ====================================

A learn holds the sequencer for nine cycles when it writes and six when it
does not, plus one cycle for every lookup that it waits for. learn_done is
registered, so the learn ends for the header stage one cycle after the
sequencer is free.

Aging
-----

A prescaler divides the core clock by 65,536 and AGE_PERIOD counts these
units. At the end of every period an aging step removes every dynamic entry
whose age flag is 0 and then clears all age flags. A learn sets the flag
again. A station is therefore removed between one and two periods after its
last frame. The reset value of 190,735 units is 150 s, so a silent station is
removed after 150 to 300 s. Static entries never age, and a period of 0 stops
aging.

Host commands
-------------

The host writes, reads and deletes entries through commands of the fdb
registers. A write of an existing key overwrites its entry in place. A write
of a new key takes a free way of its two sets, way 0 first. A static write
into two taken sets replaces a dynamic entry, the one in way 0 if both are
dynamic, and a dynamic write into two taken sets is refused with status 2.
The register section gives the commands and the order of requests.

Per-stream filtering and policing
=================================

The stream handle of the entry that forwards a frame selects its stream. A
handle of 63 or of NUM_STREAMS or more means no stream, as does a flood. A
frame without a stream passes with a maximum SDU of 1522.

Each stream has, in flops, a maximum SDU, a gate, an optional internal
priority value, a token-bucket meter (rate, burst size, token count and
enable) and two counters. The reset values give a stream that passes every
frame with a maximum SDU of 1522.

Verdict
-------

The verdict applies to every frame whose forward set is not empty after
egress filtering. In cycle 3 psfp reads the gate, meter, maximum SDU and
internal priority value of the stream handle in each way's captured entry,
and in cycle 4 it keeps the one of the way whose entry forwards the frame.
The frame is dropped when its stream's gate is
closed, or when the meter is enabled and the token count is negative. The
meter is color-blind, and a frame passes on any count of 0 or more. The
maximum SDU goes out on dec_max_sdu, and rx_port makes a frame bad when it
grows past it.

Meter
-----

Tokens are counted in 1/256 byte. A round of 64 core cycles has one slot per
cycle. Slot s refills stream s, adding its rate and saturating at its burst
size. The slots from NUM_STREAMS to 62 serve frame ends, one per slot, and
slot 63 stays empty. An update registers its stream in its slot, reads the
stream's values in the next cycle and writes the result at the end of the
cycle after. A frame end waits while an update of the same stream is in its
read cycle, so an update never reads a token count that is about to change.
A host write of the psfp registers lands at the end of the cycle after its
access and waits while an update of its stream would be between its read and
its write then, so it never meets a refill or a charge.

A frame end is charged through the per-port context. The header stage takes
the ends of its ports in round-robin order once their decision is made and
hands them to psfp one at a time. For a frame that reached the verdict:

* a frame that the verdict dropped counts as dropped;
* a frame longer than the stream's maximum SDU (end_bytes) counts as dropped.
  end_bytes saturates at 2047, so a frame of more than 2047 bytes is charged
  as 2047 bytes and, under a maximum SDU of 2047, counts as passed although
  rx_port drops it;
* every other frame counts as passed and, with the meter enabled, its length
  is subtracted from the token count.

A frame is charged whatever its FCS, because its bytes used the link.

Timing
======

Each cycle of the pipeline is one register-to-register path, built for the
core cycle of 12.0 ns at the slow corner. The receive ports sit in the south
band up to 2.7 mm from the header stage, so every path from them ends in a
flop after at most a few gates (hdr_valid and hdr_tag into the held requests
and their classification, hdr_da into the cycle 0 registers), and the only
path back is hdr_pop, one AND gate from hdr_valid.

The long paths inside the units are:

* cycle 0, from the VID through the 16 VLAN comparators, the VLAN index and
  the final hash XOR into the SRAM input flops;
* cycle 3, from the capture flops through the 52-bit compare of each way and
  the flood choice into the cycle 4 registers, and through the sequencer's
  decision into learn_done;
* the psfp read cycle, from the registered stream through the stream
  multiplexers, the counter increments and the length compare into the
  update registers and their per-stream load enables.

SRAM read data arrives after the falling edge, so nothing but the capture
flops sits after the data pins. The SRAM address, enable and write pins are
driven by flops beside the SRAMs, and the sequencer's key, hash and write data
come from flops. The register bus from the csr passes one register stage at
the header_stage inputs. psfp reads its registers through a second stage and
writes them one cycle after the access, because the stream multiplexers and
the per-stream decoders are wide.

The first placement of the whole block, with estimated wires at
ss_100C_1v60, failed on paths of 24 to 33 logic levels from hdr_valid through
the round-robin choice, the port multiplexers and the hash, and inside the
psfp update and the FDB sequencer. Each unit was then synthesized alone with
the flow's mapping and timed at 12.0 ns with 0.36 ns of uncertainty, 5% late
derate and 2.0 ns of input and output delay.

.. table:: Units alone, 24 streams, before and after the pipeline change

   =============================================  ================  ================
   Path                                           Before            After
   =============================================  ================  ================
   hdr_valid to the cycle 0 hash registers        27 levels, +1.06  2 levels, +7.15
                                                                    (to hdr_pop)
   hdr_valid to the VID (s1_vid)                  22 levels, +0.97  8 levels, +6.66
                                                                    (hdr_tag to the
                                                                    held VID)
   psfp counter update into the counters          23 levels, +3.12  4 levels, +10.13
   psfp read cycle into the update registers      24 levels, +4.84  21 levels, +6.36
   FDB compare into state and learn_done          25 levels, +3.59  26 levels, +6.84
   cycle 0 into the SRAM address flops            not registered    26 levels, +6.85
   header_stage worst slack                       +0.97 ns          +4.98 ns
   fdb worst slack                                +3.59 ns          +4.98 ns
   psfp worst slack                               +2.21 ns          +5.76 ns
   header_stage cells                             39,105            36,528
   =============================================  ================  ================

The worst slack of header_stage and fdb is the read data of the FDB SRAMs into
the capture flops, which arrives after the falling edge and is set by the SRAM
model. The cut-through latency stays at 10 cycles, because the choice of the
pop moved before cycle 0. The SRAM model is typical, so the SRAM address setup
is an estimate. Hold, clock trees and the fast corner were not checked.

Size
====

The three units were synthesized alone with yosys (generic mapping to the
sky130_fd_sc_hd typical library, hierarchy kept, no timing constraint). The
figures are estimates for the plan, and placement adds buffers.

.. table:: Synthesized cells

   ===========  ============  ======  ======  ======
   NUM_STREAMS  header_stage  fdb     psfp    total
   ===========  ============  ======  ======  ======
   16           4,530         9,569   7,981   22,080
   24           4,431         9,516   12,087  26,034
   40           4,461         10,035  19,280  33,776
   ===========  ============  ======  ======  ======

The header_stage column counts its own cells without fdb and psfp, and the
fdb column counts each SRAM as one cell. The flops are 6,677 at 24 streams,
of which 1,536 are the FDB flags and 138 belong to each stream, so a stream
costs about 490 cells. The synthesis of the timing estimate, with the slow
library, buffering and sizing, gives 39,234 cells at 24 streams, about one
and a half times the figure above.

Verification
============

The unit testbench in tests/unit/decision drives the header, frame end and
register ports of header_stage with the PDK's SRAM and clock gate models,
and checks:

* reset values, unmapped addresses, cfg_err and the answer time of a
  register access;
* the pop-to-decision timing in every decision, no pop in the two cycles
  after hdr_valid, and a burst from all six ports served in round-robin order
  one per cycle;
* flooding, learning, unicast, station moves, bad frames and group sources;
* three stations on one way 0 set, a learn into a full set, a static entry
  that replaces a dynamic one, refused writes, read by index and delete;
* aging removal, refresh, static entries and aging off;
* VLAN classification, ingress and egress filtering, group addresses;
* the four port states;
* the stream gate, internal priority value, maximum SDU, meter drop, refill
  and saturation, and exact token accounting for pairs of frame ends placed
  around the refill slot of their stream;
* lookups in back-to-back cycles while the sequencer learns and host writes
  run, with every decision checked;
* lookups while a deleted place is written again with the same key and a
  new port map, where no decision may use the old map.

``tests/unit/decision/run.sh`` runs it for 24, 16 and 40 streams (STREAMS
selects others) and exits non-zero on any failure. The reset is held from
time zero without an edge. Static timing, scan and the
four-state behaviour after reset are not covered by it.
