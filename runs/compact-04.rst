compact-04: the tree on the default rule
========================================

The tree builder gives half of the tree's levels a non-default rule (double spacing), which the
placement estimate that the balance step reads does not know (``compact-03``). This attempt builds the
tree with ``-apply_ndr none`` (``tree_ndr`` in the derivative's settings), so that every clock net is
routed as it was estimated, and keeps ``compact-03``'s balance step. The base's tree is unchanged: it
gets no such option.

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow estimate after the balance
     - Sign-off skew, SS / TT / FF
     - Sign-off setup, 1.0 ns
     - Sign-off hold, FF
   * - ``compact-03``
     - 17.9 ps
     - 21.2 / 16.7 / 16.2 ps
     - passed
     - passed
   * - ``compact-04``
     - 17.9 ps
     - 18.8 / 17.6 / 17.9 ps
     - +113.1 ps
     - +13.5 ps

The sign-off now reads within 1 ps of the estimate, and the skew is under the derivative's 20 ps at
every corner. The router had 0 violations and the flow's setup on extracted wires was +104.6 ps. The
earliest registers are still the sort array's gated leaves and one free leaf at 214 to 215 ps, the
latest leaves of the sort array's late branch and of the loop channel at 231 to 233 ps. The balance step
had stopped at 17.9 ps with both ends frozen, since it stepped one size at a time and a buffer's delay
into a leaf does not follow its drive strength. ``compact-05`` changes the step.

Figures are from ``signoff run signoff/fbs_compact_1g.toml --only slack,clocks`` on each layout.
