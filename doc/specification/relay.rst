==============
Relay datapath
==============

The relay datapath carries every frame from a receive FIFO into the shared
buffer and from the buffer into one or more transmit FIFOs. It consists of six
``rx_port`` units, one ``queue_manager`` and six ``tx_port`` units, all on the
core clock. rx_port writes each frame into buffer cells as its words arrive
and presents the frame's header to the header stage. queue_manager owns the
buffer SRAMs, the cells, the queues and the start arbiters. tx_port reads a
frame from the buffer, behind the receiver when the frame is cut through, and
writes the transmit FIFO.

Buffer
======

The buffer holds 128 cells of 16 words in four ``sram_512x32`` macros, BUF0
to BUF3 (instances ``u_buf0`` to ``u_buf3`` of queue_manager). Word w of a
frame lies in cell w/16 of the frame's cell list. Within cell c, word w is
stored in SRAM (w mod 4) at address 4c + (w mod 16)/4, so consecutive words of
a frame go to consecutive SRAMs and one cell occupies four rows of each SRAM.

Every SRAM access is registered in flops that drive the macro pins, and read
data is captured in 32 flops per SRAM at the rising edge after the data has
appeared. These capture flops are placed beside the macro, because the data
arrives only after the falling edge. A read granted in cycle n therefore
reaches the macro pins in cycle n+1 and is available to the transmit ports
from the capture flops in cycle n+3. The grants are registered together with
the macro pins, so the requesting port sees its grant in cycle n+1. The
capture flops and the write data flops load through clock gates.

Receive
=======

rx_port pops words 0 to 2 of a frame into header registers and waits until
word 3 is at the head of its receive FIFO. Word 3 gives the class used to
admit the first cell: the PCP of a tagged frame (TPID 0x8100), class 0 for an
untagged frame. rx_port then asks queue_manager for the frame's first cell,
writes words 0 to 2 into it and raises hdr_valid with word 3 on hdr_tag. A
frame that ends before word 3, or whose first cell is refused, is dropped
here and never presented. queue_manager grants the first cell of a new frame
only after it has finished the previous frame of the same port (decision
taken, end processed and copies queued), which takes a few cycles after that
frame's end. Every presented frame must therefore receive exactly one
decision.

hdr_pop pops word 3 into the buffer. Every later word is written as it
arrives, at most one word every two cycles, and a new cell is taken and
linked to the previous one whenever the word number reaches a multiple of 16.
Cells after the first are admitted with the class of the decision. rx_port
counts the bytes of the frame and takes dec_max_sdu and dec_class from the
decision for its port (dec_port equal to its own number). The last word is
written only once that decision has arrived, so that its length can be
judged.

A frame turns bad when:

* the receive port goes down;
* its byte count exceeds dec_max_sdu, which is checked one cycle after each
  word;
* a cell is refused;
* its last entry carries the error flag;
* a first entry arrives before its last entry.

A frame that turns bad before its last word ends there. rx_port writes no
further word and discards FIFO entries up to the next first entry. When a
frame ends, end_valid is asserted for one cycle, one cycle after rx_port sees
the grant for its last word or after the frame turned bad, with end_good and
end_bytes (the byte count, FCS included, saturating at 2047). rxq_words gives
the number of words of the open frame written so far, and is valid for
cut-through transmitters until the frame ends.

Admission and caps
==================

Cells are handed out from a free set of 128 cells through a registered
candidate, so one cell can be granted every three cycles. The grant or refusal
reaches rx_port one cycle after the arbitration. A receive port that goes
down while it waits for its first cell withdraws the request and drops the
frame only when no answer can still arrive. A request of
classes 0 to 5 is granted only while more than 12 cells are free. Classes 6
and 7 may take the last 12 cells. A refused first cell drops the frame before
presentation, and a refused later cell ends the frame bad.

Each egress port has a cap on the cells of its queued frames (CAP_PORT in the
register table, 64 after reset). A frame is queued for a port only while the
queued cells of that port plus the cells of the frame stay within the cap.
The cap counts frames from enqueue to the start of their transmission, and a
flooded frame counts at every port that queues it.

Queues and references
=====================

