ci-1.5: CI with the wide-memory derivative's lane, and the derivatives' lanes alone
=================================================================================

Full CI
-------

``.ci/run`` in a fresh clone of commit 3a091c6 with an empty ``HOME`` and an empty build folder, at low
priority (``nice -n 10``) beside the release run ``signoff-20``, which took the machine's cores for its
flow builds and own checks meanwhile::

    ci: 62 passed, 0 failed
    exit 0 after 1192 s

.. list-table::
   :header-rows: 1

   * - Lane
     - Steps
     - Seconds, sum of its steps
     - Longest step
   * - Base
     - 13
     - 1,008
     - ``ci-signoff`` 686 s
   * - Write-upgrade, with the base's trace comparisons
     - 15
     - 1,188
     - ``eco-release-compare`` 273 s
   * - Metal-only
     - 7
     - 1,092
     - ``meco-bench-bad`` 923 s
   * - Compact derivative, with the proofs
     - 15
     - 533
     - ``compact-early`` 116 s
   * - Wide-memory derivative
     - 12
     - 348
     - ``wide-early`` 128 s

The whole run took 19 min 52 s, within the 20-minute aim by 8 s, with the release run beside it. The
wide lane's steps: source check 3 s, lookup check 5 s, the four-state trace comparison 54 s and its bad
RTL 56 s, synthesis 13 s, placement 28 s, the early sign-off of both levels 128 s, the floorplan check
12 s and its bad layout 17 s, equivalence of the synthesized and placed netlists 27 s, and the reset
check with its bad input 5 s. The compact lane now places the base again in its own folder for its
bad-floorplan case (88 s against 28 s in ``ci-1.4``).

Lanes alone (review item W2)
----------------------------

Each derivative's lane ran alone with ``make ci-wide`` or ``make ci-compact`` in a fresh clone with an
empty build folder, so that nothing of another lane was there:

.. list-table::
   :header-rows: 1

   * - Lane
     - Commit
     - Result
     - Seconds, sum of its steps
   * - ``make ci-wide``
     - 8b05bc8
     - ``ci: 11 passed, 0 failed``
     - 218
   * - ``make ci-compact``
     - efdd110
     - ``ci: 15 passed, 0 failed``
     - 415

The wide lane then had no lookup check, which came later (4dbd9c3). Both lanes rebuilt the metal-only
source, the compact source and the base's placement in their own folders, as their make rules ask.
