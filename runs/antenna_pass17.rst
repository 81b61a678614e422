The ECO's buffer that drove only diodes (net6729)
==================================================

The GDS of the run of ``b00427a`` (``runs/closure_pass15.rst``), measured
with the metal and gates inside the cells and macros, breaks the technology
LEF's met3 side-area rule on ``net6729`` (driver ``split6745/X``): 5,296
against 2,772, on a net that the sign-off command does not name. This record
gives the run that built that layout again, the cause found on it, the two
changes to the ECO that followed, and the layout that they gave.

Method
------

A clean clone of ``03c29a9`` (the flow of ``c1505c7`` with the final stage's
renaming of nets named like instances) ran ``make signoff NUM_THREADS=12``
from 22:01 UTC on 2026-12-29. Beside it ran CI of ``9dbb58e`` and of
``8ac0789`` on 3 threads, and ``tests/antenna`` on the detailed database.
At 00:28, after the ECO's functional session, the run was stopped in its
shift session, pulled to ``8ac0789`` (first change below) and started again
from the ECO; that shift session died at 00:39, and the clone was pulled to
``e7f89c3`` (second change below) and ran ``make -k gds reports
build/flow/final.png NUM_THREADS=12`` from 01:22. Every stage before the
ECO has the inputs of ``03c29a9``.

Stages
------

The stages through the detailed route gave the figures of the run of
``b00427a``: 111,502 cells after synthesis, -0.664 ns after the route
stage's second repair round, and 627 nets over the antenna ratio after the
detailed route. ``tests/antenna`` on the detailed database's GDS (streamed
from its DEF with fill, two processes, 21 minutes) found 622 net pieces over
a limit on 576 nets (64 on met1, 88 on met2, 457 on met3, 13 on met4, none
on the cuts, li1 or met5), every one among the 627 nets of
``check_antennas``.

The ECO's functional session gave ``split6745``, a ``dlymetal6s2s_1`` put in
by the setup repair, whose output ``net6729`` has no pin but the diodes
``ANTENNA_20`` to ``ANTENNA_23``, about 424 um east and 123 um north of it:
the repair counts a diode's pin as a load and had moved those four diodes of
``_002449_`` behind a buffer of their own. Two measurements give the rest:

- ``check_antennas -verbose`` on a hand-drawn DEF with two 489 um met3 nets
  from a ``dlymetal6s2s_1`` output: into a ``diode_2`` it reports nothing for
  the net, and into a ``buf_2`` input it gives 2,747.82 against 2,771.60, a
  gate area of the input's 0.159 um2 and the driver output's 0.126 um2. A net
  whose only other pins are diodes has no input pin, and the check skips it.
- KLayout's net extraction of the kit's cell GDS puts 0.126 um2 of gate and
  0.429 um2 of diffusion on the ``X`` pin of ``dlymetal6s2s_1`` and of
  ``dlymetal6s4s_1``, as their LEF states; these two and
  ``macro_sparecell`` are the only cells of the LEF with a gate area on an
  output.

On the GDS the wire of ``net6729`` is therefore measured against the delay
cell's own 0.126 um2 and the driver's diffusion alone, which is the 5,296
against 2,772 of the finding.

Changes
-------

``8ac0789``: after the repairs of each ECO session, a buffer or inverter
whose output net has diodes as its only pins is removed with the diodes and
the net; the net that fed it loses a pin and is routed again with the
ECO's antenna repair. On this run's functional database it removed exactly
``split6745`` and its four diodes (201,194 to 201,189 instances).

The shift session of ``8ac0789`` then died (exit 139) right after the global
route of the touched nets, in the antenna repair, whose messages the flow
holds back. A trial on the route stage's database (a scratch script outside
the repository, one thread) gave the cause: with three unconnected diodes
named ``ANTENNA_1``, ``ANTENNA_2`` and ``ANTENNA_4``, a global route and
``repair_antennas`` died with signal 11 in ``RepairAntennas::setDiodeLoc``
(``dbInst::getBBox``) after its jumpers; with ``ANTENNA_1`` to
``ANTENNA_3`` it put in 10,944 diodes, the first named ``ANTENNA_4``. The
repair names a new diode by the count of diodes in the block, and a name that
exists already gives it no instance.

``e7f89c3``: the highest-numbered diodes take the freed names
(``ANTENNA_10941`` to ``ANTENNA_10944`` became ``ANTENNA_20`` to
``ANTENNA_23`` in a trial on the detailed database).

Result
------

The shift session of ``e7f89c3`` found no buffer left to remove, touched
6,535 nets (3,094 instances new, resized or moved, the four renamed diodes
among them), put 4,849 diodes on their global route (17 unplaced and
removed), and routed them in detail from 01:34 after one restart at
DRT-1231 (four pins, among them
``u_queue_manager.record_bytes[25]_reg/RESET_B``). Its three diode rounds on
the routed wires (1,340, 301 and 141 new diodes) left 17 nets over the ratio
in ``check_antennas``, and the final database and GDS were written at 03:05
and 03:06 (``runs/final_pass17.png``, drawn by ``flow/picture.py`` from
the final DEF).

On that layout:

- ``signoff run signoff/galeras_tsw.toml --only antenna`` (its own output
  folder, 228 s): ``OPEN antenna``, 17 nets, the worst the tie nets of three
  SRAMs' csb1 on met3 (``tie_BUF2_hi`` 16,468.53 against 12,163.40,
  ``tie_FDB0_hi`` 10,908.53 against 10,250.72, ``tie_GCL_hi`` 10,667.33
  against 400), then ``net4920`` on met3 (17,960.33 against 13,589.00),
  ``net4957``, ``net4862`` and ``net4960`` on met1, and ten pass-through
  input nets ``pt_wr_in[...]`` on met2 and met3 at 421 to 660 against 400.
- ``tests/antenna`` on ``final.gds`` (``ANTENNA_JOBS=4``, about 14 minutes):
  ``ANTENNA FAIL``, 15 net pieces on 14 nets (3 on met1, 2 on met2, 10 on
  met3; none on the cuts, li1, met4 or met5), every net among the 17 of
  ``check_antennas``; no net is over a limit on the GDS alone. The three tie
  nets are under their limits on the GDS.

``net6729`` and ``split6745`` are not in the layout.

Not run
-------

The rest of the sign-off command, the project's other final checks, the
views and the clock-stop run on the final netlist were not run on this
layout within the session, so its timing, DRC, LVS and other figures are not
recorded here; the flow's own reports were started beside the checks. The
figures of the README stay those of the run of ``b00427a``.
