eco-03: hold on the loaded clock leaves
=======================================

After ``eco-02`` the worst hold path at FF read +9.07 ps against the base's +9.42 ps. It ran
into a base flop on leaf 120, which had taken two of the new flops and so drove 22 loads
instead of 20. The leaf's clock reached its registers 0.4 ps later, and the shift path into
one of them lost that much:

.. code-block:: text

   9.03 FF u_ms.entry_access[1] -> u_ms.entry_first_vpn[4]/SI
        22   15.23   26.59   30.97  138.78 ^ clkbuf_leaf_120_core_clk/Y (BUFx4_ASAP7_75t_L)

Two changes went into the next run. Each new flop now hangs on the least loaded leaf within
15 um, or on the nearest one, so no leaf takes more than one or two. And the nets into every
endpoint clocked by a loaded leaf with less than 12 ps of hold are opened for hold repair. A
try that opened every base endpoint under 15 ps added 524 cells, so the selection by leaf
stays.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco-02
     - Every endpoint under 15 ps
     - Loaded leaves only (kept)
   * - Hold at FF
     - +9.07 ps
     - +10.56 ps
     - +9.42 ps, the base's own worst path
   * - Setup at SS
     - +127.76 ps
     - +127.64 ps
     - +127.76 ps
   * - Cells added
     - 241
     - 524
     - 264
