=============
Control units
=============

Four units carry the time base, the gate control lists, transmission
selection, the register port and the core stop handshake. ``tx_select`` runs
on the core clock and keeps the time and the six gate control lists.
``reg_port`` runs on the host clock and answers the register port. ``csr`` is
the core half of the register crossing and keeps the status and event
counters. ``clock_stop`` carries the stop request into the core and its
acknowledge back to the host.

Time and gate control lists
===========================

.. table:: tx_select ports

   ==============  =====  =========  =====================================================
   Port            Width  Direction  Function
   ==============  =====  =========  =====================================================
   clk             1      in         core clock
   rst_n           1      in         core reset of the unit
   scan_en         1      in         forces the clock gates open
   queue_nonempty  48     in         bit 8p+c set while queue c of port p holds a frame
   port_busy       6      in         port has a frame in transmission or starting
   words_ahead     36     in         words of the previous frames still ahead on the wire,
                                     bits [6p+5:6p] for port p (see tx_port)
   sel_valid       6      out        port has a class to start (registered)
   sel_class       18     out        class to start, bits [3p+2:3p] for port p (registered)
   gate_ok         48     out        bit 8p+c set while class c of port p may start a frame
                                     (registered)
   cfg_addr        16     in         register bus address, full register port address
   cfg_wdata       32     in         register bus write data
   cfg_write       1      in         register bus write
   cfg_req         1      in         register bus request, held until cfg_ack
   cfg_ack         1      out        one-cycle answer
   cfg_err         1      out        access refused, valid with cfg_ack
   cfg_rdata       32     out        read data, valid with cfg_ack
   ==============  =====  =========  =====================================================

The time is a 64-bit count of nanoseconds with a 16-bit binary fraction. In
every core cycle the increment register (TIME_INCREMENT) is added to it. The
increment is 12 ns after reset, which matches the 12.0 ns core clock. The host
can set the time and trim the increment in steps of 1/65536 ns to follow an
external time source. The integer amount added in a cycle is the clock step,
which is 12 ns or 13 ns for an increment of 12.5 ns.

Each port has a gate control list of up to 32 entries. All six lists are held
in one ``sram_256x32`` (``u_gcl``), with entry i of port p at SRAM address
32p + i. Addresses 192 to 255 are not used.

.. table:: Gate control list entry

   =======  ========  ================================================
   Bits     Field     Meaning
   =======  ========  ================================================
   [31:24]  gates     bit c set when the gate of class c is open
   [23:0]   interval  duration of the entry in nanoseconds, at most
                      16,777,215
   =======  ========  ================================================

A list has three operating states. After reset, or while GATE_ENABLE is 0, the
list is disabled. Every gate is then open and the time left is unlimited. Writing
1 to GATE_ENABLE makes the list pending. A pending list behaves like a
disabled one until the time reaches the port's base time. In the first cycle
in which the time is at or past the base time, the list becomes running at
entry 0. A base time in the past starts the list at once. A running list
counts the time left in its entry down by the clock step. When the time left
would reach zero or below, the next entry starts, and the remainder is
carried into it, so that the list stays aligned to its base time. After entry
LIST_LENGTH - 1 the list returns to entry 0. Setting the time moves neither a
running list nor its time left, and a list is realigned by disabling and
enabling it.

The base time is compared in the cycle before its use, in two parts. The low
byte that the time will have is compared with the low byte of the base. Bits
63 to 8 are compared as they are and as they will be after a carry out of the
low byte, and that carry selects the result. The comparison made in the cycle
of a time set still sees the old time, so a pending list does not start in
the cycle right after a set, even when the new time is at or past its base.
It starts in the cycle after that.

The end of an entry is also tested a cycle ahead, from the time left and the
clock steps of that cycle and the next. The test is exact, because a list
starts or changes entry only with the following entry prefetched, and a start
or change leaves the prefetch flops empty for at least three cycles.

The engine holds the current entry of each port in flops and prefetches the
entry that follows. When an entry starts, the port requests a read of the
following entry. Reads are granted one per cycle with the lowest port first,
and the data is in the port's prefetch flops four cycles after the request
when no other port is ahead of it. The SRAM is thus read once for each entry
change of each port, and with five ports ahead the next entry is still ready
within 10 core cycles of an entry start. An entry
shorter than 10 clock steps (120 ns at the reset increment) can end late. Its
gates then stay as they are and its time left goes below zero until the next
entry is loaded, and the next entry is shortened by the same amount.

tx_select registers cfg_req, cfg_write, cfg_addr and cfg_wdata before any
decode, because the register bus comes from csr at the far side of the die. An
access is therefore taken in the second cycle of cfg_req, and a register
access is answered in the cycle after that. Host reads and writes of list
entries use the cycles in which no port requests a read. A list access that
has not been granted such a cycle within 48 cycles of being taken is dropped
without an answer, so that its answer can never reach csr after the unit time-
out. csr then answers it with reg_err, and tx_select takes no further access
until cfg_req has fallen. A host read returns the SRAM contents. A host write
reaches the SRAM in the cycle it is granted and is used the next time the
engine reads that entry. The current entry and the prefetched entry of a
running list keep the values read before the write until the list comes round
to them again. The ordering rules are given with the registers of tx_select in
the interface manual.

