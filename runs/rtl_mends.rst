RTL mends after the run of fa3dd91
==================================

Eight defects of the RTL were found at the block's ports and in its reset
crossings after the run of ``fa3dd91`` (``runs/closure_pass12.rst``). Six are
mended in commits ``9d2f913`` and ``de4ce46``, two in ``752b2ba``. Each has a
test that was run on the RTL before its mend and on the mended RTL. The
layout of the RTL of ``de4ce46`` is recorded in ``runs/closure_pass13.rst``,
that of ``752b2ba`` in ``runs/closure_pass14.rst``. A ninth defect, in the
same clock detectors, was listed open at ``6d2b386`` and is mended in
``b00427a`` (item 9).

Mends
-----

.. table:: Defects, mends and their tests

   ====  ==========  ==================================================  ======================================
   Item  Commit      Mend                                                Test
   ====  ==========  ==================================================  ======================================
   1     9d2f913     tx_select subtracts the words ahead on the wire     gates run, class 3 frames queued in
                     (words_ahead x 320 ns) from the time left           closed entries of 26.0 to 27.5 us
   2     9d2f913     a list access gets the SRAM only in its first 48    gates run, lists of 1 ns entries
                     wait cycles and is then dropped                     (cases A and B of the defect)
   3     9d2f913     mii_tx leaves reset into the gap                    resets run, one-clock transmit resets
   4     9d2f913,    port resets reach the core through synchronizers    ``tests/unit/crossings``, resets at
         de4ce46     that also synchronize the assertion; each FIFO      the capture edges and in a core stop
                     side leaves a reset of the other domain after the
                     other side
   5     9d2f913     csr's held answer has no reset                      regport run, core accesses cut off by
                                                                         a host reset
   6     9d2f913     reg_port's held request has no reset                ``tests/unit/control``, 49 skewed
                                                                         request bits against a host reset
   7     752b2ba     words_ahead adds five words for every frame start   gates run, port 5, a runt cut through
                     among the last ten data entries written             behind a queued class 3 frame
   8     752b2ba     the clock detectors count changes only from the     ``tests/unit/crossings``, port 1's
                     third core cycle after a reset                      clocks stopped with the alive flop at
                                                                         1, then a core reset
   9     b00427a     the clock detectors are also held in reset with     ``tests/unit/crossings``, port 1's
                     the core's view of their port reset                 clocks stopped with the alive flop at
                                                                         1, then a port reset of 40 or 200 ns
   ====  ==========  ==================================================  ======================================

Results before and after
------------------------

The gates, resets and regport cases of items 1 to 3 and 5 fail on the RTL of
``56a284e`` and pass on that of ``de4ce46``. The crossing cases ran on the RTL
of ``56a284e``, ``9d2f913`` and ``de4ce46``, and those of item 8 on ``8f43e81``
(the RTL of ``de4ce46``) and ``752b2ba``.

.. table:: Crossing and detector cases on the RTL before each mend

   ===========================================  ==========================================================
   Case                                         RTL before the mend
   ===========================================  ==========================================================
   receive resets at the grant, 0.3 and 0.8 ns  fail (56a284e): port 2 forwards none of three frames after
                                                the reset, and 127 of 128 cells are free
   transmit resets at the read, 0.3 and 0.8 ns  fail (56a284e): port 5 loses a frame and sends an 800-byte
                                                copy with a bad FCS
   core reset at a receive write                fail (56a284e): a 196-byte frame leaves five ports with a
                                                bad FCS after the reset
   core reset at a transmit load                pass (56a284e)
   receive resets in a core stop, 2 cases       fail (56a284e and 9d2f913) at the port-side check only;
                                                the frame checks pass, because the core side is cleared
                                                at the core edge at which its synchronizer first shows
                                                the new pointer
   transmit resets in a core stop, 2 cases      pass (56a284e), fail (9d2f913) at the port-side check only
   host reset against the sampling edge         fail (56a284e): a unit sees a write mixed from two requests
   receive detector after a core reset          fail (8f43e81): receive port 1 up in 16 of 40 core cycles,
                                                PORT_STATUS 0x3F3F 320 ns after the reset
   transmit detector after a core reset         pass (8f43e81): the detector is up for 16 cycles, but
                                                tx_up waits for the transmit link
   ===========================================  ==========================================================

The gates case of item 7 ends the second class 3 frame after its gate closed
at four of its six open entries on the RTL of ``8f43e81``:

