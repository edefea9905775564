compact-01: first floorplan of the compact derivative
=====================================================

The derivative's outline is fixed at 160.002 x 133.11 um, and the base's macro rules fit neither leg of
it, so the macro plan was derived again (floorplan document, "Compact derivative"). Two arrangements of
the fault buffer were judged at placement, both with the way cluster lifted one stack gap above the
descriptor queue and the scheduler row as in the base:

- A: the fault buffer's two columns face one shared channel in the north-west, flush with the core's
  west and north edges, and the sort array takes the south-west below them;
- B: the same columns flush with the south-west corner, and the sort array in the north-west.

Both ran from the same synthesized netlist (31,071 cells, 6,829 registers) at 0b83d2f, through
placement with the flow's settings, at the flow's 1.0 ns.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Worst setup at placement (SS, 1.0 ns)
     - Worst endpoint group
     - Worst hold at placement
   * - A
     - +80.2 ps
     - ``u_sd.load_key`` (key broadcast)
     - +6.9 ps
   * - B
     - +60.1 ps
     - ``apb_paddr[9]``, ``u_sd.load_key[32]``
     - +7.1 ps

The base's placement at the same period reads +83.1 ps. We kept A, whose key register sits at the
mouth of the fault buffer channel, next to the sort array. The placed layout passes the derivative's
floorplan check: cells, taps and macros fill 63.7% of the L's 16,678 um2 (65% within 4 points), 11
macros in R0 or MY, 958 pin shapes on their edges, SLVT 14.3% of 34,576 cells, chains balanced.

The layout then went to GDS with the base's tree and repair settings (``make compact-final``). The
global route had no overflow, and detailed routing ended with 0 violations. The flow's own figures at
1.0 ns, on extracted wires: setup +108.6 ps at SS, hold +32.3 ps at SS and +14.1 ps at FF.

The sign-off's slack and clock checks (``signoff run signoff/fbs_compact_1g.toml --only
slack,clocks,electrical``) passed every item, but its clock skew figure was 20.7 ps at SS against the
derivative's 20 ps (37.9 ps in release 1.3's base). The earliest registers are the sort array's gated
branch at 212.3 ps and the latest a leaf in the loop channel at 233.0 ps. The tree builder had reported
12.7 ps by its own estimate. The next attempts work on the tree (``compact-02`` to ``compact-04``).

Not run here: power, IR drop, the bench and the remaining sign-off checks.