queue_manager keeps one record per receive port for the open frame: its head
and last cell, the class and ports of its decision, the ports that took it by
cut-through, and its end status. Every frame starts with a reference count of
7, one for the receiver and one for each port that might take it. The count
is held per head cell. A cut-through grant or an enqueue hands a reference to
a transmit port, which returns it when it has finished the frame or dropped
it. When the frame has ended and been queued for every port of its decision
that had room, the receiver returns its own reference together with all
references that were not handed out. The count can therefore reach zero only
after the receiver is done. At zero, the cells are walked along their links
and returned to the free set, one per cycle. Returns wait while a walk is in
progress.

There are 48 queues, one for each class of each egress port, built from a
shared pool of 64 descriptors. A descriptor holds the head cell and length of
a frame and the next descriptor of its queue. 64 descriptors allow one port to
queue its full default cap of single-cell frames. A good frame is queued at
its end for every port of its decision that did not take it by cut-through
and is up. When no descriptor is free, or the cap would be exceeded, the frame
is not queued for that port and ev_drop_buffer of that port is asserted for
one cycle. A bad frame is queued nowhere.

One queue engine performs every queue operation, each in four cycles, in
this order: the dequeue of a granted start, the removal of a frame from a port
that is down, and the enqueue of a finished frame. queue_nonempty gives the
state of each queue (index 8p + c for port p and class c).

Start arbiters
==============

Each egress port has one start arbiter. In cycle 5 of a frame (the cycle in
which dec_valid is seen) it takes the header stage's cut-through request and
tx_select's selection (sel_valid, sel_class) together. A cut-through request
for port p is granted when:

* dec_cut is 1 and dec_egress includes p;
* the frame's receiver has not yet ended it;
* port p is up, not emptying its queues, and has no frame in progress, no
  granted start and no pending dequeue;
* gate_ok is 1 for port p and dec_class;
* no queue of port p at dec_class or above holds a frame;
* stop_req is 0.

A selection is granted under the same port conditions when no cut-through
request is granted for that port and the selected queue holds a frame. A grant
marks the port busy from the next cycle, so a decision in the following cycle
sees it and two frames are never started on one port. When both requests
meet, the cut-through frame starts and the queued frame stays queued.
port_busy tells tx_select which ports cannot start a frame.

Buffer arbiter
==============

Each SRAM serves one access per cycle, chosen in this order:

#. the read of word 0 of a newly granted cut-through frame;
#. other reads of cut-through frames;
#. reads of store-and-forward frames;
#. receive writes.

Within one level the lowest port number wins. Grants are registered, and a
port sees its grant in the cycle after the arbitration. A request that is
still raised in that cycle is left out of the arbitration. A read is granted
to every transmit port that asks for the winning address of that SRAM in that
cycle, and all of them take the same captured word. The header stage decides
at most one frame per cycle, so two word-0 reads never compete, and a flooded
frame costs one read per word however many ports it goes to. Receive writes
wait in rx_port, and the receive FIFO absorbs the wait.

Transmit
========

A started tx_port reads its frame word by word, following the cell links. It
asks for a link at each cell boundary. The link grant comes in the next cycle
and the link one cycle after the grant. The cell walk has its own read of the
link table and does not delay a link request. A read is requested only while
the transmit FIFO has more free entries than the port has reads in flight (an
unanswered request included), plus one for a write in the previous cycle.
After the word-0 read, which is requested in the start cycle, a port requests
at most one new read every three cycles, and a receive port writes at most one
word every two cycles. Each captured word is written with first, last and
count set from the frame position and length.

A store-and-forward frame is known to be good and its length comes with the
start. A cut-through frame follows its receiver. Word w, other than the last,
is read only once rxq_words of the receiver exceeds w+2, that is once word w+2
has been written, or once the frame has ended good. When the frame ends bad,
the port stops reading, writes the words already in flight and then one abort
entry (last and error, no data). rxq_words and end_valid change in the same
cycle, so of a frame of n words that fails its FCS at most n-3 words are
sent. The frame leaves at least nine bytes short, without its FCS, and mii_tx
ends it with an inverted FCS. A frame of which no word was written
before it turned bad leaves nothing in the FIFO. After the last entry the port
returns its reference and is idle again.

