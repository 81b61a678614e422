SRAM capture and input flops beside their macros
================================================

Read data of every SRAM arrives after the falling edge of the core clock, so
its capture flop has half a cycle, and the specification places the capture
flops within 100 um of the macro pins and the flops on the address, select
and write pins beside the SRAMs. Up to commit ``1ca4e7c`` nothing in the flow
placed them, and global placement drew them towards the logic that they
feed. The new floorplan rule (``neighbours_*``) run on that commit's placed
database fails on all nine SRAMs::

   FAIL neighbours_FDB2: 32 capture and 42 input flops, 69 of them more than 100.0 um from their pins, farthest 1703.3 um (u_header_stage.u_fdb.u_fdb2.addr\[4\]_reg)
   FAIL neighbours_FDB3: 32 capture and 30 input flops, 62 of them more than 100.0 um from their pins, farthest 1703.3 um (u_header_stage.u_fdb.u_fdb2.addr\[4\]_reg)
   FAIL neighbours_BUF3: 32 capture and 43 input flops, 75 of them more than 100.0 um from their pins, farthest 1794.0 um (u_queue_manager.bank_address\[3\]_reg)

The worst FDB3 read there crossed twelve wire buffers to its capture flop
and kept 1.260 ns at ss with ideal clocks::

   -0.458    6.458 v u_header_stage.u_fdb.u_fdb3.u_macro/dout0[18] (sky130_sram_1kbyte_1rw1r_32x256_8)
    0.307    6.765 v wire4545/X (sky130_fd_sc_hd__buf_2)
   ...
    0.002    9.703 v u_header_stage.u_fdb.capture_high[18]_reg/D (sky130_fd_sc_hd__sdfrtp_1)
             1.260   slack (MET)

Fix
---

The floorplan stage now finds the flops by structure and fixes each in the
free sites nearest its pin, outside the halo, with a free space of its own
width after it. The placement stage frees them before legalization, as it
frees the corridor registers. Each SRAM has 32 capture flops, and 30 to 43
flops drive its port 0 inputs, 574 flops in all::

   floorplan: FDB3 has 32 capture and 30 input flops fixed beside the SRAMs, 30 of them shared with another SRAM, farthest beside it 81.0 um
   floorplan: BUF0 has 32 capture and 43 input flops fixed beside the SRAMs, 0 of them shared with another SRAM, farthest beside it 34.5 um
   floorplan: GCL has 32 capture and 42 input flops fixed beside the SRAMs, 0 of them shared with another SRAM, farthest beside it 41.4 um

Synthesis merged the address, select and write enable flops of FDB0 and
FDB1, and of FDB2 and FDB3, and the write data flops of FDB0 and FDB2 (32)
and of FDB1 and FDB3 (20). The shared address flops sit midway in the gap
that both SRAMs' side pins face, 81 um from each, and the shared write data
flops sit beside FDB0 and FDB1, which leaves a write data wire of about
1.3 mm to FDB2 and FDB3 on a path with a full cycle. The check holds a
shared flop to the nearer of its pins.

Both placements were made with ``make place NUM_THREADS=2`` from the same
``synth.v``, main's in a run-time copy of commit ``1ca4e7c`` under the build
folder. Main's placement on 2 threads gave exactly the figures of the
reference run on 8 threads (global placement HPWL, legalized HPWL and every
slack), so the thread count did not move them. The overflow is that of
``make judge`` (clock nets left out, the flow's derating, 15 extra
iterations), and the read and input slacks are the worst paths through the
``dout0`` pins and into the port 0 inputs of each SRAM, from
``report_checks`` and ``find_timing_paths`` on placement parasitics.

.. table:: Main against the flops beside the SRAMs, same netlist, 2 threads

   ===================================  ==============  ==============
   Figure                               main            beside
   ===================================  ==============  ==============
   floorplan check                      24 of 33        33 of 33
   farthest capture flop (um)           1,624.7 (FDB3)  42.0 (GCL)
   farthest input flop (um)             1,794.0 (BUF3)  81.0 (FDB gaps)
   FDB3 read slack, ss (ns)             1.260           4.582
   FDB2 read slack (ns)                 2.265           4.582
   BUF0 and BUF3 read slack (ns)        2.966, 2.994    4.729, 4.728
   worst read slack of any SRAM (ns)    1.260           4.570
   worst input slack of any SRAM (ns)   3.964           4.489
   core WNS, ss (ns)                    -0.209          -1.177
   core TNS (ns)                        -1.553          -8.490
   failing core endpoints               28              61
   hold WNS, ss (ns)                    0.295           0.276
   global placement HPWL (m)            7.34            7.09
   legalized HPWL (m)                   8.337           8.268
   judged overflow                      1               12
   judged wire (m)                      12.27           12.54
   ===================================  ==============  ==============

