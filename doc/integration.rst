=============================
Galeras-TSW integration notes
=============================

The chip carries one instance of ``galeras_tsw``. The block faces the MII pads
with its south edge, the CPU subsystem with its west edge, and the shared SRAM
path with the north ends of its west and east edges. It contains the two
register stages of each direction of the pass-through bus, which belong to the
CPU subsystem. Its signals, budgets and registers are given in the interface
manual, and the behaviour behind them in the specification.

Clocks
======

Each of the 14 functional clock pins feeds a ``clock_mux`` placed near the
pin, and the block's own tree for that clock starts there. The mux selects
test_clk while test_mode is 1. The chip drives each pin from one source and
does not balance the block's internal trees except for the host clock.

.. table:: Clocks at the block pins

   ===========  ====================================  =====================================  ========================================
   Pin          Source in the chip                    Stops                                  Expected of the chip
   ===========  ====================================  =====================================  ========================================
   core_clk     chip clock generator                  in partial-network sleep, only during  a glitch-free gate that stops and starts
                                                      the core stop handshake                the clock with whole high and low phases
   host_clk     CPU subsystem                         never                                  the tree balanced to the mean arrival at
                                                                                             the block's host registers, because the
                                                                                             register port and pass-through budgets
                                                                                             count from there
   miiN_rx_clk  PHY N receive clock through its pad   on link loss, at any phase             the pad path of the clock matched to
                                                                                             that of miiN_rxd, miiN_rx_dv and
                                                                                             miiN_rx_er within the input window
   miiN_tx_clk  PHY N transmit clock through its pad  with the PHY, at any phase             the pad path from miiN_txd and
                                                                                             miiN_tx_en to the PHY within 2 ns of
                                                                                             that of the clock, since the 17 ns
                                                                                             output budget holds only 2 ns beyond the
                                                                                             PHY's setup
   test_clk     chip test clock                       outside scan shift                     nothing in functional operation, where
                                                                                             the muxes ignore it
   ===========  ====================================  =====================================  ========================================

Every clock that stops must do so without a pulse shorter than the minimum
pulse width of the sky130hd flops and of the SRAM clock pins at the slow
corner. The block accepts a stop and a restart at any phase, but a runt pulse
can leave a flop or an SRAM in an unknown state.

The specification sets the insertion and skew targets of the block's own
trees. The trees built so far miss them at the slow corner (core 6.8 ns of
insertion and 1.2 ns of skew, host 5.9 and 2.0 ns, port clocks up to 5.0 and
0.6 ns, ``runs/cts_first.rst``), so the chip must allow for those figures
until a later layout meets the targets. The chip adds its own tree delay in
front of the block pins, and only the host tree delay enters a budget of the
block.

Resets
======

.. table:: Reset inputs

   =============  ======  =====================================================
   Pin            Domain  Release inside the block
   =============  ======  =====================================================
   core_rst_n     core    reset_sync on the core clock and one registered
                          reset_stage in each unit, so the core leaves reset on
                          the third core clock edge after the pin rises
   host_rst_n     host    reset_sync on the host clock, two host clock edges
   miiN_rx_rst_n  rxN     reset_sync on the receive clock, two receive clock
                          edges
   miiN_tx_rst_n  txN     reset_sync on the transmit clock, two transmit clock
                          edges
   =============  ======  =====================================================

Every reset input is asserted asynchronously and needs no synchronization in
the chip. Each can be asserted alone and at any time, and the domains need no
order of release. A port reset can be as short as one clock of its domain.
core_rst_n must be held low for at least four host cycles, so that a register
access answered with reg_err during the reset is never carried out afterwards
(see the reg_port section of the interface manual). A reset that is released
while its clock is stopped ends at the first edges after the clock returns.
Every reset input must be free of glitches, because any low pulse is a reset.
The specification gives what a reset of each domain alone does and what the
register port answers meanwhile.

The block carries a reset into a neighbouring domain only as a synchronized
indication, which clears the shared FIFO or handshake on that side. The chip
therefore never has to assert two resets together to bring the block to a
consistent state.

Core stop handshake
===================

The core clock is stopped only through the handshake, in this order:

#. The chip raises core_stop_req and holds it.
#. The block finishes the frames in progress and raises core_stop_ack within
   the bound given in the specification.
#. The chip stops core_clk.
#. To wake, the chip lowers core_stop_req and runs core_clk again.
#. The block resumes and lowers core_stop_ack once the core has seen the
   request fall.

Core register accesses are answered with reg_err from the first cycle of
core_stop_req until core_stop_ack has fallen, and the host register window
stays available throughout. Frames that arrive while the core is stopped are
dropped at the MII receivers. Stored frames stay in the buffer SRAMs, so the
SRAM supply must stay on during the stop.

core_stop_ack is 0 while host_rst_n is asserted, whatever the state of the
core, and the stop request is withdrawn from the core until the host reset
ends. A core reset clears the acknowledge in the core, so core_stop_ack also
falls during a core reset, even with core_clk stopped. The chip's clock
control must not read such a fall as the end of a stop. It restarts core_clk
by its own decision, and the block repeats the handshake as long as
core_stop_req stays high.

Clock stop of ports
===================

A PHY can stop and restart either of its clocks at any time with no handshake.
The block's clock-alive detector marks the port down, a frame in flight to or
from the port is shortened or dropped, and the port comes back on its own once
the clock runs again. The core clock must run for the block to see a port stop
and return. A port reset is not needed for a return, and is allowed at any
point of a stop.

Scan
====

The block is tested with full scan. Every flop is a scan flop, and every clock
gate is a sky130_fd_sc_hd__sdlclkp whose SCE pin is driven by scan_en.

