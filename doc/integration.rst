=============================
Galeras-TSW integration notes
=============================

The chip carries one instance of ``galeras_tsw``. The block faces the MII pads
with its south edge, the CPU subsystem with its west edge, and the shared SRAM
path with the north ends of its west and east edges. It contains the two
register stages of each direction of the pass-through bus, which belong to the
CPU subsystem. Its signals, budgets and registers are given in the interface
manual, and the behaviour behind them in the specification.

The block is not signed off: release 1.0 (commit 461d378,
``runs/closure_pass9.rst``) and the later ``make signoff`` runs of commits
58cfd80 (``runs/closure_pass10.rst``), 267691e (run B of
``runs/closure_pass11.rst``) and fa3dd91 (``runs/closure_pass12.rst``) leave
antennas, setup, clocks and electrical limits open; on the run of fa3dd91
hold misses by 0.078 ns at ff in shift mode on four synchronizer inputs.
The latest run, of b00427a (``runs/closure_pass15.rst``), leaves the same
four open. Every figure below that rests on routed wires comes from the
final database of the run of fa3dd91, after its ECO round, unless it names
another run; the clock insertion and reset timing tables are of the run of
b00427a.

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

Clock insertion
---------------

The table gives the insertion of each tree from its pin to the clock pins of
its registers, as ``tests/clocks`` measured it on the final database of
the run of b00427a (``runs/closure_pass15.rst``): on extracted wires at ss and
ff, on the placement estimate at tt, for which the flow writes no SPEF. The
specification limits it to 3.5 ns for core and host and 3.0 ns for the port
clocks, with 0.6 and 0.5 ns of skew. The core misses both at ss (insertion
5.21 ns, skew 1.42 ns); every other clock and corner meets them. The chip must allow for the core's figures
below until a later layout meets them.

.. table:: Insertion from the pin, mean and latest register, in ns

   ======  ============  ============  ============
   Clock   ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
   ======  ============  ============  ============
   core    4.26, 5.21    2.03, 2.38    1.66, 1.96
   host    1.78, 1.92    1.03, 1.14    0.67, 0.71
   rx0     1.97, 2.10    1.13, 1.22    0.73, 0.81
   rx1     1.99, 2.07    1.13, 1.18    0.74, 0.77
   rx2     2.14, 2.31    1.21, 1.32    0.80, 0.88
   rx3     2.18, 2.26    1.19, 1.22    0.80, 0.82
   rx4     2.23, 2.31    1.27, 1.32    0.81, 0.84
   rx5     2.29, 2.35    1.25, 1.32    0.85, 0.88
   tx0     1.74, 1.87    1.00, 1.05    0.67, 0.69
   tx1     1.57, 1.72    0.94, 0.99    0.61, 0.63
   tx2     1.56, 1.68    0.92, 0.96    0.60, 0.61
   tx3     1.83, 1.95    0.97, 1.01    0.70, 0.72
   tx4     1.48, 1.64    0.90, 0.96    0.57, 0.60
   tx5     1.57, 1.68    0.92, 0.96    0.61, 0.61
   ======  ============  ============  ============

The register port, the core stop handshake and the pass-through bus are timed
from the mean arrival of the host clock at the block's host registers, which
is the first figure of the host row at each corner. The chip must balance its
host tree so that its own registers on these paths are clocked at that time,
which means that host_clk reaches the block pin earlier than those registers
by the block's mean insertion, at every corner. The budgets of the interface
manual then hold as written, and the block's own timing of these ports
includes the spread of its host registers around that mean.

The MII budgets count from the clock at the block pin, so the port trees'
insertion is inside the block's budgets and the chip only matches the pad
paths as the clock table says. The core clock reaches no port, and its
insertion matters to the chip only when it plans the gate that stops it.

Resets
======

Each clock domain has its own active-low reset input. A reset is asserted
asynchronously at its pin and released through a two-flop ``reset_sync`` on
the clock of its domain. The core reset then passes one more registered
``reset_stage``, so that every recovery path of the core is one core cycle
from a flop. A reset reaches a neighbouring domain only as a synchronized
indication, which clears that domain's side of the FIFO or handshake between
the two, so the chip never has to assert two resets together to bring the
block to a consistent state. An indication that is also read as data passes
two more flops of the neighbouring domain, so that it falls, as it rises, at a
clock edge of that domain. This holds for a port reset in the core and for
the core reset in every port domain. The core side of a FIFO leaves a core
reset only after the port side has been through it, so a port clock that is
stopped during a core reset holds that port's FIFOs in reset until it returns.
In the same way the port side of a FIFO leaves a port reset only after the
core side has been through it, so a port reset during a core clock stop holds
that port's FIFOs in reset until the core clock returns.