All 288 read data nets now go from the pin to the capture flop without a
repeater (173 of them had repeaters on main), and every read keeps more
than 4.5 ns. The core loses 0.97 ns of worst slack, because the address
logic of the packet buffer moves away from its flops: the bank address
flops of BUF2 and BUF3 now stand in the buffer row's gaps, about 1.3 mm
east of the queue manager's address multiplexers, and the wire that ran from
the flop to the SRAM pin with most of a cycle to spare now ends a path of 17
logic levels and 12 buffers from a port reset synchronizer::

    0.697    9.691 v wire872/X (sky130_fd_sc_hd__buf_16)
    0.227    9.918 ^ _133355_/Y (sky130_fd_sc_hd__o41ai_4)
    0.555   10.473 ^ wire759/X (sky130_fd_sc_hd__buf_6)
   ...
    0.171   12.134 v _133357_/Y (sky130_fd_sc_hd__nand2_1)
            12.134 v u_queue_manager.bank_address[16]_reg/D (sky130_fd_sc_hd__sdfrtp_1)
            -1.177   slack (VIOLATED)

Ten ``bank_address`` endpoints fail by 4.03 ns together, against three by
0.29 ns on main, and the PSFP token registers, which no SRAM touches, fail at
36 endpoints against 14 with the different placement of the rest of the
block. The judged overflow rises from 1 to 12: 9 in the band above the
buffer row (``bank_wdata`` and the read data of BUF2) and 3 below the FDB
row.

After the clock trees
---------------------

``make cts NUM_THREADS=2`` was then run on the new placement and compared
with the clock-tree stage of the reference run of commit ``1ca4e7c``, which
was made on 8 threads, so that the two trees need not come from equal
settings. Slack is with propagated clocks after setup and hold repair at
both corners (``cts_repair.log``, ``cts_func_timing.txt``), the reads again
through the ``dout0`` pins at ss::

   slow: setup -1.060 hold 0.262
   fast: setup 4.639 hold 0.100

.. table:: After the clock-tree stage

   ===================================  ==============  ==============
   Figure                               main            beside
   ===================================  ==============  ==============
   FDB3 read slack, ss (ns)             0.202           3.561
   worst read slack of any SRAM (ns)    0.202 (FDB3)    3.533 (FDB2)
   core WNS, ss (ns)                    -0.328          -1.060
   core TNS (ns)                        -1.310          -2.744
   failing core endpoints               9               7
   hold WNS, ff (ns)                    -0.064          0.100
   shift-mode hold WNS (ns)             0.084           0.088
   ===================================  ==============  ==============

On main the trees took another 1.06 ns from the FDB3 read. With the flops
beside the SRAMs every read keeps more than 3.5 ns, and five of the seven
failing endpoints are ``bank_address`` flops, on all four buffer SRAMs (-1.060,
-0.911, -0.546, -0.193 and -0.005 ns). The two others are FDB host
registers at -0.016 and -0.014 ns, which fail on main as well.

Buffer input flops left to the placer
-------------------------------------

The flow then placed only the capture flops of the four buffer SRAMs
beside them and left their input flops to the placer
(``sram_input_masters`` in ``flow/settings.tcl``), and the check asks for
input flops only on the FDB and GCL SRAMs and for a capture flop for every
connected read pin of every SRAM. On 4 threads, from the same netlist:

.. table:: Buffer input flops free (stock trees)

   ============================  ==============  ==============  ==============
   Figure                        main            beside          capture beside
   ============================  ==============  ==============  ==============
   core WNS at placement (ns)    -0.209          -1.177          -0.588
   core WNS after trees (ns)     -0.328          -1.060          -0.222
   core TNS after trees (ns)     -1.310          -2.744          -0.338
   failing core endpoints        9               7               4
   hold WNS after trees (ns)     -0.064          0.100           0.099
   ============================  ==============  ==============  ==============

Every rule of the floorplan check passed, the farthest flop of an FDB 81.0
um from its pin and every buffer capture flop within 24 um. The core after
the trees is 0.1 ns better than main's, so this is the flow's setting. The
SRAM read slack of this run was not reported.

Not run or not checked
----------------------

The route and the sign-off command were not run on the new placement, and
the clock skew at the capture flops was not reported alone. The FDB
capture gate clocks the 128 capture flops of all four FDB SRAMs and landed
between FDB1 and FDB2. Every SRAM figure rests on the typical-only SRAM
Liberty and is an estimate. The bank address paths need either logic that
global placement draws to the flops (it is not timing-driven) or a change
of the queue manager's address selection, and neither was tried.
