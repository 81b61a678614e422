Antenna diodes in the corridor group, and a release run not finished
=====================================================================

This session set out to take the flow of ``152cc32`` with one change
through a clean-clone ``make signoff`` on 8 threads as the release run of
issue 12. The change answers the one floorplan rule that failed on
``152cc32`` (``runs/closure_pass7.rst``): ``corridor_contents`` counted
1,111 antenna diodes in the corridor fence as cells that do not belong
there. The detailed stage's antenna round places each diode beside the gate
that it protects, without regard to the fence, so diodes on pass-through
nets stood in the fence without being members of its group.

The fix
-------

``join_corridor`` (``flow/stages.tcl``), which already takes repair's
repeaters on the pass-through bus into the corridor group, now takes antenna
diodes on the same terms: a diode in the fence that shares a net with the
bus or with a member joins. The detailed stage calls it after its antenna
round. Three clean clones ran ``make signoff``:

.. table:: Clean-clone runs of this session (8 threads)

   ===========  ==========================================================  ==============
   Commit       Outcome                                                     make signoff
   ===========  ==========================================================  ==============
   ``b664b64``  synthesis to the route stage in about 20 minutes; the       1,633 s, exit 1
                detailed stage stopped at ``join_corridor``: ``invalid
                command name "inst_center"`` (the procedure lies in
                ``flow/scan.tcl``, which the other stages read and
                ``flow/detail.tcl`` did not)
   ``ddbabe8``  the same stages again; the detailed stage joined 1,111      1,718 s, exit 1
                diodes and stopped at its placement check:
                ``[WARNING DPL-0008] Region placement check failed (2).
                ANTENNA_2961 ANTENNA_3264`` (two diodes straddled the
                fence's south edge)
   ``49a715c``  a diode joins only when it lies wholly in the fence;        see below
                started at 14:22 UTC
   ===========  ==========================================================  ==============

In both stopped runs ``make -k`` went on to the sign-off command, which
failed every check that needs ``build/flow/final.odb``, and to the
clock-stop check of its netlist runs, which failed on their missing logs;
neither verdict is a result of the design. The check of ``49a715c`` was
made first in a scratch session: the detailed stage's script up to its
placement check, on the route database of ``ddbabe8``'s run, ended::

   [INFO GRT-0015] Inserted 11298 diodes.
   corridor: 1109 repeaters and diodes joined the fence

with ``check_placement`` passing. The two straddling diodes stay outside
the group, so ``tests/floorplan`` can still count them as strangers in the
fence.

CI
--

``.ci/run`` with an empty HOME passed in clean clones of ``b664b64``
(8 threads, with the first closure run beside it) and of ``ddbabe8``
(608 s, ``NUM_THREADS=4`` at nice 19 beside the second closure run).

Run of 49a715c up to the detailed stage
---------------------------------------

The third clone repeated the stages of ``152cc32`` exactly up to the
detailed route: the route stage's global route again overflowed by 1,155,
the antenna round again found 4,018 nets, put in 1,513 jumpers and 11,298
diodes, and the detailed route went through the same counts (80,358,
37,385, 34,391, 4,038, 350, 43, 30, 20, 20, 0), in 23 min 54 s here against
41 min 14 s in ``152cc32``'s run. ``check_antennas`` again found 662 nets
and 825 pins. The stage's log reads ``corridor: 1109 repeaters and diodes
joined the fence``. ``tests/floorplan`` on its ``detail.odb`` then read::

   FAIL corridor_contents: 1538 pass-through cells, 0 of them outside, 2 other cells inside

against 1,111 other cells on ``152cc32``: the two diodes that straddle the
fence's edge. Every other rule of the check passed.

What did not happen
-------------------

Two stopped runs and the time that the session lost left no room for the
whole run: with the detailed route (about 41 minutes), the ECO round
(about an hour) and the sign-off from the final database on (5,256 s on
``152cc32``), the run of ``49a715c`` needs about four hours, and the
session had to land before that. When the session landed the run was in the
ECO round's shift session; it stops with the session, no sign-off command
ran on a new database, and release 1.0 was not made. Every figure of the README and of ``signoff/pending`` still comes from
``152cc32`` (``runs/closure_pass7.rst``).
