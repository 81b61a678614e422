Whole sign-off run on the first full pass
=========================================

``signoff run signoff/galeras_tsw.toml -j 6 --record`` ran at commit
``30a92fe`` on the database, GDS and netlists of the first full pass
(``runs/route_pass1.rst``; RTL of commit ``11c7a4a``), copied into
``build/flow`` with their content. It took 7,123 s (1 h 59 min) on 6 cores
and ended ``SIGNOFF FAIL``: 22 checks passed, 7 failed (routing, antenna,
drc, lvs, slack, clocks, electrical), and frozen, rebuilt, levels, faults and
record had nothing to judge. Both modes, ``func`` and ``shift``, were judged.
The figures it recorded are in ``runs/signoff.csv``.

Checks that passed
------------------

lock, design, size (97,946 cells without buffers and ties, at most 120,000),
structure, bench (29 of 29), equiv, coverage (97.8% lines, 96.8% branches),
mutants (26 of 30 over all modules, 18 of 20 in control logic), gatesim (24
of 24, synthesized and final netlists), crossings, rtl, sdc, constrained,
exceptions, corners, parasitics (0 of 118,620 nets without parasitics),
placement (119,778 placed cells, 1.355 mm2, 48.8%, taps within 13.8 um),
macros, grid, goals, power and ir.

Power is 169.4 mW at tt_025C_1v80 on the bench's ``workload`` run (macros
71.3 mW, clock 52.5 mW, leakage 0.12 mW); the SRAMs' share rests on what
their Liberty states. Static IR drop is 0.82% on VDD and 0.79% on VSS (14.8
and 14.2 mV, at most 3%), worst at BUF0, with the supplies fed at their two
met5 pin shapes.

Failures, in the tool's own lines
---------------------------------

Setup fails at ss on extracted wires; hold misses by under a picosecond::

   fail setup/func/ss_100C_1v60: -6.6531 ns (at least 0), g_port[3].u_rx_fifo.rd_pointer[0]_reg/Q to
        g_rx_port[3].u_rx_port.frame_class[2]_reg/D; 2373 of 47166 endpoints miss, by 3510 ns in all
   fail hold/func/ff_n40C_1v95: -0.000822 ns (at least 0), reg_addr[2] to reg_rdata[3]_reg/D;
        1 of 46949 endpoints miss, by 0.000822 ns in all

Electrical limits break on the detoured wires, which were never repaired
after global routing, and 374 ports reach logic without a buffer::

   fail slew/func/ss_100C_1v60: 22794 pins over; worst fanout_1620/A 14.57 ns (at most 1.5)
   fail capacitance/func/ss_100C_1v60: 2489 pins over; worst
        g_tx_port[4].u_tx_port.ev_tx_abort_reg/Q 380.2 fF (at most 115.4)
   fail port_buffers: 374 ports meet logic with no buffer or pad between: host_rst_n, mii0_rx_dv,
        mii0_rx_er, mii0_rx_rst_n, mii0_rxd[0] and 369 more

The shift mode repeats the same slew and capacitance figures; tt and ff have
873 and 396 slew pins over.

Clocks: port skew and clock slew::

   fail port_skew/func/ss_100C_1v60/core: 0.50996 ns (at most 0.5), u_header_stage.u_fdb.key1[10]_reg/CLK
        at 6.63, mean 6.12; 1 of 18 port registers over
   fail port_skew/func/ss_100C_1v60/host: 1.544 ns (at most 0.6), u_reg_port.scratch[20]_reg/CLK at 3.665,
        mean 5.209; 117 of 630 port registers over
   fail slew/func/tt_025C_1v80: 414.09 ps (at most 150), scan_lockup_3/GATE_N; 753 of 21738 pins over
   fail port_skew/shift/ss_100C_1v60/test: 2.676 ns (at most 1.2), g_port[0].u_mii_rx.er_in_reg/CLK
        at 4.001, mean 6.677; 144 of 725 port registers over

Routing, from the router's checker on the final database (19 of 23 items
fail; the largest)::

   rules/Short/met1: 16870          rules/Metal_Spacing/met1: 16437
   rules/Metal_Spacing/met2: 6720   rules/Short/met2: 5012
   rules/Metal_Spacing/met3: 4330   rules/Short/met3: 1586
   shorts: 96972 shorts: net5316 to pt_rd_out[38] on met1 at 25.185 2106.810 um, ...

Antenna::

   fail nets: 3505 nets break an antenna rule: _000004_ on met1 at end_bytes[0]_reg/D
        (ratio 481.61, at most 400.00), ... and 3502 more

DRC, the kit's KLayout deck on the streamed GDS (18 of 21 rules fail; the
largest)::

   fail rule/m1.2: 22974 of 'm1.2 : min. m1 spacing : 0.14um'
   fail rule/m2.2: 11230 of 'm2.2 : min. m2 spacing : 0.14um'
   fail rule/m3.2: 6268 of 'm3.2 : min. m3 spacing : 0.3um'
   fail rule/m1.7: 1967 of 'm1.7 : min. m1 with holes area : 0.14um²'
   fail rule/m2.7: 1543 of 'm2.7 : min. m2 holes area : 0.14um²'
   fail rule/ct.2: 439 of 'ct.2 : min. mcon spacing : 0.19um'

LVS: shorts from the unfinished route, and wires that touch the SRAMs'
inner met1 at their edges::

   fail shorts: 2579 shorts: VDD [_080516_/VPB (1829.88, 556.24)] with VSS [...] ...
   fail macro/sky130_sram_2kbyte_1rw1r_32x512_8: 11088 faults at the macro's edge: a wire touches
        its inner met1 at (513.13, 1271.64), ...
   fail macro/sky130_sram_1kbyte_1rw1r_32x256_8: 91 faults at the macro's edge: ...

What follows
------------

Every failure but two comes from the route that did not converge: shorts and
spacing in routing, DRC and LVS, the antenna nets left after the jumpers, and
the slew, capacitance and setup misses of the detours, which no repair after
global routing corrected. The two that do not: the 374 unbuffered ports,
which the flow has never buffered, and the wires at the SRAMs' edges, which
the router laid against the macros' inner met1; both need a flow change
before the next route. Each failure stands in ``signoff/pending``.