Transmission selection
======================

A class may start a frame on a port when its gate is open and the time left
in the current entry covers the rest of the previous frame and then the
transmission of the longest frame that the class allows. A start can be
granted while the previous frame still fills the transmit FIFO, so the rest
of that frame, with the gaps and preambles of any short frames still ahead,
is counted as W(p) x 320 ns, where W(p) is words_ahead of port p. The
transmission time of class c is

   T(c) = (MAX_SDU(c) + 20) x 80 ns

where the 20 bytes are the preamble with SFD and the interframe gap, and one
byte takes 80 ns on a 100 Mb/s link. It is computed when MAX_SDU(c) is
written and kept in flops. At the reset value of 1522 bytes, T(c) is
123,360 ns.

.. table:: Registered outputs of tx_select in cycle n + 1

   =====================  ================================================================
   Output                 Value
   =====================  ================================================================
   gate_ok[8p+c]          1 when list p is not running in cycle n, otherwise gate c of the
                          current entry open and time left at least T(c) + W(p) x 320 ns,
                          all in cycle n
   sel_valid[p]           port_busy[p] low and some class c with queue_nonempty[8p+c] and
                          gate_ok[8p+c] set, all in cycle n
   sel_class[3p+2:3p]     the highest such class, 0 when sel_valid[p] is low
   =====================  ================================================================

Strict priority is applied behind the gates, so a class with a closed gate or
too little time left never blocks a lower class. Only the time left in the
current entry is counted. A frame that would fit only by running into a
following entry in which its gate is also open is held until an entry with
enough time starts, so a schedule should merge adjacent entries that keep a
class open.

Register port and crossing
==========================

.. table:: reg_port ports

   =============  =====  =========  ===================================================
   Port           Width  Direction  Function
   =============  =====  =========  ===================================================
   clk            1      in         host clock
   rst_n          1      in         host reset, released in the host domain
   scan_en        1      in         forces the clock gates open
   reg_req        1      in         access request, held until reg_ack
   reg_write      1      in         write access
   reg_addr       16     in         byte address
   reg_wdata      32     in         write data
   reg_ack        1      out        one host cycle for each access
   reg_err        1      out        access failed, valid with reg_ack
   reg_rdata      32     out        read data, valid with reg_ack
   core_stop_req  1      in         stop request from the pin
   core_stop_ack  1      in         stop acknowledge from clock_stop
   stop_req_pass  1      out        stop request passed on to clock_stop
   core_rst_n     1      in         core reset, low while the core is in reset; it may
                                    be asynchronous to the host clock
   hc_req         1      out        crossing request level
   hc_write       1      out        crossing write, stable while hc_req is high
   hc_addr        16     out        crossing address, stable while hc_req is high
   hc_wdata       32     out        crossing write data, stable while hc_req is high
   ch_ack         1      in         crossing acknowledge level from the core
   ch_err         1      in         crossing error, stable while ch_ack is high
   ch_rdata       32     in         crossing read data, stable while ch_ack is high
   =============  =====  =========  ===================================================

.. table:: csr ports

   ==============  =====  =========  ======================================================
   Port            Width  Direction  Function
   ==============  =====  =========  ======================================================
   clk             1      in         core clock
   rst_n           1      in         core reset of the unit
   scan_en         1      in         forces the clock gates open
   hc_req          1      in         crossing request level from the host half
   hc_write        1      in         crossing write, sampled after hc_req is synchronized
   hc_addr         16     in         crossing address, sampled after hc_req is synchronized
   hc_wdata        32     in         crossing write data, sampled after hc_req is
                                     synchronized
   ch_ack          1      out        crossing acknowledge level
   ch_err          1      out        crossing error, held while ch_ack is high
   ch_rdata        32     out        crossing read data, held while ch_ack is high
   cfg_addr        16     out        register bus address
   cfg_wdata       32     out        register bus write data
   cfg_write       1      out        register bus write
   cfg_req_hs      1      out        request to header_stage (0x1000 to 0x3FFF)
   cfg_req_qm      1      out        request to queue_manager (0x4000 to 0x4FFF)
   cfg_req_ts      1      out        request to tx_select (0x5000 to 0x5FFF)
   cfg_ack_X       1      in         one-cycle answer of unit X (hs, qm, ts)
   cfg_err_X       1      in         error of unit X, valid with cfg_ack_X
   cfg_rdata_X     32     in         read data of unit X, valid with cfg_ack_X
   ev_rx_good      6      in         frame received good, one bit per port
   ev_rx_bad       6      in         frame received bad
   ev_tx_frame     6      in         frame transmitted
   ev_tx_abort     6      in         frame cut short
   ev_drop_filter  6      in         frame dropped by filtering
   ev_drop_buffer  6      in         frame dropped for lack of buffer
   rx_up           6      in         receive port up
   tx_up           6      in         transmit port up
   ==============  =====  =========  ======================================================

