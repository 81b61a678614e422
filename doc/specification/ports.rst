==========
Port units
==========

Each of the six MII ports has a receiver (``mii_rx``) on its receive clock and
a transmitter (``mii_tx``) on its transmit clock. Each is joined to the core by
an ``async_fifo`` of eight 37-bit entries, so that the core sees a port as a
stream of 32-bit words with flags. Only the FIFO and the abort level of
mii_tx cross a clock boundary. The pass-through registers
(``pass_through``) are described at the end because they share nothing with
the ports but their place in the port band.

Receive
=======

.. table:: mii_rx ports

   ============  =====  =========  ==================================================
   Port          Width  Direction  Function
   ============  =====  =========  ==================================================
   clk           1      in         receive clock of the port (rxN after its clock mux)
   rst_n         1      in         receive reset, released in the receive domain
   scan_en       1      in         forces the clock gate open
   rxd           4      in         MII receive data
   rx_dv         1      in         MII receive data valid
   rx_er         1      in         MII receive error
   fifo_write    1      out        writes fifo_wdata into the receive FIFO
   fifo_wdata    37     out        FIFO entry
   fifo_free     4      in         free entries seen by the write side (0 to 8)
   alive_toggle  1      out        toggles on every rising edge of clk, 0 in reset
   ============  =====  =========  ==================================================

rxd, rx_dv and rx_er are registered at the input, and all decisions are made
on the registered values. A frame begins when rx_dv rises with rxd equal to
0x5. The preamble may be of any length of 0x5 nibbles and must end with the
SFD nibble pair 0x5, 0xD. Any other nibble before the SFD, or the fall of rx_dv,
discards the frame without a write, and the receiver then waits for rx_dv to
fall.

After the SFD, nibbles are assembled into words with the low nibble of a byte
first, so byte k of the frame lands in word k/4 at bits [8(k mod 4)+7 :
8(k mod 4)]. The assembly register loads through a ``clock_gate`` that is
enabled only for a data nibble. A full word is written into the FIFO when the
next nibble shows that the frame goes on, or as the last entry when rx_dv
falls. A frame that ends inside a word writes that partial word as its last
entry, with the number of valid bytes in the count field.

A CRC-32 register (IEEE 802.3, reflected, preset to all ones) runs over every
data nibble, the FCS included. The FCS is good when the register holds
0xDEBB20E3 at the end of the frame, which is the bit-reversed form of the
residue 0xC704DD7B. The receiver never removes the FCS. It is carried as the
last four data bytes.

The last entry of a frame carries the error flag when any of the following
holds.

.. table:: Receive frame status

   ===============  ==========================================================
   Condition        Rule
   ===============  ==========================================================
   bad FCS          the CRC register differs from 0xDEBB20E3
   receive error    rx_er was high with rx_dv in the preamble or the data
   odd length       the frame ended after an odd number of data nibbles
   runt             fewer than 64 bytes, FCS included
   dropped words    a word of the frame could not be written
   ===============  ==========================================================

The receiver writes a word that is not the last only while fifo_free is at
least 2. Once a word has been dropped, every further word of the frame is
dropped too, and the frame still ends with a last entry that carries the error
flag. A frame whose first word cannot be written is dropped whole, and nothing
of it is written. Such a frame is not counted, because no entry reaches the
core. rx_er outside a frame (rx_dv low) is ignored.

Transmit
========

.. table:: mii_tx ports

   ============  =====  =========  ==================================================
   Port          Width  Direction  Function
   ============  =====  =========  ==================================================
   clk           1      in         transmit clock of the port (txN after its clock mux)
   rst_n         1      in         transmit reset, released in the transmit domain
   scan_en       1      in         forces the clock gate open
   txd           4      out        MII transmit data, from a flop
   tx_en         1      out        MII transmit enable, from a flop
   fifo_read     1      out        pops the head entry of the transmit FIFO
   fifo_valid    1      in         the transmit FIFO is not empty
   fifo_rdata    37     in         head entry of the transmit FIFO
   abort         1      in         abort level from the core, synchronized inside
   abort_ack     1      out        the abort is done, registered
   alive_toggle  1      out        toggles on every rising edge of clk, 0 in reset
   ============  =====  =========  ==================================================