.. code-block:: text

   BENCH FAIL: port 5 frame 26 (class 3) ended 91609.0 ns after the time was set, 859.0 ns after its gate closed at 638660.0 ns in run gates
   error: port 5 frame 29 (class 3) ended 138129.0 ns after the time was set, 629.0 ns after its gate closed at 685180.0 ns
   error: port 5 frame 32 (class 3) ended 184849.0 ns after the time was set, 349.0 ns after its gate closed at 731900.0 ns
   error: port 5 frame 35 (class 3) ended 231849.0 ns after the time was set, 99.0 ns after its gate closed at 778900.0 ns

At 20.25 us the frame waited for the next entry and at 21.5 us it ended in
time. On ``752b2ba`` it waits for the class 3 entry after each open entry of
20.25 to 21.25 us and ends inside the one of 21.5 us, 121 ns before the close
in the bench's time. The whole bench passes 29 of 29 items on ``752b2ba``,
with the twelve runs in 35.3 s.

Mutants
-------

The RTL of ``de4ce46`` brought a new draw of the sign-off's mutant check, of
which the bench before commit ``fd14f81`` caught 23 of 30 over all modules.
The three checks of ``fd14f81`` raised it to 26 of 30 and 18 of 20 in control
logic (``doc/verification.rst``).

Item 9
------

Item 8 left one way to mark a stopped port up: a port reset clears the alive
flop of mii_rx or mii_tx asynchronously, without a clock edge, and
clock_monitor, reset only with the core, counted that fall as a change and
held alive for 16 core cycles. The core's view of a short port reset rises at
the fourth or fifth core edge after the pin, and port_up was 1 for the rest of
those cycles. It was listed as an open fault at ``6d2b386``, run by ``make
misses`` on the receive side only. Commit ``b00427a`` gives each detector a
reset_stage of its own, cleared by the core reset or the core's view of the
port reset, and runs the case on both sides in the default crossings run,
with the detector checked as well as the port, and with the clock brought back
and a frame sent each way through port 1 afterwards.

``tests/unit/crossings/run.sh`` with the bench of ``b00427a``, on the RTL of
``6d2b386`` (``CROSSINGS_RTL``) and on that of ``b00427a``:

.. code-block:: text

   6d2b386:
   ERROR at 2128511.0 ns: receive port 1 was up in 12 of 43 core cycles, first 38.0 ns after the reset pulse ended
   ERROR at 2128511.0 ns: the clock detector of receive port 1 was up in 16 of 43 core cycles after the reset pulse
   ERROR at 2128511.0 ns: 1 of 3 PORT_STATUS reads show receive port 1 up, the first answered 140.0 ns after the pulse ended
   FAIL stopped_receive_port_stays_down_after_port_reset_40ns (0 capture splits)
   ERROR at 2195731.0 ns: the clock detector of receive port 1 was up in 16 of 57 core cycles after the reset pulse
   FAIL stopped_receive_port_stays_down_after_port_reset_200ns (0 capture splits)
   ERROR at 2262751.0 ns: the clock detector of transmit port 1 was up in 16 of 43 core cycles after the reset pulse
   FAIL stopped_transmit_port_stays_down_after_port_reset_40ns (0 capture splits)
   ERROR at 2330191.0 ns: the clock detector of transmit port 1 was up in 16 of 57 core cycles after the reset pulse
   FAIL stopped_transmit_port_stays_down_after_port_reset_200ns (0 capture splits)
   14 passed, 4 failed

   b00427a:
   PASS stopped_receive_port_stays_down_after_port_reset_40ns (0 capture splits)
   PASS stopped_receive_port_stays_down_after_port_reset_200ns (0 capture splits)
   PASS stopped_transmit_port_stays_down_after_port_reset_40ns (0 capture splits)
   PASS stopped_transmit_port_stays_down_after_port_reset_200ns (0 capture splits)
   18 passed, 0 failed

On ``6d2b386`` a 200 ns pulse hides the fault at the port, because the
detector's 16 cycles end before the reset indication rises, and the transmit
port hides it because its link state also waits for mii_tx's abort
acknowledge; the detector itself is up for 16 cycles in all four. No port of
the block was seen up by this on the transmit side.

Not run
-------

No layout or gate-level run was made of the RTL of ``8f43e81`` for item 7 or
8. Item 9 is laid out with the whole RTL of ``b00427a``
(``runs/closure_pass15.rst``).