The next frame can be started as soon as the port is idle, while up to eight
entries of the previous frame are still in the transmit FIFO. For the gate
check of tx_select, the port counts in words_ahead the 4-byte words that are
still ahead of a new frame on the wire: the entries that fifo_free shows as
taken, one word for mii_tx (counted whether or not it holds one), the write
of the current cycle and an abort entry decided in the current cycle. The
write and the abort entry are included because
fifo_free shows a write only in the next cycle and words_ahead is registered,
while the gate check is made for a start two cycles later. The FIFO and
mii_tx hold at most nine entries, so the start of a frame is past on the wire
once ten data entries have been written from it on. Until then the frame's
preamble and the interframe gap before it may still be ahead, and the port
adds five words for it. This holds for every frame whose first word is among
the last ten data entries written, so a run of short frames (a cut-through
copy cut after a few words) is counted with each of its gaps. words_ahead is
therefore at most 61 (nine entries, the write, the abort entry and ten
starts).

Cut-through timing
==================

The cycles below count from the pop of the C-TAG word (cycle 0) and are the
cycles as built, so a cut-through frame takes 10 cycles counted with both
ends. The unit testbench measures word 0 in the transmit FIFO in cycle 9 for
a unicast frame, for a frame flooded to five idle ports and for a
frame whose word-0 read meets reads of five other ports refilling from BUF0 in
the same cycle, with the cut-through port last in port order.

.. table:: Cut-through cycles

   =====  ==================================================================
   Cycle  Work
   =====  ==================================================================
   0      hdr_pop, rx_port pops word 3
   1-4    header stage, decision registered at the end of cycle 4
   5      dec_valid seen, start arbiter grants, start registered
   6      tx_port sees the start and requests word 0, buffer arbiter grants,
          SRAM pins and grant registered
   7      address at the macro pins, sampled at the end of the cycle, tx_port
          sees the grant
   8      read data after the falling edge, captured at the end of the cycle
   9      word 0 written into the transmit FIFO of every granted port
   =====  ==================================================================

The bound holds for a port that is idle with room in its transmit FIFO. A port
whose FIFO is still full with the end of its previous frame starts the
cut-through frame when an entry frees.

Port down and return
====================

A port is down while its clock detector has seen no change of the
synchronized alive_toggle for 16 core cycles, or while its synchronized reset
indication (port_rst_n) is low. The reset indication covers a reset pulse
that is too short for the detector. It comes from a core flop, so it changes
only at a core clock edge. It falls at the second or third edge after the
reset pin falls and rises at the fourth or fifth edge after the pin rises.
Both detectors start as down after a core reset, so a port is used only once
its clock has been seen. The synchronizer behind the alive flop leaves a core
reset at 0, so a detector counts changes only from the third core cycle after
the reset, when both compared samples come from the flop. A port whose clock
stopped with its alive flop at 1 then stays down.

A port reset clears the alive flop without a clock edge, which is no clock
seen. Each detector is therefore also reset by a reset_stage of its own
(u_rx_monitor_reset, u_tx_monitor_reset), cleared by the core reset or by the
port's reset indication and released at the core edge after both are high,
so five or six core edges after the port reset pin rises. The change that the
port reset makes is counted at the third core edge after the pin falls at the
earliest. The indication falls at the second or third edge and clears the
detector just after it, and port_up and the transmit link state also need the
indication, so no core edge sees the port up. The detector leaves reset with its synchronizer at
0, as after a core reset, and the alive flop stays 0 until the port's clock
runs, so a port reset during a clock stop leaves the port down until the
clock returns. In test mode the stage passes the core reset pin and the port
reset pin, like the other stages.

A receive port that goes down ends its open frame bad, which cuts every
cut-through copy short and drops every stored copy. It then discards FIFO
entries until its port is up and a first entry is at the head of the FIFO. A
frame already presented stays presented until hdr_pop and ends bad at the pop.