.. table:: Scan modes

   =================  ====================  =======================
   Input              Functional operation  Scan shift
   =================  ====================  =======================
   test_mode          0                     1
   scan_en            0                     1
   every reset input  operating             held at 1
   test_clk           unused                running, the only clock
   =================  ====================  =======================

.. table:: Scan chains

   =======  ============  ====================================================
   Chain    Clock tree    Contents
   =======  ============  ====================================================
   0 to 5   rxN then txN  the receive domain flops of port N, a lockup latch
                          (sky130_fd_sc_hd__dlxtn_1), then the transmit domain
                          flops of port N
   6        host          register port, host half of the handshake,
                          pass-through registers
   7 to 15  core          the core domain
   =======  ============  ====================================================

A chain stays within one clock tree or changes tree only through a lockup
latch, and no chain ends on the first stage of a synchronizer. The chains are
stitched by location after placement. test_mode switches the clock muxes at
all 14 roots, so it may change only while every clock of the block is stopped
or every reset input is asserted. In test_mode every reset synchronizer and
registered reset stage passes its domain's reset input, which shift holds at
1, so a shifted pattern never clears flops. The block is timed in these two
modes only.

Pass-through bus
================

The bus is two host clock register stages in each direction on host_rst_n,
exactly two host cycles from in to out. Its 512 flops are placed at the two
ends of a corridor along the north edge of the block, and the 256 pins at each
end are on met3. The CPU subsystem drives pt_wr_in and pt_rd_in from host
clock registers and takes pt_wr_out and pt_rd_out into host clock registers,
within the budgets of the interface manual. The bus holds 0 while host_rst_n
is asserted, and a host reset therefore also cuts the CPU subsystem's path to
the shared SRAM for its duration.

Constraints
===========

The constraints are ``constraints/func.sdc`` for functional operation and
``constraints/shift.sdc`` for scan shift, arranged by clock and interface.
Both use 3% of each period as setup uncertainty and 50 ps as hold uncertainty,
derate cells and nets by 5% early and late, and derate the SRAM macros by 10%
because only a typical model of them exists. Every input is driven by a
sky130_fd_sc_hd__buf_2 and every output loaded with 20 fF. Inside the block
every input but the clocks, and every output, has a sky130_fd_sc_hd__buf_4
beside its pin, so each such pin presents one buffer input or output to the
chip (from commit 2120f4a).

.. table:: Functional operation

   ======================================  ======================================================  =====================================================
   Item                                    Constraint                                              Reason
   ======================================  ======================================================  =====================================================
   clocks                                  core, host, rx0 to rx5 and tx0 to tx5, each on its pin  every functional clock is asynchronous to every other
                                           with the period of the specification
   test_mode, scan_en                      case analysis 0                                         test_mode selects the functional clock at every root
                                                                                                   and takes the reset bypasses out of the path, and
                                                                                                   scan_en leaves the clock gates to their enables
   MII inputs and outputs                  input and output delays against the port clock at its   the PHY sends clock and data together
                                           pin
   register port, core stop, pass-through  input and output delays against the mean arrival of     the chip balances its host tree to the block
                                           the host clock
   ======================================  ======================================================  =====================================================

.. table:: Timing exceptions in functional operation

   ==============================================================  ===========================================  ======================================================
   Exception                                                       Paths                                        Reason
   ==============================================================  ===========================================  ======================================================
   set_max_delay 12.0 -ignore_clock_latency, set_false_path -hold  from every reset input                       a reset is asserted asynchronously and released
                                                                                                                through a two-flop synchronizer, so its wire is only
                                                                                                                bounded, to one period of the fastest domain it
                                                                                                                reaches, and its assertion has no hold relation to any
                                                                                                                clock
   set_max_delay 12.0 -ignore_clock_latency, set_false_path -hold  between core and each port clock, both ways  FIFO words, Gray pointers, clock-alive toggles, abort
                                                                                                                levels and reset indications cross only through
                                                                                                                two-flop synchronizers or under a synchronized
                                                                                                                pointer, so only the skew among the bits matters and
                                                                                                                is bounded to the core period
   set_max_delay 12.0 -ignore_clock_latency, set_false_path -hold  between host and core, both ways             the register access and the stop handshake are levels
                                                                                                                held under a synchronized request, so the skew among
                                                                                                                the bits is bounded to the core period
   set_max_delay 40.0 -ignore_clock_latency, set_false_path -hold  from rxN to txN                              the only such path is the lockup latch between the two
                                                                                                                halves of the port chain, which carries data in scan
                                                                                                                shift alone
   set_false_path                                                  to scan_out                                  scan_out follows the last flop of its chain and is
                                                                                                                read by the tester in scan shift alone
   ==============================================================  ===========================================  ======================================================

Hold between two unrelated clocks has no meaning, which is the reason for
every set_false_path -hold above.

.. table:: Scan shift

   =============================  =====================================================  ==================================================
   Item                           Constraint                                             Reason
   =============================  =====================================================  ==================================================
   clocks                         test on test_clk, the only clock                       test_mode puts test_clk on all 14 clock trees
   test_mode, scan_en             case analysis 1                                        fixed in shift, and scan_en opens every clock gate
   reset inputs                   case analysis 1                                        held released, so that no flop is cleared while
                                                                                         shifting
   scan_in, scan_out              10 ns input and output delay against the mean arrival  the tester drives and samples the chains
                                  of test
   functional inputs and outputs  10 ns input and 11 ns output delay on the west and     test_clk then drives every register behind them
                                  east ports, and the MII budgets, all against test
   =============================  =====================================================  ==================================================

Power
=====

The block is fed from a ring at its edge, which the chip grid joins. Its
static IR drop is computed from that ring and held to the specification's
limit. The drop of the chip grid up to the ring adds to it, so the chip must
budget its own share separately. The core stop leaves every supply on.