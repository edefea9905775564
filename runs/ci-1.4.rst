ci-1.4: CI with the compact derivative's lane
=============================================

``.ci/run`` in a fresh clone of commit 740b926 with an empty ``HOME`` and an empty build folder, at low
priority (``nice -n 10``) beside the release run ``signoff-18``, which took the machine's cores for its
flow builds and own checks meanwhile.

::

    ci: 50 passed, 0 failed

    real    16m36.825s

.. list-table::
   :header-rows: 1

   * - Lane
     - Steps
     - Seconds, sum of its steps
     - Longest step
   * - Base
     - 13
     - 891
     - ``ci-signoff`` 614 s
   * - Write-upgrade, with the base's trace comparisons
     - 15
     - 995
     - ``eco-release-compare`` 218 s
   * - Metal-only
     - 7
     - 929
     - ``meco-bench-bad`` 786 s
   * - Compact derivative, with the proofs
     - 15
     - 376
     - ``compact-early`` 104 s

The derivative's steps take 196 s together: synthesis 8 s, placement 28 s, the source comparison 1 s,
the early sign-off of both levels 104 s, the floorplan check 9 s and its bad inputs 28 s, equivalence of
the synthesized and placed netlists 17 s, and the reset check with its bad input 1 s. The six proofs that
moved into this lane take the rest. CI is within its 20-minute aim by about 3 minutes. The compact lane's
floorplan check reads the base's placed layout, which the base lane makes in its first step, and its
source comparison reads the metal-only lane's patched source. Both come from the lanes' order, not from
make, and both were in place in this run.

ci-1.4b
-------

The same in a fresh clone of 58f9d98, the release's documents and records in, with the machine to
itself::

    ci: 50 passed, 0 failed

    real    16m5.220s

The lanes' steps summed to 871 s (base), 963 s (write-upgrade), 924 s (metal-only) and 396 s (compact).