A transmit port that goes down raises abort to mii_tx as a level and stops
writing its FIFO from the cycle in which abort rises. FIFO writes are gated by
the registered link state, so one more entry can be written in the cycle after
the port is seen down. It returns the reference of its frame, queue_manager
empties its queues and returns their references, and new frames are not queued
for it. The port counts as idle for the core stop. abort stays high until the
clock is seen again, the reset indication is high and the synchronized
abort_ack is 1. The port then lowers abort and comes back up once abort_ack
has fallen, so that no new entry meets a late abort. In the unit testbench the
port is up 12 cycles after its clock returns, and a frame sent 300 cycles
after the return is forwarded.

Core stop
=========

While stop_req is 1, rx_port takes no new first entry and the start arbiters
grant nothing. Frames already being received or sent finish, and a start
granted before stop_req still takes place. rx_port reports idle between
frames, which includes discarding the rest of a bad frame. tx_port reports
idle with no frame in progress or while its port is down. Queued frames stay
in the buffer and are sent after stop_req falls.

Interfaces
==========

Port p of a flattened bus occupies bits [p*W +: W]. The external ports are
those of the unit contract of the core. The ports named ``rxq_`` and ``txq_``
join the three units.

.. table:: rx_port ports (parameter PORT, 0 to 5)

   ================  =====  =========  ==================================================
   Port              Width  Direction  Function
   ================  =====  =========  ==================================================
   clk, rst_n        1      in         core clock and unit reset
   scan_en           1      in         forces the clock gates open
   fifo_valid        1      in         receive FIFO not empty
   fifo_rdata        37     in         receive FIFO head entry
   fifo_read         1      out        pops the head entry
   alive_toggle      1      in         raw toggle of the receive clock
   port_rst_n        1      in         receive reset indication, low while in reset,
                                       from a core flop
   monitor_rst_n     1      in         reset of the clock detector: the unit reset or
                                       the reset indication, from u_rx_monitor_reset
   port_up           1      out        receive port up
   stop_req          1      in         core stop requested
   idle              1      out        between frames
   hdr_valid         1      out        header held and word 3 at the FIFO head
   hdr_da, hdr_sa    48     out        destination and source address
   hdr_tag           32     out        word 3
   hdr_pop           1      in         pops word 3 (cycle 0)
   end_valid         1      out        one-cycle frame end
   end_good          1      out        frame good
   end_bytes         11     out        frame length in bytes, saturating at 2047
   dec_valid         1      in         decision valid
   dec_port          3      in         receive port of the decision
   dec_class         3      in         class of the decision
   dec_max_sdu       11     in         length limit of the decision
   ev_rx_good        1      out        one cycle per good frame
   ev_rx_bad         1      out        one cycle per bad or dropped frame
   rxq_alloc_req     1      out        cell request
   rxq_alloc_first   1      out        request is for the first cell of a frame
   rxq_alloc_class   3      out        class for admission
   rxq_alloc_grant   1      in         cell granted on rxq_alloc_cell, one cycle
                                       after arbitration
   rxq_alloc_refuse  1      in         cell refused, one cycle after arbitration
   rxq_alloc_cell    7      in         granted cell, shared by all receive ports
   rxq_write_req     1      out        buffer write request
   rxq_write_cell    7      out        cell of the write
   rxq_write_index   4      out        word within the cell
   rxq_write_data    32     out        word to write
   rxq_write_grant   1      in         write request of the previous cycle granted
   rxq_words         10     out        words of the open frame in the buffer
   ================  =====  =========  ==================================================

