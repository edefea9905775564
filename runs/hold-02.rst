hold-02: a hold margin by endpoint group, tried on the 1 GHz base and not kept
==============================================================================

``hold-01`` left 2,737 of the base's 4,172 hold cells on scan inputs, padded to the same 13 ps
as the functional endpoints, although the sign-off's extraction reads a scan hop's hold only about
0.3 ps under the router's. This run tried a margin by endpoint group on the routed base of release
1.2 (the tree of commit 07b05ef), from its clock-tree database onwards, in a scratch checkout
whose changes were not committed.

Where the hold cells come from
------------------------------

``scripts/hold_buffers.tcl`` on the clock-tree stage's DEF and on the final DEF of the same build
(the release run's flow, ``signoff-12``):

.. list-table::
   :header-rows: 1

   * - Stage and margin
     - Hold cells added
     - Of them on scan inputs
   * - Clock tree, 10 ps on estimated wires
     - 2,061
     - 1,293
   * - Global route, 10 ps on global routes
     - 930
     -
   * - Routed wires, 13 ps (three rounds)
     - 1,181, of which 1,174 ``BUFx2``
     -
   * - Final
     - 4,172
     - 2,737

On the routed wires the worst endpoint read +8.6 ps against the 13 ps aim, and the repair
inserted 1,181 cells. The HB delay cells are barred there, so it takes ``BUFx2``. Chains of hold cells are short: 2,538 single cells, 695 pairs, 58 of three
and one of four, so the count follows the number of endpoints under the margin, not the depth
of the repair.

The change
----------

A procedure repaired the endpoints other than scan inputs first, with the scan inputs' hold checks
cut by ``set_false_path -hold -to [get_pins */SI]``, to 13 ps, then took the cut back with
``unset_path_exceptions`` and repaired every endpoint to 10.5 ps, the 9.9 ps floor plus twice the
scan hops' parasitic gap. By then only scan inputs lay under 10.5 ps. The routing stage's
repair on extracted wires ran twice in the same way, 13 ps with the scan inputs cut and 10.5 ps
after. Two forms: in the first the clock-tree stage's repair took the split too (13 and 10.5 ps
in place of 10 ps for all), in the second it kept 10 ps for all.

Results
-------

Each layout was built with four threads from the same placed database; the unchanged scripts
at four threads gave a final DEF equal byte for byte to the release run's at eight. Figures are
the router's own final report at SS (setup) and FF (hold); the sign-off was not run on the two
trial layouts.

.. list-table::
   :header-rows: 1

   * - Form
     - Hold cells
     - On scan inputs
     - On other endpoints
     - Setup at SS
     - Hold at FF
     - Design area
   * - Release 1.2, 13 ps for all after the tree
     - 4,172
     - 2,737
     - 1,435
     - +73.25 ps
     - +14.14 ps
     - 11,059 um2
   * - Split from the clock tree on
     - 3,962
     - 2,544
     - 1,418
     - +58.95 ps
     - +12.90 ps
     - 11,050 um2
   * - Split from global route on
     - 4,066
     - 2,536
     - 1,530
     - +72.41 ps
     - +12.75 ps
     - 11,050 um2

The split saved about 200 cells on scan inputs, 7% of them, and 106 to 210 hold cells in all
(2.5 to 5%, under 0.6% of the 39,428 routed cells). The other endpoints gained about 95 cells in
the second form, where global route now pads them to 13 ps at once. In the first form setup fell by 14.3 ps; its worst
path was not read. The counts show that most scan hops need a cell at any margin that meets the
+9.9 ps floor: a hop has no logic, so its clock-to-output and wire are all that stand against the
hold time, the 8 ps hold uncertainty and any lateness of the next flop's clock.

Neither form was kept. The gain is a fraction of a percent of the cells, and the release's
layouts were already signed off. The scan hops' cells are the cost of the FF hold floor, not of
the margin.