.. table:: Reset inputs

   =============  ========================================  ==============================================================
   Pin            Release inside the block                  Seen at the ports while the reset of this domain alone is low
   =============  ========================================  ==============================================================
   core_rst_n     reset_sync and reset_stage on the core    A frame on a transmit wire ends early with an inverted FCS,
                  clock, so the core leaves reset on the    then miiN_tx_en stays low. A frame whose first word mii_tx
                  third core clock edge after the pin       took before its FIFO side was cleared starts up to the fourth
                  rises. The port sides of all 12 FIFOs     transmit clock edge after the pin falls and ends the same way.
                  are cleared at the second or third port   Frames arriving are dropped at the MII. Core register windows
                  clock edge after the pin falls and        answer reg_err, window 0x0000 to 0x00FF answers and shows the
                  leave reset at the fifth or sixth edge    core in reset, and core_stop_ack is 0. The pass-through bus
                  after it rises. The core side of each     and the host registers work on.
                  FIFO leaves reset at the third or
                  fourth core clock edge after the next
                  port clock edge.
   host_rst_n     reset_sync on the host clock, two host    No register request is acknowledged, pt_wr_out, pt_rd_out and
                  clock edges                               core_stop_ack are 0, and a stop request is withdrawn from the
                                                            core. Forwarding goes on.
   miiN_rx_rst_n  reset_sync on the receive clock, two      miiN_rxd, miiN_rx_dv and miiN_rx_er are ignored. The open frame
                  receive clock edges, and on the core      of port N is aborted, so its cut-through copies end shortened
                  clock for rx_port N and the core side of  with an inverted FCS and its stored copy is dropped. The
                  receive FIFO N, four core clock edges,    register port reads port N as receive down, and after the
                  and for its clock detector, five or six.  release as receive up only once a receive clock edge of port N
                  The write side of receive FIFO N leaves   has been seen, also where the reset came during a clock stop.
                  reset at the third or fourth receive
                  clock edge after the fifth core clock
                  edge, and at the earliest at the fifth
                  receive clock edge after the pin rises.
   miiN_tx_rst_n  reset_sync on the transmit clock, two     miiN_tx_en falls at once, so the frame on the wire stops
                  transmit clock edges, and on the core     without an FCS of its own, and the frames and queues of port N
                  clock for tx_port N and the core side of  are released. Other ports send their copies unchanged. The
                  transmit FIFO N, four core clock edges,   register port reads port N as transmit down, and after the
                  and for its clock detector, five or six.  release as transmit up only once a transmit clock edge of port
                  The read side of transmit FIFO N leaves   N has been seen, also where the reset came during a clock stop.
                  reset at the third or fourth transmit
                  clock edge after the fifth core clock
                  edge, and at the earliest at the fifth
                  transmit clock edge after the pin rises.
   =============  ========================================  ==============================================================

A FIFO side in reset shows no free slot to its writer and no entry to its
reader, so no port accepts a word while the logic behind it is in reset. The
same holds at the register port, where a core access during a core reset is
answered with reg_err and not carried out, and no access is acknowledged
during a host reset. A port leaves reset as it leaves a clock stop, and
forwards a frame that starts 300 core cycles after its reset ends. After a
core reset the switch forwards with its default configuration, and the FDB,
queues, stored frames, time and counters are lost.

Every reset input can be asserted alone and at any time, and the domains need
no order of release. A port reset can be as short as one clock of its domain.
core_rst_n must be held low for at least four host cycles, so that a register
access answered with reg_err during the reset is never carried out afterwards
(see the reg_port section of the interface manual). A reset that is released
while its clock is stopped ends at the first edges after the clock returns.
Every reset input must be free of glitches, because any low pulse is a reset.

The wire from each reset pin to the two flops of each of its synchronizers is
bounded to 12 ns, and every flop behind a synchronizer or stage is timed for
recovery and removal against its own clock. ``make resets`` lists them by
domain. On the final database of the run of b00427a all 13,716 asynchronous
reset pins are timed and none fails at ss_100C_1v60 or ff_n40C_1v95:

