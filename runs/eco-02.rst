eco-02: repair held to the ECO's own nets
=========================================

The first full ECO stage placed the 227 new cells, hung the new flops on clock leaves, stitched
them into the chains and routed, with no repair. Setup at SS missed by 162 ps on the extracted
wires. Every failing path ran from the table's decision into the entry registers' new select,
whose select net drove 58 and 59 loads from an AND2x2 and an INVx1:

.. code-block:: text

   -161.98 u_sd.draining -> u_ms.entry_pages[2]
   -120.90 u_pt.drain_enable -> u_ms.entry_first_vpn[25]
      46.20  292.43  151.31 1126.36 ^ _48453__eco6449/Y (AND2x2_ASAP7_75t_L)   fanout 58
      46.50  451.92  278.88 1406.95 v eco6337/Y (INVx1_ASAP7_75t_L)            fanout 59

The fix is the repair that the stage was meant to run, limited to what the ECO touched. Every
base cell and every net that the ECO left alone is marked dont_touch, the clock leaves too, and
repair_design and repair_timing then size and buffer only the new cells and nets. Base cells
are locked during legalization.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without repair
     - With repair of the ECO's nets
   * - Setup at SS (core_clk)
     - -161.98 ps
     - +127.76 ps
   * - Hold at FF (core_clk)
     - -11.74 ps
     - +9.07 ps
   * - Cells added, moved, resized
     - 227, 0, 0
     - 241, 0, 0

The hold figure at FF then stood 0.35 ps under the base's, which ``eco-03`` mends.
