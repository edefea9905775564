eco-05: hold against the base's worst on the routed wires
=========================================================

A partial sign-off of ``eco-04`` (``--only`` with the layout checks) passed every check it ran
but read the worst hold at FF as +9.079 ps, where the base's sign-off read +9.094 ps on the
same path. Nothing on that path changed. The thirteen new clock pins load the tree's upper
levels a little, so every register's clock moves by some femtoseconds, and the base's own
tightest shift path ended 0.015 ps lower.

.. code-block:: text

   base  hold/func/FF 0.009094 ns  u_rp.head[57]$_DFFE_PP_/QN to u_pt.t2[76]$_DFF_P_/SI
   ECO   hold/func/FF 0.009079 ns  u_rp.head[57]$_DFFE_PP_/QN to u_pt.t2[76]$_DFF_P_/SI

The ECO stage now extracts its routed wires and opens for hold repair the net into each
endpoint that has less than 10 ps of hold at FF, with every base cell held, so that only hold
buffers are added. It legalizes them with the base cells locked, removes the wires of the nets
that changed and routes them again. Twelve endpoints were under 10 ps and took 14 cells.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, ``--only`` run)
     - Base (signoff-04)
     - eco-04
     - eco-05
   * - Hold at FF
     - +9.094 ps
     - +9.079 ps
     - +9.921 ps
   * - Setup at SS
     - +137.33 ps
     - +137.39 ps
     - +137.39 ps
   * - Cells added, removed, moved, resized
     - 
     - 260, 29, 0, 0
     - 274, 29, 0, 0
