Floorplan check on a turned SRAM
================================

The floorplan check must fail when the placed block breaks a rule.
``tests/floorplan/turned.tcl`` copies the placed database and turns FDB1
from R0 to R180 in place, keeping its lower-left corner, and
``make floorplan_check_fails`` runs the check on that copy and expects it to
fail on FDB1's orientation.

On the placed block of 103,379 synthesized cells the check passed all 23
rules. On the turned copy it failed exactly one::

   FAIL macro_FDB1: orientation R180, expected R0, data pins face north,
        expected south, side pins face east, expected west
   22 passed, 1 failed

A first version of the copy moved FDB1 down by its own height, because an
instance location in OpenDB is its origin and not its lower-left corner
once it is turned. The check then also failed spacing and keep-outs, which
hid whether the orientation rule worked alone. The copy now moves the macro
back by the difference of the two boxes.

The chain rule first failed on the real placement too, since
``repair_design`` had put buffers between some chain registers and on the
scan ports. The check now follows a chain across repeaters.