.. table:: Recovery and removal by reset domain, worst slack in ns (run of b00427a)

   ======  =========  ==============  ==============  ==============  ==============
   Domain  Endpoints  Recovery, ss    Removal, ss     Recovery, ff    Removal, ff
   ======  =========  ==============  ==============  ==============  ==============
   core    12,106     3.835           0.278           8.916           0.098
   host    590        15.444          1.235           18.034          0.308
   rx0     78         36.097          0.747           37.885          0.222
   rx1     78         36.193          0.581           37.930          0.162
   rx2     78         35.858          0.257           37.758          0.103
   rx3     78         36.568          0.434           38.037          0.152
   rx4     78         36.479          0.462           38.016          0.140
   rx5     78         36.654          0.395           38.084          0.101
   tx0     67         36.752          0.423           38.104          0.114
   tx1     67         36.619          0.475           38.058          0.133
   tx2     67         36.529          0.652           38.033          0.194
   tx3     67         36.596          0.448           38.054          0.129
   tx4     67         36.480          0.508           38.009          0.171
   tx5     67         36.514          0.695           38.041          0.189
   ======  =========  ==============  ==============  ==============  ==============

The endpoints are the flops behind each domain's synchronizers and
registered reset stages; the 150 flops of the synchronizers themselves are
timed by the 12 ns bound from their reset pins, which every one meets. The
worst core recovery lies in the transmission selection's reset tree, whose
latest flop is reached 7.485 ns after the clock edge at its stage flop at
ss, within the 12 ns cycle; at ff the earliest core reset arrives at
1.981 ns, 0.436 ns after its launching clock pin, at the stage flop of port
3's receive clock detector, and the core's worst removal slack, 0.098 ns,
is on that stage's tree.

Core stop handshake
===================

The core clock is stopped only through the handshake on core_stop_req and
core_stop_ack, both on the host clock with the budgets of the interface
manual. The steps are these:

#. The chip raises core_stop_req and holds it. From the first host clock edge
   that samples it, reg_port answers every new core register access with
   reg_err, while the host window stays available.
#. reg_port passes the request to the core at the first host clock edge with
   no core access outstanding, so an access already accepted completes
   first.
#. The request passes a two-flop synchronizer on the core clock. From then
   every rx_port accepts no new first word and the relay starts no new
   transmission.
#. Once every rx_port is between frames and every frame in transmission has
   ended, the core raises its acknowledge and holds it while the request
   stays. It reaches core_stop_ack through a two-flop synchronizer on the
   host clock, at most 125 us after core_stop_req rose.
#. The chip may then stop core_clk, with whole high and low phases, at any
   phase.
#. To wake, the chip lowers core_stop_req and runs core_clk again, in either
   order. The core needs its clock to see the request fall.
#. The core resumes and drops its acknowledge, and core_stop_ack falls two
   host clock edges after that. Core register accesses are served again from
   then.

Before it stops core_clk the chip must have seen core_stop_ack high, and it
must keep every supply on during the stop, the SRAM supply included, because
the stored frames stay in the buffer SRAMs. While the core is stopped, a frame
that arrives fills its receive FIFO and is then dropped at the MII receiver,
so it leaves after the restart cut short with an inverted FCS (classes 6 and
7) or not at all. Port clocks may stop and
restart, since the clock-alive detectors judge them once the core runs again.
After core_clk restarts the chip waits for core_stop_ack to fall before it
relies on a core register access. A frame that starts 300 core cycles after
the core returns is forwarded.

core_stop_ack is 0 while host_rst_n is asserted, whatever the state of the
core, and the stop request is withdrawn from the core until the host reset
ends. A core reset clears the acknowledge in the core, so core_stop_ack also
falls during a core reset, even with core_clk stopped. The chip's clock
control must not read such a fall as the end of a stop. It restarts core_clk
by its own decision, and the block repeats the handshake as long as
core_stop_req stays high.

Clock stop of ports
===================

A PHY can stop and restart either of its clocks at any time and at any phase,
also in the middle of a frame, with no handshake. The block's clock-alive
detector marks the port down after 16 core cycles in which the toggle flop on
the port clock has not changed. A receive port then aborts its open frame,
whose cut-through copies end shortened with an inverted FCS and whose stored
copy is dropped. A transmit port releases its frame and queues and counts as
idle for the core stop. When the transmit clock returns, mii_tx first ends an
open frame with the complement of the CRC of the bytes sent, so the link
partner discards it.

