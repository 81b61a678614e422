=====================
Galeras-TSW interface
=====================

The block is seen from outside through six MII ports, a register port and a
core stop handshake on the host clock, the pass-through bus of the CPU
subsystem, and the clock, reset and test inputs. Every output comes from a
flop, and every input is captured in the domain of the clock it is listed
with. Every port is driven by a sky130_fd_sc_hd__buf_2 and loaded with 20 fF
for timing.

Ports
=====

The MII budgets count from the clock at its pin, because the PHY sends clock
and data together. The budgets of the register port, the core stop handshake
and the pass-through bus count from the mean arrival of the host clock at the
block's registers, because the chip balances its host tree to the block.

.. table:: MII port N (N = 0 to 5)

   =============  =========  =====  ================================  ==================================
   Signal         Direction  Clock  Budget                            Function
   =============  =========  =====  ================================  ==================================
   miiN_rx_clk    in         rxN                                      receive clock from the PHY, 25 MHz
   miiN_rxd[3:0]  in         rxN    input delay 4 ns min, 22 ns max   receive data, low nibble of each
                                                                      byte first
   miiN_rx_dv     in         rxN    input delay 4 ns min, 22 ns max   receive data valid
   miiN_rx_er     in         rxN    input delay 4 ns min, 22 ns max   receive error, marks the frame bad
   miiN_rx_rst_n  in         none                                     receive domain reset, active low
   miiN_tx_clk    in         txN                                      transmit clock from the PHY, 25
                                                                      MHz
   miiN_txd[3:0]  out        txN    output delay 17 ns max, 0 ns min  transmit data, low nibble of each
                                                                      byte first
   miiN_tx_en     out        txN    output delay 17 ns max, 0 ns min  transmit enable
   miiN_tx_rst_n  in         none                                     transmit domain reset, active low
   =============  =========  =====  ================================  ==================================

The 17 ns output delay is the PHY's setup time of 15 ns plus the pad path.

.. table:: Register port, core stop and pass-through

   ================  =========  =====  ==================  ==================================
   Signal            Direction  Clock  Budget              Function
   ================  =========  =====  ==================  ==================================
   reg_req           in         host   input delay 9 ns    access request, held until reg_ack
   reg_write         in         host   input delay 9 ns    1 for a write, 0 for a read
   reg_addr[15:0]    in         host   input delay 9 ns    byte address of a 32-bit register
   reg_wdata[31:0]   in         host   input delay 9 ns    write data
   reg_ack           out        host   output delay 8 ns   access done, one cycle
   reg_err           out        host   output delay 8 ns   access failed, valid with reg_ack
   reg_rdata[31:0]   out        host   output delay 8 ns   read data, valid with reg_ack
   core_stop_req     in         host   input delay 9 ns    request to stop the core clock
   core_stop_ack     out        host   output delay 8 ns   the core clock may be stopped
   pt_wr_in[127:0]   in         host   input delay 10 ns   pass-through write side, west edge
   pt_wr_out[127:0]  out        host   output delay 11 ns  pass-through write side, east edge
   pt_rd_in[127:0]   in         host   input delay 10 ns   pass-through read data, east edge
   pt_rd_out[127:0]  out        host   output delay 11 ns  pass-through read data, west edge
   ================  =========  =====  ==================  ==================================

.. table:: Clocks, resets and test

   ==============  =========  ======================================================
   Signal          Direction  Function
   ==============  =========  ======================================================
   core_clk        in         core clock, 83.3 MHz, stopped only after core_stop_ack
   core_rst_n      in         core domain reset, active low
   host_clk        in         host clock, 50 MHz, never stopped
   host_rst_n      in         host domain reset, active low
   test_clk        in         scan shift clock, 25 MHz, drives every clock pin when
                              test_mode is 1
   test_mode       in         0 in functional operation, 1 in scan shift
   scan_en         in         1 in scan shift, 0 in functional operation
   scan_in[15:0]   in         scan chain inputs
   scan_out[15:0]  out        scan chain outputs
   ==============  =========  ======================================================

Every reset input may be asserted at any time without a clock and is released
through a synchronizer in its own domain. The reset inputs, test_mode and
scan_en have no timing budget in functional operation.

Pass-through bus
================

The pass-through bus carries the CPU subsystem's 128-bit path to the chip's
shared SRAM across the block. The write side enters on pt_wr_in at the west
edge and leaves on pt_wr_out at the east edge, and the read data returns from
pt_rd_in at the east edge to pt_rd_out at the west edge. Each direction has
two register stages on the host clock, so a value presented at an input in one
host cycle appears at the output exactly two cycles later. The registers are
cleared by host_rst_n and hold 0 while it is asserted. Nothing else in the
block uses the bus.

MII ports
=========

A receive port takes a frame as preamble nibbles 0x5 of any number, the SFD
nibbles 0x5 and 0xD, and then the frame from the first destination address
byte to the last FCS byte. A frame is marked bad when its FCS is wrong, when
miiN_rx_er is 1 during the frame, when it has an odd number of nibbles or
fewer than 64 bytes, or when the block had no room for it. A transmit port
sends seven bytes 0x55, the SFD 0xD5 and the frame, and leaves at least 12
byte times (24 clocks) between frames. A good frame leaves with the FCS it
arrived with. An aborted or shortened frame ends with the complement of the
CRC of the bytes that were sent, so it never leaves with a good FCS.

Register port
=============

The register port is a request and acknowledge port on the host clock. Every
access moves one 32-bit register at a word-aligned byte address.

#. The host raises reg_req with reg_write, reg_addr and reg_wdata, and holds
   all four until it sees reg_ack.
#. The block accepts the access in a cycle in which reg_req is high and
   reg_ack is low.
