compact-03: a balance step after the tree
=========================================

The sign-off's arrivals of ``compact-01`` showed where the 20.7 ps came from: the earliest registers
are the sort array's gated branch and two free leaves (212.3 to 215 ps at SS), the latest the leaves of one
branch in the loop channel (``clknet_3_6__f_core_clk``, 227 to 233 ps). The tree builder's own 12.7 ps
does not see these branch offsets. This attempt adds a step of the derivative's own after the SRAM gates
are hung on the tree (``flow/compact/tree_balance.tcl``, sourced by ``flow/cts.tcl`` where a derivative
has one). It times the core registers' clock pins at the slow corner on the placement's wire estimate,
and resizes leaf drivers at either end of the spread, or the buffer that feeds the leaf where the leaf's
own driver cannot move its end, keeping a step only where the end moves in and the spread does not grow.
It stops at 16 ps or when no step helps.

At the flow's estimate the step took the spread from 22.5 to 17.9 ps with 7 resized drivers. At the
sign-off it came out worse, 21.2 ps at SS:

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow estimate after the tree
     - Sign-off, SS
     - Earliest leaves (sign-off)
     - Latest leaves (sign-off)
   * - ``compact-01``
     - 22.6 ps
     - 20.7 ps
     - sort array's gated branch, 212.3 ps
     - ``clknet_leaf_87_core_clk``, 233.0 ps
   * - ``compact-03``
     - 17.9 ps
     - 21.2 ps
     - ``clknet_leaf_110_core_clk``, 211.3 ps
     - sort array's gated leaves 86 to 100, 232.4 ps

One of the kept steps weakened a feed buffer of the sort array's gated branch
(``clkbuf_3_4__f__07534_``, BUFx12f to BUFx12). The estimate moved its leaves 8.9 ps later, into the
middle of its spread, and the sign-off about 10 ps later, from 220.8 to about 231 ps, which was already
its late end. The branches' offsets differ between the two. To find how far the estimate can be trusted, we timed every core register of this
layout's tree database both ways and compared it with the sign-off's arrival of the same register
(6,573 registers):

.. list-table::
   :header-rows: 1

   * - Estimate after the tree
     - Correlation with the sign-off
     - Spread (ps)
     - Sign-off's spread (ps)
     - Deviation, one sigma (ps)
   * - Placement wires
     - 0.943
     - 17.8
     - 21.2
     - 1.41
   * - Global routes
     - 0.777
     - 27.7
     - 21.2
     - 4.48

The placement estimate follows the sign-off register by register, but not for the upper nets of the
tree, which the router builds with the non-default rule (double spacing) that the tree builder gives
half of its levels. The estimate knows no such rule. ``compact-04`` takes that up.
