release-compare-03: release 1.2 RTL against release 1.1 in four states
======================================================================

``make release-compare-x``, ``make eco-release-compare-x`` and ``make release-compare-x-bad``
ran the twelve runs of each revision's bench in the simulator, on release 1.1's generated RTL
copy and on the current RTL (the tree of commit 07b05ef with the four-state targets added; the
RTL is that of the freeze, d1a2e7d). The simulator starts every flop and memory unknown, so a
port that is unknown in one RTL and known in the other makes the traces differ.

.. code-block:: text

   release-compare-x        trace: PASS 12 runs, 157152 core cycles equal
   eco-release-compare-x    trace: PASS 12 runs, 192704 core cycles equal
   release-compare-x-bad    four-state release comparison fails all 12 runs on the read mux with unknown bits, as it must

Unknowns do reach the ports in both RTLs at the same cycles, and the traces carry them as ``x``:
every port in the first two cycles, before the synchronized resets act, and the replay fields
until the first replay (in ``test=workload``, 629 cycles up to cycle 718, while ``rp_valid`` is
low). The comparison asks the two RTLs to agree on those too.

The bad input, ``tests/cases/release/read_value_unknown.sed``, sets the APB read mux's default to
unknown in place of zero. The bench fails all twelve runs on it in four states, since the read
data's undriven bits are unknown. The same fault was built in Verilator outside the make
targets and run with ``+trace`` on ``test=reset_apb``, ``test=workload`` and ``test=random`` with
seed 1: each bench passed and each trace equalled release 1.1's, so the two-state comparison
would have let the fault through in those runs. The other nine runs were not tried in two states.

The four-state runs take about 18 s per revision, each run compiled afresh.