.. table:: tx_port ports

   =================  =====  =========  =================================================
   Port               Width  Direction  Function
   =================  =====  =========  =================================================
   clk, rst_n         1      in         core clock and unit reset
   scan_en            1      in         unused, kept for the common unit ports
   fifo_write         1      out        writes fifo_wdata into the transmit FIFO
   fifo_wdata         37     out        transmit FIFO entry
   fifo_free          4      in         free entries seen by the core side
   alive_toggle       1      in         raw toggle of the transmit clock
   abort              1      out        level to mii_tx while the port is down
   abort_ack          1      in         raw acknowledge from mii_tx
   port_rst_n         1      in         transmit reset indication, low while in reset,
                                        from a core flop
   monitor_rst_n      1      in         reset of the clock detector: the unit reset or
                                        the reset indication, from u_tx_monitor_reset
   port_up            1      out        transmit port up
   idle               1      out        no frame in progress, or port down
   ev_tx_frame        1      out        one cycle per frame sent in full
   ev_tx_abort        1      out        one cycle per frame cut short or dropped
   words_ahead        6      out        words still ahead of a new frame on the wire
                                        (registered)
   rx_words           60     in         rxq_words of the six receive ports
   rx_end_valid       6      in         end_valid of the six receive ports
   rx_end_good        6      in         end_good of the six receive ports
   rx_end_bytes       66     in         end_bytes of the six receive ports
   txq_start          1      in         one-cycle start
   txq_start_cut      1      in         the start is a cut-through grant
   txq_start_cell     7      in         head cell of the frame
   txq_start_source   3      in         receive port of a cut-through frame
   txq_start_bytes    11     in         length of a store-and-forward frame
   txq_active         1      out        frame in progress or reference not yet returned
   txq_read_req       1      out        buffer read request
   txq_read_first     1      out        request is word 0 of a cut-through frame
   txq_read_cut       1      out        request is for a cut-through frame
   txq_read_cell      7      out        cell of the read
   txq_read_index     4      out        word within the cell
   txq_read_grant     1      in         read request of the previous cycle granted
   txq_read_data      128    in         capture flops, BUF s in bits [s*32 +: 32]
   txq_link_req       1      out        link request for txq_link_cell
   txq_link_cell      7      out        cell whose successor is wanted
   txq_link_grant     1      in         link request of the previous cycle granted,
                                        answer in the next cycle
   txq_link_next      7      in         successor cell, shared by all transmit ports
   txq_release_req    1      out        returns one reference of txq_release_cell
   txq_release_cell   7      out        head cell of the finished frame
   txq_release_grant  1      in         reference taken in this cycle
   =================  =====  =========  =================================================

A granted read returns its word in txq_read_data two cycles after the port
sees its grant.

.. table:: queue_manager ports

   =================  =====  =========  =================================================
   Port               Width  Direction  Function
   =================  =====  =========  =================================================
   clk, rst_n         1      in         core clock and unit reset
   scan_en            1      in         forces the clock gates open
   stop_req           1      in         core stop requested, no new start
   dec_valid          1      in         decision valid (cycle 5)
   dec_port           3      in         receive port of the decision
   dec_egress         6      in         egress ports, 0 for a drop
   dec_class          3      in         class of the frame
   dec_cut            1      in         frame may be cut through
   queue_nonempty     48     out        queue of port p and class c holds a frame (8p + c)
   port_busy          6      out        port cannot start a frame
   sel_valid          6      in         selection of tx_select
   sel_class          18     in         selected class of each port
   gate_ok            48     in         gate open with time for the class (8p + c)
   ev_drop_buffer     6      out        frame lost to buffer limits, see below
   cfg_addr           16     in         register byte address
   cfg_wdata          32     in         register write data
   cfg_write          1      in         access is a write
   cfg_req            1      in         access request, held until cfg_ack
   cfg_ack            1      out        one-cycle answer
   cfg_err            1      out        access refused, with cfg_ack
   cfg_rdata          32     out        read data, with cfg_ack
   rxq_*              6 x    in, out    receive port side, flattened (see rx_port)
   rx_end_valid       6      in         end_valid of the receive ports
   rx_end_good        6      in         end_good of the receive ports
   rx_end_bytes       66     in         end_bytes of the receive ports
   tx_port_up         6      in         port_up of the transmit ports
   txq_*              6 x    in, out    transmit port side, flattened (see tx_port)
   =================  =====  =========  =================================================

ev_drop_buffer of a port is asserted for one cycle when a cell is refused to
its receiver, or when a good frame cannot be queued for it for lack of a
descriptor or room under its cap. Two such events of one port in the same
cycle give one pulse.

The queue manager holds about 4,900 flops. The cells take 1,536 of them
(link, link valid, reference count and free bit for each of 128 cells), the
descriptors 1,536 (64 of 24 bits), the queue heads and tails 624, and the
capture and write data flops of the SRAMs 256.