#. The block raises reg_ack for one host cycle. In that cycle reg_err tells
   whether the access failed, and reg_rdata holds the read data of a read that
   did not fail.
#. In the cycle after reg_ack the host lowers reg_req, or presents the next
   access, because a request that is still high there is taken as a new
   access.

An access to window 0x0000 to 0x00FF, or one whose reg_addr[1:0] is not 0, is
answered by the host domain in the cycle after it is accepted, whatever the
state of the core. Every other access crosses into the core through a level
handshake, is passed to the unit that owns its window, and comes back through
a synchronizer. It takes about 8 host cycles when the unit answers at once. A
unit that does not answer within 64 core cycles is released and the access
gets reg_err, so every core access is answered within about 1 us. A core
access starts only after the handshake of the previous one has closed.

reg_err answers an access that cannot complete, and such an access changes
nothing. This covers a misaligned or unmapped address, a refused access in a
unit's window, and a core access while the core is stopped or in reset. The
reg_port section gives the exact outcomes against core_stop_req, the core
reset and the host reset.

Register windows
================

.. table:: Register windows

   ================  =============  =========================================
   Window            Owner          Contents
   ================  =============  =========================================
   0x0000 to 0x00FF  reg_port       identification, handshake status, scratch
   0x0100 to 0x0FFF  csr            port status and counters
   0x1000 to 0x1FFF  header_stage   port configuration and VLAN table
   0x2000 to 0x2FFF  fdb            filtering database commands and aging
   0x3000 to 0x3FFF  psfp           stream filters, gates and meters
   0x4000 to 0x4FFF  queue_manager  buffer, admission and queue status
   0x5000 to 0x5FFF  tx_select      time and gate control lists
   ================  =============  =========================================

All other addresses answer reg_err. After reset the switch forwards without
any configuration. Every port is in forwarding state with PVID 1 and default
priority 0, VLAN table entry 0 holds VID 1 with every port a member, the FDB
is empty with learning and aging on, no stream is configured, the gate control
lists are disabled with every gate open, and each port's cap on queued cells
is 64.

Order of requests that meet
===========================

Where two requests can meet on one address or resource, the outcome is fixed
as below, or the order is free where the table says so. The register sections
give the details.

.. table:: Requests that meet

   ==============================  =====================================================  ======================================================
   Resource                        Requests                                               Outcome
   ==============================  =====================================================  ======================================================
   register port                   core access and core_stop_req                          an access accepted before the request completes and
                                                                                          delays the stop, and a core access from the first
                                                                                          cycle of the request until core_stop_ack has fallen
                                                                                          gets reg_err without crossing
   register port                   core access and core reset                             reg_err while the host sees the core in reset, an
                                                                                          outstanding access gets reg_err and the host half is
                                                                                          cleared, and an access just after the reset waits and
                                                                                          is then carried out
   register port                   access and host reset                                  no access is accepted during the host reset, and an
                                                                                          outstanding one is lost, although a write that had
                                                                                          crossed is carried out
   csr counter                     read and event in one cycle                            the read returns the count up to the previous cycle,
                                                                                          and the event shows in the next read
   GCL SRAM                        list engine and host access                            the engine is served first, and a written entry is
                                                                                          used the next time the engine reads it, except that
                                                                                          the order is free for the entry after the current one
                                                                                          shortly after an entry change
   time                            TIME_SET_HIGH write and a running list                 the time is set in the cycle of the write, running
                                                                                          lists are not moved, and pending lists compare against
                                                                                          the new time
   port configuration, VLAN table  register write and frames in the pipeline              each pipeline cycle uses the value of that cycle, so a
                                                                                          frame in flight can see the old value in an early
                                                                                          cycle and the new one in a later cycle
   FDB SRAMs                       header lookup and the sequencer                        the lookup is served first, the sequencer uses the
                                                                                          cycles the lookups leave, and a lookup sees an entry
                                                                                          either wholly old or wholly new
   FDB sequencer                   aging step, host command and learn waiting together    one at a time, each to its end, aging first, then the
                                                                                          command, then the learn
   FDB entry                       host write and learn of one key                        done in order of start, and the later one decides the
                                                                                          port map
   PSFP meter                      METER_TOKENS_s write and the refill or a charge of     the written value is kept, the refill of that round is
                                   stream s                                               skipped, and a waiting charge is subtracted from the
                                                                                          written value
   PSFP stream                     STREAM_CONFIG_s write and a verdict in the same cycle  the verdict uses the old value
   buffer SRAM                     accesses to one SRAM in one cycle                      the word-0 read of a newly granted cut-through frame,
                                                                                          then other cut-through reads, then store-and-forward
                                                                                          reads, then receive writes
   buffer SRAM                     reads of one address in one cycle                      merged into one read whose data goes to every
                                                                                          requesting port
   egress port start               cut-through grant and queued start in one cycle        the cut-through frame starts and the queued frame
                                                                                          stays queued
   header stage                    several receive ports ready in one cycle               one is taken per cycle in round-robin order
   queue_manager                   CAP_PORT_p write and an enqueue for port p             the enqueue decided in the cycle of the write uses the
                                                                                          old cap, a later one the new cap
   queue_manager                   FREE_CELLS read and cell grants or returns             the value can lag the grants and returns by a few
                                                                                          cycles
   ==============================  =====================================================  ======================================================

Register sections
=================

Each window has its own section below, in address order.

.. include:: interface/regs_reg_port.rst

.. include:: interface/regs_csr.rst

.. include:: interface/regs_header_stage.rst

.. include:: interface/regs_fdb.rst

.. include:: interface/regs_psfp.rst

.. include:: interface/regs_queue_manager.rst

.. include:: interface/regs_tx_select.rst