Between frames the transmitter pops the head entry into its word register when
it is a first entry. It starts the frame once that word is a last entry or a
second entry is waiting, so the core is always at least one word ahead of the
wire. It then sends seven 0x55 bytes and the SFD 0xD5, followed by the valid
bytes of each entry, low nibble first. The next entry is popped as the last
nibble of the current word is sent. A good frame carries the FCS that was
received, and the transmitter sends exactly the data bytes and adds nothing.

A CRC-32 register runs over every nibble sent. The frame ends with the raw
register instead of data, which is the complement of the correct FCS of the
bytes sent, in the following cases.

.. table:: Transmit frame endings

   =====================================  ========================================================
   Case                                   Action
   =====================================  ========================================================
   last entry with the error flag         its data is not sent, the FCS follows the previous word
   FIFO empty at the end of a word        underrun, the FCS follows at once
   first entry where a word is expected   the rest of the frame was lost, the FCS follows at once
   abort level high                       the current byte is completed and the FCS follows
   =====================================  ========================================================

tx_en then stays low for at least 24 nibble clocks. When the next frame is already waiting, the gap is exactly 24 nibble
clocks, so the transmitter keeps pace with a receiver at the same rate. Every
entry that is not a first entry is popped and dropped while the transmitter is
between frames, which removes the rest of a frame after an underrun. A first
entry that is also a last entry with the error flag is dropped without sending
anything.

While the synchronized abort level is high, every entry is popped and dropped
as soon as it is valid, and a frame on the wire ends as above. abort_ack rises
once the FIFO is empty and tx_en is low, and falls after the abort level
falls. An abort that arrives during the preamble lets the preamble finish and
ends the frame after the first byte.

A transmit reset drops tx_en at once, so the frame on the wire stops without
an FCS of its own. mii_tx leaves reset in its gap, and tx_en stays low for at
least 24 nibble clocks after the reset ends.

FIFO entry format
=================

Receive and transmit FIFOs carry the same entry.

.. table:: FIFO entry

   =======  =====  =======================================================
   Bits     Name   Meaning
   =======  =====  =======================================================
   [31:0]   data   bytes 4w to 4w+3 of the frame, byte 4w in bits [7:0]
   [33:32]  count  valid bytes minus 1, always 3 except in a last entry
   [34]     first  first word of a frame
   [35]     last   last word of a frame
   [36]     error  receive: the frame is bad. Transmit: abort the frame.
                   Set only with last.
   =======  =====  =======================================================

A frame of one word has first and last in the same entry.

Asynchronous FIFO
=================

.. table:: async_fifo ports (parameter WIDTH, 37 for the ports)

   ========  =====  =========  ==================================================
   Port      Width  Direction  Function
   ========  =====  =========  ==================================================
   wr_clk    1      in         write clock
   wr_rst_n  1      in         write side reset, released in the write domain
   scan_en   1      in         forces the storage clock gates open
   write     1      in         writes wdata, ignored when wr_free is 0
   wdata     WIDTH  in         entry to write
   wr_free   4      out        free entries as seen by the write side, registered
   rd_clk    1      in         read clock
   rd_rst_n  1      in         read side reset, released in the read domain
   read      1      in         pops the head entry, ignored when rd_valid is 0
   rd_valid  1      out        the FIFO is not empty
   rdata     WIDTH  out        head entry, valid with rd_valid
   ========  =====  =========  ==================================================

The FIFO holds eight entries. Each side keeps a 4-bit binary pointer and its
Gray code in flops, and the Gray pointer crosses to the other side through a
``sync_2ff``. The storage is written in the write domain, one ``clock_gate``
for each entry, and read through a multiplexer on the read pointer. wr_free
counts the writes of its own side in the next cycle and the reads of the
other side three or four write clocks late, so it never shows more room than
there is. rd_valid sees a write two or three read clocks after it.

wr_free is 0 while the write side is in reset, and rd_valid is 0 while the
read side is in reset, so neither side accepts a transfer while the logic
behind it is in reset. Each side is reset by its own rst_n. The two sides must
be reset together, because a pointer that returns to zero on one side alone
is not a Gray step. The top therefore resets both sides of a FIFO from the
reset of either domain, each released in its own domain. After a core reset
the core side is released only once the port side has been cleared by the
same reset and released again, because a port side whose clock is stopped
keeps its pointers until the clock returns. The core side would otherwise see
the old write pointer of a receive FIFO as entries, or the old read pointer of
a transmit FIFO as free slots.