The port comes back on its own once the clock runs again, with no reset. A
receive port is back within 6 core cycles of the clock's first edge and a
transmit port within 117 core cycles, and a frame that starts 300 core cycles
after the clocks return is forwarded. The core clock must run for the block
to see a port stop and return. A port reset is allowed at any point of a stop,
and a stop of one port costs the other ports nothing.

Scan
====

The block is tested with full scan. Every flop is a scan flop, and every clock
gate is a sky130_fd_sc_hd__sdlclkp whose SCE pin is driven by scan_en.

.. table:: Scan modes

   =================  ====================  ================================
   Input              Functional operation  Scan shift
   =================  ====================  ================================
   test_mode          0                     1
   scan_en            0                     1
   every reset input  operating             held at 1
   test_clk           unused                40 ns period, the only clock
   =================  ====================  ================================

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
registered reset stage passes its domain's reset input, which the tester
holds at 1 through shift, so a shifted pattern never clears flops. A reset
input pulsed low in test_mode clears its domain at once, with no
synchronizer. The block is timed in functional operation and in scan shift
only. Capture cycles (test_mode 1, scan_en 0) are not timed by either set of
constraints, and in them test_clk clocks both ends of the paths between
domains that are asynchronous in functional operation.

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

.. table:: Clocks and budgets

   ======================================  ======  ======================================================  =====================================================
   Item                                    Mode    Constraint                                              Reason
   ======================================  ======  ======================================================  =====================================================
   clocks                                  func    core, host, rx0 to rx5 and tx0 to tx5, each on its pin  every functional clock is asynchronous to every other
                                                   with the period of the specification
   MII inputs and outputs                  func    22 ns and 4 ns input delay, 17 ns output delay,         the PHY sends clock and data together
                                                   against the port clock at its pin
   register port, core stop, pass-through  func    9 ns input and 8 ns output delay, 10 ns input and 11    the chip balances its host tree to the block
                                                   ns output delay on the bus, against the mean arrival
                                                   of the host clock
   scan_in, scan_out                       func    1 ns against the mean arrival of the clock at each      keeps the ends of every chain constrained while the
                                                   end of the chain                                        tester leaves the ports alone
   clocks                                  shift   test on test_clk, the only clock                        test_mode puts test_clk on all 14 clock trees
   scan_in, scan_out                       shift   10 ns input and output delay against the mean arrival   the tester drives and samples the chains
                                                   of test
   functional inputs and outputs           shift   the functional budgets, against the mean arrival of     test_clk then drives every register behind them
                                                   test
   ======================================  ======  ======================================================  =====================================================

Every timing exception of the two files is in the table below, with the
reason that its comment in the file gives. No exception lies inside one
clock: each one either fixes a mode input or bounds a path that starts at a
reset input or crosses between two asynchronous clocks. No proof or testbench
assertion covers any of them. The last column gives what checks each one
instead, and says so where nothing does.

