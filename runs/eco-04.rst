eco-04: chains and the floorplan check on the ECO layout
========================================================

The own checks on the ECO layout of ``eco-03`` found two faults. The shift simulation passed
through all eight chains, but the floorplan check failed on two items:

.. code-block:: text

   scan: PASS, 8 chains of 952 955 957 957 952 952 952 279 flops shifted 973 cycles
   FAIL notch: could not run: invalid command name "_c04dd0533d560000_p_std__optionalT_odb__Rect_t"
   FAIL scan_balance: core chains differ by 5 flops

Each new flop had joined the chain of the nearest base scan flop, and most of them sit in the
scheduler, so three chains took all thirteen. The stage now reads the base's chain record and
puts each new flop ahead of the nearest flop of one of the shortest core chains. The longest
new shift wires are 84 and 88 um, which the shift clock of 100 MHz takes easily.

The floorplan check had only ever read placed DEFs. On a routed one the database gives a wire's
extent only as a type that Tcl cannot read, so the check for wires in the notch failed to run,
as it must. It now reads the routing statements of the DEF itself, and a new bad input
(``tests/cases/floorplan/wire_in_notch.def``, a wire across the notch and nothing else there)
shows it failing.

.. code-block:: text

   scan: PASS, 8 chains of 953 954 954 954 954 954 954 279 flops shifted 970 cycles
   PASS notch_keepout: 0 objects in the notch
   PASS scan_balance: core chains differ by 1 flops
   PASS vt_mix: SLVT is 2.4% of 39453 cells (at most 25%)
   check_floorplan: 0 failed

With that, the ECO stage adds 260 cells and removes 29, moves and resizes none, keeps setup at
+127.6 ps at SS and hold at +9.42 ps at FF, and routes with no violation.
