wide-01: first floorplan of the wide-memory derivative
======================================================

The derivative keeps ``fbs_compact``'s outline, pins, scheduler row and way cluster, and puts the fault
buffer's one 256x256 macro in the north-west corner in MY, its 523 pins facing east into a channel that
runs to the west way column (floorplan document, "Wide-memory derivative"). The channel holds the write-line
and read-line registers. We budgeted it on its vertical tracks, (523 / 0.77 + 44) / 36.4 = 20 um. The
arrangement gives 27.07 um, and the compact's rowless strip of 10.2 um becomes channel.

The flow ran at 5543e2b with ``FLOW_VARIANT="wide compact"`` and the three SRAM masters, from synthesis
to GDS (``make wide-final``), at the flow's 1.0 ns and 8 threads.

Scripts and outline (R6)
------------------------

The lookup chain gave the derivative ``fbs_compact``'s outline, bump anchor and balance step. From the
logs::

    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 160.002 133.110 ) um
    pins: 958 pins fixed from the table
    sources: VDD 7 bumps, 35 points
    sources: VSS 10 bumps, 50 points
    balance: core registers' arrivals spread 20.8 ps before, 15.0 ps after 65 resized leaves

Placement
---------

Synthesis gave 31,011 cells, 6,829 of them registers (``fbs_compact``: 31,071). The placed layout passes
the derivative's floorplan check (``make wide-check-floorplan``)::

    PASS utilization: cells, taps and macros fill 63.7% of the L's 16678 um2 (64% within 4 points)
    PASS macro_orientation: 8 macros, faults: 0
    PASS pin_reference: 958 pins against pins.txt, 0 differ
    PASS vt_mix: SLVT is 6.5% of 34936 cells (at most 25%)

.. list-table::
   :header-rows: 1

   * - Stage (flow's estimate, SS, 1.0 ns)
     - ``fbs_wide``
     - ``fbs_compact`` (``compact-01``, plan A)
   * - Placement, worst setup
     - +107.6 ps
     - +80.2 ps
   * - Placement, worst hold
     - +6.9 ps
     - +6.9 ps
   * - Worst fault-buffer path at placement
     - +113.9 ps (``u_fb.read_position`` to ``u_fb.fault_ready``)
     -
   * - After the tree, setup / FF hold
     - +62.6 / +9.8 ps
     -
   * - Global route, setup / FF hold
     - +67.3 / +9.7 ps
     -
   * - Final, setup / SS hold / FF hold
     - +77.7 / +35.7 / +14.0 ps
     - +102.3 / +31.7 / +13.9 ps (``signoff-17``'s layout)

The worst placed paths are the scheduler's tag candidate (+107.6 ps), the sort array's key broadcast
(+110.0 ps) and the ingress pins (+111.3 ps). The fault buffer's read and write lines are no longer
among them.

Routing and the macro's pin edge (P2, R2, R7)
---------------------------------------------

Global routing had no overflow, and detailed routing ended with 0 violations and 0 wiring faults. The
track map of the routed layout (``make wide-track-map``, ``scripts/track_map.py``) counts the signal
tracks that cross cuts 2.16 um apart::

    track_map: 74 x 61 tiles of 2.16 um, busiest layer per tile, worst 82%
    track_map: channel 27.07 um wide, M5 and M7 at 39 cuts: mean 212 of 902 free tracks, peak 320 of 903 (35%) at y = 74.52 um
    track_map: across 84.00 um on M6 at 15 cuts: peak 259 of 884 free tracks (29%) at x = 32.67 um

The same count on ``fbs_compact``'s routed fault-buffer channel (16.2 um) reads a peak of 282 of 557
free tracks (51%), and its worst tile 90%. Over the wide macro, M6 keeps 884 free tracks of about 1,312
under the SRAM grid's straps, and the ingress uses 259 of them at most.

.. image:: ../doc/images/fbs_wide_tracks.png
   :width: 400

Spares (R3)
-----------

With clusters allowed 3 um from a 256x64 or 128x64 macro's pins and 8 um from the wide macro's, the
placement took 33 clusters. The routed layout's spare check (``make wide-spare-check``)::

    spares: 680 cells with hop cells are 1.73% of the 39281 routed cells
    spares: reach: 3.0% of the logic cells lie beyond 15 um (at most 10.0%)

``fbs_compact`` has 21% beyond 15 um.

Open
----

- The floorplan log warns of three places on VSS where an SRAM-grid M7 strap meets an M8 strap over a
  sliver at the top of the wide macro, near the core's north edge, and gets no via (PDN-0110), besides
  the lower ways' four that ``fbs_compact`` has too. The supply check passes. The sign-off's IR drop is
  in ``signoff-19``.
- Sign-off figures (skew, IR, power, slack) are in ``signoff-19``. No further attempt was needed.