.. table:: Timing exceptions

   ==============================  ======  ======================================  =========================================================  =========================================================
   Exception                       Mode    Ports or clocks                         Reason                                                     Checked by
   ==============================  ======  ======================================  =========================================================  =========================================================
   set_case_analysis 0             func    test_mode                               selects the functional clock at all 14 root muxes and      every functional testbench run holds test_mode at 0; no
                                                                                   takes the reset bypasses out of the path                   assertion
   set_case_analysis 0             func    scan_en                                 leaves every clock gate to its enable                      every testbench run holds scan_en at 0; no assertion
   set_max_delay 12.0              func    from core_rst_n, host_rst_n,            a reset is asserted asynchronously and released through a  ``make resets`` finds the 150 synchronizer flops that it
   -ignore_clock_latency                   miiN_rx_rst_n, miiN_tx_rst_n            two-flop reset_sync, so its wire is only bounded, to one   times and every other reset pin timed by recovery and
                                                                                   period of the fastest domain that it reaches               removal
   set_false_path -hold            func    from the same reset inputs              an asynchronous assertion has no hold relation to any      none; the crossings check of the sign-off takes each
                                                                                   clock                                                      reset input as a reset crossing
   set_max_delay 12.0              func    between core and rxN, core and txN,     FIFO words, Gray pointers, clock-alive toggles, abort      the crossings check of the sign-off (7 of 7 in
   -ignore_clock_latency                   both ways                               levels and reset indications cross only through two-flop   ``runs/signoff_pass5.rst``); the reset crossing cases of
                                                                                   synchronizers or under a synchronized pointer, so the      ``tests/unit/crossings``, which skew the requests at the
                                                                                   skew among the bits is bounded to the core period          queue manager; no proof that each bus keeps its skew
   set_false_path -hold            func    the same clock pairs                    no hold relation between unrelated clocks                  none needed beyond the crossings check
   set_max_delay 12.0              func    between host and core, both ways        the register access and the stop handshake are levels      the crossings check of the sign-off; the register and
   -ignore_clock_latency                                                           held under a synchronized request, so the skew among the   resets runs of the testbench exercise the handshake, and
                                                                                   bits is bounded to the core period                         ``tests/unit/control`` skews the 49 request bits against
                                                                                                                                              a host reset at csr's sampling edge; no assertion
   set_false_path -hold            func    the same clock pairs                    no hold relation between unrelated clocks                  none needed beyond the crossings check
   set_max_delay 40.0              func    from rxN to txN                         the only such path is the lockup latch that joins the two  on the clone's database the latch is each port's only
   -ignore_clock_latency                                                           halves of the port chain, which carries data in scan       such path (``runs/handoff_pass5.rst``); no check
                                                                                   shift alone                                                repeats it
   set_false_path -hold            func    from rxN to txN                         no hold relation between unrelated clocks                  none needed
   set_case_analysis 1             shift   test_mode                               puts test_clk on all 14 clock trees and bypasses every     ``tests/scan`` shifts every chain with test_mode at 1
                                                                                   reset synchronizer and registered reset stage
   set_case_analysis 1             shift   scan_en                                 shifts every chain and opens every clock gate              ``tests/scan`` shifts every chain with scan_en at 1
   set_case_analysis 1             shift   every reset input                       reset inputs stay released while shifting, so that no      ``tests/scan`` holds every reset input at 1
                                                                                   flop is cleared
   ==============================  ======  ======================================  =========================================================  =========================================================

Hand-off views
==============

``make views`` writes the views from the final database into
``build/flow/views_out``, and ``make signoff`` builds them too. Each corner
and mode is written in an OpenROAD session of its own, and each view is read
back once before the target ends.

.. table:: Views

   ============================  ====================================================================
   File                          Contents
   ============================  ====================================================================
   galeras_tsw.gds               the layout, with the kit's cells and the SRAMs merged in
   galeras_tsw.lef               abstract from write_abstract_lef, with the occupied layers bloated
   galeras_tsw_ss.lib,           timing models from write_timing_model at ss_100C_1v60, tt_025C_1v80
   galeras_tsw_tt.lib,           and ff_n40C_1v95, functional mode
   galeras_tsw_ff.lib
   galeras_tsw.v                 netlist without supply pins or filler, decap and tap cells
   galeras_tsw_supplies.v        netlist with supply pins and every cell
   galeras_tsw_ss.spef,          extracted wires at each corner, with the kit's max, nominal and min
   galeras_tsw_tt.spef,          rules
   galeras_tsw_ff.spef
   galeras_tsw_func.sdc,         each mode's constraints as applied after the clock trees (write_sdc)
   galeras_tsw_shift.sdc
   ============================  ====================================================================

The timing models include the block's clock insertion in every arc from a
clock pin. They leave out the buf_2 drive that the constraints put on every
input, clock pins included, since the chip's own drivers come on top of a
model: on release 1.0's final database, leaving it out took about 0.12 ns
off each clock pin's arcs at ss (core_clk 3.390 to 3.276 ns;
``runs/closure_pass10.rst``); release 1.0's own views still include it. The
written SDC keeps the buf_2 drive, and names the reference pin of each port
budget as chosen at the slow corner with that drive held back (on release
1.0's database one of them, for scan_in[2], differed from the pin that the
constraints choose with it). The models and wires come from the final
database of the run of fa3dd91, whose setup, hold, clock and electrical
limits are still open, and every figure that involves an SRAM rests on the SRAMs' typical
Liberty with a 10% derate, so the views are fit for planning the chip but
not for its sign-off.

Power
=====

The block is fed from a ring at its edge, which the chip grid joins. Its
static IR drop is computed from that ring and held to the specification's
limit. The drop of the chip grid up to the ring adds to it, so the chip must
budget its own share separately. The core stop leaves every supply on.
