ci-1.3: CI of release 1.3 with a third lane
============================================

``.ci/run`` in a fresh clone of commit ``b91b076`` with an empty ``HOME`` and an empty build folder,
beside the sign-off run ``signoff-15`` on the same machine: ``ci: 40 passed, 0 failed`` in
26 min 0 s. The three lanes run side by side, so the longest sets the time. Step times in seconds:

.. list-table::
   :header-rows: 1

   * - Lane
     - Steps and seconds
     - Sum
   * - Base
     - ``ci-signoff`` 639, ``place`` 27, ``equivalence`` 21, ``early`` 148, floorplan checks 24,
       reset checks 2, ``bench-bad`` 177, proofs and their bad inputs 192, power and duty checks 9
     - 1,239
   * - ECO
     - ``eco-source`` 0, ``eco-ci-signoff`` 74, ``eco-trace-compare`` 98, proofs 55,
       ``eco-release-compare`` 242, ``eco-early`` 49, duty 1, four-state compare 11, the base's
       trace and release comparisons with their bad inputs 244
     - 774
   * - Metal-only
     - ``meco-source`` 0, ``meco-ci-signoff`` 83, ``meco-bench-bad`` 965,
       ``meco-trace-compare-eco`` 12, ``meco-trace-compare-base`` 218, ``meco-trace-compare-bad``
       208, ``meco-route-bad`` 2, ``meco-equivalence-synth`` 12, ``meco-early`` 58
     - 1,558

``meco-bench-bad`` builds six benches, and the sign-off beside it slowed every build. After this
run the two metal-only trace comparisons moved to the end of the ECO lane, and the spare checks on
the placed layout joined the base lane (``spare-check-placed``). ``ci-1.3b`` ran ``.ci/run`` the
same way at commit ``c130620``, at a lower priority beside the release run ``signoff-16``:
``ci: 41 passed, 0 failed`` in 17 min 16 s, with 981 s in the base lane, 1,032 s in the ECO lane
and 924 s in the metal-only lane.