Depth and thresholds
--------------------

Eight entries hold 64 nibble clocks (2.56 us, or 213 core cycles) of one port.
On the receive side this covers the wait of receive writes, which have the
lowest priority at the buffer SRAMs. On the transmit side the transmitter
starts with one word in hand and one in the FIFO, and the core fills the FIFO
up to eight entries ahead, which covers the IPG and preamble in which the
transmitter pops nothing.

The receiver keeps the last free entry for the end of a frame. A word that is
not the last is written only while wr_free is at least 2, so after any write
of a frame at least one entry remains. When the core falls behind and words
are dropped, the frame can therefore always be closed with a last entry that
carries the error flag. Without that entry, the next frame's words would
follow the first frame's kept words, and the core would splice two frames into
one that might end with a good FCS.

Pass-through
============

.. table:: pass_through ports

   ======  =====  =========  =============================================
   Port    Width  Direction  Function
   ======  =====  =========  =============================================
   clk     1      in         host clock
   rst_n   1      in         host reset, released in the host domain
   wr_in   128    in         write path from the west edge (pt_wr_in)
   wr_out  128    out        write path to the east edge (pt_wr_out)
   rd_in   128    in         read data from the east edge (pt_rd_in)
   rd_out  128    out        read data to the west edge (pt_rd_out)
   ======  =====  =========  =============================================

Each direction passes two host-clock register stages, so a value at an input
appears at the output exactly two host cycles later. Both stages of both
directions are reset to zero by rst_n.

Verification
============

The unit testbenches are in ``tests/unit/ports`` and run with ``run.sh``
under Verilator, with the kit model of the clock gate cell. The loop
testbench joins mii_rx, a receive FIFO, a core side that moves every entry
across, a transmit FIFO and mii_tx, with a receive clock of 40.0 ns, a core
clock of 12.0 ns and a transmit clock of 40.3 ns. The transmit clock is slow
on purpose, so that the FIFOs fill during long frames. A scoreboard checks
every frame on the wire. A frame with a good FCS must equal, byte for byte,
the next frame sent that is still expected, and a frame expected good must
never be missing or bad.

.. table:: Loop cases

   ==================================  =========================================
   Case                                Expected on the wire
   ==================================  =========================================
   32 frames of 64 to 1522 bytes,      every frame unchanged, preamble and SFD
   every last-word size                correct, gap at least 24 nibble clocks
   12 frames of 64 bytes, 24-nibble    every frame unchanged
   gap
   bad FCS, runt, rx_er, odd length    each frame bad, flagged on its last entry
   no SFD, 1 and 40 preamble nibbles   nothing written, then both frames unchanged
   abort level in mid-frame            frame bad, abort_ack with the FIFO empty
   core side stopped in mid-frame      frame bad (underrun), overflow flagged
   core side stopped for a frame       frame bad, overflow flagged
   receive, core, transmit reset       frame in flight bad, the next frame
   alone in mid-frame                  unchanged (receive: from the first cycle)
   receive, transmit, core clock       frame in flight bad, the next frame
   stopped, restarted at random phase  unchanged
   transmit clock stopped briefly      frame unchanged
   ==================================  =========================================

The FIFO testbench runs random traffic at 12.0 ns against 40.3 ns in both
directions, checks order and that wr_free never exceeds the real free count,
fills the FIFO with the reader stopped (exactly eight entries), and resets
both sides in traffic. The pass-through testbench checks the two-cycle latency
and the reset value. Scan shift and gate-level simulation are not covered by
these testbenches.

A synthesis of each unit alone (Yosys, typical corner library, without scan
and with the low-power cells excluded) gives the sizes below.

.. table:: Standalone synthesis

   ============  =====  =====  ===========  ================
   Unit          Cells  Flops  Clock gates  Area (um2)
   ============  =====  =====  ===========  ================
   mii_rx        313    88     1            3,822
   mii_tx        325    84     1            3,453
   async_fifo    517    330    8            9,505
   pass_through  512    512    0            12,812
   ============  =====  =====  ===========  ================
