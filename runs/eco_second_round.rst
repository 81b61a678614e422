Second ECO round on the run of de4ce46
======================================

On the run of ``de4ce46`` (``runs/closure_pass13.rst``) the ECO repaired slew,
capacitance and setup on the detailed stage's extracted wires and then put
in its diodes, 4,786 on the global route of the touched nets and 1,545, 552
and 276 in three rounds on the routed wires. The final database missed
setup by 3.659 ns and recovery by 0.787 ns at drivers loaded by those
diodes. The Makefile can run a second ECO round (``ECO_ROUNDS=2``), which
repairs on the first round's extracted wires, diodes included. It was tried
on that run's build, from its ``eco1.odb``, with ``make build/flow/eco2.odb
ECO_ROUNDS=2 NUM_THREADS=8`` from 22:20 UTC on 2026-12-24, beside the first
stages of the run of ``752b2ba``.

Results
-------

The functional part read the first round's wires at -3.659 ns on 439
endpoints, TNS -753.8 ns, as the sign-off had. It repaired 224 slew and 30
capacitance violations (88 cells resized, 24 buffers) and setup to -0.349 ns
on 3 endpoints in its own figures (168 resized, 4 buffers, 33 pin swaps),
then hold with 21 buffers.

.. table:: Attempts of the second round's shift part

   ========================================  ==================================================
   Attempt                                   Outcome
   ========================================  ==================================================
   as the flow stands                        157 hold buffers, then the legalization check
                                             failed with 86 overlaps (DPL-0033): the first
                                             round's antenna repair had left 139,036 cells FIRM
                                             (23 on the detailed stage's database), so the
                                             legalizer left the resized ones where they were
   FIRM cells set back to PLACED             legalized; 416 instances new, resized or moved,
                                             1,081 nets routed again globally (overflow 1); the
                                             antenna repair on that global route stopped with a
                                             segmentation fault in
                                             ``RepairAntennas::setDiodeLoc``
   as above, without the diodes on the       detailed route of the touched nets: 95,937,
   global route                              52,480, 50,614, 9,035, 2,904 ... 2,139 and from
                                             the 14th iteration 2,138 violations to the 64th
                                             (1,938 shorts, 198 metal spacing, mostly between
                                             wires that the round kept); 158 nets over the
                                             antenna ratio; the antenna repair on the routed
                                             wires stopped with the same segmentation fault
   ========================================  ==================================================

Decision
--------

The second round gives no usable database, so the flow keeps one ECO round
(``ECO_ROUNDS=1``) and the changes tried here are not kept (commit
``5b42c38``). The run of ``752b2ba`` therefore carries the same cause of its
late misses as that of ``de4ce46``. A repair that sees the diodes needs
either diodes placed before the repair or a repair step inside the first
round after its last diode round, with its own legalization and route; neither
was written or run.

Not checked
-----------

The cause of the shorts between kept wires and of the segmentation fault
was not found. No timing was read after the second round's route, since it
never wrote a database.