An access to 0x0000 to 0x00FF, or one with reg_addr[1:0] not zero, is answered
by reg_port in the host cycle after it is accepted. reg_ack is a registered
output, so an access is accepted in a cycle in which reg_req is high and
reg_ack is low. Every other access is a core access. reg_port registers
hc_write, hc_addr and hc_wdata and raises hc_req in the same cycle. These
three registers have no reset, because they are read only while hc_req is
high and a host reset must not change them while csr samples them. csr
synchronizes hc_req with ``sync_2ff`` and then samples the other hc signals,
which have been stable since hc_req rose. It passes the access to the unit
that owns the window, or answers it from its own registers, and raises ch_ack
with ch_err and ch_rdata already in their flops. reg_port synchronizes ch_ack,
answers the host, and lowers hc_req. csr lowers ch_ack once it has seen hc_req
fall, and reg_port starts the next core access only after it has seen ch_ack
low. A core access takes about 9 host cycles with a unit that answers at
once.

The register bus from csr to the units carries one access at a time. csr holds
cfg_req_X high with cfg_addr, cfg_wdata and cfg_write stable until the unit
answers with a one-cycle cfg_ack_X, and lowers cfg_req_X in the next cycle.
The answer is captured in flops of csr and passed to the crossing one cycle
later, so the path from a distant unit ends at those flops. cfg_addr is the
full register port address, so a unit decodes only the low bits of its window.
A unit that has not answered after 64 core cycles is released and the access
gets ch_err. A unit must not answer after that.

csr counts six events for each port in 32-bit counters that wrap and are
cleared only by the core reset. The read select is decoded and registered in
the cycle after csr has taken the request, and the counter is read in the
cycle after that into one register for each port, since the counters lie near
their ports across the die; the answer is the or of those six registers in
the next cycle. The read returns the count up to the cycle before the read
cycle, and an event in the read cycle is counted and shows in the next read.

Clock stop handshake
====================

.. table:: clock_stop ports

   =============  =====  =========  ======================================================
   Port           Width  Direction  Function
   =============  =====  =========  ======================================================
   host_clk       1      in         host clock
   host_rst_n     1      in         host reset, released in the host domain
   core_clk       1      in         core clock
   core_rst_n     1      in         core reset, released in the core domain
   stop_req       1      in         stop request from reg_port (host domain)
   core_stop_ack  1      out        stop acknowledge, synchronized to the host
   stop_core      1      out        stop request, synchronized to the core
   core_idle      1      in         every rx_port between frames and no transmission
                                    running (core domain)
   =============  =====  =========  ======================================================

reg_port passes core_stop_req on as stop_req_pass once no core access is
outstanding, which is when hc_req and the synchronized ch_ack are both low. An
access accepted before core_stop_req rose completes normally and delays the
stop. From the first cycle in which core_stop_req is high until core_stop_ack
has fallen, a core access is answered with reg_err at once and never reaches
the core. An access that is still waiting for the previous handshake to close
when core_stop_req rises is answered the same way.

clock_stop synchronizes stop_req into the core as stop_core. The core raises
its acknowledge once stop_core and core_idle are both high, and holds it until
stop_core falls, even if core_idle falls in between. The acknowledge is
synchronized back to the host as core_stop_ack. The core clock may be stopped
only while core_stop_req and core_stop_ack are both high, and must run again
after core_stop_req falls, because the acknowledge falls only once the core
has seen the request fall. Accesses to 0x0000 to 0x00FF work throughout.

Core reset seen from the host
=============================

reg_port watches core_rst_n through a flop that is set asynchronously by the
core reset and cleared only after its synchronized copy has been seen, so a
core reset pulse of any width reaches the host domain. The synchronized flag
is STATUS bit 2 (core in reset). It rises at the second or third host clock
edge after core_rst_n falls and falls at the fifth or sixth host clock edge
after core_rst_n rises. While it
is high, a core access is answered with reg_err without crossing, and an
outstanding access is answered with reg_err and the host half of the crossing
is cleared. The core half is cleared by the core reset itself, except ch_err
and ch_rdata. They have no reset and keep the last answer, because the
synchronized ch_ack lags the reset as STATUS bit 2 does, and reg_port can
still take an answer in those cycles. Such an access gets its own answer,
reg_err or the value read.

After the flag falls, and after the host reset, reg_port waits four host
cycles before it starts a core access, so that csr has seen hc_req low and
the synchronized ch_ack holds a real value again. An access made in those
cycles waits and is then carried out. Both halves leave reset idle and
matching when core_rst_n is held low for at least four host cycles (80 ns).
Then the host has lowered hc_req before csr leaves reset, and csr cannot take
an access that the host has already answered with reg_err. A shorter core
reset is still seen by the host, but an access accepted during it may be
carried out after reg_err has been answered.

A host reset alone clears reg_port except the held request, and no access is
accepted while the host reset is asserted. An access in flight is lost. csr
finishes it with its unit, sees hc_req low, and drops or never raises ch_ack,
so a write that had already crossed is carried out. clock_stop lowers stop_req
while the host is in reset. The core then lowers its acknowledge, and the
request is passed on again once the host has left reset if core_stop_req is
still high.
